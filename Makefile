TOP := tcd
DESIGN ?= design.json
BUILD ?= build/flow
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

# PLATFORM
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := LVT RVT SLVT
cell_libs = $(foreach vt,$(FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
LIB_FILES_SLOW := $(call cell_libs,SS)
LIB_FILES_FAST := $(call cell_libs,FF)
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7*

export TOP BUILD THREADS PLATFORM_DIR LIB_FILES_SLOW LIB_FILES_FAST MACRO_LIB
export TECH_LEF CELL_LEFS MACRO_LEF DONT_USE_CELLS

include tools/tools.mk

FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/checks.tcl flow/bands.tcl
LOGS := $(BUILD)/logs

.PHONY: all synth floorplan place equiv check-floorplan early picture ci clean FORCE
.DELETE_ON_ERROR:
all: place

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes. Each stamp holds the inputs'
# checksums and is rewritten only when they differ, so its date moves with the content.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D) $(LOGS) $(BUILD)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

run_logged = $(1) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }

# SYNTHESIS
$(BUILD)/synth.inputs: $(DESIGN) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.inputs
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call run_logged,$(SYNTHESIZE) $(BUILD)/synth $(SDC_FUNC) $(RTL_FILES),synth)
	grep -A6 "^cells " $(LOGS)/synth.log
synth: $(BUILD)/synth/$(TOP).v

# FLOORPLAN
# Scan swap, outline, SRAMs, pins, taps and power grid.
$(BUILD)/floorplan.inputs: $(BUILD)/synth/$(TOP).v $(SDC_FUNC) $(FLOW_COMMON) \
    flow/floorplan.tcl flow/scan_swap.tcl flow/power.tcl flow/feed_points.tcl
$(BUILD)/floorplan/$(TOP).odb $(BUILD)/floorplan/$(TOP).def &: $(BUILD)/floorplan.inputs
	$(call run_logged,NETLIST=$(BUILD)/synth/$(TOP).v SDC=$(SDC_FUNC) $(LAYOUT) flow/floorplan.tcl,floorplan)
floorplan: $(BUILD)/floorplan/$(TOP).odb

# PLACEMENT
# Global placement, scan stitching by location and port buffers, then repair and legal
# placement.
$(BUILD)/global_place.inputs: $(BUILD)/floorplan/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) \
    flow/global_place.tcl flow/guides.tcl flow/scan_stitch.tcl
$(BUILD)/global_place/$(TOP).odb $(BUILD)/global_place/$(TOP).def &: $(BUILD)/global_place.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT) flow/global_place.tcl,global_place)

$(BUILD)/place.inputs: $(BUILD)/global_place/$(TOP).odb $(SDC_FUNC) $(FLOW_COMMON) flow/detail_place.tcl
$(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).def $(BUILD)/place/$(TOP).v &: $(BUILD)/place.inputs
	$(call run_logged,SDC=$(SDC_FUNC) $(LAYOUT) flow/detail_place.tcl,place)
	cat $(BUILD)/reports/place.wns
place: $(BUILD)/place/$(TOP).odb

# CHECKS
equiv: $(BUILD)/equiv/passed

check-floorplan: $(BUILD)/place/$(TOP).def
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(TOP).def \
	    --placed $(BUILD)/place/$(TOP).def --settings flow/settings.tcl \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)

early: $(BUILD)/place/$(TOP).def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff-early

picture: $(BUILD)/place/$(TOP).def
	PICTURE_DEF=$(BUILD)/place/$(TOP).def PICTURE=$(BUILD)/place/$(TOP).png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1

# CONTINUOUS INTEGRATION
ci: place equiv check-floorplan early

clean:
	rm -rf $(BUILD)

# SIMULATION
.PHONY: sim bench
sim:

bench:

include tb/verif.mk
