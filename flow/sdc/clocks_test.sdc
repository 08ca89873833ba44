# TEST CLOCKS
# The tester drives every clock port from one 25 MHz source, so the clocks are timed as one synchronous
# group and scan hops between domains keep their hold checks.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name smp_clk -period 40.0 [get_ports smp_clk]
create_clock -name tck -period 40.0 [get_ports tck]

# FORWARDED CLOCK
# test_mode selects clk_core at the clock mux, so the half-rate domain and out_clk run at the test clock.
set clock_half_pin [get_pins u_core.u_clk_half_mux.u_cell/X]
create_generated_clock -name out_clk -source $clock_half_pin -master_clock clk_core -divide_by 1 [get_ports out_clk]

# PROPAGATED CLOCKS
# Once the tree is built, the flow sets ::clock_tree_built before it reads this file again, and every clock
# is then timed through the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
