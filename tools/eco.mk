# release 1.4: synthesis of the patched copy as the reference netlist of the change, and the metal-only ECO on
# the release 1.3 top's routed database, for `include tools/eco.mk` after tools.mk and pnr.mk

ECO_SYNTH = $(ECO_BUILD)/synth/rename.v

.PHONY: eco-synth check-placed-error-stop check-placed-error-stop-fault

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): tools/synth.tcl tools/eco.mk constraints/rename_flow.sdc $(ECO_RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl -top rename -out $(@D) \
		-sdc constraints/rename_flow.sdc -lib_dir $(SYNTH_LIB_DIR) -threads $(SYNTH_THREADS) \
		-dont_use "$(SYNTH_DONT_USE)" -files "$(ECO_RTL_FILES)" $(SYNTH_ARGS_rename) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log

# the ECO as the layout variant error_stop of the released top: connections, the changed nets routed alone, their
# wiring spliced into the connected design, then the flow's final report and GDS
PNR_ERROR_STOP = $(PNR_BUILD)/rename/results/asap7/rename/error_stop
PNR_ERROR_STOP_ORFS = $(PNR_TOP_ORFS) FLOW_VARIANT=error_stop
ECO_SCRIPTS = $(PNR_ROOT)/eco/error_stop

.PHONY: pnr-error-stop pnr-error-stop-connect pnr-error-stop-route pnr-error-stop-final

pnr-error-stop-connect:
	@test -f $(PNR_TOP_ECO)/6_final.odb || { echo "the ECO starts from the released top: make pnr-all"; exit 1; }
	rm -rf $(PNR_ERROR_STOP) $(PNR_BUILD)/rename/logs/asap7/rename/error_stop $(PNR_BUILD)/rename/reports/asap7/rename/error_stop
	mkdir -p $(PNR_ERROR_STOP) $(PNR_BUILD)/rename/logs/asap7/rename/error_stop $(PNR_BUILD)/rename/reports/asap7/rename/error_stop
	$(PNR_ERROR_STOP_ORFS) ECO_START_ODB=../eco/6_final.odb ECO_START_SDC=../eco/6_final.sdc \
		RUN_SCRIPT=$(ECO_SCRIPTS)/connect.tcl RUN_LOG_NAME_STEM=6_0_connect run

pnr-error-stop-route: pnr-error-stop-connect
	$(PNR_ERROR_STOP_ORFS) RUN_SCRIPT=$(ECO_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=6_0_route run
	$(PYTHON) eco/error_stop/splice.py --connected $(PNR_ERROR_STOP)/6_0_connect.def --routed $(PNR_ERROR_STOP)/6_0_routed.def \
		--nets $(PNR_ERROR_STOP)/eco_nets.txt --out $(PNR_ERROR_STOP)/6_0_spliced.def

pnr-error-stop-final: pnr-error-stop-route
	cp $(PNR_TOP_ECO)/6_final.sdc $(PNR_ERROR_STOP)/6_1_fill.sdc
	$(PNR_ERROR_STOP_ORFS) RUN_SCRIPT=$(ECO_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=6_0_final run
	$(PNR_ERROR_STOP_ORFS) do-6_report do-gds
	cp $(PNR_ERROR_STOP)/6_1_fill.sdc $(PNR_ERROR_STOP)/6_final.sdc

pnr-error-stop: pnr-error-stop-final

# slack of the touched paths at both corners, on the released top and on the ECO
ECO_PATHS = $(ECO_BUILD)/paths
eco_paths = $(PNR_ERROR_STOP_ORFS) PATHS_ODB=../$(1)/6_final.odb PATHS_SDC=../$(1)/6_final.sdc \
	PATHS_SPEF=$(PNR_BUILD)/rename/results/asap7/rename/$(1)/6_final.spef RUN_SCRIPT=$(ECO_SCRIPTS)/paths.tcl \
	RUN_LOG_NAME_STEM=paths_$(1) run > $(ECO_PATHS)/$(1).log 2>&1 || { tail $(ECO_PATHS)/$(1).log; exit 1; }; \
	grep '|' $(ECO_PATHS)/$(1).log | grep -v '^(' > $(ECO_PATHS)/$(1).txt

.PHONY: eco-paths

eco-paths:
	mkdir -p $(ECO_PATHS)
	$(call eco_paths,eco)
	$(call eco_paths,error_stop)
	paste -d '|' $(ECO_PATHS)/eco.txt $(ECO_PATHS)/error_stop.txt

# constraints, placement, macros, supply pins and scan enables of the ECO, once for each mode
check-placed-error-stop:
	mkdir -p $(CI_BUILD)
	status=0; \
	for mode in func shift; do \
		log=$(CI_BUILD)/check_placed_error_stop_$$mode.log; \
		CHECK_LIBS="$(SYNTH_LIBS) $(PNR_TILE_RESULTS)/rename_tile_slow.lib" CHECK_DB=$(PNR_ERROR_STOP)/6_final.odb \
			CHECK_SDC=constraints/rename_$$mode.sdc CHECK_MACRO_AREA=die CHECK_MAX_DELAY_INPUTS=rst_n $(ci_pnr) flow/check_placed.tcl > $$log 2>&1 \
			&& echo "$$mode: pass" || { status=1; echo "$$mode: FAIL"; grep -E '^\[(WARNING|ERROR)' $$log | cut -c1-400; }; \
	done; \
	exit $$status

# the top's functional constraints without the reset's entry in the list of inputs bounded by set_max_delay alone
check-placed-error-stop-fault:
	mkdir -p $(CI_BUILD)
	@$(call checks_fault,CHECK_LIBS="$(SYNTH_LIBS) $(PNR_TILE_RESULTS)/rename_tile_slow.lib" CHECK_DB=$(PNR_ERROR_STOP)/6_final.odb \
		CHECK_SDC=constraints/rename_func.sdc CHECK_MACRO_AREA=die CHECK_MAX_DELAY_INPUTS= $(ci_pnr) flow/check_placed.tcl \
		> $(CI_BUILD)/check_placed_error_stop_fault.log 2>&1 \
		|| { grep -E 'FLW-09(73|80)' $(CI_BUILD)/check_placed_error_stop_fault.log | sed 's/^/FAIL placed check: /'; exit 1; },placed check: .*FLW-0980)

# the ECO top's LEF and Liberty, made as those of release 1.3, to show that they stand unchanged
.PHONY: views-abstract-error-stop

views-abstract-error-stop:
	$(call views_abstract,$(PNR_ERROR_STOP),error_stop)
