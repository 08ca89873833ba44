THREADS ?= 8
BUILD ?= build/georgina
TOP = georgina

include flow/config.mk

PYTHON ?= python3
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])')
SDC_FILES := $(wildcard flow/sdc/*.sdc)
# The stages before the clock tree read only the flow's own SDC and the files that it sources.
FLOW_SDC_FILES := $(FLOW_SDC) $(shell sed -n 's/^source \(flow\/sdc\/.*\.sdc\)$$/\1/p' $(FLOW_SDC))

export TOP THREADS LANES ABC_PERIOD_PS ABC_SCRIPT ADDER_TREE DONT_USE_CELLS SRAM_MACROS RTL_FILES FLOW_SDC
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT PAD_TO_CORE MACRO_HALO MACRO_CORRIDOR FENCE_STRIP_ROWS FENCE_BLOCK_SHARE PLACE_DENSITY TIMING_DRIVEN ROUTE_LAYERS
export SPARE_COLUMNS SPARE_ROWS SPARE_CELLS
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export STAGE_DIR = $(BUILD)
export TMPDIR = /tmp

OPENROAD = openroad -exit -no_splash -threads $(THREADS)

.PHONY: all synth floorplan scan pdn place grt image check-floorplan check-floorplan-selftest early model-check function ci clean FORCE
all: place

# A stage runs again only when the content of its inputs or settings changes. Each key file holds the
# inputs' hashes and is rewritten only when they differ, so make sees a new date only then.
define key
	@mkdir -p $(BUILD)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth.key: FORCE
	$(call key,flow/synth.tcl $(RTL_FILES),$(LANES) $(ABC_PERIOD_PS) $(ABC_SCRIPT) $(ADDER_TREE) $(DONT_USE_CELLS) $(RTL_FILES))
$(BUILD)/synth.v: $(BUILD)/synth.key
	yosys -q -l $(BUILD)/synth.log -c flow/synth.tcl
synth: $(BUILD)/synth.v

# FLOORPLAN
$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call key,$< flow/common.tcl flow/regions.tcl flow/floorplan.tcl $(FLOW_SDC_FILES),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(PAD_TO_CORE) $(MACRO_HALO) $(MACRO_CORRIDOR) $(FENCE_STRIP_ROWS) $(FENCE_BLOCK_SHARE) $(FLOW_SDC))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl
floorplan: $(BUILD)/floorplan.odb

# SCAN
$(BUILD)/scan.key: $(BUILD)/floorplan.odb FORCE
	$(call key,$< flow/common.tcl flow/scan.tcl,)
$(BUILD)/scan.odb: $(BUILD)/scan.key
	$(OPENROAD) -log $(BUILD)/scan.log flow/scan.tcl
scan: $(BUILD)/scan.odb

# POWER GRID
$(BUILD)/pdn.key: $(BUILD)/scan.odb FORCE
	$(call key,$< flow/common.tcl flow/pdn.tcl,)
$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl
pdn: $(BUILD)/pdn.odb

# PLACEMENT
$(BUILD)/place.key: $(BUILD)/pdn.odb FORCE
	$(call key,$< flow/common.tcl flow/regions.tcl flow/trees.tcl flow/spares.tcl flow/place.tcl $(FLOW_SDC_FILES),$(PLACE_DENSITY) $(TIMING_DRIVEN) $(SPARE_COLUMNS) $(SPARE_ROWS) $(SPARE_CELLS) $(FLOW_SDC))
$(BUILD)/placed.odb: $(BUILD)/place.key
	$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl
	@! grep -E 'WARNING STA-[0-9]+\].* not found' $(BUILD)/place.log || { echo 'constraints name objects that do not exist'; rm -f $@; exit 1; }
place: $(BUILD)/placed.odb

# GLOBAL ROUTE
$(BUILD)/grt.key: $(BUILD)/placed.odb FORCE
	$(call key,$< flow/common.tcl flow/grt.tcl flow/image.py,$(ROUTE_LAYERS) $(MACRO_HALO))
$(BUILD)/grt.odb: $(BUILD)/grt.key
	$(OPENROAD) -log $(BUILD)/grt.log flow/grt.tcl
	$(PYTHON_EXE) flow/image.py $(BUILD)/grt.boxes $(BUILD)/congestion.png
grt: $(BUILD)/grt.odb

# PICTURE
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/image.tcl flow/image.py
	IMAGE_STAGE=placed $(OPENROAD) -log $(BUILD)/image.log flow/image.tcl
	$(PYTHON_EXE) flow/image.py $(BUILD)/placed.boxes $@
image: $(BUILD)/placed.png

# CHECKS
check-floorplan: $(BUILD)/placed.odb
	CHECK_ODB=$< openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan-selftest: $(BUILD)/placed.odb
	scripts/check_floorplan_selftest.sh $<

early: $(BUILD)/placed.odb
	signoff run signoff/georgina.toml --early $< --out build/signoff/early-$(notdir $(BUILD))

# MODEL AND BENCH
model-check:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

function:
	signoff run signoff/georgina.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# CONTINUOUS INTEGRATION
ci: model-check function
	flow/split_nets_selftest.sh $(BUILD)/split_nets_selftest
	$(MAKE) place check-floorplan check-floorplan-selftest early stitch check-scan check-scan-selftest

include flow/scan.mk flow/backend.mk flow/antenna.mk

clean:
	rm -rf $(BUILD)

FORCE:
