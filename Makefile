THREADS ?= 8
SYNTH_THREADS ?= $(THREADS)
PNR_THREADS ?= $(THREADS)
SIGNOFF_JOBS ?= $(THREADS)
PYTHON ?= python3

include tools/tools.mk
include tools/pnr.mk
include tools/ci.mk
include tools/checks.mk
include checks/checks.mk

LEVELS = rename_tile rename

# the layout reads the netlists by absolute path; they are made by the synthesis rules
$(PNR_TILE_NETLIST): build/rename_tile/synth/rename_tile.v ;
$(PNR_TOP_NETLIST): build/rename/synth/rename.v ;
SIGNOFF_OUT = build/signoff
TILE_PLACED = $(call pnr_results,rename_tile)/3_place

.PHONY: ci model lock function early check-floorplan signoff views tile-ir-sources tile-ir-columns \
	$(foreach level,$(LEVELS),lock-$(level) function-$(level) early-$(level))

model:
	$(PYTHON) -m unittest discover -s model

# sign-off by level, each run in its own folder
EARLY_rename_tile = $(TILE_PLACED).def
EARLY_rename ?= build/rename/synth/rename.v

define signoff_level
lock-$(1):
	signoff run signoff/$(1).toml --only lock --out $(SIGNOFF_OUT)/$(1).lock

function-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1).function

early-$(1):
	signoff run signoff/$(1).toml --early $$(EARLY_$(1)) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1).early
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level))))

lock: $(addprefix lock-,$(LEVELS))
function: $(addprefix function-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))

early-rename_tile check-floorplan check-placed equivalence-placed check-cases: pnr-tile-place
early-rename: synth-rename

check-floorplan:
	$(PYTHON) flow/check_floorplan.py --floorplan $(PNR_FLOORPLAN)/floorplan.json --tile-def $(TILE_PLACED).def

# whole sign-off from a clean checkout, the tile first since the top's run needs its verdict
# the sign-off runs stay off lines that call make, since `make -n` runs those lines
TOP_PLACED = $(call pnr_results,rename)/3_place
SIGNOFF_EXITS = $(SIGNOFF_OUT)/exits.txt

# SIGNOFF_ARGS=--release makes every run a release run
SIGNOFF_ARGS ?=

signoff: pnr-all
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_EXITS)
	signoff run signoff/rename_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo "rename_tile $$?" >> $(SIGNOFF_EXITS)
	signoff run signoff/rename.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo "rename $$?" >> $(SIGNOFF_EXITS)
	$(PYTHON) flow/check_floorplan.py --floorplan $(PNR_FLOORPLAN)/floorplan.json --tile-def $(TILE_PLACED).def \
		--top-def $(TOP_PLACED).def; echo "floorplan $$?" >> $(SIGNOFF_EXITS)
	$(MAKE) --no-print-directory checks; echo "checks $$?" >> $(SIGNOFF_EXITS)
	cat $(SIGNOFF_EXITS)
	! grep -v ' 0$$' $(SIGNOFF_EXITS) > /dev/null

# the tile's drop-analysis sources for each tile column, and the drop at each
TILE_COLUMNS = 0 1 2 3

tile-ir-sources: pnr-floorplan
	$(PYTHON) flow/tile_ir_sources.py --floorplan $(PNR_FLOORPLAN)/floorplan.json --out signoff

tile-ir-columns:
	for column in $(TILE_COLUMNS); do \
		signoff run signoff/rename_tile.toml -D column=$$column --only ir -j $(SIGNOFF_JOBS) \
			--out $(SIGNOFF_OUT)/rename_tile.ir_column_$$column > $(SIGNOFF_OUT)/rename_tile.ir_column_$$column.log 2>&1; \
		echo "column $$column"; grep -E 'ir_drop|SIGNOFF' $(SIGNOFF_OUT)/rename_tile.ir_column_$$column.log; \
	done

# static drop maps of both levels for the documents, from whole sign-off runs; the tile's run takes the worst column
IR_TILE_RUN ?= $(SIGNOFF_OUT)/rename_tile
IR_TOP_RUN ?= $(SIGNOFF_OUT)/rename
IR_IMAGES = doc/images
IR_FAULT = build/ir_maps_fault
ir_map = $(PYTHON) flow/ir_map.py $(1)/ir/$(2).voltage.csv --def $(1)/layout/final.def

.PHONY: ir-maps ir-maps-fault

ir-maps:
	$(call ir_map,$(IR_TILE_RUN),VDD) --bin 1 --out $(IR_IMAGES)/ir_rename_tile_VDD.png
	$(call ir_map,$(IR_TILE_RUN),VSS) --bin 1 --out $(IR_IMAGES)/ir_rename_tile_VSS.png
	$(call ir_map,$(IR_TOP_RUN),VDD) --bin 2 --block-def $(IR_TILE_RUN)/layout/final.def --out $(IR_IMAGES)/ir_rename_VDD.png
	$(call ir_map,$(IR_TOP_RUN),VSS) --bin 2 --block-def $(IR_TILE_RUN)/layout/final.def --out $(IR_IMAGES)/ir_rename_VSS.png

# a drop table without its voltage column, and one with no rows
ir-maps-fault:
	@$(call checks_fault,$(PYTHON) flow/ir_map.py tests/cases/ir_no_voltage.csv --level rename_tile --out $(IR_FAULT)/no_voltage.png,ir map: .*no column Voltage)
	@$(call checks_fault,$(PYTHON) flow/ir_map.py tests/cases/ir_no_rows.csv --level rename_tile --out $(IR_FAULT)/no_rows.png,ir map: .*no rows)

# the repair buffers' class table (pnr-buffer-classes) stops on a tile pin that is on no bus
.PHONY: repair-classes-fault

repair-classes-fault:
	@$(call checks_fault,$(PYTHON) flow/repair_classes.py --final tests/cases/repair_buffers_unknown_pin.tsv --stage place=tests/cases/repair_buffers_stage.names,repair classes: .*is on no bus)

# spare cells of the routed levels: types, clusters, use, share of the placed cells and the reach of every register
# a level's list of used spares names, one a line, those that its ECOs took; without a list no spare may be used
SPARE_TILE_DEF ?= $(call pnr_results,rename_tile)/6_final.def
SPARE_TOP_DEF ?= $(PNR_TOP_ECO)/6_final.def
SPARE_TILE_USED ?=
SPARE_TOP_USED ?=
SPARE_TILE_CLUSTERS = 12
SPARE_TOP_CLUSTERS = 24
SPARE_GROUPS = apb=u_apb. events=u_events.
spare_report = $(PYTHON) flow/spare_report.py $(1) --lef $(CHECKS_CELL_LEFS) --clusters $(2) $(if $(3),--used $(3))

.PHONY: spare-report spare-report-fault

spare-report:
	status=0; \
	$(call spare_report,$(SPARE_TILE_DEF),$(SPARE_TILE_CLUSTERS),$(SPARE_TILE_USED)) $(addprefix --absent ,$(SPARE_GROUPS)) || status=1; \
	$(call spare_report,$(SPARE_TOP_DEF),$(SPARE_TOP_CLUSTERS),$(SPARE_TOP_USED)) $(addprefix --group ,$(SPARE_GROUPS)) || status=1; \
	exit $$status

# a register 40 um from both clusters of a small level, a spare NAND2 between a flop and two loads that no list
# names, and a list that names a second NAND2 left on its tie net
spare-report-fault:
	@$(call checks_fault,$(call spare_report,tests/cases/spare_register_far.def,2),spare report: .*farther than 25 um)
	@$(call checks_fault,$(call spare_report,tests/cases/spare_gate_used.def,2),spare report: .*NAND2x1_0 is used .* but not in the expected list)
	@$(call checks_fault,$(call spare_report,tests/cases/spare_gate_used.def,2,tests/cases/spare_gate_used.names),spare report: .*r0c01_NAND2x1_0 is in the expected list but unused)

# pins and outline of both levels against an earlier build
PINS_REFERENCE ?=
PINS_TILE_LEF ?= $(call pnr_results,rename_tile)/rename_tile.lef
PINS_TOP_DEF ?= $(PNR_TOP_ECO)/6_final.def
compare_pins = $(PYTHON) flow/compare_pins.py $(1) $(2)

.PHONY: compare-pins compare-pins-fault

compare-pins:
	@test -n "$(PINS_REFERENCE)" || { echo "FAIL pin comparison: PINS_REFERENCE is empty, set it to the build folder of the release to compare with"; exit 1; }
	status=0; \
	$(call compare_pins,$(PINS_REFERENCE)/pnr/rename_tile/results/asap7/rename_tile/base/rename_tile.lef,$(PINS_TILE_LEF)) || status=1; \
	$(call compare_pins,$(PINS_REFERENCE)/pnr/rename/results/asap7/rename/eco/6_final.def,$(PINS_TOP_DEF)) || status=1; \
	exit $$status

# one tile pin and one top pin moved by a few tracks
compare-pins-fault:
	@$(call checks_fault,$(call compare_pins,tests/cases/pins_reference.lef,tests/cases/pins_clk_moved.lef),pin comparison: .*difference)
	@$(call checks_fault,$(call compare_pins,tests/cases/pins_reference.def,tests/cases/pins_pready_moved.def),pin comparison: .*difference)

CHECKS_FAULTS += spare-report-fault compare-pins-fault
CHECKS_ALL += spare-report

# coupling between the levels that neither level's extraction sees (review row X6): the top's M7 over each tile and
# the top's M4 and M6 wire beside each tile's spine-edge wires
.PHONY: level-coupling

level-coupling:
	$(PYTHON) flow/level_coupling.py --floorplan $(PNR_FLOORPLAN)/floorplan.json \
		--tile-def $(call pnr_results,rename_tile)/6_final.def --top-def $(PNR_TOP_ECO)/6_final.def

# hand-off views
VIEWS = build/views

# the top's last database is its layout variant eco, the scripted stage on the routed top (leaf clock buffers' Vt, net names)
view_results = $(if $(filter rename,$(1)),$(PNR_TOP_ECO),$(call pnr_results,$(1)))

define view_level
	cp $(call view_results,$(1))/6_final.gds $(VIEWS)/$(1).gds
	cp $(call view_results,$(1))/$(1).lef $(call view_results,$(1))/$(1)_slow.lib $(call view_results,$(1))/$(1)_fast.lib $(VIEWS)/
	cp $(call view_results,$(1))/6_final.v $(VIEWS)/$(1).v
	cp $(call view_results,$(1))/6_final.spef $(VIEWS)/$(1).spef
	$(PYTHON) flow/spare_report.py $(call view_results,$(1))/6_final.def --lef $(CHECKS_CELL_LEFS) --csv $(VIEWS)/$(1)_spares.csv
endef

views: pnr-all
	$(MAKE) --no-print-directory views-abstract
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	$(call view_level,rename_tile)
	$(call view_level,rename)
	$(MAKE) --no-print-directory views-sdc
	ls -l $(VIEWS)

# mode constraints with the port budgets' reference written out as numbers, one file for each mode and corner, so
# that they load without the sign-off helper
STA ?= sta
VIEWS_TILE_RESULTS ?= $(call pnr_results,rename_tile)
VIEWS_TOP_RESULTS ?= $(PNR_TOP_ECO)
VIEWS_SDC_BUILD ?= build/views_sdc
VIEWS_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_MODES = func shift
VIEWS_CORNERS = slow fast

# the kit's releases that the layout reads, SS for slow and FF for fast
views_kit_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib))
VIEWS_LEVELS = $(LEVELS)
views_layout_results = $(if $(filter rename,$(1)),$(VIEWS_TOP_RESULTS),$(VIEWS_TILE_RESULTS))
views_design = $(1)
views_kit_corner = $(if $(filter slow,$(1)),SS,FF)
views_libs = $(call views_kit_libs,$(call views_kit_corner,$(2))) \
	$(if $(filter rename%,$(subst rename_tile,,$(1))),$(VIEWS_TILE_RESULTS)/rename_tile_$(2).lib)
views_layout = VIEW_DESIGN=$(call views_design,$(1)) VIEW_NETLIST=$(call views_layout_results,$(1))/6_final.v \
	VIEW_SPEF=$(call views_layout_results,$(1))/6_final.spef VIEW_CORNER=$(2) VIEW_LIBS="$(call views_libs,$(1),$(2))"
views_check = $(call views_layout,$(1),$(2)) VIEW_SDC=$(3) VIEW_SDC_ORIGINAL=$(4) VIEW_CHECK_DIR=$(5) \
	$(STA) -no_splash -exit -threads 1 checks/views_sdc.tcl

views_cases = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(level)_$(mode)_$(corner))))
VIEWS_SDC = $(foreach case,$(views_cases),$(VIEWS)/$(case).sdc)
VIEWS_SDC_CHECKS = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	check-views-sdc-$(level)-$(mode)-$(corner))))

.PHONY: views-sdc views-sdc-always check-views-sdc check-views-sdc-fault $(VIEWS_SDC_CHECKS)

views-sdc: $(VIEWS_SDC)

views-sdc-always:

# written afresh every time, since the layout's databases have no rules here
define views_sdc_case
$(VIEWS)/$(1)_$(2)_$(3).sdc: constraints/$(call views_design,$(1))_$(2).sdc views-sdc-always
	mkdir -p $(VIEWS_SDC_BUILD) $$(@D)
	$(call views_layout,$(1),$(3)) VIEW_SDC_IN=$$< VIEW_SDC_OUT=$$@ $(STA) -no_splash -exit -threads 1 flow/standalone_sdc.tcl \
		> $(VIEWS_SDC_BUILD)/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(VIEWS_SDC_BUILD)/$(1)_$(2)_$(3).log; exit 1; }
	grep -E '^(\S+ (slow|fast): reference |wrote )' $(VIEWS_SDC_BUILD)/$(1)_$(2)_$(3).log

check-views-sdc-$(1)-$(2)-$(3):
	$(call views_check,$(1),$(3),$(VIEWS)/$(1)_$(2)_$(3).sdc,constraints/$(call views_design,$(1))_$(2).sdc,$(VIEWS_SDC_BUILD)/check/$(1)_$(2)_$(3))
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(eval $(call views_sdc_case,$(level),$(mode),$(corner))))))

check-views-sdc:
	@$(call checks_each,$(VIEWS_SDC_CHECKS))

# a standalone copy of the tile's functional constraints with one port pattern that matches nothing
VIEWS_SDC_FAULT = tests/cases/standalone_unmatched_port.sdc

check-views-sdc-fault:
	@$(call checks_fault,$(call views_check,rename_tile,slow,$(VIEWS_SDC_FAULT),constraints/rename_tile_func.sdc,$(VIEWS_SDC_BUILD)/check/fault),standalone SDC: warning)

# port budgets of the views against the sign-off's: the views' netlist and parasitics timed with the hand-off
# constraints and with the project's constraints through the helper, one session for each mode and corner,
# worst slack by interface, direction and check
VIEWS_TIMING_BUILD = $(VIEWS_SDC_BUILD)/timing
VIEWS_TIMING_JOBS ?= 4
VIEWS_TIMING_LEVELS = $(addprefix check-views-timing-,$(VIEWS_LEVELS))
# groups without a path: rst_n is false for hold in functional mode
VIEWS_TIMING_NO_PATH_rename = func/hold/in/rst_n
VIEWS_TIMING_NO_PATH_rename_tile =
views_timing_libs = VIEW_SLOW_LIBS="$(call views_kit_libs,SS) $(if $(filter rename,$(1)),$(VIEWS)/rename_tile_slow.lib)" \
	VIEW_FAST_LIBS="$(call views_kit_libs,FF) $(if $(filter rename,$(1)),$(VIEWS)/rename_tile_fast.lib)"
views_timing = VIEW_DESIGN=$(call views_design,$(1)) VIEW_NETLIST=$(VIEWS)/$(1).v VIEW_SPEF=$(VIEWS)/$(1).spef \
	$(call views_timing_libs,$(1)) VIEW_MODES="$(2)" VIEW_CORNERS="$(3)" VIEW_SIGNOFF_SDC=constraints/$(call views_design,$(1))_{mode}.sdc \
	VIEW_HANDOFF_SDC=$(4) VIEW_NO_PATH="$(VIEWS_TIMING_NO_PATH_$(1))" VIEW_JOBS=$(VIEWS_TIMING_JOBS) VIEW_CHECK_DIR=$(5) \
	$(STA) -no_splash -exit -threads 1 checks/views_timing.tcl

.PHONY: check-views-timing check-views-timing-fault $(VIEWS_TIMING_LEVELS)

check-views-timing:
	@$(call checks_each,$(VIEWS_TIMING_LEVELS))

$(VIEWS_TIMING_LEVELS): check-views-timing-%:
	$(call views_timing,$*,$(VIEWS_MODES),$(VIEWS_CORNERS),$(VIEWS)/$*_{mode}_{corner}.sdc,$(VIEWS_TIMING_BUILD)/$*)

# the tile's functional constraints at SS with the arrivals of a register about 3 ps later than the reference
VIEWS_TIMING_FAULT = tests/cases/views_timing_reference_moved.sdc

check-views-timing-fault:
	@$(call checks_fault,$(call views_timing,rename_tile,func,slow,$(VIEWS_TIMING_FAULT),$(VIEWS_TIMING_BUILD)/fault),views timing: .*differ)

CHECKS_FAULTS += check-views-timing-fault

# CI: the function checks beside the tile's flow through placement and the checks on it
CI_LANES ?= 4
CI_STEPS = model function-rename_tile function-rename synth pnr-tile-place check-placed check-floorplan \
	equivalence-placed early-rename_tile early-rename check-cases

ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_BUILD)
	@$(MAKE) --no-print-directory -k -j $(CI_LANES) $(addprefix ci-step-,$(CI_STEPS)); status=$$?; \
	echo; cat $(CI_BUILD)/steps.txt; \
	for step in $(CI_STEPS); do grep -q "^$$step " $(CI_BUILD)/steps.txt || echo "$$step not run"; done; \
	exit $$status

ci-step-pnr-tile-place: ci-step-synth
ci-step-early-rename: ci-step-synth
ci-step-check-placed ci-step-check-floorplan ci-step-equivalence-placed ci-step-early-rename_tile ci-step-check-cases: \
	ci-step-pnr-tile-place

# steps on the placed tile take it as it is, so that steps side by side never start the flow again
# each step runs serially and without -k, because the flow's makefile gives up on an output that a stage writes beside its database when it is run in parallel
ci-step-%:
	@mkdir -p $(CI_BUILD); start=$$(date +%s); \
	$(MAKE) --no-print-directory --no-keep-going -j1 THREADS=$(CI_THREADS) $(if $(filter pnr-tile-place,$*),,-o pnr-tile-place) $* \
		> $(CI_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status = 0 ]; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-20s %-5s %5d s\n' $* $$verdict $$(( $$(date +%s) - start )) | tee -a $(CI_BUILD)/steps.txt; \
	if [ $$status != 0 ]; then tail -n 30 $(CI_BUILD)/$*.log; fi; \
	exit $$status
