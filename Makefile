# ============================================================================
# Makefile : Dombay-FXR build, from RTL to placed layout
# ============================================================================

SHELL       := /bin/bash
comma       := ,
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
THREADS   ?= 4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
COMMON_RTL := rtl/common/fxr_sync.v rtl/common/fxr_reset_sync.v \
              rtl/common/fxr_clock_gate.v
SRAM_RTL   := rtl/common/fxr_sram_128x64.v
LANE_RTL    = $(sort $(wildcard rtl/lane/*.v))
TOP_RTL     = $(sort $(wildcard rtl/top/*.v))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# restarts on a change of content and not on a touched file.
# $(call stamp,FILE,INPUT_FILES,SETTINGS)
define stamp
mkdir -p $(dir $(1))
{ cat $(2) /dev/null; echo '$(3)'; } | sha1sum > $(1).new
cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk
include $(sort $(wildcard flow/*/*.mk))

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------
.PHONY: help
help:
	@echo "Partition fxr_lane:"
	@echo "  make lane-synth      synthesis at the slow corner"
	@echo "  make lane-floorplan  outline, pins, strips, taps and power grid"
	@echo "  make lane-place      scan swap, placement, scan stitch, DEF"
	@echo "  make lane-timing     placed timing at the slow corner"
	@echo "  make lane-check      floorplan and scan targets of the placed design"
	@echo "  make lane-eq         equivalence of the placed netlist with the RTL"
	@echo "  make lane-early      sign-off's early checks on the placed DEF"
	@echo "  make lane-image      picture of the placed partition"
	@echo "  make ci-flow         placement, checks and equivalence for CI"
	@echo "Top fxr_top:"
	@echo "  make top-synth       synthesis of the top at the slow corner"

.PHONY: clean-lane
clean-lane:
	rm -rf $(BUILD)/fxr_lane $(BUILD)/synth/fxr_lane
