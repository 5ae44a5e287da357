export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mle_top
export DESIGN_NICKNAME = mle_top

export LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
export SDC_FILE = $(FLOW_SDC)
export CORNERS = slow fast

# memories and the tile's views
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS_DIR)/mle_tile.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS_DIR)/mle_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS_DIR)/mle_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE_VIEWS_DIR)/mle_tile_typ.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(TILE_VIEWS_DIR)/mle_tile.gds

export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# floorplan
export DIE_AREA = 0 0 6346.56 2116.80
export CORE_AREA = 3.84 3.78 6342.72 2113.02
export TILE_CHANNEL = 14.88
export EAST_REGION = 90.24
export CORRIDOR = 41.58
export SRAM_CHANNEL = 44
export SRAM_COLUMN_GAP = 4.8
export SRAM_STACK_GAP = 4.2
export SRAM_WEST_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/scan_enable.tcl
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# the memories' inputs and read data cross the columns on Metal5, and the
# cells between them are sparse, so the layers are given over to wires.
export METAL2_ADJUSTMENT = 0.05
export METAL3_ADJUSTMENT = 0.4
export UPPER_ADJUSTMENT = 0.0
# no timing repair at the floorplan: its buffer trees would split the nets
# that the corridor carries across the tiles.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export COLLECTOR_CELLS ?= u_collector*
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# place
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/corridor.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
# spare clusters of 245 um2, 1.7% of the top's own cell area, on a grid of
# 156 x 207 um clear of the memories
export SPARE_WEST_COLUMNS = 5
export SPARE_WEST_ROWS = 10
export SPARE_EAST_ROWS = 4
export POST_RESIZE_TCL = $(COMMON_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/spares_fixed.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export CLOCK_BUFFER = sg13g2_buf_8
export CLOCK_TRIM_BUFFER = sg13g2_buf_2
export CLOCK_SEGMENT = 400
# the memories' clock leads the registers by enough for their 5.5 ns read and
# their 1.0 ns input hold time at the slow corner, and for their 0.4 ns input
# hold time at the fast one
export MEMORY_CLOCK_EARLY = 1.2
export MEMORY_HOLD_EARLY = 0.5
export TILE_CLOCK_LATENCY = 2.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# route
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
