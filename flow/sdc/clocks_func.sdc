# CORE CLOCK
create_clock -name clk_core -period 8.333 [get_ports clk_core]

# HALF-RATE CLOCK
# The divider's clock gate passes every other core pulse. A combinational clock on the gate output
# serves as the master, so the tree's latency is traced through CLK and never through the enable's
# register. clk_half is defined on the mux output that test_mode holds on the gate in this mode. Its
# rising edges are master edges 1 and 5, and its high phase is one core half period.
set clock_gate_pin [get_pins u_core.u_clk_div2.u_gate.u_cell/GCLK]
create_generated_clock -name clk_core_gated -combinational -source [get_ports clk_core] $clock_gate_pin
set clock_half_pin [get_pins u_core.u_clk_half_mux.u_cell/X]
create_generated_clock -name clk_half -source $clock_gate_pin -master_clock clk_core_gated -edges {1 2 5} $clock_half_pin

# FORWARDED CLOCK
create_generated_clock -name out_clk -source $clock_half_pin -master_clock clk_half -divide_by 1 [get_ports out_clk]

# SAMPLE CLOCK
create_clock -name smp_clk -period 20.0 [get_ports smp_clk]

# TEST ACCESS CLOCK
create_clock -name tck -period 50.0 [get_ports tck]

# PROPAGATED CLOCKS
# Once the tree is built, the flow sets ::clock_tree_built before it reads this file again, and every clock
# is then timed through the tree.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
