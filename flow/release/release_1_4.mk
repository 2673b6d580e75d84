# ============================================================================
# release_1_4.mk : Release 1.4, the 1.25 GHz grade of the Release 1.3 function
# ============================================================================

# Both levels are laid out anew from the 1.3 sources by the same flow as
# every release. The grade is one setting, the functional core_clk period,
# given here once for both levels: the constraints derive every core budget
# and bound from it, the design files of the grade carry it for the benches,
# and the sign-off configurations signoff/fxr_*_1_4.toml name it in their
# modes. The grade builds in a folder of its own, so the 1.0 GHz releases
# keep theirs.
G14_CORE_PERIOD_PS := 800
G14_CORE_PERIOD_NS := 0.8
G14_BUILD := $(BUILD)/release_1_4
G14_SRC   := $(G14_BUILD)/src
G14_LANE_RUN := $(BUILD)/signoff/fxr_lane_1_4
G14_TOP_RUN  := $(BUILD)/signoff/fxr_top_1_4

# The flow on the grade's build: synthesis, layout, views, checks and
# hand-off read their sources, constraints' period and sign-off runs here
G14_VARS = BUILD=$(G14_BUILD) RTL_DIR=$(G14_SRC)/rtl FXR_CORE_PERIOD=$(G14_CORE_PERIOD_PS) \
  TOP_SIGNOFF_SPEF=$(G14_TOP_RUN)/parasitics/SS.spef \
  HANDOFF_RUN_fxr_lane=$(G14_LANE_RUN) HANDOFF_RUN_fxr_top=$(G14_TOP_RUN) \
  CHECK_LANE_OUT=$(G14_LANE_RUN) CHECK_TOP_OUT=$(G14_TOP_RUN) \
  TOP_EQ_NETLIST=$(G14_TOP_RUN)/layout/final.v \
  CHECK_RTL_ROOT=$(G14_SRC) CHECK_SOURCES=$(G14_SRC) \
  CHECK_POWER_CONFIGS='signoff/fxr_lane_1_4_power.toml signoff/fxr_top_1_4_power.toml' \
  CHECK_IDLE_CONFIGS='signoff/fxr_lane_1_4_idle.toml signoff/fxr_top_1_4_idle.toml'
G14_MAKE = $(MAKE) --no-print-directory $(G14_VARS)

# A period given on the command line reaches every stage's constraints
ifneq ($(FXR_CORE_PERIOD),)
export FXR_CORE_PERIOD
endif

# ----------------------------------------------------------------------------
# Sources of the grade
# ----------------------------------------------------------------------------
# The 1.3 function (the tree with the 1.3 patch applied), with design files
# whose core_clk runs at the grade's period, so that every bench run of
# sign-off runs at 0.8 ns
$(G14_BUILD)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_BASE_SOURCES) $(ECO_PATCH) scripts/eco_sources.py,$(G14_SRC) $(G14_CORE_PERIOD_NS))

$(G14_BUILD)/sources.applied: $(G14_BUILD)/sources.sha
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(G14_SRC) --clock core_clk=$(G14_CORE_PERIOD_NS)
	@touch $@

.PHONY: sources-1.4
sources-1.4: $(G14_BUILD)/sources.applied

# ----------------------------------------------------------------------------
# Layouts of the grade
# ----------------------------------------------------------------------------
.PHONY: lane-place-1.4 top-place-1.4 layouts-1.4
lane-place-1.4: sources-1.4
	$(G14_MAKE) lane-place lane-timing

top-place-1.4: sources-1.4
	$(G14_MAKE) top-place top-timing

# Both levels to GDS with the partition's views, as make signoff-1.2 builds
# them for the 1.0 GHz grade
layouts-1.4: sources-1.4
	$(G14_MAKE) lane-handoff lane-final-timing top-final top-gds

# The final DEFs of Release 1.4 from a clean build at eight threads
# (eco/release_1_4.sha1): Release 1.4.1 changes the views of the hand-off
# set, not the layouts, and make signoff refuses layouts that differ.
G14_SUMS := eco/release_1_4.sha1

$(G14_BUILD)/layouts.checked: $(G14_BUILD)/fxr_lane/10_eco.def $(G14_BUILD)/fxr_top/10_final.def $(G14_SUMS)
	@sed 's|  build/|  $(BUILD)/|' $(G14_SUMS) | sha1sum --check --strict \
	  || { echo "layouts-check-1.4: the layouts are not those of Release 1.4"; exit 1; }
	@touch $@

.PHONY: layouts-check-1.4 layouts-check-1.4-open
layouts-check-1.4: $(G14_BUILD)/layouts.checked

# The check seen refusing a changed layout: a copy of the top's final DEF
# with its first placed item moved by one database unit
G14_SUMS_OPEN = $(G14_BUILD)/layouts_open

layouts-check-1.4-open: $(G14_BUILD)/layouts.checked
	@mkdir -p $(G14_SUMS_OPEN)
	@awk '!moved && match($$0, /PLACED \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 10); \
	  $$0 = substr($$0, 1, RSTART + 8) (x + 1) " " substr($$0, RSTART + RLENGTH); moved = 1 } \
	  { print } END { exit !moved }' $(G14_BUILD)/fxr_top/10_final.def > $(G14_SUMS_OPEN)/10_final.def \
	  || { echo "layouts-check-1.4 open: no placed item"; exit 1; }
	@! cmp -s $(G14_BUILD)/fxr_top/10_final.def $(G14_SUMS_OPEN)/10_final.def \
	  || { echo "layouts-check-1.4 open: the copy was not changed"; exit 1; }
	@sed -e 's|  build/release_1_4/fxr_top/10_final.def|  $(G14_SUMS_OPEN)/10_final.def|' -e 's|  build/|  $(BUILD)/|' \
	  $(G14_SUMS) > $(G14_SUMS_OPEN)/sums.sha1
	@grep -q '$(G14_SUMS_OPEN)/10_final.def' $(G14_SUMS_OPEN)/sums.sha1 \
	  || { echo "layouts-check-1.4 open: no top entry in $(G14_SUMS)"; exit 1; }
	@sha1sum --check --strict $(G14_SUMS_OPEN)/sums.sha1 > $(G14_SUMS_OPEN)/check.txt 2>&1 \
	  && { echo "layouts-check-1.4 open: a changed DEF was not refused"; exit 1; } || true
	@grep -q '10_final.def: FAILED' $(G14_SUMS_OPEN)/check.txt \
	  || { echo "layouts-check-1.4 open: the check did not name the changed DEF"; cat $(G14_SUMS_OPEN)/check.txt; exit 1; }
	@echo "layouts-check-1.4 open: the changed top DEF refused as it must be"

# Any target of the flow on the grade's build: make grade-1.4 T='lane-cts'
.PHONY: grade-1.4
grade-1.4: sources-1.4
	$(G14_MAKE) $(T)

# ----------------------------------------------------------------------------
# Sign-off of both levels and the own checks
# ----------------------------------------------------------------------------
# As for the other releases: every step runs, and any failure fails the
# target. The top's level check reads the partition's run in its default
# folder.
G14_FAILED = $(G14_BUILD)/checks/signoff_failed

.PHONY: signoff-levels-1.4 own-checks-1.4
signoff-levels-1.4:
	@mkdir -p $(G14_BUILD)/checks && rm -f $(G14_FAILED)
	@signoff run signoff/fxr_lane_1_4.toml -j $(THREADS) || echo fxr_lane_1_4 >> $(G14_FAILED)
	@signoff run signoff/fxr_top_1_4.toml -j $(THREADS) || echo fxr_top_1_4 >> $(G14_FAILED)
	@$(G14_MAKE) own-checks || echo own-checks >> $(G14_FAILED)
	@$(G14_MAKE) lane-check top-check-routed || echo floorplan-checks >> $(G14_FAILED)
	@$(MAKE) --no-print-directory lane-spares-check-1.4 || echo lane-spares-check-1.4 >> $(G14_FAILED)
	@! test -f $(G14_FAILED) || { echo "sign-off of Release 1.4 failed: $$(cat $(G14_FAILED))"; exit 1; }

own-checks-1.4:
	@$(G14_MAKE) own-checks

# The routed partition's spare cells: count, wiring and reach after the
# tree, repair and fill (the placed check, lane-check, judges the rest of
# its floorplan)
.PHONY: lane-spares-check-1.4
lane-spares-check-1.4: $(G14_BUILD)/fxr_lane/10_eco.def
	@mkdir -p $(G14_BUILD)/checks
	@$(LANE_CHECK_ENV) CHECK_SCOPE=spares CHECK_DEF=$< openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl 2>&1 | tee $(G14_BUILD)/checks/floorplan_fxr_lane.txt | grep -E '^(PASS|FAIL)|CHECK'

# ----------------------------------------------------------------------------
# Pictures of the grade's routed levels
# ----------------------------------------------------------------------------
runs/fxr_top_routed_1_4.png: $(G14_BUILD)/fxr_top/10_final.def $(TOP_FLOW)/picture.py
	PICTURE_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(G14_BUILD)/fxr_lane/fxr_lane.lef' PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_MACROS='fxr_lane $(SRAM_NAME)' PICTURE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  klayout -zz -r $(TOP_FLOW)/picture.py

runs/fxr_lane_routed_1_4.png: $(G14_BUILD)/fxr_lane/fxr_lane.gds $(LANE_FLOW)/routed_image.py
	IMAGE_GDS=$< IMAGE_PNG=$@ IMAGE_WIDTH=1600 klayout -zz -r $(LANE_FLOW)/routed_image.py

.PHONY: pictures-1.4
pictures-1.4: runs/fxr_top_routed_1_4.png runs/fxr_lane_routed_1_4.png

# ----------------------------------------------------------------------------
# Hand-off set, equivalence and reports of the grade
# ----------------------------------------------------------------------------
# The set carries the views of both modes and three corners, the written
# constraints at 0.8 ns and sign-off's parasitics of the grade's runs
.PHONY: handoff-1.4 handoff-readback-1.4 top-eq-1.4 equiv-points-1.4 lane-skew-report-1.4 slice-clock-1.4
handoff-1.4: sources-1.4
	$(G14_MAKE) handoff

handoff-readback-1.4: sources-1.4
	$(G14_MAKE) handoff-readback

# The grade's views as the writer wrote them, read back beside the
# corrected ones (after make handoff-1.4 handoff-readback-1.4)
.PHONY: handoff-readback-raw-1.4
handoff-readback-raw-1.4: sources-1.4
	$(G14_MAKE) handoff-readback-raw

# The grade's final top against the 1.3 RTL, partitions and SRAMs at their
# pins, and the compare points that sign-off's rtl check leaves to random
# runs, with that proof
top-eq-1.4: sources-1.4
	$(G14_MAKE) top-eq

equiv-points-1.4: top-eq-1.4
	python3 scripts/equiv_points.py --build $(BUILD) --levels fxr_lane_1_4 fxr_top_1_4 \
	  --proof $(G14_BUILD)/eq/fxr_top --proof-level fxr_top_1_4 \
	  --target "make equiv-points-1.4" --out runs/fxr_equiv_points_1_4.rst

lane-skew-report-1.4: sources-1.4
	$(G14_MAKE) lane-skew-report LANE_SKEW_REPORT=runs/fxr_lane_capture_skew_1_4.rst

slice-clock-1.4: sources-1.4
	$(G14_MAKE) slice-clock
