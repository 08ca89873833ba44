source flow/sdc/clocks_test.sdc

# STATIC CONTROLS
# test_mode is held high through the whole test and selects clk_core for the half-rate domain.
set_case_analysis 1 [get_ports test_mode]

source flow/sdc/ports.sdc
source flow/sdc/budgets_test.sdc

# SCAN ENABLE
# scan_en falls after the last shift and rises after the capture pulse. It is left free here, so the capture
# paths, the last shift and the enable itself are all timed.
set_input_delay -clock clk_core -max 10.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 1.0 [get_ports scan_en]

# RESETS
# rst_n is released with the clocks stopped and reaches the flops directly while the reset synchronizers are
# bypassed, so it is bounded as an asynchronous input, as in func. trst_n only resets the TAP.
source flow/sdc/resets.sdc

# CAPTURE BY DOMAIN
# The tester pulses one clock domain in each capture cycle, clk_core first, then smp_clk, then tck. A path
# between domains is then launched and captured by pulses at least one test period apart, so it has no hold
# relation, and its delay keeps the functional crossings' bound. The exceptions name registers, so that the
# ports keep their own budgets.
set_max_delay 8.333 -ignore_clock_latency -from [all_registers -clock clk_core] -to [all_registers -clock {smp_clk tck}]
set_false_path -hold -from [all_registers -clock clk_core] -to [all_registers -clock {smp_clk tck}]

# Sample domain into the core and the TAP
set_max_delay 8.333 -ignore_clock_latency -from [all_registers -clock smp_clk] -to [all_registers -clock {clk_core tck}]
set_false_path -hold -from [all_registers -clock smp_clk] -to [all_registers -clock {clk_core tck}]

# TAP into the core and the sample domain
set_max_delay 8.333 -ignore_clock_latency -from [all_registers -clock tck] -to [all_registers -clock {clk_core smp_clk}]
set_false_path -hold -from [all_registers -clock tck] -to [all_registers -clock {clk_core smp_clk}]

source flow/sdc/margins.sdc
