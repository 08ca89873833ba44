source flow/common.tcl

load_stage placed
set block [ord::get_db_block]
set db [ord::get_db]
set chains 6

# CLOCK DOMAINS
# Each scan flop's clock is traced back through buffers, inverters and clock gates to a clock pad or to the
# clk_half mux. An odd number of inverters makes it a falling-edge flop.
set roots [dict create pad_clk_core clk_core pad_smp_clk smp_clk pad_tck tck]
foreach inst [insts_of sg13g2_mux2*] {
    if {[string match *clk_half_mux* [$inst getName]]} {
        dict set roots [$inst getName] clk_half
    }
}
set traced [dict create]

proc trace_clock {net} {
    global traced roots
    set name [$net getName]
    if {[dict exists $traced $name]} {
        return [dict get $traced $name]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq "NULL"} {
        error "clock net $name has no driving cell"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[dict exists $roots [$cell getName]]} {
        set found [list [dict get $roots [$cell getName]] 0]
    } elseif {[string match sg13g2_inv_* $master]} {
        lassign [trace_clock [[$cell findITerm A] getNet]] clock inversions
        set found [list $clock [expr {$inversions + 1}]]
    } elseif {[string match sg13g2_buf_* $master]} {
        set found [trace_clock [[$cell findITerm A] getNet]]
    } elseif {[string match sg13g2_slgcp_* $master]} {
        set found [trace_clock [[$cell findITerm CLK] getNet]]
    } else {
        error "clock net $name is driven by [$cell getName] ($master), which is no known clock source"
    }
    dict set traced $name $found
    return $found
}

set flops [insts_of sg13g2_sdf*]
foreach flop $flops {
    lassign [trace_clock [[$flop findITerm CLK] getNet]] clock inversions
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    dict set domain_of [$flop getName] [list $clock $edge]
}

# SYNCHRONIZER UNITS
# A synchronizer's stages must stay together with the last stage at the end, so each first stage is
# followed through its output to every later stage, and the stages travel as one unit.
proc flop_loads {net} {
    set loads [list]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_sdf* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads $iterm
        }
    }
    return $loads
}

set in_unit [dict create]
set units [list]
foreach flop $flops {
    set name [$flop getName]
    if {![string match *sync*stage1_q* $name]} {
        continue
    }
    set stages [list $flop]
    set current $flop
    while 1 {
        set net [[$current findITerm Q] getNet]
        set loads [flop_loads $net]
        if {[llength $loads] != 1 || [llength [$net getITerms]] != 2} {
            break
        }
        set next [[lindex $loads 0] getInst]
        if {[dict get $domain_of [$next getName]] ne [dict get $domain_of $name] || $next in $stages} {
            break
        }
        lappend stages $next
        set current $next
    }
    if {[llength $stages] < 2} {
        error "synchronizer first stage $name feeds no second stage"
    }
    foreach stage $stages {
        dict set in_unit [$stage getName] 1
    }
    lappend units $stages
}
set synchronizers [llength $units]
foreach flop $flops {
    if {![dict exists $in_unit [$flop getName]]} {
        lappend units [list $flop]
    }
}

# CHAIN STRIPES
# Units are split by x into six stripes of equal flop count, west to east, in the order of the scan_in
# and scan_out pads.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed_units [list]
foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    lappend placed_units [list $x $y $unit]
}
set placed_units [lsort -integer -index 0 $placed_units]
set total [llength $flops]
set count 0
set stripe 0
foreach entry $placed_units {
    if {$count >= round(double($stripe + 1) * $total / $chains)} {
        incr stripe
    }
    set unit [lindex $entry 2]
    set clock_edge [dict get $domain_of [[lindex $unit 0] getName]]
    dict lappend members $stripe/[join $clock_edge /] $entry
    incr count [llength $unit]
}

# SERPENTINE ORDER
# Each clock group of a stripe is walked in horizontal bands of alternating direction. The band height
# balances the sweep across the stripe against the zigzag within a band.
proc serpentine {entries southward} {
    set xs [lmap entry $entries {lindex $entry 0}]
    set ys [lmap entry $entries {lindex $entry 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
    set band [expr {max(sqrt(3.0 * $width * $height / [llength $entries]), [dbu 5])}]
    set top [tcl::mathfunc::max {*}$ys]
    set keyed [list]
    foreach entry $entries {
        lassign $entry x y
        set row [expr {int(($top - $y) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $entry]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    if {!$southward} {
        set keyed [lreverse $keyed]
    }
    return [lmap item $keyed {lindex $item 2}]
}

# Windowed 2-opt and single-unit moves remove most crossings and detours that the bands leave.
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc two_opt {entries window} {
    set n [llength $entries]
    set improved 1
    set passes 0
    while {$improved && $passes < 20} {
        set improved 0
        incr passes
        for {set i 0} {$i < $n - 3} {incr i} {
            lassign [lindex $entries $i] ax ay
            lassign [lindex $entries [expr {$i + 1}]] bx by
            set last [expr {min($i + $window, $n - 2)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                lassign [lindex $entries $j] cx cy
                lassign [lindex $entries [expr {$j + 1}]] dx dy
                set before [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)}]
                set after [expr {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)}]
                if {$after < $before} {
                    set entries [lreplace $entries [expr {$i + 1}] $j {*}[lreverse [lrange $entries [expr {$i + 1}] $j]]]
                    lassign [lindex $entries [expr {$i + 1}]] bx by
                    set improved 1
                }
            }
        }
    }
    return $entries
}

proc move_units {entries window} {
    set improved 1
    set passes 0
    while {$improved && $passes < 10} {
        set improved 0
        incr passes
        for {set i 1} {$i < [llength $entries] - 1} {incr i} {
            set unit [lindex $entries $i]
            set before [lindex $entries [expr {$i - 1}]]
            set after [lindex $entries [expr {$i + 1}]]
            set gain [expr {[distance $before $unit] + [distance $unit $after] - [distance $before $after]}]
            set best ""
            set best_cost $gain
            set first [expr {max(0, $i - $window)}]
            set last [expr {min([llength $entries] - 2, $i + $window)}]
            for {set j $first} {$j <= $last} {incr j} {
                if {$j == $i || $j == $i - 1} {
                    continue
                }
                set left [lindex $entries $j]
                set right [lindex $entries [expr {$j + 1}]]
                set cost [expr {[distance $left $unit] + [distance $unit $right] - [distance $left $right]}]
                if {$cost < $best_cost} {
                    set best $j
                    set best_cost $cost
                }
            }
            if {$best ne ""} {
                set entries [lreplace $entries $i $i]
                set target [expr {$best > $i ? $best : $best + 1}]
                set entries [linsert $entries $target $unit]
                set improved 1
            }
        }
    }
    return $entries
}

# Falling-edge groups lead, so that no falling-edge flop follows a rising-edge one, and the first rising
# group is the clock of the last falling group.
proc group_order {stripe} {
    global members
    set falling [list]
    set rising [list]
    foreach key [lsort [dict keys $members $stripe/*]] {
        lassign [split $key /] - clock edge
        if {$edge eq "fall"} {
            lappend falling $clock
        } else {
            lappend rising $clock
        }
    }
    set order [lmap clock $falling {list $clock fall}]
    if {[llength $falling] && [lindex $falling end] in $rising} {
        set first [lindex $falling end]
        set rising [linsert [lsearch -all -inline -not -exact $rising $first] 0 $first]
    }
    foreach clock $rising {
        lappend order [list $clock rise]
    }
    return $order
}

set tie_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set lockups 0
set chain_file [open $stage_dir/scan_chains.txt w]
puts $chain_file "# chain position instance clock edge"

proc scan_net {cell pin} {
    global block
    set iterm [$cell findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block scan_[string map {. _ $ _ [ _ ] _ \\ {}} [$cell getName]]_$pin]
    }
    return [$iterm getNet]
}

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
if {$and_master eq "NULL" || $scan_enable eq "NULL"} {
    error "no sg13g2_and2_1 master or no scan_en net for the scan_out gates"
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findInst pad_scan_in_$chain]
    set scan_out [$block findInst pad_scan_out_$chain]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan pads for chain $chain"
    }

    # ORDER
    set ordered [list]
    set southward 1
    foreach group [group_order $chain] {
        set entries [dict get $members $chain/[join $group /]]
        set entries [move_units [two_opt [serpentine $entries $southward] 80] 30]
        foreach entry $entries {
            foreach flop [lindex $entry 2] {
                lappend ordered $flop
            }
        }
        set southward [expr {!$southward}]
    }

    # STITCH
    set previous [[$scan_in findITerm p2c] getNet]
    set launch ""
    set position 0
    foreach flop $ordered {
        lassign [dict get $domain_of [$flop getName]] clock edge
        if {$launch ne "" && [lindex [dict get $domain_of [$launch getName]] 0] ne $clock} {
            # The latch is transparent while its GATE_N is low, so it takes the launching flop's own clock
            # pin and holds the old bit through the phase in which the launching edge arrives.
            incr lockups
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$position]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_${position}_tie]
            set tie_net [odb::dbNet_create $block scan_lockup_${chain}_${position}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_${chain}_${position}_q]
            [$latch findITerm Q] connect $previous
            lassign [$launch getLocation] x y
            $latch setLocation $x $y
            $tie setLocation [expr {$x + [$latch_master getWidth]}] $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            puts $chain_file "$chain $position [$latch getName] [lindex [dict get $domain_of [$launch getName]] 0] lockup"
        }
        [$flop findITerm SCD] connect $previous
        set previous [scan_net $flop Q]
        incr position
        puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]] $clock $edge"
        set launch $flop
    }

    # CHAIN END
    # The scan_out pad was tied low in the RTL: its tie cell goes, and the last flop drives the pad through an
    # AND gate with scan_en. Outside shift the port then holds low, as the RTL has it, so the pad does not
    # toggle with the last flop's function and the port carries no timed path in the other modes.
    set pad_pin [$scan_out findITerm c2p]
    set tie_net [$pad_pin getNet]
    $pad_pin disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tielo* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    $gate setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gate_net [odb::dbNet_create $block scan_out_gate_${chain}_X]
    [$gate findITerm X] connect $gate_net
    $pad_pin connect $gate_net
    dict set lengths $chain $position
    dict set heads $chain [lindex [dict get $domain_of [[lindex $ordered 0] getName]] 1]
}
close $chain_file

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORTS
set hops 0
foreach flop $flops {
    set net [[$flop findITerm SCD] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [center [$iterm getInst]] x1 y1
            lassign [center $flop] x2 y2
            set hops [expr {$hops + abs($x1 - $x2) + abs($y1 - $y2)}]
        }
    }
}
set report [open $stage_dir/stitch.rpt w]
dict for {chain length} $lengths {
    puts $report "chain $chain length $length"
}
puts $report "lockup_latches $lockups"
puts $report "synchronizers $synchronizers"
puts $report [format "scan_hops_um %.0f" [microns $hops]]
close $report

# TEST-MODE SETTINGS
# A chain whose head is a falling-edge flop takes scan_in at the falling edge, so its first bit reaches
# scan_out one rising edge early.
set modes [open $stage_dir/scan_modes.txt w]
puts $modes "test_mode      1, set while rst_n is low and held through shift and capture"
puts $modes "rst_n          low once with test_mode at 1, then 1 through shift and capture"
puts $modes "trst_n         1"
puts $modes "scan_en        1 to shift, 0 to capture"
puts $modes "capture        one clock domain pulsed in each capture cycle, clk_core, then smp_clk, then tck"
puts $modes "clk_core       40 ns test clock, 50% duty, rising edge at 0 ns"
puts $modes "smp_clk        the clk_core waveform"
puts $modes "tck            the clk_core waveform"
puts $modes "scan_in\[5:0\]   changes 5 ns after the rising edge"
puts $modes "scan_out\[5:0\]  strobed before the next rising edge"
dict for {chain length} $lengths {
    set depth [expr {[dict get $heads $chain] eq "fall" ? $length - 1 : $length}]
    puts $modes "chain $chain        scan_in\[$chain\] to scan_out\[$chain\], $length flops, $depth shift clocks"
}
close $modes

save_stage stitched
write_verilog $stage_dir/stitched.v
