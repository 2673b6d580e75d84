# ============================================================================
# signoff_1_3.mk : Release 1.3 sign-off and own checks
# ============================================================================

# The sign-off runs that the own checks read, by default those of make
# signoff; point them elsewhere to check another run of the same layouts.
ECO_CHECKS   ?= $(ECO_BUILD)/checks
ECO_LANE_RUN ?= $(BUILD)/signoff/fxr_lane_1_3
ECO_TOP_RUN  ?= $(BUILD)/signoff/fxr_top_1_3

# ----------------------------------------------------------------------------
# Own checks on the changed layouts
# ----------------------------------------------------------------------------
# The chains and their descriptions are those of 1.2, since the change
# joins no flop to a chain. The reset check simulates the patched RTL.
ECO_CHECK_VARS = CHECK_BUILD=$(ECO_CHECKS) \
  CHECK_LANE_OUT=$(ECO_LANE_RUN) CHECK_TOP_OUT=$(ECO_TOP_RUN) \
  CHECK_LANE_SYNTH=$(ECO_LANE_SYNTH) CHECK_TOP_SYNTH=$(ECO_TOP_SYNTH) \
  CHECK_LANE_LEF=$(ECO_LANE)/fxr_lane.lef CHECK_LANE_VIEW=$(ECO_LANE)/fxr_lane_CORNER.lib \
  CHECK_USED_SPARES='fxr_lane=$(ECO_LANE)/$(ECO_STAGE).spares fxr_top=$(ECO_TOP)/$(ECO_STAGE).spares' \
  CHECK_RTL_ROOT=$(ECO_SRC) CHECK_SOURCES=$(ECO_SRC) \
  CHECK_POWER_CONFIGS='signoff/fxr_lane_1_3_power.toml signoff/fxr_top_1_3_power.toml' \
  CHECK_IDLE_CONFIGS='signoff/fxr_lane_1_3_idle.toml signoff/fxr_top_1_3_idle.toml'

.PHONY: own-checks-1.3
own-checks-1.3:
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

# ----------------------------------------------------------------------------
# Floorplan check of the spare cells
# ----------------------------------------------------------------------------
# The partition's routed layout is judged on its spare cells alone, the top
# on every item of its routed check. Each level names the spares that the
# change used, which are held to be wired and are left out of the reach.
ECO_LANE_CHECK_ENV = $(LANE_CHECK_ENV) CHECK_SCOPE=spares
ECO_TOP_CHECK_ENV  = CHECK_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(ECO_LANE)/fxr_lane.lef' \
  CHECK_CONFIG=$(TOP_FLOW)/config.tcl CHECK_PROCS=$(FLOW_LIB)/procs.tcl CHECK_SPARES=scripts/check_spares.tcl

.PHONY: eco-lane-check eco-top-check
eco-lane-check: $(ECO_LANE)/$(ECO_STAGE).def
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_LANE_CHECK_ENV) CHECK_USED_SPARES=$(ECO_LANE)/$(ECO_STAGE).spares CHECK_DEF=$< \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_CHECKS)/floorplan_fxr_lane.txt | grep -E '^(PASS|FAIL)|CHECK'

eco-top-check: $(ECO_TOP)/$(ECO_STAGE).def $(ECO_LANE)/fxr_lane.lef
	@mkdir -p $(ECO_CHECKS)
	@$(ECO_TOP_CHECK_ENV) CHECK_USED_SPARES=$(ECO_TOP)/$(ECO_STAGE).spares CHECK_DEF=$< \
	  openroad -exit -no_init -no_splash $(TOP_FLOW)/check.tcl 2>&1 \
	  | tee $(ECO_CHECKS)/floorplan_fxr_top.txt | grep -E '^(PASS|FAIL)|CHECK'

# Two bad inputs that the check must refuse: the top's list with a spare
# that the layout left unused, and the partition's layout with an unused
# spare's output joined to a design net
ECO_OPEN       = $(ECO_CHECKS)/spares_open
ECO_OPEN_SPARE = spare_03_nand
ECO_OPEN_NET   = _07946_

.PHONY: eco-spares-check-open
eco-spares-check-open: $(ECO_LANE)/$(ECO_STAGE).def $(ECO_TOP)/$(ECO_STAGE).def $(ECO_LANE)/fxr_lane.lef
	@mkdir -p $(ECO_OPEN)
	@{ cat $(ECO_TOP)/$(ECO_STAGE).spares; echo $(ECO_OPEN_SPARE); } > $(ECO_OPEN)/fxr_top.spares
	@$(ECO_TOP_CHECK_ENV) CHECK_USED_SPARES=$(ECO_OPEN)/fxr_top.spares CHECK_DEF=$(ECO_TOP)/$(ECO_STAGE).def \
	  openroad -exit -no_init -no_splash $(TOP_FLOW)/check.tcl > $(ECO_OPEN)/fxr_top.txt 2>&1 \
	  && { echo "spares open: a used list naming $(ECO_OPEN_SPARE) was not refused"; exit 1; } || true
	@grep -E '^FAIL  spares/used .*$(ECO_OPEN_SPARE)/[A-Z0-9]+ tied' $(ECO_OPEN)/fxr_top.txt \
	  || { echo "spares open: the top check did not fail on $(ECO_OPEN_SPARE)"; exit 1; }
	@awk -v net='$(ECO_OPEN_NET)' '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && $$1 == "-" && $$2 == net { sub("- " net " ", "- " net " ( spare_05_nand Y ) "); found = 1 } \
	  { print } END { exit !found }' $(ECO_LANE)/$(ECO_STAGE).def > $(ECO_OPEN)/fxr_lane.def \
	  || { echo "spares open: no net $(ECO_OPEN_NET) in the partition's DEF"; exit 1; }
	@$(ECO_LANE_CHECK_ENV) CHECK_USED_SPARES=$(ECO_LANE)/$(ECO_STAGE).spares CHECK_DEF=$(ECO_OPEN)/fxr_lane.def \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(ECO_OPEN)/fxr_lane.txt 2>&1 \
	  && { echo "spares open: spare_05_nand driving $(ECO_OPEN_NET) was not refused"; exit 1; } || true
	@grep -E '^FAIL  spares/wiring .*$(ECO_OPEN_NET) leaves the cluster' $(ECO_OPEN)/fxr_lane.txt \
	  || { echo "spares open: the partition check did not fail on spare_05_nand"; exit 1; }
	@echo "spares open: both bad inputs refused as they must be"

# ----------------------------------------------------------------------------
# Sign-off of both changed levels
# ----------------------------------------------------------------------------
# As for 1.2: every step runs, and any failure fails the target. The top's
# level check reads the partition's run in its default folder.
ECO_FAILED = $(ECO_CHECKS)/signoff_failed

.PHONY: signoff-levels-1.3
signoff-levels-1.3:
	@mkdir -p $(ECO_CHECKS) && rm -f $(ECO_FAILED)
	@signoff run signoff/fxr_lane_1_3.toml -j $(THREADS) || echo fxr_lane_1_3 >> $(ECO_FAILED)
	@signoff run signoff/fxr_top_1_3.toml -j $(THREADS) || echo fxr_top_1_3 >> $(ECO_FAILED)
	@$(MAKE) --no-print-directory own-checks-1.3 || echo own-checks >> $(ECO_FAILED)
	@$(MAKE) --no-print-directory eco-lane-check || echo eco-lane-check >> $(ECO_FAILED)
	@$(MAKE) --no-print-directory eco-top-check || echo eco-top-check >> $(ECO_FAILED)
	@! test -f $(ECO_FAILED) || { echo "sign-off of Release 1.3 failed: $$(cat $(ECO_FAILED))"; exit 1; }

# Release 1.3: the 1.2 layouts rebuilt from the sources and held to their
# checksums, the metal change on both levels, then the sign-off command on
# each changed level and the project's own checks on the changed layouts
.PHONY: signoff-1.3
signoff-1.3: lane-views top-final base-check eco-layouts
	$(MAKE) --no-print-directory signoff-levels-1.3
