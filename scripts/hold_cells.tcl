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
set counts [dict create]
set unconstrained 0
foreach cell $cells {
    set pin [get_pins $cell/X]
    if {$corner eq "fast"} {
        set path [lindex [find_timing_paths -path_delay min -through $pin -unique_paths_to_endpoint] 0]
        if {$path eq ""} {
            incr unconstrained
            continue
        }
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        set key "[expr {$launch eq "" ? "none" : [get_name $launch]}] -> [expr {$capture eq "" ? "none" : [get_name $capture]}]"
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
