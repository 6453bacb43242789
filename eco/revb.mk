# Rev B: the ECO on a copy of rev A's routed database, its GDS and its own checks
R := $(REVB_BUILD)
# The ECO starts from rev A's routed database.
REVB_START ?= $(B)
REVB_SDC = constraints/nechako_g12_revb_func.sdc
REVB_OWN = build/own_revb
REVB_SHIFT_SDC = constraints/nechako_shift.sdc
REVB_INPUTS = eco/revb.tcl eco/revb_shift.tcl eco/slot_pins.tcl $(REVB_SDC) $(REVB_SHIFT_SDC) \
	constraints/nechako_common.sdc $(ROUTE_COMMON)

.PHONY: revb layout-images eco-count eco-count-fails check-floorplan-revb check-floorplan-revb-fails \
	revb-scan-flush revb-reset-xcheck revb-slvt-share

revb: $(R)/final.gds

$(R)/eco.key: $(REVB_START)/13_fill.key $(REVB_INPUTS) FORCE
	$(write_key)

$(R)/13_fill.odb: override THREADS = $(LAYOUT_THREADS)
$(R)/13_fill.odb: $(R)/eco.key | $(REVB_START)/13_fill.odb
	@echo "stage revb_eco"
	@mkdir -p $(R)/reva
	cp $(REVB_START)/13_fill.odb $(R)/reva/13_fill.odb
	@start=$$(date +%s); \
	NECHAKO_BUILD=$(R) REVA_BUILD=$(R)/reva SDC_FUNC=$(REVB_SDC) $(PNR_RUN) eco/revb.tcl > $(R)/eco.log 2>&1 \
		|| { tail -20 $(R)/eco.log; exit 1; }; \
	echo "revb_eco $$(( $$(date +%s) - start )) s" >> $(R)/stage_times.txt
	@grep -E "^(ECO cells|rev B slot pins)" $(R)/eco.log
	@NECHAKO_BUILD=$(R) SDC_SHIFT=$(REVB_SHIFT_SDC) $(PNR_RUN) eco/revb_shift.tcl > $(R)/eco_shift.log 2>&1 \
		|| { tail -20 $(R)/eco_shift.log; rm -f $@; exit 1; }
	@grep -E "^shift:" $(R)/eco_shift.log

$(R)/final.odb $(R)/final.def $(R)/final.v: $(R)/13_fill.odb

$(R)/14_gds.key: $(R)/eco.key scripts/gds_merge.py FORCE
	$(write_key)

$(R)/final.gds: $(R)/14_gds.key | $(R)/13_fill.odb
	$(call gds_merge,$(R))

# Pictures of both routed layouts, and of the north-east corner with the slot pins
CORNER_AREA = 330 20 376.92 78.84
layout-images: $(B)/final.def $(R)/final.def
	for item in "$(B) routed" "$(R) revb_routed"; do set -- $$item; \
		QT_QPA_PLATFORM=offscreen PLACED_DEF=$$1/final.def IMAGE=runs/$$2.png $(CHECK_RUN) scripts/layout_image.tcl || exit 1; \
	done
	for item in "$(B) reva_corner" "$(R) revb_corner"; do set -- $$item; \
		QT_QPA_PLATFORM=offscreen PLACED_DEF=$$1/final.def IMAGE=runs/$$2.png AREA="$(CORNER_AREA)" \
			$(CHECK_RUN) scripts/layout_image.tcl || exit 1; \
	done

# Instances added, moved or removed against rev A, at most 2%
eco-count: $(R)/final.def $(B)/final.def
	python3 scripts/eco_count.py $(B)/final.def $(R)/final.def

eco-count-fails:
	@if python3 scripts/eco_count.py tests/cases/eco_count_bad/start.def tests/cases/eco_count_bad/eco.def; then \
		echo "ECO count passed a layout with a tenth of its cells moved"; exit 1; \
	fi
	@echo "ECO count rejected the layout with a tenth of its cells moved, as it must"

# Floorplan and scan rules with the slot pins in the east third of the north edge
check-floorplan-revb: $(R)/final.def
	SLOT_PINS=north PLACED_DEF=$(R)/final.def FLOORPLAN_DEF=$(B)/2_floorplan.def \
		$(CHECK_RUN) scripts/check_floorplan.tcl

# Rev A's layout, with its slot pins on the east edge, must fail that check.
check-floorplan-revb-fails: $(B)/final.def
	@mkdir -p $(REVB_OWN)
	@if SLOT_PINS=north PLACED_DEF=$(B)/final.def FLOORPLAN_DEF=$(B)/2_floorplan.def \
		$(CHECK_RUN) scripts/check_floorplan.tcl > $(REVB_OWN)/floorplan_bad.log 2>&1; then \
		echo "rev B's floorplan check passed slot pins on the east edge"; exit 1; \
	fi
	@grep -q "^FAIL port slot.* on the right edge.*expected top" $(REVB_OWN)/floorplan_bad.log \
		|| { echo "rev B's floorplan check failed, but not on the slot pins"; exit 1; }
	@echo "rev B's floorplan check rejected rev A's slot pins on the east edge, as it must"

# Scan flush, control outputs after reset and SLVT share of rev B's netlist
revb-scan-flush revb-reset-xcheck revb-slvt-share: $(R)/final.v
	make --no-print-directory CHECK_NETLIST=$(R)/final.v OWN_BUILD=$(REVB_OWN) $(patsubst revb-%,%,$@)

POST_LAYOUT_CHECKS += eco-count eco-count-fails check-floorplan-revb check-floorplan-revb-fails \
	revb-scan-flush revb-reset-xcheck revb-slvt-share equiv-revb
