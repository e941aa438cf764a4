# own checks of the targets that the sign-off command does not measure, for `include checks/checks.mk`

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_VIEWS = $(CHECKS_BUILD)/views
CHECKS_TECH_LEF = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef
CHECKS_CELL_LEFS = $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECKS_TILE_LEF = build/pnr/rename_tile/results/asap7/rename_tile/base/rename_tile.lef
CHECKS_TILE_FINAL = build/pnr/rename_tile/results/asap7/rename_tile/base/6_final.def
CHECKS_CASES = tests/cases/targets

# the top under check: its layout variant, sign-off folder, RTL and synthesized netlist
# without sign-off's extraction, flat timing falls back to the flow's extraction of its own variant, and the
# released top's base and eco variants end in the same final views
CHECKS_TOP_VARIANT ?= eco
CHECKS_FLAT_TOP_VARIANT ?= base
CHECKS_SIGNOFF ?= build/signoff
CHECKS_TOP_SIGNOFF ?= rename
CHECKS_RTL_PACKAGE ?= $(RTL_PACKAGE)
CHECKS_RTL_FILES ?= $(RTL_FILES)
CHECKS_TOP_SYNTH ?= build/rename/synth/rename.v
CHECKS_TOP_FINAL = build/pnr/rename/results/asap7/rename/$(CHECKS_TOP_VARIANT)/6_final.def

CHECKS_TARGETS = check-vt check-utilization check-channels check-layers check-clock-tree check-ir
CHECKS_ALL = check-scan check-reset-x check-reset-release check-flat-timing check-crosstalk check-coupled-ends $(CHECKS_TARGETS)
CHECKS_FAULTS = check-scan-fault check-reset-x-fault check-reset-release-fault check-flat-timing-fault check-crosstalk-fault check-crosstalk-reference-fault check-coupled-ends-fault check-scan-spare-fault check-flat-timing-spare-fault \
	check-vt-fault check-utilization-fault check-channels-fault check-layers-fault check-clock-tree-fault check-ir-fault \
	check-views-sdc-fault ir-maps-fault repair-classes-fault

.PHONY: checks check-faults $(CHECKS_TARGETS) $(patsubst %,%-fault,$(CHECKS_TARGETS))

# every check runs, and the target fails if any of them failed
checks_each = failed=""; for check in $(1); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

checks:
	@$(call checks_each,check-views $(CHECKS_ALL))

check-faults:
	@$(call checks_each,$(CHECKS_FAULTS))

# prints the check's output and passes only if it failed with the expected FAIL line
checks_fault = out=$$( { $(1); } 2>&1 ); status=$$?; echo "$$out" | tail -n 12; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL $(2)'; then echo "fault caught: $(2)"; \
	else echo "fault not caught: $(2)"; exit 1; fi

# SLVT share of each level and of the placed total
check-vt:
	$(PYTHON) checks/targets.py vt --tile-def $(CHECKS_VIEWS)/rename_tile/layout.def --top-def $(CHECKS_VIEWS)/rename/layout.def

check-vt-fault:
	@$(call checks_fault,$(PYTHON) checks/targets.py vt --tile-def $(CHECKS_CASES)/slvt_heavy.def --top-def $(CHECKS_CASES)/slvt_heavy.def,SLVT share)

# tile utilization at the floorplan of the frozen netlist
check-utilization:
	$(PYTHON) checks/targets.py utilization --floorplan-def $(CHECKS_VIEWS)/rename_tile/floorplan.def \
		--placed-def $(CHECKS_VIEWS)/rename_tile/layout.def --lef $(CHECKS_CELL_LEFS)

check-utilization-fault:
	@$(call checks_fault,$(PYTHON) checks/targets.py utilization --floorplan-def $(CHECKS_CASES)/dense_floorplan.def \
		--placed-def $(CHECKS_CASES)/dense_floorplan.def --lef $(CHECKS_CELL_LEFS),tile utilization)

# plain channels between neighbouring tiles
check-channels:
	$(PYTHON) checks/targets.py channels --top-def $(CHECKS_VIEWS)/rename/layout.def --tile-lef $(CHECKS_TILE_LEF)

check-channels-fault:
	@$(call checks_fault,$(PYTHON) checks/targets.py channels --top-def $(CHECKS_CASES)/wide_channels.def \
		--tile-lef $(CHECKS_CASES)/rename_tile.lef,tile channels)

# routing layers of the routed levels
check-layers:
	$(PYTHON) checks/targets.py layers --tile-def $(CHECKS_TILE_FINAL) --top-def $(CHECKS_TOP_FINAL) --tech-lef $(CHECKS_TECH_LEF)

check-layers-fault:
	@$(call checks_fault,$(PYTHON) checks/targets.py layers --tile-def $(CHECKS_CASES)/high_layers.def \
		--top-def $(CHECKS_CASES)/high_layers.def --tech-lef $(CHECKS_TECH_LEF),layer use)

# insertion delay and skew from the flat timing
check-clock-tree:
	$(PYTHON) checks/targets.py clock --clock $(CHECKS_BUILD)/flat/clock.json

check-clock-tree-fault:
	@$(call checks_fault,$(PYTHON) checks/targets.py clock --clock $(CHECKS_CASES)/late_clock.json,clock tree)

# static drop of tile and top summed, from the sign-off runs of both levels
CHECKS_IR_REPORTS ?= $(CHECKS_SIGNOFF)/rename_tile/report.json $(CHECKS_SIGNOFF)/$(CHECKS_TOP_SIGNOFF)/report.json

check-ir:
	$(PYTHON) checks/targets.py ir --reports $(CHECKS_IR_REPORTS)

check-ir-fault:
	@$(call checks_fault,$(PYTHON) checks/targets.py ir --reports $(CHECKS_CASES)/signoff/rename_tile/report.json \
		$(CHECKS_CASES)/signoff/rename/report.json,IR drop)
