# ============================================================================
# release_2_0.mk : Release 2.0, the 1.25 GHz grade in the column outline
# ============================================================================

# The derivative takes the function and clocks of Release 1.4.1 (the 1.3
# sources at a core_clk period of 0.8 ns) into another slot: a top about
# 1.7 times as tall as wide, fed from the south, with partitions that stand
# about four times as tall as wide. It is one more setting of the same flow,
# the outline FXR_OUTLINE=column, which each level's config.tcl takes from
# flow/<level>/outline_column.tcl, with the floorplan script of that
# outline; every other stage script is shared. The derivative builds in a
# folder of its own, so Releases 1.4.1 and 1.3 keep theirs.
G20_OUTLINE := column
G20_BUILD := $(BUILD)/release_2_0
G20_SRC   := $(G20_BUILD)/src
G20_LANE_RUN := $(BUILD)/signoff/fxr_lane_2_0
G20_TOP_RUN  := $(BUILD)/signoff/fxr_top_2_0

G20_VARS = BUILD=$(G20_BUILD) RTL_DIR=$(G20_SRC)/rtl FXR_CORE_PERIOD=$(G14_CORE_PERIOD_PS) \
  FXR_OUTLINE=$(G20_OUTLINE) \
  TOP_SIGNOFF_SPEF=$(G20_TOP_RUN)/parasitics/SS.spef \
  HANDOFF_RUN_fxr_lane=$(G20_LANE_RUN) HANDOFF_RUN_fxr_top=$(G20_TOP_RUN) \
  CHECK_LANE_OUT=$(G20_LANE_RUN) CHECK_TOP_OUT=$(G20_TOP_RUN) \
  TOP_EQ_NETLIST=$(G20_TOP_RUN)/layout/final.v \
  CHECK_RTL_ROOT=$(G20_SRC) CHECK_SOURCES=$(G20_SRC) \
  CHECK_POWER_CONFIGS='signoff/fxr_lane_2_0_power.toml signoff/fxr_top_2_0_power.toml' \
  CHECK_IDLE_CONFIGS='signoff/fxr_lane_2_0_idle.toml signoff/fxr_top_2_0_idle.toml'
G20_MAKE = $(MAKE) --no-print-directory $(G20_VARS)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The 1.3 function with design files whose core_clk runs at 0.8 ns, made
# as for Release 1.4 in the derivative's own folder
$(G20_BUILD)/sources.sha: FORCE
	@$(call stamp,$@,$(ECO_BASE_SOURCES) $(ECO_PATCH) scripts/eco_sources.py,$(G20_SRC) $(G14_CORE_PERIOD_NS))

$(G20_BUILD)/sources.applied: $(G20_BUILD)/sources.sha
	python3 scripts/eco_sources.py --patch $(ECO_PATCH) --out $(G20_SRC) --clock core_clk=$(G14_CORE_PERIOD_NS)
	@touch $@

.PHONY: sources-2.0
sources-2.0: $(G20_BUILD)/sources.applied

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
.PHONY: lane-place-2.0 top-place-2.0 layouts-2.0 derivative-2.0
lane-place-2.0: sources-2.0
	$(G20_MAKE) lane-place lane-timing

top-place-2.0: sources-2.0
	$(G20_MAKE) top-place top-timing

# Both levels to GDS with the partition's views
layouts-2.0: sources-2.0
	$(G20_MAKE) lane-handoff lane-final-timing top-final top-gds

# Any target of the flow on the derivative's build: make derivative-2.0 T=lane-cts
derivative-2.0: sources-2.0
	$(G20_MAKE) $(T)

# ----------------------------------------------------------------------------
# Sign-off of both levels and the own checks
# ----------------------------------------------------------------------------
# Every step runs, and any failure fails the target. The top's level check
# reads the partition's run in its default folder.
G20_FAILED = $(G20_BUILD)/checks/signoff_failed

.PHONY: signoff-2.0 signoff-levels-2.0 own-checks-2.0 lane-spares-check-2.0
signoff-2.0: layouts-2.0
	@$(MAKE) --no-print-directory signoff-levels-2.0

signoff-levels-2.0:
	@mkdir -p $(G20_BUILD)/checks && rm -f $(G20_FAILED)
	@signoff run signoff/fxr_lane_2_0.toml -j $(THREADS) || echo fxr_lane_2_0 >> $(G20_FAILED)
	@signoff run signoff/fxr_top_2_0.toml -j $(THREADS) || echo fxr_top_2_0 >> $(G20_FAILED)
	@$(G20_MAKE) own-checks || echo own-checks >> $(G20_FAILED)
	@$(G20_MAKE) lane-check top-check-routed || echo floorplan-checks >> $(G20_FAILED)
	@$(MAKE) --no-print-directory lane-spares-check-2.0 || echo lane-spares-check-2.0 >> $(G20_FAILED)
	@! test -f $(G20_FAILED) || { echo "sign-off of Release 2.0 failed: $$(cat $(G20_FAILED))"; exit 1; }

own-checks-2.0:
	@$(G20_MAKE) own-checks

lane-spares-check-2.0: $(G20_BUILD)/fxr_lane/10_eco.def
	@mkdir -p $(G20_BUILD)/checks
	@$(LANE_CHECK_ENV) FLOW_OUTLINE=$(G20_OUTLINE) CHECK_SCOPE=spares CHECK_DEF=$< openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl 2>&1 | tee $(G20_BUILD)/checks/floorplan_fxr_lane.txt | grep -E '^(PASS|FAIL)|CHECK'

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
runs/fxr_top_routed_2_0.png: $(G20_BUILD)/fxr_top/10_final.def $(TOP_FLOW)/picture.py
	PICTURE_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(G20_BUILD)/fxr_lane/fxr_lane.lef' PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_MACROS='fxr_lane $(SRAM_NAME)' PICTURE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  klayout -zz -r $(TOP_FLOW)/picture.py

runs/fxr_lane_routed_2_0.png: $(G20_BUILD)/fxr_lane/fxr_lane.gds $(LANE_FLOW)/routed_image.py
	IMAGE_GDS=$< IMAGE_PNG=$@ IMAGE_WIDTH=1600 klayout -zz -r $(LANE_FLOW)/routed_image.py

.PHONY: pictures-2.0
pictures-2.0: runs/fxr_top_routed_2_0.png runs/fxr_lane_routed_2_0.png

# ----------------------------------------------------------------------------
# Hand-off set, equivalence and reports
# ----------------------------------------------------------------------------
.PHONY: handoff-2.0 handoff-readback-2.0 handoff-readback-raw-2.0 top-eq-2.0 equiv-points-2.0 \
  lane-skew-report-2.0 slice-clock-2.0
# The set adds the per-lane capture skew report and the idle power ratio of
# the own checks (make signoff-2.0 runs them first)
G20_HANDOFF_REPORTS = $(G20_BUILD)/handoff/reports

handoff-2.0: sources-2.0
	$(G20_MAKE) handoff
	@mkdir -p $(G20_HANDOFF_REPORTS)
	$(G20_MAKE) lane-skew-report LANE_SKEW_REPORT=$(G20_HANDOFF_REPORTS)/lane_capture_skew.rst
	@grep -E '^(CHECK idle_power|  (PASS|FAIL)|  (SS|TT) )' $(G20_BUILD)/checks/idle_power.log \
	  > $(G20_HANDOFF_REPORTS)/idle_ratio.txt 2>/dev/null \
	  && grep -q '^CHECK idle_power PASS ratio_SS_pct=' $(G20_HANDOFF_REPORTS)/idle_ratio.txt \
	  || { echo "handoff-2.0: no passed idle power check in $(G20_BUILD)/checks; run make signoff-2.0 first"; exit 1; }
	@echo "handoff-2.0: lane capture skew report and idle ratio in $(G20_HANDOFF_REPORTS)"

handoff-readback-2.0: sources-2.0
	$(G20_MAKE) handoff-readback

handoff-readback-raw-2.0: sources-2.0
	$(G20_MAKE) handoff-readback-raw

top-eq-2.0: sources-2.0
	$(G20_MAKE) top-eq

equiv-points-2.0: top-eq-2.0
	python3 scripts/equiv_points.py --build $(BUILD) --levels fxr_lane_2_0 fxr_top_2_0 \
	  --proof $(G20_BUILD)/eq/fxr_top --proof-level fxr_top_2_0 \
	  --target "make equiv-points-2.0" --out runs/fxr_equiv_points_2_0.rst

lane-skew-report-2.0: sources-2.0
	$(G20_MAKE) lane-skew-report LANE_SKEW_REPORT=runs/fxr_lane_capture_skew_2_0.rst

slice-clock-2.0: sources-2.0
	$(G20_MAKE) slice-clock

# ----------------------------------------------------------------------------
# Floorplan check of the placed partition
# ----------------------------------------------------------------------------
.PHONY: lane-check-2.0 lane-check-2.0-open
lane-check-2.0: lane-place-2.0
	@$(G20_MAKE) lane-check

# The check seen refusing a derivative layout: a copy of the placed DEF
# with one lane pin moved to the middle of the west edge must fail on the
# south pins, naming that pin
G20_LANE_OPEN     = $(G20_BUILD)/fxr_lane/check_open
G20_LANE_OPEN_PIN = lane_data[0]

lane-check-2.0-open: lane-place-2.0
	@mkdir -p $(G20_LANE_OPEN)
	@awk -v pin='$(G20_LANE_OPEN_PIN)' ' \
	  /^DIEAREA/ { west = $$3; middle = int(($$4 + $$8) / 2) } \
	  /^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" { inside = ($$2 == pin) } \
	  pins && inside && /LAYER/ { half = $$(NF - 2) } \
	  pins && inside && match($$0, /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) N/) { \
	    $$0 = substr($$0, 1, RSTART - 1) "FIXED ( " west + half " " middle " ) N" substr($$0, RSTART + RLENGTH); moved++ } \
	  { print } END { exit moved != 1 }' $(G20_BUILD)/fxr_lane/5_place.def > $(G20_LANE_OPEN)/5_place.def \
	  || { echo "lane-check-2.0 open: no placed pin $(G20_LANE_OPEN_PIN)"; exit 1; }
	@! cmp -s $(G20_BUILD)/fxr_lane/5_place.def $(G20_LANE_OPEN)/5_place.def \
	  || { echo "lane-check-2.0 open: the copy was not changed"; exit 1; }
	@$(LANE_CHECK_ENV) FLOW_OUTLINE=$(G20_OUTLINE) CHECK_DEF=$(G20_LANE_OPEN)/5_place.def openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl > $(G20_LANE_OPEN)/check.txt 2>&1 \
	  && { echo "lane-check-2.0 open: a lane pin on the west edge was not refused"; exit 1; } || true
	@grep -F 'FAIL  pins_south' $(G20_LANE_OPEN)/check.txt | grep -F '$(G20_LANE_OPEN_PIN)' \
	  || { echo "lane-check-2.0 open: the check did not name $(G20_LANE_OPEN_PIN) on the south edge"; \
	       grep -E '^(PASS|FAIL)|CHECK' $(G20_LANE_OPEN)/check.txt; exit 1; }
	@echo "lane-check-2.0 open: $(G20_LANE_OPEN_PIN) on the west edge refused as it must be"

# ----------------------------------------------------------------------------
# Pin map
# ----------------------------------------------------------------------------
# Both levels' signal pins by edge with their coordinates, from the final
# DEFs; the integration notes carry the same tables
.PHONY: pin-map-2.0
pin-map-2.0: runs/fxr_pin_map_2_0.rst

runs/fxr_pin_map_2_0.rst: $(G20_BUILD)/fxr_top/10_final.def $(G20_BUILD)/fxr_lane/10_eco.def scripts/pin_map.py
	@{ echo "====================================================="; \
	   echo "Release 2.0 pin map"; \
	   echo "====================================================="; echo; \
	   echo "Written by make pin-map-2.0 (scripts/pin_map.py) from the final DEFs of"; \
	   echo "the derivative's layouts. Each row is one run of pins on one edge."; echo; \
	   echo "1. Top"; echo "======"; echo; \
	   python3 scripts/pin_map.py $(G20_BUILD)/fxr_top/10_final.def; echo; \
	   echo "2. Partition"; echo "============"; echo; \
	   python3 scripts/pin_map.py $(G20_BUILD)/fxr_lane/10_eco.def; } > $@.new
	@mv $@.new $@
	@echo "pin map written: $@"
