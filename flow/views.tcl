source flow/common.tcl

# One corner a session, because a second loaded corner leaks its clock-to-output times into the fast view.
set corner $::env(VIEW_CORNER)
set views $stage_dir/views
file mkdir $views

source flow/corners.tcl
load_one_corner final $corner $::env(VIEW_SDC)

# PARASITICS
# The hand-off parasitics file of each corner carries that corner's capacitance unit, as sign-off's do.
extract_corners $views/$::env(TOP)_$corner.spef $corner
scale_spef $views/$::env(TOP)_$corner.spef $views/$::env(TOP)_$corner.spef $corner

# TIMING VIEW
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
    write_verilog $views/$::env(TOP).v
    write_sdc $views/$::env(TOP).sdc
}
