# ============================================================================
# formal.mk : FIFO pointer code proof at every depth
# ============================================================================

FORMAL_BUILD  ?= $(CURDIR)/build/formal
FORMAL_DEPTHS := 6 7 8 9 10 11 12

.PHONY: formal formal-depths formal-plain

formal: formal-depths formal-plain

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
