source flow/common.tcl
source flow/eco_common.tcl

# NETS THAT THE EXTRACTION SPLITS
# The extractor rebuilds each net's wire graph from the router's paths. In pnr6 and pnr10 it left the pin
# _112544_/A_N of _039572_ on a piece of its own, although the route joins it (LVS passed), and sign-off's
# parasitics check failed the net at every corner (runs/pnr10.rst). flow/split_nets.py lists such nets from the
# extraction of SPLIT_INPUT; here each of them loses its wire and is routed again alone from the guides, with every
# other net kept as it is, so that the router draws it in a new shape. With an empty list the stage saves its input
# unchanged. The extraction after it is checked again, and the flow stops if a net is still split.
set input $::env(SPLIT_INPUT)
set output $::env(SPLIT_OUTPUT)
set names [list]
set list [open $::env(SPLIT_LIST)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
close $list
read_db $stage_dir/$input.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
file copy -force $stage_dir/$input.guide $stage_dir/$output.guide
set guides $stage_dir/$output.guide
set drc $stage_dir/eco_split_drc.rpt
set report [open $stage_dir/eco_split.rpt w]
puts $report "split_nets [llength $names] $names"
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_split: no net $name in $input"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[llength $names]} {
    set unguided [guide_open_nets $guides]
    if {$unguided} {
        error "eco_split: $unguided open nets have no guides"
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
    restore_guides $guides
    repair_routed_antennas $guides [list detailed_route -output_drc $drc -droute_end_iter 12 -verbose 1] $report
    restore_guides $guides
    puts $report "router_violations [count_markers $drc]"
}
set left [open_nets]
puts $report "open_nets_after [llength $left]"
puts $report "antenna_violations [check_antennas]"
close $report
if {[llength $left]} {
    error "eco_split: [llength $left] nets still have no wire: [lmap net [lrange $left 0 4] {$net getName}]"
}
save_stage $output
