source flow/common.tcl
source flow/corners.tcl

proc figure {args} {
    puts "figure\t[join $args \t]"
}

proc numeric {value} {
    return [string is double -strict $value]
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# One corner a session, because with both corners loaded the generated clocks take the slow latency at the
# fast corner as well.
set corner $::env(FIGURES_CORNER)
set database $::env(FIGURES_ODB)
set spef $::env(FIGURES_SPEF)
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

# The sign-off parasitics carry the corner's capacitance unit already, so they are read as they are.
set channel [open $spef r]
set head [read $channel 4000]
close $channel
if {![regexp -line {^\*C_UNIT (\S+) PF$} $head -> unit]} {
    error "$spef has no capacitance unit line"
}
if {abs($unit - [corner_cap_scale $corner]) > 1e-6} {
    error "$spef has a capacitance unit of $unit, the $corner corner needs [corner_cap_scale $corner]"
}

trace add execution read_liberty enter {apply {{command operation} {figure liberty [lindex $command end]}}}
read_corner_libs $corner
read_db $database
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $spef
figure session $corner [file normalize $database] [file normalize $spef] $unit

# A get_property on a pin before the first search crashed the fast session (signal 11 in pinVertices, pnr5),
# so the search runs first.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
figure worst setup [ns $worst_setup]
figure worst hold [ns $worst_hold]

# CLOCK PINS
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

# Latency is the pin's late arrival less the clock edge, as flow/cts.tcl and scripts/check_routed.tcl take it.
# A generated clock has its edge times only once the arrivals are found, so they are read after.
proc latencies {clock sinks} {
    set found [list]
    dict for {name sink} $sinks {
        lassign $sink pin edge
        set arrival [get_property $pin arrival_max_rise]
        if {![numeric $arrival]} {
            error "$clock: no clock arrival at $name"
        }
        lappend found [list [expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}] $name]
    }
    return $found
}

# The clk_half flops are reached by clk_core as well, through the divider gate and the mux, so they count only
# under clk_half.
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
    if {![dict size $sinks]} {
        error "$clock reaches no flop"
    }
    set times [lsort -real -index 0 [latencies $clock $sinks]]
    set total 0.0
    foreach item $times {
        set total [expr {$total + [lindex $item 0]}]
    }
    set mean [expr {$total / [llength $times]}]
    if {$clock eq "clk_core"} {
        set core_mean $mean
    }
    lassign [lindex $times 0] low low_pin
    lassign [lindex $times end] high high_pin
    figure clock $clock [format %.4f [sta::time_sta_ui [[sta::find_clock $clock] period]]] [llength $times] \
        [format %.4f $low] [format %.4f $mean] [format %.4f $high] [format %.4f [expr {$high - $low}]] $low_pin $high_pin
}

# SRAM CLOCK PINS
set macro_pins 0
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![numeric $arrival]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    figure sram [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.4f $arrival] \
        [format %.4f [expr {$core_mean - $arrival}]]
    incr macro_pins
}
if {!$macro_pins} {
    error "no SRAM clock pin on clk_core"
}

# PORT GROUPS
# Worst setup and hold slack of the paths from an input group or to an output group.
set groups {
    sample from {smp_data[*] smp_frame}
    result to {out_data[*] out_valid upl_code upl_chip upl_epoch sts_busy sts_dump sts_ready sts_error}
    jtag from {tms tdi}
    tdo to {tdo}
}
foreach {group direction patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
        error "port group $group matches no port"
    }
    foreach side {max min} {
        set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            error "no timed $side path $direction port group $group"
        }
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {[numeric $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            error "no slack on the $side paths $direction port group $group"
        }
        lassign $worst slack from to
        figure port $group [llength $ports] [expr {$side eq "max" ? "setup" : "hold"}] [format %.4f $slack] $from $to
    }
}

# FORWARDED CLOCK
# Method of scripts/check_routed.tcl: data and out_clk both late at the slow corner and both early at the fast
# one, each output's arrival at its pin less the out_clk arrival at its pin.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set clock_pin [sta::get_port_pin_error port [get_ports out_clk]]
set clock_arrival [get_property $clock_pin arrival_${side}_rise]
if {![numeric $clock_arrival]} {
    error "out_clk has no clock arrival at the $corner corner"
}
figure out_clk $side [format %.4f $clock_arrival]
foreach port [get_ports {out_data[*] out_valid upl_* sts_*}] {
    set path_end [lindex [find_timing_paths -to $port -path_delay $side] 0]
    if {$path_end eq ""} {
        error "no timed path to [get_full_name $port] at the $corner corner"
    }
    set arrival [get_property [lindex [get_property $path_end points] end] arrival]
    if {![numeric $arrival]} {
        error "no arrival at [get_full_name $port] at the $corner corner"
    }
    figure trail [get_full_name $port] $side [format %.4f [expr {$arrival - $clock_arrival}]]
}

puts "FIGURES DONE"
