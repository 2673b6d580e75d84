# ============================================================================
# handoff_1_3.mk : Release 1.3 hand-off, capture skew and pictures
# ============================================================================

# The release's folders, stage and sign-off runs (ECO_*) come from
# flow/release, which make reads after this file, so the prerequisites
# that name them are expanded a second time.
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Pictures of the changed levels
# ----------------------------------------------------------------------------
# Each routed level with the rest dimmed: the nets routed again, the new
# nets and the cells that the change uses in colour, and its region
# enlarged below it
ECO_PICTURE       := flow/common/eco_picture.py
ECO_PICTURE_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyt

# The partition moves one pin each of the AND4 and the OA331 of the lock
# state; no spare is used
runs/fxr_lane_routed_1_3.png: $$(ECO_LANE)/$$(ECO_STAGE).def $(ECO_PICTURE)
	PICTURE_LEFS='$(KIT_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LAYERS=$(ECO_PICTURE_LAYERS) \
	  PICTURE_NETS=$(ECO_LANE)/$(ECO_STAGE).nets PICTURE_SPARES=$(ECO_LANE)/$(ECO_STAGE).spares \
	  PICTURE_CELLS='_17529_ _17516_' PICTURE_ZOOM='_17529_ _17516_' PICTURE_ZOOM_MARGIN=1.2 \
	  PICTURE_TITLE='fxr_lane Release 1.3, metal change on 1.2' klayout -zz -r $(ECO_PICTURE)

# The top's register block holds clusters 14 and 15, which take most of
# the change
runs/fxr_top_routed_1_3.png: $$(ECO_TOP)/$$(ECO_STAGE).def $$(ECO_LANE)/fxr_lane.lef $(ECO_PICTURE)
	PICTURE_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(ECO_LANE)/fxr_lane.lef' PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LAYERS=$(ECO_PICTURE_LAYERS) PICTURE_MACROS='fxr_lane $(SRAM_NAME)' \
	  PICTURE_NETS=$(ECO_TOP)/$(ECO_STAGE).nets PICTURE_NEW_NETS='eco_*' \
	  PICTURE_SPARES=$(ECO_TOP)/$(ECO_STAGE).spares PICTURE_ZOOM='spare_14_and_or spare_15_or' \
	  PICTURE_ZOOM_MARGIN=8 PICTURE_TITLE='fxr_top Release 1.3, metal change on 1.2' \
	  klayout -zz -r $(ECO_PICTURE)

.PHONY: lane-routed-image-1.3 top-routed-image-1.3
lane-routed-image-1.3: runs/fxr_lane_routed_1_3.png

top-routed-image-1.3: runs/fxr_top_routed_1_3.png

# ----------------------------------------------------------------------------
# Hand-off set
# ----------------------------------------------------------------------------
# The hand-off of both levels, run with the release's folder as its build:
# its fxr_lane and fxr_top folders hold the changed layouts and their
# views, and the set goes to its handoff folder. The final stage and the
# sign-off runs are pointed at the release's. The change joins no flop to
# a chain, so the chain lists are those of 1.2.
ECO_HANDOFF_VARS = BUILD=$(ECO_BUILD) LANE_FINAL=$(ECO_LANE)/$(ECO_STAGE) TOP_FINAL=$(ECO_TOP)/$(ECO_STAGE) \
  CHECK_BUILD=$(ECO_CHECKS) HANDOFF_CHECK=$(ECO_CHECKS)/handoff \
  HANDOFF_RUN_fxr_lane=$(ECO_LANE_RUN) HANDOFF_RUN_fxr_top=$(ECO_TOP_RUN) \
  TOP_SIGNOFF_SPEF=$(ECO_TOP_RUN)/parasitics/SS.spef

# Only from whole sign-off runs that passed
define eco_signed_off
@for run in $(ECO_LANE_RUN) $(ECO_TOP_RUN); do \
  python3 -c 'import json, sys; run = json.load(open(sys.argv[1])); sys.exit(run["verdict"] != "PASS" or run["not_run"] != [])' \
    $$run/report.json || { echo "$(1): no whole sign-off run that passed in $$run"; exit 1; }; \
done
endef

.PHONY: handoff-1.3 handoff-readback-1.3
handoff-1.3: eco-lane eco-top
	$(call eco_signed_off,handoff-1.3)
	@mkdir -p $(ECO_LANE)/reports $(ECO_TOP)/reports
	cp $(LANE_REPORTS)/scan_chains.txt $(ECO_LANE)/reports/
	cp $(TOP_REPORTS)/scan_chains.txt $(ECO_TOP)/reports/
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

handoff-readback-1.3:
	$(call eco_signed_off,handoff-readback-1.3)
	$(MAKE) --no-print-directory handoff-readback $(ECO_HANDOFF_VARS)

# The views as the writer wrote them, read back beside the corrected ones
.PHONY: handoff-readback-raw-1.3
handoff-readback-raw-1.3:
	$(MAKE) --no-print-directory handoff-readback-raw $(ECO_HANDOFF_VARS)

# ----------------------------------------------------------------------------
# Lane capture skew report
# ----------------------------------------------------------------------------
ECO_SKEW_REPORT := runs/fxr_lane_capture_skew_1_3.rst

.PHONY: lane-skew-report-1.3
lane-skew-report-1.3:
	$(call eco_signed_off,lane-skew-report-1.3)
	$(MAKE) --no-print-directory lane-skew-report CHECK_BUILD=$(ECO_CHECKS) \
	  CHECK_LANE_OUT=$(ECO_LANE_RUN) CHECK_TOP_OUT=$(ECO_TOP_RUN) \
	  CHECK_LANE_VIEW=$(ECO_LANE)/fxr_lane_CORNER.lib LANE_SKEW_REPORT=$(ECO_SKEW_REPORT) \
	  CHECK_REPORT_TARGET=lane-skew-report-1.3 CHECK_REPORT_TITLE='Dombay-FXR lane capture skew, Release 1.3'
