# HAND-OFF VIEWS
# The Makefile includes this fragment, and it also runs on its own
# (make -f flow/views.mk views-tile).
FLOW_HOME ?= /opt/orfs/flow
VIEWS ?= build/views
VIEWS_THREADS ?= 2
VIEWS_SCRIPTS = flow/common/write_views.tcl /opt/signoff/sdc.tcl
VIEWS_SESSION = openroad -exit -no_init -no_splash -threads $(VIEWS_THREADS) flow/common/write_views.tcl

.PHONY: views views-tile views-top
views: views-tile views-top

# CELL LIBRARIES BY CORNER
# The same LVT and SLVT files that the platform lists for ASAP7_USE_VT = LVT SLVT.
VIEWS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_CODE_slow = SS
VIEWS_CODE_typ = TT
VIEWS_CODE_fast = FF
views_cells = $(strip $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(VIEWS_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(VIEWS_CODE_$(1))_nldm_*.lib*))))

# CLOCK GATES IN SHIFT
# The SDC sessions read a copy of each SEQ Liberty whose ICG clock arcs have no when
# condition, as sign-off does. With the platform's file and scan_en held at 1, no clock
# passes the root gates, and at_mean_arrival picks its reference from the registers
# ahead of them. The copies are written at run time and never handed off.
VIEWS_ICG = $(VIEWS)/work/liberty
views_sdc_cells = $(foreach file,$(call views_cells,$(1)),\
  $(if $(findstring _SEQ_,$(notdir $(file))),$(VIEWS_ICG)/$(notdir $(file)),$(file)))
VIEWS_ICG_FILES = $(filter $(VIEWS_ICG)/%,$(foreach corner,slow typ fast,$(call views_sdc_cells,$(corner))))

$(VIEWS_ICG)/%.lib: $(VIEWS_NLDM)/%.lib flow/common/icg_liberty.sh
	@flow/common/icg_liberty.sh $< $@

# TILE
# The Vt-swap ECO moved no wire, so the routed tile's SPEF holds for the ECO database.
VIEWS_TILE_RESULTS = build/dpd_tile/results/asap7/dpd_tile/base
VIEWS_dpd_tile_ODB = $(VIEWS_TILE_RESULTS)/7_eco.odb
VIEWS_dpd_tile_NETLIST = $(VIEWS_TILE_RESULTS)/7_eco.v
VIEWS_dpd_tile_GDS = $(VIEWS_TILE_RESULTS)/7_eco.gds
VIEWS_dpd_tile_SPEF = $(VIEWS_TILE_RESULTS)/6_final.spef
VIEWS_dpd_tile_SDC = constraints/dpd_tile.sdc
VIEWS_dpd_tile_MACROS_slow =
VIEWS_dpd_tile_MACROS_typ =
VIEWS_dpd_tile_MACROS_fast =

# TOP
# The top reads the tile's own views of each corner. The record SRAM has a
# typical view only, so it stands in every corner.
VIEWS_TOP_RESULTS = build/dpd_top/main/results/asap7/dpd_top/base
VIEWS_TOP_TILE = $(VIEWS)/dpd_tile
VIEWS_SRAM = $(VIEWS_NLDM)/fakeram_256x64.lib
TOP_FINAL_STAGE ?= 10_eco_flat
VIEWS_dpd_top_ODB = $(VIEWS_TOP_RESULTS)/$(TOP_FINAL_STAGE).odb
VIEWS_dpd_top_NETLIST = $(VIEWS_TOP_RESULTS)/$(TOP_FINAL_STAGE).v
VIEWS_dpd_top_GDS = $(VIEWS_TOP_RESULTS)/$(TOP_FINAL_STAGE).gds
VIEWS_dpd_top_SPEF = $(VIEWS_TOP_RESULTS)/$(TOP_FINAL_STAGE).spef
VIEWS_dpd_top_SDC = constraints/dpd_top.sdc
VIEWS_dpd_top_MACROS_slow = $(VIEWS_TOP_TILE)/dpd_tile_slow.lib $(VIEWS_SRAM)
VIEWS_dpd_top_MACROS_typ = $(VIEWS_TOP_TILE)/dpd_tile_typ.lib $(VIEWS_SRAM)
VIEWS_dpd_top_MACROS_fast = $(VIEWS_TOP_TILE)/dpd_tile_fast.lib $(VIEWS_SRAM)

# STAGES
# A stage runs again when one of its views has gone, even with its inputs
# unchanged. A session's log stays in the level's work folder, and its end is
# printed when the session fails.
views_stage = { ls $(addprefix $(VIEWS)/$(1)/,$(2)) > /dev/null 2>&1 || rm -f $(VIEWS)/$(1)/work/$(3).done; } && \
  scripts/stage.sh $(VIEWS)/$(1)/work/$(3).done
views_run = bash -c '$(1) > $(2) 2>&1 || { tail -n 20 $(2); echo "views: see $(2)"; exit 1; }'

views_layout = $(call views_stage,$(1),$(1).gds $(1).v $(1).spef,$(1)_layout) \
  $(VIEWS_$(1)_GDS) $(VIEWS_$(1)_NETLIST) $(VIEWS_$(1)_SPEF) -- \
  bash -c 'cp $(VIEWS_$(1)_GDS) $(VIEWS)/$(1)/$(1).gds && \
    cp $(VIEWS_$(1)_NETLIST) $(VIEWS)/$(1)/$(1).v && \
    cp $(VIEWS_$(1)_SPEF) $(VIEWS)/$(1)/$(1).spef'

views_lef = $(call views_stage,$(1),$(1).lef,$(1)_lef) $(VIEWS_$(1)_ODB) $(VIEWS_SCRIPTS) -- \
  $(call views_run,env VIEW=lef VIEW_LIBERTY= VIEW_ODB=$(VIEWS_$(1)_ODB) \
    VIEW_OUTPUT=$(VIEWS)/$(1)/$(1).lef $(VIEWS_SESSION),$(VIEWS)/$(1)/work/lef.log)

views_liberty = $(call views_stage,$(1),$(1)_$(2).lib,$(1)_liberty_$(2)) \
  $(VIEWS_$(1)_ODB) $(VIEWS_$(1)_SPEF) $(VIEWS_$(1)_SDC) $(VIEWS_$(1)_MACROS_$(2)) $(VIEWS_SCRIPTS) \
  $(call views_cells,$(2)) -- \
  $(call views_run,env VIEW=liberty VIEW_LIBERTY="$(call views_cells,$(2)) $(VIEWS_$(1)_MACROS_$(2))" \
    VIEW_ODB=$(VIEWS_$(1)_ODB) VIEW_SPEF=$(VIEWS_$(1)_SPEF) VIEW_SDC=$(VIEWS_$(1)_SDC) \
    VIEW_WORK=$(VIEWS)/$(1)/work VIEW_OUTPUT=$(VIEWS)/$(1)/$(1)_$(2).lib $(VIEWS_SESSION),$(VIEWS)/$(1)/work/liberty_$(2).log)

# The constraints are written for each mode and corner, as sign-off reads them,
# because at_mean_arrival picks another reference register at each corner.
views_sdc = $(call views_stage,$(1),$(1)_$(2)_$(3).sdc,$(1)_sdc_$(2)_$(3)) \
  $(VIEWS_$(1)_ODB) $(VIEWS_$(1)_SPEF) $(VIEWS_$(1)_SDC) $(VIEWS_$(1)_MACROS_$(3)) $(VIEWS_SCRIPTS) \
  $(call views_sdc_cells,$(3)) -- \
  $(call views_run,env VIEW=sdc VIEW_MODE=$(2) VIEW_LIBERTY="$(call views_sdc_cells,$(3)) $(VIEWS_$(1)_MACROS_$(3))" \
    VIEW_ODB=$(VIEWS_$(1)_ODB) VIEW_SPEF=$(VIEWS_$(1)_SPEF) VIEW_SDC=$(VIEWS_$(1)_SDC) \
    VIEW_OUTPUT=$(VIEWS)/$(1)/$(1)_$(2)_$(3).sdc $(VIEWS_SESSION),$(VIEWS)/$(1)/work/sdc_$(2)_$(3).log)

VIEWS_FILES = LEVEL.gds LEVEL.lef LEVEL_slow.lib LEVEL_typ.lib LEVEL_fast.lib LEVEL.v LEVEL.spef \
  $(foreach mode,func shift,$(foreach corner,slow typ fast,LEVEL_$(mode)_$(corner).sdc))
views_checksums = cd $(VIEWS)/$(1) && sha256sum $(subst LEVEL,$(1),$(VIEWS_FILES)) > $(1).sha256

# The comparison and the checksums run every time, because they are cheap.
views_level = \
  mkdir -p $(VIEWS)/$(1)/work && \
  $(call views_layout,$(1)) && \
  $(call views_lef,$(1)) && \
  $(call views_liberty,$(1),slow) && \
  $(call views_liberty,$(1),typ) && \
  $(call views_liberty,$(1),fast) && \
  $(foreach mode,func shift,$(foreach corner,slow typ fast,$(call views_sdc,$(1),$(mode),$(corner)) && )) \
  tclsh flow/common/compare_views.tcl $(VIEWS)/$(1) $(1) "$(2)" "$(3)" && \
  ( $(call views_checksums,$(1)) ) && \
  echo "views: $(VIEWS)/$(1) written, checksums in $(1).sha256"

# LEVELS
views-tile: $(VIEWS_ICG_FILES)
	@$(call views_level,dpd_tile,dac_data[0],sym_data[0])

views-top: views-tile
	@for file in $(VIEWS_dpd_top_ODB) $(VIEWS_dpd_top_NETLIST) $(VIEWS_dpd_top_GDS) $(VIEWS_dpd_top_SPEF); do \
	  test -f $$file || { echo "views-top: $$file is missing, so the top has no final database yet"; exit 1; }; \
	done
	@$(call views_level,dpd_top,dac0_data[0],fr_data[0])

# SELF-TEST OF THE COMPARISON
# The comparison above must pass the written views of each level and refuse a copy whose fast view
# repeats the slow one and a copy whose max_clock_tree_path lies below its min_clock_tree_path.
.PHONY: views-selftest
views-selftest:
	flow/common/compare_views_selftest.sh $(VIEWS)/dpd_tile dpd_tile "dac_data[0]" "sym_data[0]"
	flow/common/compare_views_selftest.sh $(VIEWS)/dpd_top dpd_top "dac0_data[0]" "fr_data[0]"

# CHECK AGAINST SIGN-OFF
# The top's views timed in a fresh OpenROAD session for each mode and corner, against the
# figures and endpoint slacks of the top's last sign-off run.
.PHONY: views-check views-check-selftest
VIEWS_CHECK_RUN = VIEWS=$(VIEWS) VIEWS_TOP_RESULTS=$(VIEWS_TOP_RESULTS) TOP_FINAL_STAGE=$(TOP_FINAL_STAGE) \
  scripts/views_check.sh

views-check:
	$(VIEWS_CHECK_RUN)

views-check-selftest:
	$(VIEWS_CHECK_RUN) --selftest
