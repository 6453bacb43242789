# Proofs that the packer mutants which the testbench can't catch are equal to the design
MUTANT_BUILD ?= build/mutant_proofs
MUTANT_CASES = tests/cases/mutants
MUTANT_DEPTH ?= 8
MUTANT_TIMEOUT ?= 300
MUTANT_JOBS ?= 4
MUTANT_PACK_WIDTH ?= 64

MUTANT_SOURCES = scripts/mutant_proof.sv scripts/mutant_proof.tcl rtl/vtc_packer.v \
	rtl/vtc_packer_funnel.v rtl/vtc_lane_stage.v rtl/lib/vtc_clock_gate.v \
	macros/ICGx1_ASAP7_75t_R.v

# Lane of each mutant, and the packer registers that it may change
triangle_flush_lane1.lane = 1
triangle_flush_lane1.differs = triangle_flush triangle_read_valid triangle_record_valid
width_y_lane2.lane = 2
width_y_lane2.differs = width_y
caught_range_z_lane2.lane = 2
caught_range_z_lane2.differs = *

PROVED_MUTANTS = triangle_flush_lane1 width_y_lane2
ARGUED_MUTANTS = vertex_delta_valid_lane1 vertex_delta_valid_lane2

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
		MUTANT_HINTS='$(wildcard $(MUTANT_CASES)/$*.svh)' PACK_WIDTH=$(MUTANT_PACK_WIDTH) \
		PROOF_DIR=$(MUTANT_BUILD)/$* PROOF_DEPTH=$(MUTANT_DEPTH) PROOF_TIMEOUT=$(MUTANT_TIMEOUT) TMPDIR=/tmp \
		yosys -ql $(MUTANT_BUILD)/$*/prepare.log -c scripts/mutant_proof.tcl \
		|| { tail -5 $(MUTANT_BUILD)/$*/prepare.log; exit 1; }
	@cd $(MUTANT_BUILD)/$* && timeout $$(( $(MUTANT_TIMEOUT) + 120 )) sby -f proof.sby > sby.log.tmp 2>&1; \
	echo "sby exit $$?" >> sby.log.tmp; mv sby.log.tmp sby.log

# One line per mutant: the verdict, the induction depth k, the hints and the time
define mutant_verdict
log=$(MUTANT_BUILD)/$(1)/sby.log; \
status=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $$log); \
step=$$(grep -o 'Trying induction in step [0-9]*' $$log | tail -1 | grep -o '[0-9]*$$'); \
pairs=$$(grep -o '[0-9]* of them asserted equal' $(MUTANT_BUILD)/$(1)/prepare.log | grep -o '^[0-9]*'); \
lemmas=$$(grep -c 'assert *(' $(MUTANT_BUILD)/$(1)/src/invariants.svh); \
seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $$log); \
if [ "$$status" = PASS ] && grep -q 'successful proof by k-induction' $$log; then \
	echo "$(1): proved, k-induction at k=$$(( $(MUTANT_DEPTH) - step )) on z3 with $$pairs register pairs and $$lemmas lemmas, base case to depth $(MUTANT_DEPTH), $$seconds s"; \
else \
	echo "$(1): NOT PROVED, SBY gave $${status:-no verdict} ($$(tail -1 $$log))"; \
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
	for name in $(ARGUED_MUTANTS); do \
		echo "$$name: not proved, argued only (Nechako-VTC verification, Mutants that no port can see)"; \
	done; \
	test $$failed = 0

# The same proof on a mutant that the testbench catches must end in a
# counterexample at an output port.
mutant-proofs-fails:
	@rm -f $(MUTANT_BUILD)/caught_range_z_lane2/sby.log
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(MUTANT_BUILD)/caught_range_z_lane2/sby.log
	@log=$(MUTANT_BUILD)/caught_range_z_lane2/sby.log; \
	grep -q 'DONE (FAIL, rc=2)' $$log || { echo "the proof of caught_range_z_lane2 did not fail"; tail -3 $$log; exit 1; }; \
	grep -q 'counterexample trace' $$log || { echo "the proof of caught_range_z_lane2 failed without a trace"; exit 1; }; \
	grep 'failed assertion.*at mutant_proof.sv' $$log \
		|| { echo "caught_range_z_lane2 failed, but not at an output port"; exit 1; }
	@echo "caught_range_z_lane2: the proof fails with a counterexample, as it must"

# Hand-written mutants of the release 1.3 change, each through every bench run (about 8 minutes)
.PHONY: mutants-1-3
mutants-1-3: rtl-1-3
	MUTANT_BUILD=build/mutants_1_3 python3 scripts/mutants_1_3.py
