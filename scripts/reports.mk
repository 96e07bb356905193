# LAYOUT REPORTS
# These read the final layout and its parasitics as they stand and never rebuild them, so that
# a report does not start the layout flow. LAYOUT_BUILD can name another build that holds them.
LAYOUT_BUILD ?= $(BUILD)
REPORTS := $(BUILD)/reports

.PHONY: path-classes clock-trees

mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# Worst path of each class, one session for each mode and corner: setup at the slow corner,
# hold at the fast one.
CLASS_SESSIONS := func_slow func_fast shift_slow shift_fast
$(REPORTS)/path_classes_%.tsv: scripts/path_classes.tcl scripts/read_layout.tcl FORCE
	@mkdir -p $(@D) $(LOGS)
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) OUTPUT=$@.part \
	    DEF=$(LAYOUT_BUILD)/final/$(TOP).def SPEF=$(LAYOUT_BUILD)/views/$(TOP)_$(call corner_of,$*).spef \
	    SDC=constraints/$(call mode_of,$*).sdc LIBS="$(call corner_libs,$(call corner_of,$*))" \
	    openroad -exit -no_init scripts/path_classes.tcl > $(LOGS)/path_classes_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/path_classes_$*.log; exit 1; }
	sed -n '/^Path classes of tcd/,$$p' $(LOGS)/path_classes_$*.log > $(REPORTS)/path_classes_$*.txt
	mv $@.part $@

path-classes: $(foreach session,$(CLASS_SESSIONS),$(REPORTS)/path_classes_$(session).tsv)
	tclsh scripts/class_table.tcl $^ > $(REPORTS)/path_classes.rst.part
	mv $(REPORTS)/path_classes.rst.part $(REPORTS)/path_classes.rst
	grep -h "^worst" $(foreach session,$(CLASS_SESSIONS),$(REPORTS)/path_classes_$(session).txt)

# Insertion delay, skew, SRAM clock lead and gated branches of both clocks, one session for
# each corner.
$(REPORTS)/clock_trees_%.txt: scripts/clock_tree.tcl scripts/read_layout.tcl FORCE
	@mkdir -p $(@D) $(LOGS)
	CORNER=$* DEF=$(LAYOUT_BUILD)/final/$(TOP).def SPEF=$(LAYOUT_BUILD)/views/$(TOP)_$*.spef \
	    SDC=$(SDC_FUNC) LIBS="$(call corner_libs,$*)" \
	    openroad -exit -no_init scripts/clock_tree.tcl > $(LOGS)/clock_trees_$*.log 2>&1 \
	    || { tail -20 $(LOGS)/clock_trees_$*.log; exit 1; }
	sed -n '/^Clock trees of tcd/,$$p' $(LOGS)/clock_trees_$*.log > $@

clock-trees: $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/clock_trees_$(corner).txt)
	grep -h "^Clock trees\|^clk_\|ahead of the\|behind .* clock gates$$" $^

# Cells and area of the synthesized netlist by unit, beside those of SYNTH_REFERENCE, such as
# an earlier release's synthesis. Without a reference the netlist stands beside itself.
.PHONY: synth-units
synth-units: $(BUILD)/synth/$(TOP).v
	@mkdir -p $(REPORTS)
	python3 scripts/synth_units.py $< --lef $(CELL_LEFS) $(MACRO_LEF) \
	    $(if $(SYNTH_REFERENCE),--reference $(SYNTH_REFERENCE)) > $(REPORTS)/synth_units.txt
	cat $(REPORTS)/synth_units.txt
