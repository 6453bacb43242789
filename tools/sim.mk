# Testbench runs in Verilator and in Poppy

SIM_BUILD ?= build/tb
SIM_TOOLS = verilator poppy
SIM_JOBS ?= 4
BENCH_TOP = nechako_tb
BENCH_FILES = tb/vtc_model_pkg.sv tb/vtc_bench_pkg.sv tb/nechako_tb.sv
# Assertions bound into the design. The sign-off's bench runs can't take them, since its design
# check refuses a bind, so they are compiled here alone.
BENCH_CHECKS = tb_checks/vtc_stage_read_check.sv
BENCH_RTL = $(wildcard rtl/*.v rtl/lib/*.v) $(wildcard macros/*.v)
BENCH_PERIOD = +period_ns=0.909

BENCH_RUNS = workload random remap close region axi_error core_reset apb_reset reset_min enable_drop random_seed2 workload_tri64
BENCH_ARGS_workload = +test=workload
BENCH_ARGS_random = +test=random +seed=1
BENCH_ARGS_remap = +test=remap
BENCH_ARGS_close = +test=close
BENCH_ARGS_region = +test=region
BENCH_ARGS_axi_error = +test=axi_error
BENCH_ARGS_core_reset = +test=core_reset
BENCH_ARGS_apb_reset = +test=apb_reset
BENCH_ARGS_reset_min = +test=reset_min
BENCH_ARGS_enable_drop = +test=enable_drop
BENCH_ARGS_random_seed2 = +test=random +seed=2
BENCH_ARGS_workload_tri64 = +test=workload +tri64=1

# The design at a packer width of 128, from a copy of the top whose default width is changed,
# since the bench may not set the design's parameters. The bench reads the width from +pack_width.
WIDE_RUNS = workload region
WIDE_ARGS = +pack_width=128
WIDE_RTL_DIR = $(SIM_BUILD)/rtl_128
WIDE_RTL = $(WIDE_RTL_DIR)/nechako_vtc.v $(filter-out rtl/nechako_vtc.v,$(BENCH_RTL))

$(WIDE_RTL_DIR)/nechako_vtc.v: rtl/nechako_vtc.v
	@mkdir -p $(WIDE_RTL_DIR)
	sed 's/^\(    parameter PACK_WIDTH = \)64$$/\1128/' $< > $@
	@grep -q '^    parameter PACK_WIDTH = 128$$' $@ || { echo "the top's PACK_WIDTH default was not found"; rm -f $@; exit 1; }

# Verilator, from a random start state in every flop and memory
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) \
	--x-initial unique --x-assign unique --top-module $(BENCH_TOP)
VERILATOR_BIN = $(SIM_BUILD)/verilator/$(BENCH_TOP)

$(VERILATOR_BIN): $(BENCH_FILES) $(BENCH_CHECKS) $(BENCH_RTL)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/verilator -o $(BENCH_TOP) \
		$(BENCH_FILES) $(BENCH_CHECKS) $(BENCH_RTL) > $(SIM_BUILD)/verilator/build.log 2>&1 \
		|| { tail -30 $(SIM_BUILD)/verilator/build.log; exit 1; }

# One log a run; a run passes only if the simulator exits 0 and its last line is BENCH PASS
$(SIM_BUILD)/verilator/run_%.log: $(VERILATOR_BIN) FORCE
	@start=$$(date +%s%N); \
	$(VERILATOR_BIN) $(BENCH_ARGS_$*) +verilator+rand+reset+2 +verilator+seed+7 $(BENCH_PERIOD) > $@ 2>&1; \
	status=$$?; end=$$(date +%s%N); \
	last=$$(grep -vE '^- ' $@ | tail -n 1); \
	printf '%-14s %-60s %6d ms\n' $* "$$(grep -E '^(BENCH|FIGURE)' $@ | tr '\n' ' ')" $$(( (end - start) / 1000000 )); \
	test $$status = 0 && test "$$last" = "BENCH PASS" || { grep -m 12 -E 'ERROR|Error' $@; exit 1; }

# The same at a packer width of 128
VERILATOR_WIDE_BIN = $(SIM_BUILD)/verilator_128/$(BENCH_TOP)

$(VERILATOR_WIDE_BIN): $(BENCH_FILES) $(BENCH_CHECKS) $(WIDE_RTL)
	@mkdir -p $(SIM_BUILD)/verilator_128
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/verilator_128 -o $(BENCH_TOP) \
		$(BENCH_FILES) $(BENCH_CHECKS) $(WIDE_RTL) > $(SIM_BUILD)/verilator_128/build.log 2>&1 \
		|| { tail -30 $(SIM_BUILD)/verilator_128/build.log; exit 1; }

$(SIM_BUILD)/verilator_128/run_%.log: $(VERILATOR_WIDE_BIN) FORCE
	@start=$$(date +%s%N); \
	$(VERILATOR_WIDE_BIN) $(BENCH_ARGS_$*) $(WIDE_ARGS) +verilator+rand+reset+2 +verilator+seed+7 $(BENCH_PERIOD) > $@ 2>&1; \
	status=$$?; end=$$(date +%s%N); \
	last=$$(grep -vE '^- ' $@ | tail -n 1); \
	printf '%-14s %-60s %6d ms\n' $*_128 "$$(grep -E '^(BENCH|FIGURE)' $@ | tr '\n' ' ')" $$(( (end - start) / 1000000 )); \
	test $$status = 0 && test "$$last" = "BENCH PASS" || { grep -m 12 -E 'ERROR|Error' $@; exit 1; }

bench: $(addprefix $(SIM_BUILD)/verilator/run_,$(addsuffix .log,$(BENCH_RUNS))) \
	$(addprefix $(SIM_BUILD)/verilator_128/run_,$(addsuffix .log,$(WIDE_RUNS)))

# Poppy, four-state, with the design from a random two-state start
POPPY_SEED ?= 3
POPPY_FLAGS = --top $(BENCH_TOP) --two-state=random:$(POPPY_SEED) --two-state-module nechako_vtc --seed $(POPPY_SEED)

$(SIM_BUILD)/poppy/run_%.log: $(BENCH_FILES) $(BENCH_CHECKS) $(BENCH_RTL) FORCE
	@mkdir -p $(SIM_BUILD)/poppy
	@start=$$(date +%s%N); \
	poppy sim $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy/cache $(BENCH_FILES) $(BENCH_CHECKS) $(BENCH_RTL) \
		$(BENCH_ARGS_$*) $(BENCH_PERIOD) > $@ 2>&1; \
	status=$$?; end=$$(date +%s%N); \
	last=$$(grep -E '^(BENCH|ERROR)' $@ | tail -n 1); \
	printf '%-14s %-60s %6d ms\n' $* "$$(grep -E '^(BENCH|FIGURE)' $@ | tr '\n' ' ')" $$(( (end - start) / 1000000 )); \
	test $$status = 0 && test "$$last" = "BENCH PASS" || { grep -m 12 -E 'ERROR|rror' $@; exit 1; }

$(SIM_BUILD)/poppy_128/run_%.log: $(BENCH_FILES) $(BENCH_CHECKS) $(WIDE_RTL) FORCE
	@mkdir -p $(SIM_BUILD)/poppy_128
	@start=$$(date +%s%N); \
	poppy sim $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy_128/cache $(BENCH_FILES) $(BENCH_CHECKS) $(WIDE_RTL) \
		$(BENCH_ARGS_$*) $(WIDE_ARGS) $(BENCH_PERIOD) > $@ 2>&1; \
	status=$$?; end=$$(date +%s%N); \
	last=$$(grep -E '^(BENCH|ERROR)' $@ | tail -n 1); \
	printf '%-14s %-60s %6d ms\n' $*_128 "$$(grep -E '^(BENCH|FIGURE)' $@ | tr '\n' ' ')" $$(( (end - start) / 1000000 )); \
	test $$status = 0 && test "$$last" = "BENCH PASS" || { grep -m 12 -E 'ERROR|rror' $@; exit 1; }

bench-poppy: $(addprefix $(SIM_BUILD)/poppy/run_,$(addsuffix .log,$(BENCH_RUNS))) \
	$(addprefix $(SIM_BUILD)/poppy_128/run_,$(addsuffix .log,$(WIDE_RUNS)))

.PHONY: bench bench-poppy FORCE
FORCE:

# Staging read rule: every run in both simulators, and the workload run on a copy of the RTL whose
# admission fills a bank that the packer still reads, which the assertion must fail in both.
READ_RULE_BAD = $(SIM_BUILD)/stage_read_bad
READ_RULE_PATCH = tests/cases/stage_read_bad/other_bank_busy.patch
READ_RULE_BAD_RTL = $(READ_RULE_BAD)/rtl/*.v $(READ_RULE_BAD)/rtl/lib/*.v $(wildcard macros/*.v)

# $(call read_rule_caught,SIMULATOR,LOG)
define read_rule_caught
if [ $$status = 0 ]; then echo "$(1) passed the RTL whose admission fills the packed bank"; exit 1; fi; \
grep -m 1 'outside the block' $(2) || { echo "$(1) failed, but not on the staging read rule"; tail -3 $(2); exit 1; }; \
test $$status = 1 || { echo "$(1) stopped with exit $$status, not 1"; exit 1; }
endef

.PHONY: stage-read-rule stage-read-rule-fails

stage-read-rule: bench bench-poppy

stage-read-rule-fails: $(BENCH_FILES) $(BENCH_CHECKS) $(READ_RULE_PATCH)
	@rm -rf $(READ_RULE_BAD) && mkdir -p $(READ_RULE_BAD)/verilator
	@cp -r rtl $(READ_RULE_BAD)/rtl
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(READ_RULE_BAD) < $(READ_RULE_PATCH)
	@verilator $(VERILATOR_FLAGS) -Mdir $(READ_RULE_BAD)/verilator -o $(BENCH_TOP) \
		$(BENCH_FILES) $(BENCH_CHECKS) $(READ_RULE_BAD_RTL) > $(READ_RULE_BAD)/verilator/build.log 2>&1 \
		|| { tail -30 $(READ_RULE_BAD)/verilator/build.log; exit 1; }
	@$(READ_RULE_BAD)/verilator/$(BENCH_TOP) $(BENCH_ARGS_workload) +verilator+rand+reset+2 +verilator+seed+7 \
		$(BENCH_PERIOD) > $(READ_RULE_BAD)/verilator.log 2>&1; status=$$?; \
	$(call read_rule_caught,verilator,$(READ_RULE_BAD)/verilator.log)
	@poppy sim $(POPPY_FLAGS) --cache $(READ_RULE_BAD)/poppy_cache $(BENCH_FILES) $(BENCH_CHECKS) $(READ_RULE_BAD_RTL) \
		$(BENCH_ARGS_workload) $(BENCH_PERIOD) > $(READ_RULE_BAD)/poppy.log 2>&1; status=$$?; \
	$(call read_rule_caught,poppy,$(READ_RULE_BAD)/poppy.log)
	@echo "the staging read rule failed the RTL whose admission fills the packed bank in both simulators, as it must"

# Netlist runs of the post-layout checks, four-state from an unknown start
# $(call gate_sim,TOP,CACHE,FILES AND ARGUMENTS)
GATE_SIM_THREADS ?= 4
gate_sim = poppy sim --top $(1) --timescale 1ns/1ps --threads $(GATE_SIM_THREADS) \
	--build-threads $(GATE_SIM_THREADS) --cache $(2) $(3)
