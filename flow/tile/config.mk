export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mle_tile
export DESIGN_NICKNAME = mle_tile

export LEVEL_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
export SDC_FILE = $(FLOW_SDC)
export CORNERS = slow fast

# scan flops only: the plain flops are swapped for their scan twins after the floorplan
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# floorplan
export DIE_AREA = 0 0 1353.12 2067.66
export CORE_AREA = 2.88 3.78 1350.24 2063.88
export PRE_FLOORPLAN_TCL = $(COMMON_DIR)/scan_enable.tcl
export MAKE_TRACKS = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
# the tile routes on Metal2 to Metal4 alone, with Metal3 its only layer
# across, so the reserves for detailed routing are kept small
export METAL2_ADJUSTMENT = 0.4
export METAL3_ADJUSTMENT = 0.05
export UPPER_ADJUSTMENT = 0.15
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export BUS_STRIP = 40
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# place
export PLACE_DENSITY = 0.74
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/stitch.tcl
# spare clusters of 245 um2 on a grid of 167 x 147 um, 1.5% of the cell area
export SPARE_COLUMNS = 8
export SPARE_ROWS = 14
export POST_RESIZE_TCL = $(COMMON_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/spares_fixed.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# route
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
