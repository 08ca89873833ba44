source flow/sdc/clocks_test.sdc

# STATIC CONTROLS
# test_mode is held high through the whole test and selects clk_core for the half-rate domain.
set_case_analysis 1 [get_ports test_mode]

# scan_en is high through the whole shift, so only the scan data pins are read. Its own paths and the capture
# paths are timed in the capture mode, where it is left free.
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/ports.sdc
source flow/sdc/budgets_test.sdc

# RESETS
# rst_n is released with the clocks stopped and reaches the flops directly while the reset synchronizers are
# bypassed, so it is bounded as an asynchronous input, as in func. trst_n only resets the TAP.
source flow/sdc/resets.sdc

# HOLD BETWEEN DOMAINS
# Every flop takes its scan data pin in shift. A scan hop between domains passes a lockup latch that the
# launching clock opens on its falling edge, half a test period after the launch, or it starts at a falling-edge
# flop and is sampled at the next rising edge, so it keeps about 16 ns of hold margin over the 4 ns between the
# clk_core tree and the short smp_clk and tck trees. The D pins are not
# read in shift, though the flops' Liberty checks them whatever SCE holds. Hold between domains is therefore
# not checked here. Setup stays, at the full test period. The exceptions name registers, so that the scan
# ports keep their hold checks.
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock {smp_clk tck}]

# Sample domain into the core and the TAP
set_false_path -hold -from [all_registers -clock smp_clk] -to [all_registers -clock {clk_core tck}]

# TAP into the core and the sample domain
set_false_path -hold -from [all_registers -clock tck] -to [all_registers -clock {clk_core smp_clk}]

source flow/sdc/margins.sdc
