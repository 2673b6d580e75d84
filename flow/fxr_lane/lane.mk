# ============================================================================
# lane.mk : partition fxr_lane from synthesis to GDS and sign-off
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
	@$(call stamp,$@,$(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl tools/tools.mk flow/common/kit.mk,$(LANE_PARAMS) $(KIT_DONT_USE) $(SYNTH_EFFORT) $(LANE_RESET_NETS)$(GRADE_STAMP))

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
LANE_TCL     := $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/procs.tcl $(LANE_FLOW)/config.tcl $(LANE_SDC) \
  $(if $(FXR_OUTLINE),$(LANE_FLOW)/outline_$(FXR_OUTLINE).tcl)
# The floorplan script of the outline
LANE_FLOORPLAN_TCL := $(LANE_FLOW)/floorplan$(if $(FXR_OUTLINE),_$(FXR_OUTLINE)).tcl

LANE_ENV = FLOW_DESIGN=fxr_lane FLOW_COMMON=$(FLOW_LIB) FLOW_BLOCK=$(LANE_FLOW) \
  FLOW_CONFIG=$(LANE_FLOW)/config.tcl FLOW_SDC=$(LANE_SDC) \
  FLOW_TECH_LEF='$(KIT_TECH_LEF)' FLOW_CELL_LEFS='$(KIT_CELL_LEFS)' \
  FLOW_LIBS='$(KIT_LIBS_SS)' FLOW_RC_TCL='$(KIT_RC_TCL)' FLOW_DONT_USE='$(LAYOUT_DONT_USE)' \
  FLOW_PLATFORM='$(PLATFORM_DIR)' FLOW_REPORTS=$(LANE_REPORTS) FLOW_RESET_NETS='$(LANE_RESET_NETS)' \
  FLOW_RCX_RULES='$(KIT_RCX_RULES)' FLOW_OUTLINE='$(FXR_OUTLINE)'

# Stages from the clock trees on time the slow and the fast corner in one
# session: the common setup then reads no Liberty, and corners.tcl does.
LANE_CORNER_ENV = $(LANE_ENV) FLOW_LIBS= FLOW_DONT_USE= FLOW_LIBS_SLOW='$(KIT_LIBS_SS)' \
  FLOW_LIBS_FAST='$(KIT_LIBS_FF)' FLOW_CORNER_DONT_USE='$(LAYOUT_DONT_USE)'

# $(call lane_stage,NAME,INPUT,SCRIPT[,ENVIRONMENT])
define lane_stage
@mkdir -p $(LANE_REPORTS)
$(call layout,$(3),$(LANE_LOGS)/$(1).log,$(or $(4),$(LANE_ENV)) FLOW_IN=$(2) FLOW_OUT=$(LANE_BUILD)/$(1).odb)
endef

$(LANE_BUILD)/%.sha: FORCE
	@$(call stamp,$@,$(LANE_TCL) $(LANE_STAGE_FILES_$*),$(LAYOUT_DONT_USE)$(if $(LANE_STAGE_SETTINGS_$*), $(LANE_STAGE_SETTINGS_$*))$(GRADE_STAMP))

LANE_STAGE_FILES_1_floorplan := $(LANE_FLOORPLAN_TCL) $(LANE_FLOW)/pdn.tcl

$(LANE_BUILD)/1_floorplan.odb: $(LANE_NETLIST) $(LANE_BUILD)/1_floorplan.sha
	$(call lane_stage,1_floorplan,$(LANE_NETLIST),$(LANE_FLOORPLAN_TCL))

.PHONY: lane-floorplan
lane-floorplan: $(LANE_BUILD)/1_floorplan.odb
	@cat $(LANE_REPORTS)/floorplan.txt

LANE_STAGE_FILES_2_scan    := $(LANE_FLOW)/scan.tcl $(FLOW_LIB)/scan_swap.tcl $(FLOW_LIB)/reset_bypass.tcl \
  $(sort $(wildcard $(LANE_FLOW)/capture_*.tcl))
LANE_STAGE_FILES_3_gplace  := $(LANE_FLOW)/gplace.tcl
LANE_STAGE_FILES_4_stitch  := $(LANE_FLOW)/stitch.tcl $(FLOW_LIB)/scan_stitch.tcl
LANE_STAGE_FILES_5_place   := $(LANE_FLOW)/dplace.tcl $(FLOW_LIB)/spares.tcl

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

# Clock trees, beyond the placement that CI checks. LANE_CTS_OPTIONS, the
# layout tool's own tree options, come from tools.mk.
LANE_STAGE_FILES_6_cts    := $(LANE_FLOW)/cts.tcl $(LANE_FLOW)/corners.tcl $(LANE_FLOW)/shift_hold.tcl $(FLOW_LIB)/clock_report.tcl
LANE_STAGE_SETTINGS_6_cts  = $(LANE_CTS_OPTIONS)

$(LANE_BUILD)/6_cts.odb: $(LANE_BUILD)/5_place.odb $(LANE_BUILD)/6_cts.sha
	$(call lane_stage,6_cts,$<,$(LANE_FLOW)/cts.tcl,$(LANE_CORNER_ENV) FLOW_CTS_OPTIONS='$(LANE_CTS_OPTIONS)')

$(LANE_BUILD)/6_cts.def $(LANE_BUILD)/6_cts.v: $(LANE_BUILD)/6_cts.odb
	@test -f $@

$(LANE_REPORTS)/timing_6_cts.txt: $(LANE_BUILD)/6_cts.odb $(FLOW_LIB)/timing.tcl
	$(call layout,$(FLOW_LIB)/timing.tcl,$(LANE_LOGS)/timing_6_cts.log,$(LANE_ENV) FLOW_IN=$< FLOW_CLOCKS_BUILT=1)

LANE_CLOCK_TCL := $(LANE_FLOW)/clocks.tcl $(FLOW_LIB)/clock_report.tcl

$(LANE_REPORTS)/clocks_6_cts.txt: $(LANE_BUILD)/6_cts.odb $(LANE_CLOCK_TCL)
	$(call layout,$(LANE_FLOW)/clocks.tcl,$(LANE_LOGS)/clocks_6_cts.log,$(LANE_ENV) \
	  FLOW_IN=$< FLOW_CLOCKS_BUILT=1 FLOW_CLOCK_REPORT=$@)

.PHONY: lane-cts
lane-cts: $(LANE_REPORTS)/timing_6_cts.txt $(LANE_REPORTS)/clocks_6_cts.txt
	@cat $(LANE_REPORTS)/clocks_6_cts.txt
	@sed -n '1,11p' $<

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
# The router runs on ROUTE_THREADS, the other stages on THREADS.
ROUTE_THREADS ?= 8

LANE_STAGE_FILES_7_grt    := $(LANE_FLOW)/grt.tcl $(LANE_FLOW)/corners.tcl
LANE_STAGE_FILES_8_route  := $(LANE_FLOW)/route.tcl $(LANE_FLOW)/corners.tcl
LANE_STAGE_FILES_9_final  := $(LANE_FLOW)/finish.tcl $(LANE_FLOW)/corners.tcl

$(LANE_BUILD)/7_grt.odb: $(LANE_BUILD)/6_cts.odb $(LANE_BUILD)/7_grt.sha
	$(call lane_stage,7_grt,$<,$(LANE_FLOW)/grt.tcl,$(LANE_CORNER_ENV))

$(LANE_BUILD)/8_route.odb: override THREADS = $(ROUTE_THREADS)
$(LANE_BUILD)/8_route.odb: $(LANE_BUILD)/7_grt.odb $(LANE_BUILD)/8_route.sha
	$(call lane_stage,8_route,$<,$(LANE_FLOW)/route.tcl,$(LANE_CORNER_ENV))

$(LANE_BUILD)/9_final.odb: $(LANE_BUILD)/8_route.odb $(LANE_BUILD)/9_final.sha
	$(call lane_stage,9_final,$<,$(LANE_FLOW)/finish.tcl,$(LANE_CORNER_ENV))

$(LANE_BUILD)/9_final.def $(LANE_BUILD)/9_final.v $(LANE_BUILD)/9_final.spef: $(LANE_BUILD)/9_final.odb
	@test -f $@

.PHONY: lane-route
lane-route: $(LANE_BUILD)/9_final.def

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Repair on the routed layout and its extracted wires, routed again where
# cells changed. Its layout is the final one, which every later step reads.
LANE_STAGE_FILES_10_eco := $(LANE_FLOW)/eco.tcl $(LANE_FLOW)/corners.tcl $(LANE_FLOW)/shift_hold.tcl
LANE_FINAL := $(LANE_BUILD)/10_eco

$(LANE_BUILD)/10_eco.odb: override THREADS = $(ROUTE_THREADS)
$(LANE_BUILD)/10_eco.odb: $(LANE_BUILD)/9_final.odb $(LANE_BUILD)/10_eco.sha
	$(call lane_stage,10_eco,$<,$(LANE_FLOW)/eco.tcl,$(LANE_CORNER_ENV) FLOW_SPEF=$(LANE_BUILD)/9_final.spef)

$(LANE_FINAL).def $(LANE_FINAL).v $(LANE_FINAL).spef: $(LANE_FINAL).odb
	@test -f $@

.PHONY: lane-eco
lane-eco: $(LANE_FINAL).def

# Extracted timing of the final layout, one mode a session
$(LANE_REPORTS)/timing_final_%.txt: $(LANE_FINAL).odb $(LANE_FLOW)/report.tcl
	$(call layout,$(LANE_FLOW)/report.tcl,$(LANE_LOGS)/report_$*.log,$(LANE_CORNER_ENV) \
	  FLOW_IN=$< FLOW_SPEF=$(LANE_FINAL).spef FLOW_MODE=$*)

$(LANE_REPORTS)/clocks_final.txt: $(LANE_FINAL).odb $(LANE_CLOCK_TCL)
	$(call layout,$(LANE_FLOW)/clocks.tcl,$(LANE_LOGS)/clocks_final.log,$(LANE_ENV) \
	  FLOW_IN=$< FLOW_SPEF=$(LANE_FINAL).spef FLOW_CLOCKS_BUILT=1 FLOW_CLOCK_REPORT=$@)

.PHONY: lane-final-timing
lane-final-timing: $(LANE_REPORTS)/timing_final_func.txt $(LANE_REPORTS)/timing_final_shift.txt \
  $(LANE_REPORTS)/clocks_final.txt
	@for mode in func shift; do sed -n '1,7p' $(LANE_REPORTS)/timing_final_$$mode.txt; done
	@sed -n '1,6p' $(LANE_REPORTS)/clocks_final.txt

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout streams the final DEF and merges the kit's cell layouts. The
# technology file names its LEFs relative to the DEF's folder, so it is
# written there.
LANE_GDS     := $(LANE_BUILD)/fxr_lane.gds
LANE_KIT_GDS := $(foreach tag,$(KIT_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(LANE_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(LANE_BUILD) > $(LANE_LOGS)/klayout_tech.log 2>&1

$(LANE_GDS): $(LANE_FINAL).def $(LANE_BUILD)/klayout.lyt $(LANE_FLOW)/gds_merge.py
	GDS_TECH=$(LANE_BUILD)/klayout.lyt GDS_DEF=$< GDS_CELLS='$(LANE_KIT_GDS)' GDS_TOP=fxr_lane \
	  GDS_OUT=$@ klayout -zz -r $(LANE_FLOW)/gds_merge.py > $(LANE_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(LANE_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LANE_LOGS)/gds.log

.PHONY: lane-gds
lane-gds: $(LANE_GDS)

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
LANE_CHECK_ENV = CHECK_LEFS='$(KIT_LEFS)' CHECK_CONFIG=$(LANE_FLOW)/config.tcl FLOW_OUTLINE='$(FXR_OUTLINE)' \
  CHECK_PROCS=$(FLOW_LIB)/procs.tcl CHECK_SPARES=scripts/check_spares.tcl

.PHONY: lane-check
lane-check: $(LANE_BUILD)/5_place.def
	@$(LANE_CHECK_ENV) CHECK_DEF=$< openroad -exit -no_init -no_splash \
	  scripts/check_floorplan.tcl 2>&1 | tee $(LANE_REPORTS)/check_floorplan.txt \
	  | grep -E '^(PASS|FAIL)|CHECK'

# ----------------------------------------------------------------------------
# Views for the top and the hand-off set
# ----------------------------------------------------------------------------
# Abstract and timing views of the routed partition on its extracted
# parasitics, one corner a session.
LANE_VIEW_LIBS_slow    = $(KIT_LIBS_SS)
LANE_VIEW_LIBS_typical = $(KIT_LIBS_TT)
LANE_VIEW_LIBS_fast    = $(KIT_LIBS_FF)

$(LANE_BUILD)/fxr_lane_%.lib: $(LANE_FINAL).odb $(FLOW_LIB)/views.tcl $(LANE_SDC)
	$(call layout,$(FLOW_LIB)/views.tcl,$(LANE_LOGS)/views_$*.log,$(LANE_ENV) \
	  FLOW_LIBS='$(LANE_VIEW_LIBS_$*)' FLOW_IN=$< FLOW_SPEF=$(LANE_FINAL).spef \
	  FLOW_CORNER=$* FLOW_VIEWS=$(LANE_BUILD) FLOW_CLOCKS_BUILT=1)

$(LANE_BUILD)/fxr_lane.lef: $(LANE_BUILD)/fxr_lane_slow.lib
	@test -f $@

.PHONY: lane-views
lane-views: $(LANE_BUILD)/fxr_lane.lef $(LANE_BUILD)/fxr_lane_typical.lib $(LANE_BUILD)/fxr_lane_fast.lib

# Constraints of each mode as the final layout reads them
$(LANE_BUILD)/fxr_lane_%.sdc: $(LANE_FINAL).odb $(FLOW_LIB)/write_sdc.tcl $(LANE_SDC)
	$(call layout,$(FLOW_LIB)/write_sdc.tcl,$(LANE_LOGS)/sdc_$*.log,$(LANE_ENV) \
	  FLOW_IN=$< FLOW_SPEF=$(LANE_FINAL).spef FLOW_MODE=$* FLOW_VIEWS=$(LANE_BUILD) FLOW_CLOCKS_BUILT=1)

LANE_HANDOFF       := $(BUILD)/handoff/fxr_lane
LANE_HANDOFF_FILES := fxr_lane.gds fxr_lane.lef fxr_lane_func.sdc fxr_lane_shift.sdc

# The timing views go in with their header (handoff.mk)
.PHONY: lane-handoff
lane-handoff: $(addprefix $(LANE_BUILD)/,$(LANE_HANDOFF_FILES)) $(LANE_FINAL).v $(LANE_FINAL).spef \
  $(LANE_HANDOFF)/fxr_lane_slow.lib $(LANE_HANDOFF)/fxr_lane_typical.lib $(LANE_HANDOFF)/fxr_lane_fast.lib
	@mkdir -p $(LANE_HANDOFF)
	cp $(addprefix $(LANE_BUILD)/,$(LANE_HANDOFF_FILES)) $(LANE_HANDOFF)/
	cp $(LANE_FINAL).v $(LANE_HANDOFF)/fxr_lane.v
	cp $(LANE_FINAL).spef $(LANE_HANDOFF)/fxr_lane.spef
	cp $(LANE_REPORTS)/scan_chains.txt $(LANE_HANDOFF)/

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

# Routing layers M2 to M6 of the final layout
$(LANE_REPORTS)/routed.png: $(LANE_GDS) $(LANE_FLOW)/routed_image.py
	IMAGE_GDS=$< IMAGE_PNG=$@ IMAGE_WIDTH=1600 klayout -zz -r $(LANE_FLOW)/routed_image.py

.PHONY: lane-routed-image
lane-routed-image: $(LANE_REPORTS)/routed.png

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The partition from its sources to GDS and the hand-off set, then the whole
# sign-off in a folder of its own. Its verdict is the last line.
LANE_SIGNOFF := $(BUILD)/signoff/fxr_lane
SIGNOFF_JOBS ?= 4

.PHONY: lane-signoff
lane-signoff: lane-handoff lane-final-timing
	signoff run signoff/fxr_lane.toml -j $(SIGNOFF_JOBS) --out $(LANE_SIGNOFF)

# Placement, floorplan and scan check, placed timing and equivalence: what
# CI runs on every landing, in a few minutes.
.PHONY: ci-flow
ci-flow: lane-place lane-check lane-timing lane-eq
