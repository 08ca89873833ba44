source flow/common.tcl
source flow/eco_common.tcl

# REVISION B: FUNCTIONAL ECO ON THE RELEASED LAYOUT
# Starts from revision A's final database (REVB_START) and applies the plan that eco/revb_cones.py derives from
# the patched copy's synthesis (REVB_PLAN): each cone's cells are added under revb_* names, their inputs taken
# from the nets that the cut points (registers, pads, macros) drive in the layout, and each target pin is moved
# to its new cone, or to an OR of its old net and the cone. Cells that then drive nothing are removed. The new
# cells are placed beside the pins that they join, with every other cell locked, and only the nets that the
# change touches are routed again. Fill comes back in the finish stage, which reads this stage's output.
read_db $::env(REVB_START)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(ROUTE_LAYERS)
source $::env(REVB_PLAN)
set report [open $stage_dir/revb_eco.rpt w]

proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "revb_eco: no instance $name in the start database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "revb_eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Fill goes, so that the new cells find room; the finish stage fills the rows again.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts $report "fill_cells_removed $fillers"
set before [snapshot]
global_route -start_incremental

# CUT POINTS
# Each is an output pin of an instance that the layout has under the same name.
set nets [dict create]
foreach cut $revb_cuts {
    lassign $cut net inst_name pin
    set iterm [find_iterm [find_inst $inst_name] $pin]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        error "revb_eco: cut point $inst_name/$pin is no connected output"
    }
    dict set nets $net [$iterm getNet]
}
if {[llength $revb_constants]} {
    error "revb_eco: the plan has constants, which this stage does not tie: $revb_constants"
}

# NEW CELLS
set new_insts [list]
foreach cell $revb_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "revb_eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master revb_[string map {. _ [ _ ] _ $ _} $name]]
    lappend new_insts $inst
    foreach {pin net} $connections {
        if {![dict exists $nets $net]} {
            dict set nets $net [odb::dbNet_create $block revb_[string map {. _ [ _ ] _ $ _} $net]]
        }
        [find_iterm $inst $pin] connect [dict get $nets $net]
    }
}

# TARGETS
set old_nets [list]
set or_count 0
foreach target $revb_targets {
    lassign $target kind inst_name pin root
    set iterm [find_iterm [find_inst $inst_name] $pin]
    set old [$iterm getNet]
    if {![dict exists $nets $root]} {
        error "revb_eco: the cone of $inst_name/$pin ($root) was not built"
    }
    set new [dict get $nets $root]
    if {$kind eq "or"} {
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_or2_1] revb_or_$or_count]
        lappend new_insts $gate
        set out [odb::dbNet_create $block revb_or_${or_count}_net]
        incr or_count
        [find_iterm $gate A] connect $old
        [find_iterm $gate B] connect $new
        [find_iterm $gate X] connect $out
        $iterm disconnect
        $iterm connect $out
    } else {
        $iterm disconnect
        $iterm connect $new
        lappend old_nets $old
    }
    puts $report "target $kind $inst_name/$pin: [$old getName] -> [[$iterm getNet] getName]"
}

# DEAD LOGIC
# A replaced cone's cells that now drive nothing go, back to the cut points.
set removed [list]
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || $driver eq "NULL"} {
        continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|sg13g2_IOPad|RM_IHPSG13)} $master]} {
        continue
    }
    set inputs [list]
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend old_nets {*}$inputs
}
foreach line $removed {
    puts $report "removed $line"
}

# PLACEMENT
# Each new cell goes where the pins that it joins pull it: towards the driver of each of its inputs and towards
# each load of its output, the existing pins staying where they are. Relaxed in turn from the targets' places,
# this spreads a cone along the way from its cut points to its target. The first trial put every cell at the mean
# place of its loads, which stacked a cone's 64 cells beside its one target, moved them up to 31 um in
# legalization, and left 5 router markers that clearing nearby nets did not cure (runs/eco-revb.rst).
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}
# For each new cell, the pins that pull it: {fixed x y} for an existing pin, {new NAME} for a new cell.
set pulls [dict create]
foreach inst $new_insts {
    set list [list]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            # An input is pulled by its driver, an output by its loads.
            if {[$iterm isOutputSignal] == [$other isOutputSignal]} {
                continue
            }
            if {[dict exists $is_new [$other_inst getName]]} {
                lappend list [list new [$other_inst getName]]
            } else {
                lappend list [list fixed {*}[pin_center $other]]
            }
        }
        if {![$iterm isOutputSignal]} {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend list [list fixed [$box xCenter] [$box yCenter]]
            }
        }
    }
    if {![llength $list]} {
        error "revb_eco: [$inst getName] joins no other pin"
    }
    dict set pulls [$inst getName] $list
}
# Start: every new cell at the mean place of the targets.
set xs [list]
set ys [list]
foreach target $revb_targets {
    lassign $target kind inst_name pin root
    lassign [pin_center [find_iterm [find_inst $inst_name] $pin]] x y
    lappend xs $x
    lappend ys $y
}
set x0 [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set y0 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set placed [dict create]
foreach inst $new_insts {
    dict set placed [$inst getName] [list $x0 $y0]
}
for {set pass 0} {$pass < 200} {incr pass} {
    foreach inst $new_insts {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach pull [dict get $pulls [$inst getName]] {
            if {[lindex $pull 0] eq "fixed"} {
                lassign $pull - x y
            } else {
                lassign [dict get $placed [lindex $pull 1]] x y
            }
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
        }
        dict set placed [$inst getName] [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
    }
}
foreach inst $new_insts {
    lassign [dict get $placed [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y]
}
# Legalization moves only the new cells: every other cell is locked meanwhile.
proc legalize_only {insts} {
    set free [dict create]
    foreach inst $insts {
        dict set free [$inst getName] 1
    }
    set locked [list]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_only $new_insts

# LONG NETS AND FANOUT
# The cones reach from registers across the die to their targets: in the second trial, without buffers, the
# error flag's path from u_fold_b23's overflow flag ran through 936 um of wire behind single-strength gates and
# missed setup by 0.86 ns at the slow corner (extracted, flow SDC). And the cut points are registers whose outputs
# already have loads: in the third trial the new loads took 8 register outputs over the Liberty fanout limit of
# 8 (u_core.u_post_corr.component_q[0] from 5 to 12 loads), which sign-off's electrical check failed.
# So a buffer (sg13g2_buf_4) beside a net's driver takes over that net's new loads where any of them lies farther
# than REVB_REACH_UM from the driver, or where an existing driver would otherwise have more than
# REVB_MAX_FANOUT loads. Where the existing loads and the buffer still exceed the limit, the existing loads nearest
# to the driver move onto the buffer too, until the driver is within the limit. Antenna diodes are not loads here,
# as in sign-off's count.
set reach [dbu $::env(REVB_REACH_UM)]
set max_fanout $::env(REVB_MAX_FANOUT)
proc is_load {iterm} {
    return [expr {![$iterm isOutputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]}]
}
set buffers [list]
set seen [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
            || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            error "revb_eco: [$net getName] has no driver"
        }
        set driver_is_new [dict exists $is_new [[$driver getInst] getName]]
        lassign [pin_center $driver] dx dy
        set new_loads [list]
        set old_loads [list]
        set far 0
        foreach other [$net getITerms] {
            if {![is_load $other]} {
                continue
            }
            if {[dict exists $is_new [[$other getInst] getName]]} {
                lassign [[$other getInst] getLocation] x y
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                lappend new_loads [list $other $distance]
                if {$distance > $reach} {
                    set far 1
                }
            } else {
                lassign [pin_center $other] x y
                lappend old_loads [list $other [expr {abs($dx - $x) + abs($dy - $y)}]]
            }
        }
        set crowded [expr {!$driver_is_new && [llength $old_loads] + [llength $new_loads] > $max_fanout}]
        if {!$far && !$crowded} {
            continue
        }
        # A new driver keeps its near loads; an existing one hands all new loads to the buffer.
        set moved [list]
        foreach load $new_loads {
            if {!$driver_is_new || [lindex $load 1] > $reach} {
                lappend moved [lindex $load 0]
            }
        }
        set taken 0
        if {!$driver_is_new} {
            set excess [expr {[llength $old_loads] + 1 - $max_fanout}]
            foreach load [lsort -real -index 1 $old_loads] {
                if {$taken >= $excess} {
                    break
                }
                lappend moved [lindex $load 0]
                incr taken
            }
        }
        set name revb_buf_[llength $buffers]
        set master [[ord::get_db] findMaster sg13g2_buf_4]
        set buffer [odb::dbInst_create $block $master $name]
        set out [odb::dbNet_create $block ${name}_net]
        [find_iterm $buffer A] connect $net
        [find_iterm $buffer X] connect $out
        foreach load $moved {
            $load disconnect
            $load connect $out
        }
        $buffer setLocation [expr {$dx - [$master getWidth] / 2}] [expr {$dy - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set is_new $name 1
        dict set seen [$out getName] 1
        dict set placed $name [$buffer getLocation]
        lappend buffers $buffer
        puts $report [format "buffer %s on %s at %s/%s: %d new and %d existing loads moved, %s" $name [$net getName] \
            [[$driver getInst] getName] [[$driver getMTerm] getName] [expr {[llength $moved] - $taken}] $taken \
            [expr {$far ? ($crowded ? "far and over the fanout limit" : "far") : "over the fanout limit"}]]
    }
}
if {[llength $buffers]} {
    legalize_only $buffers
}
set new_insts [concat $new_insts $buffers]

# ANTENNA DIODES
# A new cell whose input's driver lies farther than REVB_REACH_UM (Manhattan, between the legalized places)
# gets an antenna diode beside it on that input before the route. The first trial's route was clean, but its
# antenna round (3 nets over the rule, 4 diodes placed after routing) left markers that the clearing passes did
# not cure (runs/eco-revb.rst). A diode placed now is routed with the rest in the one route.
set diodes [list]
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set far 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lassign [pin_center $other] dx dy
                set far [expr {abs($dx - $x) + abs($dy - $y) > $reach}]
            }
        }
        if {$far} {
            set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] revb_diode_[llength $diodes]]
            [find_iterm $diode A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            lappend diodes $diode
            dict set placed [$diode getName] [list $x $y]
            puts $report [format "diode %s on %s at %s/%s, its driver %.0f um away" [$diode getName] [$net getName] \
                [$inst getName] [[$iterm getMTerm] getName] [microns [expr {abs($dx - $x) + abs($dy - $y)}]]]
        }
    }
}
if {[llength $diodes]} {
    legalize_only $diodes
}
set new_insts [concat $new_insts $diodes]
check_placement
global_connect
foreach inst $new_insts {
    lassign [dict get $placed [$inst getName]] x y
    lassign [$inst getLocation] px py
    puts $report [format "added %s %s at (%.2f, %.2f) um, %.2f um from its start" [$inst getName] [[$inst getMaster] getName] \
        [microns $px] [microns $py] [microns [expr {abs($px - $x) + abs($py - $y)}]]]
}

# ROUTING
# The nets that the change touched lose their wires, and the router draws only them, with the nets whose Metal2
# wires or vias pass within 0.5 um of a new cell (clear_over_changed, as in the ECO rounds of flow/eco.tcl).
# As in flow/eco.tcl: the router takes a kept wire as it is, so a kept wire over a new or moved cell's pins blocks them: the first
# trial's route stalled at 157 markers, most of them Metal2 shorts (eco2). Every net with a Metal2 wire or a via
# within 0.5 um of such a cell is routed again too.
proc clear_over_changed {insts} {
    set bin [dbu 20]
    set margin [dbu 0.5]
    set boxes [dict create]
    foreach inst $insts {
        set b [$inst getBBox]
        set box [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] [expr {[$b xMax] + $margin}] \
            [expr {[$b yMax] + $margin}]]
        for {set i [expr {[lindex $box 0] / $bin}]} {$i <= [lindex $box 2] / $bin} {incr i} {
            for {set j [expr {[lindex $box 1] / $bin}]} {$j <= [lindex $box 3] / $bin} {incr j} {
                dict lappend boxes $i,$j $box
            }
        }
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        $itr begin [$net getWire]
        set hit 0
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] ne "Metal2"} {
                    continue
                }
                set x1 [$shape xMin]
                set y1 [$shape yMin]
                set x2 [$shape xMax]
                set y2 [$shape yMax]
                for {set i [expr {$x1 / $bin}]} {!$hit && $i <= $x2 / $bin} {incr i} {
                    for {set j [expr {$y1 / $bin}]} {!$hit && $j <= $y2 / $bin} {incr j} {
                        if {![dict exists $boxes $i,$j]} {
                            continue
                        }
                        foreach box [dict get $boxes $i,$j] {
                            lassign $box bx1 by1 bx2 by2
                            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    return $cleared
}

set changed [changed_insts $before]
set cleared [clear_changed $before]
set over [clear_over_changed $changed]
global_route -end_incremental
write_guides $stage_dir/revb_eco.guide
puts $report "cells_added [llength $new_insts] cells_removed [llength $removed] changed_instances [llength $changed] nets_cleared $cleared nets_over_new_cells $over"
puts $report "kept_nets [keep_routed_nets]"
flush $report
# The router cannot move a kept wire, so where a route ends with markers every net within 2, 4 and then 6 um of
# them is routed again, as in the ECO rounds; the antenna repair's routes take the same passes. Each route stops
# after 12 iterations, as in the mend and split stages: in the first trial's antenna route, 2 markers stood from the
# 3rd to the 16th iteration and the 17th left 11, among wires that the change had not touched.
proc route_nets {drc guides report} {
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
}
set drc $stage_dir/revb_eco_drc.rpt
set guides $stage_dir/revb_eco.guide
route_nets $drc $guides $report
repair_routed_antennas $guides [list route_nets $drc $guides $report] $report
restore_guides $guides
set left [open_nets]
puts $report "open_nets [llength $left]"
puts $report "antenna_violations [check_antennas]"
puts $report "router_violations [count_markers $drc]"
close $report
if {[llength $left]} {
    error "revb_eco: [llength $left] nets have no wire: [lmap net [lrange $left 0 4] {$net getName}]"
}
if {[count_markers $drc] > 0} {
    # The database is kept for reading the markers; the stage has failed.
    write_db $stage_dir/revb_eco_failed.odb
    error "revb_eco: the route ends with [count_markers $drc] markers ($drc)"
}
save_stage revb_eco
