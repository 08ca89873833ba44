source flow/common.tcl
source flow/regions.tcl

load_lefs
load_libs
read_verilog $stage_dir/synth.v
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# NETLIST CLEAN-UP
# ABC's buffers go now, so the core is sized on logic alone; repair_design puts back what the wires need.
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
remove_buffers

# CORE SIZE
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# The outline is frozen, so the core keeps its size as the netlist changes. The floorplan stops when the cells
# no longer fill it to the planned utilization, rather than resize it under the placed pads and macros.
set site_width 0.48
set row_height 3.78
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
foreach {name size pitch} [list CORE_WIDTH $core_width $site_width CORE_HEIGHT $core_height $row_height] {
    if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
        error "$name $size um is not a whole number of $pitch um steps"
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 0.01} {
    error [format "cells and macros fill %.3f of the %.2f x %.2f um core, not within 0.01 of %s" \
        $utilization $core_width $core_height $::env(CORE_UTILIZATION)]
}

# Pad ring depth: seal ring and bond pad (140), pad cell (180), then the gap to the core that holds the core ring.
set io_offset 140.0
set pad_depth 180.0
set ring_gap $::env(PAD_TO_CORE)
set core_x [expr {ceil(($io_offset + $pad_depth + $ring_gap) / $site_width) * $site_width}]
set core_y [expr {ceil(($io_offset + $pad_depth + $ring_gap) / $row_height) * $row_height}]
set die_width [expr {2 * $core_x + $core_width}]
set die_height [expr {2 * $core_y + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# TRACKS
# The cells' pins sit on a 0.48 x 0.42 grid, so every routing layer up to Metal5 gets that pair of pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pads of a side are placed in order (west and east from south, north and south from west), as one group at
# a fixed pitch around a centre. The 1 um over the pad width leaves room for a filler between any two pads,
# which the supply pads need against their neighbours.
# Every coordinate the floorplan sets is snapped to the 5 nm manufacturing grid.
set mfg_grid 0.005
proc on_grid {value} {
    global mfg_grid
    return [expr {round($value / $mfg_grid) * $mfg_grid}]
}

proc place_side {row names centre low high} {
    set pitch [on_grid [expr {min(90.0, ($high - $low) / [llength $names])}]]
    set start [expr {$centre - $pitch * [llength $names] / 2.0}]
    set start [on_grid [expr {max($low, min($start, $high - $pitch * [llength $names]))}]]
    foreach name $names {
        place_pad -row $row -location [on_grid [expr {$start + ($pitch - 80.0) / 2.0}]] pad_$name
        set start [expr {$start + $pitch}]
    }
}

proc bits {name first last} {
    set names [list]
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names ${name}_$bit
    }
    return $names
}

set row_low [expr {$io_offset + $pad_depth}]
set row_high_x [expr {$die_width - $row_low}]
set row_high_y [expr {$die_height - $row_low}]

# CORE BANDS
# Macro rows from south to north, each as {west macro, east macro, orientation}. R0 has the pins on the
# south edge, MX on the north edge, so each row faces the logic band beside it.
set macro_rows {
    {a23 a19 MX}
    {a15 a11 R0}
    {a7 b7 MX}
    {b15 b11 R0}
    {b23 b19 R0}
}
set height_512 219.77
set height_256 136.97
set width_256 702.83
set back_gap 40.0
set halo $::env(MACRO_HALO)
set corridor $::env(MACRO_CORRIDOR)

# Bands 1 to 3 share what the macro rows and the back-to-back gap leave, in the planned ratio 340:360:260.
set free [expr {$core_height - 2 * $height_512 - 3 * $height_256 - $back_gap}]
set band1 [expr {$free * 340.0 / 960.0}]
set band2 [expr {$free * 360.0 / 960.0}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

set row_y [list 0.0]
lappend row_y [snap [expr {$height_512 + $band1}] $row_height]
lappend row_y [expr {[lindex $row_y 1] + $height_256 + $back_gap}]
lappend row_y [snap [expr {[lindex $row_y 2] + $height_256 + $band2}] $row_height]
lappend row_y [expr {floor(($core_height - $height_512) / $row_height) * $row_height}]
set east_x [snap [expr {$width_256 + $corridor}] $site_width]

# Sample pads centred on band 2, between R3 and R4, with smp_clk in the middle of the bus.
set band2_centre [expr {$core_y + ([lindex $row_y 2] + $height_256 + [lindex $row_y 3]) / 2.0}]
set west [concat iovdd_w0 vdd_w0 [bits smp_data 0 5] smp_clk smp_frame [bits smp_data 6 11] clk_core vss_w0 iovss_w0]
set west_centre [expr {$band2_centre + 0.5 * min(90.0, ($row_high_y - $row_low) / [llength $west])}]
place_side IO_WEST $west $west_centre $row_low $row_high_y

# East and north signal pads stay clear of the keep-out, so only supply pads sit beside it.
place_side IO_EAST [concat iovss_e0 iovdd_e0 upl_epoch upl_chip upl_code vss_e0 out_valid [bits out_data 0 3] out_clk [bits out_data 4 7] iovdd_e1 vdd_e0 iovss_e1] \
    [expr {$die_height / 2.0}] $row_low $row_high_y
place_side IO_NORTH [concat iovdd_n0 [bits scan_in 0 2] vdd_n0 vss_n0 [bits scan_in 3 5] scan_en test_mode iovss_n0 vdd_n1 vss_n1] \
    [expr {$die_width / 2.0}] $row_low $row_high_x

# JTAG pads at the east end of the south side, below the TAP.
place_side IO_SOUTH [concat iovss_s0 vdd_s0 [bits scan_out 0 2] vss_s0 iovdd_s0 [bits scan_out 3 5] rst_n vdd_s1 vss_s1 sts_busy sts_dump sts_ready sts_error iovss_s1 tck tms tdi tdo trst_n iovdd_s1] \
    [expr {$die_width / 2.0}] $row_low $row_high_x

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
connect_by_abutment
set pad_names [list]
foreach inst [insts_of sg13g2_IOPad*] {
    lappend pad_names [$inst getName]
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_names
remove_io_rows

# MACROS
# Each macro is found by its master and by the fold unit that owns it.
proc find_macro {unit} {
    set found [list]
    foreach inst [insts_of RM_IHPSG13_2P_*] {
        if {[string match "*u_fold_${unit}.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro for fold unit $unit, found [llength $found]"
    }
    return [lindex $found 0]
}

# The macro pins are Metal2 rectangles 0.26 um wide on the macro's own 0.51 um pitch, and Metal2 tracks run
# every 0.48 um from x = 0, so no offset puts more than a few pin centres on track centres. Each master is
# shifted east from its site-grid position by the offset (a multiple of 5 nm below one track pitch) that puts
# the most pin centres on a track centre, and among those the most pins with a minimum-width wire on a track
# wholly inside the pin, and among those the smallest. R0 and MX keep the x of every pin, so one offset per
# master serves both orientations.
proc pin_centres {master} {
    set centres [list]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal2"} {
                    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    return $centres
}

# Pins with their centre on a track, and pins that hold a 0.20 um wire on a track, at a shift of dx dbu.
proc pins_on_track {centres dx} {
    set pitch [dbu 0.48]
    set room [expr {([dbu 0.26] - [dbu 0.20]) / 2}]
    set exact 0
    set inside 0
    foreach centre $centres {
        set offset [expr {($centre + $dx) % $pitch}]
        set offset [expr {min($offset, $pitch - $offset)}]
        incr exact [expr {$offset == 0}]
        incr inside [expr {$offset <= $room}]
    }
    return [list $exact $inside]
}

set track_shift [dict create]
foreach name $::env(SRAM_MACROS) {
    set master [[ord::get_db] findMaster $name]
    set centres [pin_centres $master]
    set best {-1 -1}
    set best_dx 0
    for {set dx 0} {$dx < [dbu 0.48]} {incr dx [dbu $mfg_grid]} {
        set score [pins_on_track $centres $dx]
        if {[lindex $score 0] > [lindex $best 0] || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
            set best $score
            set best_dx $dx
        }
    }
    dict set track_shift $name [list $best_dx [llength $centres] [pins_on_track $centres 0] $best]
}

foreach row $macro_rows y $row_y {
    lassign $row west east orientation
    foreach unit [list $west $east] x [list 0.0 $east_x] {
        set inst [find_macro $unit]
        set dx [microns [lindex [dict get $track_shift [[$inst getMaster] getName]] 0]]
        place_macro -macro_name [$inst getName] -location [list [on_grid [expr {$core_x + $x + $dx}]] [on_grid [expr {$core_y + $y}]]] \
            -orientation $orientation -exact
        $inst setPlacementStatus FIRM
    }
}

# KEEP-OUT
# Northeast corner for the process monitor: no cells, and no wires below TopMetal1. The requirement is a square of
# a fifth of the core width. Its side is rounded up to whole sites, so the west edge falls on the site grid: the
# rows it cuts end exactly on it, and the rails that the grid trims at the routing blockage end on the 5 nm grid.
# The square keeps that side in y too; its south edge, on the 5 nm grid, falls inside a row, which is cut.
set keepout_side [expr {ceil(0.2 * $core_width / $site_width - 1e-9) * $site_width}]
set keepout [list [dbu [expr {$core_x + $core_width - $keepout_side}]] [dbu [expr {$core_y + $core_height - $keepout_side}]] \
    [dbu [expr {$core_x + $core_width}]] [dbu [expr {$core_y + $core_height}]]]
odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
# Rows stop 40 um short of every macro edge. That keeps the corridors and the back-to-back gap free of cells.

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 80

# cut_rows leaves the keep-out's blockage alone, so rows that reach into it are shortened here. A piece narrower
# than the TopMetal1 strap pitch could miss every strap and leave its rails floating, so it goes too.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    # A row is cut also when its top rail (0.22 um over the row edge) would come within the blockage's 0.22 um
    # spacing, since the grid would trim that rail over the cells of the row.
    if {[$box yMax] + [dbu 0.44] <= $keepout_y1 || [$box yMin] >= $keepout_y2 || [$box xMax] <= $keepout_x1} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($keepout_x1 - [$box xMin]) / [$site getWidth]}]
    if {$sites * [microns [$site getWidth]] >= 80.0} {
        odb::dbRow_create $block [$row getName]_west $site [$box xMin] [$box yMin] [$row getOrient] HORIZONTAL $sites [$site getWidth]
    }
    odb::dbRow_destroy $row
}

# FOLD-UNIT FENCES
# Each fold unit gets an exclusive fence on the pin side of its macro, starting at the first row past the halo.
# join_fences (flow/regions.tcl) fills the group with the unit's named cells (everything under u_fold_<unit> but
# the macro, and but registers that synthesis merged with another unit's); the unit's anonymous logic stays free
# beside it. The fence is made big enough for the group's cell area plus a margin for growth, at the planned
# density (implementation plan, Floorplan), in two boxes. The margin is 50%: from the floorplan to the tree stage
# a group grows by about 30% (scan flops, SRAM input buffers, ties); with 25% and a 5-row strip, the rows at the
# pins overfilled once the route stage put its diodes there (DPL-0017, pnr6's third start). The boxes:
# - a strip as wide as the macro and FENCE_STRIP_ROWS deep along the pin edge, for the registers and buffers
#   that sit at the bit-sliced data pins, which span the macro's whole width;
# - a block of FENCE_BLOCK_SHARE of the macro's width, centred on it beyond the strip, for the rest.
# The fold loop gathers the high bits, decides the step and clamp and drives all 32 result bits in one cycle.
# In a strip alone, with its logic fenced too (pnr5), its gates lay along 700 um and it missed setup by 5.24 ns;
# the block lets its registers, and the free logic between them, stay compact (runs/pnr6.rst).
set core [$block getCoreArea]
set fence_density 0.5
set fence_margin 0.5
set strip_rows $::env(FENCE_STRIP_ROWS)
set block_share $::env(FENCE_BLOCK_SHARE)
set fence_groups [dict create]
foreach unit $fold_units {
    set region [odb::dbRegion_create $block fold_$unit]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $block fold_$unit]
    $region addGroup $group
    dict set fence_groups $unit $group
}
join_fences

set fence_report [list]
set fence_boxes [list]
foreach unit $fold_units {
    set group [dict get $fence_groups $unit]
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set macro [find_macro $unit]
    set box [$macro getBBox]
    # Site columns over the macro's width, and whole rows from the halo outward.
    set x1 [expr {$core_x + floor(([microns [$box xMin]] - $core_x) / $site_width + 1e-9) * $site_width}]
    set x2 [expr {$core_x + ceil(([microns [$box xMax]] - $core_x) / $site_width - 1e-9) * $site_width}]
    set needed [expr {$area * (1.0 + $fence_margin) / $fence_density}]
    set block_sites [expr {int(round($block_share * ($x2 - $x1) / $site_width))}]
    set bx1 [expr {$core_x + round((($x1 + $x2) / 2.0 - $block_sites * $site_width / 2.0 - $core_x) / $site_width) * $site_width}]
    set bx2 [expr {$bx1 + $block_sites * $site_width}]
    set strip_area [expr {($x2 - $x1) * $strip_rows * $row_height}]
    set block_rows [expr {max(0, int(ceil(($needed - $strip_area) / ($bx2 - $bx1) / $row_height)))}]
    set rows [expr {$strip_rows + $block_rows}]
    if {[$macro getOrient] eq "R0"} {
        set y2 [expr {$core_y + floor(([microns [$box yMin]] - $halo - $core_y) / $row_height + 1e-9) * $row_height}]
        set ys [expr {$y2 - $strip_rows * $row_height}]
        set y1 [expr {$ys - $block_rows * $row_height}]
        set boxes [list [list $x1 $ys $x2 $y2] [list $bx1 $y1 $bx2 $ys]]
    } else {
        set y1 [expr {$core_y + ceil(([microns [$box yMax]] + $halo - $core_y) / $row_height - 1e-9) * $row_height}]
        set ys [expr {$y1 + $strip_rows * $row_height}]
        set y2 [expr {$ys + $block_rows * $row_height}]
        set boxes [list [list $x1 $y1 $x2 $ys] [list $bx1 $ys $bx2 $y2]]
    }
    set row_area 0.0
    set box_text [list]
    foreach item $boxes {
        lassign $item bxa bya bxb byb
        if {$byb - $bya < 1e-6} {
            continue
        }
        set fence [list [dbu [on_grid $bxa]] [dbu [on_grid $bya]] [dbu [on_grid $bxb]] [dbu [on_grid $byb]]]
        # The fence must lie on rows only: clear of every macro's halo, of the keep-out and of the other fences.
        lassign $fence fx1 fy1 fx2 fy2
        foreach other [insts_of RM_IHPSG13_2P_*] {
            set near [$other getBBox]
            if {$fx1 < [$near xMax] + [dbu $halo] && [$near xMin] - [dbu $halo] < $fx2
                && $fy1 < [$near yMax] + [dbu $halo] && [$near yMin] - [dbu $halo] < $fy2} {
                error "fence of $unit ($rows rows) reaches the halo of [$other getName]"
            }
        }
        foreach other $fence_boxes {
            lassign $other ox1 oy1 ox2 oy2
            if {$fx1 < $ox2 && $ox1 < $fx2 && $fy1 < $oy2 && $oy1 < $fy2} {
                error "fence of $unit overlaps another fence"
            }
        }
        if {$fx2 > $keepout_x1 && $fy2 > $keepout_y1} {
            error "fence of $unit reaches the keep-out"
        }
        if {$fy1 < [$core yMin] || $fy2 > [$core yMax]} {
            error "fence of $unit leaves the core"
        }
        odb::dbBox_create [$group getRegion] {*}$fence
        lappend fence_boxes $fence
        # Free row area inside the fence.
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            set w [expr {min($fx2, [$rbox xMax]) - max($fx1, [$rbox xMin])}]
            set h [expr {min($fy2, [$rbox yMax]) - max($fy1, [$rbox yMin])}]
            if {$w > 0 && $h > 0} {
                set row_area [expr {$row_area + [microns $w] * [microns $h]}]
            }
        }
        lappend box_text [format "%.2f %.2f %.2f %.2f" [expr {$bxa - $core_x}] [expr {$bya - $core_y}] [expr {$bxb - $core_x}] [expr {$byb - $core_y}]]
    }
    lappend fence_report [format "fence %s cells %d area_um2 %.0f boxes_um %s rows %d+%d row_area_um2 %.0f density %.3f" \
        $unit [llength [$group getInsts]] $area [join $box_text " / "] $strip_rows $block_rows $row_area [expr {$area / $row_area}]]
}

# REPORT
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "utilization %.3f" $utilization]
puts $report [format "bands_um %.1f %.1f %.1f" $band1 $band2 [expr {$free - $band1 - $band2}]]
puts $report [format "keepout_um %.2f" $keepout_side]
dict for {name shift} $track_shift {
    lassign $shift dx pins before after
    puts $report [format "macro_shift %s dx_um %.3f signal_pins %d centre_on_track %d to %d wire_on_track %d to %d" \
        $name [microns $dx] $pins [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}
foreach line $fence_report {
    puts $report $line
}
close $report

save_stage floorplan
