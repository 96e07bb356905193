# RELEASE 1.4 SOURCES
# The RTL and testbench patches are applied to copies under build/eco/src, never to rtl/ or tb/,
# so that release 1.3 still builds from its own files.
ECO_SRC := build/eco/src
ECO_BUILD := build/eco/flow
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_BASE_FILES := $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)

$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_BASE_FILES) eco/eco.mk
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# SYNTHESIS OF RELEASE 1.4
# The patched copies, in the order of eco/design.json, from wherever ECO_SRC puts them.
ECO_SYNTH ?= $(ECO_BUILD)/synth
ECO_RTL_FILES = $(patsubst build/eco/src/%,$(ECO_SRC)/%, \
    $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))

# The ECO's own make (BUILD at the ECO's folder) takes these files as made.
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_SYNTH)/$(TOP).v: $(ECO_SRC)/applied eco/design.json $(SDC_FUNC) tools/synth.tcl
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH) $(LOGS)
	$(call run_logged,$(SYNTHESIZE) $(ECO_SYNTH) $(SDC_FUNC) $(ECO_RTL_FILES),eco_synth)
	grep -A6 "^cells " $(LOGS)/eco_synth.log
endif

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/$(TOP).v

# BENCH OF RELEASE 1.4
# The sign-off's bench check runs the top-level bench alone, so the gating bench's runs of
# signoff/tcd_eco.toml follow in the simulator, on the same patched copies.
ECO_BENCH_OUT ?= build/signoff-eco-function
ECO_VERIF ?= build/eco/verif

.PHONY: eco-bench
eco-bench: $(ECO_SRC)/applied
	signoff run signoff/tcd_eco.toml --only lock,design,bench --out $(ECO_BENCH_OUT)
	$(MAKE) --no-print-directory gating-sim DESIGN=eco/design.json SIGNOFF_CONFIG=signoff/tcd_eco.toml \
	    VERIF=$(ECO_VERIF)

# MUTANTS OF RELEASE 1.4
# Hand-written mutants of the lines that the RTL patch changes, each applied to its own copy of
# the patched RTL and run with the patched top-level bench, the LLR_NEG runs first. A mutant is
# caught when a run ends with BENCH FAIL. The patched RTL without a mutant must pass every run,
# and a mutant that no longer applies, or a run that ends without a verdict, fails the target.
ECO_MUTANTS ?= build/eco/mutants
ECO_MUTANT_CASES ?= tests/cases/llr_neg_mutants
ECO_MUTANT_PATCHES = $(sort $(wildcard $(ECO_MUTANT_CASES)/*.patch))
ECO_BENCH_FILES = $(patsubst build/eco/src/%,$(ECO_SRC)/%, \
    $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))"))

.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/applied
	@test -n "$(ECO_MUTANT_PATCHES)" || { echo "FAILED: no mutants in $(ECO_MUTANT_CASES)"; exit 1; }
	rm -rf $(ECO_MUTANTS) && mkdir -p $(ECO_MUTANTS)
	python3 -c "import json; print('\\n'.join(json.load(open('eco/design.json'))['bench']['plusargs']))" \
	    > $(ECO_MUTANTS)/all_runs.txt
	{ grep llr_neg $(ECO_MUTANTS)/all_runs.txt; grep -v llr_neg $(ECO_MUTANTS)/all_runs.txt; } > $(ECO_MUTANTS)/runs.txt
	@survived=0; caught=0; \
	for mutant in none $(notdir $(basename $(ECO_MUTANT_PATCHES))); do \
	    copy=$(ECO_MUTANTS)/$$mutant; mkdir -p $$copy && cp -r $(ECO_SRC)/rtl $$copy/; \
	    if [ $$mutant != none ]; then \
	        patch -s -d $$copy -p1 --forward --no-backup-if-mismatch < $(ECO_MUTANT_CASES)/$$mutant.patch \
	            || { echo "FAILED: $$mutant.patch does not apply to the patched RTL"; exit 1; }; \
	    fi; \
	    failed=""; run=0; \
	    while read -r arguments; do run=$$((run + 1)); log=$$copy/run$$run.log; \
	        $(call simulate_rtl,tcd_tb,$(RTL_MODELS) $(patsubst $(ECO_SRC)/%,$$copy/%,$(ECO_RTL_FILES)) \
	            $(ECO_BENCH_FILES)) $$arguments +period_ns=1.176 > $$log 2>&1; \
	        if grep -q "^BENCH FAIL" $$log; then failed="$$arguments"; break; \
	        elif [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	            tail -20 $$log; echo "FAILED: $$mutant, run $$run ($$arguments) ended without a verdict: $$log"; exit 1; fi; \
	    done < $(ECO_MUTANTS)/runs.txt; \
	    if [ $$mutant = none ]; then \
	        if [ -n "$$failed" ]; then grep -E -m2 '$(SIM_ERROR_LINES)' $$log; \
	            echo "FAILED: the patched RTL without a mutant fails $$failed"; exit 1; fi; \
	        echo "no mutant: $$run runs passed"; \
	    elif [ -n "$$failed" ]; then caught=$$((caught + 1)); \
	        echo "$$mutant: caught by $$failed: $$(grep -E -m1 '$(SIM_ERROR_LINES)' $$log | cut -c1-160)"; \
	    else survived=$$((survived + 1)); \
	        echo "$$mutant: SURVIVED $$run runs ($$(head -1 $(ECO_MUTANT_CASES)/$$mutant.patch))"; fi; \
	done; \
	echo "eco-mutants: $$caught of $$((caught + survived)) mutants caught"; test $$survived -eq 0

# LAYOUT OF RELEASE 1.4
# The ECO script runs on release 1.3's final database, which make builds from the release's
# own files, and writes the changed layout where the views and checks below find it. They run
# in a make of their own with BUILD at the ECO's folder, told that the ECO's layout and
# synthesis are made here, and so never to be made again from stages that the ECO's folder
# lacks. A new ECO layout therefore clears the views built from the last one.
ECO_FINAL := $(addprefix $(ECO_BUILD)/final/$(TOP).,odb def v sdc)
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) VIEWS_DIR=eco/views \
    $(addprefix -o ,$(ECO_FINAL) $(ECO_BUILD)/synth/$(TOP).v)

ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/eco.inputs: $(BUILD)/final/$(TOP).odb eco/llr_neg.tcl flow/scan_order.tcl $(SDC_FUNC) $(FLOW_COMMON) FORCE
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FINAL) &: $(ECO_BUILD)/eco.inputs
	rm -rf $(ECO_BUILD)/views $(ECO_BUILD)/handoff $(ECO_BUILD)/final $(ECO_BUILD)/equiv_final
	ECO_START=$(BUILD)/final/$(TOP).odb BUILD=$(ECO_BUILD) SDC=$(SDC_FUNC) $(LAYOUT_ROUTE) eco/llr_neg.tcl \
	    > $(ECO_BUILD)/logs/eco_llr_neg.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/eco_llr_neg.log; exit 1; }
	grep "^ECO:\\|^Router violations" $(ECO_BUILD)/logs/eco_llr_neg.log
endif

.PHONY: eco-layout eco-views eco-handoff eco-checks eco-signoff
eco-layout: $(ECO_FINAL) $(ECO_SYNTH)/$(TOP).v

# Views, GDS and parasitics of the ECO's layout; eco-handoff writes eco/views and its manifest.
eco-views: eco-layout
	$(ECO_MAKE) views
eco-handoff: eco-layout
	$(ECO_MAKE) handoff

# The project's own checks on the ECO's layout. Chain 15 must hold one flop more than in
# release 1.3, the spare flop that now holds LLR_NEG. The scan logs give each chain's length
# twice, from the tracer and from the simulation.
ECO_CHAIN_LENGTHS = grep -h -m1 "^chain 15:" $(1) | cut -d' ' -f3
eco-checks: eco-views
	status=0; \
	$(ECO_MAKE) check-handoff || status=1; \
	$(ECO_MAKE) equiv-final RTL_FILES="$(ECO_RTL_FILES)" EQUIV_RENAMES=$(ECO_BUILD)/final/register_names.txt || status=1; \
	$(ECO_MAKE) check-clocks || status=1; \
	$(ECO_MAKE) output-paths OUTPUT_PATHS_FLOOR=15 OUTPUT_PATHS_START='*' || status=1; \
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(TOP).def \
	    --placed $(ECO_BUILD)/final/$(TOP).def --settings flow/settings.tcl \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) || status=1; \
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(BUILD)/final/$(TOP).v STITCH_LOG= \
	    VERIF=$(ECO_BUILD)/verif_release > $(ECO_BUILD)/logs/scan_release.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(ECO_BUILD)/final/$(TOP).v STITCH_LOG= \
	    VERIF=$(ECO_BUILD)/verif | tee $(ECO_BUILD)/logs/scan_eco.log || status=1; \
	release=$$($(call ECO_CHAIN_LENGTHS,$(ECO_BUILD)/logs/scan_release.log)); \
	eco=$$($(call ECO_CHAIN_LENGTHS,$(ECO_BUILD)/logs/scan_eco.log)); \
	if [ -n "$$release" ] && [ "$$eco" = "$$((release + 1))" ]; then \
	    echo "PASS  chain 15: $$eco flops, release 1.3 $$release"; \
	else echo "FAIL  chain 15: '$$eco' flops, release 1.3 '$$release', one more expected"; status=1; fi; \
	$(MAKE) --no-print-directory reset-sim RESET_SIM_GATES=1 SIM_NETLIST=$(ECO_BUILD)/final/$(TOP).v \
	    RESET_SIM_RTL="$(ECO_RTL_FILES)" VERIF=$(ECO_BUILD)/verif || status=1; \
	$(ECO_MAKE) metric-nets || status=1; \
	exit $$status

# The ECO's sign-off, then its own checks. The record of figures keeps a row for each
# configuration, so the ECO's run records with release 1.3's.
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
eco-signoff: $(ECO_SRC)/applied eco-views
	status=0; \
	signoff run signoff/tcd_eco.toml $(ECO_SIGNOFF_ARGS) --out $(ECO_BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The ECO's placement picture, with the spare cells in use.
$(ECO_BUILD)/pictures/placement.mvg: $(ECO_BUILD)/final/$(TOP).def scripts/layout_pictures.py
	@mkdir -p $(@D)
	python3 scripts/layout_pictures.py units --def $< --lef $(PICTURE_LEFS) --out $@ \
	    --caption "$(call picture_caption,doc/eco_placement.png)"

doc/eco_placement.png: $(ECO_BUILD)/pictures/placement.mvg
	convert +antialias mvg:$< -colors 64 -strip PNG8:$@
