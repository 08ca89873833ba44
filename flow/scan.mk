# SCAN CHAINS
$(BUILD)/stitch.key: $(BUILD)/placed.odb FORCE
	$(call key,$< flow/common.tcl flow/regions.tcl flow/stitch.tcl,)
$(BUILD)/stitched.odb: $(BUILD)/stitch.key
	$(OPENROAD) -log $(BUILD)/stitch.log flow/stitch.tcl
$(BUILD)/stitched.v $(BUILD)/scan_chains.txt: $(BUILD)/stitched.odb ;
stitch: $(BUILD)/stitched.odb

# SCAN CHECKS
# The shift simulation runs on the stitched netlist until the final one takes its place.
SCAN_NETLIST ?= $(BUILD)/stitched.v
FOURSTATE_NETLIST ?= $(BUILD)/synth.v

check-scan: $(BUILD)/stitched.odb
	CHECK_ODB=$< openroad -exit -no_splash scripts/check_floorplan.tcl

check-scan-selftest: $(BUILD)/stitched.odb
	scripts/check_floorplan_selftest.sh $<

scan-shift: $(SCAN_NETLIST) $(BUILD)/scan_chains.txt
	scripts/scan_shift_sim $(SCAN_NETLIST) $(BUILD)/scan_chains.txt $(BUILD)/scan_shift

scan-shift-selftest: $(SCAN_NETLIST) $(BUILD)/scan_chains.txt
	scripts/scan_shift_selftest $(SCAN_NETLIST) $(BUILD)/scan_chains.txt

fourstate: $(FOURSTATE_NETLIST)
	scripts/fourstate_sim $(FOURSTATE_NETLIST) $(BUILD)/fourstate

fourstate-selftest: $(FOURSTATE_NETLIST)
	scripts/fourstate_selftest $(FOURSTATE_NETLIST)

.PHONY: stitch check-scan check-scan-selftest scan-shift scan-shift-selftest fourstate fourstate-selftest
