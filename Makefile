TOP := tcd
DESIGN ?= design.json
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

# OUTLINE
# The block is laid out in the PHY's east-west slot (ew) or in the north-south slot of the
# derivative (ns), from one synthesis and one flow. The outline's own settings, pin plan,
# build folder, views and sign-off configuration are chosen here.
OUTLINE ?= ew
ifeq ($(OUTLINE),ew)
BUILD ?= build/flow
OUTLINE_SETTINGS := flow/outline.tcl
SIGNOFF_NAME := $(TOP)
VIEWS_DIR ?= views
else ifeq ($(OUTLINE),ns)
BUILD ?= build/ns
SYNTH_BUILD ?= build/flow
OUTLINE_SETTINGS := ns/outline.tcl
SIGNOFF_NAME := $(TOP)_ns
VIEWS_DIR ?= ns/views
VERIF ?= $(BUILD)/verif
PIN_CHECK_ARGS := --signals
PENDING_PREFIX := ns-
PICTURE_SUFFIX := _ns
PICTURE_OUTLINE := , north-south derivative
PICTURE_RESIZE := x900
else
$(error OUTLINE is ew or ns, not $(OUTLINE))
endif
SYNTH_BUILD ?= $(BUILD)
PIN_PLAN := $(dir $(OUTLINE_SETTINGS))pins.txt
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
FEED_POINTS := signoff/$(SIGNOFF_NAME)_feed_points.toml

# PLATFORM
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := LVT RVT SLVT
cell_libs = $(foreach vt,$(FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
LIB_FILES_SLOW := $(call cell_libs,SS)
LIB_FILES_FAST := $(call cell_libs,FF)
MACRO_NAME := fakeregfile_128x64
MACRO_LIB := $(LIB_DIR)/$(MACRO_NAME).lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/$(MACRO_NAME).lef
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*

export TOP BUILD THREADS OUTLINE_SETTINGS PLATFORM_DIR LIB_FILES_SLOW LIB_FILES_FAST MACRO_LIB
export TECH_LEF CELL_LEFS MACRO_LEF DONT_USE_CELLS

include tools/tools.mk

FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(OUTLINE_SETTINGS) flow/checks.tcl flow/bands.tcl
LOGS := $(BUILD)/logs
SYNTH_LOGS := $(SYNTH_BUILD)/logs

.PHONY: all synth floorplan place cts global_route route eco final gds views handoff check-handoff equiv equiv-final check-floorplan \
    check-clocks check-vt output-paths check-pins check-spares metric-nets early picture picture-routed check-feed-points signoff \
    outline-signoff ns-signoff east-west-signoff north-south-signoff ci east-west-ci ns-ci clean FORCE
.DELETE_ON_ERROR:
all: place

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes. Each stamp holds the inputs'
# checksums and is rewritten only when they differ, so its date moves with the content. Both
# outlines' makes check the synthesis stamp when they run side by side, so each writes its
# own temporary file.
%.inputs: FORCE
	@mkdir -p $(sort $(@D) $(LOGS) $(SYNTH_LOGS) $(BUILD)/reports)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

run_logged = $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }

# SYNTHESIS
# Both outlines lay out the netlist of SYNTH_BUILD, which the east-west build makes.
synth_logged = $(1) > $(SYNTH_LOGS)/$(2).log 2>&1 || { tail -30 $(SYNTH_LOGS)/$(2).log; exit 1; }
$(SYNTH_BUILD)/synth.inputs: $(DESIGN) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
$(SYNTH_BUILD)/synth/$(TOP).v: $(SYNTH_BUILD)/synth.inputs
	rm -rf $(SYNTH_BUILD)/synth && mkdir -p $(SYNTH_BUILD)/synth
	$(call synth_logged,$(SYNTHESIZE) $(SYNTH_BUILD)/synth $(SDC_FUNC) $(RTL_FILES),synth)
	grep -A6 "^cells " $(SYNTH_LOGS)/synth.log
synth: $(SYNTH_BUILD)/synth/$(TOP).v

# FLOORPLAN
# Scan swap, outline, SRAMs, pins, taps and power grid.
$(BUILD)/floorplan.inputs: $(SYNTH_BUILD)/synth/$(TOP).v $(SDC_FUNC) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/scan_swap.tcl flow/power.tcl flow/feed_points.tcl $(PIN_PLAN)
$(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).def &: $(BUILD)/floorplan.inputs
	$(call run_logged,NETLIST=$(SYNTH_BUILD)/synth/$(TOP).v SDC=$(SDC_FUNC) $(LAYOUT) flow/floorplan.tcl,floorplan)
floorplan: $(BUILD)/floorplan/$(TOP).odb

# PLACEMENT
# Global placement, scan stitching by location and port buffers, then the spare cells, repair
# and legal placement.
$(BUILD)/global_place.inputs: $(BUILD)/floorplan/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) \
    flow/global_place.tcl flow/guides.tcl flow/scan_stitch.tcl flow/scan_order.tcl
$(BUILD)/global_place/$(TOP).odb $(BUILD)/global_place/$(TOP).def &: $(BUILD)/global_place.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT) flow/global_place.tcl,global_place)

$(BUILD)/place.inputs: $(BUILD)/global_place/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) flow/detail_place.tcl flow/spares.tcl
$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v &: $(BUILD)/place.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT) flow/detail_place.tcl,place)
	cat $(BUILD)/reports/place.wns
place: $(BUILD)/place/$(TOP).odb

# CLOCK TREE
# Trees, SRAM clock taps and the clk_axi trim, the scan chains stitched again by clock leaf,
# then setup and hold repair at both corners.
$(BUILD)/cts.inputs: $(BUILD)/place/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) flow/clock_tree.tcl \
    flow/clock_repair.tcl flow/gate_centres.tcl flow/scan_restitch.tcl flow/scan_order.tcl
$(BUILD)/cts/$(TOP).odb $(BUILD)/cts/$(TOP).def &: $(BUILD)/cts.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT) flow/clock_tree.tcl,cts)
	grep "SRAM clock .* ahead\|Clock balance\|Scan restitch\|^Register skew\|^Skew repair\|^Cells:\|^Hold buffers:" $(LOGS)/cts.log
cts: $(BUILD)/cts/$(TOP).odb

# ROUTING
$(BUILD)/global_route.inputs: $(BUILD)/cts/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) flow/global_route.tcl
$(BUILD)/global_route/$(TOP).odb $(BUILD)/global_route/$(TOP).def &: $(BUILD)/global_route.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT) flow/global_route.tcl,global_route)
	grep "overflow" $(LOGS)/global_route.log | tail -2
global_route: $(BUILD)/global_route/$(TOP).odb

$(BUILD)/route.inputs: $(BUILD)/global_route/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) flow/detail_route.tcl
$(BUILD)/route/$(TOP).odb $(BUILD)/route/$(TOP).def &: $(BUILD)/route.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT_ROUTE) flow/detail_route.tcl,route)
route: $(BUILD)/route/$(TOP).odb

# ECO
# Repairs of the last misses on the routed database, with the routes mended in place. With
# nothing to repair it copies the database.
$(BUILD)/eco.inputs: $(BUILD)/route/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) flow/eco.tcl \
    flow/clock_repair.tcl flow/scan_order.tcl
$(BUILD)/eco/$(TOP).odb $(BUILD)/eco/$(TOP).def &: $(BUILD)/eco.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT_ROUTE) flow/eco.tcl,eco)
	grep "^ECO:" $(LOGS)/eco.log
eco: $(BUILD)/eco/$(TOP).odb

# FINAL LAYOUT
# Fill, then the database, DEF, netlist and SDC that sign-off and the top read.
$(BUILD)/final.inputs: $(BUILD)/eco/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) flow/final.tcl
$(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).sdc &: $(BUILD)/final.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT) flow/final.tcl,final)
	cat $(BUILD)/reports/final.wns
final: $(BUILD)/final/$(TOP).odb

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) --cells $(CELL_GDS) \
	    --allow-empty '$(MACRO_NAME)$$' --top $(TOP) --out $@.part > $(LOGS)/gds.log 2>&1 \
	    || { tail -20 $(LOGS)/gds.log; exit 1; }
	mv $@.part $@
	tail -1 $(LOGS)/gds.log
gds: $(BUILD)/final/$(TOP).gds

# Liberty of one corner, SRAM included, for the own timing scripts
corner_libs = $(if $(filter slow,$(1)),$(LIB_FILES_SLOW),$(LIB_FILES_FAST)) $(MACRO_LIB)

# HAND-OFF VIEWS
# Timing views and parasitics a corner at a time, each in a session of its own, from the
# functional SDC without its input driving cells.
VIEW_CORNERS := slow fast
$(BUILD)/views/func_views.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
$(BUILD)/views/$(TOP)_%.lib $(BUILD)/views/$(TOP)_%.spef: $(BUILD)/final/$(TOP).odb $(BUILD)/views/func_views.sdc \
    $(FLOW_COMMON) flow/views.tcl
	$(call run_logged,CORNERS=$* SDC=$(BUILD)/views/func_views.sdc $(LAYOUT) flow/views.tcl,views_$*)
$(BUILD)/views/$(TOP).lef: $(BUILD)/views/$(TOP)_slow.lib

# Timing reports by mode and corner, named tcd_MODE_CORNER.rpt, each in a session of its own.
TIMING_REPORTS := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(mode)_$(corner).rpt))
$(TIMING_REPORTS): $(BUILD)/views/$(TOP)_%.rpt: $(BUILD)/final/$(TOP).def $(BUILD)/views/$(TOP)_slow.spef \
    $(BUILD)/views/$(TOP)_fast.spef $(SDC_FUNC) $(SDC_SHIFT) scripts/timing_report.tcl scripts/read_layout.tcl
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DEF=$(BUILD)/final/$(TOP).def \
	    SPEF=$(BUILD)/views/$(TOP)_$(word 2,$(subst _, ,$*)).spef SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    LIBS="$(call corner_libs,$(word 2,$(subst _, ,$*)))" \
	    $(if $(filter slow,$(word 2,$(subst _, ,$*))),SDC_OUT=$(BUILD)/views/$(TOP)_$(word 1,$(subst _, ,$*)).sdc) \
	    openroad -exit -no_init scripts/timing_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	sed -n '/^Timing of tcd/,$$p' $@.log > $@
	grep -m2 "^worst slack" $@

# Each mode's constraints as read on the routed block, written by the slow corner's report session.
$(BUILD)/views/$(TOP)_func.sdc $(BUILD)/views/$(TOP)_shift.sdc: $(BUILD)/views/$(TOP)_%.sdc: $(BUILD)/views/$(TOP)_%_slow.rpt
	test -s $@

# Scan chains of the routed netlist in shift order, with the polarity at each scan input and the
# clock of each chain, for the top's test insertion and patterns.
$(BUILD)/views/$(TOP)_scan_chains.txt: $(BUILD)/final/$(TOP).v scripts/scan_view.py scripts/scan_chains.py
	@mkdir -p $(@D) $(LOGS)
	$(call run_logged,python3 scripts/scan_view.py $< --out $@,scan_view)
	tail -1 $(LOGS)/scan_view.log

# Hand-off copies, the form that views/ keeps: the tools' header line is dropped, so that a copy
# names no tool. The sign-off compares views/ with these.
HANDOFF := $(BUILD)/handoff
HANDOFF_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc $(notdir $(TIMING_REPORTS)) \
    $(TOP)_scan_chains.txt
$(HANDOFF)/%: $(BUILD)/views/%
	@mkdir -p $(@D)
	sed '/generated-by: /d' $< > $@

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib $(BUILD)/views/$(TOP)_$(corner).spef) \
    $(BUILD)/views/$(TOP).lef $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).sdc \
    $(TIMING_REPORTS) $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	ls -l $^

# views/ from the hand-off copies, with the manifest. Run on a clean tree after make views,
# then commit views/.
handoff: views
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(VIEWS_DIR)/
	python3 scripts/views_manifest.py write --handoff $(HANDOFF) --build $(BUILD) --manifest $(VIEWS_DIR)/manifest.rst

# The netlist, GDS and parasitics are not kept: their checksums in the manifest stand in.
check-handoff: views
	python3 scripts/views_manifest.py check --handoff $(HANDOFF) --build $(BUILD) --manifest $(VIEWS_DIR)/manifest.rst

# CHECKS
equiv: $(BUILD)/equiv/passed
equiv-final: $(BUILD)/equiv_final/passed

LAYOUT_DEF ?= $(BUILD)/place/$(TOP).def
check-floorplan: $(LAYOUT_DEF)
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(TOP).def \
	    --placed $(LAYOUT_DEF) --settings flow/settings.tcl $(OUTLINE_SETTINGS) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)

check-clocks: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).spef) $(BUILD)/final/$(TOP).def
	status=0; $(foreach corner,$(VIEW_CORNERS), \
	    CORNER=$(corner) LIBS="$(call corner_libs,$(corner))" \
	    DEF=$(BUILD)/final/$(TOP).def SPEF=$(BUILD)/views/$(TOP)_$(corner).spef SDC=$(SDC_FUNC) \
	    openroad -exit -no_init scripts/check_clocks.tcl > $(LOGS)/check_clocks_$(corner).log 2>&1 || status=1; \
	    grep "^PASS\|^FAIL\|registers, latency\|ahead of\|hold slack\|targets met\|failed" $(LOGS)/check_clocks_$(corner).log;) \
	exit $$status

# State-metric and branch-metric nets beside the recursion's slack, at the slow corner in
# each mode, from the final layout.
metric-nets: $(BUILD)/final/$(TOP).def $(BUILD)/views/$(TOP)_slow.spef
	mkdir -p $(BUILD)/reports
	python3 scripts/net_lengths.py $(BUILD)/final/$(TOP).def > $(BUILD)/reports/net_lengths.tsv
	status=0; for mode in func shift; do \
	    MODE=$$mode NET_LENGTHS=$(BUILD)/reports/net_lengths.tsv LIBS="$(call corner_libs,slow)" \
	    DEF=$(BUILD)/final/$(TOP).def SPEF=$(BUILD)/views/$(TOP)_slow.spef SDC=constraints/$$mode.sdc \
	    openroad -exit -no_init scripts/metric_nets.tcl > $(LOGS)/metric_nets_$$mode.log 2>&1 || status=1; \
	    grep -E "^(state|branch|  |$$mode |FAIL|[0-9]+ failed)" $(LOGS)/metric_nets_$$mode.log \
	        | tee $(BUILD)/reports/metric_nets_$$mode.txt; \
	done; exit $$status

# Setup slack at the slow corner of the worst path into each sb_llr port, from any start point:
# the output flops and the LLR_NEG flop through the sign select.
OUTPUT_PATHS_FLOOR ?= 300
OUTPUT_PATHS_START ?= *
output-paths: $(BUILD)/final/$(TOP).def $(BUILD)/views/$(TOP)_slow.spef
	SLACK_FLOOR=$(OUTPUT_PATHS_FLOOR) START='$(OUTPUT_PATHS_START)' \
	CORNER=slow LIBS="$(call corner_libs,slow)" DEF=$(BUILD)/final/$(TOP).def \
	    SPEF=$(BUILD)/views/$(TOP)_slow.spef SDC=$(SDC_FUNC) \
	    openroad -exit -no_init scripts/output_paths.tcl > $(LOGS)/output_paths.log 2>&1; status=$$?; \
	    grep -E "^sb_llr|^FAIL|failed|met at" $(LOGS)/output_paths.log; exit $$status

# The block's outline and pins against the slot's pin plan. The derivative's plan holds the
# signal pins only, since its supply pins are the straps of its own grid.
check-pins: $(BUILD)/views/$(TOP).lef
	python3 scripts/lef_pins.py check $< $(PIN_PLAN) $(PIN_CHECK_ARGS)

# Spare cells by group and type against the derived mix, their clocks and their reach.
check-spares: $(LAYOUT_DEF)
	python3 scripts/check_spares.py $(LAYOUT_DEF) --settings flow/settings.tcl $(OUTLINE_SETTINGS)

check-vt: $(BUILD)/final/$(TOP).def
	python3 scripts/check_vt_share.py $<

early: $(BUILD)/place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff-early

picture: $(BUILD)/place/$(TOP).def
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE=$(BUILD)/place/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1

picture-routed: $(BUILD)/final/$(TOP).def
	PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE=$(BUILD)/final/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture_routed.log 2>&1

# The README's picture, made small from the routed picture.
PICTURE_RESIZE ?= 900x
doc/layout$(PICTURE_SUFFIX).png: $(BUILD)/final/$(TOP).png
	convert $< -resize $(PICTURE_RESIZE) -colors 64 -strip PNG8:$@

# The supply feed points follow the outline; the sign-off reads the committed copy.
check-feed-points: $(BUILD)/floorplan/$(TOP).odb
	grep -v '^#' $(FEED_POINTS) | grep -v '^\[power\]' | diff - $(BUILD)/floorplan/feed_points.toml

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks. Every step runs, and
# the target fails if any of them failed.
SIGNOFF_ARGS ?=
# An own check that fails counts as failed unless signoff/pending lists its target's name, and a
# listed one is still run and its failure printed.
own_check = $(MAKE) --no-print-directory $(1) || { \
    if grep -q "^$(PENDING_PREFIX)$(firstword $(1))[[:space:]]" signoff/pending 2>/dev/null; then \
        echo "LISTED  $(PENDING_PREFIX)$(firstword $(1)) failed, listed in signoff/pending"; else status=1; fi; }
outline-signoff: views
	status=0; \
	$(MAKE) --no-print-directory check-feed-points || status=1; \
	$(MAKE) --no-print-directory check-handoff || status=1; \
	$(MAKE) --no-print-directory check-pins || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory check-floorplan LAYOUT_DEF=$(BUILD)/final/$(TOP).def || status=1; \
	$(MAKE) --no-print-directory check-vt || status=1; \
	$(call own_check,output-paths); \
	$(MAKE) --no-print-directory check-spares LAYOUT_DEF=$(BUILD)/final/$(TOP).def || status=1; \
	$(MAKE) --no-print-directory metric-nets || status=1; \
	$(MAKE) --no-print-directory path-classes || status=1; \
	$(MAKE) --no-print-directory clock-trees || status=1; \
	$(MAKE) --no-print-directory antenna-lengths || status=1; \
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(BUILD)/final/$(TOP).v STITCH_LOG=$(LOGS)/cts.log || status=1; \
	$(MAKE) --no-print-directory reset-sim RESET_SIM_GATES=1 SIM_NETLIST=$(BUILD)/final/$(TOP).v || status=1; \
	exit $$status

# Both outlines side by side on the east-west build's synthesis, which is made first, each
# outline's steps one after the other at THREADS threads. Each make's output is printed when
# it ends, and both run to the end if one fails. The derivative's folder is given on its own
# command line, so that a BUILD given to this make does not reach it.
NS_BUILD ?= build/ns
ns_make = $(MAKE) --no-print-directory OUTLINE=ns BUILD=$(NS_BUILD) SYNTH_BUILD=$(BUILD)
both_outlines = $(MAKE) --no-print-directory -j2 -k --output-sync=recurse
signoff: synth
	$(both_outlines) east-west-signoff north-south-signoff

east-west-signoff:
	$(MAKE) --no-print-directory -j1 outline-signoff

north-south-signoff:
	$(ns_make) -j1 outline-signoff

ns-signoff: synth
	$(ns_make) outline-signoff

# CONTINUOUS INTEGRATION
# Synthesis, then both outlines side by side. On the east-west outline the function checks of
# the sign-off come first, then the flow through placement and the checks of its result, then
# the benches and planted faults of the simulator's own.
ci: synth
	$(both_outlines) east-west-ci ns-ci

east-west-ci:
	$(MAKE) --no-print-directory -j1 bench place equiv check-floorplan check-spares check-feed-points early scan-sim \
	    reset-sim counters-sim prove-traceback_mutant gating-sim gating-edges gating-counter-faults sign-mutants

# The derivative through placement and the checks of its result.
ns-ci: synth
	$(ns_make) -j1 place equiv check-floorplan check-spares check-feed-points early

clean:
	rm -rf $(BUILD)

# FUNCTION
# The bench, its coverage and the mutants, as the sign-off runs them.
.PHONY: sim bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

include tb/verif.mk
include scripts/pictures.mk
include scripts/reports.mk
include scripts/power_antenna.mk
