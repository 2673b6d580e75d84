# ============================================================================
# equiv.mk : top equivalence and the record of open compare points
# ============================================================================

include tools/equivalence.mk

# Kit variables come later than this include, so they are used in recipes
# alone.
TOP_EQ         ?= $(BUILD)/eq/fxr_top
TOP_EQ_NETLIST ?= $(BUILD)/signoff/fxr_top/layout/final.v
TOP_EQ_RTL      = $(COMMON_RTL) $(SRAM_RTL) $(LANE_RTL) $(TOP_RTL)

# ----------------------------------------------------------------------------
# Final top against its RTL
# ----------------------------------------------------------------------------
# The netlist is the one that sign-off's rtl check reads. The partitions
# stay black boxes and the scan outputs leave both designs.
$(TOP_EQ)/in/ref.v: $(TOP_EQ_RTL) tools/equivalence.mk
	@mkdir -p $(@D)
	$(call reference_boxed,fxr_top,$@,$(TOP_EQ_RTL),$(SRAM_LIB),fxr_lane,scan_out)

# The netlist is compared by content and is no prerequisite, so that naming
# a flow output such as 10_final.v never rebuilds the layout it comes from.
$(TOP_EQ)/in/net.v: FORCE scripts/drop_ports.py
	@mkdir -p $(@D)
	@test -s $(TOP_EQ_NETLIST) || { echo "no netlist $(TOP_EQ_NETLIST)"; exit 1; }
	@python3 scripts/drop_ports.py $(TOP_EQ_NETLIST) fxr_top scan_out > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(TOP_EQ)/job.yaml: tools/eq_fxr_top.yaml flow/common/kit.mk
	@mkdir -p $(@D)
	sed "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(KIT_LIBS_SS) $(SRAM_LIB),'$(lib)')))|" $< > $@

$(TOP_EQ)/passed: $(TOP_EQ)/in/ref.v $(TOP_EQ)/in/net.v $(TOP_EQ)/job.yaml
	@rm -f $@ $(TOP_EQ)/result.txt
	$(call equivalence,$(TOP_EQ),job.yaml)
	@touch $@

$(TOP_EQ)/result.txt: $(TOP_EQ)/passed
	$(call equivalence_summary,$(TOP_EQ),$@.new)
	@echo "netlist $(TOP_EQ_NETLIST)" >> $@.new
	@echo "netlist_sha1 $$(sha1sum < $(TOP_EQ_NETLIST) | cut -c1-12)" >> $@.new
	@mv $@.new $@

.PHONY: top-eq
top-eq: $(TOP_EQ)/result.txt
	@cat $<

# ----------------------------------------------------------------------------
# Compare points that sign-off's rtl check leaves to random runs
# ----------------------------------------------------------------------------
EQUIV_POINTS_RECORD ?= runs/fxr_equiv_points.rst

.PHONY: equiv-points
equiv-points: $(TOP_EQ)/result.txt
	python3 scripts/equiv_points.py --build $(BUILD) --levels fxr_lane fxr_top \
	  --proof $(TOP_EQ) --proof-level fxr_top --out $(EQUIV_POINTS_RECORD)
