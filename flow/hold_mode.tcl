source flow/common.tcl
source flow/corners.tcl

# Hold between the core and the 60 MHz domain is repaired with the fast corner alone, where the generated
# clocks carry their own latency. The slow-corner report that follows shows what it cost in setup.
set stage $::env(CHECK_STAGE)
load_one_corner $stage fast $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement
global_connect

save_stage $stage
