# release 1.1 ECO, for `include tools/eco.mk` after tools.mk and pnr.mk: synthesis of the patched copy as the
# reference netlist, its diff against the released netlist, and the ECO on the released top's routed database

ECO_BUILD ?= build/eco/free_readout
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH = $(ECO_BUILD)/synth/rename.v
ECO_DIFF = $(ECO_BUILD)/diff
ECO_CHANGED = $(ECO_DIFF)/changed.txt
ECO_CONES = $(ECO_BUILD)/cones.tcl
ECO_WALL_S ?= 1800

.PHONY: eco-synth eco-diff pnr-eco eco-paths

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): tools/synth.tcl tools/eco.mk constraints/rename_flow.sdc $(ECO_RTL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl -top rename -out $(@D) \
		-sdc constraints/rename_flow.sdc -lib_dir $(SYNTH_LIB_DIR) -threads $(SYNTH_THREADS) \
		-dont_use "$(SYNTH_DONT_USE)" -files "$(ECO_RTL_FILES)" $(SYNTH_ARGS_rename) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log

# registers of the released netlist whose next state the patch changes; the checker pairs them by name
eco-diff: $(ECO_CHANGED)

$(ECO_CHANGED): $(ECO_SYNTH) build/rename/synth/rename.v tools/eco_diff.yaml tools/eco_diff.py
	rm -rf $(ECO_DIFF)
	mkdir -p $(ECO_DIFF)/in
	cp build/rename/synth/rename.v $(ECO_DIFF)/in/released.v
	cp $(ECO_SYNTH) $(ECO_DIFF)/in/reference.v
	sed -e 's|@LIBS@|$(EQCHECK_LIBS), $(abspath $(PNR_TILE_RESULTS))/rename_tile_slow.lib|; s|@WALL@|$(ECO_WALL_S)|; s|@THREADS@|$(SYNTH_THREADS)|' \
		tools/eco_diff.yaml > $(ECO_DIFF)/job.yaml
	cd "$$(realpath $(ECO_DIFF))" && eqcheck --config job.yaml > run.log 2>&1; echo "checker exit $$?"
	$(PYTHON) tools/eco_diff.py $(ECO_DIFF)/report.json $@
	cat $@

# the ECO as the layout variant free_readout, started from the released top's variant eco
PNR_FREE_READOUT = $(PNR_BUILD)/rename/results/asap7/rename/free_readout
PNR_ECO_ORFS = $(PNR_TOP_ORFS) FLOW_VARIANT=free_readout

pnr-eco: $(ECO_CONES)
	@test -f $(PNR_TOP_ECO)/6_final.odb || { echo "the ECO starts from the released top: make pnr-all"; exit 1; }
	rm -rf $(PNR_FREE_READOUT)
	mkdir -p $(PNR_FREE_READOUT) $(PNR_BUILD)/rename/logs/asap7/rename/free_readout $(PNR_BUILD)/rename/reports/asap7/rename/free_readout
	$(PNR_ECO_ORFS) ECO_START_ODB=../eco/6_final.odb ECO_START_SDC=../eco/6_final.sdc \
		ECO_START_SPEF=$(PNR_TOP_ECO)/6_final.spef ECO_CONES=$(abspath $(ECO_CONES)) \
		RUN_SCRIPT=$(PNR_ROOT)/eco/free_readout/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(PNR_ECO_ORFS) do-6_report do-gds
	cp $(PNR_FREE_READOUT)/6_1_fill.sdc $(PNR_FREE_READOUT)/6_final.sdc

# slack of the touched readout paths at both corners, on the released top and on the ECO
eco_paths = $(PNR_ECO_ORFS) PATHS_ODB=../$(1)/6_final.odb PATHS_SDC=../$(1)/6_final.sdc \
	PATHS_SPEF=$(PNR_BUILD)/rename/results/asap7/rename/$(1)/6_final.spef RUN_SCRIPT=$(PNR_ROOT)/eco/free_readout/paths.tcl \
	RUN_LOG_NAME_STEM=paths_$(1) run > $(ECO_BUILD)/paths_$(1).log 2>&1 || { tail $(ECO_BUILD)/paths_$(1).log; exit 1; }; \
	grep '|' $(ECO_BUILD)/paths_$(1).log | grep -v '^(' > $(ECO_BUILD)/paths_$(1).txt

eco-paths:
	mkdir -p $(ECO_BUILD)
	$(call eco_paths,eco)
	$(call eco_paths,free_readout)
	paste -d '|' $(ECO_BUILD)/paths_eco.txt $(ECO_BUILD)/paths_free_readout.txt
