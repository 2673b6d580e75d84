# ============================================================================
# top.mk : top level fxr_top from netlist to placed DEF
# ============================================================================

TOP_BUILD   := $(BUILD)/fxr_top
TOP_FLOW    := flow/fxr_top
TOP_SDC     := constraints/fxr_top.sdc
TOP_NETLIST ?= $(BUILD)/synth/fxr_top/fxr_top.v

# The partition's abstract and slow-corner timing view
TOP_LANE_LEF ?= $(BUILD)/fxr_lane/fxr_lane.lef
TOP_LANE_LIB ?= $(BUILD)/fxr_lane/fxr_lane_slow.lib

# Each layout stage reads its settings from the environment
TOP_STAGES := $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/placed.def
$(TOP_STAGES): export FXR_PLATFORM = $(PLATFORM_DIR)
$(TOP_STAGES): export FXR_OUT      = $(TOP_BUILD)
$(TOP_STAGES): export FXR_THREADS  = $(THREADS)
$(TOP_STAGES): export FXR_NETLIST  = $(TOP_NETLIST)
$(TOP_STAGES): export FXR_SDC      = $(TOP_SDC)
$(TOP_STAGES): export FXR_LANE_LEF = $(TOP_LANE_LEF)
$(TOP_STAGES): export FXR_LANE_LIB = $(TOP_LANE_LIB)
$(TOP_BUILD)/placed.def: private export FXR_START_DB = $(TOP_BUILD)/floorplan.odb

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
$(TOP_BUILD)/floorplan.sha: FORCE
	@$(call stamp,$@,$(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_SDC) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/power.tcl,$(PLATFORM_DIR))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sha
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

.PHONY: top-floorplan
top-floorplan: $(TOP_BUILD)/floorplan.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(TOP_BUILD)/place.sha: FORCE
	@$(call stamp,$@,$(wildcard $(TOP_LANE_LIB)) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_swap.tcl $(TOP_FLOW)/scan_stitch.tcl,)

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/place.sha
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log)

.PHONY: top-place
top-place: $(TOP_BUILD)/placed.def

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------
.PHONY: top-early
top-early: $(TOP_BUILD)/placed.def
	signoff run signoff/fxr_top.toml --early $(TOP_BUILD)/placed.def

.PHONY: top-bench-check
top-bench-check:
	signoff run signoff/fxr_top.toml --only lock,design,bench

runs/fxr_top_placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	FXR_PLATFORM=$(PLATFORM_DIR) FXR_LANE_LEF=$(TOP_LANE_LEF) FXR_DEF=$< FXR_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

.PHONY: top-image
top-image: runs/fxr_top_placed.png

.PHONY: clean-top
clean-top:
	rm -rf $(TOP_BUILD)
