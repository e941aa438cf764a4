# layout by laypnr, which runs the OpenROAD-flow-scripts Makefile in place of openroad

PNR_EXE ?= $(shell command -v laypnr)
PNR_THREADS ?= 8
PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_BUILD ?= $(PNR_ROOT)/build/pnr
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

PNR_TILE_NETLIST ?= $(PNR_ROOT)/build/rename_tile/synth/rename_tile.v
PNR_TOP_NETLIST ?= $(PNR_ROOT)/build/rename/synth/rename.v
PNR_TILE_SDC ?= $(PNR_ROOT)/constraints/rename_tile_flow.sdc
PNR_TOP_SDC ?= $(PNR_ROOT)/constraints/rename_flow.sdc
PNR_FLOORPLAN ?= $(PNR_BUILD)/floorplan

pnr_results = $(PNR_BUILD)/$(1)/results/asap7/$(1)/base
pnr_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(PNR_BUILD)/$(1) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) FLOORPLAN_DIR=$(PNR_FLOORPLAN)

# keep the copied netlist, or every call starts again from synthesis
pnr_keep = $(foreach file,1_2_yosys.v 1_2_yosys.sdc,$(if $(wildcard $(call pnr_results,$(1))/$(file)),-o $(call pnr_results,$(1))/$(file)))

PNR_TILE_ORFS = $(call pnr_orfs,rename_tile) $(call pnr_keep,rename_tile) SYNTH_NETLIST_FILES=$(PNR_TILE_NETLIST) SDC_FILE=$(PNR_TILE_SDC)
PNR_TOP_ORFS = $(call pnr_orfs,rename) $(call pnr_keep,rename) SYNTH_NETLIST_FILES=$(PNR_TOP_NETLIST) SDC_FILE=$(PNR_TOP_SDC) \
	TILE_VIEWS=$(call pnr_results,rename_tile)

.PHONY: pnr-floorplan pnr-tile-place pnr-tile-repair pnr-tile-abstract pnr-top-place pnr-top-repair pnr-place \
	pnr-images pnr-check pnr-route-estimate

pnr-floorplan: $(PNR_FLOORPLAN)/floorplan.json

$(PNR_FLOORPLAN)/floorplan.json: $(PNR_ROOT)/flow/floorplan.py $(PNR_TILE_NETLIST) $(PNR_TOP_NETLIST)
	mkdir -p $(PNR_FLOORPLAN)
	$(PYTHON) $< --tile-netlist $(PNR_TILE_NETLIST) --top-netlist $(PNR_TOP_NETLIST) --out $(PNR_FLOORPLAN) \
		| tee $(PNR_FLOORPLAN)/floorplan.log

pnr-tile-place: pnr-floorplan
	$(PNR_TILE_ORFS) place

pnr-tile-repair: pnr-tile-place
	$(PNR_TILE_ORFS) PLACE_REPORT=3_6_place_repair_timing place_repair_timing

# one session a corner, so that each view carries its own corner's delays; the views' SDC has no
# driving cells, which name the slow library and would add the clock driver to every arc
PNR_TILE_RESULTS = $(call pnr_results,rename_tile)
pnr-tile-abstract: pnr-tile-repair
	cp $(PNR_TILE_RESULTS)/3_6_place_repair_timing.odb $(PNR_TILE_RESULTS)/3_views.odb
	grep -v '^set_driving_cell' $(PNR_TILE_RESULTS)/3_place.sdc > $(PNR_TILE_RESULTS)/3_views.sdc
	$(PNR_TILE_ORFS) ABSTRACT_SOURCE=3_views CORNERS=slow do-generate_abstract
	$(PNR_TILE_ORFS) ABSTRACT_SOURCE=3_views CORNERS=fast do-generate_abstract

pnr-top-place: pnr-floorplan
	@test -f $(PNR_TILE_RESULTS)/rename_tile_fast.lib || { echo "the top needs the tile's views: make pnr-tile-abstract"; exit 1; }
	$(PNR_TOP_ORFS) place

pnr-top-repair: pnr-top-place
	$(PNR_TOP_ORFS) PLACE_REPORT=3_6_place_repair_timing place_repair_timing

pnr-place:
	$(MAKE) -f $(PNR_ROOT)/tools/pnr.mk pnr-tile-abstract
	$(MAKE) -f $(PNR_ROOT)/tools/pnr.mk pnr-top-repair

# pictures of the placed levels, drawn by OpenROAD and reduced to a small palette
PNR_IMAGES ?= $(PNR_ROOT)/doc/images
pnr_image = IMAGE_DEF=$(call pnr_results,$(1))/3_6_place_repair_timing.def IMAGE_LEFS="$(2)" IMAGE_LAYERS="$(3)" IMAGE_WIDTH=900 \
	IMAGE_PNG=$(PNR_BUILD)/$(1)_placed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(PNR_ROOT)/flow/images.tcl \
	> $(PNR_BUILD)/$(1)_image.log 2>&1 && \
	convert $(PNR_BUILD)/$(1)_placed.png -resize 500x500 -colors 16 PNG8:$(PNR_IMAGES)/$(1)_placed.png

pnr-images:
	mkdir -p $(PNR_IMAGES)
	$(call pnr_image,rename_tile,,M3 M5 M6)
	$(call pnr_image,rename,$(PNR_TILE_RESULTS)/rename_tile.lef,M1 M8 M9)

# global route estimate on the repaired placement, for congestion
pnr_route = FLOORPLAN_TCL=$(PNR_FLOORPLAN)/floorplan.tcl ROUTE_ODB=$(call pnr_results,$(1))/3_6_place_repair_timing.odb \
	ROUTE_REPORT=$(PNR_BUILD)/$(1)_congestion.rpt FLOW_HOME=$(FLOW_HOME) \
	$(PNR_EXE) -exit -threads $(PNR_THREADS) $(PNR_ROOT)/flow/route_estimate.tcl > $(PNR_BUILD)/$(1)_route_estimate.log 2>&1

pnr-route-estimate:
	$(call pnr_route,rename_tile)
	$(call pnr_route,rename)
	grep -A12 'Final congestion report' $(PNR_BUILD)/rename_tile_route_estimate.log $(PNR_BUILD)/rename_route_estimate.log

pnr-check:
	$(PYTHON) $(PNR_ROOT)/flow/check_floorplan.py --floorplan $(PNR_FLOORPLAN)/floorplan.json \
		--tile-def $(call pnr_results,rename_tile)/3_6_place_repair_timing.def \
		--top-def $(call pnr_results,rename)/3_6_place_repair_timing.def
