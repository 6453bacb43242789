# Proofs that the packer mutants which the testbench can't catch are equal to the design
MUTANT_BUILD ?= build/mutant_proofs
MUTANT_CASES = tests/cases/mutants
MUTANT_DEPTH ?= 8
MUTANT_TIMEOUT ?= 300
MUTANT_JOBS ?= 4
MUTANT_PACK_WIDTH ?= 64

MUTANT_SOURCES = scripts/mutant_proof.sv scripts/mutant_proof.tcl scripts/mutant_environment.svh rtl/vtc_packer.v \
	rtl/vtc_packer_funnel.v rtl/vtc_lane_stage.v rtl/vtc_lane_input.v rtl/vtc_lane_remap.v \
	rtl/vtc_writer_arbiter.v rtl/lib/vtc_clock_gate.v \
	macros/ICGx1_ASAP7_75t_R.v

# Lane of each mutant, and the packer registers that it may change
triangle_flush_lane1.lane = 1
triangle_flush_lane1.differs = triangle_flush triangle_read_valid triangle_record_valid
width_y_lane2.lane = 2
width_y_lane2.differs = width_y
caught_range_z_lane2.lane = 2
caught_range_z_lane2.differs = *

# The delta stage mutants need the lane's guarantees and the reset rule
vertex_delta_valid_lane1.lane = 1
vertex_delta_valid_lane2.lane = 2
$(foreach name,vertex_delta_valid_lane1 vertex_delta_valid_lane2, \
	$(eval $(name).differs = vertex_delta_valid vertex_record_valid) \
	$(eval $(name).hints = vertex_delta_valid) \
	$(eval $(name).environment = lane) \
	$(eval $(name).reset = 44) \
	$(eval $(name).depth = 1) \
	$(eval $(name).groups = reset remap idle setup block grant words vertex triangle mutant))

# The same mutant under a one-cycle reset, which the interface does not allow
vertex_delta_valid_short_reset.lane = 1
vertex_delta_valid_short_reset.differs = vertex_delta_valid vertex_record_valid
vertex_delta_valid_short_reset.environment = lane
vertex_delta_valid_short_reset.depth = 16

PROVED_MUTANTS = triangle_flush_lane1 width_y_lane2 vertex_delta_valid_lane1 vertex_delta_valid_lane2
FAILING_CASES = caught_range_z_lane2 vertex_delta_valid_short_reset

# Proof of one mutant
# The patch goes onto a copy of the RTL and may touch the packer alone, since
# the staging logic around it is read from rtl/. SBY's own time limit ends the
# solvers, and the outer one catches a hang before them.
$(MUTANT_BUILD)/%/sby.log: $(MUTANT_CASES)/%.patch $(MUTANT_SOURCES) $(wildcard $(MUTANT_CASES)/*.svh)
	@rm -rf $(MUTANT_BUILD)/$* && mkdir -p $(MUTANT_BUILD)/$*
	@cp -r rtl $(MUTANT_BUILD)/$*/rtl
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(MUTANT_BUILD)/$* < $<
	@changed=$$(diff -rq rtl $(MUTANT_BUILD)/$*/rtl | awk '{print $$2}'); \
	test "$$changed" = rtl/vtc_packer.v || { echo "$*: the patch must change rtl/vtc_packer.v alone"; exit 1; }
	@MUTANT_RTL=$(MUTANT_BUILD)/$*/rtl MUTANT_LANE='$($*.lane)' MUTANT_DIFFERS='$($*.differs)' \
		MUTANT_HINTS='$(wildcard $(MUTANT_CASES)/$(or $($*.hints),$*).svh)' PACK_WIDTH=$(MUTANT_PACK_WIDTH) \
		MUTANT_ENVIRONMENT='$($*.environment)' MUTANT_RESET_CYCLES=$(or $($*.reset),1) \
		MUTANT_GROUPS='$($*.groups)' \
		PROOF_DIR=$(MUTANT_BUILD)/$* PROOF_DEPTH=$(or $($*.depth),$(MUTANT_DEPTH)) \
		PROOF_TIMEOUT=$(or $($*.timeout),$(MUTANT_TIMEOUT)) TMPDIR=/tmp \
		yosys -ql $(MUTANT_BUILD)/$*/prepare.log -c scripts/mutant_proof.tcl \
		|| { tail -5 $(MUTANT_BUILD)/$*/prepare.log; exit 1; }
	+@cd $(MUTANT_BUILD)/$* && start=$$(date +%s); \
	timeout $$(( $(or $($*.timeout),$(MUTANT_TIMEOUT)) + 120 )) sby -f proof.sby > sby.log.tmp 2>&1; \
	status=$$?; echo "sby exit $$status after $$(( $$(date +%s) - start )) s" >> sby.log.tmp; mv sby.log.tmp sby.log

# One line per mutant: the verdict, the induction depth k, the hints and the time.
# Every task must pass by induction, and in a proof split into tasks every
# model must still hold the flops that delay the other tasks' assertions.
define mutant_verdict
log=$(MUTANT_BUILD)/$(1)/sby.log; \
tasks=$$(grep -c 'DONE (' $$log); \
passed=$$(grep -c 'DONE (PASS, rc=0)' $$log); \
inducted=$$(grep -c 'successful proof by k-induction' $$log); \
status=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $$log | sort -u | tr '\n' ' '); \
step=$$(grep -o 'Trying induction in step [0-9]*' $$log | grep -o '[0-9]*$$' | sort -n | head -1); \
pairs=$$(grep -o '[0-9]* of them asserted equal' $(MUTANT_BUILD)/$(1)/prepare.log | grep -o '^[0-9]*'); \
lemmas=$$(grep -c 'assert *(' $(MUTANT_BUILD)/$(1)/src/invariants.svh); \
seconds=$$(sed -n 's/^sby exit [0-9]* after \([0-9]*\) s$$/\1/p' $$log); \
depth=$$(sed -n 's/^depth //p' $(MUTANT_BUILD)/$(1)/proof.sby); \
bypassed=$$(for model in $(MUTANT_BUILD)/$(1)/proof_*/model/design_prep.il; do \
	[ ! -e $$model ] || grep -q 'anyinit_auto_chformal' $$model || echo $$model; done); \
if [ $$tasks -gt 0 ] && [ $$passed = $$tasks ] && [ $$inducted = $$tasks ] && [ -z "$$bypassed" ]; then \
	echo "$(1): proved, k-induction at k=$$(( depth - step )) on z3 in $$tasks task(s) with $$pairs register pairs and $$lemmas lemmas, base case to depth $$depth, $$seconds s"; \
else \
	echo "$(1): NOT PROVED, SBY gave $${status:-no verdict}($$(tail -1 $$log))"; \
	for model in $$bypassed; do echo "  no delayed assumptions in $$model"; done; \
	grep -E 'failed assertion|counterexample|TIMEOUT|ERROR' $$log | sed 's/^/  /'; \
fi
endef

.PHONY: mutant-proofs mutant-proofs-fails

# Every proof runs again, so that the verdicts belong to this run
mutant-proofs:
	@rm -f $(foreach name,$(PROVED_MUTANTS),$(MUTANT_BUILD)/$(name)/sby.log)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(MUTANT_JOBS) \
		$(foreach name,$(PROVED_MUTANTS),$(MUTANT_BUILD)/$(name)/sby.log) || true
	@failed=0; \
	for name in $(PROVED_MUTANTS); do \
		if [ ! -s $(MUTANT_BUILD)/$$name/sby.log ]; then \
			echo "$$name: NOT PROVED, the proof did not run"; failed=1; continue; \
		fi; \
		line=$$($(call mutant_verdict,$$name)); echo "$$line"; \
		case "$$line" in *": proved,"*) ;; *) failed=1 ;; esac; \
	done; \
	test $$failed = 0

# The same proof on a mutant that the testbench catches, and on the delta
# stage mutant under a reset shorter than the interface allows, must end in a
# counterexample at an output port.
mutant-proofs-fails:
	@rm -f $(foreach name,$(FAILING_CASES),$(MUTANT_BUILD)/$(name)/sby.log)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(MUTANT_JOBS) \
		$(foreach name,$(FAILING_CASES),$(MUTANT_BUILD)/$(name)/sby.log) || true
	@failed=0; \
	for name in $(FAILING_CASES); do \
		log=$(MUTANT_BUILD)/$$name/sby.log; \
		if [ ! -s $$log ]; then echo "$$name: the proof did not run"; failed=1; \
		elif ! grep -q 'DONE (FAIL, rc=2)' $$log; then echo "$$name: the proof did not fail"; tail -3 $$log; failed=1; \
		elif ! grep -q 'counterexample trace' $$log; then echo "$$name: the proof failed without a trace"; failed=1; \
		elif ! grep 'failed assertion.*at mutant_proof.sv' $$log; then echo "$$name: the proof failed, but not at an output port"; failed=1; \
		else echo "$$name: the proof fails with a counterexample, as it must"; fi; \
	done; \
	test $$failed = 0

# Hand-written mutants of the TRI64 and IRQ_ENABLE logic, each an edit of a copy of rtl/ run
# through every bench run (about 9 minutes with four jobs)
TRI64_MUTANT_BUILD ?= build/mutants_tri64_irq
TRI64_MUTANT_JOBS ?= 4

.PHONY: mutants-tri64-irq
mutants-tri64-irq:
	MUTANT_BUILD=$(TRI64_MUTANT_BUILD) MUTANT_JOBS=$(TRI64_MUTANT_JOBS) python3 scripts/mutants_tri64_irq.py
