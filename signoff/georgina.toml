include = "signoff/georgina.limits.toml"
design = "design.json"
patience = 4                      # a 7 mm2 die with ten SRAMs: DRC and extraction run long

[vars]
build = "build/georgina"          # make signoff passes its own build folder

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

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
model = ["tb/models/sram_2p_model.v", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/sram_2p_model.v", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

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
scheme = "reset"
from = ["u_core.u_rst_sync_core.stage2_q"]
reason = "the core's synchronized reset holds the sample domain's reset synchronizer, so the FIFO is written only once its read side is out of reset"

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
# The window is the workload's second integration, from its first folded slot to its last. Both channels fold
# every slot there with the uplink running, and the first integration's channel B record leaves near its start.
# The times follow the workload case and must be taken again when that case changes.
[power]
mode = "func"
from_ns = 75072
to_ns = 346387

# GOALS
[[goal]]
figure = "power_mw"               # 15% below release 1.3's 92.93 mW, set on its lighter workload case and now held on the drop condition (implementation plan, Clock gating)
max = 79.0

# EXTRA BENCHES
# Stuck bits at both ends of the March address range: the 256-word macros go idle after word 255 in every
# up element, and the direction of the last element is left open by the interface specification. A15's
# fault sits at an address with bit 5 clear, so the reported fail address checks that bit of its collar.
[[extra_bench]]
top = "georgina_tb"
files = ["tb/models/sram_2p_model.v", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/georgina_tb_pkg.sv", "tb/georgina_tb.sv"]
plusargs = [
  "+test=mbist_fault +fault_macro=u_fold_a7 +fault_kind=stuck +fault_addr=255 +fault_bit=30 +fault_value=1 +fail_macro0=0 +fail_address0=255",
  "+test=mbist_fault +fault_macro=u_fold_a15 +fault_kind=stuck +fault_addr=0 +fault_bit=3 +fault_value=0 +fail_macro0=2 +fail_address0=0",
  "+test=mbist_fault +fault_macro=u_fold_b23 +fault_kind=stuck +fault_addr=511 +fault_bit=31 +fault_value=0 +fail_macro0=9 +fail_address0=511",
  "+test=mbist_fault +fault_macro=u_fold_a19 +fault_kind=stuck +fault_addr=0 +fault_bit=0 +fault_value=1 +fail_macro0=3 +fail_address0=0",
  "+test=mbist_fault +fault_macro=u_fold_a15 +fault_kind=stuck +fault_addr=154 +fault_bit=12 +fault_value=1 +fail_macro0=2 +fail_address0=154",
]

# Fold distances of 1 to 5 core cycles, and rst_n in an integration and in each record
[[extra_bench]]
top = "georgina_traffic_tb"
files = ["tb/models/sram_2p_model.v", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/georgina_tb_pkg.sv", "tests/extra/georgina_traffic_tb.sv"]
plusargs = ["+test=gaps +seed=3", "+test=reset +seed=5"]

# Test mode: out_clk follows clk_core and the uplink stays parked (implementation plan, sections Modes and Test)
[[extra_bench]]
top = "georgina_test_mode_tb"
files = ["tb/models/sram_2p_model.v", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tests/extra/georgina_test_mode_tb.sv"]
plusargs = ["+test=capture", "+test=entry"]

# MBIST requests placed in each core cycle around the first byte of channel A's and of channel B's record,
# clk_core started after rst_n rises, and an update of 1 into MBIST_CTRL with tck stopped low after the falling
# edge in Update-DR (interface specification, sections Result records, Resets and Test access port)
[[extra_bench]]
top = "georgina_handshake_tb"
files = ["tb/models/sram_2p_model.v", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/georgina_tb_pkg.sv", "tests/extra/georgina_handshake_tb.sv"]
plusargs = ["+test=record_mbist +channel=a", "+test=record_mbist +channel=b", "+test=late_core_clock", "+test=tck_stop"]
