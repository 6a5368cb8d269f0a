# Lagan-BCU tile

TILE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(TILE_DIR)/../..)
COMMON := $(ROOT)/flow/common

# Design
export PLATFORM = asap7
export DESIGN_NAME = bcu_tile
export DESIGN_NICKNAME = bcu_tile
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(ROOT)/designs/bcu_tile.json))
export SDC_FILE = $(TILE_DIR)/bcu_tile.sdc
# The flow unsets SDC_FILE after synthesis, and the clock tree step reads the SDC again
export TILE_SDC = $(SDC_FILE)
export FLOW_COMMON = $(COMMON)
export LAYER_PARASITICS_FILE = $(COMMON)/rc.tcl

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# Typical, for the timing view that sign-off reads at TT
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export MAX_SLVT_PCT = 25
export POST_SYNTH_TCL = $(COMMON)/vt_share.tcl

# Floorplan: the outline is sized for the final utilization, after the growth of the scan netlist's area by
# repair, clock tree and hold buffers. The growth is the one measured on the first routed tile: 3,147 um2 of
# scan netlist became 3,400 um2 of routed cells, 33 um2 of them taps (1.07 without the taps, where 1.12 had
# been assumed and left the tile at 59.7%; runs/bcu_tile-route-1.rst). The taps are counted after the sizing,
# so the target is set 0.2 points under 62: the routed tile of 3,380 to 3,400 um2 then lands at 62.0 to 62.3%
# of a 5,454 um2 core, on a die of 93.15 by 62.1 um (5,785 um2, under the specification's 5,800 um2 goal).
# At 62 the core would be 5,444 um2 and 3,400 um2 of cells 62.45%, at the upper end of the final check's band.
export FINAL_UTILIZATION = 61.8
export FINAL_AREA_GROWTH = 1.07
export TILE_ASPECT = 1.5
export TILE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON)/detail_place.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 12

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# ECO on the routed tile, timed on extracted parasitics. Hold keeps the 6 ps that flat timing takes from a block.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 6

# Checks
export LOOP_REGISTERS = accumulate.accumulator*
