# ============================================================================
# metal_change.mk : Release 1.3 metal change on the Release 1.2 layouts
# ============================================================================

# The part of flow/release/release_1_3.mk that made the metal change; with
# the files beside it, it ran from the project's root at commit 1884e19.
ECO_SUMS  := eco/release_1_2.sha1
ECO_LANE  := $(ECO_BUILD)/fxr_lane
ECO_TOP   := $(ECO_BUILD)/fxr_top
ECO_STAGE := 11_eco_1_3

# ----------------------------------------------------------------------------
# Base layouts
# ----------------------------------------------------------------------------
# The ECO starts only from the released 1.2 layouts
$(ECO_BUILD)/base.checked: $(LANE_FINAL).def $(TOP_BUILD)/10_final.def $(ECO_SUMS)
	@mkdir -p $(@D)
	@sed 's|  build/|  $(BUILD)/|' $(ECO_SUMS) | sha1sum --check --strict \
	  || { echo "base-check: the rebuilt layouts are not those of Release 1.2"; exit 1; }
	@touch $@

.PHONY: base-check
base-check: $(ECO_BUILD)/base.checked

# The check seen refusing a changed base: a copy of the partition's final
# DEF with its first placed item moved by one database unit stands in for
# the rebuilt one
ECO_BASE_OPEN = $(ECO_BUILD)/base_open

.PHONY: base-check-open
base-check-open: $(ECO_BUILD)/base.checked
	@mkdir -p $(ECO_BASE_OPEN)
	@awk '!moved && match($$0, /PLACED \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 10); \
	  $$0 = substr($$0, 1, RSTART + 8) (x + 1) " " substr($$0, RSTART + RLENGTH); moved = 1 } \
	  { print } END { exit !moved }' $(LANE_FINAL).def > $(ECO_BASE_OPEN)/10_eco.def \
	  || { echo "base-check open: no placed item in $(LANE_FINAL).def"; exit 1; }
	@! cmp -s $(LANE_FINAL).def $(ECO_BASE_OPEN)/10_eco.def \
	  || { echo "base-check open: the copy was not changed"; exit 1; }
	@sed -e 's|  build/fxr_lane/10_eco.def|  $(ECO_BASE_OPEN)/10_eco.def|' -e 's|  build/|  $(BUILD)/|' $(ECO_SUMS) \
	  > $(ECO_BASE_OPEN)/sums.sha1
	@grep -q '$(ECO_BASE_OPEN)/10_eco.def' $(ECO_BASE_OPEN)/sums.sha1 \
	  || { echo "base-check open: no partition entry in $(ECO_SUMS)"; exit 1; }
	@sha1sum --check --strict $(ECO_BASE_OPEN)/sums.sha1 > $(ECO_BASE_OPEN)/check.txt 2>&1 \
	  && { echo "base-check open: a changed DEF was not refused"; exit 1; } || true
	@grep -q '10_eco.def: FAILED' $(ECO_BASE_OPEN)/check.txt \
	  || { echo "base-check open: the check did not name the changed DEF"; cat $(ECO_BASE_OPEN)/check.txt; exit 1; }
	@echo "base-check open: the changed partition DEF refused as it must be"

# ----------------------------------------------------------------------------
# Synthesis of the 1.3 RTL
# ----------------------------------------------------------------------------
# Sign-off's equivalence compares each changed layout with these netlists
# register by register. The top is synthesized against the changed
# partition's slow view.
ECO_LANE_SYNTH := $(ECO_BUILD)/synth/fxr_lane/fxr_lane.v
ECO_TOP_SYNTH  := $(ECO_BUILD)/synth/fxr_top/fxr_top.v

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/sources.applied $(ECO_LANE)/fxr_lane_slow.lib
	$(MAKE) --no-print-directory lane-synth BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl
	$(MAKE) --no-print-directory top-synth BUILD=$(ECO_BUILD) RTL_DIR=$(ECO_SRC)/rtl \
	  TOP_LANE_LIB=$(ECO_LANE)/fxr_lane_slow.lib

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
ECO_LANE_ENV = $(LANE_ENV) FLOW_REPORTS=$(ECO_LANE)/reports FLOW_NET_LAYERS='$(ECO_NET_LAYERS)'

$(ECO_LANE)/$(ECO_STAGE).odb: $(ECO_BUILD)/base.checked $(LANE_FINAL).odb $(LANE_FLOW)/eco_1_3.tcl $(LANE_TCL)
	@mkdir -p $(ECO_LANE)/reports
	$(call layout,$(LANE_FLOW)/eco_1_3.tcl,$(ECO_LANE)/logs/$(ECO_STAGE).log,$(ECO_LANE_ENV) \
	  FLOW_IN=$(LANE_FINAL).odb FLOW_OUT=$@)

$(ECO_LANE)/$(ECO_STAGE).def $(ECO_LANE)/$(ECO_STAGE).v $(ECO_LANE)/$(ECO_STAGE).spef: $(ECO_LANE)/$(ECO_STAGE).odb
	@test -f $@

$(ECO_LANE)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ECO_LANE)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(ECO_LANE) > $(ECO_LANE)/logs/klayout_tech.log 2>&1

$(ECO_LANE)/fxr_lane.gds: $(ECO_LANE)/$(ECO_STAGE).def $(ECO_LANE)/klayout.lyt $(LANE_FLOW)/gds_merge.py
	GDS_TECH=$(ECO_LANE)/klayout.lyt GDS_DEF=$< GDS_CELLS='$(LANE_KIT_GDS)' GDS_TOP=fxr_lane \
	  GDS_OUT=$@ klayout -zz -r $(LANE_FLOW)/gds_merge.py > $(ECO_LANE)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_LANE)/logs/gds.log; rm -f $@; exit 1; }

# Views of the changed partition, one corner a session
$(ECO_LANE)/fxr_lane_%.lib: $(ECO_LANE)/$(ECO_STAGE).odb $(FLOW_LIB)/views.tcl $(LANE_SDC)
	$(call layout,$(FLOW_LIB)/views.tcl,$(ECO_LANE)/logs/views_$*.log,$(LANE_ENV) \
	  FLOW_LIBS='$(LANE_VIEW_LIBS_$*)' FLOW_IN=$< FLOW_SPEF=$(ECO_LANE)/$(ECO_STAGE).spef \
	  FLOW_CORNER=$* FLOW_VIEWS=$(ECO_LANE) FLOW_CLOCKS_BUILT=1)

$(ECO_LANE)/fxr_lane.lef: $(ECO_LANE)/fxr_lane_slow.lib
	@test -f $@

.PHONY: eco-lane
eco-lane: $(ECO_LANE)/fxr_lane.gds $(ECO_LANE)/fxr_lane.lef $(ECO_LANE)/fxr_lane_typical.lib \
  $(ECO_LANE)/fxr_lane_fast.lib

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
ECO_TOP_ENV = $(TOP_BACK_ENV) FLOW_REPORTS=$(ECO_TOP)/reports FLOW_NET_LAYERS='$(ECO_NET_LAYERS)' \
  FLOW_CELL_LEFS='$(KIT_CELL_LEFS) $(SRAM_LEF) $(ECO_LANE)/fxr_lane.lef' \
  FLOW_LIBS='$(KIT_LIBS_SS) $(SRAM_LIB) $(ECO_LANE)/fxr_lane_slow.lib' \
  FLOW_FAST_LIBS='$(KIT_LIBS_FF) $(SRAM_LIB) $(ECO_LANE)/fxr_lane_fast.lib'

$(ECO_TOP)/$(ECO_STAGE).odb: $(ECO_BUILD)/base.checked $(TOP_BUILD)/10_final.odb $(TOP_FLOW)/eco_1_3.tcl \
  $(TOP_TCL) $(TOP_BACK_TCL) $(ECO_LANE)/fxr_lane.lef $(ECO_LANE)/fxr_lane_fast.lib
	@mkdir -p $(ECO_TOP)/reports
	$(call layout,$(TOP_FLOW)/eco_1_3.tcl,$(ECO_TOP)/logs/$(ECO_STAGE).log,$(ECO_TOP_ENV) \
	  FLOW_IN=$(TOP_BUILD)/10_final.odb FLOW_OUT=$@)

$(ECO_TOP)/$(ECO_STAGE).def $(ECO_TOP)/$(ECO_STAGE).v $(ECO_TOP)/$(ECO_STAGE).spef: $(ECO_TOP)/$(ECO_STAGE).odb
	@test -f $@

$(ECO_TOP)/fxr_top.gds: $(ECO_TOP)/$(ECO_STAGE).def $(ECO_LANE)/fxr_lane.gds $(TOP_FLOW)/stream.py
	@STREAM_LEFS='$(KIT_LEFS) $(SRAM_LEF) $(ECO_LANE)/fxr_lane.lef' STREAM_DEF=$< STREAM_GDS=$@ \
	  STREAM_CELLS='$(KIT_GDS) $(ECO_LANE)/fxr_lane.gds' STREAM_EMPTY='$(SRAM_NAME)' \
	  STREAM_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyt klayout -zz -r $(TOP_FLOW)/stream.py \
	  > $(ECO_TOP)/logs/stream.log 2>&1 || { tail -20 $(ECO_TOP)/logs/stream.log; exit 1; }

.PHONY: eco-top
eco-top: $(ECO_TOP)/fxr_top.gds

# Both changed levels with the netlists that sign-off compares them with
.PHONY: eco-layouts
eco-layouts: eco-lane eco-top eco-synth

# ----------------------------------------------------------------------------
# Equivalence of the changed top
# ----------------------------------------------------------------------------
# The checker proves the 1.3 synthesis against the 1.3 RTL, and the changed
# top against that synthesis; together they give the changed top against
# its RTL. The changed netlist is sign-off's export of the 1.3 top.
ECO_EQ         := $(ECO_BUILD)/eq
ECO_EQ_NETLIST ?= $(BUILD)/signoff/fxr_top_1_3/layout/final.v

$(ECO_EQ)/changed/in/gold.v: $(ECO_TOP_SYNTH) scripts/drop_ports.py
	@mkdir -p $(@D)
	python3 scripts/drop_ports.py $< fxr_top scan_out > $@

$(ECO_EQ)/changed/in/net.v: FORCE scripts/drop_ports.py
	@mkdir -p $(@D)
	@test -s $(ECO_EQ_NETLIST) || { echo "no netlist $(ECO_EQ_NETLIST)"; exit 1; }
	@python3 scripts/drop_ports.py $(ECO_EQ_NETLIST) fxr_top scan_out > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(ECO_EQ)/changed/job.yaml: tools/eq_fxr_top_netlists.yaml flow/common/kit.mk
	@mkdir -p $(@D)
	sed "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(KIT_LIBS_SS) $(SRAM_LIB),'$(lib)')))|" $< > $@

$(ECO_EQ)/changed/passed: $(ECO_EQ)/changed/in/gold.v $(ECO_EQ)/changed/in/net.v $(ECO_EQ)/changed/job.yaml
	@rm -f $@
	$(MAKE) --no-print-directory top-eq TOP_EQ=$(ECO_EQ)/synth TOP_EQ_NETLIST=$(ECO_TOP_SYNTH) RTL_DIR=$(ECO_SRC)/rtl
	cp $(ECO_EQ)/synth/in/ref.v.boxes $(ECO_EQ)/changed/in/ref.v.boxes
	$(call equivalence,$(ECO_EQ)/changed,job.yaml)
	@touch $@

.PHONY: eco-top-eq
eco-top-eq: $(ECO_EQ)/changed/passed
	$(call equivalence_summary,$(ECO_EQ)/changed,$(ECO_EQ)/changed/result.txt)
	@echo "netlist $(ECO_EQ_NETLIST)" >> $(ECO_EQ)/changed/result.txt
	@echo "netlist_sha1 $$(sha1sum < $(ECO_EQ_NETLIST) | cut -c1-12)" >> $(ECO_EQ)/changed/result.txt
	@echo "golden $(ECO_TOP_SYNTH)" >> $(ECO_EQ)/changed/result.txt
	@cat $(ECO_EQ)/synth/result.txt $(ECO_EQ)/changed/result.txt

# Compare points that sign-off's rtl check of the changed levels leaves to
# random runs, with the two-step proof of the changed top
.PHONY: equiv-points-1.3
equiv-points-1.3: eco-top-eq
	python3 scripts/equiv_points.py --build $(BUILD) --levels fxr_lane_1_3 fxr_top_1_3 \
	  --proof $(ECO_EQ)/changed --through $(ECO_EQ)/synth --proof-level fxr_top_1_3 \
	  --target "make equiv-points-1.3" --out runs/fxr_equiv_points_1_3.rst
