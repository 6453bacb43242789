# Mask layers of a metal-only change against its base release
# The base release is the last one whose full mask set was made, and it is named here alone. A
# metal-only change is laid out in METAL_BUILD and METAL_REVB_BUILD on the base that rtl/ rebuilds,
# and each revision's new GDS is compared with the base's. The check fails if a base layer (M1, V0
# and everything below them) differs, and a file left unnamed fails it too.
RELEASE = 2.1
BASE_RELEASE = 2.1
METAL_BUILD ?= build/nechako_metal
METAL_REVB_BUILD ?= build/nechako_metal_revb
BASE_GDS_A ?= $(B)/final.gds
BASE_GDS_B ?= $(R)/final.gds
NEW_GDS_A ?= $(METAL_BUILD)/final.gds
NEW_GDS_B ?= $(METAL_REVB_BUILD)/final.gds
MASK_THREADS = 4
MASK_LAYERS_BAD = $(OWN_BUILD)/mask_layers_bad

# $(call mask_compare,BASE,NEW,LABEL,STEM) writes STEM.txt and STEM.log, and is true only when the
# check ran to its end and passed.
define mask_compare
mkdir -p "$$(dirname $(4))" && rm -f $(4).txt && \
klayout -b -r scripts/mask_layers.py -rd base="$(1)" -rd new="$(2)" -rd label="$(3)" -rd report=$(4).txt \
	-rd lyp=$(ASAP7_DIR)/KLayout/asap7.lyp -rd lyt=$(ASAP7_DIR)/KLayout/asap7.lyt \
	-rd threads=$(MASK_THREADS) > $(4).log 2>&1 && \
grep -qx "MASK LAYERS PASS $(3)" $(4).txt
endef

.PHONY: mask-layers mask-layers-fails

# A report that the check could not write is made from its log, so a crash shows too. A release
# that is itself the base has no earlier base to compare with, and the check fails as not run.
mask-layers:
	@if [ "$(RELEASE)" = "$(BASE_RELEASE)" ]; then \
		echo "mask-layers not run: release $(RELEASE) is the base release, a full mask set, and has no earlier base"; \
		exit 1; \
	fi
	@status=0; \
	for rev in A B; do \
		case $$rev in A) base='$(BASE_GDS_A)'; new='$(NEW_GDS_A)';; B) base='$(BASE_GDS_B)'; new='$(NEW_GDS_B)';; esac; \
		stem=$(OWN_BUILD)/mask_layers_rev$$rev; \
		$(call mask_compare,$$base,$$new,rev $$rev,$$stem) || status=1; \
		test -s $$stem.txt || cp $$stem.log $$stem.txt; \
		cat $$stem.txt; echo; \
	done; \
	test $$status = 0

# The small pair with a change on M2 and V1 alone must pass, and the copy that also moves one M1
# shape must fail on M1 alone. A missing file must fail too.
mask-layers-fails:
	@mkdir -p $(MASK_LAYERS_BAD)
	@klayout -b -r tests/cases/mask_layers_bad/make_cases.py -rd out=$(MASK_LAYERS_BAD) \
		-rd lyp=$(ASAP7_DIR)/KLayout/asap7.lyp > $(MASK_LAYERS_BAD)/make_cases.log 2>&1 \
		|| { cat $(MASK_LAYERS_BAD)/make_cases.log; exit 1; }
	@$(call mask_compare,$(MASK_LAYERS_BAD)/base.gds,$(MASK_LAYERS_BAD)/good.gds,good,$(MASK_LAYERS_BAD)/good) \
		|| { echo "mask layer check failed the good change"; cat $(MASK_LAYERS_BAD)/good.log; exit 1; }
	@test "$$(awk '$$4 == "differs" {print $$2}' $(MASK_LAYERS_BAD)/good.txt | sort | tr '\n' ' ')" = "M2 V1 " \
		|| { echo "mask layer check passed the good change, but did not list M2 and V1 alone"; cat $(MASK_LAYERS_BAD)/good.txt; exit 1; }
	@echo "good.gds: $$(grep '^layers that differ' $(MASK_LAYERS_BAD)/good.txt)"
	@if $(call mask_compare,$(MASK_LAYERS_BAD)/base.gds,$(MASK_LAYERS_BAD)/bad_m1.gds,bad_m1,$(MASK_LAYERS_BAD)/bad_m1); then \
		echo "mask layer check passed bad_m1.gds"; exit 1; \
	fi
	@grep -q '^FAIL base layer [0-9]*/0 (M1) differs' $(MASK_LAYERS_BAD)/bad_m1.txt \
		&& test "$$(grep -c '^FAIL' $(MASK_LAYERS_BAD)/bad_m1.txt)" = 1 \
		|| { echo "mask layer check failed bad_m1.gds, but not on M1 alone"; cat $(MASK_LAYERS_BAD)/bad_m1.log; exit 1; }
	@echo "bad_m1.gds: $$(grep '^FAIL' $(MASK_LAYERS_BAD)/bad_m1.txt)"
	@if $(call mask_compare,$(MASK_LAYERS_BAD)/base.gds,$(MASK_LAYERS_BAD)/missing.gds,missing,$(MASK_LAYERS_BAD)/missing); then \
		echo "mask layer check passed a missing file"; exit 1; \
	fi
	@echo "missing.gds: $$(grep '^FAIL' $(MASK_LAYERS_BAD)/missing.log)"
	@echo "mask layer check passed the metal change and rejected the M1 change and the missing file, as it must"

POST_LAYOUT_CHECKS += mask-layers-fails
