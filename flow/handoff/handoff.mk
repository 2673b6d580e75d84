# ============================================================================
# handoff.mk : hand-off set of both levels and its read-back
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CHECK   := $(BUILD)/checks/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODE    := func
HANDOFF_KIT_slow    := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast    := FF

# $(call handoff_libs,CORNER): kit and SRAM views of a corner, clock gate
# copies as the checks time with
handoff_libs = $(call check_libs,$(HANDOFF_KIT_$(1)))

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
LANE_HANDOFF_SET := fxr_lane.gds fxr_lane.lef fxr_lane.v fxr_lane.spef fxr_lane_func.sdc \
  fxr_lane_shift.sdc scan_chains.txt $(foreach corner,$(HANDOFF_CORNERS),fxr_lane_$(corner).lib \
  fxr_lane_$(HANDOFF_MODE)_$(corner)_ports.sdc)

$(LANE_HANDOFF)/fxr_lane_%.lib: $(LANE_BUILD)/fxr_lane_%.lib scripts/liberty_header.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_header.py --cell fxr_lane --mode $(HANDOFF_MODE) --corner $* \
	  --budgets fxr_lane_$(HANDOFF_MODE)_$*_ports.sdc $< $@

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_HANDOFF     := $(HANDOFF)/fxr_top
TOP_HANDOFF_SET := fxr_top.gds fxr_top.lef fxr_top.v fxr_top.spef fxr_top_func.sdc \
  fxr_top_shift.sdc scan_chains.txt $(foreach corner,$(HANDOFF_CORNERS),fxr_top_$(corner).lib \
  fxr_top_$(HANDOFF_MODE)_$(corner)_ports.sdc)

$(TOP_HANDOFF)/fxr_top_%.lib: $(TOP_BUILD)/fxr_top_%.lib scripts/liberty_header.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_header.py --cell fxr_top --mode $(HANDOFF_MODE) --corner $* \
	  --budgets fxr_top_$(HANDOFF_MODE)_$*_ports.sdc --typical-only $(SRAM_NAME) $< $@

.PHONY: top-handoff
top-handoff: $(addprefix $(TOP_BUILD)/,fxr_top.gds fxr_top.lef fxr_top_func.sdc fxr_top_shift.sdc) \
  $(TOP_FINAL).v $(TOP_FINAL).spef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/fxr_top_$(corner).lib)
	@mkdir -p $(TOP_HANDOFF)
	cp $(addprefix $(TOP_BUILD)/,fxr_top.gds fxr_top.lef fxr_top_func.sdc fxr_top_shift.sdc) $(TOP_HANDOFF)/
	cp $(TOP_FINAL).v $(TOP_HANDOFF)/fxr_top.v
	cp $(TOP_FINAL).spef $(TOP_HANDOFF)/fxr_top.spef
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP_HANDOFF)/

# ----------------------------------------------------------------------------
# Port budgets for the timing views
# ----------------------------------------------------------------------------
# One session a corner on the hand-off netlist, its parasitics and written
# constraints: port slacks for the read-back, and the budgets moved from
# the trees' reference pins to the clock ports, for the Liberty views.
# $(call handoff_flat,DESIGN,CORNER,PARTITION_VIEW)
define handoff_flat
@mkdir -p $(HANDOFF_CHECK)
@READBACK_DIR=$(HANDOFF)/$(1) READBACK_DESIGN=$(1) READBACK_MODE=$(HANDOFF_MODE) READBACK_CORNER=$(2) \
  READBACK_LIBS='$(call handoff_libs,$(2)) $(3)' READBACK_FLAT=$(HANDOFF_CHECK)/$(1)_$(2)_netlist.tsv \
  READBACK_BOUNDARY=$(HANDOFF)/$(1)/$(1)_$(HANDOFF_MODE)_$(2)_ports.sdc \
  $(CHECK_STA) -no_splash -exit $(CHECK_SCRIPTS)/handoff_flat.tcl > $(HANDOFF_CHECK)/$(1)_$(2)_netlist.log 2>&1 \
  || { grep -v '^Warning' $(HANDOFF_CHECK)/$(1)_$(2)_netlist.log | tail -20; exit 1; }
@grep '^READBACK' $(HANDOFF_CHECK)/$(1)_$(2)_netlist.log
endef

.PHONY: handoff-ports
handoff-ports: check-liberty lane-handoff top-handoff
	$(call handoff_flat,fxr_lane,slow,)
	$(call handoff_flat,fxr_lane,typical,)
	$(call handoff_flat,fxr_lane,fast,)
	$(call handoff_flat,fxr_top,slow,$(LANE_HANDOFF)/fxr_lane_slow.lib)
	$(call handoff_flat,fxr_top,typical,$(LANE_HANDOFF)/fxr_lane_typical.lib)
	$(call handoff_flat,fxr_top,fast,$(LANE_HANDOFF)/fxr_lane_fast.lib)

# ----------------------------------------------------------------------------
# Whole set
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-refs
handoff: handoff-ports
	@$(MAKE) --no-print-directory handoff-refs

handoff-refs:
	python3 $(CHECK_SCRIPTS)/handoff_refs.py $(LANE_HANDOFF) $(LANE_HANDOFF_SET) -- $(TOP_HANDOFF) $(TOP_HANDOFF_SET)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each level's Liberty view in a session of its own, under its port budgets,
# against the hand-off netlist and sign-off's slacks at the same corner. A
# view may read below the netlist by its derated clock insertion, as it
# carries no common-path credit, and never above it.
HANDOFF_OPTIMISM  := 5
HANDOFF_PESSIMISM := 40
HANDOFF_SIGNOFF   := 10

# $(call handoff_view,DESIGN,CORNER)
define handoff_view
@python3 $(CHECK_SCRIPTS)/handoff_compare.py wrapper --design $(1) $(HANDOFF)/$(1)/$(1).v $(HANDOFF_CHECK)/$(1)_board.v
@READBACK_DIR=$(HANDOFF)/$(1) READBACK_DESIGN=$(1) READBACK_CORNER=$(2) \
  READBACK_LIBS='$(call handoff_libs,$(2))' READBACK_WRAPPER=$(HANDOFF_CHECK)/$(1)_board.v \
  READBACK_BOUNDARY=$(HANDOFF)/$(1)/$(1)_$(HANDOFF_MODE)_$(2)_ports.sdc \
  READBACK_ABSTRACT=$(HANDOFF_CHECK)/$(1)_$(2)_view.tsv \
  $(CHECK_STA) -no_splash -exit $(CHECK_SCRIPTS)/handoff_abstract.tcl > $(HANDOFF_CHECK)/$(1)_$(2)_view.log 2>&1 \
  || { grep -v '^Warning' $(HANDOFF_CHECK)/$(1)_$(2)_view.log | tail -20; exit 1; }
@python3 $(CHECK_SCRIPTS)/handoff_compare.py compare --label "$(1) $(2)" \
  --optimism $(HANDOFF_OPTIMISM) --pessimism $(HANDOFF_PESSIMISM) --signoff-tolerance $(HANDOFF_SIGNOFF) \
  --flat $(HANDOFF_CHECK)/$(1)_$(2)_netlist.tsv --abstract $(HANDOFF_CHECK)/$(1)_$(2)_view.tsv \
  --boundary $(HANDOFF)/$(1)/$(1)_$(HANDOFF_MODE)_$(2)_ports.sdc \
  --signoff $(BUILD)/signoff/$(1)/timing/$(HANDOFF_MODE)/$(HANDOFF_KIT_$(2))/sta.tsv \
  --report $(HANDOFF_CHECK)/$(1)_$(2).txt > $(HANDOFF_CHECK)/$(1)_$(2)_compare.log; \
  status=$$?; tail -1 $(HANDOFF_CHECK)/$(1)_$(2)_compare.log; exit $$status
endef

.PHONY: handoff-readback
handoff-readback:
	@rm -f $(HANDOFF_CHECK)/*_view.tsv $(HANDOFF_CHECK)/*_compare.log
	$(call handoff_view,fxr_lane,slow)
	$(call handoff_view,fxr_lane,typical)
	$(call handoff_view,fxr_lane,fast)
	$(call handoff_view,fxr_top,slow)
	$(call handoff_view,fxr_top,typical)
	$(call handoff_view,fxr_top,fast)
