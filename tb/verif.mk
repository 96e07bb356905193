# SCAN SHIFT AND RESET SIMULATIONS
# The netlist is taken as it stands and never rebuilt here, so that a check does not start the
# layout flow. Build it first (make place, or a later stage with SIM_NETLIST pointing to it).
VERIF ?= build/verif
SIM_NETLIST ?= $(BUILD)/place/$(TOP).v
STITCH_LOG ?= $(BUILD)/logs/global_place.log
RESET_SIM_RTL ?= $(RTL_FILES)
RESET_SIM_GATES ?= 0

CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
NETLIST_MODELS = $(CELL_MODELS) $(VERIF)/cells/flavours.v
MACRO_MODEL := tb/models/fakeregfile_128x64.sv
RTL_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv $(MACRO_MODEL)

include tools/sim.mk

.PHONY: scan-sim reset-sim counters-sim prove

# A run passes on a clean exit whose last line is BENCH PASS, with no line of the log that
# reports an error or BENCH FAIL, wherever it stands.
run_bench = $(2) > $(1) 2>&1; status=$$?; \
    if grep -Eq '$(SIM_ERROR_LINES)|BENCH FAIL' $(1); then \
        tail -30 $(1); echo "error lines:"; grep -En '$(SIM_ERROR_LINES)|BENCH FAIL' $(1) | head -20; \
        echo "FAILED (error in log): $(1)"; exit 1; fi; \
    if [ $$status -ne 0 ] || [ "$$(tail -1 $(1))" != "BENCH PASS" ]; then \
        tail -30 $(1); echo "FAILED (exit $$status): $(1)"; exit 1; fi

# CELL MODELS
# The kit models only the regular flavour. The other flavours have the same function, so
# run-time copies under their own names stand in for them, without the shared primitives.
$(VERIF)/cells/flavours.v: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; \
	done > $@

# SCAN SHIFT
scan-sim: $(VERIF)/cells/flavours.v
	mkdir -p $(VERIF)/scan
	python3 scripts/scan_chains.py $(SIM_NETLIST) $(if $(STITCH_LOG),--stitch-log $(STITCH_LOG)) \
	    --plusargs $(VERIF)/scan/chains.f
	@echo "simulating tcd_scan_tb on $(SIM_NETLIST)"
	@$(call run_bench,$(VERIF)/scan/sim.log,$(call simulate_netlist,tcd_scan_tb,$(MACRO_MODEL) \
	    $(SIM_NETLIST) tb/tcd_scan_tb.sv,$(NETLIST_MODELS)) $(call sim_arguments,$(VERIF)/scan/chains.f))
	grep -E "^chain|scan flops" $(VERIF)/scan/sim.log

# RESET
reset-sim: $(if $(filter 1,$(RESET_SIM_GATES)),$(VERIF)/cells/flavours.v)
	mkdir -p $(VERIF)/reset
	@echo "simulating tcd_reset_tb on the RTL"
	@$(call run_bench,$(VERIF)/reset/rtl.log,$(call simulate_rtl,tcd_reset_tb,$(RTL_MODELS) \
	    $(RESET_SIM_RTL) tb/tcd_reset_tb.sv tb/tcd_reset_binds.sv) +edge_check)
	grep -E "unknown|symbols|edges" $(VERIF)/reset/rtl.log
ifeq ($(RESET_SIM_GATES),1)
	@echo "simulating tcd_reset_tb on $(SIM_NETLIST)"
	@$(call run_bench,$(VERIF)/reset/netlist.log,$(call simulate_netlist,tcd_reset_tb,$(MACRO_MODEL) \
	    $(SIM_NETLIST) tb/tcd_reset_tb.sv,$(NETLIST_MODELS)))
	grep -E "unknown|symbols" $(VERIF)/reset/netlist.log
endif

# COUNTER SATURATION
# The counters alone, counted to saturation through their ports in about two minutes.
COUNTERS_RTL ?= rtl/tcd_clock_gate.sv rtl/tcd_counters.sv
COUNTERS_TIMEOUT ?= 900
counters-sim:
	mkdir -p $(VERIF)/counters
	@echo "simulating tcd_counters_tb on $(COUNTERS_RTL)"
	@$(call run_bench,$(VERIF)/counters/sim.log,timeout $(COUNTERS_TIMEOUT) $(call simulate_rtl,tcd_counters_tb, \
	    $(RTL_MODELS) $(COUNTERS_RTL) tb/tcd_counters_tb.sv))
	grep -E "^run up|checked steps" $(VERIF)/counters/sim.log

# FORMAL
# Proofs that two mutants which the sign-off leaves alive change no output, one target for each
# file in tb/formal. The traceback proof takes under a minute. The pair margin is 497 small
# proofs, about 22 minutes on four threads, so make prove runs outside CI.
prove: prove-traceback_mutant prove-acs_step

# Each task runs in its own solver run, THREADS at a time, and passes on a status of PASS.
prove-%: tb/formal/%.sby
	mkdir -p $(VERIF)/formal
	@work=$(abspath $(VERIF))/formal; rm -rf $$work/$*_*; \
	cd tb/formal && sby --dumptasks $*.sby > $$work/$*.tasks; \
	tasks=$$(wc -l < $$work/$*.tasks); \
	if [ $$tasks -eq 0 ]; then echo "FAILED: no tasks in $*.sby"; exit 1; fi; \
	xargs -P $(THREADS) -I{} sh -c "sby -f -d $$work/$*_{} $*.sby {} > $$work/$*_{}.log 2>&1" \
	    < $$work/$*.tasks; \
	passed=0; for task in $$(cat $$work/$*.tasks); do \
	    if grep -qs "^PASS" $$work/$*_$$task/status; then passed=$$((passed + 1)); \
	    else echo "$$task: $$(cat $$work/$*_$$task/status 2>/dev/null || echo no status)"; fi; \
	done; \
	echo "$*: $$passed of $$tasks tasks proved"; [ $$passed -eq $$tasks ]

# TOP-LEVEL BENCH
# The runs that design.json lists, one after another in the simulator, on the RTL.
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['bench']['files']))")

sim:
	mkdir -p $(VERIF)/bench
	python3 -c "import json; print('\\n'.join(json.load(open('$(DESIGN)'))['bench']['plusargs']))" > $(VERIF)/bench/runs.txt
	@run=0; while read -r arguments; do run=$$((run + 1)); \
	    echo "run $$run: $$arguments"; \
	    $(call run_bench,$(VERIF)/bench/run$$run.log,$(call simulate_rtl,tcd_tb,$(RTL_MODELS) \
	        $(RTL_FILES) $(BENCH_FILES)) $$arguments +period_ns=1.176); \
	done < $(VERIF)/bench/runs.txt

# CLOCK GATING
# The gating bench on the RTL, with the files and runs of its [[extra_bench]] table in the
# sign-off configuration or a file that it includes.
GATING_TABLE = python3 -c "import sys, tomllib; \
    load = lambda path: tomllib.load(open(path, 'rb')); \
    top = load('$(SIGNOFF_CONFIG)'); \
    configs = [top] + [load(path) for path in top.get('include', [])]; \
    tables = [t for config in configs for t in config.get('extra_bench', []) \
              if t['top'] == 'tcd_gating_tb']; \
    [print(item) for table in tables[:1] for item in table[sys.argv[1]]]"
GATING_FAULT ?= tests/cases/gating_fault.patch

.PHONY: gating-sim gating-fault

$(VERIF)/gating/runs.txt $(VERIF)/gating/files.txt: FORCE
	@mkdir -p $(@D)
	@$(GATING_TABLE) $(patsubst runs,plusargs,$(basename $(@F))) > $@
	@grep -q . $@ || { echo "no $(basename $(@F)) for tcd_gating_tb in $(SIGNOFF_CONFIG)"; exit 1; }

gating-sim: $(VERIF)/gating/runs.txt $(VERIF)/gating/files.txt
	@run=0; while read -r arguments; do run=$$((run + 1)); \
	    echo "run $$run: $$arguments"; \
	    $(call run_bench,$(VERIF)/gating/run$$run.log,$(call simulate_rtl,tcd_gating_tb,$(RTL_MODELS) \
	        $(RTL_FILES) $$(cat $(VERIF)/gating/files.txt)) $$arguments +period_ns=1.176); \
	    grep "cases," $(VERIF)/gating/run$$run.log; \
	done < $<

# The bench must fail on a copy of the RTL with the planted fault, in at least one run and
# with its own verdict, so that a patch which no longer applies or a copy that does not build
# fails this target.
gating-fault: $(VERIF)/gating/runs.txt $(VERIF)/gating/files.txt
	rm -rf $(VERIF)/gating_fault && mkdir -p $(VERIF)/gating_fault
	cp --parents $(RTL_FILES) $(VERIF)/gating_fault/
	patch -d $(VERIF)/gating_fault -p1 --forward --no-backup-if-mismatch < $(GATING_FAULT)
	@caught=0; run=0; while read -r arguments; do run=$$((run + 1)); \
	    log=$(VERIF)/gating_fault/run$$run.log; \
	    $(call simulate_rtl,tcd_gating_tb,$(RTL_MODELS) $(addprefix $(VERIF)/gating_fault/,$(RTL_FILES)) \
	        $$(cat $(VERIF)/gating/files.txt)) $$arguments +period_ns=1.176 > $$log 2>&1; \
	    if grep -q "^BENCH FAIL" $$log; then caught=$$((caught + 1)); \
	        echo "run $$run ($$arguments) caught it:"; grep -A1 "^BENCH FAIL" $$log | tail -1; \
	    elif [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "run $$run ($$arguments) passed"; \
	    else tail -20 $$log; echo "FAILED: run $$run ended without a verdict: $$log"; exit 1; fi; \
	done < $<; \
	echo "$$caught of $$run runs caught the planted fault"; test $$caught -gt 0

# CLOCK EDGES
# The runs of the gating bench and of the top-level bench with the edge checker bound into the
# RTL. The gating bench turns the ports off and on, and only the top-level bench clears the error
# counters. Every run is made, and a run passes on a clean exit with both verdicts, BENCH PASS and
# EDGES PASS, and no error line. GATING_EDGES_RTL takes a copy of the RTL, such as one with a
# mutant.
GATING_EDGES_RTL ?= $(RTL_FILES)

.PHONY: gating-edges

gating-edges: $(VERIF)/gating/runs.txt $(VERIF)/gating/files.txt
	mkdir -p $(VERIF)/gating_edges
	sed 's/^/tcd_gating_tb /' $(VERIF)/gating/runs.txt > $(VERIF)/gating_edges/runs.txt
	python3 -c "import json; print('\\n'.join(json.load(open('$(DESIGN)'))['bench']['plusargs']))" \
	    | sed 's/^/tcd_tb /' >> $(VERIF)/gating_edges/runs.txt
	@grep -q '^tcd_tb +' $(VERIF)/gating_edges/runs.txt || { echo "no runs of tcd_tb in $(DESIGN)"; exit 1; }
	@failed=0; run=0; while read -r bench arguments; do run=$$((run + 1)); \
	    log=$(VERIF)/gating_edges/run$$run.log; \
	    if [ $$bench = tcd_tb ]; then files="$(BENCH_FILES)"; else files=$$(cat $(VERIF)/gating/files.txt); fi; \
	    $(call simulate_rtl,$$bench,$(RTL_MODELS) $(GATING_EDGES_RTL) $$files \
	        tb/tcd_gating_binds.sv) $$arguments +period_ns=1.176 > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && ! grep -Eq '$(SIM_ERROR_LINES)|BENCH FAIL|EDGES FAIL' $$log \
	        && grep -qx "BENCH PASS" $$log && grep -qx "EDGES PASS" $$log; then \
	        echo "run $$run ($$bench $$arguments) passed"; \
	    else \
	        failed=$$((failed + 1)); echo "run $$run ($$bench $$arguments) FAILED (exit $$status): $$log"; \
	        grep -E -m2 '$(SIM_ERROR_LINES)' $$log; \
	    fi; \
	    grep "^tcd_gating_edges: [0-9]* gates" $$log; \
	done < $(VERIF)/gating_edges/runs.txt; \
	echo "gating-edges: $$((run - failed)) of $$run runs passed"; test $$run -gt 0 && test $$failed -eq 0

# COUNTER GATE FAULTS
# Three planted faults in the gate of CORR_A, each on its own copy of the RTL. The edge check
# must fail with its own verdict on the gate that misses the clear and on the one that misses
# the core reset, and the top-level bench on the enable stuck at 1, in at least one run each.
COUNTER_FAULTS := $(VERIF)/counter_faults

.PHONY: gating-counter-faults

gating-counter-faults:
	rm -rf $(COUNTER_FAULTS) && mkdir -p $(COUNTER_FAULTS)
	@for fault in no_clear no_reset stuck_on; do \
	    mkdir -p $(COUNTER_FAULTS)/$$fault && cp --parents $(RTL_FILES) $(COUNTER_FAULTS)/$$fault/ \
	    && patch -s -d $(COUNTER_FAULTS)/$$fault -p1 --forward --no-backup-if-mismatch \
	        < tests/cases/counter_gate_$$fault.patch || exit 1; \
	done
	@for fault in no_clear no_reset; do \
	    copy=$(COUNTER_FAULTS)/$$fault; \
	    if $(MAKE) --no-print-directory gating-edges VERIF=$$copy/verif \
	        GATING_EDGES_RTL="$(addprefix $$copy/,$(RTL_FILES))" > $$copy/edges.log 2>&1; then \
	        echo "FAILED: make gating-edges passed on counter_gate_$$fault.patch"; exit 1; fi; \
	    caught=$$(grep -l "^EDGES FAIL" $$(grep -l "at the end of .*u_counters.g_counter\[0\]" \
	        $$copy/verif/gating_edges/run*.log) /dev/null | wc -l); \
	    if [ $$caught -eq 0 ]; then tail -20 $$copy/edges.log; \
	        echo "FAILED: no run of make gating-edges on counter_gate_$$fault.patch failed on the gate"; exit 1; fi; \
	    echo "counter_gate_$$fault: $$(grep "^gating-edges:" $$copy/edges.log), $$caught on the gate of CORR_A, first:"; \
	    grep -h -m1 "tcd_gating_edges: at the end" $$copy/verif/gating_edges/run*.log | head -1; \
	done
	python3 -c "import json; print('\\n'.join(json.load(open('$(DESIGN)'))['bench']['plusargs']))" \
	    > $(COUNTER_FAULTS)/stuck_on/runs.txt
	@caught=0; run=0; copy=$(COUNTER_FAULTS)/stuck_on; while read -r arguments; do run=$$((run + 1)); \
	    log=$$copy/run$$run.log; \
	    $(call simulate_rtl,tcd_tb,$(RTL_MODELS) $(addprefix $$copy/,$(RTL_FILES)) $(BENCH_FILES)) \
	        $$arguments +period_ns=1.176 > $$log 2>&1; \
	    if grep -q "^BENCH FAIL" $$log; then caught=$$((caught + 1)); \
	        echo "run $$run ($$arguments) caught it:"; grep -E -m1 '$(SIM_ERROR_LINES)' $$log; \
	    elif [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "run $$run ($$arguments) passed"; \
	    else tail -20 $$log; echo "FAILED: run $$run ended without a verdict: $$log"; exit 1; fi; \
	done < $$copy/runs.txt; \
	echo "counter_gate_stuck_on: $$caught of $$run runs of the top-level bench caught it"; test $$caught -gt 0

# SIGN SELECT MUTANTS
# Hand-written mutants of the lines that carry CTRL.LLR_NEG (the CSR bit, its reset and the
# negation at the sb_llr outputs), each applied to its own copy of the RTL and run with the
# top-level bench, the LLR_NEG runs first. A mutant is caught when a run ends with BENCH FAIL.
# The RTL without a mutant must pass every run, and a mutant that no longer applies, or a run
# that ends without a verdict, fails the target.
SIGN_MUTANTS ?= $(VERIF)/sign_mutants
SIGN_MUTANT_CASES ?= tests/cases/llr_neg_mutants
SIGN_MUTANT_PATCHES = $(sort $(wildcard $(SIGN_MUTANT_CASES)/*.patch))

.PHONY: sign-mutants
sign-mutants:
	@test -n "$(SIGN_MUTANT_PATCHES)" || { echo "FAILED: no mutants in $(SIGN_MUTANT_CASES)"; exit 1; }
	rm -rf $(SIGN_MUTANTS) && mkdir -p $(SIGN_MUTANTS)
	python3 -c "import json; print('\\n'.join(json.load(open('$(DESIGN)'))['bench']['plusargs']))" \
	    > $(SIGN_MUTANTS)/all_runs.txt
	{ grep llr_neg $(SIGN_MUTANTS)/all_runs.txt; grep -v llr_neg $(SIGN_MUTANTS)/all_runs.txt; } > $(SIGN_MUTANTS)/runs.txt
	@survived=0; caught=0; \
	for mutant in none $(notdir $(basename $(SIGN_MUTANT_PATCHES))); do \
	    copy=$(SIGN_MUTANTS)/$$mutant; mkdir -p $$copy && cp --parents $(RTL_FILES) $$copy/; \
	    if [ $$mutant != none ]; then \
	        patch -s -d $$copy -p1 --forward --no-backup-if-mismatch < $(SIGN_MUTANT_CASES)/$$mutant.patch \
	            || { echo "FAILED: $$mutant.patch does not apply to the RTL"; exit 1; }; \
	    fi; \
	    failed=""; run=0; \
	    while read -r arguments; do run=$$((run + 1)); log=$$copy/run$$run.log; \
	        $(call simulate_rtl,tcd_tb,$(RTL_MODELS) $(addprefix $$copy/,$(RTL_FILES)) $(BENCH_FILES)) \
	            $$arguments +period_ns=1.176 > $$log 2>&1; \
	        if grep -q "^BENCH FAIL" $$log; then failed="$$arguments"; break; \
	        elif [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	            tail -20 $$log; echo "FAILED: $$mutant, run $$run ($$arguments) ended without a verdict: $$log"; exit 1; fi; \
	    done < $(SIGN_MUTANTS)/runs.txt; \
	    if [ $$mutant = none ]; then \
	        if [ -n "$$failed" ]; then grep -E -m2 '$(SIM_ERROR_LINES)' $$log; \
	            echo "FAILED: the RTL without a mutant fails $$failed"; exit 1; fi; \
	        echo "no mutant: $$run runs passed"; \
	    elif [ -n "$$failed" ]; then caught=$$((caught + 1)); \
	        echo "$$mutant: caught by $$failed: $$(grep -E -m1 '$(SIM_ERROR_LINES)' $$log | cut -c1-160)"; \
	    else survived=$$((survived + 1)); \
	        echo "$$mutant: SURVIVED $$run runs ($$(head -1 $(SIGN_MUTANT_CASES)/$$mutant.patch))"; fi; \
	done; \
	echo "sign-mutants: $$caught of $$((caught + survived)) mutants caught"; test $$survived -eq 0
