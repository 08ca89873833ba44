# SYNTHESIS
LANES ?= 8
ABC_PERIOD_PS = 8333
ABC_SCRIPT ?= abc_speed
ADDER_TREE ?= han-carlson
DONT_USE_CELLS = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# FLOORPLAN
CORE_UTILIZATION = 0.52
CORE_ASPECT = 0.97
PAD_TO_CORE = 60
MACRO_HALO = 40
MACRO_CORRIDOR = 80
# Fold-unit fences: rows of the strip along the pin edge, and the width of the block beyond it as a share of the
# macro's (flow/floorplan.tcl).
FENCE_STRIP_ROWS = 8
FENCE_BLOCK_SHARE = 0.45

# PLACEMENT
PLACE_DENSITY = 0.60
TIMING_DRIVEN = 1

# GLOBAL ROUTE
ROUTE_LAYERS = Metal2-Metal5
