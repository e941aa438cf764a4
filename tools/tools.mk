# synthesis and equivalence, for `include tools/tools.mk`

FLOW_HOME ?= /opt/orfs/flow
SYNTH_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_THREADS ?= 8
RTL_PACKAGE ?= rtl/rename_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# the platform's own bars, so that synthesis and layout pick from the same cells
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7*

# modules keep their borders so that cells count by unit; -across lets logic cross them
SYNTH_HIERARCHY ?=

# the tile is a hardened block in the top: its body is not built there, and its Liberty is read once one exists
TILE_LIB ?=
SYNTH_ARGS_rename_tile = -stages build/rename_tile/synth/stages
SYNTH_ARGS_rename = -blackbox rename_tile $(if $(TILE_LIB),-macro_lib $(TILE_LIB)) -stages build/rename/synth/stages

SYNTH_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PHONY: synth synth-rename_tile synth-rename eqcheck-rename_tile eqcheck-rename

synth: synth-rename_tile synth-rename

define synth_level
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: tools/synth.tcl tools/tools.mk constraints/$(1)_flow.sdc $$(RTL_FILES) $$(TILE_LIB)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	gatesyn --run-record $$(@D)/run.json tools/synth.tcl -top $(1) -out $$(@D) \
		-sdc constraints/$(1)_flow.sdc -lib_dir $$(SYNTH_LIB_DIR) -threads $$(SYNTH_THREADS) \
		-dont_use "$$(SYNTH_DONT_USE)" $$(if $$(SYNTH_HIERARCHY),-hierarchy $$(SYNTH_HIERARCHY)) -files "$$(RTL_FILES)" $$(SYNTH_ARGS_$(1)) > $$(@D)/synth.log 2>&1 \
		|| { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $$(@D)/synth.log
	cat $$(@D)/units.txt
endef

$(foreach level,rename_tile rename,$(eval $(call synth_level,$(level))))

# equivalence of the tile's netlist with its RTL
# the checker refuses paths through links and inputs in its own folder, so it runs in the resolved
# folder with its inputs one level below
EQCHECK_DIR = build/rename_tile/eqcheck
EQCHECK_WALL_S ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBS = $(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))

eqcheck-rename_tile: build/rename_tile/synth/rename_tile.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp build/rename_tile/synth/rename_tile.v $(EQCHECK_DIR)/in/netlist.v
	cp -r build/rename_tile/synth/stages $(EQCHECK_DIR)/in/stages
	gatesyn ref --top rename_tile $(addprefix --lib ,$(SYNTH_LIBS)) --findings $(EQCHECK_DIR)/in/ref.findings \
		-o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
		|| { cat $(EQCHECK_DIR)/ref.log; exit 1; }
	touch $(EQCHECK_DIR)/in/ref.v.boxes
	sed -e 's|@LIBS@|$(EQCHECK_LIBS)|; s|@WALL@|$(EQCHECK_WALL_S)|; s|@THREADS@|$(SYNTH_THREADS)|' \
		tools/eqcheck_tile.yaml > $(EQCHECK_DIR)/job.yaml
	cd "$$(realpath $(EQCHECK_DIR))" && eqcheck --config job.yaml

# equivalence of the top's netlist with its RTL, the tile a black box in both; with two clocks the control rule is
# off, so glitches and crossings are left to the sign-off's crossings check
EQCHECK_TOP_DIR = build/rename/eqcheck

eqcheck-rename: build/rename/synth/rename.v
	rm -rf $(EQCHECK_TOP_DIR)
	mkdir -p $(EQCHECK_TOP_DIR)/in
	cp build/rename/synth/rename.v $(EQCHECK_TOP_DIR)/in/netlist.v
	cp -r build/rename/synth/stages $(EQCHECK_TOP_DIR)/in/stages
	gatesyn ref --top rename --blackbox rename_tile $(addprefix --lib ,$(SYNTH_LIBS)) --findings $(EQCHECK_TOP_DIR)/in/ref.findings \
		-o $(EQCHECK_TOP_DIR)/in/ref.v $(RTL_FILES) > $(EQCHECK_TOP_DIR)/ref.log 2>&1 \
		|| { cat $(EQCHECK_TOP_DIR)/ref.log; exit 1; }
	sed -e 's|@LIBS@|$(EQCHECK_LIBS)|; s|@WALL@|$(EQCHECK_WALL_S)|; s|@THREADS@|$(SYNTH_THREADS)|' \
		tools/eqcheck_top.yaml > $(EQCHECK_TOP_DIR)/job.yaml
	cd "$$(realpath $(EQCHECK_TOP_DIR))" && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -E 'Verdict|error' run.log; exit $$status
