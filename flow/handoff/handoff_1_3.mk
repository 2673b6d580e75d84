# ============================================================================
# handoff_1_3.mk : Release 1.3 hand-off, capture skew and pictures
# ============================================================================

# The release's folders and stage (ECO_*) come from flow/release, which
# make reads after this file, so the prerequisites that name them are
# expanded a second time.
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
