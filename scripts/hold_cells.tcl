source flow/corners.tcl
foreach name {HOLD_ODB HOLD_CORNER} {
    if {![info exists ::env($name)]} {
        error "hold_cells: $name is not set"
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(HOLD_CORNER)
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "flow/sdc/func.sdc"}]
if {![info exists ::env(SRAM_MACROS)]} {
    set ::env(SRAM_MACROS) "RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
}
read_corner_libs $corner
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_corner_spef $::env(HOLD_SPEF) $corner
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# DELAY CELLS
# Each delay cell counts once, under the clocks of the worst hold path through its output at fast, or under the
# setup slack band of the worst path through it at slow.
set cells [list]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend cells [$inst getName]
    }
}
if {[llength $cells] == 0} {
    error "hold_cells: no delay cell in $::env(HOLD_ODB)"
}

# CLOCK GATE OF A CAPTURING REGISTER
# The clock pin's net is followed up through single-input cells (tree buffers, inverters, balance delay cells)
# to the first clock gate. A mux, a pad or any other cell ends the walk, and the register counts under none.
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

set counts [dict create]
set gate_counts [dict create]
set unconstrained 0
foreach cell $cells {
    set pin [get_pins $cell/X]
    # The worst hold path through the cell gives the crossing and the capturing register's clock gate.
    set path [lindex [find_timing_paths -path_delay min -through $pin -unique_paths_to_endpoint] 0]
    if {$path ne ""} {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        set crossing "[expr {$launch eq "" ? "none" : [get_name $launch]}] -> [expr {$capture eq "" ? "none" : [get_name $capture]}]"
        # A path to an output port has no capturing clock pin, and asking for one stops the session with signal
        # 11 (pnr14's and pnr16's databases): only a register check has one.
        if {[$path is_check]} {
            set clock_pin [get_property $path endpoint_clock_pin]
            set gate [expr {$clock_pin eq "" ? "none" : [clock_gate_of [[sta::sta_to_db_pin $clock_pin] getNet]]}]
        } else {
            set gate "output port"
        }
        dict incr gate_counts [list $crossing $gate]
    }
    if {$corner eq "fast"} {
        if {$path eq ""} {
            incr unconstrained
            continue
        }
        set key $crossing
    } else {
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} {
            incr unconstrained
            continue
        }
        set key [expr {$slack < 0 ? "setup slack < 0" : $slack < 0.1 ? "setup slack 0 to 0.1 ns" : $slack < 0.3 ? "setup slack 0.1 to 0.3 ns" : $slack < 1.0 ? "setup slack 0.3 to 1.0 ns" : "setup slack >= 1.0 ns"}]
    }
    dict incr counts $key
}
puts "hold_cells: $::env(HOLD_ODB), $corner corner, [file tail $sdc], [llength $cells] delay cells"
foreach key [lsort [dict keys $counts]] {
    puts [format "  %-40s %6d" $key [dict get $counts $key]]
}
puts [format "  %-40s %6d" "no timed path" $unconstrained]
puts "hold_cells_by_gate: crossing and clock gate of the capturing register, worst hold path through each cell"
foreach key [lsort [dict keys $gate_counts]] {
    lassign $key crossing gate
    puts [format "  %-24s %-56s %6d" $crossing $gate [dict get $gate_counts $key]]
}
puts [format "  %-24s %-56s %6d" "no timed path" "" [expr {[llength $cells] - [tcl::mathop::+ 0 {*}[dict values $gate_counts]]}]]
