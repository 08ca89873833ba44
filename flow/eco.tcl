source flow/common.tcl
source flow/corners.tcl
source flow/regions.tcl

load_corners route
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set report [open $stage_dir/eco.rpt w]

# HOLD ACROSS THE DIVIDED CLOCK
# As in the clock tree stage, these crossings are judged in the one-corner reports only (eco_fast.rpt).
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks {clk_core out_clk}]

# ROUTED TIMING
extract_corners $stage_dir/route.spef {slow fast}
puts $report "routed"
report_corners $report
set setup_slack [sta::worst_slack_scene [sta::find_scene slow] max]
set hold_slack [sta::worst_slack_scene [sta::find_scene fast] min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report "slew_and_capacitance_violations $electrical"

# REPAIR
# The repair sees the extracted wires of the first route. A repair on fresh global routes, which would see the
# routes round the macro rows, rerouted incrementally after every buffer and had not ended after 25 minutes
# (pnr4a), so the SRAM inputs get their own buffers at placement instead.
# Slew and capacitance are repaired to 75% of their limits: the second route below differs from the first, and
# with a 10% margin pnr5 had 70 misses before this repair and 80 after the second route.
if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0} {
    repair_design -slew_margin 25 -cap_margin 25
    repair_timing -setup -repair_tns 100 -max_passes 10
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
    join_fences
    detailed_placement
    check_placement
    global_connect

    # SECOND ROUTE
    # An incremental detailed route could not read back the router's off-grid steps at the SRAM and pad
    # pins (DRT-1010 on 62 nets in pnr3), and with those nets cleared it did not converge (340,818 markers
    # after its first pass). Every signal net is therefore routed again from a fresh global route.
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts $report "rerouted_nets $cleared"
    set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
    set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)
    global_route -congestion_iterations 50 -congestion_report_file $stage_dir/eco_congestion.rpt
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    check_placement
    detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_rounds 0
    while {[check_antennas] > 0 && $antenna_rounds < 3} {
        repair_antennas sg13g2_antennanp
        detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
        incr antenna_rounds
    }
    puts $report "antenna_rounds $antenna_rounds"
}
puts $report "antenna_violations [check_antennas]"
set markers 0
if {[file exists $stage_dir/eco_drc.rpt]} {
    set drc [open $stage_dir/eco_drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type*" $line]} {
            incr markers
        }
    }
    close $drc
}
puts $report "router_violations $markers"
close $report

save_stage eco
extract_corners $stage_dir/eco.spef {slow fast}
set report [open $stage_dir/eco.rpt a]
puts $report "after eco"
report_corners $report
puts $report "slew_and_capacitance_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]"
close $report
