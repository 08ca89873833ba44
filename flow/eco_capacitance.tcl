# CAPACITANCE ROUND
# The round's reroute lengthens some nets that it changed: in the probe of 267bf69 on pnr8's first route,
# place24144's net went from 205 to 279 fF of wire and four more nets came out over their limit, none of them over
# it before. This round reads the last round's extraction and only resizes or splits the drivers that are over.
puts $report "capacitance_fixes [split_over_capacitance $report 1]"
report_scenes $report
if {[worst_of min] < 0} {
    lassign [guarded_hold_repair [setup_guard_nets $::env(HOLD_SETUP_GUARD)] -hold_margin $::env(HOLD_MARGIN) \
        -max_buffer_percent 1] guarded guarded_cells unguarded_cells
    puts $report "hold_repair guarded_nets $guarded cells_guarded $guarded_cells cells_unguarded $unguarded_cells"
}
