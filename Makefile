# ============================================================================
# Makefile : Dombay-FXR build, from RTL to GDS and sign-off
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
# RTL_DIR points synthesis at another copy of the RTL, such as the patched
# one of a later release (eco/)
RTL_DIR    ?= rtl
COMMON_RTL := $(RTL_DIR)/common/fxr_sync.v $(RTL_DIR)/common/fxr_reset_sync.v \
              $(RTL_DIR)/common/fxr_clock_gate.v
SRAM_RTL   := $(RTL_DIR)/common/fxr_sram_128x64.v
LANE_RTL    = $(sort $(wildcard $(RTL_DIR)/lane/*.v))
TOP_RTL     = $(sort $(wildcard $(RTL_DIR)/top/*.v))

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

# A speed grade's core_clk period (FXR_CORE_PERIOD, in ps) joins the
# settings of every synthesis and layout stamp; the 1.0 GHz grade leaves it
# unset and its stamps as they were.
GRADE_STAMP = $(if $(FXR_CORE_PERIOD), core_period=$(FXR_CORE_PERIOD))$(if $(FXR_OUTLINE), outline=$(FXR_OUTLINE))

# A derivative's outline (FXR_OUTLINE) names the settings file that each
# level's config.tcl reads last, flow/<level>/outline_<name>.tcl, and the
# floorplan script of that outline; unset, the specification's floorplan
# stands, with its stamps as they were.
FXR_OUTLINE ?=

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
	@echo "  make lane-synth          synthesis at the slow corner"
	@echo "  make lane-floorplan      outline, pins, strips, taps and power grid"
	@echo "  make lane-place          scan swap, placement, scan stitch, DEF"
	@echo "  make lane-timing         placed timing at the slow corner"
	@echo "  make lane-check          floorplan and scan targets of the placed design"
	@echo "  make lane-eq             equivalence of the placed netlist with the RTL"
	@echo "  make lane-early          sign-off's early checks on the placed DEF"
	@echo "  make lane-image          picture of the placed partition"
	@echo "  make lane-cts            clock trees, repair at the slow and fast corners"
	@echo "  make lane-route          global and detailed routing, filler, final DEF"
	@echo "  make lane-final-timing   extracted timing by mode and corner, clock figures"
	@echo "  make lane-gds            GDS with the kit's cells merged"
	@echo "  make lane-views          LEF abstract and Liberty views of the routed partition"
	@echo "  make lane-handoff        hand-off set in build/handoff/fxr_lane"
	@echo "  make lane-routed-image   picture of the routed partition"
	@echo "  make lane-signoff        partition from its sources to GDS, then the whole sign-off"
	@echo "  make ci-flow             placement, checks and equivalence for CI"
	@echo "Top fxr_top:"
	@echo "  make top-synth           synthesis of the top at the slow corner"
	@echo "  make top-place           floorplan, grid, scan, placement and stitch of the top"
	@echo "  make top-check           floorplan and scan targets of the placed top"
	@echo "  make top-route           clock trees, routing and ECO of the top"
	@echo "  make top-final           filler and final DEF of the top"
	@echo "  make top-gds             GDS of the top with the partitions and SRAMs merged"
	@echo "  make top-check-routed    floorplan and routing-layer check of the final top"
	@echo "  make top-views           LEF abstract, Liberty views and written SDC of the final top"
	@echo "  make top-handoff         hand-off set in build/handoff/fxr_top"
	@echo "Both levels:"
	@echo "  make signoff             Release 1.5 (1.25 GHz, mended): both levels from the 1.5 sources to GDS at 0.8 ns, sign-off and own checks"
	@echo "  make signoff-1.4         Release 1.4.1 (1.25 GHz): both levels from the 1.3 sources to GDS at 0.8 ns, sign-off and own checks"
	@echo "  make signoff-1.2         Release 1.2: both levels to GDS, the sign-off command on each, own checks"
	@echo "  make own-checks          the project's own checks on the last sign-off runs of 1.2"
	@echo "  make own-checks-open-case  the pending rule of the own checks on hand-written logs; each case gets its verdict"
	@echo "  make wait-states         wait states of a core-domain access behind another, over clock phase and crossing delay (about 3 min)"
	@echo "  make layouts-check-1.4   the grade's final DEFs against eco/release_1_4.sha1 (make signoff runs it)"
	@echo "  make layouts-check-1.4-open   the same check on a copy of the top DEF moved by one unit; passes when it fails"
	@echo "  make view-case           the view step's correction on one full adder whose sum comes through its carry"
	@echo "  make handoff-readback-raw[-1.4|-2.0]   the set read back with the views as the writer wrote them, and the table beside the corrected"
	@echo "  make view-correct-open   the correction refusing bad figures and a short report; passes when they fail"
	@echo "  make eco-bench-base      the 1.3 benches on the 1.2 RTL: new and changed tests fail, the rest pass"
	@echo "  make eco-bench-base-open the same comparison against a wrong list; passes when it fails"
	@echo "  make eco-sources         the 1.3 patch applied to a copy of the sources, build/release_1_3/src"
	@echo "  (Release 1.3's metal change on the 1.2 layouts: eco/release_1_3, run at commit 1884e19)"
	@echo "  make power-breakdown     power by level, clock domain and part from the idle power check's runs"
	@echo "  make handoff             hand-off set of both levels, port budgets for the views, reference check"
	@echo "  make handoff-readback    each Liberty view against the hand-off netlist and sign-off's slacks"
	@echo "  make lane-skew-report    per-lane capture skew report, runs/fxr_lane_capture_skew.rst"
	@echo "  make sources-1.4         the 1.3 sources with design files of the 1.25 GHz grade, build/release_1_4/src"
	@echo "  make layouts-1.4         both levels of the grade to GDS with the partition's views, build/release_1_4"
	@echo "  make grade-1.4 T=TARGET  any flow target on the grade's build, e.g. T=lane-cts"
	@echo "  make signoff-levels-1.4  sign-off of both levels of the grade, then the own checks"
	@echo "  make own-checks-1.4      the own checks on the grade's sign-off runs"
	@echo "  make sources-1.5         the 1.3 sources with the 1.5 mend at 0.8 ns, build/release_1_5/src (sources-1.5-1g at 1.0 ns)"
	@echo "  make layouts-1.5         Release 1.5: both levels to GDS with the partition's views, build/release_1_5"
	@echo "  make grade-1.5 T=TARGET  any flow target on Release 1.5's build"
	@echo "  make fix-bench-base      the 1.5 benches on the 1.3 RTL: the new runs fail, the rest pass"
	@echo "  make fix-bench-base-open the same comparison against a wrong list; passes when it fails"
	@echo "  make handoff-1.5         hand-off set of Release 1.5, with make handoff-readback-1.5"
	@echo "  make layouts-2.0         Release 2.0, the grade in the column outline: both levels to GDS, build/release_2_0"
	@echo "  make signoff-2.0         Release 2.0: layouts, sign-off of both levels and the own checks"
	@echo "  make derivative-2.0 T=TARGET  any flow target on the derivative's build, e.g. T=lane-cts"
	@echo "  make handoff-2.0         hand-off set of the derivative, with make handoff-readback-2.0"
	@echo "  make lane-check-2.0      floorplan and scan targets of the derivative's placed partition"
	@echo "  make lane-check-2.0-open the same check on a copy with lane_data[0] on the west edge; passes when it fails"
	@echo "  make slice-clock         core clock arrival at the slice output registers, SS, TT, FF"
	@echo "  make check-clock_slew-open  clock slew check against a limit below the worst pin; passes when it fails"
	@echo "  make top-eq              equivalence of the final top with the RTL, partitions and SRAMs at their pins"
	@echo "  make equiv-points        compare points that sign-off's RTL check leaves to random runs"
	@echo "  make ci                  the test command"

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------
# The partitions stay black boxes, timed by their own view once
# TOP_LANE_LIB names it; the SRAMs are timed by the kit's typical view.
TOP_SYNTH    := $(BUILD)/synth/fxr_top
TOP_SDC      ?= constraints/fxr_top.sdc
TOP_LANE_LIB ?=
TOP_SOURCES   = $(COMMON_RTL) $(SRAM_RTL) $(LANE_RTL) $(TOP_RTL)

$(TOP_SYNTH)/inputs.sha: FORCE
	@$(call stamp,$@,$(TOP_SOURCES) $(TOP_SDC) $(wildcard $(TOP_LANE_LIB)) tools/synth.tcl tools/tools.mk flow/common/kit.mk,$(KIT_DONT_USE) $(SYNTH_EFFORT)$(GRADE_STAMP))

$(TOP_SYNTH)/synth.done: $(TOP_SYNTH)/inputs.sha
	$(call synthesize,fxr_top,$(TOP_SYNTH)/run,$(TOP_SOURCES),$(TOP_SDC),,$(wildcard $(TOP_LANE_LIB)) $(SRAM_LIB),fxr_lane)
	@cmp -s $(TOP_SYNTH)/run/fxr_top.v $(TOP_SYNTH)/fxr_top.v || cp $(TOP_SYNTH)/run/fxr_top.v $(TOP_SYNTH)/fxr_top.v
	@cp $(TOP_SYNTH)/run/cells.txt $(TOP_SYNTH)/run/area.txt $(TOP_SYNTH)/
	@touch $@

$(TOP_SYNTH)/fxr_top.v: $(TOP_SYNTH)/synth.done
	@test -f $@

.PHONY: top-synth
top-synth: $(TOP_SYNTH)/fxr_top.v
	@python3 scripts/cell_summary.py $< $(KIT_CELL_LEFS) $(SRAM_LEF) | tee $(TOP_SYNTH)/summary.txt

.PHONY: clean-lane
clean-lane:
	rm -rf $(BUILD)/fxr_lane $(BUILD)/synth/fxr_lane
