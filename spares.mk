# Spare cell islands of the finished layouts
# The targets read finished layouts only, so none of them starts a flow stage. After a metal-only
# change, SPARE_LAYOUT_A and SPARE_LAYOUT_B name the changed DEFs and SPARE_PATCH the patch that
# lists the spares it used. Without a patch, any used spare fails.
SPARE_CASES = tests/cases/spare_cells_bad
SPARE_BAD_LOGS = $(OWN_BUILD)/spare_cells_bad
SPARE_PATCH ?=
SPARE_LAYOUT_A ?= $(B)/final.def
SPARE_LAYOUT_B ?= $(R)/final.def

# $(call spare_run,DEF,LOG[,PATCH]) is true only when the check ran to its end and passed.
define spare_run
mkdir -p $(dir $(2)) && rm -f $(2) && \
SPARE_DEF=$(1) SPARE_PATCH=$(3) FLOW_HOME=$(FLOW_HOME) $(CHECK_RUN) scripts/check_spares.tcl > $(2) 2>&1 && \
grep -qx 'spare cells check: passed' $(2)
endef

# $(call spare_check,DEF,LOG[,PATCH]) also prints the failures and the tables.
define spare_check
status=0; \
$(call spare_run,$(1),$(2),$(3)) || status=1; \
grep -v -E '^\[INFO' $(2); \
test $$status = 0
endef

# $(call spare_bad,CASE,LINE[,PATCH]): the check must fail on CASE with one FAIL line, which starts
# with LINE.
define spare_bad
@if $(call spare_run,$(SPARE_CASES)/$(1).def,$(SPARE_BAD_LOGS)/$(1).log,$(3)); then \
	echo "spare cells check passed $(1).def"; exit 1; \
fi
@grep -q '^FAIL $(2)' $(SPARE_BAD_LOGS)/$(1).log \
	|| { echo "spare cells check failed $(1).def, but not on: $(2)"; grep -E '^FAIL|rror' $(SPARE_BAD_LOGS)/$(1).log; exit 1; }
@test "$$(grep -c '^FAIL' $(SPARE_BAD_LOGS)/$(1).log)" = 1 \
	|| { echo "spare cells check failed $(1).def on more than: $(2)"; grep '^FAIL' $(SPARE_BAD_LOGS)/$(1).log; exit 1; }
@echo "$(1).def: $$(grep '^FAIL' $(SPARE_BAD_LOGS)/$(1).log)"
endef

.PHONY: spare-cells spare-cells-revb spare-cells-fails

spare-cells:
	@$(call spare_check,$(SPARE_LAYOUT_A),$(OWN_BUILD)/spare_cells.log,$(SPARE_PATCH))

spare-cells-revb:
	@$(call spare_check,$(SPARE_LAYOUT_B),$(REVB_OWN)/spare_cells.log,$(SPARE_PATCH))

# The small layouts are written by the script beside them. The good one must pass, and each bad
# one must fail on its own fault alone.
spare-cells-fails:
	@$(call spare_run,$(SPARE_CASES)/good.def,$(SPARE_BAD_LOGS)/good.log) \
		|| { echo "spare cells check failed the good layout"; grep -E '^FAIL|rror' $(SPARE_BAD_LOGS)/good.log; exit 1; }
	@echo "good.def: $$(tail -1 $(SPARE_BAD_LOGS)/good.log)"
	$(call spare_bad,missing_type,island 1 has 0 XOR2x2_ASAP7_75t_R)
	$(call spare_bad,floating_input,spare_1_8 input B is floating)
	$(call spare_bad,loaded_output,spare_0_4 output Y drives net spare_use)
	$(call spare_bad,out_of_reach,u_far at .* um from the nearest complete island)
	@$(call spare_run,$(SPARE_CASES)/good_patch.def,$(SPARE_BAD_LOGS)/good_patch.log,$(SPARE_CASES)/spare_patch.txt) \
		|| { echo "spare cells check failed the changed layout with its patch"; grep -E '^FAIL|rror' $(SPARE_BAD_LOGS)/good_patch.log; exit 1; }
	@echo "good_patch.def: $$(tail -1 $(SPARE_BAD_LOGS)/good_patch.log)"
	$(call spare_bad,unlisted_use,spare_0_9 (NAND2x1_ASAP7_75t_R) is not in the patch,$(SPARE_CASES)/spare_patch.txt)
	$(call spare_bad,listed_tied,spare_0_26 (BUFx4_ASAP7_75t_R. patch line 5) is still on its tie net,$(SPARE_CASES)/spare_patch.txt)
	@echo "spare cells check passed the good layouts and rejected the six bad ones, as it must"

POST_LAYOUT_CHECKS += spare-cells spare-cells-revb spare-cells-fails
