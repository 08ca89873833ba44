source flow/sdc/clocks_func.sdc

# STATIC CONTROLS
# test_mode changes only while rst_n is asserted.
set_case_analysis 0 [get_ports test_mode]

source flow/sdc/ports.sdc
source flow/sdc/budgets_func.sdc

# SCAN ENABLE
# Left free in the flow, so that its tree is buffered and shift paths get hold repair. The sign-off modes hold
# it by case analysis instead. The tester changes it only with the clocks stopped and gives it 30 ns of the
# 40 ns shift period, so a 1 ns budget against the core clock keeps its paths timed without costing repair.
set_input_delay -clock clk_core -max 1.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 1.0 [get_ports scan_en]

# The enable reaches the TAP's and the sample domain's flops too, which the crossing bounds below would time
# against one core period. Its setup belongs to the shift mode, where it has 30 ns, and its hold stays here.
set_false_path -setup -from [get_ports scan_en]

# SCAN DATA
# Scan data pins are read only in shift, at 25 MHz with every clock in one group. Their setup against the core
# clock and the crossing bounds would only draw repair, so it is left to the shift mode. Their hold stays, and
# the test-mode hold sessions after the tree repair the hops between domains.
set_false_path -setup -to [get_pins -hierarchical */SCD]

# SCAN OUTPUTS
# scan_out is read only in shift, at 25 MHz with a 30 ns budget, and holds low behind its scan_en gate in
# every other mode. Against the 120 MHz core clock its pad path cannot fit and would only draw repair, so
# the flow leaves it to the shift mode's sign-off run. Its hold needs no repair: the shift mode's minimum
# output delay is 0 ns and the path starts on a clock-tree leaf.
set_false_path -to $scan_outputs

source flow/sdc/resets.sdc
source flow/sdc/crossings.sdc
source flow/sdc/margins.sdc
