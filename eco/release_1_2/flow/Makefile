ECO_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(ECO_FLOW)/../..)
TOP_FLOW := $(PROJECT)/flow/recorder_dcf
COMMON := $(PROJECT)/flow/common
WORK ?= $(PROJECT)/build/recorder_dcf_eco
RESULTS := $(WORK)/results/asap7/recorder_dcf/base
LOGS := $(WORK)/logs/asap7/recorder_dcf/base
TILE_VIEWS ?= $(PROJECT)/build/dcf_tile/views

# Release 1.1's routed top, which the ECO starts from and never writes.
START_WORK ?= $(PROJECT)/build/recorder_dcf
START := $(START_WORK)/results/asap7/recorder_dcf/base

FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
PYTHON ?= python3

# Release 1.1's settings
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS := $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_FLOW)/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)' TILE_VIEWS=$(TILE_VIEWS)

include $(COMMON)/liberty.mk

.PHONY: layout synth cones netlist shift route repair-routed report-eco-func report-eco-shift final stream report picture record

# The ECO runs from the patched RTL's synthesis to a streamed GDS. Each step starts from what the one
# before wrote, so a step can be run again alone.
layout: synth
	$(MAKE) -f $(ECO_FLOW)/Makefile cones
	$(MAKE) -f $(ECO_FLOW)/Makefile netlist
	$(MAKE) -f $(ECO_FLOW)/Makefile shift
	$(MAKE) -f $(ECO_FLOW)/Makefile route
	$(MAKE) -f $(ECO_FLOW)/Makefile repair-routed
	$(MAKE) -f $(ECO_FLOW)/Makefile route
	$(MAKE) -f $(ECO_FLOW)/Makefile final

# SYNTHESIS
# The patched copy with release 1.1's synthesis settings, SLVT left out as there.
synth: $(SEQUENTIAL_VIEWS)
	test -f $(PROJECT)/build/eco/src/rtl/recorder_dcf.sv
	$(ORFS) DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_SL' synth

# CHANGED REGISTERS AND THEIR CONES
# The RTL of both releases gives the registers whose next state changed or that are new. The patched
# netlist then gives the cells of their fan-in cones, less the logic that release 1.1's netlist already
# has and its routed database still holds, and the ECO session adds them.
FILES_OF = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
KIT_LIBERTY_FILES = $(wildcard $(KIT_LIBERTY)/asap7sc7p5t_*_[RL]VT_TT_nldm_*.lib*) \
	$(foreach master,fakeram_256x128 fakeram7_256x32 fakeram_256x64,$(KIT_LIBERTY)/$(master).lib) \
	$(TILE_VIEWS)/dcf_tile_slow.lib

JSON_SCRIPT = $(foreach lib,$(KIT_LIBERTY_FILES),read_liberty -lib $(lib);) read_verilog $(1); write_json $(2)

cones:
	mkdir -p $(RESULTS) $(LOGS)
	cd $(PROJECT) && FROZEN_FILES="$(call FILES_OF,$(PROJECT)/designs/recorder_dcf.json)" \
		PATCHED_FILES="$(call FILES_OF,$(PROJECT)/eco/recorder_dcf.json)" RESULTS_DIR=$(RESULTS) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		yosys -c $(ECO_FLOW)/changed_registers.tcl > $(LOGS)/6_eco_registers.log
	yosys -p '$(call JSON_SCRIPT,$(RESULTS)/1_2_yosys.v,$(RESULTS)/eco_patched_netlist.json)' > $(LOGS)/6_eco_json.log
	yosys -p '$(call JSON_SCRIPT,$(START)/1_2_yosys.v,$(RESULTS)/eco_frozen_netlist.json)' >> $(LOGS)/6_eco_json.log
	$(PYTHON) $(ECO_FLOW)/eco_cones.py $(RESULTS)/eco_patched_netlist.json $(RESULTS)/eco_frozen_netlist.json \
		$(START)/6_final.v $(RESULTS) $(RESULTS)/eco_cones.tcl

# NETLIST CHANGE
# One session adds the new logic to release 1.1's routed database, places, clocks and stitches it, and
# repairs the functional mode.
# Its list of changes gives the frozen check's exceptions, which signoff/recorder_dcf_eco_frozen.toml
# keeps as a copy. A rebuild that removes other cells shows as a difference between the two files.
netlist: $(SEQUENTIAL_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(ECO_FLOW)/eco_netlist.tcl RUN_LOG_NAME_STEM=6_eco_netlist \
		START_RESULTS=$(START) TOP_FLOW_DIR=$(TOP_FLOW)
	cp $(RESULTS)/6_eco_before.tcl $(RESULTS)/6_eco_start.tcl
	$(PYTHON) $(ECO_FLOW)/frozen_except.py $(RESULTS)/eco_changes.txt $(RESULTS)/eco_frozen.toml
	cmp $(RESULTS)/eco_frozen.toml $(PROJECT)/signoff/recorder_dcf_eco_frozen.toml || \
		echo "ECO: the frozen exceptions differ from signoff/recorder_dcf_eco_frozen.toml"

# SHIFT MODE
# Release 1.1's repair session with the shift SDC alone. It reads the final extraction of the start, which
# must be newer than the start's database, as in release 1.1.
shift: $(SEQUENTIAL_VIEWS)
	cp $(START)/6_final.odb $(START)/6_final.sdc $(RESULTS)
	cp $(START)/6_final.spef $(RESULTS)
	$(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco_shift MODE=shift \
		ECO_INPUT=6_eco_func.odb

# ROUTING
# Release 1.1's partial reroute with its retry, which routes the nets of new, moved and resized cells
# and of the cells within reach of them. Each mode is then timed on the new extraction.
ECO_LOG := $(LOGS)/6_eco.log
BLOCKED_PINS := $(RESULTS)/6_eco_blocked_pins.txt

route: $(SEQUENTIAL_VIEWS)
	rm -f $(BLOCKED_PINS)
	for attempt in 1 2 3; do \
	  $(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_eco && break; \
	  grep -q 'DRT-1231' $(ECO_LOG) && [ $$attempt -lt 3 ] || exit 1; \
	  sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(ECO_LOG) >> $(BLOCKED_PINS); \
	  cp $(ECO_LOG) $(LOGS)/6_eco_attempt_$$attempt.log; \
	done
	$(MAKE) -f $(ECO_FLOW)/Makefile report-eco-func report-eco-shift

# REPAIR AFTER ROUTING
# The new cones are timed on their own extraction and repaired once more, and the route above then runs
# again for what the repair changed. The first route's logs are kept.
repair-routed: $(SEQUENTIAL_VIEWS)
	for log in 6_eco 6_eco_report_func 6_eco_report_shift; do cp $(LOGS)/$$log.log $(LOGS)/$${log}_first_route.log; done
	$(ORFS) run RUN_SCRIPT=$(ECO_FLOW)/eco_routed_repair.tcl RUN_LOG_NAME_STEM=6_eco_routed_repair \
		TOP_FLOW_DIR=$(TOP_FLOW)

report-eco-func report-eco-shift: report-eco-%: $(SEQUENTIAL_VIEWS)
	$(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(TOP_FLOW)/report_mode.tcl RUN_LOG_NAME_STEM=6_eco_report_$* MODE=$* \
		DESIGN_ODB=$(RESULTS)/6_1_fill.odb REPORT_SPEF=$(RESULTS)/6_eco.spef REPORT_LABEL=ECO

# FINAL DATABASE AND GDS
# The GDS takes the tile's layout in, as release 1.1's does.
# The top's first placement is release 1.1's, which the utilization check reads beside the final database.
final: $(SEQUENTIAL_VIEWS)
	$(ORFS) do-6_report
	cp $(START)/3_place.odb $(RESULTS)/3_place.odb
	$(MAKE) -f $(ECO_FLOW)/Makefile stream
	$(MAKE) -f $(ECO_FLOW)/Makefile report

stream:
	$(ORFS) do-gds
	$(PYTHON) $(TOP_FLOW)/merge_tile_gds.py $(RESULTS)/6_final.gds $(TILE_VIEWS)/dcf_tile.gds

report: $(SEQUENTIAL_VIEWS)
	$(ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_route.tcl RUN_LOG_NAME_STEM=6_top_report
	$(MAKE) -f $(ECO_FLOW)/Makefile picture

picture:
	$(ORFS) run RUN_SCRIPT=$(ECO_FLOW)/eco_picture.tcl RUN_LOG_NAME_STEM=6_eco_picture COMMON_DIR=$(COMMON)

# RECORD
# The tables of what the ECO changed, for the release record (eco_record.tcl). Not part of the layout.
RECORD_DIR ?= $(WORK)/record
record: $(SEQUENTIAL_VIEWS)
	$(ORFS) NUM_CORES=4 run RUN_SCRIPT=$(ECO_FLOW)/eco_record.tcl RUN_LOG_NAME_STEM=6_eco_record \
		TOP_FLOW_DIR=$(TOP_FLOW) RECORD_DIR=$(RECORD_DIR)
