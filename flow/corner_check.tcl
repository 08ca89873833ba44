source flow/common.tcl
source flow/corners.tcl

# One corner a session, where the generated clocks take their own corner's latency.
set stage $::env(CHECK_STAGE)
set corner $::env(VIEW_CORNER)
load_one_corner $stage $corner $::env(FLOW_SDC)
if {[file exists $stage_dir/$stage.spef]} {
    read_corner_spef $stage_dir/$stage.spef $corner
} else {
    estimate_parasitics -placement
}

set report [open $stage_dir/${stage}_$corner.rpt w]
report_corners $report
close $report
set side [expr {$corner eq "fast" ? "min" : "max"}]
report_checks -path_delay $side -group_path_count 5 -format end >> $stage_dir/${stage}_$corner.rpt
report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded >> $stage_dir/${stage}_$corner.rpt
