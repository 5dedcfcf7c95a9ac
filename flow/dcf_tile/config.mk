TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TILE_FLOW)/../..)
COMMON := $(PROJECT)/flow/common

export DESIGN_NAME = dcf_tile
export DESIGN_NICKNAME = dcf_tile
export PLATFORM = asap7
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export VERILOG_FILES ?= $(addprefix $(PROJECT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT)/designs/dcf_tile.json))
export SYNTH_HDL_FRONTEND = slang
export FUNC_SDC = $(PROJECT)/constraints/dcf_tile_func.sdc
export SHIFT_SDC = $(PROJECT)/constraints/dcf_tile_shift.sdc
export SDC_FILE = $(FUNC_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 904

# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
include $(COMMON)/corners.mk

# The kit's adder cells and the second ABC pass cost about 160 ps on the multipliers. The area
# script maps for delay, and at synthesis it took 210 ps off the hop multiplies for 23% more area.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# FLOORPLAN
export DIE_AREA = 0 0 38.016 138.240
export CORE_AREA = 0.972 1.080 37.044 137.160
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_replace.tcl
export LAYER_PARASITICS_FILE = $(COMMON)/wire_rc.tcl

# Repair works on the worst fifth of the failing endpoints, which keeps the floorplan and placement
# repairs to minutes.
export TNS_END_PERCENT = 20

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export SCAN_CHAIN_PORTS = scan_in scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNCHRONIZERS =
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON)/post_place.tcl

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# The reset reaches the delay lines' clock gates from the south-east corner through five buffers, and
# the gates' clock is some 115 ps ahead of the registers'. With no margin the tree's repair left those
# enables at +0.5 ps, which routing took to -4.3 ps and the ECO could not recover. Placement and the
# tree's repair therefore work to a setup margin of 20 ps.
export SETUP_SLACK_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/route_layers.tcl
