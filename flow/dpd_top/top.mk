# TOP LEVEL FLOW
# Each ORFS run of the top lives in its own folder, build/dpd_top/$(TOP_RUN).
TOP_RUN        ?= main
TOP_WORK        = build/dpd_top/$(TOP_RUN)
TOP_RESULTS     = $(TOP_WORK)/results/asap7/dpd_top/base
TOP_TILE_VIEWS ?= build/dpd_top/tile_views
# The top's flow stages run alone on the machine, on 12 threads (its detailed route needs about
# 23 GB).
TOP_THREADS    ?= 12

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) *_ASAP7_75t_SL

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/dpd_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	TILE_VIEWS=$(TOP_TILE_VIEWS) \
	NUM_CORES=$(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-cts top-clock-inputs top-clock-inputs-selftest top-grt top-route top-final top-eco top-eco-setup top-eco-close top-eco-vt top-eco-flat top-early top-image top-bumps top-tile-views

# Each stage reruns when the content of its inputs, or the stage before it, has changed.
TOP_COMMON = flow/dpd_top/config.mk flow/dpd_top/layer_rc.tcl constraints/dpd_top.sdc \
	$(TOP_TILE_VIEWS)/dpd_tile.lef $(TOP_TILE_VIEWS)/dpd_tile_slow.lib $(TOP_TILE_VIEWS)/dpd_tile_fast.lib

top-synth: $(TOP_TILE_VIEWS)/dpd_tile.lef
	@scripts/stage.sh $(TOP_WORK)/synth.done $(TOP_COMMON) $(sort $(wildcard rtl/*.sv)) "=$(TOP_SYNTH_DONT_USE)" \
	  flow/common/scan_swap.tcl flow/common/scan_swap_stage.tcl -- \
	  bash -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) DONT_USE_CELLS="$(TOP_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth && \
	    $(TOP_ORFS) run RUN_SCRIPT=flow/common/scan_swap_stage.tcl RUN_LOG_NAME_STEM=1_4_scan_swap'

top-floorplan: top-synth
	@scripts/stage.sh $(TOP_WORK)/floorplan.done $(TOP_WORK)/synth.done $(TOP_COMMON) \
	  flow/dpd_top/floorplan.tcl flow/dpd_top/pins.tcl flow/dpd_top/tapcell.tcl \
	  flow/dpd_top/pdn.tcl "=$(TOP_DONT_USE)" -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-floorplan

top-place: top-floorplan
	@scripts/stage.sh $(TOP_WORK)/place.done $(TOP_WORK)/floorplan.done $(TOP_COMMON) flow/common/scan_stitch.tcl \
	  flow/dpd_top/clock_gates.tcl \
	  flow/dpd_top/supply_connect.tcl flow/common/place_report.tcl -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-place

# The clock tree stage balances on two measured inputs (the floorplan notes, "Clock tree"): the
# tile's register mean at the slow corner without derates on its own extraction, committed with
# the midpoint of its slow view's clock tree paths that it was measured beside
# (flow/dpd_top/clock_trial/run.sh tile-mean), and each clock group's routed arrival less its
# placement estimate on an earlier run of the same tree (flow/dpd_top/clock_offsets.txt, written
# by run.sh offsets). The stage checks both before it changes anything (clock_inputs.tcl).
TOP_CLOCK_TILE_MEAN     ?= 269.4
TOP_CLOCK_TILE_MIDPOINT ?= 265.8
TOP_CLOCK_OFFSETS       ?= flow/dpd_top/clock_offsets.txt
TOP_CLOCK_INPUTS = TOP_CLOCK_TILE_MEAN=$(TOP_CLOCK_TILE_MEAN) TOP_CLOCK_TILE_MIDPOINT=$(TOP_CLOCK_TILE_MIDPOINT) \
	TOP_CLOCK_OFFSETS=$(TOP_CLOCK_OFFSETS)

top-cts: top-place
	@scripts/stage.sh $(TOP_WORK)/cts.done $(TOP_WORK)/place.done $(TOP_COMMON) flow/dpd_top/pre_cts.tcl \
	  flow/dpd_top/post_cts.tcl flow/dpd_top/clock_inputs.tcl flow/common/post_cts.tcl $(TOP_CLOCK_OFFSETS) \
	  "=$(TOP_CLOCK_TILE_MEAN) $(TOP_CLOCK_TILE_MIDPOINT)" -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_CLOCK_INPUTS) do-cts

# The stage's inputs as make arguments, for flow/dpd_top/clock_trial/run.sh cts
top-clock-inputs:
	@echo $(TOP_CLOCK_INPUTS)

# The input checks, each seen to refuse a bad input
top-clock-inputs-selftest:
	tclsh flow/dpd_top/clock_inputs_selftest.tcl $(TOP_CLOCK_TILE_MEAN) $(TOP_CLOCK_TILE_MIDPOINT)

# Detailed routing starts only from a global route without overflow.
top-grt: top-cts
	@scripts/stage.sh $(TOP_WORK)/grt.done $(TOP_WORK)/cts.done $(TOP_COMMON) -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_1_grt

top-route: top-grt
	@scripts/stage.sh $(TOP_WORK)/route.done $(TOP_WORK)/grt.done $(TOP_COMMON) -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	@scripts/stage.sh $(TOP_WORK)/final.done $(TOP_WORK)/route.done $(TOP_COMMON) \
	  build/dpd_tile/results/asap7/dpd_tile/base/7_eco.gds "=finish and gds" -- \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" do-finish do-gds

# The last slew, capacitance, setup and hold misses are repaired on the routed extraction, with
# only the touched nets routed again and the clock network left alone. The stage writes its own
# database, netlist, SPEF and GDS.
TOP_GDS_FILES = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
	build/dpd_tile/results/asap7/dpd_tile/base/7_eco.gds
top-eco: top-final
	@scripts/stage.sh $(TOP_WORK)/eco.done $(TOP_WORK)/final.done $(TOP_COMMON) flow/dpd_top/eco.tcl flow/dpd_top/eco_route.tcl -- \
	  bash -c 'set -o pipefail && \
	  $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=flow/dpd_top/eco.tcl RUN_LOG_NAME_STEM=7_eco && \
	  GDS_ALLOW_EMPTY="fakeram.*" KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=dpd_top \
	    -rd in_def=$(CURDIR)/$(TOP_RESULTS)/7_eco.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(CURDIR)/$(TOP_RESULTS)/7_eco.gds \
	    -rd tech_file=$(CURDIR)/$(TOP_WORK)/objects/asap7/dpd_top/base/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_WORK)/eco_gds.log 2>&1'

# A second round on the extraction of 7_eco: slew and setup, then hold. Its detailed route runs
# on TOP_ECO_THREADS threads.
TOP_ECO_THREADS ?= 12
top-eco-setup: top-eco
	@scripts/stage.sh $(TOP_WORK)/eco_setup.done $(TOP_WORK)/eco.done $(TOP_COMMON) flow/dpd_top/eco_setup.tcl flow/dpd_top/eco_route.tcl -- \
	  bash -c '$(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=flow/dpd_top/eco_setup.tcl RUN_LOG_NAME_STEM=8_eco_setup && \
	  GDS_ALLOW_EMPTY="fakeram.*" KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=dpd_top \
	    -rd in_def=$(CURDIR)/$(TOP_RESULTS)/8_eco_setup.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(CURDIR)/$(TOP_RESULTS)/8_eco_setup.gds \
	    -rd tech_file=$(CURDIR)/$(TOP_WORK)/objects/asap7/dpd_top/base/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_WORK)/eco_setup_gds.log 2>&1'

# Closing rounds on the extraction of 8_eco_setup, with the slow, typical and fast corners loaded:
# drivers sized on the extracted wires, repeaters on nets that no driver serves, clock leaves
# whose sinks spread too far split and moved, then hold; each round routes the touched nets again
# and extracts, until no miss is left (at most three rounds). Each round extracts a written copy
# in a session of its own: in run top 18 (commit b689c57) the working session's extract_parasitics
# wrote every net's wire back without the min-area patches of detailed routing, and sign-off's
# routing check found 25,571 Min_Area and 1,136 Corner_Spacing markers. Run top 19 kept all
# patches.
top-eco-close: top-eco-setup
	@scripts/stage.sh $(TOP_WORK)/eco_close.done $(TOP_WORK)/eco_setup.done $(TOP_COMMON) $(TOP_TILE_VIEWS)/dpd_tile_typ.lib \
	  flow/dpd_top/eco_close.tcl flow/dpd_top/eco_route.tcl -- \
	  $(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" run RUN_SCRIPT=flow/dpd_top/eco_close.tcl RUN_LOG_NAME_STEM=8_eco_close

# The last setup misses are fixed by a threshold-voltage swap on the routed database (9_eco_vt):
# LVT and SLVT cells share footprint and pins, so no wire moves and the extraction of its input
# holds. The stage writes its own database, netlist, SDC, SPEF and GDS.
# It follows the closing rounds; TOP_ECO_VT_INPUT=8_eco_setup leaves them out, as in run top 17.
TOP_ECO_VT_INPUT ?= 8_eco_close
TOP_ECO_VT_STAMP = $(if $(filter 8_eco_close,$(TOP_ECO_VT_INPUT)),eco_close,eco_setup)
top-eco-vt: $(if $(filter 8_eco_close,$(TOP_ECO_VT_INPUT)),top-eco-close,top-eco-setup)
	@scripts/stage.sh $(TOP_WORK)/eco_vt.done $(TOP_WORK)/$(TOP_ECO_VT_STAMP).done $(TOP_COMMON) flow/dpd_top/eco_vt.tcl \
	  "=$(TOP_ECO_VT_INPUT)" -- \
	  bash -c '$(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" ECO_VT_INPUT=$(TOP_ECO_VT_INPUT) run RUN_SCRIPT=flow/dpd_top/eco_vt.tcl RUN_LOG_NAME_STEM=9_eco_vt && \
	  GDS_ALLOW_EMPTY="fakeram.*" KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=dpd_top \
	    -rd in_def=$(CURDIR)/$(TOP_RESULTS)/9_eco_vt.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(CURDIR)/$(TOP_RESULTS)/9_eco_vt.gds \
	    -rd tech_file=$(CURDIR)/$(TOP_WORK)/objects/asap7/dpd_top/base/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_WORK)/eco_vt_gds.log 2>&1'

# The top's own stages time the tiles through their views, which leave out the tiles' internal
# derates, so a top path into a tile's fan-out can pass at the top and fail across both levels.
# The flat stage swaps the top's LVT cells on the flat setup paths within its margin to SLVT,
# checks hold with the swaps in flat sessions at the fast corner, and makes them on the routed top
# (10_eco_flat, the top's final database). No wire moves, so the SPEF of 9_eco_vt holds.
# Its flat sessions hold both levels, about 13 GB each, two at a time.
TOP_FLAT_TILE = build/dpd_tile/results/asap7/dpd_tile/base
top-eco-flat: top-eco-vt
	@scripts/stage.sh $(TOP_WORK)/eco_flat.done $(TOP_WORK)/eco_vt.done $(TOP_COMMON) \
	  $(TOP_FLAT_TILE)/7_eco.v $(TOP_FLAT_TILE)/6_final.spef flow/dpd_top/eco_flat.sh flow/dpd_top/eco_flat.tcl \
	  flow/dpd_top/eco_flat_write.tcl flow/common/flat_load.tcl flow/common/check_summary.tcl -- \
	  bash -c 'set -o pipefail && \
	  flow/dpd_top/eco_flat.sh $(TOP_RESULTS) $(TOP_FLAT_TILE) $(TOP_WORK)/eco_flat \
	    $(TOP_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" 2>&1 | tee $(TOP_WORK)/eco_flat.log && \
	  GDS_ALLOW_EMPTY="fakeram.*" KLAYOUT_CMD=klayout $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=dpd_top \
	    -rd in_def=$(CURDIR)/$(TOP_RESULTS)/10_eco_flat.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" \
	    -rd out_file=$(CURDIR)/$(TOP_RESULTS)/10_eco_flat.gds \
	    -rd tech_file=$(CURDIR)/$(TOP_WORK)/objects/asap7/dpd_top/base/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_WORK)/eco_flat_gds.log 2>&1'

top-early: top-place
	signoff run signoff/dpd_top.toml -j 6 --early $(TOP_RESULTS)/3_place.odb --out build/signoff-early-top

# The picture of the routed top, or of another stage with TOP_IMAGE_STAGE.
TOP_IMAGE_STAGE ?= 6_final
top-image:
	TOP_ODB=$(TOP_RESULTS)/$(TOP_IMAGE_STAGE).odb TOP_IMAGE=$(TOP_WORK)/dpd_top_$(TOP_IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	openroad -threads $(TOP_THREADS) -no_init -exit flow/dpd_top/image.tcl

# The bump map in the top's sign-off configuration follows the die in config.mk.
top-bumps:
	python3 flow/dpd_top/bump_sources.py flow/dpd_top/config.mk signoff/dpd_top.toml

# TILE VIEWS
# The tile's LEF and one Liberty file for each corner, written by generate_abstract from a copy
# of the tile's current database. Each corner runs in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The copy of the tile's SDC drops
# set_driving_cell, which write_timing_model would otherwise count into every arc.
# Before the tile's clock tree its clock net is unbuffered, and write_timing_model gives it a
# clock tree path of several ns that the top subtracts from every output arc. Views from such a
# database serve floorplanning only, and the tree path is taken out of them.
TOP_TILE_RESULTS = build/dpd_tile/results/asap7/dpd_tile/base
TOP_TILE_STAGES  = 3_3_place_gp 3_place 4_cts 5_route 6_final 7_eco
TOP_TILE_ODB    ?= $(lastword $(wildcard $(foreach stage,$(TOP_TILE_STAGES),$(TOP_TILE_RESULTS)/$(stage).odb)))
TOP_TILE_SDC    ?= $(firstword $(wildcard $(basename $(TOP_TILE_ODB)).sdc $(TOP_TILE_RESULTS)/6_final.sdc) $(TOP_TILE_RESULTS)/2_floorplan.sdc)
TOP_TILE_STAGE   = $(basename $(notdir $(TOP_TILE_ODB)))
TOP_TILE_COPY    = $(TOP_TILE_VIEWS)/results/asap7/dpd_tile/base

top-tile-views: $(TOP_TILE_VIEWS)/dpd_tile.lef

$(TOP_TILE_VIEWS)/dpd_tile.lef: $(TOP_TILE_ODB)
	@test -n "$(TOP_TILE_ODB)" || { echo "top-tile-views: the tile has no placed database yet"; exit 1; }
	rm -rf $(TOP_TILE_VIEWS)
	mkdir -p $(TOP_TILE_COPY)
	cp $(TOP_TILE_ODB) $(TOP_TILE_COPY)/$(TOP_TILE_STAGE).odb
	grep -v '^set_driving_cell' $(TOP_TILE_SDC) > $(TOP_TILE_COPY)/$(TOP_TILE_STAGE).sdc
	if [ -f $(TOP_TILE_RESULTS)/6_final.spef ] && [ $(firstword $(subst _, ,$(TOP_TILE_STAGE))) -ge 6 ]; then \
		cp $(TOP_TILE_RESULTS)/6_final.spef $(TOP_TILE_COPY)/$(TOP_TILE_STAGE).spef; \
	fi
	for corner in slow typ fast; do \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/dpd_tile/config.mk \
			WORK_HOME=$(TOP_TILE_VIEWS) FLOW_VARIANT=base NUM_CORES=$(TOP_THREADS) \
			ABSTRACT_SOURCE=$(TOP_TILE_STAGE) CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES)' \
			do-generate_abstract || exit 1; \
	done
	cp $(TOP_TILE_COPY)/dpd_tile.lef $(TOP_TILE_COPY)/dpd_tile_slow.lib $(TOP_TILE_COPY)/dpd_tile_typ.lib \
		$(TOP_TILE_COPY)/dpd_tile_fast.lib $(TOP_TILE_VIEWS)/
	if [ $(firstword $(subst _, ,$(TOP_TILE_STAGE))) -lt 4 ]; then \
		perl -0pi -e 's/\s*timing\(\) \{\s*timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{[^}]*\}\s*cell_fall\(scalar\) \{[^}]*\}\s*\}//g' \
			$(TOP_TILE_VIEWS)/dpd_tile_*.lib; \
	fi
