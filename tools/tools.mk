# SYNTHESIS
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# PLACE AND ROUTE
LAYPNR ?= laypnr
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(THREADS)
ROUTE_THREADS ?= $(THREADS)
LAYOUT_ROUTE = $(LAYPNR) -exit -no_splash -threads $(ROUTE_THREADS)

# EQUIVALENCE
# The reference is the RTL without the scan outputs, which only the layout drives; the
# netlist loses them too, and scan_en is held low. The tool refuses paths through links
# and inputs in its working folder, so it runs in the real build folder with its inputs
# one level down.
EQCHECK ?= eqcheck
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_BUDGET ?= 3000
comma := ,
space := $(subst ,, )

EQUIV_LIBS = $(LIB_FILES_SLOW) $(MACRO_LIB)
# CI proves the placed netlist; EQUIV_NETLIST can name a later one, such as the final netlist
# with the chains stitched by clock leaf.
EQUIV_NETLIST ?= $(BUILD)/place/$(TOP).v

$(BUILD)/equiv/passed: $(EQUIV_NETLIST) $(BUILD)/synth/$(TOP).v tools/equiv.yaml.in tools/drop_ports.py
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	@echo "$(GATESYN) ref --top $(TOP) ... -o $(BUILD)/equiv/in/ref.v"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $(BUILD)/equiv/in/findings.txt \
	    -o $(BUILD)/equiv/in/ref.v $(RTL_FILES) > $(BUILD)/equiv/ref.log 2>&1 \
	    || { tail -20 $(BUILD)/equiv/ref.log; exit 1; }
	python3 tools/drop_ports.py $(EQUIV_NETLIST) $(BUILD)/equiv/in/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $(BUILD)/equiv/in/stages
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	    tools/equiv.yaml.in > $(BUILD)/equiv/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -m1 "Verdict" $(BUILD)/equiv/run.log
	touch $@
