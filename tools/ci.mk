# checks on the placed tile, and the top's abstract for the hand-off views, for `include tools/ci.mk`
# after tools.mk and pnr.mk

CI_THREADS ?= 4
CI_BUILD ?= build/ci
CI_TILE_PLACED = $(call pnr_results,rename_tile)/3_place
CI_TILE_MODES = flow func shift
ci_pnr = $(PNR_EXE) -exit -no_init -threads $(CI_THREADS)

.PHONY: check-placed equivalence-placed check-cases views-abstract

# constraints, placement, macros, supply pins and scan enables of the placed tile, once for each mode's constraints
ci_check_placed = CHECK_LIBS="$(SYNTH_LIBS)" CHECK_DB=$(1) CHECK_SDC="$(2)" $(ci_pnr) flow/check_placed.tcl > $(3) 2>&1

check-placed:
	mkdir -p $(CI_BUILD)
	status=0; \
	for mode in $(CI_TILE_MODES); do \
		log=$(CI_BUILD)/check_placed_$$mode.log; \
		$(call ci_check_placed,$(CI_TILE_PLACED).odb,constraints/rename_tile_$$mode.sdc,$$log) \
			&& echo "$$mode: pass" || { status=1; echo "$$mode: FAIL"; grep -E '^\[(WARNING|ERROR)' $$log | cut -c1-400; }; \
	done; \
	exit $$status

# equivalence of the placed, stitched tile with its RTL
# with scan_en held at 0 the chains carry nothing, but the scan outputs now show the last flop of each
# chain, so they come off the reference and off a copy of the netlist
EQUIVALENCE_PLACED_DIR = build/rename_tile/equivalence_placed

equivalence-placed: build/rename_tile/synth/rename_tile.v
	rm -rf $(EQUIVALENCE_PLACED_DIR)
	mkdir -p $(EQUIVALENCE_PLACED_DIR)/in
	NETLIST_DB=$(CI_TILE_PLACED).odb NETLIST_OUT=$(EQUIVALENCE_PLACED_DIR)/in/netlist.v NETLIST_REMOVE_PORTS='scan_out*' \
		$(ci_pnr) flow/equivalence_netlist.tcl > $(EQUIVALENCE_PLACED_DIR)/netlist.log 2>&1 \
		|| { cat $(EQUIVALENCE_PLACED_DIR)/netlist.log; exit 1; }
	cp -r build/rename_tile/synth/stages $(EQUIVALENCE_PLACED_DIR)/in/stages
	gatesyn ref --top rename_tile $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(EQUIVALENCE_PLACED_DIR)/in/ref.findings -o $(EQUIVALENCE_PLACED_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIVALENCE_PLACED_DIR)/ref.log 2>&1 \
		|| { cat $(EQUIVALENCE_PLACED_DIR)/ref.log; exit 1; }
	sed -e 's|@LIBS@|$(EQCHECK_LIBS)|; s|@WALL@|$(EQCHECK_WALL_S)|; s|@THREADS@|$(CI_THREADS)|' \
		tools/eqcheck_tile.yaml > $(EQUIVALENCE_PLACED_DIR)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_PLACED_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -E 'Verdict|error' run.log; exit $$status

# deliberately bad inputs: each must fail its check with a fault that the clean tile does not show
CASE_DIR = $(CI_BUILD)/cases
CASE_SDC = constraints/rename_tile_flow.sdc
case_fails = if $(1); then echo "$(2): the check passed"; exit 1; fi; \
	grep -F '$(3)' $(CASE_DIR)/$(2).log > $(CASE_DIR)/$(2).found || { echo "$(2): no '$(3)' in the check's log"; exit 1; }; \
	if grep -F '$(3)' $(4) | cmp -s - $(CASE_DIR)/$(2).found; then echo "$(2): '$(3)' as on the clean tile"; exit 1; fi; \
	echo "$(2): fails as it must"; cut -c1-300 $(CASE_DIR)/$(2).found
case_copy = CASE_DB=$(CI_TILE_PLACED).odb CASE_OUT=$(CASE_DIR)/$(1).$(2) FLOW_HOME=$(FLOW_HOME) \
	$(ci_pnr) tests/cases/$(1).tcl > $(CASE_DIR)/$(1).copy.log 2>&1 || { cat $(CASE_DIR)/$(1).copy.log; exit 1; }

check-cases:
	rm -rf $(CASE_DIR)
	mkdir -p $(CASE_DIR)
	@-$(call ci_check_placed,$(CI_TILE_PLACED).odb,$(CASE_SDC),$(CASE_DIR)/clean.log)
	@-$(PYTHON) flow/check_floorplan.py --floorplan $(PNR_FLOORPLAN)/floorplan.json --tile-def $(CI_TILE_PLACED).def \
		> $(CASE_DIR)/clean_floorplan.log 2>&1
	@$(call case_fails,$(call ci_check_placed,$(CI_TILE_PLACED).odb,$(CASE_SDC) tests/cases/unmatched_port.sdc,$(CASE_DIR)/unmatched_port.log),unmatched_port,FLW-0972,$(CASE_DIR)/clean.log)
	@$(call case_fails,$(call ci_check_placed,$(CI_TILE_PLACED).odb,$(CASE_SDC) tests/cases/unconstrained_output.sdc,$(CASE_DIR)/unconstrained_output.log),unconstrained_output,FLW-0973,$(CASE_DIR)/clean.log)
	@$(call case_copy,open_supply,odb)
	@$(call case_fails,$(call ci_check_placed,$(CASE_DIR)/open_supply.odb,$(CASE_SDC),$(CASE_DIR)/open_supply.log),open_supply,FLW-0976,$(CASE_DIR)/clean.log)
	@$(call case_copy,overlap_cell,odb)
	@$(call case_fails,$(call ci_check_placed,$(CASE_DIR)/overlap_cell.odb,$(CASE_SDC),$(CASE_DIR)/overlap_cell.log),overlap_cell,FLW-0974,$(CASE_DIR)/clean.log)
	@$(call case_copy,macro_off_core,odb)
	@$(call case_fails,$(call ci_check_placed,$(CASE_DIR)/macro_off_core.odb,$(CASE_SDC),$(CASE_DIR)/macro_off_core.log),macro_off_core,FLW-0975,$(CASE_DIR)/clean.log)
	@$(call case_copy,pin_off_edge,def)
	@$(call case_fails,$(PYTHON) flow/check_floorplan.py --floorplan $(PNR_FLOORPLAN)/floorplan.json --tile-def $(CASE_DIR)/pin_off_edge.def > $(CASE_DIR)/pin_off_edge.log 2>&1,pin_off_edge,off the north edge,$(CASE_DIR)/clean_floorplan.log)
	@$(call case_copy,spare_flop_untied,odb)
	@$(call case_fails,$(call ci_check_placed,$(CASE_DIR)/spare_flop_untied.odb,$(CASE_SDC),$(CASE_DIR)/spare_flop_untied.log),spare_flop_untied,FLW-0977,$(CASE_DIR)/clean.log)
	@$(call case_copy,spare_flop_untied,def)
	@$(call case_fails,$(PYTHON) flow/check_floorplan.py --floorplan $(PNR_FLOORPLAN)/floorplan.json --tile-def $(CASE_DIR)/spare_flop_untied.def > $(CASE_DIR)/spare_flop_untied_floorplan.log 2>&1,spare_flop_untied_floorplan,scan flops placed,$(CASE_DIR)/clean_floorplan.log)

# the top's LEF and Liberty, made as the tile's are, one session a corner
CI_TOP_RESULTS = $(PNR_TOP_ECO)

define views_abstract
	cp $(1)/6_final.odb $(1)/6_views.odb
	cp $(1)/6_final.spef $(1)/6_views.spef
	grep -v '^set_driving_cell' $(1)/6_final.sdc > $(1)/6_views.sdc
	$(PNR_TOP_ORFS) FLOW_VARIANT=$(2) ABSTRACT_SOURCE=6_views CORNERS=slow do-generate_abstract
	$(PNR_TOP_ORFS) FLOW_VARIANT=$(2) ABSTRACT_SOURCE=6_views CORNERS=fast do-generate_abstract
endef

views-abstract:
	$(call views_abstract,$(CI_TOP_RESULTS),eco)
