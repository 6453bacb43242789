# Synthesis and equivalence, included by the top Makefile

NECHAKO_BUILD ?= build/nechako
RTL_FILES ?= $(wildcard rtl/*.v rtl/lib/*.v)
SYNTH_NETLIST = $(NECHAKO_BUILD)/1_synth.v
SYNTH_STAGES = $(NECHAKO_BUILD)/1_synth_stages
PLACED_NETLIST ?= $(NECHAKO_BUILD)/placed.v
SYNTH_THREADS ?= 8
SYNTH_TOOLS = gatesyn eqcheck tclsh
SYNTH_VT ?= RVT LVT SLVT

# Slow-corner Liberty of the chosen flavours, register files last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: synth synth-1-3 equiv-synth equiv-placed equiv-revb equiv-1-3

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(NECHAKO_BUILD)
	rm -rf $@ $(SYNTH_STAGES)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
		gatesyn tools/synth.tcl $(NECHAKO_BUILD) $(RTL_FILES) > $(NECHAKO_BUILD)/1_synth.log 2>&1 \
		|| { tail -20 $(NECHAKO_BUILD)/1_synth.log; exit 1; }
	grep -h "FLOW-040" $(NECHAKO_BUILD)/1_synth.log

# The release 1.3 RTL, synthesised on its own for the sign-off's comparison with the changed layout
RELEASE_SYNTH = $(RELEASE_BUILD)/1_synth.v
RELEASE_STAGES = $(RELEASE_BUILD)/1_synth_stages

synth-1-3: $(RELEASE_SYNTH)

$(RELEASE_SYNTH): $(RTL_1_3_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(RELEASE_BUILD)
	rm -rf $@ $(RELEASE_STAGES)
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
		gatesyn tools/synth.tcl $(RELEASE_BUILD) $(RTL_1_3_FILES) > $(RELEASE_BUILD)/1_synth.log 2>&1 \
		|| { tail -20 $(RELEASE_BUILD)/1_synth.log; exit 1; }
	grep -h "FLOW-040" $(RELEASE_BUILD)/1_synth.log

# Equivalence of a netlist with the RTL, in functional mode with scan held off
# $(1): netlist, $(2): work folder, $(3): RTL files and $(4): synthesis hints, by default the base's
# The checker refuses inputs in its own folder and paths through links, so it runs in the
# real folder with its inputs one level below. With two clocks the glitch rule must be off.
# An x or undriven net in the RTL has to match every value, so such findings are printed.
define run_eqcheck
	rm -rf $(2)
	mkdir -p $(2)/in
	gatesyn ref --top nechako_vtc $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(or $(3),$(RTL_FILES))
	grep -E "^(x|undriven|full_case|parallel_case) " $(2)/in/ref.findings || true
	tclsh tools/without_ports.tcl $(1) $(2)/in/net.v scan_out
	cp -r $(or $(4),$(SYNTH_STAGES)) $(2)/in/hints
	{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: 'nechako_vtc'"; \
		echo "verilog_design2_top: 'nechako_vtc'"; \
		echo "liberty_files: [$$(printf "'%s', " $(SYNTH_LIBS) | sed 's/, $$//')]"; \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk', 'pclk']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "hints: ['in/hints']"; \
		echo "threads: $(SYNTH_THREADS)"; \
		echo "budget_wall_s: 1800"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'eqcheck.log'"; \
	} > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -h "Verdict" eqcheck.out; exit $$status
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call run_eqcheck,$(SYNTH_NETLIST),$(NECHAKO_BUILD)/eqcheck_synth)

equiv-placed: $(PLACED_NETLIST) | $(SYNTH_NETLIST)
	$(call run_eqcheck,$(PLACED_NETLIST),$(NECHAKO_BUILD)/eqcheck_placed)

# Both layouts of release 1.3 against its RTL
# The checker pairs registers by name, so it reads a copy of each netlist in which the used spare
# flops carry the names of the registers that they build.
equiv-1-3 equiv-revb: equiv-%: | $(RELEASE_SYNTH)
	python3 scripts/spare_registers.py $(EQUIV_LAYOUT_$*)/final.v $(SPARE_PATCH) \
		$(RELEASE_BUILD)/1_synth_registers.tsv $(EQUIV_LAYOUT_$*)/final_registers.v
	$(call run_eqcheck,$(EQUIV_LAYOUT_$*)/final_registers.v,$(EQUIV_LAYOUT_$*)/eqcheck,$(RTL_1_3_FILES),$(RELEASE_STAGES))

EQUIV_LAYOUT_1-3 = $(RELEASE_BUILD)
EQUIV_LAYOUT_revb = $(REVB_BUILD)
