# ============================================================================
# formal.mk : FIFO pointer code proof at every depth, packer output gate
# ============================================================================

FORMAL_BUILD  ?= $(CURDIR)/build/formal
FORMAL_DEPTHS := 6 7 8 9 10 11 12

.PHONY: formal formal-depths formal-plain formal-pack formal-pack-open

formal: formal-depths formal-plain formal-pack formal-pack-open

# One proof task for each allowed depth
formal-depths:
	@mkdir -p $(FORMAL_BUILD)
	@for depth in $(FORMAL_DEPTHS); do \
	  (cd formal && sby -f -d $(FORMAL_BUILD)/depth$$depth gray_step.sby depth$$depth > $(FORMAL_BUILD)/depth$$depth.log 2>&1); \
	  status=$$?; \
	  tail -n 1 $(FORMAL_BUILD)/depth$$depth.log; \
	  if [ $$status -ne 0 ]; then echo "formal: depth $$depth failed, see $(FORMAL_BUILD)/depth$$depth.log"; exit 1; fi; \
	done

# The plain reflected code at depth 6 must be refused. Exit code 2 is a
# counterexample; any other result means the proof could not judge it.
formal-plain:
	@mkdir -p $(FORMAL_BUILD)/plain
	@sed 's#^  localparam OFFSET = (SPAN - COUNT) / 2;#  localparam OFFSET = 0;#' \
	  rtl/lane/fxr_lane_fifo.v > $(FORMAL_BUILD)/plain/fxr_lane_fifo.v
	@if cmp -s rtl/lane/fxr_lane_fifo.v $(FORMAL_BUILD)/plain/fxr_lane_fifo.v; then \
	  echo "formal: the plain-code copy is unchanged"; exit 1; fi
	@sed 's#^\.\./rtl/lane/fxr_lane_fifo\.v#$(FORMAL_BUILD)/plain/fxr_lane_fifo.v#' \
	  formal/gray_step.sby > $(FORMAL_BUILD)/plain/gray_plain.sby
	@(cd formal && sby -f -d $(FORMAL_BUILD)/plain/depth6 $(FORMAL_BUILD)/plain/gray_plain.sby depth6 \
	  > $(FORMAL_BUILD)/plain/depth6.log 2>&1); \
	status=$$?; \
	tail -n 1 $(FORMAL_BUILD)/plain/depth6.log; \
	if [ $$status -ne 2 ]; then echo "formal: the plain reflected code was not refused"; exit 1; fi; \
	echo "formal: the plain reflected code is refused at depth 6, as it must be"

# The packer's gated output register holds what a register loading on every
# core edge would, and its gate can stay shut with the packer off
# (formal/pack_gate.sby, tasks prove and idle)
formal-pack:
	@mkdir -p $(FORMAL_BUILD)
	@for task in prove idle; do \
	  (cd formal && sby -f -d $(FORMAL_BUILD)/pack_$$task pack_gate.sby $$task > $(FORMAL_BUILD)/pack_$$task.log 2>&1); \
	  status=$$?; \
	  tail -n 1 $(FORMAL_BUILD)/pack_$$task.log; \
	  if [ $$status -ne 0 ]; then echo "formal: packer gate task $$task failed, see $(FORMAL_BUILD)/pack_$$task.log"; exit 1; fi; \
	done

# Three wrong gates must be refused: one whose enable leaves data_load out
# and one that misses the fill level's return to its start when the packer
# turns off (the prove task finds a wrong word, while the output valid is
# low in the second), and one that opens whenever the packer is off (the
# idle task finds no cycle with the gate shut). Exit code 2 is a refusal;
# any other result means the proof could not judge it.
# $(call pack_open,NAME,TASK,SED SCRIPT)
define pack_open
	@mkdir -p $(FORMAL_BUILD)/pack_$(1)
	@sed '$(3)' rtl/lane/fxr_lane_pack.v > $(FORMAL_BUILD)/pack_$(1)/fxr_lane_pack.v
	@if cmp -s rtl/lane/fxr_lane_pack.v $(FORMAL_BUILD)/pack_$(1)/fxr_lane_pack.v; then \
	  echo "formal: the packer copy $(1) is unchanged"; exit 1; fi
	@sed 's#^\.\./rtl/lane/fxr_lane_pack\.v#$(FORMAL_BUILD)/pack_$(1)/fxr_lane_pack.v#' \
	  formal/pack_gate.sby > $(FORMAL_BUILD)/pack_$(1)/pack.sby
	@(cd formal && sby -f -d $(FORMAL_BUILD)/pack_$(1)/run $(FORMAL_BUILD)/pack_$(1)/pack.sby $(2) \
	  > $(FORMAL_BUILD)/pack_$(1)/run.log 2>&1); \
	status=$$?; \
	if [ $$status -ne 2 ]; then echo "formal: the packer copy $(1) was not refused (exit $$status)"; exit 1; fi; \
	echo "formal: the packer copy $(1) is refused by task $(2), as it must be"
endef

PACK_OFFTERM := s/data_moved_q <= data_load | (~enable/data_moved_q <= data_load | (enable/

formal-pack-open:
	$(call pack_open,nodata,prove,s/data_moved_q <= data_load | /data_moved_q <= /)
	$(call pack_open,offterm,prove,$(PACK_OFFTERM))
	$(call pack_open,alwaysoff,idle,s/data_moved_q <= data_load | .*;/data_moved_q <= data_load | ~enable | in_valid;/)
