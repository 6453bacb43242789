# Routed wire length by net class and the flop-to-flop length of the scan chains
# The targets read a finished layout as it is and never start a flow stage, so a missing
# final.def stops them. Point them at another layout with NECHAKO_BUILD=...
WIRE_BAD = tests/cases/wire_split_bad

.PHONY: wire-split wire-split-fails

wire-split:
	@test -s $(B)/final.def || { echo "wire split: $(B)/final.def is missing"; exit 1; }
	@rm -f $(B)/wire_split.txt
	@start=$$(date +%s); \
	LAYOUT_DEF=$(B)/final.def WIRE_REPORT=$(B)/wire_split.txt $(CHECK_RUN) scripts/wire_split.tcl \
		> $(B)/wire_split.log 2>&1 || { grep -E '^FAIL|Error' $(B)/wire_split.log; exit 1; }; \
	cat $(B)/wire_split.txt; echo "wire split of $(B)/final.def in $$(( $$(date +%s) - start )) s"

# The split of a small placed layout without routing; it must fail on the missing wiring alone.
wire-split-fails:
	@mkdir -p $(B)
	@if LAYOUT_DEF=$(WIRE_BAD)/placed.def $(CHECK_RUN) scripts/wire_split.tcl > $(B)/wire_split_bad.log 2>&1; then \
		echo "wire split passed a layout without routing"; exit 1; \
	fi
	@grep -q '^FAIL no routed wiring in $(WIRE_BAD)/placed.def' $(B)/wire_split_bad.log \
		|| { echo "wire split failed, but not on the missing routing"; tail -5 $(B)/wire_split_bad.log; exit 1; }
	@test "$$(grep -c '^FAIL' $(B)/wire_split_bad.log)" = 1 \
		|| { echo "wire split failed on more than the missing routing"; grep '^FAIL' $(B)/wire_split_bad.log; exit 1; }
	@echo "wire split rejected the placed layout without routing, as it must"
