source flow/common.tcl
source flow/eco_common.tcl

# ROUTE WHAT THE ECO LEFT OPEN
# In pnr7 the ECO's first round left 155 nets with guides and no wire: its antenna rounds let the legalization of
# the new diodes move neighbouring cells, whose nets lost their wires and got no guides from the incremental
# global route. The rounds now lock every other cell while the diodes are placed (flow/eco_common.tcl), and this
# stage stays as the last guard: every net that a round left open is routed from the guides that the round wrote,
# with the guides of every routed net cleared so that the router keeps those wires as they are. Where the route
# ends with markers, every net within 2 um of them is routed again, then within 4 and 6 um; naming only the marked
# nets left the same 10 markers twice in the ECO's second round (runs/pnr7.rst). The stage fails if a net stays
# open.
set input $::env(MEND_INPUT)
set output $::env(MEND_OUTPUT)
read_db $stage_dir/$input.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set report [open $stage_dir/eco_mend.rpt w]
# The round's guide file holds every net's guides from before its route. The stage works on a copy, which its
# antenna rounds rewrite.
file copy -force $stage_dir/$input.guide $stage_dir/$output.guide
set guides $stage_dir/$output.guide
set drc $stage_dir/eco_mend_drc.rpt

# MARKERS THE ROUNDS LEFT
# Every net within 2 um of a marker that a round's own passes left (MEND_MARKERS names the rounds) is cleared here
# and routed with the open nets below.
foreach round $::env(MEND_MARKERS) {
    set round_drc $stage_dir/${round}_drc.rpt
    if {![file exists $round_drc]} {
        error "eco_mend: no router report $round_drc"
    }
    set round_markers [count_markers $round_drc]
    puts $report "$round markers $round_markers"
    if {$round_markers > 0} {
        puts $report "$round nets within 2 um of its markers cleared [clear_near_markers $round_drc 2.0]"
    }
}
set open [llength [open_nets]]
puts $report "open_nets $open"
flush $report
if {$open > 0} {
    set unguided [guide_open_nets $guides]
    if {$unguided} {
        error "eco_mend: $unguided open nets have no guides"
    }
    detailed_route -output_drc $drc -droute_end_iter 12 -verbose 1
    for {set pass 1} {$pass <= 3 && [count_markers $drc] > 0} {incr pass} {
        set destroyed [clear_near_markers $drc [expr {2.0 * $pass}]]
        puts $report "route pass $pass: [count_markers $drc] markers, $destroyed nets within [expr {2 * $pass}] um routed again"
        flush $report
        if {!$destroyed} {
            break
        }
        guide_open_nets $guides
        detailed_route -output_drc $drc -droute_end_iter 12 -verbose 1
    }
    foreach net [$block getNets] {
        $net clearGuides
    }
    read_guides $guides
}
# A net routed here can break an antenna rule (pnr7's net27887 did), so the stage repairs antennas as the rounds do.
set mend_route [list detailed_route -output_drc $drc -droute_end_iter 12 -verbose 1]
repair_routed_antennas $guides $mend_route $report
foreach net [$block getNets] {
    $net clearGuides
}
read_guides $guides
set left [open_nets]
puts $report "open_nets_after [llength $left]"
puts $report "antenna_violations [check_antennas]"
puts $report "router_violations [count_markers $drc]"
close $report
if {[llength $left]} {
    error "eco_mend: [llength $left] nets still have no wire: [lmap net [lrange $left 0 4] {$net getName}]"
}
save_stage $output
