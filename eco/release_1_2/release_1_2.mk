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

