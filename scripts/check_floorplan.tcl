read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {![info exists ::env(CORE_WIDTH)] || ![info exists ::env(CORE_HEIGHT)]} {
    fail "CORE_WIDTH or CORE_HEIGHT is not set, so the outline cannot be checked"
} elseif {abs($core_width - $::env(CORE_WIDTH)) > 1e-3 || abs($core_height - $::env(CORE_HEIGHT)) > 1e-3} {
    fail [format "core %.2f x %.2f um, frozen at %s x %s um" $core_width $core_height $::env(CORE_WIDTH) $::env(CORE_HEIGHT)]
} else {
    pass [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
}
if {abs($::env(CORE_UTILIZATION) - 0.52) > 0.005} {
    fail "floorplan utilization setting is $::env(CORE_UTILIZATION), planned 0.52"
} else {
    pass "floorplan utilization setting 0.52"
}
set floorplan_report [file join [file dirname $::env(CHECK_ODB)] floorplan.rpt]
if {![file exists $floorplan_report]} {
    fail "no floorplan report beside the database"
} else {
    set text [read [open $floorplan_report]]
    if {![regexp {utilization (\S+)} $text -> start] || abs($start - 0.52) > 0.01} {
        fail "utilization at floorplan is not within 0.01 of 0.52"
    } else {
        pass [format "utilization at floorplan %.3f" $start]
    }
}
if {$utilization < 0.5 || $utilization > 0.7} {
    fail [format "placed utilization %.3f outside 0.50 to 0.70" $utilization]
} else {
    pass [format "placed utilization %.3f" $utilization]
}

# KEEP-OUT
set side [expr {0.2 * $core_width}]
set kx1 [expr {[$core xMax] - round($side * [$block getDbUnitsPerMicron])}]
set ky1 [expr {[$core yMax] - round($side * [$block getDbUnitsPerMicron])}]
set kx2 [$core xMax]
set ky2 [$core yMax]
set tolerance [expr {1 * [$block getDbUnitsPerMicron]}]
proc covers {box} {
    global kx1 ky1 kx2 ky2 tolerance
    return [expr {[$box xMin] <= $kx1 + $tolerance && [$box yMin] <= $ky1 + $tolerance && [$box xMax] >= $kx2 - $tolerance && [$box yMax] >= $ky2 - $tolerance}]
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox]]} {
        set placement_blocked 1
    }
}
if {$placement_blocked} {
    pass [format "keep-out %.1f um square has a hard placement blockage" $side]
} else {
    fail [format "keep-out %.1f um square has no hard placement blockage" $side]
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [covers $box]} {
            set blocked 1
        }
    }
    if {!$blocked} {
        fail "keep-out has no routing blockage on $layer"
    }
}

set intruders 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
        incr intruders
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx1 $ky1 $kx2 $ky2]} {
        incr intruders
    }
}
if {$intruders} {
    fail "$intruders instances or rows lie in the keep-out"
} else {
    pass "keep-out holds no instance and no row"
}

set low_metal {Metal1 Metal2 Metal3 Metal4 Metal5}
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $low_metal && [overlaps $box $kx1 $ky1 $kx2 $ky2]} {
                incr wires
            }
        }
    }
}
if {$wires} {
    fail "$wires grid shapes below TopMetal1 in the keep-out"
} else {
    pass "no grid below TopMetal1 in the keep-out"
}

# PAD SIDES
set planned {
    west {smp_clk smp_data_* smp_frame clk_core vdd_w* vss_w* iovdd_w* iovss_w*}
    east {out_clk out_data_* out_valid upl_code upl_chip upl_epoch vdd_e* vss_e* iovdd_e* iovss_e*}
    north {scan_in_* scan_en test_mode vdd_n* vss_n* iovdd_n* iovss_n*}
    south {scan_out_* tck tms tdi tdo trst_n rst_n sts_busy sts_dump sts_ready sts_error vdd_s* vss_s* iovdd_s* iovss_s*}
}
set pads 0
set misplaced 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    incr pads
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMin]} {
        set found west
    } elseif {[$box xMin] >= [$core xMax]} {
        set found east
    } elseif {[$box yMin] >= [$core yMax]} {
        set found north
    } else {
        set found south
    }
    set name [string range [$inst getName] 4 end]
    set wanted ""
    dict for {side patterns} $planned {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted ne $found} {
        fail "pad [$inst getName] is on the $found side, planned [expr {$wanted eq {} ? {nowhere} : $wanted}]"
        incr misplaced
    }
}
if {$pads != 76} {
    fail "$pads pads, planned 76"
} elseif {!$misplaced} {
    pass "76 pads, each on its planned side"
}

# MACROS
# Planned row (1 south to 5 north), column and orientation of each fold unit's macro.
set macro_plan {
    a23 {1 0 MX} a19 {1 1 MX} a15 {2 0 R0} a11 {2 1 R0} a7 {3 0 MX}
    b7 {3 1 MX} b15 {4 0 R0} b11 {4 1 R0} b23 {5 0 R0} b19 {5 1 R0}
}
set macros [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] macros, planned 10"
}
set before $failures
set row_of [dict create]
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX}} {
        fail "macro $name is $orientation, only R0 or MX keep the pins on Metal2 tracks"
        continue
    }
    if {![regexp {u_fold_([ab][0-9]+)\.} $name -> unit] || ![dict exists $macro_plan $unit]} {
        fail "macro $name belongs to no planned fold unit"
        continue
    }
    lassign [dict get $macro_plan $unit] row column wanted
    if {$orientation ne $wanted} {
        fail "macro $name is $orientation, planned $wanted"
    }
    set box [$inst getBBox]
    # Flush west, up to the shift (under one track pitch) that puts pins on Metal2 tracks.
    if {$column == 0 && ([$box xMin] < [$core xMin] || [$box xMin] - [$core xMin] >= round(0.48 * [$block getDbUnitsPerMicron]))} {
        fail "macro $name is not flush with the west core edge"
    }
    dict lappend row_of $row [$box yMin]
    dict set column_of $row $column [$box xMin]
}
dict for {row ys} $row_of {
    if {[llength [lsort -unique $ys]] != 1} {
        fail "macros of row $row are not aligned"
    }
}
set order [lsort -integer [dict keys $row_of]]
for {set index 1} {$index < [llength $order]} {incr index} {
    if {[lindex [dict get $row_of [lindex $order $index]] 0] <= [lindex [dict get $row_of [lindex $order [expr {$index - 1}]]] 0]} {
        fail "macro row [lindex $order $index] is not north of row [lindex $order [expr {$index - 1}]]"
    }
}
if {$failures == $before} {
    pass "10 macros in five rows, flush west, R0 or MX as planned"
}

# FOLD UNITS
# Each fold unit must sit on its macro's pin side (R0 south, MX north): the band from the pin edge to the next
# macro edge it faces, or to the core edge. Its cells are the instances named u_core.u_fold_<unit>.* other than
# the macro, counted by their centres, and the share on the pin side must reach the bound derived in
# the implementation plan. A cell whose outputs reach, through logic, the registers or macro of another fold unit (scan
# pins aside) serves more than its unit and is left out: synthesis merges equal registers of several units
# into one that keeps a single unit's name, and the MBIST status chain runs from collar to collar. The read
# side is checked on its own: every cell on the macro's read-data nets (A_DOUT, B_DOUT), and every register
# that such a cell drives, must be on the pin side.
set fold_bound 0.95

proc fold_unit_name {name} {
    if {[regexp {^u_core\.u_fold_([ab][0-9]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc is_endpoint {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isPad] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]}]
}

# The fold units whose registers or macros a net reaches through combinational cells.
set reached_memo [dict create]
proc units_reached {net} {
    global reached_memo
    if {[dict exists $reached_memo $net]} {
        return [dict get $reached_memo $net]
    }
    dict set reached_memo $net {}
    set units [list]
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] <= 200} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
                continue
            }
            set cell [$iterm getInst]
            if {[is_endpoint $cell]} {
                set unit [fold_unit_name [$cell getName]]
                if {$unit ne "" && $unit ni $units} {
                    lappend units $unit
                }
                continue
            }
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    foreach unit [units_reached [$out getNet]] {
                        if {$unit ni $units} {
                            lappend units $unit
                        }
                    }
                }
            }
        }
    }
    dict set reached_memo $net $units
    return $units
}

proc is_shared {inst unit} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach other [units_reached [$iterm getNet]] {
                if {$other ne $unit} {
                    return 1
                }
            }
        }
    }
    return 0
}
set macro_boxes [lmap inst $macros {$inst getBBox}]
set fold_seen 0
set fold_worst 1.0
foreach macro $macros {
    if {![regexp {^u_core\.u_fold_([ab][0-9]+)\.} [$macro getName] -> unit]} {
        continue
    }
    incr fold_seen
    set box [$macro getBBox]
    if {[$macro getOrient] eq "MX"} {
        set side north
        set low [$box yMax]
        set high [$core yMax]
        foreach near $macro_boxes {
            if {[$near yMin] >= [$box yMax]} {
                set high [expr {min($high, [$near yMin])}]
            }
        }
    } else {
        set side south
        set high [$box yMin]
        set low [$core yMin]
        foreach near $macro_boxes {
            if {[$near yMax] <= [$box yMin]} {
                set low [expr {max($low, [$near yMax])}]
            }
        }
    }
    set total 0
    set inside 0
    set shared 0
    foreach inst [$block getInsts] {
        if {$inst eq $macro || ![string match "u_core.u_fold_${unit}.*" [$inst getName]] || ![$inst isPlaced]} {
            continue
        }
        if {[is_shared $inst $unit]} {
            incr shared
            continue
        }
        set cell [$inst getBBox]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        incr total
        incr inside [expr {$y > $low && $y < $high}]
    }
    set read_side [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match {[AB]_DOUT*} [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach load [$net getITerms] {
            set cell [$load getInst]
            if {$cell eq $macro} {
                continue
            }
            dict set read_side $cell 1
            if {[is_endpoint $cell]} {
                continue
            }
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    foreach next [[$out getNet] getITerms] {
                        if {[$next isInputSignal] && [is_endpoint [$next getInst]] && ![[[$next getInst] getMaster] isBlock]} {
                            dict set read_side [$next getInst] 1
                        }
                    }
                }
            }
        }
    }
    set far 0
    foreach cell [dict keys $read_side] {
        set y [expr {([[$cell getBBox] yMin] + [[$cell getBBox] yMax]) / 2}]
        incr far [expr {$y <= $low || $y >= $high}]
    }
    if {!$total} {
        fail "fold unit $unit has no placed cells"
        continue
    }
    set share [expr {double($inside) / $total}]
    set fold_worst [expr {min($fold_worst, $share)}]
    set message [format "fold unit %s: %d of %d cells (%.1f%%) on the pin side (%s), %d shared left out, %d of %d read-side cells off it" \
        $unit $inside $total [expr {100.0 * $share}] $side $shared $far [dict size $read_side]]
    if {$share < $fold_bound || $far} {
        fail "$message, bound [format %.0f%% [expr {100 * $fold_bound}]] and none"
    } else {
        pass $message
    }
    set group [$block findGroup fold_$unit]
    if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
        fail "fold unit $unit has no fence"
    }
}
if {$fold_seen != 10} {
    fail "$fold_seen fold-unit macros, planned 10"
}

# MANUFACTURING GRID
# Rows, blockages, fences, fixed instances (pads, corners, macros) and the grid's wires lie on the 5 nm grid.
proc off_grid {args} {
    foreach value $args {
        if {$value % 5} {
            return 1
        }
    }
    return 0
}
set off [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[off_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict lappend off row [$row getName]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[off_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict lappend off blockage [$box xMin]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[off_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        dict lappend off obstruction [[$box getTechLayer] getName]
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        if {[off_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            dict lappend off fence [$region getName]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER} || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        if {[off_grid {*}[$inst getLocation]]} {
            dict lappend off instance [$inst getName]
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [off_grid [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                dict lappend off "grid wire" "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
if {[dict size $off]} {
    dict for {kind items} $off {
        fail "[llength $items] $kind coordinates off the 5 nm grid, first [lindex $items 0]"
    }
} else {
    pass "rows, blockages, fences, fixed instances and grid wires on the 5 nm grid"
}

# SCAN CHAINS
# Each flop's clock is traced back through buffers, inverters and clock gates to a clock pad or the clk_half
# mux. An odd number of inverters makes it a falling-edge flop.
set clock_roots [dict create pad_clk_core clk_core pad_smp_clk smp_clk pad_tck tck]
foreach inst [$block getInsts] {
    if {[string match *clk_half_mux* [$inst getName]] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        dict set clock_roots [$inst getName] clk_half
    }
}
set traced [dict create]

proc trace_clock {net} {
    global traced clock_roots
    if {$net eq "NULL"} {
        return {none 0}
    }
    set name [$net getName]
    if {[dict exists $traced $name]} {
        return [dict get $traced $name]
    }
    set found {unknown 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[dict exists $clock_roots [$cell getName]]} {
            set found [list [dict get $clock_roots [$cell getName]] 0]
        } elseif {[string match sg13g2_inv_* $master]} {
            lassign [trace_clock [[$cell findITerm A] getNet]] clock inversions
            set found [list $clock [expr {$inversions + 1}]]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_clkbuf_* $master]} {
            set found [trace_clock [[$cell findITerm A] getNet]]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set found [trace_clock [[$cell findITerm CLK] getNet]]
        }
    }
    dict set traced $name $found
    return $found
}

proc domain {cell} {
    lassign [trace_clock [[$cell findITerm CLK] getNet]] clock inversions
    return [list $clock [expr {$inversions % 2 ? "fall" : "rise"}]]
}

proc is_flop {cell} {
    return [string match sg13g2_sdf* [[$cell getMaster] getName]]
}

# A chain is walked from its scan_in pad through scan data pins and lockup latches to a scan_out pad.
set lengths [list]
set chain_flops [dict create]
set before $failures
set lockups 0
foreach index {0 1 2 3 4 5} {
    set pad [$block findInst pad_scan_in_$index]
    if {$pad eq "NULL"} {
        fail "no pad_scan_in_$index"
        continue
    }
    set chain [list]
    set seen [dict create]
    set net [[$pad findITerm p2c] getNet]
    set end ""
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $seen [$cell getName]]} {
                continue
            }
            if {([is_flop $cell] && $pin eq "SCD") || ([string match sg13g2_dllrq* [[$cell getMaster] getName]] && $pin eq "D")} {
                dict set seen [$cell getName] 1
                lappend chain $cell
                set next [[$cell findITerm Q] getNet]
                break
            }
            if {[string match pad_scan_out_* [$cell getName]] && $pin eq "c2p"} {
                set end [$cell getName]
            }
            # The last flop reaches its pad through an AND gate with scan_en, which holds the port low
            # outside shift.
            if {[string match scan_out_gate_* [$cell getName]] && $pin eq "A"} {
                set enable [[$cell findITerm B] getNet]
                set scan_en_pad [$block findInst pad_scan_en]
                if {$scan_en_pad eq "NULL" || $enable eq "NULL" || [$enable getName] ne [[[$scan_en_pad findITerm p2c] getNet] getName]} {
                    fail "scan_out gate [$cell getName] is not enabled by scan_en"
                }
                set gate_net [[$cell findITerm X] getNet]
                if {$gate_net ne "NULL"} {
                    foreach gate_iterm [$gate_net getITerms] {
                        if {[string match pad_scan_out_* [[$gate_iterm getInst] getName]] && [[$gate_iterm getMTerm] getName] eq "c2p"} {
                            set end [[$gate_iterm getInst] getName]
                        }
                    }
                }
            }
        }
        set net $next
    }
    set flops [lmap cell $chain {expr {[is_flop $cell] ? $cell : [continue]}}]
    lappend lengths [llength $flops]
    if {![llength $flops]} {
        continue
    }
    dict set chain_flops $index $flops
    if {$end ne "pad_scan_out_$index"} {
        fail "scan chain $index ends at [expr {$end eq {} ? {no scan_out pad} : $end}]"
    }

    set previous ""
    set latch ""
    set rising 0
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set cell [lindex $chain $position]
        if {![is_flop $cell]} {
            # A lockup latch is transparent while GATE_N is low: it takes its launching flop's clock without
            # inversion, so that it holds through the high phase and passes in the low phase.
            lassign [trace_clock [[$cell findITerm GATE_N] getNet]] gate_clock gate_inversions
            if {$previous eq "" || $gate_clock ne [lindex [domain $previous] 0] || $gate_inversions % 2} {
                fail "lockup latch [$cell getName] in chain $index is not clocked by its launching flop's uninverted clock"
            }
            set latch $cell
            incr lockups
            continue
        }
        lassign [domain $cell] clock edge
        if {$clock in {unknown none}} {
            fail "flop [$cell getName] in chain $index has no traceable clock"
        }
        if {$edge eq "fall" && $rising} {
            fail "falling-edge flop [$cell getName] follows a rising-edge flop in chain $index"
        }
        set rising [expr {$rising || $edge eq "rise"}]
        if {$previous ne ""} {
            lassign [domain $previous] previous_clock previous_edge
            if {$previous_clock ne $clock && $latch eq ""} {
                fail "chain $index changes from $previous_clock to $clock at [$cell getName] without a lockup latch"
            }
            if {$previous_clock eq $clock && $latch ne ""} {
                fail "lockup latch [$latch getName] in chain $index sits inside clock $clock"
            }
            if {[string match *stage1_q* [$previous getName]]} {
                if {[[$cell findITerm D] getNet] ne [[$previous findITerm Q] getNet] || $latch ne ""} {
                    fail "chain $index leaves synchronizer first stage [$previous getName] for [$cell getName]"
                }
            }
        }
        set previous $cell
        set latch ""
    }
    if {[string match *stage1_q* [$previous getName]]} {
        fail "chain $index ends on synchronizer first stage [$previous getName]"
    }
}
set stitched [llength [lsearch -all -not -exact $lengths 0]]
if {$stitched == 0} {
    puts "note no scan chain is stitched yet"
} elseif {$stitched != 6} {
    fail "$stitched scan chains, planned 6"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 10} {
    fail "scan chain lengths $lengths differ by more than 10"
} elseif {$failures == $before} {
    pass "six scan chains of $lengths flops, $lockups lockup latches at their clock changes"
}

# SCAN CHAIN ENDS
# Falling-edge flops must start a chain, and a synchronizer first stage may not end one. Within that, a head must
# lie within a sixth of the core width of the closest flop that could start the chain, measured from the scan_in
# pad, and a tail likewise from the scan_out pad.
proc pin_center {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reach {point cell} {
    set box [$cell getBBox]
    return [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $point 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $point 1])}]]
}

set end_margin [expr {$core_width / 6}]
set before $failures
set checked 0
foreach index {0 1 2 3 4 5} {
    if {![dict exists $chain_flops $index]} {
        continue
    }
    set flops [dict get $chain_flops $index]
    set scan_out [$block findInst pad_scan_out_$index]
    if {$scan_out eq "NULL"} {
        fail "no pad_scan_out_$index"
        continue
    }
    set starts [lmap cell $flops {expr {[lindex [domain $cell] 1] eq "fall" ? $cell : [continue]}}]
    set ends [lmap cell $flops {expr {[lindex [domain $cell] 1] eq "rise" && ![string match *stage1_q* [$cell getName]] ? $cell : [continue]}}]
    if {![llength $starts]} {
        set starts $flops
    }
    if {![llength $ends]} {
        set ends $flops
    }
    foreach role {head tail} pad [list [$block findInst pad_scan_in_$index] $scan_out] pin {p2c c2p} \
            cell [list [lindex $flops 0] [lindex $flops end]] candidates [list $starts $ends] {
        set point [pin_center $pad $pin]
        set limit [expr {[tcl::mathfunc::min {*}[lmap candidate $candidates {reach $point $candidate}]] + $end_margin}]
        set distance [reach $point $cell]
        if {$distance > $limit} {
            fail [format "scan chain %d %s %.0f um from [$pad getName], limit %.0f um" $index $role $distance $limit]
        }
    }
    incr checked
}
if {$checked && $failures == $before} {
    pass [format "scan chain heads and tails within %.0f um of the closest flops to their pads" $end_margin]
}

# SPARE CELLS
# Every cluster of the grid holds each kind of spare, named spare_<column>_<row>_<kind><index>, with its inputs
# on tie cells and its outputs open, within one grid pitch of its grid point and clear of the macros' halos.
# A spare flop that was stitched has its scan input on a chain, which fails here too.
set before $failures
foreach name {SPARE_COLUMNS SPARE_ROWS SPARE_CELLS MACRO_HALO} {
    if {![info exists ::env($name)]} {
        fail "$name is not set, so the spare cells cannot be counted"
    }
}
if {$failures == $before} {
    set columns $::env(SPARE_COLUMNS)
    set rows $::env(SPARE_ROWS)
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]
    set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
    set kinds [list]
    foreach item $::env(SPARE_CELLS) {
        lassign [split $item :] kind master count
        lappend kinds $kind $master $count
    }
    set found [dict create]
    set expected 0
    set missing [list]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set xs [list]
            set ys [list]
            foreach {kind master count} $kinds {
                for {set index 0} {$index < $count} {incr index} {
                    incr expected
                    set name spare_${column}_${row}_$kind$index
                    set inst [$block findInst $name]
                    if {$inst eq "NULL"} {
                        lappend missing $name
                        continue
                    }
                    if {[[$inst getMaster] getName] ne $master} {
                        fail "spare $name is [[$inst getMaster] getName], not $master"
                        continue
                    }
                    if {![$inst isPlaced]} {
                        fail "spare $name is not placed"
                        continue
                    }
                    set box [$inst getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                    foreach macro $macros {
                        set near [$macro getBBox]
                        if {[$box xMin] < [$near xMax] + $halo && [$near xMin] - $halo < [$box xMax]
                            && [$box yMin] < [$near yMax] + $halo && [$near yMin] - $halo < [$box yMax]} {
                            fail "spare $name lies in the halo of [$macro getName]"
                        }
                    }
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        set pin [[$iterm getMTerm] getName]
                        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                            if {$net eq "NULL"} {
                                fail "spare $name supply pin $pin is open"
                            }
                        } elseif {[$iterm isInputSignal]} {
                            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                                fail "spare $name input $pin is not tied"
                            }
                        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                            fail "spare $name output $pin drives [$net getName]"
                        }
                    }
                    dict incr found $kind
                }
            }
            if {![llength $xs]} {
                continue
            }
            set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            set grid_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
            set grid_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
            if {abs($x - $grid_x) > $pitch_x || abs($y - $grid_y) > $pitch_y} {
                fail [format "spare cluster %d %d centre is %.0f, %.0f um from its grid point, over one pitch" $column $row \
                    [um [expr {$x - $grid_x}]] [um [expr {$y - $grid_y}]]]
            }
        }
    }
    set extra 0
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z]+)([0-9]+)$} [$inst getName] -> column row kind index]} {
            set known 0
            foreach {name master count} $kinds {
                incr known [expr {$name eq $kind && $index < $count}]
            }
            if {$column >= $columns || $row >= $rows || !$known} {
                incr extra
            }
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] of $expected spare cells missing, first [lrange $missing 0 4]"
    }
    if {$extra} {
        fail "$extra spare cells outside the grid or the kinds of SPARE_CELLS"
    }
    if {$failures == $before} {
        set counts [lmap {kind master count} $kinds {string cat $kind " " [dict get $found $kind]}]
        pass "[expr {$columns * $rows}] spare clusters on a $columns x $rows grid, $expected cells tied and open ([join $counts {, }])"
    }
}

# ROUTING LAYERS
if {![regexp {^Metal[1-5]-Metal5$} $::env(ROUTE_LAYERS)]} {
    fail "signal routing layers $::env(ROUTE_LAYERS), planned up to Metal5"
} else {
    pass "signal routing layers $::env(ROUTE_LAYERS)"
}
if {$failures} {
    puts "CHECK FLOORPLAN FAILED ($failures)"
    exit 1
}
puts "CHECK FLOORPLAN PASSED"
