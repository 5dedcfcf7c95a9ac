export DESIGN_NAME = recorder_dcf
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/recorder_dcf

# TILE ABSTRACT
# The tile flow writes these views. TILE_VIEWS on make's command line points the top at another copy.
TILE_VIEWS ?= $(PROJECT_DIR)/build/dcf_tile/views
export TILE_LEF = $(TILE_VIEWS)/dcf_tile.lef
export TILE_LIB_SLOW = $(TILE_VIEWS)/dcf_tile_slow.lib
export TILE_LIB_FAST = $(TILE_VIEWS)/dcf_tile_fast.lib

# MACROS
SRAM_MASTERS = fakeram_256x128 fakeram7_256x32 fakeram_256x64
SRAM_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_LIB_SLOW)

# CORNERS
# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
include $(PROJECT_DIR)/flow/common/corners.mk
export SLOW_LIB_FILES += $(SRAM_LIBS) $(TILE_LIB_SLOW)
export FAST_LIB_FILES += $(SRAM_LIBS) $(TILE_LIB_FAST)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1

# SYNTHESIS
# The tile is a Liberty cell here, so slang keeps dcf_tile as a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/recorder_dcf.json))
# The flow times the functional mode alone. With scan_en free, its tree to some 3,000 scan flops and
# all eight tiles would be timed at the core period, a path that neither mode has.
export FUNC_SDC = $(PROJECT_DIR)/constraints/recorder_dcf_func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/recorder_dcf_shift.sdc
export SDC_FILE = $(FUNC_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 904
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# FLOORPLAN
# Derived in the top floorplan note, section Die and core, from the tile row, the SRAM strip and the north band.
export DIE_AREA = 0 0 361.152 273.24
export CORE_AREA = 1.08 1.08 360.072 272.16
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/bumps.tcl
# The revision field's tie cells are kept through the floorplan's sweep and tie repair.
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/revision_keep.tcl

# SCAN
# The top's own flops form four chains, scan_in[35:32] to scan_out[35:32]. The tiles carry the other 32.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_PORTS = scan_in scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNCHRONIZERS = *reset_sync.first_stage_n*

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export PLACE_DENSITY = 0.55
# After global placement the revision ties are fixed and the spare clusters made.
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/post_place.tcl

# CLOCK TREE
# The hook builds the port buffers and the tile trunk and leaves only the strip's taps to the tree
# builder. The repairs follow the latency balance in the top's own POST_CTS hook.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# Routed hold came out up to 15 ps worse than the estimate that the repairs see before routing.
export HOLD_SLACK_MARGIN = 10

# ROUTING
# Signals route on M2 to M7, and M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The kit's LEF has no antenna rules, so a repair finds nothing and costs two checks of several minutes
# each. The detailed route step still runs check_antennas and writes its report.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# FINISHING
# The tile's GDS, which its flow copies beside its views, is merged in. The SRAMs have no layout in the
# kit and stay empty cells.
export ADDITIONAL_GDS = $(TILE_VIEWS)/dcf_tile.gds
# Sign-off measures the static drop from the bumps, so the final report does not repeat it from the straps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
