# Release 1.3: the spare patch in metal on release 1.2's routed rev A, and the base it starts from
A := $(RELEASE_BUILD)
SPARE_PATCH ?= eco/spare_patch_1_3.txt
METAL_INPUTS = eco/metal_1_3.tcl $(SPARE_PATCH) $(ROUTE_COMMON)
BASE_SHA = eco/base_1_2.sha256

.PHONY: metal base-1-2 drc-seeds

metal: $(A)/final.gds

# The stage reads release 1.2's routed database and writes the changed one into its own folder.
$(A)/13_fill.key: $(B)/13_fill.key $(METAL_INPUTS) FORCE
	$(write_key)

$(A)/final.odb: override THREADS = $(LAYOUT_THREADS)
$(A)/final.odb: $(A)/13_fill.key | $(B)/13_fill.odb
	@echo "stage metal_1_3"
	@start=$$(date +%s); \
	NECHAKO_BUILD=$(A) BASE_BUILD=$(B) SPARE_PATCH=$(SPARE_PATCH) $(PNR_RUN) eco/metal_1_3.tcl > $(A)/metal.log 2>&1 \
		|| { tail -20 $(A)/metal.log; rm -f $@; exit 1; }; \
	echo "metal_1_3 $$(( $$(date +%s) - start )) s" >> $(A)/stage_times.txt
	@grep -E "^(spare patch|nets to route|cells:|left without|new path)" $(A)/metal.log

$(A)/13_fill.odb $(A)/final.def $(A)/final.v $(A)/final.spef: $(A)/final.odb

$(A)/14_gds.key: $(A)/13_fill.key scripts/gds_merge.py FORCE
	$(write_key)

$(A)/final.gds: $(A)/14_gds.key | $(A)/final.odb
	$(call gds_merge,$(A))

# Release 1.2's base, rebuilt
# Rev A's flow and rev B's unchanged ECO on it must give release 1.2's routed DEFs exactly, so
# that the base layers of release 1.3 are the masks already made.
base-1-2: $(B)/final.def $(B)/final.gds
	@make --no-print-directory revb REVB_BUILD=$(BASE_REVB_BUILD) REVB_START=$(B)
	@status=0; \
	for item in "A $(B)/final.def" "B $(BASE_REVB_BUILD)/final.def"; do set -- $$item; \
		want=$$(awk -v rev=$$1 '$$2 == rev {print $$1}' $(BASE_SHA)); \
		got=$$(sha256sum < $$2 | cut -d' ' -f1); \
		if [ -n "$$want" ] && [ "$$got" = "$$want" ]; then echo "release 1.2 rev $$1 rebuilt: $$2 sha256 $$got"; \
		else echo "FAIL release 1.2 rev $$1: $$2 has sha256 $$got, release 1.2 has '$$want'"; status=1; fi; \
	done; \
	exit $$status
POST_LAYOUT_CHECKS += equiv-1-3

# Two more draws of DRC windows on each revision's changed GDS, since all of the change is in metal
DRC_SEEDS = 5 6
DRC_SEED_OUT = build/drc_seeds

drc-seeds:
	@mkdir -p $(DRC_SEED_OUT); status=0; \
	for seed in $(DRC_SEEDS); do for config in nechako nechako_revb; do \
		out=$(DRC_SEED_OUT)/$$config-seed$$seed; \
		signoff run signoff/$$config.toml --only drc --seed $$seed --out $$out > $$out.log 2>&1 || status=1; \
		echo "$$config seed $$seed: $$(grep -E '^(PASS|FAIL) +drc' $$out.log) $$(tail -1 $$out.log)"; \
	done; done; \
	exit $$status
