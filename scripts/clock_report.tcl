source flow/corners.tcl
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_report: $name is not set"
    }
}
# CLOCK_SPEF=estimate reads placement estimates, for a database before routing.
foreach name {CLOCK_ODB CLOCK_SPEF} {
    if {$::env($name) ne "estimate" && ![file exists $::env($name)]} {
        error "clock_report: $::env($name) does not exist"
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CLOCK_CORNER)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "flow/sdc/func.sdc"}]
if {![info exists ::env(SRAM_MACROS)]} {
    set ::env(SRAM_MACROS) "RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
}
read_corner_libs $corner
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $sdc
if {$::env(CLOCK_SPEF) eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_corner_spef $::env(CLOCK_SPEF) $corner
}

# GATE OF EACH CLOCK PIN
# A register's clock net is followed up through single-input cells (tree buffers, inverters, balance delay
# cells) to the first clock gate. A mux, a pad or any other cell ends the walk without one.
set gate_of_net [dict create]

proc clock_gate_of {net} {
    global gate_of_net
    if {$net eq "NULL"} {
        return none
    }
    if {[dict exists $gate_of_net $net]} {
        return [dict get $gate_of_net $net]
    }
    dict set gate_of_net $net none
    set found none
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set cell [$driver getInst]
        set master [$cell getMaster]
        set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[string match sg13g2_*lgcp* [$master getName]]} {
            set found [$cell getName]
        } elseif {[llength $inputs] == 1 && ![$master isPad] && ![$master isBlock]} {
            set found [clock_gate_of [[lindex $inputs 0] getNet]]
        }
    }
    dict set gate_of_net $net $found
    return $found
}

# ARRIVALS
# The insertion delay of a register is the late arrival of the rising edge at its clock pin, less the time of
# the clock edge that it captures on. clk_core also reaches the clk_half registers through the clock mux, so
# those count under clk_half alone. The SRAMs' clock pins are left out.
set clocks {clk_core clk_half smp_clk tck}
set sinks [dict create]
foreach clock $clocks {
    if {[get_clocks -quiet $clock] eq ""} {
        error "clock_report: $sdc defines no clock $clock"
    }
    foreach edge {rise fall} {
        foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock [get_clocks $clock]] {
            if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                dict set sinks $clock [get_full_name $pin] [list $pin $edge]
            }
        }
    }
    if {![dict exists $sinks $clock]} {
        error "clock_report: no register is clocked by $clock"
    }
}
foreach name [dict keys [dict get $sinks clk_half]] {
    dict unset sinks clk_core $name
}

set groups [dict create]
foreach clock $clocks {
    dict for {name sink} [dict get $sinks $clock] {
        lassign $sink pin edge
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "clock_report: no clock arrival at $name"
        }
        set gate [clock_gate_of [[sta::sta_to_db_pin $pin] getNet]]
        dict lappend groups [list $clock all] [list $arrival $edge]
        dict lappend groups [list $clock $gate] [list $arrival $edge]
    }
}

puts "clock_report: $::env(CLOCK_ODB), $corner corner, [file tail $sdc], [file tail $::env(CLOCK_SPEF)]"
puts [format "  %-10s %-60s %9s %8s %8s %8s %8s" clock branch registers min_ns mean_ns max_ns skew_ns]
foreach clock $clocks {
    set branches [lsort [lmap key [dict keys $groups [list $clock *]] {lindex $key 1}]]
    set branches [concat all [lsearch -all -inline -not -exact $branches all]]
    foreach branch $branches {
        # A generated clock has its edge times only once the arrivals are found, so they are read here.
        set arrivals [lmap item [dict get $groups [list $clock $branch]] {
            lassign $item arrival edge
            expr {$arrival - [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]}
        }]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "  %-10s %-60s %9d %8.3f %8.3f %8.3f %8.3f" $clock $branch [llength $arrivals] $low $mean $high \
            [expr {$high - $low}]]
    }
}
