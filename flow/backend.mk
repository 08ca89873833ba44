# CLOCK TREE
# The tree starts from the stitched database. CTS_INPUT=placed builds it from placement alone.
CTS_INPUT ?= stitched
CTS_CLUSTER_SIZE = 8
CTS_CLUSTER_DIAMETER = 60
CTS_BUF_DISTANCE = 100
CTS_LEAF_BUFFER = sg13g2_buf_4
# A clock gate joins the register tree at a net whose driver lies within this reach (flow/cts.tcl).
GATE_REACH_UM = 900
SRAM_CLOCK_EARLY = 0.5
# The core register tree comes this much after the 60 MHz registers at slow (flow/cts.tcl).
CORE_HALF_SKEW = 0.5
HOLD_MARGIN = 0.05
# Hold delay stays off nets with less setup slack than this at slow (flow/hold_guard.tcl).
HOLD_SETUP_GUARD = 0.8
# Hold repair sessions after the tree, one mode and one corner each (mode SDC:corner), in this order.
HOLD_RUNS = $(FLOW_SDC):fast $(FLOW_SDC):slow flow/sdc/shift.sdc:fast flow/sdc/shift.sdc:slow \
    flow/sdc/capture.sdc:fast flow/sdc/capture.sdc:slow

# ROUTING
GRT_ADJUST_METAL2 = 0.65
GRT_ADJUST_METAL3 = 0.5
GRT_ADJUST_UPPER = 0.15

# FINISH
# Filler cells go on the ECO's database. FINISH_INPUT=route skips the ECO round.
FINISH_INPUT ?= eco
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# HAND-OFF
VIEW_SDC = flow/sdc/func.sdc
VIEW_CORNERS = slow typ fast
KLAYOUT = klayout
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
STREAM_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
STREAM_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(macro).gds)
SIGNOFF_OUT ?= build/signoff/$(TOP)-$(notdir $(BUILD))

export CTS_INPUT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_LEAF_BUFFER GATE_REACH_UM SRAM_CLOCK_EARLY CORE_HALF_SKEW HOLD_MARGIN \
    HOLD_SETUP_GUARD ECO_SETUP_MARGIN
export GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER ECO_ROUNDS FINISH_INPUT FILL_CELLS VIEW_SDC

.PHONY: cts route eco finish gds picture views check-routed check-routed-selftest hold-cells clock-report metal-eco \
    metal-eco-selftest signoff integration-figures

# CLOCK TREE
$(BUILD)/cts.key: $(BUILD)/$(CTS_INPUT).odb FORCE
	$(call key,$< flow/common.tcl flow/corners.tcl flow/regions.tcl flow/cts.tcl flow/hold_guard.tcl flow/hold_mode.tcl flow/corner_check.tcl $(SDC_FILES),$(CTS_INPUT) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_LEAF_BUFFER) $(GATE_REACH_UM) $(SRAM_CLOCK_EARLY) $(CORE_HALF_SKEW) $(HOLD_MARGIN) $(HOLD_SETUP_GUARD) $(FLOW_SDC) $(HOLD_RUNS))
$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl
	$(foreach run,$(HOLD_RUNS),CHECK_STAGE=cts MODE_SDC=$(word 1,$(subst :, ,$(run))) VIEW_CORNER=$(word 2,$(subst :, ,$(run))) \
	    $(OPENROAD) -log $(BUILD)/cts_hold_$(notdir $(basename $(word 1,$(subst :, ,$(run)))))_$(word 2,$(subst :, ,$(run))).log flow/hold_mode.tcl &&) true
	VIEW_CORNER=slow CHECK_STAGE=cts $(OPENROAD) -log $(BUILD)/cts_slow.log flow/corner_check.tcl
	VIEW_CORNER=fast CHECK_STAGE=cts $(OPENROAD) -log $(BUILD)/cts_fast.log flow/corner_check.tcl
cts: $(BUILD)/cts.odb

# ROUTING
$(BUILD)/route.key: $(BUILD)/cts.odb FORCE
	$(call key,$< flow/common.tcl flow/corners.tcl flow/route.tcl $(SDC_FILES),$(ROUTE_LAYERS) $(GRT_ADJUST_METAL2) $(GRT_ADJUST_METAL3) $(GRT_ADJUST_UPPER) $(HOLD_MARGIN) $(FLOW_SDC))
$(BUILD)/route.odb: $(BUILD)/route.key
	$(OPENROAD) -log $(BUILD)/route.log flow/route.tcl
route: $(BUILD)/route.odb

# ECO
# Rounds on the routed database, each in a session of its own on the extraction of the one before, which has a
# session of its own too (flow/extract.tcl, flow/eco.tcl), and a last session routes any net that a round left
# without wire (flow/eco_mend.tcl). The last round is followed by a capacitance round on its extraction, since the
# round's own reroute can take a net over its limit. Each round loses 0.13 to 0.17 ns of setup from its estimates
# to its extraction, so two rounds repair to a 0.2 ns margin: on pnr10's first route they read -0.048 and then
# -0.014 ns, where one round at 0.1 ns read -0.129 ns (runs/pnr10.rst). The second round's markers, which stopped
# pnr7, are now cleared by the round's own passes.
# The extractor can leave one pin of a routed net apart from the rest (_039572_ in pnr6 and pnr10, which failed
# sign-off's parasitics check): the nets that the mended stage's extraction splits are routed again alone
# (flow/split_nets.py, flow/eco_split.tcl), and the stage stops if the final extraction still splits one.
# ECO_ROUNDS is exported above, which defines it empty, so a ?= here would leave it empty: pnr10 and every run
# before this line ran one round whatever the default said.
ifeq ($(ECO_ROUNDS),)
ECO_ROUNDS = 2
endif
ifeq ($(filter 1 2,$(ECO_ROUNDS)),)
$(error ECO_ROUNDS must be 1 or 2, not '$(ECO_ROUNDS)')
endif
ECO_SETUP_MARGIN = 0.2
ECO_MARKER_ROUNDS = $(if $(filter 2,$(ECO_ROUNDS)),eco_round1 eco_round2,eco_round1) eco_capacitance
$(BUILD)/eco.key: $(BUILD)/route.odb FORCE
	$(call key,$< flow/common.tcl flow/corners.tcl flow/regions.tcl flow/extract.tcl flow/eco_common.tcl flow/hold_guard.tcl flow/eco.tcl flow/corner_check.tcl $(SDC_FILES),$(ROUTE_LAYERS) $(HOLD_MARGIN) $(HOLD_SETUP_GUARD) $(ECO_SETUP_MARGIN) $(SRAM_CLOCK_EARLY) $(FLOW_SDC))
$(BUILD)/eco_round1.odb: $(BUILD)/eco.key
	EXTRACT_STAGE=route $(OPENROAD) -log $(BUILD)/route_extract.log flow/extract.tcl
	ECO_ROUND=1 ECO_INPUT=route ECO_OUTPUT=eco_round1 $(OPENROAD) -log $(BUILD)/eco_round1.log flow/eco.tcl
$(BUILD)/eco_rounds.key: $(BUILD)/eco_round1.odb FORCE
	$(call key,$< flow/eco_common.tcl flow/hold_guard.tcl flow/eco.tcl flow/eco_capacitance.tcl flow/eco_mend.tcl flow/eco_split.tcl flow/split_nets.py flow/extract.tcl,$(ECO_ROUNDS) $(HOLD_SETUP_GUARD) $(ECO_SETUP_MARGIN))
$(BUILD)/eco.odb: $(BUILD)/eco_rounds.key
ifeq ($(ECO_ROUNDS),2)
	EXTRACT_STAGE=eco_round1 $(OPENROAD) -log $(BUILD)/eco_round1_extract.log flow/extract.tcl
	ECO_ROUND=2 ECO_INPUT=eco_round1 ECO_OUTPUT=eco_round2 $(OPENROAD) -log $(BUILD)/eco_round2.log flow/eco.tcl
	EXTRACT_STAGE=eco_round2 $(OPENROAD) -log $(BUILD)/eco_round2_extract.log flow/extract.tcl
	ECO_ROUND=capacitance ECO_INPUT=eco_round2 ECO_OUTPUT=eco_capacitance $(OPENROAD) -log $(BUILD)/eco_capacitance.log flow/eco.tcl
else
	EXTRACT_STAGE=eco_round1 $(OPENROAD) -log $(BUILD)/eco_round1_extract.log flow/extract.tcl
	ECO_ROUND=capacitance ECO_INPUT=eco_round1 ECO_OUTPUT=eco_capacitance $(OPENROAD) -log $(BUILD)/eco_capacitance.log flow/eco.tcl
endif
	MEND_INPUT=eco_capacitance MEND_OUTPUT=eco_mended MEND_MARKERS="$(ECO_MARKER_ROUNDS)" $(OPENROAD) -log $(BUILD)/eco_mend.log flow/eco_mend.tcl
	EXTRACT_STAGE=eco_mended $(OPENROAD) -log $(BUILD)/eco_mended_extract.log flow/extract.tcl
	$(PYTHON) flow/split_nets.py $(BUILD)/eco_mended.spef --list $(BUILD)/eco_split.txt
	SPLIT_INPUT=eco_mended SPLIT_OUTPUT=eco SPLIT_LIST=$(BUILD)/eco_split.txt $(OPENROAD) -log $(BUILD)/eco_split.log flow/eco_split.tcl
	if [ -s $(BUILD)/eco_split.txt ]; then \
	    EXTRACT_STAGE=eco $(OPENROAD) -log $(BUILD)/eco_extract.log flow/extract.tcl; \
	else cp $(BUILD)/eco_mended.spef $(BUILD)/eco.spef; fi
	$(PYTHON) flow/split_nets.py $(BUILD)/eco.spef --fail
	ECO_ROUND=report ECO_INPUT=eco ECO_OUTPUT=eco $(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl
	VIEW_CORNER=slow CHECK_STAGE=eco $(OPENROAD) -log $(BUILD)/eco_slow.log flow/corner_check.tcl
	VIEW_CORNER=fast CHECK_STAGE=eco $(OPENROAD) -log $(BUILD)/eco_fast.log flow/corner_check.tcl
eco: $(BUILD)/eco.odb

# FINISH
$(BUILD)/finish.key: $(BUILD)/$(FINISH_INPUT).odb FORCE
	$(call key,$< flow/common.tcl flow/finish.tcl,$(FINISH_INPUT) $(FILL_CELLS))
$(BUILD)/final.odb: $(BUILD)/finish.key
	$(OPENROAD) -log $(BUILD)/finish.log flow/finish.tcl
finish: $(BUILD)/final.odb

# GDS
# The seal ring is drawn on the die outline, and fill goes in last so that it keeps its distance from the
# ring as well as from the cells. The seal ring cell takes its width as the vertical size.
$(BUILD)/gds.key: $(BUILD)/final.odb FORCE
	$(call key,$< flow/gds/stream.py flow/gds/fill.py,$(STREAM_LEFS) $(STREAM_GDS))
$(BUILD)/final.gds: $(BUILD)/gds.key
	$(KLAYOUT) -zz -r flow/gds/stream.py -rd def_file=$(BUILD)/final.def -rd top=$(TOP) \
	    -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd output=$(BUILD)/final_cells.gds > $(BUILD)/gds.log 2>&1
	set -e; set -- $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit}' $(BUILD)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$$2 -rd height=$$1 -rd input=$(BUILD)/final_cells.gds -rd output=$(BUILD)/final_sealed.gds >> $(BUILD)/gds.log 2>&1
	$(KLAYOUT) -zz -r flow/gds/fill.py -rd input_file=$(BUILD)/final_sealed.gds -rd output=$@ >> $(BUILD)/gds.log 2>&1
gds: $(BUILD)/final.gds

# LAYOUT PICTURE
# Routing layers over the floorplan, from the stream before fill, for runs/.
$(BUILD)/routed.png: $(BUILD)/final.gds flow/gds/picture.py
	$(KLAYOUT) -zz -r flow/gds/picture.py -rd input_file=$(BUILD)/final_cells.gds -rd output=$@ -rd size=600 > $(BUILD)/picture.log 2>&1
picture: $(BUILD)/routed.png

# HAND-OFF VIEWS
$(BUILD)/views/$(TOP).lef: $(BUILD)/final.odb flow/corners.tcl flow/views.tcl $(SDC_FILES)
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(OPENROAD) -log $(BUILD)/views_$(corner).log flow/views.tcl &&) true
	cp $(BUILD)/scan_chains.txt $(BUILD)/scan_modes.txt $(BUILD)/views/
views: $(BUILD)/views/$(TOP).lef $(BUILD)/final.gds

# ROUTED CHECKS
check-routed: $(BUILD)/final.odb
	CHECK_ODB=$< openroad -exit -no_splash scripts/check_routed.tcl

check-routed-selftest: $(BUILD)/final.odb
	scripts/check_routed_selftest.sh $<

# DELAY CELLS BY CROSSING
$(BUILD)/hold_cells_fast.rpt $(BUILD)/hold_cells_slow.rpt: $(BUILD)/final.odb scripts/hold_cells.tcl
	$(foreach corner,fast slow,HOLD_ODB=$(BUILD)/final.odb HOLD_SPEF=$(BUILD)/eco.spef HOLD_CORNER=$(corner) \
	    $(OPENROAD) -log $(BUILD)/hold_cells_$(corner).log scripts/hold_cells.tcl > /dev/null && \
	    sed -n '/^hold_cells:/,$$p' $(BUILD)/hold_cells_$(corner).log > $(BUILD)/hold_cells_$(corner).rpt &&) true
hold-cells: $(BUILD)/hold_cells_fast.rpt

# CLOCK ARRIVALS BY CLOCK AND GATE
CLOCK_ODB ?= $(BUILD)/final.odb
CLOCK_SPEF ?= $(BUILD)/eco.spef
CLOCK_REPORT_DIR ?= $(BUILD)
clock-report: $(CLOCK_ODB) scripts/clock_report.tcl
	mkdir -p $(CLOCK_REPORT_DIR)
	$(foreach corner,slow fast,CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(corner) \
	    $(OPENROAD) -log $(CLOCK_REPORT_DIR)/clock_report_$(corner).log scripts/clock_report.tcl > /dev/null && \
	    sed -n '/^clock_report:/,$$p' $(CLOCK_REPORT_DIR)/clock_report_$(corner).log > $(CLOCK_REPORT_DIR)/clock_report_$(corner).rpt &&) true

# METAL-ONLY ECO
# The edits of ECO_FILE, on spare cells only, are routed into a database of their own; every cell keeps its
# master and place. METAL_ECO_STOP=global stops after the global route.
METAL_ECO_INPUT ?= $(BUILD)/final.odb
METAL_ECO_OUT ?= $(BUILD)/metal_eco
metal-eco: $(METAL_ECO_INPUT)
	$(if $(ECO_FILE),,$(error ECO_FILE must name the edits))
	mkdir -p $(METAL_ECO_OUT)
	METAL_ECO_INPUT=$(METAL_ECO_INPUT) METAL_ECO_OUT=$(METAL_ECO_OUT) ECO_FILE=$(ECO_FILE) METAL_ECO_STOP=$(METAL_ECO_STOP) \
	    $(OPENROAD) -log $(METAL_ECO_OUT)/metal_eco.log flow/metal_eco.tcl

metal-eco-selftest: $(METAL_ECO_INPUT)
	flow/metal_eco_selftest.sh $(METAL_ECO_INPUT) $(METAL_ECO_OUT)_selftest

# SIGN-OFF
# The project's own checks run on the final netlist first, then sign-off.
signoff: $(BUILD)/final.gds views check-floorplan check-scan check-routed hold-cells
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/final.v
	$(MAKE) fourstate FOURSTATE_NETLIST=$(BUILD)/final.v
	signoff run signoff/georgina.toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

# INTEGRATION NOTE
# The figure tables of doc/integration.rst come from one build and its sign-off folder, named RUN.
integration-figures:
	$(if $(RUN),,$(error RUN must name the run of $(BUILD)))
	$(PYTHON) scripts/integration_figures.py $(BUILD) $(SIGNOFF_OUT) --run "$(RUN)" --update doc/integration.rst
