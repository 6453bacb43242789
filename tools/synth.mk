# Synthesis and equivalence, included by the top Makefile

NECHAKO_BUILD ?= build/nechako
RTL_FILES ?= $(wildcard rtl/*.v rtl/lib/*.v)
SYNTH_NETLIST = $(NECHAKO_BUILD)/1_synth.v
SYNTH_STAGES = $(NECHAKO_BUILD)/1_synth_stages
# The hints hold the stages too, and tell the checker which registers went behind a clock gate.
SYNTH_HINTS = $(NECHAKO_BUILD)/1_synth_hints
PLACED_NETLIST ?= $(NECHAKO_BUILD)/placed.v
SYNTH_THREADS ?= 8
SYNTH_TOOLS = gatesyn eqcheck tclsh
SYNTH_VT ?= RVT LVT SLVT

# Slow-corner Liberty of the chosen flavours, register files last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib

.PHONY: synth equiv-synth equiv-placed equiv-revb equiv-fold equiv-fold-fails

synth: $(SYNTH_NETLIST)

# $(call run_synth,FOLDER,RTL FILES) writes FOLDER/1_synth.v and its stages.
define run_synth
	mkdir -p $(1)
	rm -rf $(1)/1_synth.v $(1)/1_synth_stages $(1)/1_synth_hints
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
		gatesyn tools/synth.tcl $(1) $(2) > $(1)/1_synth.log 2>&1 \
		|| { tail -20 $(1)/1_synth.log; exit 1; }
	grep -h "FLOW-040" $(1)/1_synth.log
endef

$(SYNTH_NETLIST): $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
	$(call run_synth,$(NECHAKO_BUILD),$(RTL_FILES))

# Equivalence of a netlist with the RTL, in functional mode with scan held off
# $(1): netlist, $(2): work folder, $(3): RTL files and $(4): synthesis hints, by default the base's
# A clock gate of the library may stand for the enable of the flops behind it, as the hints list.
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
	cp -r $(or $(4),$(SYNTH_HINTS)) $(2)/in/hints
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
		echo "clock_gates: as_enables"; \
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

equiv-revb: $(REVB_BUILD)/final.v | $(SYNTH_NETLIST)
	$(call run_eqcheck,$(REVB_BUILD)/final.v,$(REVB_BUILD)/eqcheck)

# The RTL against release 1.3's RTL, both ways: the synthesis of rtl/ against release 1.3's RTL,
# and the synthesis of release 1.3's RTL against rtl/. Synthesis of each is proved against its own
# RTL by equiv-synth and by release 1.3's own checks.
FOLD_SYNTH_1_3 = $(FOLD_BUILD)/synth_1_3

$(FOLD_SYNTH_1_3)/1_synth.v: $(RTL_1_3)/patched tools/synth.tcl $(wildcard constraints/*.sdc)
	$(call run_synth,$(FOLD_SYNTH_1_3),$(RTL_1_3_FILES))

equiv-fold: $(SYNTH_NETLIST) $(FOLD_SYNTH_1_3)/1_synth.v
	$(call run_eqcheck,$(SYNTH_NETLIST),$(FOLD_BUILD)/eqcheck_rtl,$(RTL_1_3_FILES),$(SYNTH_HINTS))
	$(call run_eqcheck,$(FOLD_SYNTH_1_3)/1_synth.v,$(FOLD_BUILD)/eqcheck_1_3,$(RTL_FILES),$(FOLD_SYNTH_1_3)/1_synth_hints)

# The same proof on a copy of rtl/ with one gate of the change altered must end not equivalent.
FOLD_BAD = $(FOLD_BUILD)/bad
FOLD_BAD_PATCH = tests/cases/fold_bad/one_gate.patch

equiv-fold-fails: $(RTL_1_3)/patched
	rm -rf $(FOLD_BAD) && mkdir -p $(FOLD_BAD)
	cp -r rtl $(FOLD_BAD)/rtl
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(FOLD_BAD) < $(FOLD_BAD_PATCH)
	$(call run_synth,$(FOLD_BAD),$(FOLD_BAD)/rtl/*.v $(FOLD_BAD)/rtl/lib/*.v)
	@if make --no-print-directory equiv-fold-bad > $(FOLD_BAD)/equiv.log 2>&1; then \
		echo "equiv-fold passed the RTL with one gate altered"; exit 1; \
	fi
	@grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(FOLD_BAD)/eqcheck/eqcheck.out \
		|| { echo "equiv-fold failed the altered RTL, but without a difference"; tail -5 $(FOLD_BAD)/equiv.log; exit 1; }
	@echo "equiv-fold rejected the RTL with one gate altered, as it must: $$(grep -h Verdict $(FOLD_BAD)/eqcheck/eqcheck.out)"

.PHONY: equiv-fold-bad
equiv-fold-bad:
	$(call run_eqcheck,$(FOLD_BAD)/1_synth.v,$(FOLD_BAD)/eqcheck,$(RTL_1_3_FILES),$(FOLD_BAD)/1_synth_hints)
