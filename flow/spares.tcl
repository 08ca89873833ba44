# SPARE CELLS
# Each cluster goes to the free place nearest its grid point: on rows, clear of the fences, the keep-out and the
# macros' halos. Gates and their ties are dont_touch so that no repair removes or resizes them. Flops stay free,
# because the tree builder stops on a dont_touch register (ODB-0370), and their clock pin is tied low instead.

set spare_kinds [list]
foreach item $::env(SPARE_CELLS) {
    lassign [split $item :] kind master count
    if {[[ord::get_db] findMaster $master] eq "NULL" || ![string is integer -strict $count]} {
        error "spares: bad SPARE_CELLS entry $item"
    }
    lappend spare_kinds $kind $master $count
}
set spare_block [ord::get_db_block]
set spare_core [$spare_block getCoreArea]
set spare_site [dbu 0.48]
set spare_row [dbu 3.78]

# FREE AREA
# Row pieces by their lower edge, and the boxes that no cluster may touch.
set row_pieces [dict create]
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_keepouts [list]
foreach group [$spare_block getGroups] {
    if {[$group getRegion] ne "NULL"} {
        foreach box [[$group getRegion] getBoundaries] {
            lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_halo [dbu $::env(MACRO_HALO)]
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
            [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
    }
}

# Row orientations of a box whose rows all hold it, or "" where a row is missing or a keep-out reaches it.
proc spare_room {x1 y1 x2 y2} {
    global row_pieces spare_keepouts spare_row
    foreach box $spare_keepouts {
        lassign $box kx1 ky1 kx2 ky2
        if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
            return ""
        }
    }
    set orients [list]
    for {set y $y1} {$y < $y2} {incr y $spare_row} {
        set found ""
        if {[dict exists $row_pieces $y]} {
            foreach piece [dict get $row_pieces $y] {
                lassign $piece px1 px2 orient
                if {$px1 <= $x1 && $x2 <= $px2} {
                    set found $orient
                }
            }
        }
        if {$found eq ""} {
            return ""
        }
        lappend orients $found
    }
    return $orients
}

# CLUSTER SHAPE
# Cells in order, each spare followed by its tie, packed into rows of at most cluster_width.
set cluster_width [dbu 24.0]
set cluster_cells [list]
foreach {kind master count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_cells [list $kind$index $master]
    }
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set layout [list]
set x 0
set line 0
foreach cell $cluster_cells {
    foreach master [list [[ord::get_db] findMaster [lindex $cell 1]] $tie_master] {
        if {$x + [$master getWidth] > $cluster_width && $x > 0} {
            set x 0
            incr line
        }
        lappend layout [list $x $line]
        incr x [$master getWidth]
    }
}
set cluster_lines [expr {$line + 1}]
set cluster_height [expr {$cluster_lines * $spare_row}]

# PLACES
# Candidates are tried outward from the grid point, whole rows and sites, nearest first.
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set pitch_x [expr {double([$spare_core dx]) / $columns}]
set pitch_y [expr {double([$spare_core dy]) / $rows}]
set spare_places [dict create]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set target_x [expr {round([$spare_core xMin] + ($column + 0.5) * $pitch_x)}]
        set target_y [expr {round([$spare_core yMin] + ($row + 0.5) * $pitch_y)}]
        set base_x [expr {[$spare_core xMin] + round(($target_x - $cluster_width / 2 - [$spare_core xMin]) / double($spare_site)) * $spare_site}]
        set base_y [expr {[$spare_core yMin] + round(($target_y - $cluster_height / 2 - [$spare_core yMin]) / double($spare_row)) * $spare_row}]
        set candidates [list]
        set reach_rows [expr {int($pitch_y / $spare_row)}]
        set reach_sites [expr {int($pitch_x / $spare_site / 4)}]
        for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
            for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx} {
                lappend candidates [list [expr {abs($dx) * 4 * $spare_site + abs($dy) * $spare_row}] \
                    [expr {$base_x + $dx * 4 * $spare_site}] [expr {$base_y + $dy * $spare_row}]]
            }
        }
        set place ""
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate - x y
            set orients [spare_room $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
            if {$orients ne ""} {
                set place [list $x $y $orients $candidate]
                break
            }
        }
        if {$place eq ""} {
            error "spares: no free place for cluster $column $row within one grid pitch"
        }
        dict set spare_places $column,$row $place
    }
}

# CELLS AND TIES
set spare_count 0
set protected [list]
set spare_report [open $stage_dir/spares.rpt w]
dict for {key place} $spare_places {
    lassign [split $key ,] column row
    lassign $place x y orients candidate
    set prefix spare_${column}_$row
    set position 0
    foreach cell $cluster_cells {
        lassign $cell name master_name
        set spare [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master_name] ${prefix}_$name]
        set tie [odb::dbInst_create $spare_block $tie_master ${prefix}_tie_$name]
        set net [odb::dbNet_create $spare_block ${prefix}_tie_${name}_lo]
        [$tie findITerm L_LO] connect $net
        foreach iterm [$spare getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        foreach inst [list $spare $tie] {
            lassign [lindex $layout $position] dx line
            $inst setOrient [lindex $orients $line]
            $inst setLocation [expr {$x + $dx}] [expr {$y + $line * $spare_row}]
            $inst setPlacementStatus PLACED
            incr position
        }
        lappend protected $tie $net
        if {![[$spare getMaster] isSequential]} {
            lappend protected $spare
        }
        incr spare_count
    }
    puts $spare_report [format "cluster %d %d at %.2f %.2f um, %.1f um from its grid point" $column $row \
        [microns [expr {$x - [$spare_core xMin]}]] [microns [expr {$y - [$spare_core yMin]}]] [microns [lindex $candidate 0]]]
}
# global_connect passes over dont_touch cells, so the supplies are connected first.
global_connect
foreach object $protected {
    $object setDoNotTouch 1
}
puts $spare_report "spare_cells $spare_count in [dict size $spare_places] clusters"
close $spare_report
puts "spares: $spare_count cells in [dict size $spare_places] clusters"
