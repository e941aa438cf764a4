export DESIGN_NAME = rename
export DESIGN_NICKNAME = rename
export PLATFORM = asap7

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOORPLAN_DIR ?= $(FLOW_DIR)/../build/pnr/floorplan
include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl

# inputs from synthesis and the placed tile's views
export SYNTH_NETLIST_FILES ?= $(FLOW_DIR)/../build/rename/synth/rename.v
export SDC_FILE ?= $(FLOW_DIR)/../constraints/rename_flow.sdc
TILE_VIEWS ?= $(FLOW_DIR)/../build/pnr/rename_tile/results/asap7/rename_tile/base
export ADDITIONAL_LEFS = $(TILE_VIEWS)/rename_tile.lef
export ADDITIONAL_GDS = $(TILE_VIEWS)/6_final.gds

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/rename_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/rename_tile_fast.lib
export ADDITIONAL_LIBS = $(TILE_VIEWS)/rename_tile_slow.lib

export TOP_REPAIR_SETTINGS = $(FLOW_DIR)/../tools/top_repair_settings.tcl

# floorplan: tiles placed by the floorplan, rows and taps in the spine only
export DIE_AREA = $(TOP_DIE_AREA)
export CORE_AREA = $(TOP_CORE_AREA)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/rename/macros.tcl
export MACRO_PLACE_HALO = $(TOP_SPINE_HALO) $(TOP_SPINE_HALO)
export TAPCELL_TCL = $(FLOW_DIR)/rename/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/rename/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/rename/post_pdn.tcl

# placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_TCL = $(TOP_REPAIR_SETTINGS)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# spare cells for metal-only ECOs, of the cells that synthesis uses most in the top (59 inputs on one tie cell)
export SPARE_GRID = 12 2
export SPARE_MIX = INVx1_ASAP7_75t_R 4 AND2x2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
	AO32x1_ASAP7_75t_R 2 AO221x1_ASAP7_75t_R 1 AO332x1_ASAP7_75t_R 1 OA211x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 \
	AO21x1_ASAP7_75t_R 1 OA22x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1
export SPARE_FLOP = SDFHx1_ASAP7_75t_R 2
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CLOCK = clk
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# top repair settings, each set empty on make's command line for the flow's own behaviour
# - no buffering of the nets into and over the tiles against crosstalk, which no limit or sign-off check asks for
export TOP_NOISE_CURES ?= 0
# - the placement estimate from the spine layers (TOP_WIRE_RC = 1) and the bus nets kept to M4 to M6
#   (TOP_BUS_LAYERS = M4-M6) were tried and left out: both made the estimate and the routes worse
export TOP_WIRE_RC ?=
export TOP_BUS_LAYERS ?=
# - hold repair may also use the kit's delay cells, at about 12 to 34 ps each at FF
export TOP_HOLD_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# - after repair on global routes, cells go back to smaller sizes and higher thresholds where setup keeps 20 ps
export TOP_RECOVER_POWER ?= 100
# 40 ps as SETUP_SLACK_MARGIN below, for the clock's share under coupling that the model leaves out
export TOP_RECOVER_SETUP_MARGIN ?= 40
# - repair keeps every net but the clocks at 63 loads (64 pins with the driver) or fewer, as the floorplan check asks
#   of the scan enable's tree
export TOP_MAX_FANOUT ?= 63
# - every output port gets a buffer of its own also where the scan stitch joined it to a flop that drives logic
export TOP_PORT_BUFFERS ?= 1
export PRE_RESIZE_TCL = $(FLOW_DIR)/rename/pre_resize.tcl

# the post-placement repair stage does not apply the platform's cell bars itself
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_place.tcl

# clock tree from the corner pin; the tiles' clock pins are balanced by the latency in their views
# SLVT buffers take about 40 ps off the insertion delay at the slow corner. Flat skew counts the derates over
# the whole clock path, so that is 7 ps less skew. The 900 buffers are 2% of the top's cells.
# a bound of 20 ps on the skew was tried and left out: fewer hold cells at the ports, more on scan links and register
# pairs, and 10 ps less setup slack (runs/recovery.rst)
TOP_CTS_MAX_SKEW ?= 40
export CTS_ARGS = -sink_clustering_size 30 -sink_clustering_max_diameter 30 -max_slew 35 -max_skew $(TOP_CTS_MAX_SKEW) \
	-buf_list "BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL" \
	-root_buf BUFx16f_ASAP7_75t_SL

# spare flops join the tree once it is built
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# repair after the tree, against budgets that count from the built tree's mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export REPAIR_SDC_FILE = $(FLOW_DIR)/../constraints/rename_flow.sdc
export POST_CTS_TCL = $(FLOW_DIR)/rename/post_cts.tcl
# hold margin of repair: a 5 ps floor kept for a later metal-only ECO plus the worst loss of 2.6 ps from the
# estimate on global routes to the sign-off
export HOLD_SLACK_MARGIN ?= 8

# timing under coupling, repairs aiming at the layout tool's coupling model
# double spacing on the clock nets and on the loop's map-write and flag-write bits stays off, because their
# coupling lies mostly on the layers above and below, the routers gave the rule up on part of the wire and the
# loop bits came out 7 ps worse under coupling with it
export COUPLING_AIM ?= 1
export CLOCK_NDR ?= 0
export BUS_NDR_PINS ?=
# every setup repair keeps 40 ps under the model for the clock's share of a path under coupling, which the model
# leaves out (35 to 57 ps on the worst paths of run E6)
export SETUP_SLACK_MARGIN ?= 40
# scan chains reordered by the built tree's leaves before the repairs after the tree (flow/scan_leaf_order.tcl): links
# between leaf nets fell from 3,905 to 2,054, the scan links' repair buffers from 2,861 to 1,241, and no hold path from a
# register fails under coupling at SS (runs/crosstalk.rst, run E13)
export SCAN_LEAF_ORDER ?= 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rename/global_route.tcl
# the repair on global routes is the top's own, as the flow's with setup and hold apart (flow/rename/repair.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rename/grt_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/rename/detail_route.tcl
# hold repaired once more on the detailed routes: the floor of 5 ps plus the 1.5 ps by which the repair's own
# extraction read the worst hold above the sign-off on a candidate without this step (6.9 against 5.4 ps), rounded up
export TOP_ROUTED_HOLD_MARGIN ?= 7
# repairs on the routes under coupling, one corner a session: cell sizes at the slow corner for setup, then delay
# cells for hold at each corner, with the port budgets counted from the reference's arrival without coupling
export COUPLED_SETUP_MARGIN ?= 0
export COUPLED_HOLD_MARGIN ?= 0
export COUPLED_HOLD_CELLS ?= $(TOP_HOLD_CELLS)

# ECO on the routed top: hold delay cells on setup paths below 30 ps at the slow corner go to SLVT where their
# endpoint keeps 20 ps of hold at the fast corner
export TOP_ECO_SETUP_TARGET ?= 30
export TOP_ECO_HOLD_KEEP ?= 20

# M8 and M9 carry no resistance in the platform, which stops the supply analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/rename/layer_rc.tcl

export SKIP_REPORT_METRICS = 1
