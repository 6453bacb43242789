# Post-layout checks: scan flush, control outputs after reset, SLVT share
OWN_BUILD ?= build/own
CHECK_NETLIST ?= $(B)/final.v

# Cell models from the slow-corner Liberty of every flavour
CELL_MODEL_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

$(OWN_BUILD)/cells.v: $(CELL_MODEL_LIBS)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_MODEL_LIBS); write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# Liberty gives no function for the clock gates, so every ICG cell of the netlist gets a renamed
# copy of our own model.
$(OWN_BUILD)/clock_gates.v: macros/ICGx1_ASAP7_75t_R.v $(CHECK_NETLIST)
	@mkdir -p $(dir $@)
	for cell in $$(grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $(CHECK_NETLIST) | sort -u); do \
		sed "s/module ICGx1_ASAP7_75t_R/module $$cell/" $<; \
	done > $@
	test -s $@

GATE_MODELS = $(OWN_BUILD)/cells.v $(OWN_BUILD)/clock_gates.v \
	macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v

# Scan flush
# $(call scan_flush,NETLIST,DIR) traces the chains, then shifts through all of them at once.
define scan_flush
mkdir -p $(2) && rm -f $(2)/chains.f $(2)/flush.log && status=0; \
python3 scripts/scan_flush.py $(1) --args $(2)/chains.f || status=1; \
$(call gate_sim,scan_flush_tb,$(2)/cache,-f $(2)/chains.f scripts/scan_flush.sv $(1) $(GATE_MODELS)) \
	> $(2)/flush.log 2>&1 || status=1; \
grep -E '^(chain|ERROR|SCAN)' $(2)/flush.log; \
grep -qx 'SCAN FLUSH PASS' $(2)/flush.log || status=1; \
test $$status = 0
endef

# Control outputs after reset
# $(call reset_xcheck,NETLIST,DIR)
define reset_xcheck
mkdir -p $(2) && rm -f $(2)/xcheck.log && status=0; \
$(call gate_sim,reset_xcheck_tb,$(2)/cache,scripts/reset_xcheck.sv $(1) $(GATE_MODELS)) \
	> $(2)/xcheck.log 2>&1 || status=1; \
grep -E 'unknown|released|known in|ERROR|RESET' $(2)/xcheck.log; \
grep -qx 'RESET XCHECK PASS' $(2)/xcheck.log || status=1; \
test $$status = 0
endef

.PHONY: scan-flush scan-flush-fails reset-xcheck reset-xcheck-fails slvt-share slvt-share-fails

scan-flush: $(CHECK_NETLIST) $(GATE_MODELS)
	@$(call scan_flush,$(CHECK_NETLIST),$(OWN_BUILD)/scan_flush)

reset-xcheck: $(CHECK_NETLIST) $(GATE_MODELS)
	@$(call reset_xcheck,$(CHECK_NETLIST),$(OWN_BUILD)/reset_xcheck)

slvt-share: $(CHECK_NETLIST)
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

# Each check on a bad copy of its input; these targets pass only when the check fails.
SCAN_FLUSH_BAD = $(OWN_BUILD)/scan_flush_bad
RESET_XCHECK_BAD = $(OWN_BUILD)/reset_xcheck_bad

$(SCAN_FLUSH_BAD)/bad.v: $(CHECK_NETLIST) tests/cases/scan_flush_bad/swap_chains.sed
	@mkdir -p $(dir $@)
	sed -f tests/cases/scan_flush_bad/swap_chains.sed $< > $@
	! cmp -s $< $@

scan-flush-fails: $(SCAN_FLUSH_BAD)/bad.v $(GATE_MODELS)
	@if ( $(call scan_flush,$<,$(SCAN_FLUSH_BAD)) ); then \
		echo "scan flush passed a netlist with two chains swapped"; exit 1; \
	fi
	@echo "scan flush rejected the netlist with chains 3 and 4 swapped, as it must"

$(RESET_XCHECK_BAD)/bad.v: $(CHECK_NETLIST) tests/cases/reset_xcheck_bad/hold_output_flop.py
	@mkdir -p $(dir $@)
	python3 tests/cases/reset_xcheck_bad/hold_output_flop.py $< $@ apb_irq

reset-xcheck-fails: $(RESET_XCHECK_BAD)/bad.v $(GATE_MODELS)
	@if ( $(call reset_xcheck,$<,$(RESET_XCHECK_BAD)) ); then \
		echo "reset check passed a netlist with apb_irq unreset"; exit 1; \
	fi
	@grep -q '^apb_irq unknown' $(RESET_XCHECK_BAD)/xcheck.log \
		|| { echo "reset check failed, but not on apb_irq"; exit 1; }
	@echo "reset check rejected the netlist with apb_irq unreset, as it must"

slvt-share-fails:
	@if python3 scripts/slvt_share.py tests/cases/slvt_share_bad/over_limit.v; then \
		echo "SLVT share passed a netlist over the limit"; exit 1; \
	fi
	@echo "SLVT share rejected the small netlist over the limit, as it must"

POST_LAYOUT_CHECKS += scan-flush reset-xcheck slvt-share scan-flush-fails reset-xcheck-fails slvt-share-fails

# Placed design against its constraints, macros and supplies
PLACED_CHECK = NECHAKO_BUILD=$(B) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) FLOW_HOME=$(FLOW_HOME)

.PHONY: check-placed check-placed-fails revb-margin ci-function ci-early macro-accesses

check-placed: $(B)/8_repair.odb
	$(PLACED_CHECK) $(PNR_RUN) flow/check_placed.tcl > $(B)/check_placed.log 2>&1 \
		|| { grep -E '^FAIL|check_placed' $(B)/check_placed.log; exit 1; }
	@grep 'check_placed' $(B)/check_placed.log

# The same check with a constraint on a port that doesn't exist; it must fail.
check-placed-fails: $(B)/8_repair.odb
	@if CHECK_SDC="$(SDC_FUNC) tests/cases/constraints_bad/unmatched.sdc" $(PLACED_CHECK) \
		$(PNR_RUN) flow/check_placed.tcl > $(B)/check_placed_bad.log 2>&1; then \
		echo "check_placed passed a constraint that matches nothing"; exit 1; \
	fi
	@grep -q "vtx4_valid' not found" $(B)/check_placed_bad.log \
		|| { echo "check_placed failed, but not on the bad constraint"; exit 1; }
	@echo "check_placed rejected the constraint on a missing port, as it must"

# Rev A placement under rev B's constraints and pins
revb-margin: $(B)/8_repair.odb
	$(PLACED_CHECK) SDC_REVB=constraints/nechako_g12_revb_func.sdc $(PNR_RUN) flow/revb_margin.tcl \
		> $(B)/revb_margin.log 2>&1 || { tail -20 $(B)/revb_margin.log; exit 1; }
	@grep -E '^MARGIN|worst slack' $(B)/revb_margin.log

# Sign-off groups that need no layout, and the early check of the placed design
SIGNOFF_CONFIG = signoff/nechako.toml

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function

ci-early: $(B)/8_repair.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/placed.def -D build=$(B) --out build/ci/early
	signoff run signoff/nechako_g12.toml --early $(B)/placed.def -D build=$(B) --out build/ci/early_g12

# Register file accesses on the sustained workload, each macro's reads and writes beside the
# transfers that the function needs (indices, new vertices, triangles, FIFO beats). This is a
# measurement for the run records, and it fails only when the run or its counts are missing.
ACCESS_BUILD = build/accesses
ACCESS_COUNTER = tb_checks/vtc_macro_accesses.sv

macro-accesses: $(BENCH_FILES) $(ACCESS_COUNTER) $(BENCH_RTL)
	@rm -rf $(ACCESS_BUILD) && mkdir -p $(ACCESS_BUILD)
	@verilator $(VERILATOR_FLAGS) -Mdir $(ACCESS_BUILD) -o $(BENCH_TOP) \
		$(BENCH_FILES) $(ACCESS_COUNTER) $(BENCH_RTL) > $(ACCESS_BUILD)/build.log 2>&1 \
		|| { tail -30 $(ACCESS_BUILD)/build.log; exit 1; }
	@$(ACCESS_BUILD)/$(BENCH_TOP) $(BENCH_ARGS_workload) +verilator+rand+reset+2 +verilator+seed+7 \
		$(BENCH_PERIOD) > $(ACCESS_BUILD)/workload.log 2>&1 \
		|| { tail -5 $(ACCESS_BUILD)/workload.log; exit 1; }
	@test "$$(grep -c '^ACCESSES .* reads ' $(ACCESS_BUILD)/workload.log)" = 17 \
		|| { echo "the workload run printed no count for some macros"; exit 1; }
	@grep '^ACCESSES' $(ACCESS_BUILD)/workload.log | sed 's/nechako_tb\.dut\.//; s/\.u_accesses//' | tee $(ACCESS_BUILD)/accesses.txt
