# layout by laypnr, which runs the OpenROAD-flow-scripts Makefile in place of openroad

PNR_EXE ?= $(shell command -v laypnr)
PNR_THREADS ?= 8
PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
# the calling makefile, which also holds the synthesis rules
PNR_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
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

.PHONY: pnr-floorplan pnr-tile-place pnr-tile-repair pnr-tile-cts pnr-tile-grt pnr-tile-route pnr-tile-final \
	pnr-tile-abstract pnr-tile pnr-top-place pnr-top-repair pnr-top-cts pnr-top-grt pnr-top-estimate pnr-top-bus-estimate pnr-top-route \
	pnr-top-final pnr-top-eco pnr-top pnr-coupled-ends pnr-flat pnr-all pnr-place pnr-images pnr-check pnr-route-estimate pnr-count pnr-buffer-classes

pnr-floorplan: $(PNR_FLOORPLAN)/floorplan.json

$(PNR_FLOORPLAN)/floorplan.json: $(PNR_ROOT)/flow/floorplan.py $(PNR_TILE_NETLIST) $(PNR_TOP_NETLIST)
	mkdir -p $(PNR_FLOORPLAN)
	$(PYTHON) $< --tile-netlist $(PNR_TILE_NETLIST) --top-netlist $(PNR_TOP_NETLIST) --out $(PNR_FLOORPLAN) \
		| tee $(PNR_FLOORPLAN)/floorplan.log

pnr-tile-place: pnr-floorplan
	$(PNR_TILE_ORFS) place

pnr-tile-repair: pnr-tile-place
	$(PNR_TILE_ORFS) PLACE_REPORT=3_6_place_repair_timing place_repair_timing

PNR_TILE_RESULTS = $(call pnr_results,rename_tile)

# clock tree, repair against the built tree, and shift-mode timing at both corners
pnr_mode = $(1) MODE_ODB=$(2) MODE_SDC=$(PNR_ROOT)/constraints/$(3).sdc MODE_REPORT=$(4) \
	RUN_SCRIPT=$(PNR_ROOT)/flow/report_mode.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) run

pnr-tile-cts: pnr-tile-place
	$(PNR_TILE_ORFS) cts
	$(call pnr_mode,$(PNR_TILE_ORFS),$(PNR_TILE_RESULTS)/4_cts.odb,rename_tile_shift,$(PNR_BUILD)/rename_tile/reports/asap7/rename_tile/base/4_shift.rpt)

pnr-tile-grt: pnr-tile-cts
	$(PNR_TILE_ORFS) grt

pnr-tile-route: pnr-tile-grt
	$(PNR_TILE_ORFS) route

pnr-tile-final: pnr-tile-route
	$(PNR_TILE_ORFS) finish

# one session a corner, so that each view carries its own corner's delays; the views' SDC has no
# driving cells, which name the slow library and would add the clock driver to every arc
pnr-tile-abstract: pnr-tile-final
	cp $(PNR_TILE_RESULTS)/6_final.odb $(PNR_TILE_RESULTS)/6_views.odb
	cp $(PNR_TILE_RESULTS)/6_final.spef $(PNR_TILE_RESULTS)/6_views.spef
	grep -v '^set_driving_cell' $(PNR_TILE_RESULTS)/6_final.sdc > $(PNR_TILE_RESULTS)/6_views.sdc
	$(PNR_TILE_ORFS) ABSTRACT_SOURCE=6_views CORNERS=slow do-generate_abstract
	$(PNR_TILE_ORFS) ABSTRACT_SOURCE=6_views CORNERS=fast do-generate_abstract
	$(PNR_TILE_ORFS) ABSTRACT_SOURCE=6_views CORNERS=typ do-generate_abstract

pnr-tile: pnr-tile-abstract

PNR_TOP_RESULTS = $(call pnr_results,rename)

pnr-top-place: pnr-floorplan
	@test -f $(PNR_TILE_RESULTS)/rename_tile_fast.lib || { echo "the top needs the tile's views: make pnr-tile"; exit 1; }
	$(PNR_TOP_ORFS) place

pnr-top-repair: pnr-top-place
	$(PNR_TOP_ORFS) PLACE_REPORT=3_6_place_repair_timing place_repair_timing

pnr-top-cts: pnr-top-place
	$(PNR_TOP_ORFS) cts
	$(call pnr_mode,$(PNR_TOP_ORFS),$(PNR_TOP_RESULTS)/4_cts.odb,rename_shift,$(PNR_BUILD)/rename/reports/asap7/rename/base/4_shift.rpt)

pnr-top-grt: pnr-top-cts
	$(PNR_TOP_ORFS) grt

# the flow's own timing of the repaired global routes (estimated wires), in both modes at both corners, to set
# beside the sign-off's; run on a built top, it does not start the flow
pnr-top-estimate:
	$(call pnr_mode,$(PNR_TOP_ORFS),$(PNR_TOP_RESULTS)/5_1_grt.odb,rename_func,$(PNR_BUILD)/rename/reports/asap7/rename/base/5_func.rpt)
	$(call pnr_mode,$(PNR_TOP_ORFS),$(PNR_TOP_RESULTS)/5_1_grt.odb,rename_shift,$(PNR_BUILD)/rename/reports/asap7/rename/base/5_shift.rpt)

pnr-top-route: pnr-top-grt
	$(PNR_TOP_ORFS) route

pnr-top-final: pnr-top-route
	$(PNR_TOP_ORFS) finish

# ECO on the routed top as the variant eco (Vt of the tiles' leaf clock buffers, net names), then its final views
PNR_TOP_ECO = $(PNR_BUILD)/rename/results/asap7/rename/eco

# repairs under coupling on the routed top, one corner a session, so that each counts the port budgets from its own
# corner's reference (tools/coupled_repair.tcl); with no margin set a session passes the layout on
pnr_coupled = $(PNR_TOP_ORFS) FLOW_VARIANT=eco CORNERS=$(1) COUPLED_CORNER=$(1) COUPLED_DB_IN=$(2) COUPLED_SPEF_IN=$(3) \
	COUPLED_SDC=$(PNR_TOP_SDC) COUPLED_LAYER_RC=$(PNR_ROOT)/flow/rename/layer_rc.tcl \
	COUPLED_DB_OUT=$(PNR_TOP_ECO)/6_0_coupled_$(1).odb COUPLED_SPEF_OUT=$(PNR_TOP_ECO)/6_0_coupled_$(1).spef \
	RUN_SCRIPT=$(PNR_ROOT)/tools/coupled_repair.tcl RUN_LOG_NAME_STEM=6_0_coupled_$(1) $(4) run

# the slow corner's setup list under coupling reaches this slack; a delay cell costs the slow corner up to this
# factor times what it gives at the fast one
COUPLED_SETUP_KEEP ?= 200
COUPLED_SETUP_FACTOR ?= 2.5
# delay cells at the fast corner at most, worst ends first: each costs about 0.2 uW at the peak workload, and the
# top's own power has no more room
COUPLED_HOLD_MOST ?= 200

pnr-top-eco: pnr-top-final
	mkdir -p $(PNR_TOP_ECO) $(PNR_BUILD)/rename/logs/asap7/rename/eco $(PNR_BUILD)/rename/reports/asap7/rename/eco
	cp $(PNR_TOP_RESULTS)/5_route.sdc $(PNR_TOP_RESULTS)/6_1_fill.sdc $(PNR_TOP_ECO)/
	$(call pnr_coupled,slow,../base/6_1_fill.odb,$(PNR_TOP_RESULTS)/6_final.spef,)
	$(call pnr_coupled,slow,6_0_coupled_slow.odb,,COUPLED_ENDS=$(PNR_TOP_ECO)/6_0_coupled_setup.txt \
		COUPLED_ENDS_MARGIN=$(COUPLED_SETUP_KEEP))
	$(call pnr_coupled,fast,6_0_coupled_slow.odb,$(PNR_TOP_ECO)/6_0_coupled_slow.spef,COUPLED_SETUP_MARGIN= \
		COUPLED_SETUP_PATHS=$(PNR_TOP_ECO)/6_0_coupled_setup.txt COUPLED_SETUP_KEEP=$(COUPLED_SETUP_KEEP) \
		COUPLED_SETUP_FACTOR=$(COUPLED_SETUP_FACTOR) COUPLED_HOLD_MOST=$(COUPLED_HOLD_MOST))
	$(call pnr_coupled,slow,6_0_coupled_fast.odb,$(PNR_TOP_ECO)/6_0_coupled_fast.spef,COUPLED_SETUP_MARGIN= COUPLED_HOLD_MARGIN= \
		COUPLED_UNPAD=0 COUPLED_DB_OUT=$(PNR_TOP_ECO)/6_0_coupled.odb COUPLED_SPEF_OUT=$(PNR_TOP_ECO)/6_0_coupled.spef \
		RUN_LOG_NAME_STEM=6_0_coupled_unpad)
	$(PNR_TOP_ORFS) FLOW_VARIANT=eco ECO_DB=6_0_coupled.odb ECO_SPEF=$(PNR_TOP_ECO)/6_0_coupled.spef \
		RUN_SCRIPT=$(PNR_ROOT)/flow/rename/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(PNR_TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(PNR_TOP_ECO)/6_1_fill.sdc $(PNR_TOP_ECO)/6_final.sdc

pnr-top: pnr-top-eco

# the ends below a margin under coupling as the repairs on the routed top see them, one corner a session
COUPLED_ENDS_MARGIN ?= 0
pnr-coupled-ends:
	$(foreach corner,fast slow,$(call pnr_coupled,$(corner),6_final.odb,,COUPLED_ENDS=$(PNR_BUILD)/rename_coupled_ends_$(corner).txt \
		COUPLED_ENDS_MARGIN=$(COUPLED_ENDS_MARGIN)) && ) true

# the spine buses' worst setup into the tiles on the placement estimate and on the routes (review row P3)
pnr-top-bus-estimate:
	$(PNR_TOP_ORFS) BUS_ODB=$(PNR_TOP_ECO)/6_final.odb BUS_SPEF=$(PNR_TOP_ECO)/6_final.spef \
		BUS_SDC=$(PNR_ROOT)/constraints/rename_func.sdc BUS_REPORT=$(PNR_BUILD)/rename/reports/asap7/rename/eco/bus_estimate.rpt \
		RUN_SCRIPT=$(PNR_ROOT)/tools/bus_estimate.tcl RUN_LOG_NAME_STEM=bus_estimate run
	cat $(PNR_BUILD)/rename/reports/asap7/rename/eco/bus_estimate.rpt

# flat timing of the routed levels at each corner, tiles by their own netlist and parasitics
pnr_flat = $(PNR_TOP_ORFS) FLAT_CORNER=$(1) FLAT_TILE_NETLIST=$(PNR_TILE_RESULTS)/6_final.v \
	FLAT_TILE_SPEF=$(PNR_TILE_RESULTS)/6_final.spef FLAT_TOP_NETLIST=$(PNR_TOP_ECO)/6_final.v \
	FLAT_TOP_SPEF=$(PNR_TOP_ECO)/6_final.spef FLAT_SDC=$(PNR_ROOT)/constraints/rename_func.sdc \
	FLAT_REPORT=$(PNR_BUILD)/rename/reports/asap7/rename/eco/flat_$(1).rpt \
	RUN_SCRIPT=$(PNR_ROOT)/flow/flat_timing.tcl RUN_LOG_NAME_STEM=flat_$(1) run

pnr-flat:
	$(call pnr_flat,slow)
	$(call pnr_flat,fast)

pnr-all:
	$(MAKE) -f $(PNR_MAKEFILE) pnr-tile
	$(MAKE) -f $(PNR_MAKEFILE) pnr-top

pnr-place:
	$(MAKE) -f $(PNR_MAKEFILE) pnr-tile-abstract
	$(MAKE) -f $(PNR_MAKEFILE) pnr-top-repair

# pictures of the routed levels, drawn by OpenROAD and reduced to a small palette
PNR_IMAGES ?= $(PNR_ROOT)/doc/images
pnr_image = IMAGE_DEF=$(4)/6_final.def IMAGE_LEFS="$(2)" IMAGE_LAYERS="$(3)" IMAGE_WIRES=1 IMAGE_WIDTH=900 \
	IMAGE_PNG=$(PNR_BUILD)/$(1)_routed.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(PNR_ROOT)/flow/images.tcl \
	> $(PNR_BUILD)/$(1)_image.log 2>&1 && \
	convert $(PNR_BUILD)/$(1)_routed.png -resize 500x500 -colors 16 PNG8:$(PNR_IMAGES)/$(1)_placed.png

pnr-images:
	mkdir -p $(PNR_IMAGES)
	$(call pnr_image,rename_tile,,M6,$(PNR_TILE_RESULTS))
	$(call pnr_image,rename,$(PNR_TILE_RESULTS)/rename_tile.lef,M3,$(PNR_TOP_ECO))
	IMAGE_DEF=$(PNR_TILE_RESULTS)/6_final.def IMAGE_LEFS= IMAGE_LAYERS= IMAGE_WIRES=0 IMAGE_WIDTH=900 \
		IMAGE_PNG=$(PNR_BUILD)/rename_tile_cells.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(PNR_ROOT)/flow/images.tcl \
		> $(PNR_BUILD)/rename_tile_spares_image.log 2>&1
	$(PYTHON) $(PNR_ROOT)/flow/mark_spares.py $(PNR_BUILD)/rename_tile_cells.png --def $(PNR_TILE_RESULTS)/6_final.def \
		--out $(PNR_BUILD)/rename_tile_spares.png
	convert $(PNR_BUILD)/rename_tile_spares.png -resize 500x500 -colors 16 PNG8:$(PNR_IMAGES)/rename_tile_spares.png
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(PNR_ROOT)/flow IMAGE_DEF=$(PNR_TOP_ECO)/6_final.def IMAGE_LEFS=$(PNR_TILE_RESULTS)/rename_tile.lef \
		IMAGE_SPINE="$$($(PYTHON) -c 'import json,sys; print(*json.load(open(sys.argv[1]))["spine"])' $(PNR_FLOORPLAN)/floorplan.json)" \
		IMAGE_WIDTH=1800 IMAGE_PNG=$(PNR_BUILD)/rename_spine.png IMAGE_NETS=$(PNR_BUILD)/rename_spine_nets.txt \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(PNR_ROOT)/flow/rename/spine_image.tcl > $(PNR_BUILD)/rename_spine_image.log 2>&1
	cat $(PNR_BUILD)/rename_spine_nets.txt
	convert $(PNR_BUILD)/rename_spine.png -resize 1000x -colors 16 PNG8:$(PNR_IMAGES)/rename_spine.png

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

# placed cells by class in the routed levels
pnr_count = COUNT_DB=$(2)/6_final.odb COUNT_OUT=$(PNR_BUILD)/$(1)_cells.csv \
	$(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(PNR_ROOT)/flow/count_cells.tcl > $(PNR_BUILD)/$(1)_cells.log 2>&1 \
	|| { cat $(PNR_BUILD)/$(1)_cells.log; exit 1; }

# repair buffers of the routed top by the step that added them and by what they serve, with the sign-off's power
# of each class (flow/repair_buffers.tcl on the final database and on each earlier stage's, flow/repair_classes.py)
BUFFER_CLASSES ?= $(PNR_BUILD)/rename_buffers
BUFFER_POWER ?= $(PNR_ROOT)/build/signoff/rename/power/instances.tsv
BUFFER_STAGES = place:base/3_3_place_gp place:base/3_4_place_resized cts:base/4_1_cts grt:base/5_1_grt \
	route:base/5_route coupled:eco/6_0_coupled eco:eco/6_final
buffer_dump = BUFFERS_DB=$(PNR_TOP_RESULTS)/../$(1).odb BUFFERS_OUT=$(BUFFER_CLASSES)/$(2) $(3) \
	$(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(PNR_ROOT)/flow/repair_buffers.tcl >> $(BUFFER_CLASSES)/dump.log 2>&1 \
	|| { tail -5 $(BUFFER_CLASSES)/dump.log; exit 1; }

define buffer_newline


endef

pnr-buffer-classes:
	rm -rf $(BUFFER_CLASSES)
	mkdir -p $(BUFFER_CLASSES)
	$(call buffer_dump,eco/6_final,final.tsv)
	$(foreach stage,$(BUFFER_STAGES),$(call buffer_dump,$(lastword $(subst :, ,$(stage))),$(subst /,_,$(lastword $(subst :, ,$(stage)))).names,BUFFERS_NAMES_ONLY=1)$(buffer_newline))
	$(PYTHON) $(PNR_ROOT)/flow/repair_classes.py --rules --final $(BUFFER_CLASSES)/final.tsv \
		$(foreach stage,$(BUFFER_STAGES),--stage $(firstword $(subst :, ,$(stage)))=$(BUFFER_CLASSES)/$(subst /,_,$(lastword $(subst :, ,$(stage)))).names) \
		$(if $(BUFFER_POWER),--power $(BUFFER_POWER)) --csv $(BUFFER_CLASSES)/classes.csv \
		> $(BUFFER_CLASSES)/classes.txt || { cat $(BUFFER_CLASSES)/classes.txt; exit 1; }
	cat $(BUFFER_CLASSES)/classes.txt

pnr-count:
	$(call pnr_count,rename_tile,$(PNR_TILE_RESULTS))
	$(call pnr_count,rename,$(PNR_TOP_ECO))
	cat $(PNR_BUILD)/rename_tile_cells.csv $(PNR_BUILD)/rename_cells.csv
