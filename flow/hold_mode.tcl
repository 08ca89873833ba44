source flow/common.tcl
source flow/corners.tcl
source flow/regions.tcl
source flow/hold_guard.tcl

# Hold repair with one corner and one mode loaded. With two corners in one session the generated clocks take
# the slow corner's source latency at the fast corner too, so the crossings between the core clock and the
# 60 MHz domain are repaired here, where each corner carries its own latency. The test modes time every clock
# as one 25 MHz group, so scan hops and functional crossings between the trees get hold checks that the
# flow's functional constraints don't make.
set stage $::env(CHECK_STAGE)
set corner $::env(VIEW_CORNER)
set mode_sdc $::env(MODE_SDC)
load_one_corner $stage $corner $mode_sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set report [open $stage_dir/${stage}_hold_[file rootname [file tail $mode_sdc]]_$corner.rpt w]
puts $report "before [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
# The guard holds the delay off nets with little setup at slow, which a fast session can't see
# (flow/hold_guard.tcl); it comes from the tree stage's two-corner session.
lassign [guarded_hold_repair [read_setup_guard $stage_dir/${stage}_setup_guard.txt] -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent 10] guarded guarded_cells unguarded_cells
puts $report "guarded_nets $guarded cells_guarded $guarded_cells cells_unguarded $unguarded_cells"
join_fences
detailed_placement -max_displacement {1000 200}
check_placement
global_connect
estimate_parasitics -placement
puts $report "after [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $report

save_stage $stage
