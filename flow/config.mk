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
# Frozen outline: 4,018 sites by 496 rows. The floorplan stops if the utilization strays 0.01 from the setting.
CORE_WIDTH = 1928.64
CORE_HEIGHT = 1874.88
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
# Spare cell clusters on a grid of columns by rows over the core, each cluster as kind:master:count.
SPARE_COLUMNS = 6
SPARE_ROWS = 5
SPARE_CELLS = inv:sg13g2_inv_2:2 buf:sg13g2_buf_2:2 nand:sg13g2_nand2_1:3 nor:sg13g2_nor2_1:2 mux:sg13g2_mux2_1:1 \
    aoi:sg13g2_a21oi_1:1 oai:sg13g2_o21ai_1:1 flop:sg13g2_sdfrbpq_1:2

# GLOBAL ROUTE
ROUTE_LAYERS = Metal2-Metal5
