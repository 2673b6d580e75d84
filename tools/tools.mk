# ============================================================================
# tools.mk : commands of synthesis, layout, simulation and equivalence
# ============================================================================

SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

SYNTH_EFFORT ?= medium
SIGNOFF_DIR  ?= /opt/signoff

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,OUT_DIR,SOURCES,SDC,PARAMETERS,MACRO_LIBS,BLACKBOXES,KEEP_NETS)
define synthesize
@mkdir -p $(2)
@echo "synthesis: $(1) into $(2)"
@SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
SYNTH_PARAMS='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_KEEP_NETS='$(8)' \
SYNTH_LIBS='$(KIT_LIBS_SS)' SYNTH_LEFS='$(KIT_LEFS)' \
SYNTH_DONT_USE='$(KIT_DONT_USE)' SYNTH_THREADS='$(THREADS)' \
SYNTH_EFFORT='$(SYNTH_EFFORT)' SIGNOFF_SDC_DIR='$(SIGNOFF_DIR)' \
$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -30 $(2)/synth.log; exit 1; }
@grep -E 'FLOW-040|PROOF-001' $(2)/synth.log || true
endef

# $(call reference,TOP,OUT_FILE,SOURCES,PARAMETERS,REMOVED_PORTS)
define reference
@echo "reference: $(1) into $(2)"
@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(KIT_LIBS_SS),--lib $(lib)) \
  $(foreach p,$(4),-G $(p)) $(foreach p,$(5),--remove-port $(p)) \
  --findings $(2).findings -o $(2) $(3) > $(2).log 2>&1 \
  || { tail -30 $(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT,LOG,ENVIRONMENT): one stage in a fresh session; the
# stage's settings come from the environment words.
define layout
@echo "layout: $(1), log $(2)"
@mkdir -p $(dir $(2))
@$(3) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -40 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,WORK_DIR,JOB): the checker refuses inputs in its own
# folder and paths through links, so it runs in the real folder with the
# inputs one level below.
define equivalence
@echo "equivalence: $(1)/$(2)"
@work=$$(realpath $(1)) && cd $$work && $(EQUIV_TOOL) --config $(2) > eqcheck.log 2>&1; \
  status=$$?; grep -h 'Verdict' $$work/eqcheck.log || tail -20 $$work/eqcheck.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILE_LIST,TOP,SEED,EXTRA)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) $(4)
# one simulation thread, for runs that go side by side
SIM_SERIAL ?= --threads 1

# ----------------------------------------------------------------------------
# Layout tool options beyond OpenROAD's
# ----------------------------------------------------------------------------
# The tree builder otherwise spends skew on timing without a bound, so both
# levels bound it. The top's routed tree is evened out again on extracted
# wires (empty: the ECO stage leaves the tree as routed).
LANE_CTS_OPTIONS ?= -max_skew 40
TOP_CTS_OPTIONS  ?= -max_skew 20 $(if $(FXR_CORE_PERIOD),-buf_list {$(TOP_CLOCK_BUFFERS)})

# At 0.8 ns the tree builder picks LVT buffers for the top's core tree on
# its own, 50 ps deeper than the SLVT tree that it builds at 1.0 ns, and the
# derate on that depth adds to the top's sink skew; the 1.25 GHz grade lists
# the SLVT buffers
TOP_CLOCK_BUFFERS := $(foreach drive,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(drive)_ASAP7_75t_SL)
TOP_CLOCK_REPAIR ?= repair_clock_tree -max_skew 10 -no_timing -rounds 3

# Layer range of named nets, which the metal-only ECO stages give the nets
# they route again (followed by the range and the nets)
ECO_NET_LAYERS ?= set_net_routing -layers

# Nets of ports under case analysis are else left out of design repair at
# the top's placement, which matters for the scan enable with its fanout to
# every scan flop once a mode's case analysis is read there.
TOP_REPAIR_DESIGN_OPTIONS ?= -case_ports
