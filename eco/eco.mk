# RELEASE 1.4 SOURCES
# The RTL and testbench patches are applied to copies under build/eco/src, never to rtl/ or tb/,
# so that release 1.3 still builds from its own files.
ECO_SRC := build/eco/src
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
ECO_SYNTH ?= build/eco/synth
ECO_RTL_FILES = $(patsubst build/eco/src/%,$(ECO_SRC)/%, \
    $(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SRC)/applied eco/design.json $(SDC_FUNC) tools/synth.tcl
	rm -rf $(ECO_SYNTH) && mkdir -p $(ECO_SYNTH) $(LOGS)
	$(call run_logged,$(SYNTHESIZE) $(ECO_SYNTH) $(SDC_FUNC) $(ECO_RTL_FILES),eco_synth)
	grep -A6 "^cells " $(LOGS)/eco_synth.log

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
