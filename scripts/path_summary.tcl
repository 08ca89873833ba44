# Setup or hold paths of one database at one corner, each with its clock latencies, so that a miss can be
# told apart as clock skew or data delay. A diagnostic: it judges nothing.
#   PATHS_ODB    database
#   PATHS_SPEF   nominal parasitics file; empty for placement estimates
#   PATHS_CORNER slow or fast (setup is read at slow, hold at fast)
#   PATHS_SDC    constraints, flow/sdc/func.sdc unless given
#   PATHS_COUNT  endpoints to list, 200 unless given
# Each line: slack, launch latency, capture latency, skew (before the common-path credit, so it holds the
# derates), data arrival, start and end, all in ns. The lines
# are followed by the endpoints under zero counted by their unit.
source flow/corners.tcl
foreach name {PATHS_ODB PATHS_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_summary: $name is not set"
    }
}
if {![file exists $::env(PATHS_ODB)]} {
    error "path_summary: $::env(PATHS_ODB) does not exist"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(PATHS_CORNER)
set sdc [expr {[info exists ::env(PATHS_SDC)] && $::env(PATHS_SDC) ne "" ? $::env(PATHS_SDC) : "flow/sdc/func.sdc"}]
set count [expr {[info exists ::env(PATHS_COUNT)] && $::env(PATHS_COUNT) ne "" ? $::env(PATHS_COUNT) : 200}]
if {![info exists ::env(SRAM_MACROS)]} {
    set ::env(SRAM_MACROS) "RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist"
}
read_corner_libs $corner
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_corner_spef $::env(PATHS_SPEF) $corner
} else {
    estimate_parasitics -placement
}
set side [expr {$corner eq "fast" ? "min" : "max"}]
proc clock_pin_arrival {pin_name side} {
    set clock_pin [get_pins -quiet [regsub {/[^/]*$} $pin_name ""]/CLK]
    if {$clock_pin eq ""} {
        return -
    }
    return [format %.3f [get_property $clock_pin arrival_${side}_rise]]
}
set ends [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} \
    [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]]
set ends [lrange $ends 0 [expr {$count - 1}]]
puts "path_summary: $side at $corner, the worst [llength $ends] endpoints"
puts [format "%8s %8s %8s %8s %8s  %s -> %s" slack launch capture skew arrival start end]
set by_group [dict create]
# Every path end is read before any pin's arrival: a pin query can start a new search, which leaves the path
# ends dangling (signal 11).
set rows [lmap end $ends {list [expr {[$end slack] * 1e9}] [expr {[$end data_arrival_time] * 1e9}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]}]
foreach row $rows {
    lassign $row slack arrival start pin
    # Clock latencies at the two registers' clock pins: late at the launch and early at the capture for setup,
    # the other way for hold. A port has none.
    set launch [clock_pin_arrival $start [expr {$side eq "max" ? "max" : "min"}]]
    set capture [clock_pin_arrival $pin [expr {$side eq "max" ? "min" : "max"}]]
    set skew [expr {$launch eq "-" || $capture eq "-" ? "-" : [format %.3f [expr {$capture - $launch}]]}]
    puts [format "%8.3f %8s %8s %8s %8.3f  %s -> %s" $slack $launch $capture $skew $arrival $start $pin]
    if {$slack < 0} {
        regsub {\.[^.]*$} [regsub {/[^/]*$} $pin ""] "" unit
        dict incr by_group $unit
    }
}
puts "path_summary: failing endpoints by unit"
dict for {unit number} $by_group {
    puts [format "%6d %s" $number $unit]
}
