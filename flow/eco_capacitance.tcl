# CAPACITANCE ROUND
# The round's reroute lengthens some nets that it changed: in the probe of 267bf69 on pnr8's first route,
# place24144's net went from 205 to 279 fF of wire and four more nets came out over their limit, none of them over
# it before. This round reads the last round's extraction and only resizes or splits the drivers that are over.
puts $report "capacitance_fixes [split_over_capacitance $report 1]"
report_scenes $report
if {[worst_of min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
}
