export DESIGN_NAME     = dpd_top
export DESIGN_NICKNAME = dpd_top
export PLATFORM        = asap7

# SOURCES
# The tile enters as its Liberty cell. Its own RTL stays out, because the slang frontend gives a
# black-boxed module's instances a stray parameter that the cell lacks.
TILE_ONLY_RTL = rtl/dpd_tile.sv rtl/dpd_tile_regs.sv rtl/dpd_fir.sv rtl/dpd_droop.sv rtl/dpd_lms.sv
export VERILOG_FILES      ?= $(filter-out $(TILE_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_BLACKBOXES    = dpd_tile
export SDC_FILE            = constraints/dpd_top.sdc
export CONSTRAINTS_SDC     = $(SDC_FILE)

# MACROS
# The tile's views come from its own database (make top-tile-views).
export TILE_VIEWS      ?= build/dpd_top/tile_views
export SRAM_LEF         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS  = $(TILE_VIEWS)/dpd_tile.lef $(SRAM_LEF)
export ADDITIONAL_LIBS  = $(TILE_VIEWS)/dpd_tile_slow.lib $(SRAM_LIB)

# CORNERS
# Synthesis maps at SS. LVT comes first, so flops and clock buffers are LVT, and SLVT is left
# to repair. The SRAM has a typical view only, so it stands in both corners.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/dpd_tile_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/dpd_tile_fast.lib $(SRAM_LIB)

# SYNTHESIS
# Adders go to ABC as gates, and ABC's area script (which maps for delay) gets the period. The
# stock half-adder map left the 12-bit record index as a ripple chain 100 ps over the period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# SCAN
# Flops become SDFH right after synthesis (make top-synth) and are stitched by location after
# global placement. Synchronizer flops stay out of the chains, so no chain ends on a first stage.
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export SCAN_EXCLUDE          = *_sync.*
export SCAN_CHAINS           = core_clk 48 3 mon_clk 51 1

# FLOORPLAN
# 2:1 die and core at 52% starting utilization, derived in the floorplan notes.
export DIE_AREA            = 0 0 629.64 314.82
export CORE_AREA           = 4.32 2.16 625.32 312.66
export FOOTPRINT_TCL       = flow/dpd_top/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/dpd_top/pins.tcl
export TAPCELL_TCL         = flow/dpd_top/tapcell.tcl
export PDN_TCL             = flow/dpd_top/pdn.tcl
export LAYER_PARASITICS_FILE = flow/dpd_top/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY     = 0.55
# The tiles cover most of the die, and the congestion estimate counts their blocked layers as
# overflow, so routability mode only loops. Global routing judges congestion instead.
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/dpd_top/clock_gates.tcl
export PRE_DETAIL_PLACE_TCL  = flow/dpd_top/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = flow/common/place_report.tcl

# CLOCK TREE
# The tree builder makes the trees of the five register regions, the feeder gate and mon_clk.
# The trunks above them are built and balanced in post_cts.tcl, and clock nets route on M5 to
# M7. Timing is repaired after the SDC is read again with the tree built.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The tree builder buffers its own branches every 50 um. Its repair of long clock wires is left
# out, because it buffered the single-load nets behind the tile gates before the trunks were
# built and made the branches of a region unequal.
export CTS_ARGS               = -sink_clustering_enable -distance_between_buffers 50 -buf_list {$(CTS_BUF_LIST)} \
	-clk_nets {core_clk_south core_clk_west core_clk_east core_clk_north core_clk_channel feeder_clk mon_clk}
export MIN_CLK_ROUTING_LAYER  = M5
export PRE_CTS_TCL            = flow/dpd_top/pre_cts.tcl
export POST_CTS_TCL           = flow/dpd_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Repair before routing keeps 10 ps of hold and 20% of slew and capacitance in hand. The clock
# network is fixed from the tree on and routes on M5 to M7, so its estimate holds after routing,
# and the repair rounds on the routed database close what is left.
export HOLD_SLACK_MARGIN      = 10
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SETUP_SLACK_MARGIN     = 0

# ROUTING AND FINISH
# The tile's GDS is the one that it was signed off with, after its ECO. The fakeram has no GDS.
export ADDITIONAL_GDS      = build/dpd_tile/results/asap7/dpd_tile/base/7_eco.gds
export GDS_ALLOW_EMPTY     = fakeram.*
export SKIP_REPORT_METRICS = 1
