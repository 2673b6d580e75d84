# ============================================================================
# wait_states.mk : wait states of the register handshake over clock phase and
# crossing delay (an analysis behind the interface document's figures)
# ============================================================================

# The register block of Release 1.5 with delayed synchronizer inputs
# (tb/analysis), two reads per pair at every phase step of 1 ps, every gap
# of 0 to 3 idle cycles, both core periods, delay sums up to two core
# periods and rise and fall perturbations of 3 and 20 ps. About 1,400 runs;
# some 4 minutes at twelve jobs.
WAIT_STATES_DIR  := $(BUILD)/analysis/wait_states
WAIT_STATES_JOBS ?= 12
WAIT_STATES_FILES = $(G15_SRC_1G)/rtl/common/fxr_reset_sync.v \
  $(G15_SRC_1G)/rtl/common/fxr_clock_gate.v $(G15_SRC_1G)/rtl/top/fxr_regs.v \
  $(G15_SRC_1G)/rtl/top/fxr_expand.v sim/ICGx1_ASAP7_75t_R.v \
  tb/analysis/fxr_sync_delayed.sv tb/analysis/fxr_wait_states_tb.sv

.PHONY: wait-states
wait-states: sources-1.5-1g
	@mkdir -p $(WAIT_STATES_DIR)
	@printf '%s\n' $(abspath $(WAIT_STATES_FILES)) > $(WAIT_STATES_DIR)/files.f
	python3 scripts/wait_states.py --out $(WAIT_STATES_DIR)/runs --jobs $(WAIT_STATES_JOBS) \
	  --sim '$(call simulate,$(abspath $(WAIT_STATES_DIR))/files.f,fxr_wait_states_tb,1,$(SIM_SERIAL))' \
	  $(WAIT_STATES_ARGS)
	@cp $(WAIT_STATES_DIR)/runs/report.txt $(WAIT_STATES_DIR)/report.txt
