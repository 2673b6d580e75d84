# ============================================================================
# release_1_5.mk : Release 1.5, the 1.25 GHz grade with the 1.5 mend
# ============================================================================

# Release 1.5 is the 1.25 GHz grade of Release 1.4.1 with two defects of the
# function mended (eco/release_1_5.patch, applied after eco/release_1_3.patch):
# the deskew buffers' handling of a start taken while the output was
# stopped, and the core's read answer under a core reset. Both levels are
# laid out anew by the same flow as Release 1.4, in the same outlines, in a
# folder of their own, so Releases 1.4.1, 1.3 and 2.0 keep theirs.
G15_PATCHES := $(ECO_PATCH) eco/release_1_5.patch
G15_BUILD := $(BUILD)/release_1_5
G15_SRC   := $(G15_BUILD)/src
G15_LANE_RUN := $(BUILD)/signoff/fxr_lane_1_5
G15_TOP_RUN  := $(BUILD)/signoff/fxr_top_1_5

G15_VARS = BUILD=$(G15_BUILD) RTL_DIR=$(G15_SRC)/rtl FXR_CORE_PERIOD=$(G14_CORE_PERIOD_PS) \
  TOP_SIGNOFF_SPEF=$(G15_TOP_RUN)/parasitics/SS.spef \
  HANDOFF_RUN_fxr_lane=$(G15_LANE_RUN) HANDOFF_RUN_fxr_top=$(G15_TOP_RUN) \
  CHECK_LANE_OUT=$(G15_LANE_RUN) CHECK_TOP_OUT=$(G15_TOP_RUN) \
  TOP_EQ_NETLIST=$(G15_TOP_RUN)/layout/final.v \
  CHECK_RTL_ROOT=$(G15_SRC) CHECK_SOURCES=$(G15_SRC) \
  CHECK_POWER_CONFIGS='signoff/fxr_lane_1_5_power.toml signoff/fxr_top_1_5_power.toml' \
  CHECK_IDLE_CONFIGS='signoff/fxr_lane_1_5_idle.toml signoff/fxr_top_1_5_idle.toml'
G15_MAKE = $(MAKE) --no-print-directory $(G15_VARS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The 1.3 function with the 1.5 mend, with design files whose core_clk runs
# at 0.8 ns
$(G15_BUILD)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_BASE_SOURCES) $(G15_PATCHES) scripts/eco_sources.py,$(G15_SRC) $(G14_CORE_PERIOD_NS))

$(G15_BUILD)/sources.applied: $(G15_BUILD)/sources.sha
	python3 scripts/eco_sources.py $(addprefix --patch ,$(G15_PATCHES)) --out $(G15_SRC) \
	  --clock core_clk=$(G14_CORE_PERIOD_NS)
	@touch $@

.PHONY: sources-1.5
sources-1.5: $(G15_BUILD)/sources.applied

# The same sources at the 1.0 GHz period, for the benches at both grades
G15_SRC_1G := $(G15_BUILD)/src_1g

$(G15_BUILD)/sources_1g.sha: FORCE
	@$(call stamp,$@,$(ECO_BASE_SOURCES) $(G15_PATCHES) scripts/eco_sources.py,$(G15_SRC_1G))

$(G15_BUILD)/sources_1g.applied: $(G15_BUILD)/sources_1g.sha
	python3 scripts/eco_sources.py $(addprefix --patch ,$(G15_PATCHES)) --out $(G15_SRC_1G)
	@touch $@

.PHONY: sources-1.5-1g
sources-1.5-1g: $(G15_BUILD)/sources_1g.applied

# ----------------------------------------------------------------------------
# The new tests against the RTL that the mend changes
# ----------------------------------------------------------------------------
# The 1.5 benches run on the 1.3 RTL through sign-off's bench check: the
# runs listed here must fail there and every other run pass. The new cases
# end two runs, since the bench holds twelve at most: mapsweep sweeps a
# commit across lane 0's buffer filling with lane 0 ahead, and core_reset
# sweeps a core reset across a read's answer. The bench check on the
# mended RTL is sign-off's.
G15_BENCH_BASE = $(G15_BUILD)/bench_on_1_3
G15_NEW_TOP_RUNS := mapsweep,core_reset

.PHONY: fix-bench-base fix-bench-base-open
fix-bench-base: $(G15_BUILD)/sources.applied $(ECO_BUILD)/sources.applied
	python3 scripts/eco_bench_base.py --src $(G15_SRC) --base-rtl $(ECO_SRC)/rtl --out $(G15_BENCH_BASE) \
	  -j $(THREADS) --level signoff/fxr_top_1_5.toml=$(G15_NEW_TOP_RUNS) --report $(G15_BENCH_BASE).txt

# The comparison seen failing: the top's runs against a wrong list (idle
# expected to fail, the runs with the new cases to pass)
fix-bench-base-open: $(G15_BUILD)/sources.applied $(ECO_BUILD)/sources.applied
	@python3 scripts/eco_bench_base.py --src $(G15_SRC) --base-rtl $(ECO_SRC)/rtl --out $(G15_BENCH_BASE)_open \
	  -j $(THREADS) --level signoff/fxr_top_1_5.toml=idle --report $(G15_BENCH_BASE)_open.txt \
	  && { echo "fix-bench-base open: a wrong list was not refused"; exit 1; } || true
	@grep -q '^  BAD  mapsweep .* expected PASS' $(G15_BENCH_BASE)_open.txt \
	  && grep -q '^  BAD  core_reset .* expected PASS' $(G15_BENCH_BASE)_open.txt \
	  && grep -q '^  BAD  idle .* expected FAIL' $(G15_BENCH_BASE)_open.txt \
	  || { echo "fix-bench-base open: the comparison did not name both runs"; exit 1; }
	@echo "fix-bench-base open: the wrong list refused as it must be"

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
.PHONY: lane-place-1.5 top-place-1.5 layouts-1.5 grade-1.5
lane-place-1.5: sources-1.5
	$(G15_MAKE) lane-place lane-timing

top-place-1.5: sources-1.5
	$(G15_MAKE) top-place top-timing

# Both levels to GDS with the partition's views
layouts-1.5: sources-1.5
	$(G15_MAKE) lane-handoff lane-final-timing top-final top-gds

# Any target of the flow on the release's build: make grade-1.5 T=lane-cts
grade-1.5: sources-1.5
	$(G15_MAKE) $(T)

# ----------------------------------------------------------------------------
# Sign-off of both levels and the own checks
# ----------------------------------------------------------------------------
# Every step runs, and any failure fails the target. The top's level check
# reads the partition's run in its default folder.
G15_FAILED = $(G15_BUILD)/checks/signoff_failed

.PHONY: signoff-1.5 signoff-levels-1.5 own-checks-1.5 lane-spares-check-1.5
signoff-1.5: layouts-1.5
	@$(MAKE) --no-print-directory signoff-levels-1.5

signoff-levels-1.5:
	@mkdir -p $(G15_BUILD)/checks && rm -f $(G15_FAILED)
	@signoff run signoff/fxr_lane_1_5.toml -j $(THREADS) || echo fxr_lane_1_5 >> $(G15_FAILED)
	@signoff run signoff/fxr_top_1_5.toml -j $(THREADS) || echo fxr_top_1_5 >> $(G15_FAILED)
	@$(G15_MAKE) own-checks || echo own-checks >> $(G15_FAILED)
	@$(G15_MAKE) lane-check top-check-routed || echo floorplan-checks >> $(G15_FAILED)
	@$(MAKE) --no-print-directory lane-spares-check-1.5 || echo lane-spares-check-1.5 >> $(G15_FAILED)
	@! test -f $(G15_FAILED) || { echo "sign-off of Release 1.5 failed: $$(cat $(G15_FAILED))"; exit 1; }

own-checks-1.5:
	@$(G15_MAKE) own-checks

lane-spares-check-1.5: $(G15_BUILD)/fxr_lane/10_eco.def
	@mkdir -p $(G15_BUILD)/checks
	@$(LANE_CHECK_ENV) CHECK_SCOPE=spares CHECK_DEF=$< openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl 2>&1 | tee $(G15_BUILD)/checks/floorplan_fxr_lane.txt | grep -E '^(PASS|FAIL)|CHECK'

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
runs/fxr_top_routed_1_5.png: $(G15_BUILD)/fxr_top/10_final.def $(TOP_FLOW)/picture.py
	PICTURE_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(G15_BUILD)/fxr_lane/fxr_lane.lef' PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_MACROS='fxr_lane $(SRAM_NAME)' PICTURE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  klayout -zz -r $(TOP_FLOW)/picture.py

runs/fxr_lane_routed_1_5.png: $(G15_BUILD)/fxr_lane/fxr_lane.gds $(LANE_FLOW)/routed_image.py
	IMAGE_GDS=$< IMAGE_PNG=$@ IMAGE_WIDTH=1600 klayout -zz -r $(LANE_FLOW)/routed_image.py

.PHONY: pictures-1.5
pictures-1.5: runs/fxr_top_routed_1_5.png runs/fxr_lane_routed_1_5.png

# ----------------------------------------------------------------------------
# Hand-off set, equivalence and reports
# ----------------------------------------------------------------------------
.PHONY: handoff-1.5 handoff-readback-1.5 top-eq-1.5 equiv-points-1.5 lane-skew-report-1.5 slice-clock-1.5
handoff-1.5: sources-1.5
	$(G15_MAKE) handoff

handoff-readback-1.5: sources-1.5
	$(G15_MAKE) handoff-readback

top-eq-1.5: sources-1.5
	$(G15_MAKE) top-eq

equiv-points-1.5: top-eq-1.5
	python3 scripts/equiv_points.py --build $(BUILD) --levels fxr_lane_1_5 fxr_top_1_5 \
	  --proof $(G15_BUILD)/eq/fxr_top --proof-level fxr_top_1_5 \
	  --target "make equiv-points-1.5" --out runs/fxr_equiv_points_1_5.rst

lane-skew-report-1.5: sources-1.5
	$(G15_MAKE) lane-skew-report LANE_SKEW_REPORT=runs/fxr_lane_capture_skew_1_5.rst

slice-clock-1.5: sources-1.5
	$(G15_MAKE) slice-clock
