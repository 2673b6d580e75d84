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

# Outputs of the resets' scan bypass multiplexers, kept apart in synthesis
# and rebuilt as plain AND-OR in the scan stage (flow/common/reset_bypass.tcl)
LANE_RESET_NETS := lane_rst core_rst lane_rst_core
LANE_NETLIST := $(LANE_SYNTH)/fxr_lane.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LANE_SYNTH)/inputs.sha: FORCE
	@$(call stamp,$@,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk flow/common/kit.mk,$(LANE_PARAMS) $(KIT_DONT_USE) $(SYNTH_EFFORT) $(LANE_RESET_NETS))

# The netlist is replaced only when its text changes, so that a comment in
# the RTL restarts nothing after synthesis.
$(LANE_SYNTH)/synth.done: $(LANE_SYNTH)/inputs.sha
	$(call synthesize,fxr_lane,$(LANE_SYNTH)/run,$(LANE_SOURCES),$(LANE_SDC),$(LANE_PARAMS),,,$(LANE_RESET_NETS))
	@cmp -s $(LANE_SYNTH)/run/fxr_lane.v $(LANE_NETLIST) || cp $(LANE_SYNTH)/run/fxr_lane.v $(LANE_NETLIST)
	@cp $(LANE_SYNTH)/run/cells.txt $(LANE_SYNTH)/run/area.txt $(LANE_SYNTH)/
	@touch $@

$(LANE_NETLIST): $(LANE_SYNTH)/synth.done
	@test -f $@

.PHONY: lane-synth
lane-synth: $(LANE_NETLIST)
	@python3 scripts/cell_summary.py $(LANE_NETLIST) $(KIT_CELL_LEFS) | tee $(LANE_SYNTH)/summary.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own, so a
# change restarts the flow at the first stage whose inputs changed.
LANE_REPORTS := $(LANE_BUILD)/reports
LANE_LOGS    := $(LANE_BUILD)/logs
LANE_TCL     := $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/procs.tcl $(LANE_FLOW)/config.tcl $(LANE_SDC)

LANE_ENV = FLOW_DESIGN=fxr_lane FLOW_COMMON=$(FLOW_LIB) FLOW_BLOCK=$(LANE_FLOW) \
  FLOW_CONFIG=$(LANE_FLOW)/config.tcl FLOW_SDC=$(LANE_SDC) \
  FLOW_TECH_LEF='$(KIT_TECH_LEF)' FLOW_CELL_LEFS='$(KIT_CELL_LEFS)' \
  FLOW_LIBS='$(KIT_LIBS_SS)' FLOW_RC_TCL='$(KIT_RC_TCL)' FLOW_DONT_USE='$(LAYOUT_DONT_USE)' \
  FLOW_PLATFORM='$(PLATFORM_DIR)' FLOW_REPORTS=$(LANE_REPORTS) FLOW_RESET_NETS='$(LANE_RESET_NETS)' 

# $(call lane_stage,NAME,INPUT,SCRIPT)
define lane_stage
@mkdir -p $(LANE_REPORTS)
$(call layout,$(3),$(LANE_LOGS)/$(1).log,$(LANE_ENV) FLOW_IN=$(2) FLOW_OUT=$(LANE_BUILD)/$(1).odb)
endef

$(LANE_BUILD)/%.sha: FORCE
	@$(call stamp,$@,$(LANE_TCL) $(LANE_STAGE_FILES_$*),$(LAYOUT_DONT_USE))

LANE_STAGE_FILES_1_floorplan := $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/pdn.tcl

$(LANE_BUILD)/1_floorplan.odb: $(LANE_NETLIST) $(LANE_BUILD)/1_floorplan.sha
	$(call lane_stage,1_floorplan,$(LANE_NETLIST),$(LANE_FLOW)/floorplan.tcl)

.PHONY: lane-floorplan
lane-floorplan: $(LANE_BUILD)/1_floorplan.odb
	@cat $(LANE_REPORTS)/floorplan.txt

LANE_STAGE_FILES_2_scan    := $(LANE_FLOW)/scan.tcl $(FLOW_LIB)/scan_swap.tcl $(FLOW_LIB)/reset_bypass.tcl
LANE_STAGE_FILES_3_gplace  := $(LANE_FLOW)/gplace.tcl
LANE_STAGE_FILES_4_stitch  := $(LANE_FLOW)/stitch.tcl $(FLOW_LIB)/scan_stitch.tcl
LANE_STAGE_FILES_5_place   := $(LANE_FLOW)/dplace.tcl

$(LANE_BUILD)/2_scan.odb: $(LANE_BUILD)/1_floorplan.odb $(LANE_BUILD)/2_scan.sha
	$(call lane_stage,2_scan,$<,$(LANE_FLOW)/scan.tcl)

$(LANE_BUILD)/3_gplace.odb: $(LANE_BUILD)/2_scan.odb $(LANE_BUILD)/3_gplace.sha
	$(call lane_stage,3_gplace,$<,$(LANE_FLOW)/gplace.tcl)

$(LANE_BUILD)/4_stitch.odb: $(LANE_BUILD)/3_gplace.odb $(LANE_BUILD)/4_stitch.sha
	$(call lane_stage,4_stitch,$<,$(LANE_FLOW)/stitch.tcl)

$(LANE_BUILD)/5_place.odb: $(LANE_BUILD)/4_stitch.odb $(LANE_BUILD)/5_place.sha
	$(call lane_stage,5_place,$<,$(LANE_FLOW)/dplace.tcl)

$(LANE_BUILD)/5_place.def $(LANE_BUILD)/5_place.v: $(LANE_BUILD)/5_place.odb
	@test -f $@

.PHONY: lane-place
lane-place: $(LANE_BUILD)/5_place.def

# Clock trees, beyond the placement that CI checks
LANE_STAGE_FILES_6_cts := $(LANE_FLOW)/cts.tcl $(FLOW_LIB)/clock_report.tcl

$(LANE_BUILD)/6_cts.odb: $(LANE_BUILD)/5_place.odb $(LANE_BUILD)/6_cts.sha
	$(call lane_stage,6_cts,$<,$(LANE_FLOW)/cts.tcl)

$(LANE_BUILD)/6_cts.def $(LANE_BUILD)/6_cts.v: $(LANE_BUILD)/6_cts.odb
	@test -f $@

$(LANE_REPORTS)/timing_6_cts.txt: $(LANE_BUILD)/6_cts.odb $(FLOW_LIB)/timing.tcl
	$(call layout,$(FLOW_LIB)/timing.tcl,$(LANE_LOGS)/timing_6_cts.log,$(LANE_ENV) FLOW_IN=$< FLOW_CLOCKS_BUILT=1)

.PHONY: lane-cts
lane-cts: $(LANE_REPORTS)/timing_6_cts.txt
	@cat $(LANE_REPORTS)/clocks_6_cts.txt
	@sed -n '1,11p' $<

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
$(LANE_REPORTS)/timing_5_place.txt: $(LANE_BUILD)/5_place.odb $(FLOW_LIB)/timing.tcl
	$(call layout,$(FLOW_LIB)/timing.tcl,$(LANE_LOGS)/timing.log,$(LANE_ENV) FLOW_IN=$<)

.PHONY: lane-timing
lane-timing: $(LANE_REPORTS)/timing_5_place.txt
	@sed -n '1,14p' $<

# ----------------------------------------------------------------------------
# Equivalence of the placed, scan-stitched netlist with the RTL
# ----------------------------------------------------------------------------
# The scan outputs leave both designs; scan_en is held at 0 by the job.
LANE_EQ := $(LANE_BUILD)/eq

$(LANE_EQ)/in/ref.v: $(LANE_SYNTH)/inputs.sha
	@mkdir -p $(@D)
	$(call reference,fxr_lane,$@,$(LANE_SOURCES),$(LANE_PARAMS),scan_out)

$(LANE_EQ)/in/net.v: $(LANE_BUILD)/5_place.v scripts/drop_ports.py
	@mkdir -p $(@D)
	python3 scripts/drop_ports.py $< fxr_lane scan_out > $@
	rm -rf $(LANE_EQ)/in/stages && cp -r $(LANE_SYNTH)/run/stages $(LANE_EQ)/in/stages

$(LANE_EQ)/job.yaml: tools/eq_fxr_lane.yaml flow/common/kit.mk
	@mkdir -p $(@D)
	sed "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(KIT_LIBS_SS),'$(lib)')))|" $< > $@

$(LANE_EQ)/passed: $(LANE_EQ)/in/ref.v $(LANE_EQ)/in/net.v $(LANE_EQ)/job.yaml
	@rm -f $@
	$(call equivalence,$(LANE_EQ),job.yaml)
	@touch $@

.PHONY: lane-eq
lane-eq: $(LANE_EQ)/passed

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed partition
# ----------------------------------------------------------------------------
LANE_CHECK_ENV = CHECK_LEFS='$(KIT_LEFS)' CHECK_CONFIG=$(LANE_FLOW)/config.tcl \
  CHECK_PROCS=$(FLOW_LIB)/procs.tcl

.PHONY: lane-check
lane-check: $(LANE_BUILD)/5_place.def
	@$(LANE_CHECK_ENV) CHECK_DEF=$< openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl 2>&1 | tee $(LANE_REPORTS)/check_floorplan.txt \
	  | grep -E '^(PASS|FAIL)|CHECK'

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Abstract and timing views of the partition with its clock trees, one
# corner a session. Until the partition is routed they rest on estimated
# wires, and every top figure that uses them is an estimate.
LANE_VIEW_LIBS_slow    = $(KIT_LIBS_SS)
LANE_VIEW_LIBS_typical = $(KIT_LIBS_TT)
LANE_VIEW_LIBS_fast    = $(KIT_LIBS_FF)

$(LANE_BUILD)/fxr_lane_%.lib: $(LANE_BUILD)/6_cts.odb $(LANE_FLOW)/views.tcl $(LANE_SDC)
	$(call layout,$(LANE_FLOW)/views.tcl,$(LANE_LOGS)/views_$*.log,$(LANE_ENV) \
	  FLOW_LIBS='$(LANE_VIEW_LIBS_$*)' FLOW_IN=$< FLOW_CORNER=$* FLOW_VIEWS=$(LANE_BUILD) \
	  FLOW_CLOCKS_BUILT=1)

$(LANE_BUILD)/fxr_lane.lef: $(LANE_BUILD)/fxr_lane_slow.lib
	@test -f $@

.PHONY: lane-views
lane-views: $(LANE_BUILD)/fxr_lane.lef $(LANE_BUILD)/fxr_lane_typical.lib $(LANE_BUILD)/fxr_lane_fast.lib

# ----------------------------------------------------------------------------
# Early sign-off, picture and CI
# ----------------------------------------------------------------------------
.PHONY: lane-early
lane-early: $(LANE_BUILD)/5_place.def
	signoff run signoff/fxr_lane.toml --early $<

# Registers coloured by unit, from west to east: capture, FIFO entries, FIFO
# read side, hunt, lock, align and pack; other cells grey, taps blue.
LANE_IMAGE_GROUPS := u_capture=00a0a0 u_fifo.g_entry=008000 u_fifo=80c000 \
  u_reset=000000 u_data_gate=000000 u_hunt=e03030 u_lock=c000c0 \
  u_align=ff9000 u_pack=2060ff

$(LANE_REPORTS)/placed.png: $(LANE_BUILD)/5_place.def scripts/layout_image.py
	IMAGE_LEFS='$(KIT_LEFS)' IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_GROUPS='$(LANE_IMAGE_GROUPS)' \
	  klayout -zz -r scripts/layout_image.py

.PHONY: lane-image
lane-image: $(LANE_REPORTS)/placed.png

# Placement, floorplan and scan check, placed timing and equivalence: what
# CI runs on every landing, in a few minutes.
.PHONY: ci-flow
ci-flow: lane-place lane-check lane-timing lane-eq
