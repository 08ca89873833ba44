source flow/common.tcl
source flow/corners.tcl

set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

proc finish {} {
    global failures
    if {$failures} {
        puts "CHECK ROUTED FAILED ($failures)"
        exit 1
    }
    puts "CHECK ROUTED PASSED"
    exit 0
}

proc numeric {value} {
    return [string is double -strict $value]
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The slow session checks the wires, the clock tree and output setup, then starts a fast session for
# output hold. With both corners in one session the generated clocks take the slow latency at the fast
# corner as well.
set corner [env_or CHECK_CORNER slow]
set database [env_or CHECK_ODB build/georgina/final.odb]
if {![file exists $database]} {
    fail "no database $database"
    finish
}
read_corner_libs $corner
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Nodes are "x y layer". The router writes most segments as paths of their own, so the pieces of a
# net join only where their coordinates meet.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]

proc wire_edges {wire} {
    global wire_paths wire_path wire_shape
    set edges [list]
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $wire_path]} {
        set point [$wire_path cget -point]
        set x0 [$point getX]
        set y0 [$point getY]
        set from [list $x0 $y0 [[$wire_path cget -layer] getName]]
        while {[$wire_paths getNextShape $wire_shape]} {
            set point [$wire_shape cget -point]
            set x [$point getX]
            set y [$point getY]
            set to [list $x $y [[$wire_shape cget -layer] getName]]
            lappend edges [list $from $to [expr {abs($x - $x0) + abs($y - $y0)}]]
            set from $to
            set x0 $x
            set y0 $y
        }
    }
    return $edges
}

proc edges_length {edges} {
    set length 0
    foreach edge $edges {
        incr length [lindex $edge 2]
    }
    return $length
}

set layers_of_pin [dict create]

proc pin_layers {iterm} {
    global layers_of_pin
    set mterm [$iterm getMTerm]
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![dict exists $layers_of_pin $key]} {
        set layers [list]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL"} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        dict set layers_of_pin $key [lsort -unique $layers]
    }
    return [dict get $layers_of_pin $key]
}

# Wire that only the scan pins need. Leaves that reach neither the driver nor a functional load are
# cut back piece by piece, and the length cut is returned with the number of terminals found.
proc scan_branch_length {edges terminals} {
    set columns [dict create]
    set rows [dict create]
    foreach edge $edges {
        foreach node [lrange $edge 0 1] {
            lassign $node x y layer
            dict set columns "$layer $x" $node 1
            dict set rows "$layer $y" $node 1
        }
    }

    set pieces [dict create]
    foreach edge $edges {
        lassign $edge from to length
        lassign $from x1 y1 layer
        lassign $to x2 y2 to_layer
        if {$layer ne $to_layer || $length == 0} {
            dict set pieces [lsort [list $from $to]] 0
            continue
        }
        set stops [list [list 0 $from] [list $length $to]]
        if {$x1 == $x2} {
            foreach node [dict keys [dict get $columns "$layer $x1"]] {
                set y [lindex $node 1]
                if {$y > min($y1, $y2) && $y < max($y1, $y2)} {
                    lappend stops [list [expr {abs($y - $y1)}] $node]
                }
            }
        } elseif {$y1 == $y2} {
            foreach node [dict keys [dict get $rows "$layer $y1"]] {
                set x [lindex $node 0]
                if {$x > min($x1, $x2) && $x < max($x1, $x2)} {
                    lappend stops [list [expr {abs($x - $x1)}] $node]
                }
            }
        }
        set stops [lsort -integer -index 0 $stops]
        for {set index 1} {$index < [llength $stops]} {incr index} {
            lassign [lindex $stops [expr {$index - 1}]] start a
            lassign [lindex $stops $index] end b
            dict set pieces [lsort [list $a $b]] [expr {$end - $start}]
        }
    }

    set degree [dict create]
    set links [dict create]
    dict for {ends length} $pieces {
        lassign $ends a b
        if {$a eq $b} {
            continue
        }
        dict lappend links $a [list $b $length]
        dict lappend links $b [list $a $length]
        dict incr degree $a
        dict incr degree $b
    }

    set keep [dict create]
    set reached 0
    foreach terminal $terminals {
        lassign $terminal box layers
        set found 0
        dict for {node -} $links {
            lassign $node x y layer
            if {$layer in $layers && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                dict set keep $node 1
                set found 1
            }
        }
        incr reached $found
    }

    set removed [dict create]
    set leaves [list]
    dict for {node count} $degree {
        if {$count == 1 && ![dict exists $keep $node]} {
            lappend leaves $node
        }
    }
    set cut 0
    while {[llength $leaves]} {
        set node [lindex $leaves end]
        set leaves [lrange $leaves 0 end-1]
        if {[dict get $degree $node] != 1} {
            continue
        }
        foreach link [dict get $links $node] {
            lassign $link other length
            if {[dict exists $removed [lsort [list $node $other]]]} {
                continue
            }
            dict set removed [lsort [list $node $other]] 1
            incr cut $length
            dict incr degree $node -1
            dict incr degree $other -1
            if {[dict get $degree $other] == 1 && ![dict exists $keep $other]} {
                lappend leaves $other
            }
            break
        }
    }
    return [list $cut $reached]
}

# ROUTED WIRE
if {$corner eq "slow"} {
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }

    # Signal wire
    set total 0
    set routed_nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_nets [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set length [edges_length [wire_edges $wire]]
        if {$length > 0} {
            incr total $length
            incr routed_nets
        }
    }
    set routed [expr {$routed_nets > 0}]

    # Scan data pins and their nets
    set scan_pins [dict create]
    set scan_nets [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        if {[string match sg13g2_sdf* $master]} {
            set pin SCD
        } elseif {[string match scan_lockup_* $name] && [string match sg13g2_dllrq* $master]} {
            set pin D
        } elseif {[string match scan_out_gate_* $name]} {
            set pin A
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        dict set scan_pins $iterm 1
                    }
                }
                dict set scan_nets [$output getName] $output
            }
        } else {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            dict set scan_pins $iterm 1
            dict set scan_nets [[$iterm getNet] getName] [$iterm getNet]
        }
    }

    # Buffers and delay cells that repair put on a scan hop belong to it when they feed scan pins only.
    set pending [dict values $scan_nets]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set driver "NULL"
        set only_scan 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal] && ![dict exists $scan_pins $iterm]} {
                set only_scan 0
            }
        }
        if {!$only_scan || $driver eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match sg13g2_dly* [[$cell getMaster] getName]]} {
            continue
        }
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [dict exists $scan_pins $input]} {
            continue
        }
        dict set scan_pins $input 1
        dict set scan_nets [[$input getNet] getName] [$input getNet]
        lappend pending [$input getNet]
    }

    # Scan wire
    set scan_length 0
    set shared 0
    set unrouted 0
    set lost 0
    dict for {name net} $scan_nets {
        set terminals [list]
        set connections 0
        foreach iterm [$net getITerms] {
            incr connections
            if {[dict exists $scan_pins $iterm]} {
                continue
            }
            if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
                lappend terminals [list [$iterm getBBox] [pin_layers $iterm]]
            }
        }
        set wire [$net getWire]
        set edges [expr {$wire eq "NULL" ? {} : [wire_edges $wire]}]
        if {![llength $edges]} {
            if {$connections > 1} {
                incr unrouted
            }
            continue
        }
        if {[llength $terminals] <= 1} {
            incr scan_length [edges_length $edges]
            continue
        }
        incr shared
        lassign [scan_branch_length $edges $terminals] cut reached
        if {$reached < [llength $terminals]} {
            incr lost
        }
        incr scan_length $cut
    }

    # Layers of signal and clock wires
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    set high [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        foreach edge [wire_edges [$net getWire]] {
            foreach node [lrange $edge 0 1] {
                set layer [lindex $node 2]
                if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                    dict set high [$net getName] $layer
                }
            }
        }
    }
    if {!$routed} {
        fail "no detailed routing in the database"
    } elseif {[dict size $high]} {
        fail "[dict size $high] signal or clock nets have wire above Metal5: [lrange [dict keys $high] 0 4]"
    } else {
        pass "signal and clock wires on Metal1 to Metal5 only"
    }

    if {!$routed} {
        fail "no detailed routing in the database"
    } elseif {![dict size $scan_nets]} {
        fail "no scan nets found"
    } elseif {$unrouted} {
        fail "$unrouted scan nets have no routed wire"
    } elseif {$lost} {
        fail "$lost scan nets have a driver or functional load that their wire does not reach"
    } else {
        set share [expr {100.0 * $scan_length / $total}]
        set figure [format "scan nets %.1f mm of %.1f mm routed signal wire (%.2f%%), %d nets, %d shared with functional loads" \
            [expr {[microns $scan_length] / 1000}] [expr {[microns $total] / 1000}] $share [dict size $scan_nets] $shared]
        if {$share < 5.0} {
            pass "$figure, under 5%"
        } else {
            fail "$figure, 5% or more"
        }
    }
} else {
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
}

# PARASITICS
set spef [env_or CHECK_SPEF ""]
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail "no parasitics file $spef"
        finish
    }
    read_corner_spef $spef $corner
    puts "note $corner corner parasitics read from $spef at [corner_cap_scale $corner] times its capacitance"
} elseif {$routed} {
    set channel [file tempfile spef check_routed.spef]
    close $channel
    set ::env(CHECK_SPEF) $spef
    extract_corners $spef $corner
    puts "note $corner corner parasitics extracted with IHP_rcx_patterns.rules, at [corner_cap_scale $corner] times their capacitance"
} else {
    estimate_parasitics -placement
    puts "note $corner corner parasitics estimated from placement, as the database has no routing"
}

# CLOCK TREE
proc clock_sinks {clock} {
    set sinks [dict create]
    foreach edge {rise fall} {
        foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
            if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                dict set sinks [get_full_name $pin] [list $pin $edge]
            }
        }
    }
    return $sinks
}

# A generated clock has its edge times only once the arrivals are found, so they are read after.
proc latencies {clock sinks} {
    set found [list]
    dict for {name sink} $sinks {
        lassign $sink pin edge
        set arrival [get_property $pin arrival_max_rise]
        if {![numeric $arrival]} {
            return {}
        }
        lappend found [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}]
    }
    return $found
}

# The clk_half flops are reached by clk_core as well, through the divider gate and the mux, so they
# count only under clk_half.
if {$corner eq "slow"} {
    set clocks [dict create]
    foreach clock {clk_half clk_core smp_clk tck} {
        dict set clocks $clock [clock_sinks $clock]
    }
    foreach name [dict keys [dict get $clocks clk_half]] {
        dict unset clocks clk_core $name
    }
    set core_mean ""
    foreach clock {clk_core clk_half smp_clk tck} {
        set sinks [dict get $clocks $clock]
        set times [latencies $clock $sinks]
        if {![dict size $sinks]} {
            fail "$clock reaches no flop"
            continue
        }
        if {[llength $times] != [dict size $sinks]} {
            fail "$clock has flops without a clock arrival"
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {$clock eq "clk_core"} {
            set core_mean $mean
        }
        pass [format "%-8s %5d flops, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (slow, late)" \
            $clock [llength $times] $low $high $mean [expr {$high - $low}]]
    }

    # SRAM CLOCK
    set early [env_or SRAM_CLOCK_EARLY ""]
    set macro_pins [list]
    foreach pin [all_registers -clock_pins -rise_clock clk_core] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match RM_IHPSG13_2P_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "B_CLK"} {
            lappend macro_pins $pin
        }
    }
    set leads [list]
    foreach pin $macro_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[numeric $arrival] && [numeric $core_mean]} {
            lappend leads [list [expr {$core_mean - $arrival}] [get_full_name $pin]]
        }
    }
    if {![numeric $early]} {
        fail "SRAM_CLOCK_EARLY is not set"
    } elseif {![llength $macro_pins]} {
        fail "no SRAM B_CLK pin on clk_core"
    } elseif {[llength $leads] != [llength $macro_pins]} {
        fail "SRAM clocks not measured against the clk_core mean"
    } else {
        set leads [lsort -real -index 0 $leads]
        lassign [lindex $leads 0] first first_pin
        lassign [lindex $leads end] last last_pin
        set figure [format "%d SRAM clocks %.3f to %.3f ns ahead of the clk_core mean, target %.2f +-0.25 ns" \
            [llength $leads] $first $last $early]
        if {abs($first - $early) <= 0.25 && abs($last - $early) <= 0.25} {
            pass $figure
        } else {
            set worst [expr {abs($first - $early) > abs($last - $early) ? $first_pin : $last_pin}]
            fail "$figure, worst $worst"
        }
    }
}

# FORWARDED CLOCK
# Data and out_clk are both taken late at the slow corner and both early at the fast one. The derate
# is left to the sign-off timing, which takes it off the clk_half tree that the two share.
set ports [get_ports {out_data[*] out_valid upl_* sts_*}]
set clock_pin [sta::get_port_pin_error port [get_ports out_clk]]
if {$corner eq "slow"} {
    set side max
    set limit [env_or OUTPUT_TRAIL_MAX [expr {16.667 - 7.5 - 0.25}]]
} else {
    set side min
    set limit [env_or OUTPUT_TRAIL_MIN 0.05]
}
# The fast session reads no timing before this point, and get_property on a pin before the first search
# crashed it (signal 11 in pinVertices, pnr5), so the search runs first.
sta::worst_slack_cmd $side
set clock_arrival [get_property $clock_pin arrival_${side}_rise]
set trails [list]
set untimed [list]
foreach port $ports {
    set path_end [lindex [find_timing_paths -to $port -path_delay $side] 0]
    set arrival [expr {$path_end eq "" ? "" : [get_property [lindex [get_property $path_end points] end] arrival]}]
    if {[numeric $arrival] && [numeric $clock_arrival]} {
        lappend trails [list [expr {$arrival - $clock_arrival}] [get_full_name $port]]
    } else {
        lappend untimed [get_full_name $port]
    }
}
if {![numeric $clock_arrival]} {
    fail "out_clk has no clock arrival at the $corner corner"
} elseif {![llength $ports]} {
    fail "no result output ports"
} elseif {[llength $untimed]} {
    fail "no timed path to [join $untimed {, }] at the $corner corner"
} else {
    set trails [lsort -real -index 0 $trails]
    if {$side eq "max"} {
        lassign [lindex $trails end] worst port
        set figure [format "%d result outputs trail out_clk by at most %.3f ns (%s) at the slow corner, limit %.3f ns" \
            [llength $trails] $worst $port $limit]
        set met [expr {$worst <= $limit}]
    } else {
        lassign [lindex $trails 0] worst port
        set figure [format "%d result outputs trail out_clk by at least %.3f ns (%s) at the fast corner, limit %.3f ns" \
            [llength $trails] $worst $port $limit]
        set met [expr {$worst >= $limit}]
    }
    if {$met} {
        pass $figure
    } else {
        fail $figure
    }
}

# FAST CORNER
if {$corner eq "slow"} {
    set ::env(CHECK_CORNER) fast
    set ::env(CHECK_ODB) $database
    catch {exec openroad -exit -no_splash [info script] 2>@1} output
    foreach line [split $output "\n"] {
        if {[regexp {^(ok   |FAIL |note )} $line]} {
            puts $line
            if {[string match "FAIL *" $line]} {
                incr failures
            }
        }
    }
    if {![regexp -line {^CHECK ROUTED (PASSED|FAILED)} $output]} {
        fail "the fast corner session stopped before its result"
    }
    if {[info exists channel]} {
        file delete $spef
    }
}
finish
