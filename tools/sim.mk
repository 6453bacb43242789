# Testbench runs in Verilator and in Poppy

SIM_BUILD ?= build/tb
SIM_TOOLS = verilator poppy
SIM_JOBS ?= 4
BENCH_TOP = nechako_tb
BENCH_FILES = tb/vtc_model_pkg.sv tb/vtc_bench_pkg.sv tb/nechako_tb.sv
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

# Verilator, from a random start state in every flop and memory
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) \
	--x-initial unique --x-assign unique --top-module $(BENCH_TOP)
VERILATOR_BIN = $(SIM_BUILD)/verilator/$(BENCH_TOP)

$(VERILATOR_BIN): $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/verilator -o $(BENCH_TOP) \
		$(BENCH_FILES) $(BENCH_RTL) > $(SIM_BUILD)/verilator/build.log 2>&1 \
		|| { tail -30 $(SIM_BUILD)/verilator/build.log; exit 1; }

# One log a run; a run passes only if its last line is BENCH PASS
$(SIM_BUILD)/verilator/run_%.log: $(VERILATOR_BIN) FORCE
	@start=$$(date +%s%N); \
	$(VERILATOR_BIN) $(BENCH_ARGS_$*) +verilator+rand+reset+2 +verilator+seed+7 $(BENCH_PERIOD) > $@ 2>&1; \
	end=$$(date +%s%N); \
	last=$$(grep -vE '^- ' $@ | tail -n 1); \
	printf '%-14s %-60s %6d ms\n' $* "$$(grep -E '^(BENCH|FIGURE)' $@ | tr '\n' ' ')" $$(( (end - start) / 1000000 )); \
	test "$$last" = "BENCH PASS" || { grep -m 12 -E 'ERROR|Error' $@; exit 1; }

bench: $(addprefix $(SIM_BUILD)/verilator/run_,$(addsuffix .log,$(BENCH_RUNS)))

# Poppy, four-state, with the design from a random two-state start
POPPY_SEED ?= 3
POPPY_FLAGS = --top $(BENCH_TOP) --two-state=random:$(POPPY_SEED) --two-state-module nechako_vtc --seed $(POPPY_SEED)

$(SIM_BUILD)/poppy/run_%.log: $(BENCH_FILES) $(BENCH_RTL) FORCE
	@mkdir -p $(SIM_BUILD)/poppy
	@start=$$(date +%s%N); \
	poppy sim $(POPPY_FLAGS) --cache $(SIM_BUILD)/poppy/cache $(BENCH_FILES) $(BENCH_RTL) \
		$(BENCH_ARGS_$*) $(BENCH_PERIOD) > $@ 2>&1; \
	end=$$(date +%s%N); \
	last=$$(grep -E '^(BENCH|ERROR)' $@ | tail -n 1); \
	printf '%-14s %-60s %6d ms\n' $* "$$(grep -E '^(BENCH|FIGURE)' $@ | tr '\n' ' ')" $$(( (end - start) / 1000000 )); \
	test "$$last" = "BENCH PASS" || { grep -m 12 -E 'ERROR|rror' $@; exit 1; }

bench-poppy: $(addprefix $(SIM_BUILD)/poppy/run_,$(addsuffix .log,$(BENCH_RUNS)))

.PHONY: bench bench-poppy FORCE
FORCE:
# Netlist runs of the post-layout checks, four-state from an unknown start
# $(call gate_sim,TOP,CACHE,FILES AND ARGUMENTS)
GATE_SIM_THREADS ?= 4
gate_sim = poppy sim --top $(1) --timescale 1ns/1ps --threads $(GATE_SIM_THREADS) \
	--build-threads $(GATE_SIM_THREADS) --cache $(2) $(3)
