export DESIGN_NAME = rename_tile
export DESIGN_NICKNAME = rename_tile
export PLATFORM = asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOORPLAN_DIR ?= $(FLOW_DIR)/../build/pnr/floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl

# inputs from synthesis
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/rename_tile/synth/rename_tile.v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/rename_tile_flow.sdc

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
export DIE_AREA = $(TILE_DIE_AREA)
export CORE_AREA = $(TILE_CORE_AREA)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/rename_tile/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/rename_tile/pins.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rename_tile/place_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# spare cells for metal-only ECOs, of the cells that synthesis uses most in the tile (61 inputs on one tie cell)
export SPARE_GRID = 4 3
export SPARE_MIX = INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 2 \
	AO32x1_ASAP7_75t_R 2 AO221x1_ASAP7_75t_R 2 AO332x1_ASAP7_75t_R 1 OR3x1_ASAP7_75t_R 1 OR4x1_ASAP7_75t_R 1 \
	AND3x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
export SPARE_FLOP = SDFHx1_ASAP7_75t_R 2
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CLOCK = clk
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# the post-placement repair stage does not apply the platform's cell bars itself
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# clock tree: a root and leaf buffers, then the map's clock gates
TILE_CTS_CLUSTER ?= 30
TILE_CTS_MAX_SLEW ?= 50
export CTS_ARGS = -sink_clustering_size $(TILE_CTS_CLUSTER) -sink_clustering_max_diameter $(TILE_CTS_CLUSTER) -max_slew $(TILE_CTS_MAX_SLEW) \
	-buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" -root_buf BUFx12f_ASAP7_75t_L

# spare flops join the tree once it is built
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# repair after the tree, against budgets that count from the built tree's mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC_FILE = $(FLOW_DIR)/../constraints/rename_tile_flow.sdc
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# timing under coupling, repairs aiming at the layout tool's coupling model
# double spacing on the clock nets stays off, since their coupled share did not fall
export COUPLING_AIM_TCL = $(FLOW_DIR)/../tools/coupling_aim.tcl
export COUPLING_AIM ?= 1
export CLOCK_NDR ?= 0
# every setup repair keeps 40 ps under the model for the clock's share of a path under coupling, which the model
# leaves out (up to 38 ps on the worst paths of run E6)
export SETUP_SLACK_MARGIN ?= 40
# scan chains reordered by the built tree's leaves (flow/scan_leaf_order.tcl): off in the tile, whose hold under
# coupling at FF is closed without it and whose scan links took 157 repair buffers (runs/crosstalk.rst, run E12)
export SCAN_LEAF_ORDER ?= 0

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# hold repair on the routes under coupling (clock late and early included) to 5 ps, which closed the tile's hold at
# FF under coupling for 1% of power (runs/crosstalk.rst, run E9), then every spare cell still there after routing
export COUPLED_HOLD_MARGIN ?= 5
export COUPLED_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rename_tile/detail_route.tcl

export SKIP_REPORT_METRICS = 1
