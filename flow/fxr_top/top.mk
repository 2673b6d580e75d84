# ============================================================================
# top.mk : top level fxr_top from netlist to placed DEF
# ============================================================================

TOP_BUILD   := $(BUILD)/fxr_top
TOP_FLOW    := flow/fxr_top
TOP_SDC     := constraints/fxr_top.sdc
TOP_NETLIST ?= $(BUILD)/synth/fxr_top/fxr_top.v
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS    := $(TOP_BUILD)/logs

# The partition's abstract and its slow-corner timing view
TOP_LANE_LEF ?= $(BUILD)/fxr_lane/fxr_lane.lef
TOP_LANE_LIB ?= $(BUILD)/fxr_lane/fxr_lane_slow.lib

TOP_TCL := $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/procs.tcl $(TOP_FLOW)/config.tcl $(TOP_SDC) \
  $(if $(FXR_OUTLINE),$(TOP_FLOW)/outline_$(FXR_OUTLINE).tcl)
# The floorplan script of the outline
TOP_FLOORPLAN_TCL := $(TOP_FLOW)/floorplan$(if $(FXR_OUTLINE),_$(FXR_OUTLINE)).tcl

TOP_ENV = FLOW_DESIGN=fxr_top FLOW_COMMON=$(FLOW_LIB) FLOW_BLOCK=$(TOP_FLOW) \
  FLOW_CONFIG=$(TOP_FLOW)/config.tcl FLOW_SDC=$(TOP_SDC) \
  FLOW_TECH_LEF='$(KIT_TECH_LEF)' FLOW_CELL_LEFS='$(KIT_CELL_LEFS) $(SRAM_LEF) $(TOP_LANE_LEF)' \
  FLOW_LIBS='$(KIT_LIBS_SS) $(SRAM_LIB) $(TOP_LANE_LIB)' FLOW_RC_TCL='$(KIT_RC_TCL)' FLOW_DONT_USE='$(LAYOUT_DONT_USE)' \
  FLOW_PLATFORM='$(PLATFORM_DIR)' FLOW_REPORTS=$(TOP_REPORTS) \
  FLOW_REPAIR_DESIGN_OPTIONS='$(TOP_REPAIR_DESIGN_OPTIONS)' FLOW_OUTLINE='$(FXR_OUTLINE)'

# TOP_REPAIR_DESIGN_OPTIONS, the layout tool's own options of design repair
# at placement, come from tools.mk

# $(call top_stage,NAME,INPUT,SCRIPT)
define top_stage
@mkdir -p $(TOP_REPORTS)
$(call layout,$(3),$(TOP_LOGS)/$(1).log,$(TOP_ENV) FLOW_IN=$(2) FLOW_OUT=$(TOP_BUILD)/$(1).odb)
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and saves its own, so a
# change restarts the flow at the first stage whose inputs changed.
$(TOP_BUILD)/%.sha: FORCE
	@$(call stamp,$@,$(TOP_TCL) $(TOP_STAGE_FILES_$*),$(TOP_STAGE_SETTINGS_$*) $(LAYOUT_DONT_USE)$(GRADE_STAMP))

TOP_STAGE_FILES_1_floorplan    = $(TOP_FLOORPLAN_TCL) $(TOP_FLOW)/power.tcl $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB)
TOP_STAGE_FILES_2_scan         = $(TOP_FLOW)/scan.tcl $(FLOW_LIB)/scan_swap.tcl
TOP_STAGE_FILES_3_gplace       = $(TOP_FLOW)/gplace.tcl
TOP_STAGE_FILES_4_stitch       = $(TOP_FLOW)/stitch.tcl $(FLOW_LIB)/scan_stitch.tcl
TOP_STAGE_FILES_5_place        = $(TOP_FLOW)/dplace.tcl $(FLOW_LIB)/spares.tcl
TOP_STAGE_SETTINGS_1_floorplan = $(PLATFORM_DIR)
TOP_STAGE_SETTINGS_5_place     = $(TOP_REPAIR_DESIGN_OPTIONS)

$(TOP_BUILD)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_BUILD)/1_floorplan.sha
	$(call top_stage,1_floorplan,$(TOP_NETLIST),$(TOP_FLOORPLAN_TCL))

$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/1_floorplan.odb $(TOP_BUILD)/2_scan.sha
	$(call top_stage,2_scan,$<,$(TOP_FLOW)/scan.tcl)

$(TOP_BUILD)/3_gplace.odb: $(TOP_BUILD)/2_scan.odb $(TOP_BUILD)/3_gplace.sha
	$(call top_stage,3_gplace,$<,$(TOP_FLOW)/gplace.tcl)

$(TOP_BUILD)/4_stitch.odb: $(TOP_BUILD)/3_gplace.odb $(TOP_BUILD)/4_stitch.sha
	$(call top_stage,4_stitch,$<,$(TOP_FLOW)/stitch.tcl)

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/4_stitch.odb $(TOP_BUILD)/5_place.sha
	$(call top_stage,5_place,$<,$(TOP_FLOW)/dplace.tcl)

$(TOP_BUILD)/5_place.def $(TOP_BUILD)/5_place.v: $(TOP_BUILD)/5_place.odb
	@test -f $@

.PHONY: top-floorplan top-place
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
	@cat $(TOP_REPORTS)/floorplan.txt

top-place: $(TOP_BUILD)/5_place.def

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
# These stages time hold at the fast corner as well, with the partition's
# fast view, and extracted stages read the kit's extraction rules.
TOP_LANE_FAST_LIB ?= $(BUILD)/fxr_lane/fxr_lane_fast.lib

TOP_BACK_ENV = $(TOP_ENV) FLOW_FAST_LIBS='$(KIT_LIBS_FF) $(SRAM_LIB) $(TOP_LANE_FAST_LIB)' \
  FLOW_RCX_RULES=$(KIT_RCX_RULES) FLOW_CTS_OPTIONS='$(TOP_CTS_OPTIONS)' \
  FLOW_CLOCK_REPAIR='$(TOP_CLOCK_REPAIR)'

# TOP_CTS_OPTIONS and TOP_CLOCK_REPAIR, the layout tool's own tree options
# and routed-tree command, come from tools.mk

TOP_BACK_TCL := $(TOP_FLOW)/backend.tcl

# $(call top_back_stage,NAME,INPUT,SCRIPT)
define top_back_stage
@mkdir -p $(TOP_REPORTS)
$(call layout,$(3),$(TOP_LOGS)/$(1).log,$(TOP_BACK_ENV) FLOW_IN=$(2) FLOW_OUT=$(TOP_BUILD)/$(1).odb)
endef

TOP_STAGE_FILES_6_cts      = $(TOP_FLOW)/cts.tcl $(TOP_BACK_TCL) $(TOP_LANE_FAST_LIB)
TOP_STAGE_FILES_7_grt      = $(TOP_FLOW)/grt.tcl $(TOP_BACK_TCL)
TOP_STAGE_FILES_8_route    = $(TOP_FLOW)/route.tcl $(TOP_BACK_TCL)
TOP_STAGE_FILES_9_eco      = $(TOP_FLOW)/eco.tcl $(TOP_BACK_TCL)
TOP_STAGE_FILES_10_final   = $(TOP_FLOW)/finish.tcl
TOP_STAGE_SETTINGS_6_cts   = $(TOP_CTS_OPTIONS)
TOP_STAGE_SETTINGS_9_eco   = $(TOP_CLOCK_REPAIR)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb $(TOP_BUILD)/6_cts.sha
	$(call top_back_stage,6_cts,$<,$(TOP_FLOW)/cts.tcl)

$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/6_cts.odb $(TOP_BUILD)/7_grt.sha
	$(call top_back_stage,7_grt,$<,$(TOP_FLOW)/grt.tcl)

# The router takes eight threads
$(TOP_BUILD)/8_route.odb: THREADS := 8
$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/7_grt.odb $(TOP_BUILD)/8_route.sha
	$(call top_back_stage,8_route,$<,$(TOP_FLOW)/route.tcl)

$(TOP_BUILD)/9_eco.odb: THREADS := 8
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/8_route.odb $(TOP_BUILD)/9_eco.sha
	$(call top_back_stage,9_eco,$<,$(TOP_FLOW)/eco.tcl)

$(TOP_BUILD)/10_final.odb: $(TOP_BUILD)/9_eco.odb $(TOP_BUILD)/10_final.sha
	$(call top_back_stage,10_final,$<,$(TOP_FLOW)/finish.tcl)

$(TOP_BUILD)/10_final.def $(TOP_BUILD)/10_final.v: $(TOP_BUILD)/10_final.odb
	@test -f $@

# The final layout, which every later step reads. A later release's
# hand-off points it at its own changed layout.
TOP_FINAL := $(TOP_BUILD)/10_final

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The final DEF streamed with the kit's cells and the partition's own GDS.
# The SRAM has no layout and stays an empty cell.
TOP_LANE_GDS ?= $(BUILD)/fxr_lane/fxr_lane.gds
KIT_GDS      := $(foreach tag,$(KIT_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(TOP_BUILD)/fxr_top.gds: $(TOP_FINAL).def $(TOP_LANE_GDS) $(TOP_FLOW)/stream.py
	@STREAM_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(TOP_LANE_LEF)' STREAM_DEF=$< STREAM_GDS=$@ \
	  STREAM_CELLS='$(KIT_GDS) $(TOP_LANE_GDS)' STREAM_EMPTY='$(SRAM_NAME)' \
	  STREAM_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r $(TOP_FLOW)/stream.py \
	  > $(TOP_LOGS)/stream.log 2>&1 || { tail -20 $(TOP_LOGS)/stream.log; exit 1; }

# Picture of the routed top: M3 to M7 by colour, macros outlined
runs/fxr_top_routed.png: $(TOP_BUILD)/10_final.def $(TOP_FLOW)/picture.py
	PICTURE_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(TOP_LANE_LEF)' PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_MACROS='fxr_lane $(SRAM_NAME)' PICTURE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  klayout -zz -r $(TOP_FLOW)/picture.py

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# Arrivals at the slow corner against the clock budgets, on any stage from
# the tree on: make top-clocks TOP_CLOCK_STAGE=8_route
TOP_CLOCK_STAGE ?= 6_cts

$(TOP_REPORTS)/clocks_%.txt: $(TOP_BUILD)/%.odb $(TOP_FLOW)/clocks.tcl
	$(call layout,$(TOP_FLOW)/clocks.tcl,$(TOP_LOGS)/clocks_$*.log,$(TOP_BACK_ENV) FLOW_IN=$<)

.PHONY: top-cts top-grt top-route top-final top-gds top-clocks top-routed-image
top-cts: $(TOP_BUILD)/6_cts.odb
	@sed -n '1,/^$$/p' $(TOP_REPORTS)/6_cts.txt

top-grt: $(TOP_BUILD)/7_grt.odb
	@sed -n '1,/^$$/p' $(TOP_REPORTS)/7_grt.txt

top-route: $(TOP_BUILD)/9_eco.odb
	@sed -n '1,/^$$/p' $(TOP_REPORTS)/9_eco.txt

top-final: $(TOP_BUILD)/10_final.def

top-gds: $(TOP_BUILD)/fxr_top.gds

top-routed-image: runs/fxr_top_routed.png

top-clocks: $(TOP_REPORTS)/clocks_$(TOP_CLOCK_STAGE).txt
	@sed -n '1,/^$$/p' $<

# ----------------------------------------------------------------------------
# Placed timing
# ----------------------------------------------------------------------------
$(TOP_REPORTS)/timing_5_place.txt: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/timing.tcl
	$(call layout,$(TOP_FLOW)/timing.tcl,$(TOP_LOGS)/timing.log,$(TOP_ENV) FLOW_IN=$<)

.PHONY: top-timing
top-timing: $(TOP_REPORTS)/timing_5_place.txt
	@sed -n '1,18p' $<

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The same check on the placed and on the routed top
TOP_CHECK_ENV = CHECK_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(TOP_LANE_LEF)' CHECK_CONFIG=$(TOP_FLOW)/config.tcl FLOW_OUTLINE='$(FXR_OUTLINE)' \
  CHECK_PROCS=$(FLOW_LIB)/procs.tcl CHECK_SPARES=scripts/check_spares.tcl

# $(call top_check,STAGE)
define top_check
@$(TOP_CHECK_ENV) CHECK_DEF=$(TOP_BUILD)/$(1).def openroad -exit -no_init -no_splash \
  $(TOP_FLOW)/check.tcl 2>&1 | tee $(TOP_REPORTS)/check_floorplan_$(1).txt | grep -E '^(PASS|FAIL)|CHECK'
endef

.PHONY: top-check top-check-routed
top-check: $(TOP_BUILD)/5_place.def
	$(call top_check,5_place)

top-check-routed: $(TOP_BUILD)/10_final.def
	$(call top_check,10_final)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Partition chain k of u_lane<i> is top chain 4i+k, on lclk<i> or core_clk;
# the top's own chains follow as the stitching listed them
$(TOP_REPORTS)/scan_chains_all.txt: $(LANE_BUILD)/reports/scan_chains.txt $(TOP_BUILD)/5_place.odb
	@{ echo "# scan_in     scan_out      length  clock     inversions"; \
	  for lane in 0 1 2 3; do \
	    awk -v lane=$$lane '!/^#/ && NF { match($$1, /[0-9]+/); chain = 4 * lane + substr($$1, RSTART, RLENGTH); \
	      clock = ($$4 == "lclk") ? "lclk" lane : $$4; \
	      printf "scan_in[%d]  scan_out[%d]  %6d  %-9s %6d\n", chain, chain, $$3, clock, $$5 }' $<; \
	  done; grep -v '^#' $(TOP_REPORTS)/scan_chains.txt; } > $@

.PHONY: top-scan
top-scan: $(TOP_REPORTS)/scan_chains_all.txt $(TOP_BUILD)/5_place.v $(LANE_BUILD)/5_place.v
	python3 scripts/scan_shift.py --top fxr_top --chains $< --netlist $(TOP_BUILD)/5_place.v \
	  --netlist $(LANE_BUILD)/5_place.v --model sim/fakeregfile_128x64.v --work $(TOP_BUILD)/scan_shift

# ----------------------------------------------------------------------------
# Early sign-off, bench checks and picture
# ----------------------------------------------------------------------------
# Until the partition's own views are built, -D points sign-off at others
TOP_SIGNOFF_VIEWS = -D lane_lef=$(TOP_LANE_LEF) -D lane_lib=$(basename $(TOP_LANE_LIB:_slow.lib=.lib))

.PHONY: top-early top-bench-check
top-early: $(TOP_BUILD)/5_place.def
	signoff run signoff/fxr_top.toml --early $< $(TOP_SIGNOFF_VIEWS)

top-bench-check:
	signoff run signoff/fxr_top.toml --only lock,design,bench

# Registers are coloured by unit: deskew red, distributor blue, reassembly
# green, output control purple, bus registers orange, counters brown
TOP_IMAGE_GROUPS := u_deskew=e41a1c u_expand=377eb8 u_reasm=4daf4a u_out_ctrl=984ea3 \
  u_regs=ff7f00 u_stats=a65628 u_core_reset=f781bf

runs/fxr_top_placed.png: $(TOP_BUILD)/5_place.def scripts/layout_image.py
	IMAGE_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(TOP_LANE_LEF)' IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_WIDTH=1400 \
	  IMAGE_GROUPS='$(TOP_IMAGE_GROUPS)' klayout -zz -r scripts/layout_image.py

.PHONY: top-image clean-top
top-image: runs/fxr_top_placed.png

clean-top:
	rm -rf $(TOP_BUILD)

# ----------------------------------------------------------------------------
# Views of the final top
# ----------------------------------------------------------------------------
# Parasitics of the final layout, then abstract and timing views on them,
# one corner a session, each on the partition's view of the same corner.
# The timing views are written on sign-off's extraction of the same layout,
# which they are read back against: the flow's own read up to 10% less
# capacitance on some nets and left the views a few picoseconds optimistic.
TOP_SIGNOFF_SPEF = $(BUILD)/signoff/fxr_top/parasitics/SS.spef

$(TOP_FINAL).spef: $(TOP_FINAL).odb $(FLOW_LIB)/extract.tcl
	$(call layout,$(FLOW_LIB)/extract.tcl,$(TOP_LOGS)/extract.log,$(TOP_BACK_ENV) \
	  FLOW_IN=$< FLOW_SPEF=$@ FLOW_CLOCKS_BUILT=1)

TOP_VIEW_LIBS_slow    = $(KIT_LIBS_SS) $(SRAM_LIB) $(LANE_BUILD)/fxr_lane_slow.lib
TOP_VIEW_LIBS_typical = $(KIT_LIBS_TT) $(SRAM_LIB) $(LANE_BUILD)/fxr_lane_typical.lib
TOP_VIEW_LIBS_fast    = $(KIT_LIBS_FF) $(SRAM_LIB) $(LANE_BUILD)/fxr_lane_fast.lib

$(TOP_BUILD)/fxr_top_%.lib: $(TOP_FINAL).odb $(TOP_SIGNOFF_SPEF) $(LANE_BUILD)/fxr_lane_%.lib \
  $(FLOW_LIB)/views.tcl $(TOP_SDC)
	$(call layout,$(FLOW_LIB)/views.tcl,$(TOP_LOGS)/views_$*.log,$(TOP_ENV) \
	  FLOW_LIBS='$(TOP_VIEW_LIBS_$*)' FLOW_IN=$< FLOW_SPEF=$(TOP_SIGNOFF_SPEF) \
	  FLOW_CORNER=$* FLOW_VIEWS=$(TOP_BUILD) FLOW_CLOCKS_BUILT=1)

$(TOP_BUILD)/fxr_top.lef: $(TOP_BUILD)/fxr_top_slow.lib
	@test -f $@

# Constraints of each mode as the final layout reads them
$(TOP_BUILD)/fxr_top_%.sdc: $(TOP_FINAL).odb $(TOP_FINAL).spef $(FLOW_LIB)/write_sdc.tcl $(TOP_SDC)
	$(call layout,$(FLOW_LIB)/write_sdc.tcl,$(TOP_LOGS)/sdc_$*.log,$(TOP_ENV) \
	  FLOW_IN=$< FLOW_SPEF=$(TOP_FINAL).spef FLOW_MODE=$* FLOW_VIEWS=$(TOP_BUILD) FLOW_CLOCKS_BUILT=1)

.PHONY: top-views
top-views: $(TOP_BUILD)/fxr_top.lef $(TOP_BUILD)/fxr_top_typical.lib $(TOP_BUILD)/fxr_top_fast.lib \
  $(TOP_BUILD)/fxr_top_func.sdc $(TOP_BUILD)/fxr_top_shift.sdc
