source flow/sdc/clocks_func.sdc

# STATIC CONTROLS
# test_mode changes only while rst_n is asserted, and scan_en is held low outside shift.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# MBIST ENGAGED
# The BIST enable register switches the macros to their BIST ports and clocks, and it changes only while
# folding is halted and the macros are idle.
set_case_analysis 1 [get_pins {u_core.bist_en$_DFF*/Q}]

source flow/sdc/ports.sdc
source flow/sdc/budgets_func.sdc
source flow/sdc/resets.sdc
source flow/sdc/crossings.sdc
source flow/sdc/margins.sdc
