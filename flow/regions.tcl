# FOLD-UNIT FENCES
# Each fold unit is placed in a fence on the pin side of its macro (implementation plan, Floorplan). The floorplan makes
# one region and one group per unit, named fold_<unit>. Synthesis names only the unit's registers after the unit;
# its combinational cells, and the buffers that repair and the clock tree add later, have no such name, and the
# scan stage remakes every register outside any group. They join a fence through join_fences, which the floorplan
# runs once and every later stage runs before global placement and before each detailed_placement.

set fold_units {a23 a19 a15 a11 a7 b7 b15 b11 b23 b19}

# The fold unit an instance name belongs to, or "".
proc fold_unit_of {name} {
    if {[regexp {^u_core\.u_fold_([ab][0-9]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

# The fence groups: group name -> group, for every group that has a region.
proc fence_groups {} {
    set groups [dict create]
    foreach group [[ord::get_db_block] getGroups] {
        if {[$group getRegion] ne "NULL" && [string match fold_* [$group getName]]} {
            dict set groups [$group getName] $group
        }
    }
    return $groups
}

proc dbu_of {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Whether a cell is unplaced or has its centre within the reach of the named fence (any cell, while the fence
# has no boundary yet).
proc may_join {inst name reach_box} {
    if {![$inst isPlaced] || ![dict exists $reach_box $name]} {
        return 1
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach reach [dict get $reach_box $name] {
        lassign $reach x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# The fold units whose registers, latches or macros a net reaches through combinational cells, scan pins aside.
# memo names a dictionary (net -> units) in the caller.
proc fold_units_reached {net memo_name} {
    upvar 1 $memo_name memo
    if {[dict exists $memo $net]} {
        return [dict get $memo $net]
    }
    dict set memo $net {}
    set units [list]
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= 200} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
                continue
            }
            set cell [$iterm getInst]
            set master [$cell getMaster]
            if {[$master isSequential] || [$master isBlock] || [$master isPad]} {
                set unit [fold_unit_of [$cell getName]]
                if {$unit ne "" && $unit ni $units} {
                    lappend units $unit
                }
                continue
            }
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    foreach unit [fold_units_reached [$out getNet] memo] {
                        if {$unit ni $units} {
                            lappend units $unit
                        }
                    }
                }
            }
        }
    }
    dict set memo $net $units
    return $units
}

# A free cell can join a fence in three ways: by its name, as part of a cone, or by vote.
# - Name: a cell named after the unit, unless it also serves another unit (see NAME below).
# - Cone: a combinational cell (or buffer) whose whole fanout ends, through other combinational cells, only at
#   registers of that fence or at its macro. This takes in the unit's anonymous logic, the buffers that repair
#   puts on its internal nets and the clock buffers that feed only its registers.
# - Vote: any other free cell whose connections go to that fence and no other, mostly: over its signal nets
#   of at most max_fanout pins, none is on another fence's members or macro, and the pins on this fence's
#   outnumber the other pins (free cells, pads, other macros). This is repeated on the neighbours of every
#   cell that joins.
# A cell that serves two fences, a long-haul buffer (one pin in the fence and one outside) and a cell on a
# high-fanout net stay free, and so does a placed cell more than -near um (50) outside the fence. Returns the
# number of cells that joined; -verbose prints them per fence.
proc join_fences {args} {
    set max_fanout 40
    set near 50.0
    set verbose 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -max_fanout { set max_fanout [lindex $args [incr index]] }
            -near { set near [lindex $args [incr index]] }
            -verbose { set verbose 1 }
            default { error "join_fences: unknown option [lindex $args $index]" }
        }
    }
    set block [ord::get_db_block]
    set groups [fence_groups]
    if {![dict size $groups]} {
        return 0
    }
    # owner: instance -> group name, for the members and for the macros of the fences.
    set owner [dict create]
    dict for {name group} $groups {
        foreach inst [$group getInsts] {
            dict set owner $inst $name
        }
    }
    set free_set [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set unit [fold_unit_of [$inst getName]]
            if {$unit ne "" && [dict exists $groups fold_$unit]} {
                dict set owner $inst fold_$unit
            }
        } elseif {![dict exists $owner $inst] && [$master isCore] && [$inst getGroup] eq "NULL"
                  && [$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}
                  && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            dict set free_set $inst 1
        }
    }
    set joined [dict create]
    # A placed cell may only join a fence that it lies in or within near um of, so that joining never drags a
    # cell across the chip; an unplaced cell may join any.
    set reach_box [dict create]
    dict for {name group} $groups {
        foreach box [[$group getRegion] getBoundaries] {
            dict lappend reach_box $name [list [expr {[$box xMin] - [dbu_of $near]}] [expr {[$box yMin] - [dbu_of $near]}] \
                [expr {[$box xMax] + [dbu_of $near]}] [expr {[$box yMax] + [dbu_of $near]}]]
        }
    }

    # NAME
    # A free cell named after a fenced unit joins it, unless its outputs reach, through logic, the registers or
    # macro of another fold unit: synthesis merges equal registers of several units into one that keeps a
    # single unit's name, and such a register serves them all. The scan stage remakes every register, so this
    # is how the unit's registers return to their fence.
    set reach [dict create]
    foreach inst [dict keys $free_set] {
        set unit [fold_unit_of [$inst getName]]
        if {$unit eq "" || ![dict exists $groups fold_$unit]} {
            continue
        }
        set others 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [fold_units_reached [$iterm getNet] reach] {
                    incr others [expr {$other ne $unit}]
                }
            }
        }
        if {!$others && [may_join $inst fold_$unit $reach_box]} {
            [dict get $groups fold_$unit] addInst $inst
            dict set owner $inst fold_$unit
            dict unset free_set $inst
            dict incr joined fold_$unit
        }
    }

    # CONE
    # Labels run backwards from the inputs of the fences' endpoints (member registers, latches and clock gates,
    # and the macros) through the drivers of those inputs: a cell reached from one fence carries its name, from
    # two it is "mixed". A labelled cell then keeps its label only if every pin it drives belongs to an endpoint
    # of that fence or to a cell that keeps the same label; a cell that fails passes the failure to its drivers.
    set label [dict create]
    set work [list]
    dict for {inst name} $owner {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend work [$iterm getNet] $name
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $work]} {
        set next [list]
        foreach {net mark} $work {
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}
                || ([dict exists $seen $net] && [dict get $seen $net] in [list $mark mixed])} {
                continue
            }
            dict set seen $net [expr {[dict exists $seen $net] ? "mixed" : $mark}]
            set iterm [$net getFirstOutput]
            if {$iterm eq "NULL" || ![dict exists $free_set [$iterm getInst]]} {
                continue
            }
            set cell [$iterm getInst]
            if {![dict exists $label $cell]} {
                dict set label $cell $mark
            } elseif {[dict get $label $cell] ne $mark} {
                # A cell that serves two places fails, and its drivers are no longer led by it.
                dict set label $cell mixed
                continue
            } else {
                continue
            }
            foreach input [$cell getITerms] {
                if {[$input isInputSignal]} {
                    lappend next [$input getNet] $mark
                }
            }
        }
        set work $next
    }
    # Cells that drive anything outside their fence lose their label, and so do their labelled drivers.
    set failed [list]
    dict for {cell mark} $label {
        if {$mark eq "mixed"} {
            lappend failed $cell
            continue
        }
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]]} {
                lappend failed $cell
                break
            }
            set outside 0
            foreach pin [$net getITerms] {
                set sink [$pin getInst]
                if {$sink eq $cell || ![$pin isInputSignal]} {
                    continue
                }
                if {!(([dict exists $owner $sink] && [dict get $owner $sink] eq $mark)
                      || ([dict exists $label $sink] && [dict get $label $sink] eq $mark))} {
                    set outside 1
                    break
                }
            }
            if {$outside} {
                lappend failed $cell
                break
            }
        }
    }
    while {[llength $failed]} {
        set next [list]
        foreach cell $failed {
            if {![dict exists $label $cell]} {
                continue
            }
            dict unset label $cell
            foreach input [$cell getITerms] {
                set net [$input getNet]
                if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                set iterm [$net getFirstOutput]
                if {$iterm ne "NULL" && [dict exists $label [$iterm getInst]]} {
                    lappend next [$iterm getInst]
                }
            }
        }
        set failed $next
    }
    dict for {cell name} $label {
        if {![may_join $cell $name $reach_box]} {
            continue
        }
        [dict get $groups $name] addInst $cell
        dict set owner $cell $name
        dict unset free_set $cell
        dict incr joined $name
    }

    # VOTE
    # The first candidates are the free neighbours of the fences' members.
    set work [dict create]
    dict for {inst name} $owner {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $max_fanout} {
                continue
            }
            foreach pin [$net getITerms] {
                if {[dict exists $free_set [$pin getInst]]} {
                    dict set work [$pin getInst] 1
                }
            }
        }
    }
    set work [dict keys $work]
    while {[llength $work]} {
        set next [dict create]
        foreach inst $work {
            if {![dict exists $free_set $inst]} {
                continue
            }
            set votes [dict create]
            set other 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                set pins [$net getITerms]
                if {[llength $pins] > $max_fanout} {
                    continue
                }
                foreach pin $pins {
                    set cell [$pin getInst]
                    if {$cell eq $inst} {
                        continue
                    }
                    if {[dict exists $owner $cell]} {
                        dict incr votes [dict get $owner $cell]
                    } else {
                        incr other
                    }
                }
                incr other [llength [$net getBTerms]]
            }
            # One fence only, and more of its pins than of free cells.
            if {[dict size $votes] != 1} {
                continue
            }
            lassign [dict keys $votes] best
            set best_votes [dict get $votes $best]
            if {$best_votes <= $other || ![may_join $inst $best $reach_box]} {
                continue
            }
            [dict get $groups $best] addInst $inst
            dict set owner $inst $best
            dict unset free_set $inst
            dict incr joined $best
            # Its free neighbours are looked at again.
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > $max_fanout} {
                    continue
                }
                foreach pin [$net getITerms] {
                    if {[dict exists $free_set [$pin getInst]]} {
                        dict set next [$pin getInst] 1
                    }
                }
            }
        }
        set work [dict keys $next]
    }

    set total 0
    dict for {name count} $joined {
        incr total $count
        if {$verbose} {
            puts [format "join_fences %-9s %5d cells joined" $name $count]
        }
    }
    puts "join_fences: $total cells joined [dict size $groups] fences"
    return $total
}

# GLOBAL PLACEMENT WITH FENCES
# This OpenROAD's global placer (gpl) runs one placer per fence beside the top-level one, and two of its habits
# need a way round:
# - Each fence placer counts every placement blockage of the block against its own free area, wherever the
#   blockage lies. The keep-out's blockage (149,000 um2) leaves each fence (45,000 to 58,000 um2) a negative
#   free area and target density, and the fence placers diverge (GPL-0302, then GPL-0305). So the placement
#   blockages are lifted for global placement alone and put back unchanged. The keep-out holds no rows, so no
#   cell can go there meanwhile.
# - The timing-driven iterations start when the overflow averaged over the placers, unweighted, falls below
#   their thresholds. The ten small fences start near 0.65 and settle at once, so the first one came at
#   iteration 5 with the top level still heaped in the middle, and the resizer failed on the long nets
#   (RSZ-2008, wire step options empty). The routability passes start the same way, on the average, and
#   inflated the cells by 66% from a congestion map of the heap. So with either mode, the placement runs first
#   without them and then again from its result (-skip_initial_place) with them.
proc fenced_global_placement {args} {
    set block [ord::get_db_block]
    set saved [list]
    foreach blockage [$block getBlockages] {
        if {[$blockage getInstance] ne "NULL"} {
            continue
        }
        set box [$blockage getBBox]
        lappend saved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
        odb::dbBlockage_destroy $blockage
    }
    set plain [lsearch -all -inline -not -regexp $args {^-(timing|routability)_driven$}]
    if {[dict size [fence_groups]] && [llength $plain] < [llength $args]} {
        set failed [catch {
            global_placement {*}$plain
            global_placement -skip_initial_place {*}$args
        } message options]
    } else {
        set failed [catch {global_placement {*}$args} message options]
    }
    foreach item $saved {
        lassign $item x1 y1 x2 y2 soft density
        set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        if {$soft} {
            $blockage setSoft
        }
        $blockage setMaxDensity $density
    }
    if {$failed} {
        return -options $options $message
    }
}
