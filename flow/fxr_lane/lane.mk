# ============================================================================
# lane.mk : partition fxr_lane from synthesis to placed DEF
# ============================================================================

LANE_BUILD := $(BUILD)/fxr_lane
LANE_SDC   := constraints/fxr_lane.sdc
LANE_FLOW  := flow/fxr_lane
FLOW_LIB   := flow/common

# FIFO_DEPTH=N synthesizes a trial depth into its own folder; the default is
# the RTL's own value, which the top instantiates without an override.
ifeq ($(FIFO_DEPTH),)
LANE_SYNTH  := $(BUILD)/synth/fxr_lane
LANE_PARAMS :=
else
LANE_SYNTH  := $(BUILD)/synth/fxr_lane_depth$(FIFO_DEPTH)
LANE_PARAMS := FIFO_DEPTH=$(FIFO_DEPTH)
endif

LANE_SOURCES  = $(COMMON_RTL) $(LANE_RTL)
LANE_NETLIST := $(LANE_SYNTH)/fxr_lane.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_SYNTH)/inputs.sha: FORCE
	@$(call stamp,$@,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk flow/common/kit.mk,$(LANE_PARAMS) $(KIT_DONT_USE) $(SYNTH_EFFORT))

# The netlist is replaced only when its text changes, so that a comment in
# the RTL restarts nothing after synthesis.
$(LANE_SYNTH)/synth.done: $(LANE_SYNTH)/inputs.sha
	$(call synthesize,fxr_lane,$(LANE_SYNTH)/run,$(LANE_SOURCES),$(LANE_SDC),$(LANE_PARAMS),)
	@cmp -s $(LANE_SYNTH)/run/fxr_lane.v $(LANE_NETLIST) || cp $(LANE_SYNTH)/run/fxr_lane.v $(LANE_NETLIST)
	@cp $(LANE_SYNTH)/run/cells.txt $(LANE_SYNTH)/run/area.txt $(LANE_SYNTH)/
	@touch $@

$(LANE_NETLIST): $(LANE_SYNTH)/synth.done
	@test -f $@

.PHONY: lane-synth
lane-synth: $(LANE_NETLIST)
	@python3 scripts/cell_summary.py $(LANE_NETLIST) $(KIT_CELL_LEFS) | tee $(LANE_SYNTH)/summary.txt
