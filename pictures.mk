# Floorplan and congestion pictures of both routed layouts, included by the top Makefile
# They read the layouts in $(B) and $(R) as they are and never rebuild them, so a missing file
# stops the target. Point them at other layouts with NECHAKO_BUILD=... REVB_BUILD=...
PICTURES = build/pictures
PICTURE_LEFS = $(filter-out %_tech_1x_201209.lef,$(GDS_LEFS))

.PHONY: floorplan-images congestion-images

floorplan-images congestion-images: THREADS = 4

# $(call require,FILES)
define require
	@for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	@mkdir -p $(PICTURES)
endef

# $(call floorplan_image,BUILD,NAME,TITLE)
define floorplan_image
	python3 scripts/floorplan_image.py --def $(1)/final.def --lef $(PICTURE_LEFS) --title "$(3)" \
		--out runs/$(2).png
endef

floorplan-images:
	$(call require,$(B)/final.def $(R)/final.def)
	$(call floorplan_image,$(B),floorplan,Nechako-VTC rev A)
	$(call floorplan_image,$(R),revb_floorplan,Nechako-VTC rev B)

# The router's global route of each final database, with its usage and capacity of every gcell
# $(call congestion_image,BUILD,NAME,SDC,TITLE)
define congestion_image
	NECHAKO_BUILD=$(PICTURES) SDC_FUNC=$(3) ROUTED_ODB=$(1)/final.odb CONGESTION_DATA=$(PICTURES)/$(2)_gcells.txt \
		$(PNR_RUN) scripts/congestion_dump.tcl > $(PICTURES)/$(2)_gcells.log 2>&1 \
		|| { tail -5 $(PICTURES)/$(2)_gcells.log; exit 1; }
	@grep -E "^(detailed wires|M5 strips|gcell grid)" $(PICTURES)/$(2)_gcells.log
	python3 scripts/congestion_image.py --grid $(PICTURES)/$(2)_gcells.txt --def $(1)/final.def \
		--lef $(PICTURE_LEFS) --title "$(4)" --out runs/$(2).png > $(PICTURES)/$(2).txt
	@cat $(PICTURES)/$(2).txt
endef

congestion-images:
	$(call require,$(B)/final.odb $(B)/final.def $(R)/final.odb $(R)/final.def)
	$(call congestion_image,$(B),congestion,$(SDC_FUNC),Nechako-VTC rev A)
	$(call congestion_image,$(R),revb_congestion,$(REVB_SDC),Nechako-VTC rev B)

# Static drop of each rail from the 1.2 GHz sign-off runs of both revisions, whose currents are
# the higher
# $(call drop_maps,RUN,PREFIX,TITLE)
define drop_maps
	python3 scripts/ir_map.py $(1) --out $(PICTURES)/$(2) --title "$(3)"
	cp $(PICTURES)/$(2)/VDD_drop.png runs/$(2)_VDD_drop.png
	cp $(PICTURES)/$(2)/VSS_drop.png runs/$(2)_VSS_drop.png
endef

.PHONY: drop-maps drop-maps-fails

drop-maps:
	$(call require,$(G12_SIGNOFF_OUT)/report.json $(G12_REVB_SIGNOFF_OUT)/report.json)
	$(call drop_maps,$(G12_SIGNOFF_OUT),reva,Nechako-VTC rev A at 1.2 GHz)
	$(call drop_maps,$(G12_REVB_SIGNOFF_OUT),revb,Nechako-VTC rev B at 1.2 GHz)

# A run whose voltage file holds a value that is not a number must stop the map.
drop-maps-fails:
	@mkdir -p $(PICTURES)/drop_bad
	@if python3 scripts/ir_map.py tests/cases/ir_map_bad --out $(PICTURES)/drop_bad > $(PICTURES)/drop_bad.log 2>&1; then \
		echo "the drop map drew a run with an unreadable voltage"; exit 1; \
	fi
	@grep -q "VDD.voltage.csv:4: cannot read" $(PICTURES)/drop_bad.log \
		|| { echo "the drop map failed, but not on the unreadable voltage"; cat $(PICTURES)/drop_bad.log; exit 1; }
	@echo "the drop map rejected the unreadable voltage, as it must"
