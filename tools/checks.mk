# own checks that run laypnr and poppy, for `include tools/checks.mk` beside checks/checks.mk

CHECKS_THREADS ?= 4
CHECKS_LAYOUT = laypnr -exit -no_init -threads $(CHECKS_THREADS)
CHECKS_SIM = poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
CHECKS_KIT_MODELS ?= $(CHECKS_PLATFORM)/verilog/stdcell
RTL_PACKAGE ?= rtl/rename_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# the top's database is its variant under check
checks_results = build/pnr/$(1)/results/asap7/$(1)/$(if $(filter rename,$(1)),$(CHECKS_TOP_VARIANT),base)
checks_latest = $(firstword $(wildcard $(foreach stage,6_final 5_route 5_1_grt 4_cts 3_6_place_repair_timing 3_place,$(call checks_results,$(1))/$(stage).odb)))
checks_view = $(CHECKS_VIEWS)/$(1)

.PHONY: check-views check-scan check-reset-x check-flat-timing check-scan-fault check-reset-x-fault check-flat-timing-fault \
	check-spare-fault-case check-scan-spare-fault check-flat-timing-spare-fault

# netlist and DEF of each level's latest database, and the tile's floorplan
define checks_write_view
	@test -n "$(call checks_latest,$(1))" || { echo "FAIL views: no placed database of $(1)"; exit 1; }
	mkdir -p $(call checks_view,$(1))
	VIEW_ODB=$(call checks_latest,$(1)) VIEW_NETLIST=$(call checks_view,$(1))/layout.v VIEW_DEF=$(call checks_view,$(1))/layout.def \
		$(CHECKS_LAYOUT) checks/write_views.tcl > $(call checks_view,$(1))/views.log 2>&1 \
		|| { tail $(call checks_view,$(1))/views.log; exit 1; }
	echo $(call checks_latest,$(1)) > $(call checks_view,$(1))/source.txt
endef

check-views:
	$(call checks_write_view,rename_tile)
	$(call checks_write_view,rename)
	VIEW_ODB=$(call checks_results,rename_tile)/2_floorplan.odb VIEW_DEF=$(call checks_view,rename_tile)/floorplan.def \
		$(CHECKS_LAYOUT) checks/write_views.tcl > $(call checks_view,rename_tile)/floorplan.log 2>&1 \
		|| { tail $(call checks_view,rename_tile)/floorplan.log; exit 1; }

# scan shift through every chain, the tile alone and the top with the tiles linked in
CHECKS_SCAN = $(CHECKS_BUILD)/scan
checks_scan_sim = cd $(1) && $(CHECKS_SIM) --top scan_shift_tb -v $(abspath $(2)) $(abspath $(3)) scan_shift_tb.sv > sim.log 2>&1 \
	|| { tail sim.log; exit 1; }

check-scan: check-views
	rm -rf $(CHECKS_SCAN)
	$(PYTHON) checks/cell_models.py --kit $(CHECKS_KIT_MODELS) --out $(CHECKS_SCAN)/cells.v \
		$(call checks_view,rename_tile)/layout.v $(call checks_view,rename)/layout.v
	$(PYTHON) checks/scan_chains.py prepare --top rename_tile --out $(CHECKS_SCAN)/rename_tile \
		--source $$(cat $(call checks_view,rename_tile)/source.txt) $(call checks_view,rename_tile)/layout.v
	($(call checks_scan_sim,$(CHECKS_SCAN)/rename_tile,$(CHECKS_SCAN)/cells.v,$(call checks_view,rename_tile)/layout.v))
	$(PYTHON) checks/scan_chains.py judge --top rename_tile --out $(CHECKS_SCAN)/rename_tile
	$(PYTHON) checks/scan_chains.py prepare --top rename --out $(CHECKS_SCAN)/rename \
		--source $$(cat $(call checks_view,rename)/source.txt) --source $$(cat $(call checks_view,rename_tile)/source.txt) \
		$(call checks_view,rename)/layout.v $(call checks_view,rename_tile)/layout.v
	($(call checks_scan_sim,$(CHECKS_SCAN)/rename,$(CHECKS_SCAN)/cells.v,$(call checks_view,rename)/layout.v $(call checks_view,rename_tile)/layout.v))
	$(PYTHON) checks/scan_chains.py judge --top rename --out $(CHECKS_SCAN)/rename

# a chain whose second flop has its scan enable tied low
CHECKS_SCAN_FAULT = $(CHECKS_BUILD)/scan_fault

check-scan-fault:
	rm -rf $(CHECKS_SCAN_FAULT)
	$(PYTHON) checks/cell_models.py --kit $(CHECKS_KIT_MODELS) --out $(CHECKS_SCAN_FAULT)/cells.v tests/cases/scan_enable_tied_low.v
	$(PYTHON) checks/scan_chains.py prepare --top scan_fault --out $(CHECKS_SCAN_FAULT)/run tests/cases/scan_enable_tied_low.v
	@$(call checks_fault,($(call checks_scan_sim,$(CHECKS_SCAN_FAULT)/run,$(CHECKS_SCAN_FAULT)/cells.v,tests/cases/scan_enable_tied_low.v)) \
		&& $(PYTHON) checks/scan_chains.py judge --top scan_fault --out $(CHECKS_SCAN_FAULT)/run,scan shift)

# four-state run from reset of the RTL, the synthesized netlists and the latest layout netlists
CHECKS_RESET = $(CHECKS_BUILD)/reset_x
CHECKS_SYNTH_NETLISTS = $(CHECKS_TOP_SYNTH) build/rename_tile/synth/rename_tile.v
CHECKS_LAYOUT_NETLISTS = $(call checks_view,rename)/layout.v $(call checks_view,rename_tile)/layout.v
checks_reset_sim = mkdir -p $(1) && cd $(1) && $(CHECKS_SIM) --top reset_x_tb -v $(abspath $(2)) \
	$(abspath $(3) checks/reset_x_tb.sv) > sim.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|unknown)' sim.log || tail sim.log; exit $$status

check-reset-x:
	rm -rf $(CHECKS_RESET)
	@for netlist in $(CHECKS_SYNTH_NETLISTS); do test -f $$netlist || { echo "FAIL reset X: missing $$netlist"; exit 1; }; done
	$(PYTHON) checks/cell_models.py --kit $(CHECKS_KIT_MODELS) --out $(CHECKS_RESET)/cells.v \
		$(CHECKS_SYNTH_NETLISTS) $(wildcard $(CHECKS_LAYOUT_NETLISTS))
	@status=0; \
	echo "RTL: $(CHECKS_RTL_FILES)"; \
	($(call checks_reset_sim,$(CHECKS_RESET)/rtl,$(CHECKS_RESET)/cells.v,$(CHECKS_RTL_FILES))) || status=1; \
	echo "synthesized: $(CHECKS_SYNTH_NETLISTS)"; \
	($(call checks_reset_sim,$(CHECKS_RESET)/synthesized,$(CHECKS_RESET)/cells.v,$(CHECKS_RTL_PACKAGE) $(CHECKS_SYNTH_NETLISTS))) || status=1; \
	if [ -f $(call checks_view,rename)/source.txt ] && [ -f $(call checks_view,rename_tile)/source.txt ]; then \
		echo "layout: $$(cat $(call checks_view,rename)/source.txt $(call checks_view,rename_tile)/source.txt)"; \
		($(call checks_reset_sim,$(CHECKS_RESET)/layout,$(CHECKS_RESET)/cells.v,$(CHECKS_RTL_PACKAGE) $(CHECKS_LAYOUT_NETLISTS))) || status=1; \
	else echo "layout: not simulated, no views (make check-views)"; fi; \
	exit $$status

# a top whose dsp_valid register has no reset
CHECKS_RESET_FAULT = $(CHECKS_BUILD)/reset_x_fault

check-reset-x-fault:
	rm -rf $(CHECKS_RESET_FAULT)
	$(PYTHON) checks/cell_models.py --kit $(CHECKS_KIT_MODELS) --out $(CHECKS_RESET_FAULT)/cells.v
	@$(call checks_fault,($(call checks_reset_sim,$(CHECKS_RESET_FAULT)/run,$(CHECKS_RESET_FAULT)/cells.v,$(RTL_PACKAGE) tests/cases/reset_x_unreset_valid.sv)),reset X)

# flat timing of both levels, in both modes at both corners
CHECKS_FLAT_ARGS = --tool "$(CHECKS_LAYOUT)" --timing-script checks/flat_timing.tcl --views-script checks/write_views.tcl \
	--libraries $(CHECKS_PLATFORM)/lib/NLDM --rc $(CHECKS_PLATFORM)/setRC.tcl

check-flat-timing:
	$(PYTHON) checks/flat_timing.py $(CHECKS_FLAT_ARGS) --out $(CHECKS_BUILD)/flat \
		--func-sdc constraints/rename_func.sdc --shift-sdc constraints/rename_shift.sdc \
		--signoff $(CHECKS_SIGNOFF) --top-signoff $(CHECKS_TOP_SIGNOFF) --top-variant $(CHECKS_FLAT_TOP_VARIANT)

# functional constraints with a setup uncertainty of most of the period
check-flat-timing-fault:
	@$(call checks_fault,$(PYTHON) checks/flat_timing.py $(CHECKS_FLAT_ARGS) --out $(CHECKS_BUILD)/flat_fault \
		--func-sdc tests/cases/flat_timing_uncertainty.sdc --shift-sdc constraints/rename_shift.sdc --modes func --corners slow,flat timing)

# the tile's latest database with one spare flop's D taken off its cluster's tie net, beside the top as it stands
# the faulted spare is a register on no chain whose scan enable is tied, which both checks must then count
CHECKS_SPARE_FAULT = $(CHECKS_BUILD)/spare_fault
CHECKS_SPARE_FAULT_SOURCE = $(call checks_latest,rename_tile)
CHECKS_SPARE_FAULT_DB = $(CHECKS_SPARE_FAULT)/pnr/rename_tile/results/asap7/rename_tile/base/$(notdir $(CHECKS_SPARE_FAULT_SOURCE))

check-spare-fault-case:
	@test -n "$(CHECKS_SPARE_FAULT_SOURCE)" || { echo "FAIL spare fault: no placed database of rename_tile"; exit 1; }
	rm -rf $(CHECKS_SPARE_FAULT)
	mkdir -p $(dir $(CHECKS_SPARE_FAULT_DB)) $(CHECKS_SPARE_FAULT)/signoff
	CASE_DB=$(CHECKS_SPARE_FAULT_SOURCE) CASE_OUT=$(CHECKS_SPARE_FAULT_DB) $(CHECKS_LAYOUT) tests/cases/spare_flop_untied.tcl \
		> $(CHECKS_SPARE_FAULT)/case.log 2>&1 || { tail $(CHECKS_SPARE_FAULT)/case.log; exit 1; }
	VIEW_ODB=$(CHECKS_SPARE_FAULT_DB) VIEW_NETLIST=$(CHECKS_SPARE_FAULT)/layout.v $(CHECKS_LAYOUT) checks/write_views.tcl \
		> $(CHECKS_SPARE_FAULT)/views.log 2>&1 || { tail $(CHECKS_SPARE_FAULT)/views.log; exit 1; }
	ln -s $(abspath build/pnr/rename) $(CHECKS_SPARE_FAULT)/pnr/rename
	ln -s $(abspath $(CHECKS_SIGNOFF)/$(CHECKS_TOP_SIGNOFF)) $(CHECKS_SPARE_FAULT)/signoff/$(CHECKS_TOP_SIGNOFF)
	grep FLW-0998 $(CHECKS_SPARE_FAULT)/case.log

check-scan-spare-fault: check-spare-fault-case
	$(PYTHON) checks/cell_models.py --kit $(CHECKS_KIT_MODELS) --out $(CHECKS_SPARE_FAULT)/cells.v $(CHECKS_SPARE_FAULT)/layout.v
	$(PYTHON) checks/scan_chains.py prepare --top rename_tile --out $(CHECKS_SPARE_FAULT)/scan \
		--source $(CHECKS_SPARE_FAULT_DB) $(CHECKS_SPARE_FAULT)/layout.v
	@$(call checks_fault,($(call checks_scan_sim,$(CHECKS_SPARE_FAULT)/scan,$(CHECKS_SPARE_FAULT)/cells.v,$(CHECKS_SPARE_FAULT)/layout.v)) \
		&& $(PYTHON) checks/scan_chains.py judge --top rename_tile --out $(CHECKS_SPARE_FAULT)/scan,scan shift: 1 faults)

# one shift session, in which any fault besides the spare's changes the expected count
# the faulted tile is timed on parasitics estimated from where its cells stand, so it needs its clock tree
check-flat-timing-spare-fault: check-spare-fault-case
	@$(call checks_fault,$(PYTHON) checks/flat_timing.py $(CHECKS_FLAT_ARGS) --out $(CHECKS_SPARE_FAULT)/flat \
		--func-sdc constraints/rename_func.sdc --shift-sdc constraints/rename_shift.sdc --modes shift --corners slow \
		--pnr $(CHECKS_SPARE_FAULT)/pnr --signoff $(CHECKS_SPARE_FAULT)/signoff --top-signoff $(CHECKS_TOP_SIGNOFF) \
		--top-variant $(CHECKS_FLAT_TOP_VARIANT),flat timing: 1 faults)

# timing under coupling of the routed tile, the routed top with the tiles' views, and both flat (release 1.5): each
# level extracted with its couplings kept, then timed in both modes, setup at SS and hold at FF and SS, with
# coupling capacitance as ground and with the layout tool's coupling model (checks/crosstalk.py)
CHECKS_CROSSTALK_JOBS ?= 4
CHECKS_CROSSTALK_TILE = $(call checks_results,rename_tile)
CHECKS_CROSSTALK_ARGS = --tool "laypnr -exit -no_init -threads 2" --jobs $(CHECKS_CROSSTALK_JOBS) \
	--extract-script tools/crosstalk_extract.tcl --timing-script tools/crosstalk_timing.tcl --platform $(CHECKS_PLATFORM) \
	--tile-views $(CHECKS_CROSSTALK_TILE) --top-layer-rc flow/rename/layer_rc.tcl

.PHONY: check-crosstalk check-crosstalk-fault check-crosstalk-reference-fault check-coupled-ends check-coupled-ends-fault

check-crosstalk:
	$(PYTHON) checks/crosstalk.py $(CHECKS_CROSSTALK_ARGS) --tile-db $(CHECKS_CROSSTALK_TILE)/6_final.odb \
		--top-db $(call checks_results,rename)/6_final.odb --out $(CHECKS_BUILD)/crosstalk

# the tile timed on a copy of the check's extraction whose couplings are written as capacitance to ground
CHECKS_CROSSTALK_FAULT = $(CHECKS_BUILD)/crosstalk_fault

check-crosstalk-fault:
	rm -rf $(CHECKS_CROSSTALK_FAULT)
	$(PYTHON) checks/crosstalk.py $(CHECKS_CROSSTALK_ARGS) --tile-db $(CHECKS_CROSSTALK_TILE)/6_final.odb \
		--top-db $(call checks_results,rename)/6_final.odb --scopes tile --extract-only --out $(CHECKS_CROSSTALK_FAULT)/clean
	$(PYTHON) tests/cases/spef_grounded.py $(CHECKS_CROSSTALK_FAULT)/clean/extraction/rename_tile.spef \
		$(CHECKS_CROSSTALK_FAULT)/grounded.spef
	@$(call checks_fault,$(PYTHON) checks/crosstalk.py $(CHECKS_CROSSTALK_ARGS) --tile-db $(CHECKS_CROSSTALK_TILE)/6_final.odb \
		--top-db $(call checks_results,rename)/6_final.odb --tile-spef $(CHECKS_CROSSTALK_FAULT)/grounded.spef --scopes tile \
		--modes func --corners slow --out $(CHECKS_CROSSTALK_FAULT)/run,crosstalk: tile_func_slow: the coupled capacitance of rename_tile reads 0.0 fF)

# the earlier form, budgets from the reference's own coupled clock, must fail the reference and no-coupled-net lines
check-crosstalk-reference-fault:
	@$(call checks_fault,$(PYTHON) checks/crosstalk.py $(CHECKS_CROSSTALK_ARGS) --tile-db $(CHECKS_CROSSTALK_TILE)/6_final.odb \
		--top-db $(call checks_results,rename)/6_final.odb --scopes tile --modes func --corners slow --reference moving \
		--out $(CHECKS_BUILD)/crosstalk_reference_fault,crosstalk: tile_func_slow: the budgets)

# the hold ends below 0 ps that the top's repairs under coupling see, one corner a session, against the crosstalk
# check's at the same corner in both modes
check-coupled-ends:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pnr-coupled-ends COUPLED_ENDS_MARGIN=0
	$(PYTHON) checks/coupled_ends.py --stage fast $(PNR_BUILD)/rename_coupled_ends_fast.txt \
		--stage slow $(PNR_BUILD)/rename_coupled_ends_slow.txt --crosstalk $(CHECKS_BUILD)/crosstalk

check-coupled-ends-fault:
	@$(call checks_fault,$(PYTHON) checks/coupled_ends.py --stage fast tests/cases/coupled_ends/repairs_extra_end.txt \
		--crosstalk tests/cases/coupled_ends,coupled ends: fast:)

# two tops whose core resets are released one cycle apart, each output of the later one compared with the earlier
# one's a cycle before
CHECKS_RELEASE = $(CHECKS_BUILD)/reset_release
CHECKS_RELEASE_FAULT = $(CHECKS_BUILD)/reset_release_fault
checks_release_sim = mkdir -p $(1) && cd $(1) && $(CHECKS_SIM) --top reset_release_tb --seed 1 $(3) -v $(abspath $(2)) \
	$(abspath $(CHECKS_RTL_FILES) tb/reset_release_tb.sv) > sim.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|cycle) ' sim.log || tail sim.log; grep -q '^PASS reset release' sim.log || status=1; exit $$status

.PHONY: check-reset-release check-reset-release-fault

check-reset-release:
	rm -rf $(CHECKS_RELEASE)
	$(PYTHON) checks/cell_models.py --kit $(CHECKS_KIT_MODELS) --out $(CHECKS_RELEASE)/cells.v
	@($(call checks_release_sim,$(CHECKS_RELEASE)/run,$(CHECKS_RELEASE)/cells.v))

# the same run compared two cycles apart
check-reset-release-fault:
	rm -rf $(CHECKS_RELEASE_FAULT)
	$(PYTHON) checks/cell_models.py --kit $(CHECKS_KIT_MODELS) --out $(CHECKS_RELEASE_FAULT)/cells.v
	@$(call checks_fault,($(call checks_release_sim,$(CHECKS_RELEASE_FAULT)/run,$(CHECKS_RELEASE_FAULT)/cells.v,+shift=2)),reset release: B differs)
