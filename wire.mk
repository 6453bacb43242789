# Routed wire length by net class and the flop-to-flop length of the scan chains
# The targets read a finished layout as it is and never start a flow stage, so a missing
# final.def stops them. Point them at another layout with NECHAKO_BUILD=...
WIRE_BAD = tests/cases/wire_split_bad

.PHONY: wire-split wire-split-fails

wire-split:
	@test -s $(A)/final.def || { echo "wire split: $(A)/final.def is missing"; exit 1; }
	@rm -f $(A)/wire_split.txt
	@start=$$(date +%s); \
	LAYOUT_DEF=$(A)/final.def WIRE_REPORT=$(A)/wire_split.txt $(CHECK_RUN) scripts/wire_split.tcl \
		> $(A)/wire_split.log 2>&1 || { grep -E '^FAIL|Error' $(A)/wire_split.log; exit 1; }; \
	cat $(A)/wire_split.txt; echo "wire split of $(A)/final.def in $$(( $$(date +%s) - start )) s"

# The split of a small placed layout without routing; it must fail on the missing wiring alone.
wire-split-fails:
	@mkdir -p $(A)
	@if LAYOUT_DEF=$(WIRE_BAD)/placed.def $(CHECK_RUN) scripts/wire_split.tcl > $(A)/wire_split_bad.log 2>&1; then \
		echo "wire split passed a layout without routing"; exit 1; \
	fi
	@grep -q '^FAIL no routed wiring in $(WIRE_BAD)/placed.def' $(A)/wire_split_bad.log \
		|| { echo "wire split failed, but not on the missing routing"; tail -5 $(A)/wire_split_bad.log; exit 1; }
	@test "$$(grep -c '^FAIL' $(A)/wire_split_bad.log)" = 1 \
		|| { echo "wire split failed on more than the missing routing"; grep '^FAIL' $(A)/wire_split_bad.log; exit 1; }
	@echo "wire split rejected the placed layout without routing, as it must"
