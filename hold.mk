# Hold cell census of a routed layout, included by the top Makefile
# The targets read finished layouts only, so none of them starts a flow stage. Rev B is an ECO
# on rev A's routed database, so its cells are traced to rev A's stages.
HOLD_STAGES = 8_repair 9_cts 10_grt
HOLD_BAD = tests/cases/hold_cells_bad/extra_hold_cell.tcl

# $(call hold_census,DATABASE_BUILD,STAGE_BUILD,SDC,REPORT,LOG,PLANT) runs the census on
# DATABASE_BUILD's final layout, with PLANT sourced after the database is read.
define hold_census
for file in $(1)/final.odb $(1)/final.spef $(foreach stage,$(HOLD_STAGES),$(2)/$(stage).def); do \
	test -f $$file || { echo "hold cells: $$file is missing"; exit 1; }; \
done; \
HOLD_DB=$(1)/final.odb HOLD_SPEF=$(1)/final.spef HOLD_REPORT=$(4) HOLD_PLANT=$(6) \
	HOLD_STAGE_DEFS="$(foreach stage,$(HOLD_STAGES),$(2)/$(stage).def)" \
	NECHAKO_BUILD=$(1) THREADS=$(THREADS) SDC_FUNC=$(3) FLOW_HOME=$(FLOW_HOME) \
	$(PNR_RUN) scripts/hold_cells.tcl > $(5) 2>&1
endef

.PHONY: hold-cells hold-cells-revb hold-cells-fails

hold-cells:
	@start=$$(date +%s); \
	$(call hold_census,$(B),$(B),$(SDC_FUNC),$(B)/hold_cells.txt,$(B)/hold_cells.log) \
		|| { grep -E '^FAIL|Error' $(B)/hold_cells.log | head -40; exit 1; }; \
	cat $(B)/hold_cells.txt; echo "hold cell census of $(B) in $$(( $$(date +%s) - start )) s"

hold-cells-revb:
	@start=$$(date +%s); \
	$(call hold_census,$(R),$(B),$(REVB_SDC),$(R)/hold_cells.txt,$(R)/hold_cells.log) \
		|| { grep -E '^FAIL|Error' $(R)/hold_cells.log | head -40; exit 1; }; \
	cat $(R)/hold_cells.txt; echo "hold cell census of $(R) in $$(( $$(date +%s) - start )) s"

# The census on rev A with one more buffer, named as a hold cell, on the rst_n net; it must fail
# on that cell alone.
hold-cells-fails:
	@if $(call hold_census,$(B),$(B),$(SDC_FUNC),$(B)/hold_cells_bad.txt,$(B)/hold_cells_bad.log,$(HOLD_BAD)); then \
		echo "hold cell census passed a layout with a buffer on rst_n named as a hold cell"; exit 1; \
	fi
	@grep -q '^FAIL hold99999: no timed hold path' $(B)/hold_cells_bad.log \
		|| { echo "hold cell census failed, but not on the planted hold99999"; exit 1; }
	@test "$$(grep -c '^FAIL' $(B)/hold_cells_bad.log)" = 1 \
		|| { echo "hold cell census failed on more than the planted hold99999"; exit 1; }
	@echo "hold cell census rejected the buffer hold99999 on rst_n, as it must"
