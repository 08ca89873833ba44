# FOLD-UNIT FENCES
# Each fold unit is placed in a fence on the pin side of its macro (implementation plan, Floorplan). The floorplan makes
# one region and one group per unit, named fold_<unit>. Synthesis names only the unit's registers after the unit,
# and the scan stage remakes every register outside any group. They join their fence through join_fences, which
# the floorplan runs once and every later stage runs before global placement and before each detailed_placement.
# The unit's combinational cells, and the buffers that repair and the clock tree add later, stay free.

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

# The fold units whose registers, latches or macros a net reaches through combinational cells, scan pins aside,
# as a dictionary: unit -> up to two of the cells reached in it (a macro counts as two, since a register that
# reaches another unit's macro serves that unit). memo names a dictionary (net -> result) in the caller.
proc fold_units_reached {net memo_name} {
    upvar 1 $memo_name memo
    if {[dict exists $memo $net]} {
        return [dict get $memo $net]
    }
    dict set memo $net {}
    set units [dict create]
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= 200} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
                continue
            }
            set cell [$iterm getInst]
            set master [$cell getMaster]
            if {[$master isSequential] || [$master isBlock] || [$master isPad]} {
                set unit [fold_unit_of [$cell getName]]
                if {$unit ne ""} {
                    set found [list [$cell getName]]
                    if {[$master isBlock]} {
                        lappend found "[$cell getName] macro"
                    }
                    set units [merge_reached $units [dict create $unit $found]]
                }
                continue
            }
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set units [merge_reached $units [fold_units_reached [$out getNet] memo]]
                }
            }
        }
    }
    dict set memo $net $units
    return $units
}

proc merge_reached {units more} {
    dict for {unit cells} $more {
        set all [lsort -unique [concat [expr {[dict exists $units $unit] ? [dict get $units $unit] : {}}] $cells]]
        dict set units $unit [lrange $all 0 1]
    }
    return $units
}

# A free cell joins a fence by its name: a cell named after the unit, unless it also serves another unit (see
# NAME below). Synthesis names only registers and the flow's own cells after a unit, so the fence holds the
# unit's registers, latches and clock gates, its collar and its read-data capture registers, the ties of its
# macro's constant inputs, and the SRAM input buffers that place.tcl adds to it. The anonymous logic between
# them, and the buffers that repair and the clock tree add, stay free and are placed next to the fence by the
# timing-driven placer.
# pnr4b and pnr5 also let a cell join as part of a cone (its whole fanout ending at the fence's registers or
# macro) or by a vote of its neighbours; that forced the fold loop's logic into the fence and cost it 1 to 5 ns
# of setup, where name-only membership in the same fence shape left it at -0.51 ns (runs/pnr6.rst).
# A placed cell more than -near um (50) outside the fence stays free. Returns the number of cells that joined;
# -verbose prints them per fence.
proc join_fences {args} {
    set near 50.0
    set verbose 0
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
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
    # A free cell named after a fenced unit joins it, unless its outputs reach, through logic, the macro or two
    # registers or more of another fold unit: synthesis merges equal registers of several units into one that
    # keeps a single unit's name, and such a register serves them all. The scan stage remakes every register,
    # so this is how the unit's registers return to their fence. A single register reached is a hand-off, not
    # a shared register: each collar's read data reaches the next unit's shift_in register through the MBIST
    # status chain (six gates from u_fold_b15's read_word_q to u_fold_b11's shift_in), and with one register
    # counting, 38 collar registers of seven units stayed free. In pnr20 u_fold_b15's 32 read_word_q registers lay
    # past the far side of its macro, 190 um from the B_DOUT pins, and B_DOUT[17] reached its register through
    # 0.295 pF at -2.053 ns (runs/pnr19.rst).
    set reach [dict create]
    foreach inst [dict keys $free_set] {
        set unit [fold_unit_of [$inst getName]]
        if {$unit eq "" || ![dict exists $groups fold_$unit]} {
            continue
        }
        set others 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict for {other cells} [fold_units_reached [$iterm getNet] reach] {
                    incr others [expr {$other ne $unit && [llength $cells] > 1}]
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
