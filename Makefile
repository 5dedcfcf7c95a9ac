SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

# The own checks read the kit from the flow's tree, as the flows do.
export FLOW_HOME ?= /opt/orfs/flow

TILE_RESULTS := build/dcf_tile/results/asap7/dcf_tile/base
TOP_RESULTS := build/recorder_dcf/results/asap7/recorder_dcf/base

.PHONY: test model function tile-ci top-synth early tile-place tile-views top-place layout layout-tile layout-top \
	top-after-tile signoff signoff-tile signoff-top checks hold-share handoff clean

# CI
test: model function tile-ci top-synth early

# REFERENCE MODEL
model:
	$(PYTHON) model/make_vectors.py --check
	$(PYTHON) -m unittest discover -s model -v

# FUNCTION
# The modules that the pole ceiling changed get a mutant draw of their own, since the whole design's draw
# has none on the ceiling's lines.
function:
	$(SIGNOFF) run signoff/dcf_tile.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/dcf_tile.function
	$(SIGNOFF) run signoff/recorder_dcf.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/recorder_dcf.function
	$(SIGNOFF) run signoff/recorder_dcf_ceiling.toml --only mutants -j $(JOBS) --out build/signoff/recorder_dcf_ceiling.function

# FLOW
tile-ci:
	$(MAKE) -C flow/dcf_tile ci

tile-place:
	$(MAKE) -C flow/dcf_tile place

tile-views: tile-place
	$(MAKE) -C flow/dcf_tile views

top-synth:
	$(MAKE) -C flow/recorder_dcf synth

top-place: tile-views
	$(MAKE) -C flow/recorder_dcf place

# CONSTRAINTS BEFORE ROUTING
early:
	$(SIGNOFF) run signoff/dcf_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb --out build/signoff/dcf_tile.early
	$(SIGNOFF) run signoff/recorder_dcf.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/recorder_dcf.early

# SIGN-OFF
# Rebuilds both levels from synthesis to GDS, runs the command on each level and the project's own checks,
# and gathers the hand-off views. It takes hours and runs outside CI. Every step after the layout runs even
# when one before it fails, and the target fails at the end if any did.
# The tile's sign-off runs beside the top's layout, and the own checks beside the top's sign-off. Each step
# writes its start and end to build/stage_times.log.
STAMP = echo "$$(date -u '+%Y-%m-%d %H:%M:%S') $(1) $@" >> build/stage_times.log

signoff:
	mkdir -p build
	$(MAKE) -j1 layout-tile
	$(MAKE) -k -j2 signoff-tile top-after-tile

# The flows run their stages one after the other, so the top's layout takes no job slots from the run
# beside it. Under -j2 the flow's multi-goal steps ran in parallel, and the fill step started before
# the detailed route had written its database.
top-after-tile:
	$(MAKE) -j1 layout-top
	status=0; \
	$(MAKE) -k -j2 signoff-top checks || status=1; \
	$(MAKE) -k hold-share || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

layout:
	$(MAKE) layout-tile
	$(MAKE) layout-top

layout-tile:
	@$(call STAMP,start)
	$(MAKE) -C flow/dcf_tile layout; status=$$?; $(call STAMP,end); exit $$status

layout-top:
	@$(call STAMP,start)
	$(MAKE) -C flow/recorder_dcf layout; status=$$?; $(call STAMP,end); exit $$status

# A rebuild moves the figures that the record check compares with runs/signoff.csv, so these runs write
# their figures there, and the file is committed with the run's records.
signoff-tile:
	@$(call STAMP,start)
	$(SIGNOFF) run signoff/dcf_tile.toml -j $(JOBS) --record --out build/signoff/dcf_tile; status=$$?; $(call STAMP,end); exit $$status

signoff-top:
	@$(call STAMP,start)
	$(SIGNOFF) run signoff/recorder_dcf.toml -j $(JOBS) --record --out build/signoff/recorder_dcf; status=$$?; $(call STAMP,end); exit $$status

# OWN CHECKS
# Reports go to build/checks. The flat runs read the final netlists and SPEF of both levels.
CHECKS := flat-timing-slow flat-timing-fast clock-skew-slow clock-skew-fast slvt pin-alignment utilization \
	position-strap four-state scan-shift tile-layout spares

checks:
	@$(call STAMP,start)
	$(MAKE) -k $(addprefix check-,$(CHECKS)); status=$$?; $(call STAMP,end); exit $$status

check-flat-timing-slow check-flat-timing-fast: check-flat-timing-%:
	CORNER=$* sta -no_init -threads 2 -exit checks/flat_timing.tcl

check-clock-skew-slow check-clock-skew-fast: check-clock-skew-%:
	CORNER=$* sta -no_init -threads 2 -exit checks/clock_skew.tcl

check-slvt:
	openroad -no_init -exit checks/slvt_share.tcl

check-pin-alignment:
	openroad -no_init -exit checks/pin_alignment.tcl

check-utilization:
	openroad -no_init -exit checks/utilization.tcl

check-spares:
	openroad -no_init -exit checks/spares.tcl

check-position-strap:
	openroad -no_init -exit checks/position_strap.tcl

check-four-state:
	checks/four_state.sh

check-scan-shift:
	$(PYTHON) checks/scan_shift.py

check-tile-layout:
	$(PYTHON) checks/tile_layout.py

# HOLD BUFFER SHARE
# Count, area and power of the hold buffers against all standard cells of a level, from the power report by
# instance of its sign-off run.
hold-share: hold-share-dcf_tile hold-share-recorder_dcf

hold-share-dcf_tile hold-share-recorder_dcf: hold-share-%:
	mkdir -p build/checks
	set -o pipefail; $(PYTHON) checks/hold_share.py build/signoff/$*/power/instances.tsv | tee build/checks/hold_share_$*.rpt

# HAND-OFF VIEWS
# recorder_dcf's GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC, the tile views that a flat timing run of
# the row needs, and the tile-pin alignment report. Each view is then read back once. WORK and TILE_VIEWS
# name another build of the top and of the tile. The kit has one set of extraction rules, so the slow and
# the fast SPEF are one extraction.
HANDOFF ?= build/handoff
WORK ?= build/recorder_dcf
TILE_VIEWS ?= build/dcf_tile/views
HANDOFF_TOP = $(WORK)/results/asap7/recorder_dcf/base
HANDOFF_TILE = $(dir $(TILE_VIEWS))results/asap7/dcf_tile/base

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(MAKE) -C flow/recorder_dcf views VIEWS_DIR=$(abspath $(HANDOFF)) WORK=$(abspath $(WORK)) \
		TILE_VIEWS=$(abspath $(TILE_VIEWS))
	cp $(HANDOFF_TOP)/6_final.gds $(HANDOFF)/recorder_dcf.gds
	cp $(HANDOFF_TOP)/6_final.v $(HANDOFF)/recorder_dcf.v
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/recorder_dcf_slow.spef
	cp $(HANDOFF_TOP)/6_final.spef $(HANDOFF)/recorder_dcf_fast.spef
	cp $(HANDOFF_TILE)/6_final.v $(HANDOFF)/dcf_tile.v
	cp $(HANDOFF_TILE)/6_final.spef $(HANDOFF)/dcf_tile.spef
	cp $(TILE_VIEWS)/dcf_tile.lef $(TILE_VIEWS)/dcf_tile_slow.lib $(TILE_VIEWS)/dcf_tile_fast.lib $(HANDOFF)
	TOP_RESULTS=$(abspath $(HANDOFF_TOP)) REPORT=$(abspath $(HANDOFF))/recorder_dcf_pin_alignment.rpt \
		openroad -no_init -exit checks/pin_alignment.tcl
	$(PYTHON) checks/handoff_readback.py $(HANDOFF)

clean:
	rm -rf build/*
