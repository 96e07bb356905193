# POWER AND LONGEST NETS
# Both read the final layout, its netlist and parasitics as they stand and never rebuild them,
# so that a report does not start the layout flow. LAYOUT_BUILD can name another build that
# holds them.
LAYOUT_BUILD ?= $(BUILD)

.PHONY: power-report antenna-lengths

# ACTIVITY
# The routed netlist runs at zero delay, and its nets and cell pins are dumped over a window of
# core cycles well after the pipeline has filled. The workload is the bench's sustained run. In
# the other runs CTRL turns both ports off, with sym_data held or toggling, or port B alone with
# a symbol in every port A slot. The window module checks that every port meant to be off was
# turned off at least ACTIVITY_SETTLE cycles before the window, which covers the
# specification's 362 cycles for the gates to close.
ACTIVITY_FROM ?= 2000
ACTIVITY_CYCLES ?= 4000
ACTIVITY_SETTLE ?= 400
ACTIVITY_DIR = $(BUILD)/activity
POWER_NETLIST = $(LAYOUT_BUILD)/final/$(TOP).v
ACTIVITIES := workload idle_held idle_toggling one_idle

activity_top_workload := tcd_tb
activity_files_workload = $(BENCH_FILES)
activity_arguments_workload := +test=workload +seed=1 +period_ns=1.176
activity_symbols_workload := all
activity_idle_workload := none

activity_top_idle_held := tcd_ports_off_tb
activity_files_idle_held := tb/tcd_model.sv tb/tcd_ports_off_tb.sv
activity_arguments_idle_held := +ports_off=ab +idle_data=held
activity_symbols_idle_held := none
activity_idle_idle_held := ab

activity_top_idle_toggling := tcd_ports_off_tb
activity_files_idle_toggling := tb/tcd_model.sv tb/tcd_ports_off_tb.sv
activity_arguments_idle_toggling := +ports_off=ab +idle_data=toggling
activity_symbols_idle_toggling := none
activity_idle_idle_toggling := ab

activity_top_one_idle := tcd_ports_off_tb
activity_files_one_idle := tb/tcd_model.sv tb/tcd_ports_off_tb.sv
activity_arguments_one_idle := +ports_off=b
activity_symbols_one_idle := a
activity_idle_one_idle := b

# The layout's files are not prerequisites, which would start the flow. A stamp of their
# checksums stands in for them, rewritten only when they change.
layout_stamp = @mkdir -p $(@D); \
    for file in $(1); do test -f $$file || { echo "no $$file: the layout is not built"; exit 1; }; done; \
    sha256sum $(1) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ACTIVITY_DIR)/netlist.sum: FORCE
	$(call layout_stamp,$(POWER_NETLIST))

$(ACTIVITIES:%=$(ACTIVITY_DIR)/%.vcd): $(ACTIVITY_DIR)/%.vcd: $(ACTIVITY_DIR)/netlist.sum \
    $(VERIF)/cells/flavours.v $(BENCH_FILES) tb/tcd_ports_off_tb.sv tb/tcd_activity_window.sv scripts/trim_vcd.py
	@mkdir -p $(@D)
	@echo "simulating $(activity_top_$*) on $(POWER_NETLIST), activity of cycles $(ACTIVITY_FROM) to $$(($(ACTIVITY_FROM) + $(ACTIVITY_CYCLES)))"
	@$(call run_bench,$(ACTIVITY_DIR)/$*.log,$(call simulate_netlist,$(activity_top_$*),$(MACRO_MODEL) \
	    $(POWER_NETLIST) $(activity_files_$*) tb/tcd_activity_window.sv,$(NETLIST_MODELS)) \
	    $(activity_arguments_$*) +activity=$(ACTIVITY_DIR)/$*.raw.vcd +activity_from=$(ACTIVITY_FROM) \
	    +activity_cycles=$(ACTIVITY_CYCLES) +activity_symbols=$(activity_symbols_$*) \
	    +activity_idle=$(activity_idle_$*) +activity_settle=$(ACTIVITY_SETTLE))
	grep "^activity window" $(ACTIVITY_DIR)/$*.log
	python3 scripts/trim_vcd.py $(ACTIVITY_DIR)/$*.raw.vcd $@.part --scope $(activity_top_$*)/dut \
	    --lef $(CELL_LEFS) $(MACRO_LEF) >> $(ACTIVITY_DIR)/$*.log
	tail -1 $(ACTIVITY_DIR)/$*.log
	rm $(ACTIVITY_DIR)/$*.raw.vcd
	mv $@.part $@

# CLOCK EDGES
# Rising edges at every SRAM clock pin and clock gate output over the window, read from the
# trimmed dump with the nets that the simulated netlist connects to them.
$(ACTIVITIES:%=$(ACTIVITY_DIR)/%.edges): $(ACTIVITY_DIR)/%.edges: $(ACTIVITY_DIR)/%.vcd scripts/clock_edges.py
	python3 scripts/clock_edges.py $< --netlist $(POWER_NETLIST) --scope $(activity_top_$*)/dut \
	    --macro $(MACRO_NAME) > $@.part
	mv $@.part $@

# POWER
# One session for each corner and activity: the typical corner for every activity, the slow and
# fast corners for the workload and both ports idle with sym_data held. The SRAM has a typical
# view only, which every corner reads. The extraction rules have one corner, so the typical
# corner reads the slow extraction.
LIB_FILES_TYP := $(call cell_libs,TT)
power_libs = $(if $(filter typ,$(1)),$(LIB_FILES_TYP) $(MACRO_LIB),$(call corner_libs,$(1)))
power_spef = $(LAYOUT_BUILD)/views/$(TOP)_$(if $(filter fast,$(1)),fast,slow).spef
POWER_SECTIONS := ACTIVITY POWER SUMMARY "THRESHOLD FLAVOURS" END "CLOCK EDGES"

POWER_REPORTS := $(foreach case,$(ACTIVITIES),$(BUILD)/reports/power_typ_$(case).txt) \
    $(foreach corner,slow fast,$(foreach case,workload idle_held,$(BUILD)/reports/power_$(corner)_$(case).txt))

define power_session
	@mkdir -p $(@D) $(LOGS)
	CORNER=$(1) CASE=$(2) ACTIVITY=$(ACTIVITY_DIR)/$(2).vcd SCOPE=$(activity_top_$(2))/dut \
	    DEF=$(LAYOUT_BUILD)/final/$(TOP).def SPEF=$(call power_spef,$(1)) SDC=$(SDC_FUNC) \
	    LIBS="$(call power_libs,$(1))" MACRO_NAME=$(MACRO_NAME) \
	    openroad -exit -no_init scripts/power_report.tcl > $(LOGS)/power_$(1)_$(2).log 2>&1 \
	    || { grep -v "^\[WARNING" $(LOGS)/power_$(1)_$(2).log | tail -20; exit 1; }
	sed -n '/^Power of tcd/,$$p' $(LOGS)/power_$(1)_$(2).log > $@.part
	{ echo; cat $(ACTIVITY_DIR)/$(2).edges; } >> $@.part
	for section in $(POWER_SECTIONS); do \
	    grep -qx "$$section" $@.part || { echo "$@: no $$section section"; exit 1; }; done
	mv $@.part $@
endef

$(BUILD)/power/layout.sum: FORCE
	$(call layout_stamp,$(LAYOUT_BUILD)/final/$(TOP).def $(foreach corner,slow fast,$(call power_spef,$(corner))))

POWER_INPUTS = $(BUILD)/power/layout.sum scripts/power_report.tcl scripts/read_layout.tcl $(SDC_FUNC)
define power_rule
$(BUILD)/reports/power_%_$(1).txt: $(ACTIVITY_DIR)/$(1).vcd $(ACTIVITY_DIR)/$(1).edges $(POWER_INPUTS)
	$$(call power_session,$$*,$(1))
endef
$(foreach case,$(ACTIVITIES),$(eval $(call power_rule,$(case))))

# TARGETS
# The release's targets at TT and on the placed cells, in scripts/power_targets.toml. A miss,
# or a report that cannot be read, fails the target after the figures are printed.
power-report: $(POWER_REPORTS)
	@for report in $^; do printf '%-28s' $$(basename $$report .txt); grep "^block" $$report; done
	@for case in $(ACTIVITIES); do printf '%-28s' "edges $$case"; \
	    grep -E "^(all SRAMs|all gates)" $(ACTIVITY_DIR)/$$case.edges | tr -s ' ' | tr '\n' ' '; echo; done
	python3 scripts/power_targets.py --reports $(BUILD)/reports --def $(LAYOUT_BUILD)/final/$(TOP).def \
	    --targets scripts/power_targets.toml

# LONGEST NETS
# The kit has no antenna rules, so the longest wire on each signal layer is reported instead.
LENGTHS_DEF ?= $(LAYOUT_BUILD)/final/$(TOP).def
SIGNAL_LAYERS := M1 M2 M3 M4 M5 M6 M7

antenna-lengths:
	@mkdir -p $(BUILD)/reports
	rm -f $(BUILD)/reports/longest_nets.txt
	python3 scripts/net_lengths.py $(LENGTHS_DEF) --longest $(SIGNAL_LAYERS) --lef $(TECH_LEF) \
	    > $(BUILD)/reports/longest_nets.txt.part || { rm -f $(BUILD)/reports/longest_nets.txt.part; exit 1; }
	mv $(BUILD)/reports/longest_nets.txt.part $(BUILD)/reports/longest_nets.txt
	cat $(BUILD)/reports/longest_nets.txt
