PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/dpd_tile
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = dpd_tile
export DESIGN_NICKNAME = dpd_tile
export PLATFORM = asap7

# SOURCES
# The tile's RTL list lives once, in its design description.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/dpd_tile.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dpd_tile.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# LIBRARIES AND CORNERS
# LVT comes first, so flops and clock buffers are LVT. SLVT is loaded for
# repair only; the Makefile bars it during synthesis.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# SYNTHESIS
# The stock adder map and the delay script of ABC leave the droop loop too
# slow at 20,000 cells and more, so adders go to ABC as gates, and the area
# script (which maps for delay) is used.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# FLOORPLAN
# The scan swap runs ahead of initialize_floorplan, so the 58% counts the
# SDFH flops.
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1
export PRE_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_report.tcl
export SCAN_CHAINS = clk 0 6

# REPAIR
# Buffering before routing aims 20% below the slew limit. Without a margin, run tile 12 left
# 25 SE pins of one 77-load scan-enable net at up to 352 ps on the routed extraction, against
# the library's 320 ps, which the Vt swap after routing cannot reach.
export SLEW_MARGIN = 20

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TILE_FLOW)/clock_entry.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# REPORTS
export SKIP_REPORT_METRICS = 1
