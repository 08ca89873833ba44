source flow/sdc/clocks_test.sdc

# STATIC CONTROLS
# test_mode is held high through the whole test and selects clk_core for the half-rate domain.
set_case_analysis 1 [get_ports test_mode]

# scan_en is high through the whole shift, so only the scan data pins are read. Its own paths and the capture
# paths are timed in the capture mode, where it is left free.
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/ports.sdc
source flow/sdc/budgets_test.sdc

# TEST CONTROLS
# rst_n reaches the flops directly while the reset synchronizers are bypassed.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 [get_ports {rst_n trst_n}]
set_input_delay {*}$outside -min 1.0 [get_ports {rst_n trst_n}]

source flow/sdc/margins.sdc
