SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

# The own checks read the kit from the flow's tree, as the flows do.
export FLOW_HOME ?= /opt/orfs/flow

TILE_RESULTS := build/dcf_tile/results/asap7/dcf_tile/base
TOP_RESULTS := build/recorder_dcf/results/asap7/recorder_dcf/base

.PHONY: test model function tile-ci top-synth early tile-place tile-views top-place layout layout-tile layout-top \
	top-after-tile signoff signoff-tile \
	signoff-top checks hold-share handoff clean eco-sources eco-model eco-function \
	eco-after-top eco-layout signoff-eco checks-eco hold-share-eco handoff-eco eco-record

# CI
test: model function tile-ci top-synth early eco-model eco-function

# REFERENCE MODEL
model:
	$(PYTHON) model/make_vectors.py --check
	$(PYTHON) -m unittest discover -s model -v

# FUNCTION
function:
	$(SIGNOFF) run signoff/dcf_tile.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/dcf_tile.function
	$(SIGNOFF) run signoff/recorder_dcf.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/recorder_dcf.function

# RELEASE 1.2 ECO SOURCES
# The pole ceiling is a patch on release 1.1's RTL, model and bench. The frozen files stay as they are,
# and the patches are applied to a copy, which the ECO's design file and flow read.
ECO_SRC := build/eco/src

eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)
	set -e; for patch in eco/*.patch; do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done

eco-model: eco-sources
	cd $(ECO_SRC) && $(PYTHON) model/make_vectors.py --check
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s model -v

eco-function: eco-sources
	$(SIGNOFF) run signoff/recorder_dcf_eco.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/recorder_dcf_eco.function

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
	$(MAKE) -k -j3 signoff-top checks eco-after-top || status=1; \
	$(MAKE) -k hold-share || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Release 1.2 is an ECO on release 1.1's routed top. It starts when the top's layout has ended, beside
# release 1.1's sign-off and own checks.
# A failing sign-off or own check stops neither the hold share nor the views. The release 1.2 run of 5ccbe3f
# wrote no views, because the four-state check's failure ended the recipe.
eco-after-top:
	$(MAKE) -j1 eco-layout
	status=0; \
	$(MAKE) -k -j2 signoff-eco checks-eco || status=1; \
	$(MAKE) -k hold-share-eco || status=1; \
	$(MAKE) handoff-eco || status=1; \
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

# RELEASE 1.2 ECO
# The patched RTL is synthesised and its changed registers' cones are added to release 1.1's routed top,
# which stays as it is in build/recorder_dcf. The tiles are release 1.1's.
ECO_WORK := build/recorder_dcf_eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/recorder_dcf/base

eco-layout: eco-sources
	@$(call STAMP,start)
	$(MAKE) -C flow/recorder_dcf_eco layout WORK=$(abspath $(ECO_WORK)); status=$$?; $(call STAMP,end); exit $$status

signoff-eco:
	@$(call STAMP,start)
	$(SIGNOFF) run signoff/recorder_dcf_eco.toml -j $(JOBS) --record --out build/signoff/recorder_dcf_eco; status=$$?; $(call STAMP,end); exit $$status

# The own checks on the ECO's database with release 1.1's tiles. The utilization check reads the top's first
# placement, which is release 1.1's, and the four-state run reads release 1.2's ID.
checks-eco:
	@$(call STAMP,start)
	$(MAKE) -k $(addprefix check-,$(CHECKS)) TOP_RESULTS=$(ECO_RESULTS) CHECKS_OUT=build/checks_eco \
		TOP_GDS=$(ECO_RESULTS)/6_final.gds EXPECTED_ID=44434602; status=$$?; $(call STAMP,end); exit $$status

hold-share-eco:
	mkdir -p build/checks_eco
	set -o pipefail; $(PYTHON) checks/hold_share.py build/signoff/recorder_dcf_eco/power/instances.tsv | tee build/checks_eco/hold_share_recorder_dcf.rpt

handoff-eco:
	$(MAKE) handoff HANDOFF=build/handoff_1_2 WORK=$(ECO_WORK)

# The tables of the release record: release 1.1's cells that the ECO removed or resized, its new cells with
# the hold buffers by endpoint, and the nets that the reroute's freeing rule reaches. Run after the ECO's
# layout; not part of the sign-off.
eco-record:
	$(MAKE) -C flow/recorder_dcf_eco record WORK=$(abspath $(ECO_WORK)) RECORD_DIR=$(abspath build/eco_record)

# OWN CHECKS
# Reports go to build/checks. The flat runs read the final netlists and SPEF of both levels.
CHECKS := flat-timing-slow flat-timing-fast clock-skew-slow clock-skew-fast slvt pin-alignment utilization \
	position-strap four-state scan-shift tile-layout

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
