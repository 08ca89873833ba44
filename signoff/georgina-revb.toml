include = "signoff/georgina.limits.toml"
name = "georgina-revb"
design = "$src/design.json"
patience = 4                      # a 7 mm2 die with ten SRAMs: DRC and extraction run long

[vars]
src = "build/revb/src"            # the patched copy that make revb-source writes
build = "build/revb/georgina"     # the ECO's build folder (make revb-layout)
start = "build/georgina/final.odb"  # revision A's final database, where the ECO starts

# The patched copy's synthesis is what the equivalence check compares with, and what the ECO's change is
# derived from (eco/revb_cones.py).
[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# FROZEN
# Revision A's layout stays as it is: its ports, pin shapes and order, outline, clock tree and the place of
# every cell that it had. Seven cells of revision A's IDCODE logic, the old data cones of dr_shift_q[28] and
# [29], drive nothing once revision B's cones replace them, so the ECO removes them (flow/revb_eco.tcl, DEAD
# LOGIC); their names are those of release 1.1's synthesis. Fill cells give way to the new cells and the finish
# stage fills the rows again; the check does not count fill.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_148361_", "_148363_", "_148364_", "_148365_", "_148368_", "_148376_", "_148378_"]
reason = "the seven named cells are revision A's IDCODE version logic, which drives nothing once revision B's cones for dr_shift_q[28] and [29] replace it"

# ECO GOALS
# What the change needs, as flow/revb_eco.tcl builds it from the patched copy's synthesis (eco/revb_cones.py):
# - added: the 64 cells of the three cones (dr_shift_q[28], dr_shift_q[29], dump_overflow), the OR into the error
#   flag's data input, and one sg13g2_buf_4 for each net whose new loads lie more than 150 um from its driver
#   (29 on release 1.1's database) or would take a register output over the fanout limit of 8 (8 registers):
#   102 cells. Antenna diodes are not counted here; the stage places one on each far load.
# - removed: the 7 cells of revision A's IDCODE cones that drive nothing once they are replaced.
# - resized and moved: none. Every start cell is locked while the new cells are legalized.
# - rerouted: at most the nets that the stage routes again, those whose pins changed and those with a Metal2
#   wire or via within 0.5 um of a new cell (154 and 233 on release 1.1's database, revb_eco.rpt).
[[goal]]
figure = "cells_added"
max = 102

[[goal]]
figure = "cells_removed"
max = 7

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 387

# CORNERS
# The kit's three corners, each with the pad cells' Liberty at the same core supply. The standard cells are timed
# with the kit's own views, the ones that the flow reads, in place of the flow platform's older copy.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["flow/sdc/jtag.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$src/tb/models/sram_2p_model.v", "$src/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$src/tb/models/sram_2p_model.v", "$src/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

# BOARD LOADS
[[timing.macro_pin]]
name = ["pad_out_clk/pad", "pad_out_data_*/pad", "pad_out_valid/pad", "pad_upl_*/pad", "pad_sts_*/pad", "pad_scan_out_*/pad", "pad_tdo/pad"]
reason = "the board's 10 pF lies above the output pads' Liberty limit of about 2.6 pF, though inside their delay tables"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL has the scan ports with the outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the clock-domain changes of the scan chains, each transparent while its launching clock is low and read only by the next scan data pin"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "asynchronous chip reset, released through a reset synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin from rst_n"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset; it is released with TMS high, so the TAP stays in Test-Logic-Reset on the release edge"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test_mode changes only while rst_n is asserted, and scan_en only while the clocks are stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_fifo.u_sync_wr_gray.d", "u_core.u_smp_fifo.rd_gray_q", "u_core.u_smp_fifo.rd_bin_q[3]", "u_core.u_smp_fifo.lost_toggle_q"]
reason = "Gray-coded FIFO pointers and the lost-sample toggle; the write pointer's register takes its synchronizer's input name, and synthesis merges the read pointer's Gray and binary top bits into rd_bin_q[3]"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_fifo.entry_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.mbist_request", "u_core.mbist_done"]
reason = "MBIST request into the core clock and done flag into TCK; the registers take the names of the nets between the TAP and the controller"

[[crossing]]
scheme = "qualified"
from = ["u_core.mbist_status", "u_core.mbist_fail"]
reason = "MBIST result, held in the core while done is set and captured by the TAP behind the synchronized done flag"

# POWER
[power]
mode = "func"
