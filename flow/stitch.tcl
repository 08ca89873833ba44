source flow/common.tcl
source flow/regions.tcl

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

# A lockup latch is transparent while GATE_N is low, so it takes its launching flop's clock without inversion:
# closed through the high phase and open in the low phase. A falling-edge flop's clock pin sits behind an odd
# number of inverters, so the latch takes the net ahead of the last of them.
proc rising_clock_net {net} {
    while {[lindex [trace_clock $net] 1] % 2} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[string match sg13g2_inv_* $master] || [string match sg13g2_buf_* $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "no uninverted clock ahead of net [$net getName]"
        }
    }
    return $net
}

# Spare flops have their clock tied low and stay out of the chains.
set flops [lmap flop [insts_of sg13g2_sdf*] {expr {[string match spare_* [$flop getName]] ? [continue] : $flop}}]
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

# PAD POINTS
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc closest {point entries} {
    return [tcl::mathfunc::min {*}[lmap entry $entries {distance $point $entry}]]
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findInst pad_scan_in_$chain]
    set scan_out [$block findInst pad_scan_out_$chain]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan pads for chain $chain"
    }
    dict set in_point $chain [pin_center $scan_in p2c]
    dict set out_point $chain [pin_center $scan_out c2p]
}

# FALLING-EDGE GROUPS
# A falling-edge flop may follow only falling-edge flops, so every falling group leads a chain. It goes whole
# to the chain whose scan_in pad is nearest, and the stripes below are cut around it.
set placed_units [list]
foreach unit $units {
    lassign [center [lindex $unit 0]] x y
    lappend placed_units [list $x $y $unit]
}

set falling [dict create]
set rising_units [list]
foreach entry $placed_units {
    lassign [dict get $domain_of [[lindex $entry 2 0] getName]] clock edge
    if {$edge eq "fall"} {
        dict lappend falling $clock $entry
    } else {
        lappend rising_units $entry
    }
}

set fixed [lrepeat $chains 0]
dict for {clock entries} $falling {
    set reaches [list]
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend reaches [closest [dict get $in_point $chain] $entries]
    }
    set best [lsearch -exact $reaches [tcl::mathfunc::min {*}$reaches]]
    foreach entry $entries {
        dict lappend members $best/$clock/fall $entry
        lset fixed $best [expr {[lindex $fixed $best] + [llength [lindex $entry 2]]}]
    }
}

# CHAIN STRIPES
# The other units are split by x into six stripes, west to east in the order of the pads, so that each chain
# comes to the same flop count with its falling group.
set total [llength $flops]
set count 0
set stripe 0
foreach entry [lsort -integer -index 0 $rising_units] {
    while {$stripe < $chains - 1
           && $count + [tcl::mathop::+ {*}[lrange $fixed 0 $stripe]] >= round(double($stripe + 1) * $total / $chains)} {
        incr stripe
    }
    set unit [lindex $entry 2]
    dict lappend members $stripe/[join [dict get $domain_of [[lindex $unit 0] getName]] /] $entry
    incr count [llength $unit]
}

# SERPENTINE WALKS
# A clock group is walked in horizontal bands of alternating direction. The band height balances the sweep
# across the group against the zigzag within a band.
proc serpentine {entries eastward} {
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
        set along [expr {($row % 2) != $eastward ? $x : -$x}]
        lappend keyed [list $row $along $entry]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

proc path_length {entries} {
    set length 0
    for {set index 1} {$index < [llength $entries]} {incr index} {
        incr length [distance [lindex $entries $index-1] [lindex $entries $index]]
    }
    return $length
}

proc shorter {walk other} {
    if {![llength $walk] || [path_length $other] < [path_length $walk]} {
        return $other
    }
    return $walk
}

# Twelve walks per group: straight down or up, starting at either end of the top band, and down one half of
# the group and back up the other, or up and back down. A turn takes the second half's band direction that
# meets the first half's end.
proc walks {entries} {
    set found [list]
    foreach eastward {1 0} {
        set down [serpentine $entries $eastward]
        lappend found $down [lreverse $down]
    }
    if {[llength $entries] < 8} {
        return $found
    }
    set sorted [lsort -integer -index 0 $entries]
    set middle [expr {[llength $sorted] / 2}]
    set west [lrange $sorted 0 $middle-1]
    set east [lrange $sorted $middle end]
    foreach {first second} [list $west $east $east $west] {
        foreach eastward {1 0} {
            set down [serpentine $first $eastward]
            set up [lreverse $down]
            set turn_south ""
            set turn_north ""
            foreach second_eastward {1 0} {
                set back [serpentine $second $second_eastward]
                set turn_south [shorter $turn_south [concat $down [lreverse $back]]]
                set turn_north [shorter $turn_north [concat $up $back]]
            }
            lappend found $turn_south $turn_north
        }
    }
    return $found
}

# Windowed 2-opt and single-unit moves remove most crossings and detours that the bands leave.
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

# A walk is tidied between fixed ends, the pad or the neighbouring group on either side.
proc polish {entries before after} {
    set anchored [concat [list [list {*}[lrange $before 0 1] {}]] $entries [list [list {*}[lrange $after 0 1] {}]]]
    set anchored [move_units [two_opt $anchored 80] 30]
    return [lrange $anchored 1 end-1]
}

# CHAIN ENDS
# A chain starts on a falling-edge flop if it holds any and ends on a rising-edge one. Its head must lie within
# one stripe width (a sixth of the core width) of the closest flop that may start it, seen from the scan_in pad,
# and its tail within one stripe width of the closest flop that may end it, seen from the scan_out pad.
set end_margin [expr {[[$block getCoreArea] dx] / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set starts [list]
    set ends [list]
    foreach key [dict keys $members $chain/*] {
        if {[string match */fall $key]} {
            lappend starts {*}[dict get $members $key]
        } else {
            lappend ends {*}[dict get $members $key]
        }
    }
    if {![llength $starts]} {
        set starts $ends
    }
    if {![llength $ends]} {
        set ends $starts
    }
    dict set head_limit $chain [expr {[closest [dict get $in_point $chain] $starts] + $end_margin}]
    dict set tail_limit $chain [expr {[closest [dict get $out_point $chain] $ends] + $end_margin}]
}

# GROUP ORDER
# Falling groups lead, and the first rising group is the clock of the last falling group, so that change needs
# no latch. The other rising groups may come in any order. The largest of them may also be cut at the bottom,
# middle or top of the others into a north and a south part with the others between, so that both ends of a
# chain can reach their pads at the cost of one more latch.
proc permutations {items} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    set found [list]
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend found [linsert $rest 0 $item]
        }
    }
    return $found
}

proc group_entries {chain group} {
    global members
    lassign $group clock edge part cut
    set entries [dict get $members $chain/$clock/$edge]
    if {$part eq "north"} {
        return [lmap entry $entries {expr {[lindex $entry 1] > $cut ? $entry : [continue]}}]
    } elseif {$part eq "south"} {
        return [lmap entry $entries {expr {[lindex $entry 1] <= $cut ? $entry : [continue]}}]
    }
    return $entries
}

proc group_orders {chain} {
    global members
    set falling [list]
    set rising [list]
    foreach key [lsort [dict keys $members $chain/*]] {
        lassign [split $key /] - clock edge
        if {$edge eq "fall"} {
            lappend falling [list $clock fall all 0]
        } else {
            lappend rising [list $clock rise all 0]
        }
    }
    set lead $falling
    if {[llength $falling]} {
        set same [list [lindex $falling end 0] rise all 0]
        if {$same in $rising} {
            lappend lead $same
            set rising [lsearch -all -inline -not -exact $rising $same]
        }
    }
    set orders [lmap rest [permutations $rising] {concat $lead $rest}]
    if {[llength $rising] < 2} {
        return $orders
    }

    set sizes [lmap group $rising {llength [group_entries $chain $group]}]
    set largest [lindex $rising [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]]
    set others [lsearch -all -inline -not -exact $rising $largest]
    set ys [list]
    foreach group $others {
        lappend ys {*}[lmap entry [group_entries $chain $group] {lindex $entry 1}]
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach cut [list $low [expr {($low + $high) / 2}] $high] {
        set north [list [lindex $largest 0] rise north $cut]
        set south [list [lindex $largest 0] rise south $cut]
        if {![llength [group_entries $chain $north]] || ![llength [group_entries $chain $south]]} {
            continue
        }
        foreach order [permutations [concat [list $north $south] $others]] {
            if {abs([lsearch -exact $order $north] - [lsearch -exact $order $south]) > 1} {
                lappend orders [concat $lead $order]
            }
        }
    }
    return $orders
}

proc group_walks {chain group} {
    global walk_cache
    if {![dict exists $walk_cache $chain $group]} {
        dict set walk_cache $chain $group [walks [group_entries $chain $group]]
    }
    return [dict get $walk_cache $chain $group]
}
set walk_cache [dict create]

# The walks are chosen group by group from the scan_in pad on, keeping for each walk of a group the best way to
# reach its end. A way is better if it oversteps the end limits by less, then if it is shorter.
proc cheaper {a b fields} {
    foreach x [lrange $a 0 $fields-1] y [lrange $b 0 $fields-1] {
        if {$x != $y} {
            return [expr {$x < $y}]
        }
    }
    return 0
}

proc cheapest {chain order} {
    global in_point out_point head_limit tail_limit
    set states [list [list 0 0 [dict get $in_point $chain] {}]]
    foreach group $order {
        set next [list]
        set index 0
        foreach walk [group_walks $chain $group] {
            set length [path_length $walk]
            set best ""
            foreach state $states {
                lassign $state excess cost point choices
                set hop [distance $point [lindex $walk 0]]
                if {![llength $choices]} {
                    set excess [expr {max(0, $hop - [dict get $head_limit $chain])}]
                }
                set way [list $excess [expr {$cost + $hop + $length}] [lindex $walk end] [linsert $choices end $index]]
                if {$best eq "" || [cheaper $way $best 2]} {
                    set best $way
                }
            }
            lappend next $best
            incr index
        }
        set states $next
    }
    set best ""
    foreach state $states {
        lassign $state excess cost point choices
        set hop [distance $point [dict get $out_point $chain]]
        set way [list [expr {$excess + max(0, $hop - [dict get $tail_limit $chain])}] [expr {$cost + $hop}] $choices]
        if {$best eq "" || [cheaper $way $best 2]} {
            set best $way
        }
    }
    return $best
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

    # ORDER
    # Ends within their limits come first, then fewer clock changes, then the shorter chain.
    set best ""
    foreach order [group_orders $chain] {
        lassign [cheapest $chain $order] excess length choices
        set changes 0
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {[lindex $order $index 0] ne [lindex $order $index-1 0]} {
                incr changes
            }
        }
        set candidate [list $excess $changes $length $order $choices]
        if {$best eq "" || [cheaper $candidate $best 3]} {
            set best $candidate
        }
    }
    lassign $best - - - order choices
    set chosen [lmap group $order index $choices {lindex [group_walks $chain $group] $index}]
    set ordered [list]
    set point [dict get $in_point $chain]
    for {set index 0} {$index < [llength $chosen]} {incr index} {
        if {$index + 1 < [llength $chosen]} {
            set after [lindex $chosen $index+1 0]
        } else {
            set after [dict get $out_point $chain]
        }
        set entries [polish [lindex $chosen $index] $point $after]
        foreach entry $entries {
            lappend ordered {*}[lindex $entry 2]
        }
        set point [lindex $entries end]
    }
    dict set chain_flops $chain $ordered

    # STITCH
    set previous [[$scan_in findITerm p2c] getNet]
    set launch ""
    set position 0
    foreach flop $ordered {
        lassign [dict get $domain_of [$flop getName]] clock edge
        if {$launch ne "" && [lindex [dict get $domain_of [$launch getName]] 0] ne $clock} {
            # Every clock change gets a latch on the launching domain's clock. Behind a rising-edge launcher it
            # holds the old bit through the high phase in which the launching edge arrives; behind a falling-edge
            # launcher it passes the new bit in the low phase and holds it across the next rising edge.
            incr lockups
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$position]
            set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_${position}_tie]
            set tie_net [odb::dbNet_create $block scan_lockup_${chain}_${position}_reset_n]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [rising_clock_net [[$launch findITerm CLK] getNet]]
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
join_fences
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
    set ordered [dict get $chain_flops $chain]
    set longest 0
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set longest [expr {max($longest, [distance [center [lindex $ordered $index-1]] [center [lindex $ordered $index]]])}]
    }
    puts $report [format "chain %d length %d head_um %.0f tail_um %.0f longest_hop_um %.0f" $chain $length \
        [microns [distance [dict get $in_point $chain] [center [lindex $ordered 0]]]] \
        [microns [distance [center [lindex $ordered end]] [dict get $out_point $chain]]] [microns $longest]]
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
