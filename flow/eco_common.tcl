# Procedures that the ECO's rounds (flow/eco.tcl) and its mend stage (flow/eco_mend.tcl) share.

# WHAT A REPAIR CHANGES
# Each instance's place, master and status, and each routed net's pins, before the repair.
proc net_pins {net} {
    set pins [list]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc snapshot {} {
    set insts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set insts [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [list $insts $nets]
}

# Instances that are new, moved or resized since the snapshot.
proc changed_insts {before} {
    set insts [lindex $before 0]
    set changed [list]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $insts $name]
            || [lrange [dict get $insts $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
            lappend changed $inst
        }
    }
    return $changed
}

# The wires of every net whose pins changed or that reaches a changed instance are destroyed; the router then
# routes only those. Every other wire stays as the first route left it.
proc clear_changed {before} {
    set nets [lindex $before 1]
    set cleared [dict create]
    foreach inst [changed_insts $before] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set cleared $net 1
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            dict set cleared $net 1
        }
    }
    foreach net [dict keys $cleared] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [dict size $cleared]
}

# The first route's guides stay in the database. The router routes every net that has guides, and read on
# top of the kept wires they gave 410,327 markers in the first pass (trial eco1), so a net that keeps its
# wires loses its guides and the router takes its wires as they are.
proc keep_routed_nets {} {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            $net clearGuides
            incr kept
        }
    }
    return $kept
}

# Nets named in the router's markers.
proc marker_nets {file} {
    set names [dict create]
    if {[file exists $file]} {
        set drc [open $file]
        foreach line [split [read $drc] "\n"] {
            if {[string match "*srcs:*" $line]} {
                foreach token [split [string trim $line]] {
                    if {[string match net:* $token]} {
                        dict set names [string range $token 4 end] 1
                    }
                }
            }
        }
        close $drc
    }
    return [dict keys $names]
}

proc restore_guides {file} {
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    read_guides $file
}

proc count_markers {file} {
    set markers 0
    if {[file exists $file]} {
        set drc [open $file]
        foreach line [split [read $drc] "\n"] {
            if {[string match "violation type*" $line]} {
                incr markers
            }
        }
        close $drc
    }
    return $markers
}

# Signal nets with two pins or more and no wire.
proc open_nets {} {
    set open [list]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open $net
        }
    }
    return $open
}

# Open nets that the router would pass over, since they have no guides either.
proc unguided_nets {} {
    set unguided [list]
    foreach net [open_nets] {
        if {[llength [$net getGuides]] == 0} {
            lappend unguided $net
        }
    }
    return $unguided
}

# Every placed instance is locked, and the list of them returned for unlock_insts.
proc lock_placed {} {
    set locked [list]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock_insts {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ANTENNAS ON THE ROUTED DATABASE
# repair_antennas adds a diode beside each gate that breaks the rule and legalizes it. With the other cells free,
# that legalization moved neighbours, whose nets then lost their wires; the incremental global route gave guides
# only to the nets whose pins changed, and the router passed over the rest: 155 nets were left open in pnr7
# (runs/pnr7.rst). Every other cell is locked here while the diodes are placed, so only the diodes move and only
# the nets that they join are routed again. Diodes alone: a jumper only changes a net's global route, and a net
# that keeps its wires keeps no guides here. Every net's guides come back from GUIDES before the incremental global
# route, which writes them all to GUIDES again afterwards; ROUTE then routes the nets without wire.
proc repair_routed_antennas {guides route report {rounds 3}} {
    set count [check_antennas]
    for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
        restore_guides $guides
        set before [snapshot]
        set locked [lock_placed]
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -diode_only
        unlock_insts $locked
        set moved [llength [changed_insts $before]]
        set cleared [clear_changed $before]
        global_route -end_incremental
        write_guides $guides
        set unguided [llength [unguided_nets]]
        keep_routed_nets
        puts $report "antenna round $round: $count nets over the rule, $moved new or moved cells, $cleared nets routed again, $unguided of them without guides"
        flush $report
        if {$unguided} {
            error "repair_routed_antennas: $unguided open nets have no guides"
        }
        uplevel #0 $route
        set count [check_antennas]
    }
    puts $report "antenna_nets_after_rounds $count"
    return $count
}

# The markers' boxes, in database units.
proc marker_boxes {file} {
    set boxes [list]
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
                lappend boxes [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
            }
        }
        close $channel
    }
    return $boxes
}

# The router cannot move a kept wire, so a marker that it cannot clear needs room: every net with a wire within
# REACH um of a marker loses its wires, as do the nets that the markers name.
proc clear_near_markers {file reach} {
    set margin [dbu $reach]
    set boxes [list]
    foreach box [marker_boxes $file] {
        lassign $box x1 y1 x2 y2
        lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set named [dict create]
    foreach name [marker_nets $file] {
        dict set named $name 1
        dict set named [string map {\\ ""} $name] 1
    }
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set hit [dict exists $named [$net getName]]
        $itr begin [$net getWire]
        while {!$hit && [$itr getNextPath $path]} {
            while {!$hit && [$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                foreach box $boxes {
                    lassign $box bx1 by1 bx2 by2
                    if {[$shape xMin] < $bx2 && [$shape xMax] > $bx1 && [$shape yMin] < $by2 && [$shape yMax] > $by1} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# Every net's guides come back from the file; a net that has wires then loses them again.
proc guide_open_nets {file} {
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    read_guides $file
    set unguided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        } elseif {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unguided
        }
    }
    return $unguided
}
