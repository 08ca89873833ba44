# REVISION B LAYOUT
# Revision B is a functional ECO on revision A's final database. Its build folder holds the patched copy's
# synthesis (the netlist that sign-off's equivalence check compares with, and the one that eco/revb_cones.py
# derives the change from), the ECO stage, and from there the same finish, GDS and view stages as revision A.
# make revb-layout runs them in a make of its own, with BUILD set to REVB_BUILD and the patched RTL.
REVB_BUILD ?= build/revb/georgina
REVB_START ?= $(BUILD)/final.odb
REVB_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_SRC)/design.json)
REVB_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
    $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
REVB_SIGNOFF_OUT ?= build/signoff/georgina-revb
# A new cell whose input lies farther than this from its driver (Manhattan, between legalized places) is driven
# through a buffer beside the driver, and gets an antenna diode on that input.
REVB_REACH_UM ?= 150
# The Liberty fanout limit of the kit's cells: an existing driver that the new loads would take over it hands
# them to a buffer.
REVB_MAX_FANOUT ?= 8

# The plan: the cones of eco/revb.eco's targets in the patched synthesis.
$(BUILD)/revb_plan.tcl: $(BUILD)/synth.v eco/revb.eco eco/revb_cones.py
	$(PYTHON) eco/revb_cones.py eco/revb.eco $< $@ $(REVB_LEFS)

$(BUILD)/revb_eco.key: $(BUILD)/revb_plan.tcl FORCE
	$(call key,$< $(REVB_START) flow/common.tcl flow/eco_common.tcl flow/revb_eco.tcl,$(ROUTE_LAYERS) $(REVB_REACH_UM) $(REVB_MAX_FANOUT))
$(BUILD)/revb_eco.odb: $(BUILD)/revb_eco.key
	REVB_START=$(REVB_START) REVB_REACH_UM=$(REVB_REACH_UM) REVB_MAX_FANOUT=$(REVB_MAX_FANOUT) REVB_PLAN=$(BUILD)/revb_plan.tcl $(OPENROAD) -log $(BUILD)/revb_eco.log flow/revb_eco.tcl

# The chains are revision A's, since the ECO adds no register. The shift and four-state simulations run their
# scripts directly on revision A's chain list: through make, the scan-shift target's prerequisites would build the
# front end again in the ECO's build folder from revision A's RTL, and so overwrite the patched synthesis that
# sign-off reads as files.synth (seen on the dev build, where gatesim then read IDCODE 0x1475_2001 from it).
revb-layout: revb-source $(REVB_START)
	mkdir -p $(REVB_BUILD)
	cp $(BUILD)/scan_chains.txt $(BUILD)/scan_modes.txt $(REVB_BUILD)/
	$(MAKE) -j1 gds views check-routed BUILD=$(REVB_BUILD) RTL_FILES="$(REVB_RTL_FILES)" FINISH_INPUT=revb_eco \
	    REVB_START=$(abspath $(REVB_START))
	scripts/scan_shift_sim $(REVB_BUILD)/final.v $(REVB_BUILD)/scan_chains.txt $(REVB_BUILD)/scan_shift
	scripts/fourstate_sim $(REVB_BUILD)/final.v $(REVB_BUILD)/fourstate

revb-signoff: revb-layout
	signoff run signoff/georgina-revb.toml -D build=$(REVB_BUILD) -D src=$(REVB_SRC) -D start=$(REVB_START) \
	    --out $(REVB_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS)

# The registers that sign-off's equiv check leaves undecided on revision B keep revision A's proved logic: the
# own check in place of that item (signoff/pending). It reads revision A's sign-off report, so it runs after both
# sign-offs; its self-test first changes one cell in memory and must see the check fail.
REVB_CONE_ARGS = eco/revb_equiv_cones.txt $(BUILD)/final.v $(REVB_BUILD)/final.v $(BUILD)/synth.v $(REVB_BUILD)/synth.v \
    $(SIGNOFF_OUT)/report.json
revb-cone-check:
	$(PYTHON) scripts/revb_cone_check.py --selftest $(REVB_CONE_ARGS)
	$(PYTHON) scripts/revb_cone_check.py $(REVB_CONE_ARGS)

# Own proof in place of that item: the same registers' next states in revision B's final netlist against the
# patched copy's synthesis (files.synth), on decision diagrams. Its self-test inverts one cone and must see the
# proof fail.
CONE_EQUIV_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
REVB_EQUIV_ARGS = eco/revb_equiv_cones.txt $(REVB_BUILD)/synth.v $(REVB_BUILD)/final.v $(CONE_EQUIV_LIB)
revb-cone-equiv:
	$(PYTHON) scripts/cone_equiv.py --selftest $(REVB_EQUIV_ARGS) $(REVB_BUILD)/cone_equiv_selftest
	$(PYTHON) scripts/cone_equiv.py $(REVB_EQUIV_ARGS) $(REVB_BUILD)/cone_equiv

# The same proof in make ci, on revision A's synthesis against itself: it must pass, and fail with a cone inverted.
cone-equiv-selftest: $(BUILD)/synth.v
	$(PYTHON) scripts/cone_equiv.py --selftest eco/revb_equiv_cones.txt $< $< $(CONE_EQUIV_LIB) $(BUILD)/cone_equiv_selftest
	$(PYTHON) scripts/cone_equiv.py eco/revb_equiv_cones.txt $< $< $(CONE_EQUIV_LIB) $(BUILD)/cone_equiv_same

.PHONY: revb-layout revb-signoff signoff-a revb-cone-check revb-cone-equiv cone-equiv-selftest
