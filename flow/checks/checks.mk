# ============================================================================
# checks.mk : own sign-off checks of what sign-off leaves out
# ============================================================================

# Included ahead of the kit and level includes, so every variable here is
# expanded late, in recipes.
CHECK_BUILD   = $(BUILD)/checks
CHECK_SCRIPTS = scripts/checks
CHECK_STA    ?= sta
CHECK_TOP    := fxr_top
CHECK_BLOCK  := fxr_lane

# ----------------------------------------------------------------------------
# Final layouts
# ----------------------------------------------------------------------------
# Netlist, DEF and parasitics of each level as sign-off exports them. Point
# CHECK_LANE_OUT or CHECK_TOP_OUT elsewhere, or name single files, to check
# another layout.
CHECK_LANE_OUT     ?= $(BUILD)/signoff/fxr_lane
CHECK_TOP_OUT      ?= $(BUILD)/signoff/fxr_top
CHECK_LANE_NETLIST ?= $(CHECK_LANE_OUT)/layout/final.v
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_OUT)/layout/final.v
CHECK_LANE_DEF     ?= $(CHECK_LANE_OUT)/layout/final.def
CHECK_TOP_DEF      ?= $(CHECK_TOP_OUT)/layout/final.def
CHECK_LANE_SPEF    ?= $(CHECK_LANE_OUT)/parasitics/CORNER.spef
CHECK_TOP_SPEF     ?= $(CHECK_TOP_OUT)/parasitics/CORNER.spef
CHECK_LANE_SYNTH   ?= $(BUILD)/synth/fxr_lane/fxr_lane.v
CHECK_TOP_SYNTH    ?= $(BUILD)/synth/fxr_top/fxr_top.v

# The partition's abstract and timing views, for the top timed alone
CHECK_LANE_LEF     ?= $(TOP_LANE_LEF)
CHECK_LANE_VIEW    ?= $(BUILD)/fxr_lane/fxr_lane_CORNER.lib
CHECK_VIEW_NAME_SS := slow
CHECK_VIEW_NAME_TT := typical
CHECK_VIEW_NAME_FF := fast

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# The kit's clock gate carries a when condition on its clock arc that the
# timer reads as no edge once ENA or SE is held, which leaves the gated
# registers without a clock. The checks read copies of the sequential
# libraries without it, the same copies that sign-off times with.
CHECK_LIB_DIR = $(CHECK_BUILD)/liberty
check_seq_libs = $(filter %_SEQ_RVT_$(1)_nldm_220123.lib %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib,$(KIT_LIBS_$(1)))
check_libs = $(filter-out $(call check_seq_libs,$(1)),$(KIT_LIBS_$(1))) \
  $(addprefix $(CHECK_LIB_DIR)/,$(notdir $(call check_seq_libs,$(1)))) $(SRAM_LIB)

.PHONY: check-liberty
check-liberty:
	@mkdir -p $(CHECK_LIB_DIR)
	@for lib in $(call check_seq_libs,SS) $(call check_seq_libs,TT) $(call check_seq_libs,FF); do \
	  copy=$(CHECK_LIB_DIR)/$$(basename $$lib); \
	  [ -s $$copy ] && [ $$copy -nt $$lib ] && continue; \
	  awk '/timing_type : combinational/ { clock_arc = 1; print; next } \
	       clock_arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { clock_arc = 0; next } \
	       { clock_arc = 0; print }' $$lib > $$copy.new && mv $$copy.new $$copy || exit 1; \
	done

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------
CHECK_STA_ENV = CHECK_TOP=$(CHECK_TOP) CHECK_BLOCK=$(CHECK_BLOCK) CHECK_THREADS=$(THREADS) \
  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_BLOCK_NETLIST=$(CHECK_LANE_NETLIST) \
  CHECK_TOP_SDC=$(TOP_SDC) CHECK_BLOCK_SDC_FILE=$(LANE_SDC) \
  $(foreach figure,$(CORE_CLOCK_FIGURES),CHECK_CORE_CLOCK_LIMIT_$(figure)=$(CHECK_CORE_CLOCK_LIMIT_$(figure))) \
  $(foreach corner,SS TT FF, \
    CHECK_LIBS_$(corner)='$(call check_libs,$(corner))' \
    CHECK_TOP_SPEF_$(corner)=$(subst CORNER,$(corner),$(CHECK_TOP_SPEF)) \
    CHECK_BLOCK_SPEF_$(corner)=$(subst CORNER,$(corner),$(CHECK_LANE_SPEF)) \
    CHECK_BLOCK_VIEW_$(corner)=$(subst CORNER,$(CHECK_VIEW_NAME_$(corner)),$(CHECK_LANE_VIEW)))

# A core clock limit set as CHECK_CORE_CLOCK_LIMIT_<FIGURE>=PS on the make
# command line replaces the specification's for one run, and only if it is
# lower. The check prints every tightened limit.
CORE_CLOCK_FIGURES := INSERTION_PS SKEW_PS TOP_TO_PARTITION_PS TOP_SKEW_PS \
  PARTITION_INSERTION_PS PARTITION_SKEW_PS

# $(call check_sta,NAME): one timing check, its report in the build folder
define check_sta
@mkdir -p $(CHECK_BUILD)
@$(CHECK_STA_ENV) $(CHECK_STA) -no_splash -exit $(CHECK_SCRIPTS)/$(1).tcl 2>&1 \
  | tee $(CHECK_BUILD)/$(1).log | grep -E '^(CHECK|  FAIL|  Error|[a-z_]+: )' || true
@grep -qE '^CHECK $(1) (PASS|N/A)' $(CHECK_BUILD)/$(1).log
endef

.PHONY: check-flat_timing check-lane_capture_skew check-core_clock check-clock_slew
check-flat_timing: check-liberty
	$(call check_sta,flat_timing)

check-lane_capture_skew: check-liberty
	$(call check_sta,lane_capture_skew)

check-core_clock: check-liberty
	$(call check_sta,core_clock)

check-clock_slew: check-liberty
	$(call check_sta,clock_slew)

# The same layouts timed against copies of the constraints whose clock
# limit lies below the trees' worst pin must fail with pins over it.
CLOCK_SLEW_TIGHT ?= 30
CLOCK_SLEW_OPEN  := $(CHECK_BUILD)/clock_slew_open

.PHONY: check-clock_slew-open
check-clock_slew-open: check-liberty
	@mkdir -p $(CLOCK_SLEW_OPEN)
	@for sdc in $(TOP_SDC) $(LANE_SDC); do \
	  sed 's/^set clock_slew_limit .*/set clock_slew_limit $(CLOCK_SLEW_TIGHT)/' $$sdc > $(CLOCK_SLEW_OPEN)/$$(basename $$sdc); \
	  grep -q '^set clock_slew_limit $(CLOCK_SLEW_TIGHT)$$' $(CLOCK_SLEW_OPEN)/$$(basename $$sdc) || \
	    { echo "clock_slew open: no limit to tighten in $$sdc"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory check-clock_slew CHECK_BUILD=$(CLOCK_SLEW_OPEN) \
	  TOP_SDC=$(CLOCK_SLEW_OPEN)/$(notdir $(TOP_SDC)) LANE_SDC=$(CLOCK_SLEW_OPEN)/$(notdir $(LANE_SDC)) \
	  && { echo "clock_slew open: a limit of $(CLOCK_SLEW_TIGHT) ps was not refused"; exit 1; } || true
	@grep -qE '^CHECK clock_slew FAIL missed=pins_over worst_ps=[0-9.]+ pins_over=[1-9]' $(CLOCK_SLEW_OPEN)/clock_slew.log \
	  && echo "clock_slew open: a limit of $(CLOCK_SLEW_TIGHT) ps refused as it must be" \
	  || { echo "clock_slew open: the check did not fail on pins over $(CLOCK_SLEW_TIGHT) ps"; exit 1; }

# ----------------------------------------------------------------------------
# Lane capture skew report
# ----------------------------------------------------------------------------
# Written for hand-off from the same layouts as the checks. The script
# replaces the report only when every figure was measured.
LANE_SKEW_REPORT ?= runs/fxr_lane_capture_skew.rst

.PHONY: lane-skew-report
lane-skew-report: check-liberty
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_STA_ENV) CHECK_REPORT=$(LANE_SKEW_REPORT) $(CHECK_STA) -no_splash -exit \
	  $(CHECK_SCRIPTS)/lane_skew_report.tcl 2>&1 | tee $(CHECK_BUILD)/lane_skew_report.log \
	  | grep -E '^(REPORT|  MISSED|  Error|[a-z_]+: )' || true
	@grep -qE '^REPORT lane_skew_report WRITTEN' $(CHECK_BUILD)/lane_skew_report.log

# Core clock arrival at the slice output registers, which the OTN framer
# balances to, at SS, TT and FF
.PHONY: slice-clock
slice-clock: check-liberty
	@mkdir -p $(CHECK_BUILD)
	@$(CHECK_STA_ENV) $(CHECK_STA) -no_splash -exit $(CHECK_SCRIPTS)/slice_clock.tcl 2>&1 \
	  | tee $(CHECK_BUILD)/slice_clock.log | grep -E '^(REPORT|  [A-Z][A-Z] |  Error|[a-z_]+: )' || true
	@grep -qE '^REPORT slice_clock DONE' $(CHECK_BUILD)/slice_clock.log

# ----------------------------------------------------------------------------
# Layout files
# ----------------------------------------------------------------------------
.PHONY: check-utilization check-slvt_share
check-utilization:
	@mkdir -p $(CHECK_BUILD)
	@python3 $(CHECK_SCRIPTS)/utilization.py --lef $(KIT_LEFS) $(SRAM_LEF) $(CHECK_LANE_LEF) \
	  --level fxr_lane 59 $(CHECK_LANE_SYNTH) $(CHECK_LANE_DEF) \
	  --level fxr_top 53 $(CHECK_TOP_SYNTH) $(CHECK_TOP_DEF) | tee $(CHECK_BUILD)/utilization.log
	@grep -qE '^CHECK utilization PASS' $(CHECK_BUILD)/utilization.log

check-slvt_share:
	@mkdir -p $(CHECK_BUILD)
	@python3 $(CHECK_SCRIPTS)/slvt_share.py --level fxr_lane $(CHECK_LANE_DEF) \
	  --level fxr_top $(CHECK_TOP_DEF) | tee $(CHECK_BUILD)/slvt_share.log
	@grep -qE '^CHECK slvt_share PASS' $(CHECK_BUILD)/slvt_share.log

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------
# Sign-off's own power check, run through its power variants in
# signoff/*_power.toml and *_idle.toml, twice a corner for each level.
# The script writes its own log, and only while it holds the work folder,
# so a second check started on the same build stops without touching it.
# A later release names its own variants and its patched design files.
CHECK_POWER_CONFIGS ?= signoff/fxr_lane_power.toml signoff/fxr_top_power.toml
CHECK_IDLE_CONFIGS  ?= signoff/fxr_lane_idle.toml signoff/fxr_top_idle.toml
CHECK_SOURCES       ?= .

.PHONY: check-idle_power
check-idle_power:
	@mkdir -p $(CHECK_BUILD)
	@python3 $(CHECK_SCRIPTS)/idle_power.py --lane-def $(CHECK_LANE_DEF) --top-def $(CHECK_TOP_DEF) \
	  --power-configs $(CHECK_POWER_CONFIGS) --idle-configs $(CHECK_IDLE_CONFIGS) --sources $(CHECK_SOURCES) \
	  --threads $(THREADS) --work $(CHECK_BUILD)/idle_power --log $(CHECK_BUILD)/idle_power.log

# Power of both levels by clock domain and part, from the idle power check's
# runs (make check-idle_power first, or name its work folder)
POWER_WORK ?= $(CHECK_BUILD)/idle_power
.PHONY: power-breakdown
power-breakdown:
	@python3 scripts/power_breakdown.py --work $(POWER_WORK) --libs $(KIT_LIBS_SS) $(SRAM_LIB) \
	  --out $(CHECK_BUILD)/power_breakdown.rst > $(CHECK_BUILD)/power_breakdown.log
	@tail -n 7 $(CHECK_BUILD)/power_breakdown.rst

# ----------------------------------------------------------------------------
# Scan shift and four-state reset
# ----------------------------------------------------------------------------
# The chains as each level's stitching last described them. Partition
# chain k of u_lane<i> is top chain 4i+k, and the top's own chains follow.
CHECK_LANE_CHAINS ?= $(LANE_BUILD)/reports/scan_chains.txt
CHECK_TOP_CHAINS  ?= $(TOP_REPORTS)/scan_chains.txt
CHECK_CHAINS       = $(CHECK_BUILD)/scan_chains.txt

# Spares that a change on the layouts used, as MODULE=FILE with one list a
# level, and the tree with rtl/ and sim/ that the reset check simulates
CHECK_USED_SPARES ?=
CHECK_RTL_ROOT    ?=

.PHONY: check-scan_shift check-reset
check-scan_shift:
	@mkdir -p $(CHECK_BUILD)
	@test -f $(CHECK_LANE_CHAINS) -a -f $(CHECK_TOP_CHAINS) || { echo "no chain description"; \
	  echo "CHECK scan_shift FAIL error=unreadable" | tee $(CHECK_BUILD)/scan_shift.log; exit 1; }
	@{ echo "# scan_in     scan_out      length  clock     inversions"; \
	  for lane in 0 1 2 3; do \
	    awk -v lane=$$lane '!/^#/ && NF { match($$1, /[0-9]+/); chain = 4 * lane + substr($$1, RSTART, RLENGTH); \
	      clock = ($$4 == "lclk") ? "lclk" lane : $$4; \
	      printf "scan_in[%d]  scan_out[%d]  %6d  %-9s %6d\n", chain, chain, $$3, clock, $$5 }' $(CHECK_LANE_CHAINS); \
	  done; grep -v '^#' $(CHECK_TOP_CHAINS); } > $(CHECK_CHAINS)
	@python3 scripts/scan_shift.py --top fxr_top --chains $(CHECK_CHAINS) \
	  --netlist $(CHECK_TOP_NETLIST) --netlist $(CHECK_LANE_NETLIST) \
	  $(addprefix --used-spares ,$(CHECK_USED_SPARES)) \
	  --model sim/fakeregfile_128x64.v --work $(CHECK_BUILD)/scan_shift > $(CHECK_BUILD)/scan_shift.raw 2>&1; \
	  status=$$?; grep '^used spare flop' $(CHECK_BUILD)/scan_shift.raw; tail -3 $(CHECK_BUILD)/scan_shift.raw; \
	  if [ $$status -eq 0 ] && grep -q 'SCAN SHIFT PASS' $(CHECK_BUILD)/scan_shift.raw; then verdict=PASS; \
	  elif grep -qE '^[0-9]+ of [0-9]+ chains shift as described' $(CHECK_BUILD)/scan_shift.raw && \
	       grep -q 'SCAN SHIFT FAIL' $(CHECK_BUILD)/scan_shift.raw; then verdict="FAIL missed=chains"; \
	  else verdict="FAIL error=no_chain_verdict"; fi; \
	  echo "CHECK scan_shift $$verdict chains=$$(grep -vc '^#' $(CHECK_CHAINS))" | tee $(CHECK_BUILD)/scan_shift.log; \
	  [ "$$verdict" = PASS ]

check-reset:
	@mkdir -p $(CHECK_BUILD)
	@RESET_CHECK_DIR=$(abspath $(CHECK_BUILD))/reset_check scripts/reset_check.sh $(CHECK_RTL_ROOT) > $(CHECK_BUILD)/reset.raw 2>&1; \
	  status=$$?; tail -3 $(CHECK_BUILD)/reset.raw; \
	  if [ $$status -eq 0 ]; then verdict=PASS; \
	  elif grep -qE 'gave no verdict|no file matches' $(CHECK_BUILD)/reset.raw; then verdict="FAIL error=no_run_verdict"; \
	  elif grep -q '^RESET CHECK FAIL fxr_' $(CHECK_BUILD)/reset.raw; then verdict="FAIL missed=runs"; \
	  else verdict="FAIL error=no_run_verdict"; fi; \
	  echo "CHECK reset $$verdict runs=$$(grep -c '^RESET CHECK PASS fxr_' $(CHECK_BUILD)/reset.raw)" | tee $(CHECK_BUILD)/reset.log; \
	  [ "$$verdict" = PASS ]

# ----------------------------------------------------------------------------
# All own checks, and sign-off with them
# ----------------------------------------------------------------------------
OWN_CHECKS := utilization slvt_share clock_slew flat_timing lane_capture_skew core_clock \
  idle_power scan_shift reset

# Every check runs even after one fails; the summary lists each verdict. A
# failed check names the figures that missed its limits, and it is open, not
# failing the target, only when each of them has its own row CHECK.FIGURE in
# the pending list. A bare CHECK row covers nothing and fails the check, and
# so does a failure with an error or with no missed figure. The key holds no
# colon, which sign-off would read as one of its own checks.
CHECK_PENDING ?= signoff/pending
OWN_OPEN       = python3 $(CHECK_SCRIPTS)/own_open.py

.PHONY: own-checks
own-checks:
	@rm -f $(foreach check,$(OWN_CHECKS),$(CHECK_BUILD)/$(check).log $(CHECK_BUILD)/$(check).judged)
	@mkdir -p $(CHECK_BUILD); failed=""; open=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory check-$$check; status=$$?; \
	  $(OWN_OPEN) $$check --log $(CHECK_BUILD)/$$check.log --pending $(CHECK_PENDING) --status $$status \
	    > $(CHECK_BUILD)/$$check.judged; \
	  case $$? in \
	    0) ;; \
	    3) open="$$open $$check" ;; \
	    *) failed="$$failed $$check" ;; \
	  esac; \
	  cat $(CHECK_BUILD)/$$check.judged; \
	done; \
	echo "== summary"; \
	for check in $(OWN_CHECKS); do \
	  grep -h "^CHECK $$check " $(CHECK_BUILD)/$$check.log 2>/dev/null || echo "CHECK $$check FAIL error=no_verdict"; \
	done; \
	cat $(foreach check,$(OWN_CHECKS),$(CHECK_BUILD)/$(check).judged); \
	if [ -n "$$open" ]; then echo "own checks open, listed in $(CHECK_PENDING):$$open"; fi; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The pending rule on made-up core_clock and idle_power logs and pending
# lists, each case with the verdict it must get: a second missed figure
# without a row fails, one missed figure under its row is open, figure
# names in capitals are read, and unreadable input fails.
OWN_OPEN_CASES := flow/checks/own_open_cases

.PHONY: own-checks-open-case
own-checks-open-case:
	@grep -v '^#' $(OWN_OPEN_CASES)/cases.txt | { failed=0; cases=0; \
	while read check log pending status expected words; do \
	  cases=$$((cases + 1)); \
	  output=$$($(OWN_OPEN) $$check --log $(OWN_OPEN_CASES)/$$log --pending $(OWN_OPEN_CASES)/$$pending \
	    --status $$status); code=$$?; \
	  line=$$(printf '%s\n' "$$output" | grep '^OWN '); \
	  echo "$$log, $$pending, exit $$status: $$line"; \
	  case "$$expected $$code $$line" in \
	    "PASS 0 OWN $$check PASS: "*"$$words"* | "OPEN 3 OWN $$check OPEN: "*"$$words"* | \
	    "FAIL 1 OWN $$check FAIL: "*"$$words"*) ;; \
	    *) echo "  expected $$expected with '$$words', got exit $$code"; failed=$$((failed + 1)) ;; \
	  esac; \
	done; \
	[ $$cases -gt 0 ] || { echo "own-checks-open-case: no case in $(OWN_OPEN_CASES)/cases.txt"; exit 1; }; \
	[ $$failed -eq 0 ] || { echo "own-checks-open-case: $$failed of $$cases cases got another verdict"; exit 1; }; \
	echo "own-checks-open-case: all $$cases cases got their verdicts"; }

# Sign-off of both levels on their final layouts, then the own checks. The
# layouts come first; every step runs, and any failure fails the target.
# Only the line that calls make again holds $(MAKE), because make -n runs
# such a line, and a sign-off run empties its folder first.
CHECK_FAILED = $(CHECK_BUILD)/signoff_failed

.PHONY: signoff-levels
signoff-levels:
	@mkdir -p $(CHECK_BUILD) && rm -f $(CHECK_FAILED)
	@signoff run signoff/fxr_lane.toml -j $(THREADS) || echo fxr_lane >> $(CHECK_FAILED)
	@signoff run signoff/fxr_top.toml -j $(THREADS) || echo fxr_top >> $(CHECK_FAILED)
	@$(MAKE) --no-print-directory own-checks || echo own-checks >> $(CHECK_FAILED)
	@! test -f $(CHECK_FAILED) || { echo "sign-off failed: $$(cat $(CHECK_FAILED))"; exit 1; }
