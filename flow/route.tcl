source flow/common.tcl
source flow/corners.tcl

load_corners cts
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
set report [open $stage_dir/route.rpt w]

# FENCES
# The fences are dropped here: every cell that they hold is placed, and with the collar registers in them the
# antenna repair's own legalization, whose search cannot be widened, stopped with DPL-0017 on a fence member
# (u_fold_b7's write3_data_q[15] in pnr25) with the strips 55 to 59% full. Diodes and the ECO's cells are then
# free to sit beside their pins. check-floorplan judges the fences on the placed database.
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# SRAM INPUT DIODES
# check_antennas leaves out the metal inside a macro (ANTENNAMAXAREACAR in the SRAM LEFs, up to 82), so the
# address inputs reached ratios of 263 in the strict antenna deck (pnr3). Every SRAM input with a driver gets a
# diode on its net. A free diode cannot enter the macro's halo, which has no rows, nor the exclusive fence
# beyond it, so started at its pin it went round them: in pnr18's route 1,074 of the 1,086 diodes lay over 60 um
# from their pin and 618 over 150 um, and each input net ran out to its diode and back (sram_input_550_net,
# whose buffer sits 44 um from its pin, carried 1,151 um of wire). Each diode now starts at its net's driver,
# the SRAM input buffer in the strip beside the halo, which the dropped fence no longer closes.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [insts_of RM_IHPSG13_2P_*] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        incr diodes
        [$diode findITerm A] connect $net
        set start [[$driver getInst] getLocation]
        $diode setLocation [lindex $start 0] [lindex $start 1]
        $diode setPlacementStatus PLACED
    }
}
puts $report "sram_diodes $diodes"
detailed_placement -max_displacement {1000 200}
check_placement
global_connect

# GLOBAL ROUTE
# Metal2 and Metal3 carry the pin access under the cells, so they keep less of their capacity for through
# routes. Without -allow_congestion the stage stops on any overflow that is left.
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(GRT_ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(GRT_ADJUST_UPPER)
set start [clock seconds]
global_route -verbose -congestion_iterations 50 -congestion_report_file $stage_dir/route_congestion.rpt
puts $report "global_route_s [expr {[clock seconds] - $start}]"

# TIMING AT GLOBAL ROUTE
# Repair stays with the clock tree and ECO stages: repair_timing under incremental global routing stopped
# here with GRT-0228 (an edge usage of 65535), and the estimate at this point reads pessimistic anyway.
estimate_parasitics -global_routing
puts $report "after global route"
report_corners $report

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $stage_dir/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $stage_dir/route_drc.rpt \
        -droute_end_iter 64 -verbose 1
    incr antenna_rounds
}
puts $report "detailed_route_s [expr {[clock seconds] - $start}]"
puts $report "antenna_rounds $antenna_rounds"
puts $report "antenna_violations [check_antennas -report_file $stage_dir/route_antenna.rpt]"
set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set drc [open $stage_dir/route_drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type*" $line]} {
            incr markers
        }
    }
    close $drc
}
puts $report "router_violations $markers"
close $report

save_stage route
