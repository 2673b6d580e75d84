# ============================================================================
# handoff.mk : hand-off set of both levels and its read-back
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CHECK   := $(BUILD)/checks/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_KIT_slow    := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast    := FF

# Sign-off runs whose parasitics and slacks the set is held to
HANDOFF_RUN_fxr_lane ?= $(BUILD)/signoff/fxr_lane
HANDOFF_RUN_fxr_top  ?= $(BUILD)/signoff/fxr_top

# $(call handoff_libs,CORNER): kit and SRAM views of a corner, clock gate
# copies as the checks time with
handoff_libs = $(call check_libs,$(HANDOFF_KIT_$(1)))

# $(call handoff_name,DESIGN,MODE,CORNER): name of a timing view, with the
# mode left out of the functional one, which the top and sign-off read
handoff_name = $(1)_$(if $(filter-out func,$(2)),$(2)_)$(3)

# $(call handoff_views,DESIGN): timing views and port budgets of all modes
handoff_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_name,$(1),$(mode),$(corner)).lib $(1)_$(mode)_$(corner)_ports.sdc))

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
LANE_HANDOFF_SET := fxr_lane.gds fxr_lane.lef fxr_lane.v fxr_lane.spef fxr_lane_func.sdc \
  fxr_lane_shift.sdc scan_chains.txt $(call handoff_views,fxr_lane)

$(LANE_HANDOFF)/fxr_lane_%.lib: $(LANE_BUILD)/fxr_lane_%.lib scripts/liberty_header.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_header.py --cell fxr_lane --mode func --corner $* \
	  --budgets fxr_lane_func_$*_ports.sdc $< $@

# Shift-mode views, one corner a session like the functional ones
$(LANE_BUILD)/fxr_lane_shift_%.lib: $(LANE_FINAL).odb $(FLOW_LIB)/views.tcl $(LANE_SDC)
	$(call layout,$(FLOW_LIB)/views.tcl,$(LANE_LOGS)/views_shift_$*.log,$(LANE_ENV) \
	  FLOW_LIBS='$(LANE_VIEW_LIBS_$*)' FLOW_IN=$< FLOW_SPEF=$(LANE_FINAL).spef \
	  FLOW_MODE=shift FLOW_CORNER=$* FLOW_VIEWS=$(LANE_BUILD) FLOW_CLOCKS_BUILT=1)

$(LANE_HANDOFF)/fxr_lane_shift_%.lib: $(LANE_BUILD)/fxr_lane_shift_%.lib scripts/liberty_header.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_header.py --cell fxr_lane --mode shift --corner $* \
	  --budgets fxr_lane_shift_$*_ports.sdc $< $@

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_HANDOFF     := $(HANDOFF)/fxr_top
TOP_HANDOFF_SET := fxr_top.gds fxr_top.lef fxr_top.v fxr_top.spef fxr_top_func.sdc \
  fxr_top_shift.sdc scan_chains.txt $(call handoff_views,fxr_top)

$(TOP_HANDOFF)/fxr_top_%.lib: $(TOP_BUILD)/fxr_top_%.lib scripts/liberty_header.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_header.py --cell fxr_top --mode func --corner $* \
	  --budgets fxr_top_func_$*_ports.sdc --typical-only $(SRAM_NAME) $< $@

# Shift-mode views of the top rest on the partition's shift-mode view
top_shift_view_libs = $(filter-out $(LANE_BUILD)/fxr_lane_$(1).lib,$(TOP_VIEW_LIBS_$(1))) \
  $(LANE_BUILD)/fxr_lane_shift_$(1).lib

$(TOP_BUILD)/fxr_top_shift_%.lib: $(TOP_FINAL).odb $(TOP_SIGNOFF_SPEF) $(LANE_BUILD)/fxr_lane_shift_%.lib \
  $(FLOW_LIB)/views.tcl $(TOP_SDC)
	$(call layout,$(FLOW_LIB)/views.tcl,$(TOP_LOGS)/views_shift_$*.log,$(TOP_ENV) \
	  FLOW_LIBS='$(call top_shift_view_libs,$*)' FLOW_IN=$< FLOW_SPEF=$(TOP_SIGNOFF_SPEF) \
	  FLOW_MODE=shift FLOW_CORNER=$* FLOW_VIEWS=$(TOP_BUILD) FLOW_CLOCKS_BUILT=1)

$(TOP_HANDOFF)/fxr_top_shift_%.lib: $(TOP_BUILD)/fxr_top_shift_%.lib scripts/liberty_header.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_header.py --cell fxr_top --mode shift --corner $* \
	  --budgets fxr_top_shift_$*_ports.sdc --typical-only $(SRAM_NAME) $< $@

.PHONY: top-handoff
top-handoff: $(addprefix $(TOP_BUILD)/,fxr_top.gds fxr_top.lef fxr_top_func.sdc fxr_top_shift.sdc) \
  $(TOP_FINAL).v $(TOP_FINAL).spef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/fxr_top_$(corner).lib)
	@mkdir -p $(TOP_HANDOFF)
	cp $(addprefix $(TOP_BUILD)/,fxr_top.gds fxr_top.lef fxr_top_func.sdc fxr_top_shift.sdc) $(TOP_HANDOFF)/
	cp $(TOP_FINAL).v $(TOP_HANDOFF)/fxr_top.v
	cp $(TOP_FINAL).spef $(TOP_HANDOFF)/fxr_top.spef
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_HANDOFF)/

# Shift-mode views of both levels, named here so that make keeps them
.PHONY: shift-views shift-handoff
shift-views: $(foreach corner,$(HANDOFF_CORNERS),$(LANE_BUILD)/fxr_lane_shift_$(corner).lib \
  $(TOP_BUILD)/fxr_top_shift_$(corner).lib)

shift-handoff: shift-views $(foreach corner,$(HANDOFF_CORNERS),$(LANE_HANDOFF)/fxr_lane_shift_$(corner).lib \
  $(TOP_HANDOFF)/fxr_top_shift_$(corner).lib)

# ----------------------------------------------------------------------------
# Port budgets for the timing views
# ----------------------------------------------------------------------------
# One session a mode and corner on the hand-off netlist, its parasitics and
# written constraints: port slacks for the read-back, and the budgets moved
# from the trees' reference pins to the clock ports, for the Liberty views.
# $(call handoff_flat,DESIGN,MODE,CORNER,PARTITION_VIEW)
define handoff_flat
@mkdir -p $(HANDOFF_CHECK)
@READBACK_DIR=$(HANDOFF)/$(1) READBACK_DESIGN=$(1) READBACK_MODE=$(2) READBACK_CORNER=$(3) \
  READBACK_LIBS='$(call handoff_libs,$(3)) $(4)' \
  READBACK_FLAT=$(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_netlist.tsv \
  READBACK_BOUNDARY=$(HANDOFF)/$(1)/$(1)_$(2)_$(3)_ports.sdc \
  $(CHECK_STA) -no_splash -exit $(CHECK_SCRIPTS)/handoff_flat.tcl \
  > $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_netlist.log 2>&1 \
  || { grep -v '^Warning' $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_netlist.log | tail -20; exit 1; }
@grep '^READBACK' $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_netlist.log
endef

# Parasitics of the signed-off layouts. The flow's own extraction read up
# to 10% less capacitance than sign-off's on some nets of the 1.2
# partition (12 ps at a scan output), so the set carries sign-off's, one
# file for every corner as the kit has one set of rules.
.PHONY: handoff-spef
handoff-spef: lane-handoff top-handoff
	@for level in fxr_lane:$(HANDOFF_RUN_fxr_lane) fxr_top:$(HANDOFF_RUN_fxr_top); do \
	  spef=$${level#*:}/parasitics/SS.spef; level=$${level%%:*}; \
	  test -s $$spef || { echo "handoff: no sign-off parasitics $$spef, run the sign-off of $$level first"; exit 1; }; \
	  cp $$spef $(HANDOFF)/$$level/$$level.spef; \
	done

.PHONY: handoff-ports
handoff-ports: check-liberty lane-handoff top-handoff shift-handoff handoff-spef
	$(call handoff_flat,fxr_lane,func,slow,)
	$(call handoff_flat,fxr_lane,func,typical,)
	$(call handoff_flat,fxr_lane,func,fast,)
	$(call handoff_flat,fxr_top,func,slow,$(LANE_HANDOFF)/fxr_lane_slow.lib)
	$(call handoff_flat,fxr_top,func,typical,$(LANE_HANDOFF)/fxr_lane_typical.lib)
	$(call handoff_flat,fxr_top,func,fast,$(LANE_HANDOFF)/fxr_lane_fast.lib)
	$(call handoff_flat,fxr_lane,shift,slow,)
	$(call handoff_flat,fxr_lane,shift,typical,)
	$(call handoff_flat,fxr_lane,shift,fast,)
	$(call handoff_flat,fxr_top,shift,slow,$(LANE_HANDOFF)/fxr_lane_shift_slow.lib)
	$(call handoff_flat,fxr_top,shift,typical,$(LANE_HANDOFF)/fxr_lane_shift_typical.lib)
	$(call handoff_flat,fxr_top,shift,fast,$(LANE_HANDOFF)/fxr_lane_shift_fast.lib)

# ----------------------------------------------------------------------------
# Whole set
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-refs
handoff: handoff-ports
	@$(MAKE) --no-print-directory handoff-refs

handoff-refs:
	python3 $(CHECK_SCRIPTS)/handoff_refs.py $(LANE_HANDOFF) $(LANE_HANDOFF_SET) -- $(TOP_HANDOFF) $(TOP_HANDOFF_SET)

# ----------------------------------------------------------------------------
# The view step's correction on its smallest case
# ----------------------------------------------------------------------------
# The timing-model writer leaves out arcs from one output of a cell to
# another, so each view is moved by what it left out (views.tcl,
# view_figures.tcl, view_correct.py). view-case runs that step on one full
# adder whose sum is reached through its loaded carry: the view as written
# must read a setup arc more than 40 ps below the timer, and the corrected
# one none. view-correct-open shows the correction refusing figures that
# lack an arc, figures that read worse without the arcs than with them, and
# a report that falls short of what is expected.
VIEW_CASE := $(BUILD)/view_case

.PHONY: view-case view-correct-open
view-case:
	$(call layout,flow/handoff/view_case/view_case.tcl,$(VIEW_CASE)/view_case.log, \
	  VIEW_CASE_LIBS='$(KIT_LIBS_SS)' VIEW_CASE_DIR=$(VIEW_CASE))
	@grep '^view' $(VIEW_CASE)/view_case.log
	python3 scripts/view_correct.py expect $(VIEW_CASE)/view_case_correction.txt --moved 2 --largest 40

view-correct-open: view-case
	@cd $(VIEW_CASE) && sed 1d view_case.figures.tsv > open_missing.tsv \
	  && awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "setup" { $$6 = $$5 + 5 } { print }' view_case.figures.tsv > open_worse.tsv
	@for case in missing worse; do \
	  if python3 scripts/view_correct.py correct --figures $(VIEW_CASE)/open_$$case.tsv \
	       --report $(VIEW_CASE)/open_$$case.txt $(VIEW_CASE)/view_case_raw.lib $(VIEW_CASE)/open_$$case.lib \
	       > $(VIEW_CASE)/open_$$case.log; then \
	    echo "view-correct-open: figures $$case were taken"; exit 1; fi; \
	  grep '^FAIL' $(VIEW_CASE)/open_$$case.log || { echo "view-correct-open: no FAIL line for $$case"; exit 1; }; \
	done
	@if python3 scripts/view_correct.py expect $(VIEW_CASE)/view_case_correction.txt --moved 2 --largest 1000 \
	     > $(VIEW_CASE)/open_expect.log; then echo "view-correct-open: a short report was taken"; exit 1; fi
	@grep '^FAIL' $(VIEW_CASE)/open_expect.log
	@echo "view-correct-open: the correction refused all three bad inputs"

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each level's Liberty view in a session of its own, under its port budgets,
# against the hand-off netlist and sign-off's slacks in the same mode and
# corner. A view may read below the netlist by its derated clock insertion,
# as it carries no common-path credit, and never above it.
HANDOFF_OPTIMISM  := 5
HANDOFF_PESSIMISM := 40
HANDOFF_SIGNOFF   := 10

# $(call handoff_view,DESIGN,MODE,CORNER)
define handoff_view
@python3 $(CHECK_SCRIPTS)/handoff_compare.py wrapper --design $(1) $(HANDOFF)/$(1)/$(1).v $(HANDOFF_CHECK)/$(1)_board.v
@READBACK_DIR=$(HANDOFF)/$(1) READBACK_DESIGN=$(1) READBACK_CORNER=$(3) \
  READBACK_VIEW=$(HANDOFF)/$(1)/$(call handoff_name,$(1),$(2),$(3)).lib \
  READBACK_LIBS='$(call handoff_libs,$(3))' READBACK_WRAPPER=$(HANDOFF_CHECK)/$(1)_board.v \
  READBACK_BOUNDARY=$(HANDOFF)/$(1)/$(1)_$(2)_$(3)_ports.sdc \
  READBACK_ABSTRACT=$(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_view.tsv \
  $(CHECK_STA) -no_splash -exit $(CHECK_SCRIPTS)/handoff_abstract.tcl \
  > $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_view.log 2>&1 \
  || { grep -v '^Warning' $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_view.log | tail -20; exit 1; }
@python3 $(CHECK_SCRIPTS)/handoff_compare.py compare --label "$(1) $(2) $(3)" \
  --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) --signoff-tolerance $(HANDOFF_SIGNOFF) \
  --flat $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_netlist.tsv \
  --abstract $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_view.tsv \
  --boundary $(HANDOFF)/$(1)/$(1)_$(2)_$(3)_ports.sdc \
  --signoff $(HANDOFF_RUN_$(1))/timing/$(2)/$(HANDOFF_KIT_$(3))/sta.tsv \
  --report $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3)).txt \
  > $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_compare.log; \
  status=$$?; tail -1 $(HANDOFF_CHECK)/$(call handoff_name,$(1),$(2),$(3))_compare.log; exit $$status
endef

.PHONY: handoff-readback
handoff-readback:
	@rm -f $(HANDOFF_CHECK)/*_view.tsv $(HANDOFF_CHECK)/*_compare.log
	$(call handoff_view,fxr_lane,func,slow)
	$(call handoff_view,fxr_lane,func,typical)
	$(call handoff_view,fxr_lane,func,fast)
	$(call handoff_view,fxr_top,func,slow)
	$(call handoff_view,fxr_top,func,typical)
	$(call handoff_view,fxr_top,func,fast)
	$(call handoff_view,fxr_lane,shift,slow)
	$(call handoff_view,fxr_lane,shift,typical)
	$(call handoff_view,fxr_lane,shift,fast)
	$(call handoff_view,fxr_top,shift,slow)
	$(call handoff_view,fxr_top,shift,typical)
	$(call handoff_view,fxr_top,shift,fast)

# ----------------------------------------------------------------------------
# Read-back of the views as the writer wrote them
# ----------------------------------------------------------------------------
# The set again with each view as the model writer wrote it, before the
# view step moved its arcs (view_work/), read back alike into
# $(HANDOFF_CHECK)_raw: the figures before the correction, and the table of
# both beside each other. The raw views' own verdicts are in their reports
# (a view that fails there is not a failure of this target); a report that
# is missing is.
HANDOFF_RAW       = $(BUILD)/handoff_raw
HANDOFF_RAW_CHECK = $(HANDOFF_CHECK)_raw

# $(call handoff_raw_view,DESIGN,MODE,CORNER,EXTRA)
define handoff_raw_view
python3 scripts/liberty_header.py --cell $(1) --mode $(2) --corner $(3) \
  --budgets $(1)_$(2)_$(3)_ports.sdc $(4) $(BUILD)/$(1)/view_work/$(call handoff_name,$(1),$(2),$(3)).lib \
  $(HANDOFF_RAW)/$(1)/$(call handoff_name,$(1),$(2),$(3)).lib
endef

.PHONY: handoff-readback-raw
handoff-readback-raw:
	@for level in fxr_lane fxr_top; do \
	  rm -rf $(HANDOFF_RAW)/$$level && mkdir -p $(HANDOFF_RAW)/$$level && cp $(HANDOFF)/$$level/* $(HANDOFF_RAW)/$$level/ || exit 1; \
	done
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  $(call handoff_raw_view,fxr_lane,$(mode),$(corner),) && \
	  $(call handoff_raw_view,fxr_top,$(mode),$(corner),--typical-only $(SRAM_NAME)) &&)) true
	@rm -rf $(HANDOFF_RAW_CHECK) && mkdir -p $(HANDOFF_RAW_CHECK) && cp $(HANDOFF_CHECK)/*_netlist.tsv $(HANDOFF_RAW_CHECK)/
	-@$(MAKE) --no-print-directory -i handoff-readback HANDOFF=$(HANDOFF_RAW) HANDOFF_CHECK=$(HANDOFF_RAW_CHECK) \
	  2>&1 | grep -E '^(PASS|FAIL) handoff readback'
	python3 scripts/handoff_table.py --title "Read-back before and after the view correction" \
	  "as written=$(HANDOFF_RAW_CHECK)" "corrected=$(HANDOFF_CHECK)" > $(HANDOFF_RAW_CHECK)/table.rst
	@echo "handoff-readback-raw: table in $(HANDOFF_RAW_CHECK)/table.rst"
