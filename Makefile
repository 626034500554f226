SHELL := /bin/bash
.DEFAULT_GOAL := all
FLOW_HOME ?= /opt/orfs/flow
STAGE := scripts/stage.sh

.PHONY: all vectors four-state signoff-tile ci check-floorplan check-floorplan-top check-floorplan-selftest clean-tile
all: tile-place top-place

# VECTORS
MODEL_FILES = $(wildcard model/*.py tests/cases/*.py)

vectors:
	@$(STAGE) build/vectors/vectors.done $(MODEL_FILES) -- python3 model/gen_vectors.py --out build/vectors

# TILE FLOW
# Every ORFS stage runs through its do- target, so the flow never judges by
# file dates. scripts/stage.sh reruns a stage when the content of its inputs,
# or the stage before it, has changed.
TILE_WORK = build/dpd_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/dpd_tile/base
TILE_CONFIG = flow/dpd_tile/config.mk
TILE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dpd_tile.json'))['files']))")
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TILE_ORFS_ARGS = FLOW_VARIANT=base NUM_CORES=8
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(CURDIR)/$(TILE_WORK) $(TILE_ORFS_ARGS)
TILE_COMMON = $(TILE_CONFIG) constraints/dpd_tile.sdc designs/dpd_tile.json "=$(TILE_ORFS_ARGS)"

# SLVT stays out of synthesis and is left to repair.
TILE_SYNTH_DONT_USE = $(TILE_DONT_USE) *_ASAP7_75t_SL

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-final tile-eco tile-early
tile-synth:
	@$(STAGE) $(TILE_WORK)/synth.done $(TILE_COMMON) $(TILE_RTL) "=$(TILE_SYNTH_DONT_USE)" -- \
	  bash -c '$(TILE_ORFS) clean_synth && $(TILE_ORFS) DONT_USE_CELLS="$(TILE_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth'

tile-floorplan: tile-synth
	@$(STAGE) $(TILE_WORK)/floorplan.done $(TILE_WORK)/synth.done $(TILE_COMMON) \
	  flow/common/scan_swap.tcl flow/dpd_tile/pins.tcl flow/dpd_tile/pdn.tcl "=$(TILE_DONT_USE)" -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-floorplan

tile-gpl: tile-floorplan
	@$(STAGE) $(TILE_WORK)/gpl.done $(TILE_WORK)/floorplan.done $(TILE_COMMON) flow/common/scan_stitch.tcl -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

tile-place: tile-gpl
	@$(STAGE) $(TILE_WORK)/place.done $(TILE_WORK)/gpl.done $(TILE_COMMON) flow/common/place_report.tcl -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

tile-cts: tile-place
	@$(STAGE) $(TILE_WORK)/cts.done $(TILE_WORK)/place.done $(TILE_COMMON) flow/dpd_tile/clock_entry.tcl flow/common/post_cts.tcl -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-cts

# Routing is judged at global route first: detailed routing starts only from a
# global route without overflow.
tile-grt: tile-cts
	@$(STAGE) $(TILE_WORK)/grt.done $(TILE_WORK)/cts.done $(TILE_COMMON) -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-5_1_grt

tile-route: tile-grt
	@$(STAGE) $(TILE_WORK)/route.done $(TILE_WORK)/grt.done $(TILE_COMMON) -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

tile-final: tile-route
	@$(STAGE) $(TILE_WORK)/final.done $(TILE_WORK)/route.done $(TILE_COMMON) "=finish and gds" -- \
	  $(TILE_ORFS) DONT_USE_CELLS="$(TILE_DONT_USE)" do-finish do-gds

# The last setup misses are fixed on the routed database by a Vt swap, which
# moves no wire. The stage writes its own database, DEF, netlist and GDS.
TILE_ECO_ARGS = ECO_IN_ODB=$(TILE_RESULTS)/6_final.odb ECO_SPEF=$(TILE_RESULTS)/6_final.spef \
  ECO_OUT_ODB=$(TILE_RESULTS)/7_eco.odb ECO_OUT_DEF=$(TILE_RESULTS)/7_eco.def ECO_OUT_V=$(TILE_RESULTS)/7_eco.v
TILE_GDS_FILES = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
tile-eco: tile-final
	@$(STAGE) $(TILE_WORK)/eco.done $(TILE_WORK)/final.done flow/dpd_tile/eco.tcl constraints/dpd_tile.sdc -- \
	  bash -c '$(TILE_ECO_ARGS) openroad -exit -no_init -no_splash -threads 8 flow/dpd_tile/eco.tcl > $(TILE_WORK)/eco.log 2>&1 && \
	  KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=dpd_tile -rd in_def=$(CURDIR)/$(TILE_RESULTS)/7_eco.def \
	    -rd in_files="$(TILE_GDS_FILES)" -rd seal_file="" -rd out_file=$(CURDIR)/$(TILE_RESULTS)/7_eco.gds \
	    -rd tech_file=$(CURDIR)/$(TILE_WORK)/objects/asap7/dpd_tile/base/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py >> $(TILE_WORK)/eco.log 2>&1'

# Early sign-off judges the constraints on the database that the flow placed.
TILE_EARLY_ODB ?= $(TILE_RESULTS)/3_place.odb
tile-early:
	signoff run signoff/dpd_tile.toml --early $(TILE_EARLY_ODB) --out build/signoff-early-tile

clean-tile:
	rm -rf $(TILE_WORK)

# FLOORPLAN TARGETS
TILE_CHECK = CHECK_FLOORPLAN_ODB=$(TILE_RESULTS)/2_1_floorplan.odb CHECK_PLACED_ODB=$(TILE_RESULTS)/3_3_place_gp.odb
CHECK_FLOORPLAN = openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

check-floorplan: tile-gpl
	$(TILE_CHECK) CHECK_TARGETS=flow/dpd_tile/floorplan_targets.tcl $(CHECK_FLOORPLAN)

TOP_CHECK = CHECK_FLOORPLAN_ODB=build/dpd_top/main/results/asap7/dpd_top/base/2_1_floorplan.odb \
  CHECK_PLACED_ODB=build/dpd_top/main/results/asap7/dpd_top/base/3_3_place_gp.odb
check-floorplan-top: top-place
	$(TOP_CHECK) CHECK_TARGETS=flow/dpd_top/floorplan_targets.tcl $(CHECK_FLOORPLAN)

# The check must refuse targets that the layout breaks: scan pins asked for on
# the north edge, and a utilization of 52%. Each must fail on its own item.
check-floorplan-selftest: tile-gpl
	@mkdir -p build/selftest
	@sed 's/^set scan_side .*/set scan_side north/' flow/dpd_tile/floorplan_targets.tcl > build/selftest/wrong_side.tcl
	@sed 's/^set utilization .*/set utilization 52/' flow/dpd_tile/floorplan_targets.tcl > build/selftest/wrong_utilization.tcl
	@for wrong in side:pins/sides utilization:floorplan/utilization; do \
	  targets=build/selftest/wrong_$${wrong%%:*}.tcl; item=$${wrong#*:}; \
	  if $(TILE_CHECK) CHECK_TARGETS=$$targets $(CHECK_FLOORPLAN) > $$targets.log 2>&1; then \
	    echo "check_floorplan accepted $$targets"; exit 1; \
	  elif ! grep -q "^FAIL $$item:" $$targets.log; then \
	    echo "check_floorplan failed on $$targets without the item $$item"; exit 1; \
	  fi; \
	  grep "^FAIL $$item:" $$targets.log; \
	done
	@echo "check_floorplan refused both wrong targets"

# TOP FLOW
ifneq ($(wildcard flow/dpd_top/top.mk),)
include flow/dpd_top/top.mk
else
.PHONY: top-synth top-place top-early
top-synth top-place top-early:
	@echo "$@: flow/dpd_top/top.mk is missing, so the top flow cannot run"; exit 1
endif

# HAND-OFF VIEWS
include flow/views.mk

# CI
# SIGN-OFF
# A whole run of the command on each level's database after its ECO. The bench's vectors are
# among the files that the configurations name.
signoff-tile: tile-eco vectors
	signoff run signoff/dpd_tile.toml --out build/signoff/dpd_tile

# A whole rebuild of both levels to GDS, the ECO included, with the command at each level,
# the hand-off views and the project's own checks on the final netlists. It takes hours.
.PHONY: signoff signoff-top scan-shift flat-timing idle-power
signoff:
	scripts/full_run.sh

signoff-top: top-eco-flat vectors
	signoff run signoff/dpd_top.toml --out build/signoff/dpd_top

scan-shift:
	scripts/scan_shift.sh tile
	scripts/scan_shift.sh --selftest tile
	scripts/scan_shift.sh top

# Each flat session holds both levels, about 13 GB, so at most two run at a time.
flat-timing:
	scripts/flat_timing.sh
	scripts/flat_timing.sh --selftest

# The workload on both final netlists, about half an hour, most of it the Verilator build.
idle-power:
	scripts/idle_power.sh
	scripts/idle_power.sh --selftest

# FOUR-STATE RUN
four-state:
	scripts/four_state.sh
	scripts/four_state.sh --selftest

ci:
	@scripts/ci.sh

# RANDOM START
# The reset runs from random flop states under several seeds, and the self-test on a lost reset.
.PHONY: random-start
random-start: vectors
	tests/random_start/run.sh
	tests/random_start/run.sh --selftest
