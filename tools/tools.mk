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
EQUIV_BUDGET ?= 3000
comma := ,
space := $(subst ,, )

EQUIV_LIBS = $(LIB_FILES_SLOW) $(MACRO_LIB)

# One proof for each netlist: CI proves the placed netlist, and the sign-off the final one,
# whose chains are stitched again by clock leaf after the tree.
# $(1): folder name under $(BUILD), $(2): netlist
define equiv_rule
$$(BUILD)/$(1)/passed: $(2) $$(SYNTH_BUILD)/synth/$$(TOP).v tools/equiv.yaml.in tools/drop_ports.py
	rm -rf $$(BUILD)/$(1) && mkdir -p $$(BUILD)/$(1)/in
	@echo "$$(GATESYN) ref --top $$(TOP) ... -o $$(BUILD)/$(1)/in/ref.v"
	@$$(GATESYN) ref --top $$(TOP) $$(addprefix --lib ,$$(EQUIV_LIBS)) \
	    --remove-port scan_out --findings $$(BUILD)/$(1)/in/findings.txt \
	    -o $$(BUILD)/$(1)/in/ref.v $$(RTL_FILES) > $$(BUILD)/$(1)/ref.log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(2) $$(BUILD)/$(1)/in/netlist.v scan_out
	cp -r $$(SYNTH_BUILD)/synth/stages $$(BUILD)/$(1)/in/stages
	@sed -e 's|@TOP@|$$(TOP)|g' -e 's|@BUDGET@|$$(EQUIV_BUDGET)|' -e 's|@THREADS@|$$(THREADS)|' \
	    -e "s|@LIBS@|$$(subst $$(space),$$(comma)$$(space),$$(foreach lib,$$(EQUIV_LIBS),'$$(lib)'))|" \
	    tools/equiv.yaml.in > $$(BUILD)/$(1)/job.yaml
	cd $$(realpath $$(BUILD))/$(1) && $$(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -m1 "Verdict" $$(BUILD)/$(1)/run.log
	touch $$@
endef
$(eval $(call equiv_rule,equiv,$(BUILD)/place/$(TOP).v))
$(eval $(call equiv_rule,equiv_final,$(BUILD)/final/$(TOP).v))
