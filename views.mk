# Hand-off views of both revisions, included by the top Makefile
# Each revision gets its database, GDS, netlist, abstract, a timing model and parasitics at every
# corner, one SDC a mode, and the sign-off command's reports from the last make signoff. The views
# are those of the 1.2 GHz grade, whose constraints the layout is built to, and a 1.1 GHz part is
# the same layout at a longer period. Every
# view is read back in a fresh session, and a missing report or a failed read-back stops the target.
VIEWS = build/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_JOBS = 5
VIEW_REPORTS = report.json power/power.log ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach report,setup hold max_slew max_capacitance,\
	timing/$(mode)/$(corner)/$(report).rpt)))

.PHONY: views view-files views-check-fails

# The views are built by a second make, once for each revision, so that the sessions of one
# revision run side by side at two threads each.
views: layout revb
	rm -rf $(VIEWS)
	make --no-print-directory -j$(VIEW_JOBS) view-files THREADS=2 VIEW_OUT=$(VIEWS)/nechako VIEW_BUILD=$(B) \
		VIEW_SDC_func=$(SDC_FUNC) VIEW_SDC_shift=constraints/nechako_shift.sdc VIEW_SIGNOFF=$(SIGNOFF_OUT)
	make --no-print-directory -j$(VIEW_JOBS) view-files THREADS=2 VIEW_OUT=$(VIEWS)/nechako_revb VIEW_BUILD=$(R) \
		VIEW_SDC_func=$(REVB_SDC) VIEW_SDC_shift=$(REVB_SHIFT_SDC) VIEW_SIGNOFF=$(REVB_SIGNOFF_OUT)

# Views of one revision
ifneq ($(VIEW_OUT),)
V = $(VIEW_OUT)
VIEW_CHECKS = netlist gds $(foreach mode,$(VIEW_MODES),sdc_$(mode)) \
	$(foreach corner,$(VIEW_CORNERS),liberty_$(corner) spef_$(corner))

VIEW_FILES = $(addprefix $(V)/nechako_vtc,.odb .gds .v .lef $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

view-files: $(VIEW_FILES) $(foreach check,$(VIEW_CHECKS),$(V)/check/$(check).ok) $(V)/reports/report.json

$(V)/commit.txt:
	@mkdir -p $(V)/logs $(V)/check
	git describe --always --dirty --abbrev=12 > $@

$(V)/nechako_vtc.odb $(V)/nechako_vtc.gds $(V)/nechako_vtc.v: $(V)/nechako_vtc.%: | $(V)/commit.txt
	cp $(VIEW_BUILD)/final.$* $@

$(V)/nechako_vtc_%.sdc: | $(V)/commit.txt
	VIEW_STEP=sdc VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_$*) NECHAKO_BUILD=$(VIEW_BUILD) VIEW_DIR=$(V) \
		$(PNR_RUN) flow/views.tcl > $(V)/logs/sdc_$*.log 2>&1 || { tail -5 $(V)/logs/sdc_$*.log; exit 1; }

$(V)/nechako_vtc.lef: | $(V)/commit.txt
	VIEW_STEP=abstract NECHAKO_BUILD=$(VIEW_BUILD) VIEW_DIR=$(V) \
		$(PNR_RUN) flow/views.tcl > $(V)/logs/abstract.log 2>&1 || { tail -5 $(V)/logs/abstract.log; exit 1; }

$(V)/model_func.sdc: $(V)/nechako_vtc_func.sdc
	grep -v '^set_driving_cell ' $< > $@
	@test $$(( $$(wc -l < $<) - $$(wc -l < $@) )) -gt 0 \
		|| { echo "the functional SDC has no set_driving_cell line to leave out of the model's constraints"; exit 1; }

$(V)/nechako_vtc_%.lib $(V)/nechako_vtc_%.spef: $(V)/model_func.sdc
	VIEW_STEP=corner VIEW_CORNER=$* NECHAKO_BUILD=$(VIEW_BUILD) VIEW_DIR=$(V) \
		$(PNR_RUN) flow/views.tcl > $(V)/logs/corner_$*.log 2>&1 || { tail -5 $(V)/logs/corner_$*.log; exit 1; }

# Read-back of each view
# $(call check_view,NAME,ENVIRONMENT)
define check_view
	CHECK_VIEW=$(1) $(2) VIEW_DIR=$(V) CHECK_DIR=$(V)/check $(PNR_RUN) scripts/check_views.tcl \
		> $(V)/logs/check_$(1)$(3).log 2>&1 || { grep -E '^(FAIL|Error)' $(V)/logs/check_$(1)$(3).log; exit 1; }
	@grep -E '^ok' $(V)/logs/check_$(1)$(3).log
	@touch $@
endef

$(V)/check/netlist.ok: $(V)/nechako_vtc.v
	$(call check_view,netlist)

$(V)/check/sdc_%.ok: $(V)/nechako_vtc_%.sdc $(V)/nechako_vtc.v
	$(call check_view,sdc,VIEW_MODE=$*,_$*)

$(V)/check/liberty_%.ok: $(V)/nechako_vtc_%.lib $(V)/nechako_vtc.lef $(V)/nechako_vtc.v
	$(call check_view,liberty,VIEW_CORNER=$*,_$*)

$(V)/check/spef_%.ok: $(V)/nechako_vtc_%.spef $(V)/nechako_vtc.v
	$(call check_view,spef,VIEW_CORNER=$*,_$*)

$(V)/check/gds.ok: $(V)/nechako_vtc.gds $(V)/nechako_vtc.lef
	klayout -b -r scripts/check_views_gds.py -rd gds=$(V)/nechako_vtc.gds -rd lef=$(V)/nechako_vtc.lef \
		-rd top=nechako_vtc -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd register_files=18 > $(V)/logs/check_gds.log 2>&1 \
		|| { grep -E '^FAIL' $(V)/logs/check_gds.log; tail -3 $(V)/logs/check_gds.log; exit 1; }
	@grep -E '^ok' $(V)/logs/check_gds.log
	@touch $@

# Sign-off reports of the revision
$(V)/reports/report.json: $(V)/nechako_vtc.odb
	@for report in $(VIEW_REPORTS); do \
		mkdir -p $(V)/reports/$$(dirname $$report) && cp $(VIEW_SIGNOFF)/$$report $(V)/reports/$$report || exit 1; \
	done
	@echo "copied $(words $(VIEW_REPORTS)) sign-off reports from $(VIEW_SIGNOFF)"
endif

# The read-back on views with one fault each, all but the netlist made from rev A's views: an
# abstract without the pin apb_irq, constraints that name a port that the block does not have, a
# netlist of two cells, parasitics without their first net, and a GDS with an empty cell that is
# no register file. Each read-back must fail.
VIEWS_BAD = build/views_bad
GOOD = $(VIEWS)/nechako

views-check-fails:
	@test -s $(GOOD)/nechako_vtc.lef || { echo "make views first"; exit 1; }
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/logs $(VIEWS_BAD)/check
	@for view in $(GOOD)/nechako_vtc*; do ln -s $(CURDIR)/$$view $(VIEWS_BAD)/; done
	@rm $(VIEWS_BAD)/nechako_vtc.lef $(VIEWS_BAD)/nechako_vtc_func.sdc $(VIEWS_BAD)/nechako_vtc_SS.spef $(VIEWS_BAD)/nechako_vtc.gds
	@awk '/^  PIN apb_irq$$/ {skip = 1} !skip {print} /^  END apb_irq$$/ {skip = 0}' \
		$(GOOD)/nechako_vtc.lef > $(VIEWS_BAD)/nechako_vtc.lef
	@cat $(GOOD)/nechako_vtc_func.sdc tests/cases/views_bad/extra_port.sdc > $(VIEWS_BAD)/nechako_vtc_func.sdc
	@awk '/^\*D_NET/ && !done {skip = 1} skip && /^\*END/ {skip = 0; done = 1; next} !skip {print}' \
		$(GOOD)/nechako_vtc_SS.spef > $(VIEWS_BAD)/nechako_vtc_SS.spef
	@klayout -b -r tests/cases/views_bad/empty_cell_gds.py -rd gds=$(VIEWS_BAD)/nechako_vtc.gds > $(VIEWS_BAD)/logs/make_gds.log 2>&1
	@status=0; \
	for item in liberty_SS sdc_func spef_SS; do \
		if CHECK_VIEW=$${item%%_*} VIEW_CORNER=$${item#*_} VIEW_MODE=$${item#*_} VIEW_DIR=$(VIEWS_BAD) \
			CHECK_DIR=$(VIEWS_BAD)/check $(PNR_RUN) scripts/check_views.tcl > $(VIEWS_BAD)/logs/$$item.log 2>&1; then \
			echo "the $$item read-back passed a bad view"; status=1; \
		else \
			grep -E '^FAIL' $(VIEWS_BAD)/logs/$$item.log | head -3; \
		fi; \
	done; \
	if CHECK_VIEW=netlist VIEW_DIR=tests/cases/views_bad CHECK_DIR=$(VIEWS_BAD)/check \
		$(PNR_RUN) scripts/check_views.tcl > $(VIEWS_BAD)/logs/netlist.log 2>&1; then \
		echo "the netlist read-back passed a bad netlist"; status=1; \
	else \
		grep -E '^FAIL' $(VIEWS_BAD)/logs/netlist.log | head -3; \
	fi; \
	if klayout -b -r scripts/check_views_gds.py -rd gds=$(VIEWS_BAD)/nechako_vtc.gds \
		-rd lef=$(GOOD)/nechako_vtc.lef -rd top=nechako_vtc -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		-rd register_files=18 > $(VIEWS_BAD)/logs/gds.log 2>&1; then \
		echo "the GDS read-back passed a bad GDS"; status=1; \
	else \
		grep -E '^FAIL' $(VIEWS_BAD)/logs/gds.log | head -3; \
	fi; \
	test $$status = 0 && echo "every view read-back rejected its bad view, as it must"

# Excerpts of both revisions' last sign-off for runs/, quoted from the command's reports
# Name the runs as in runs/runs.csv, for example
#   make excerpts SIGNOFF_RUN=signoff-5 REVB_SIGNOFF_RUN=signoff-revb-3
# The ECO count is taken again here, so both DEFs must first be the ones whose sha256 rev B's
# sign-off report lists. A count over the limit is quoted, and one that could not run stops the
# rule.
SIGNOFF_RUN ?=
REVB_SIGNOFF_RUN ?=
G12_SIGNOFF_RUN ?=
G12_REVB_SIGNOFF_RUN ?=
SIGNOFF_COMMIT ?= $(shell git rev-parse --short HEAD)

.PHONY: excerpts excerpts-fails release

excerpts:
	@test -n "$(SIGNOFF_RUN)" && test -n "$(REVB_SIGNOFF_RUN)" && test -n "$(G12_SIGNOFF_RUN)" \
		&& test -n "$(G12_REVB_SIGNOFF_RUN)" || { echo "name the runs: make excerpts SIGNOFF_RUN=... \
		REVB_SIGNOFF_RUN=... G12_SIGNOFF_RUN=... G12_REVB_SIGNOFF_RUN=..."; exit 1; }
	@mkdir -p $(REVB_OWN)
	@for def in $(B)/final.def $(R)/final.def; do \
		grep -q "\"$$def\": \"$$(sha256sum < $$def | cut -d' ' -f1)\"" $(REVB_SIGNOFF_OUT)/report.json \
			|| { echo "$$def is not the layout that $(REVB_SIGNOFF_OUT) signed off"; exit 1; }; \
	done
	python3 scripts/eco_count.py $(B)/final.def $(R)/final.def > $(REVB_OWN)/eco_count.log \
		|| grep -qx "ECO COUNT FAIL" $(REVB_OWN)/eco_count.log
	python3 scripts/signoff_excerpts.py --revision "rev A" --run $(SIGNOFF_RUN) --commit $(SIGNOFF_COMMIT) \
		--report-dir $(SIGNOFF_OUT) --out runs/signoff_rev_a.rst
	python3 scripts/signoff_excerpts.py --revision "rev B" --run $(REVB_SIGNOFF_RUN) --commit $(SIGNOFF_COMMIT) \
		--report-dir $(REVB_SIGNOFF_OUT) --eco-count $(REVB_OWN)/eco_count.log --out runs/signoff_rev_b.rst
	python3 scripts/signoff_excerpts.py --revision "rev A at 1.2 GHz" --run $(G12_SIGNOFF_RUN) \
		--commit $(SIGNOFF_COMMIT) --report-dir $(G12_SIGNOFF_OUT) --out runs/signoff_g12_rev_a.rst
	python3 scripts/signoff_excerpts.py --revision "rev B at 1.2 GHz" --run $(G12_REVB_SIGNOFF_RUN) \
		--commit $(SIGNOFF_COMMIT) --report-dir $(G12_REVB_SIGNOFF_OUT) --eco-count $(REVB_OWN)/eco_count.log \
		--out runs/signoff_g12_rev_b.rst

# The generator on a cut-down report without one figure; it must fail on that figure.
excerpts-fails:
	@mkdir -p $(OWN_BUILD)
	@if python3 scripts/signoff_excerpts.py --revision "rev A" --run bad --commit 0000000 \
		--report-dir tests/cases/signoff_excerpts_bad --out $(OWN_BUILD)/excerpt_bad.rst 2> $(OWN_BUILD)/excerpt_bad.log; then \
		echo "the excerpt generator passed a report without hold_slack_func_FF_ns"; exit 1; \
	fi
	@grep -q "has no figure hold_slack_func_FF_ns" $(OWN_BUILD)/excerpt_bad.log \
		|| { cat $(OWN_BUILD)/excerpt_bad.log; echo "the excerpt generator failed, but not on the missing figure"; exit 1; }
	@echo "the excerpt generator rejected the report without hold_slack_func_FF_ns, as it must"

# Release from a clean checkout: the whole sign-off with the project's own checks, the sign-off
# command again under its release bars for both revisions at both speed grades, then the views with the reports of
# those release runs, the hold cell census, the wire split, two more DRC draws on each revision and
# the pictures of both layouts. Every part runs,
# and the target fails if any part failed.
RELEASE_OUT = build/release
release:
	@status=0; \
	make --no-print-directory signoff || status=1; \
	{ $(call signoff_pair,nechako,$(RELEASE_OUT)/nechako,nechako_g12,$(RELEASE_OUT)/nechako_g12,--release); } || status=1; \
	{ $(call signoff_pair,nechako_revb,$(RELEASE_OUT)/nechako_revb,nechako_g12_revb,$(RELEASE_OUT)/nechako_g12_revb,--release); } || status=1; \
	make --no-print-directory views views-check-fails SIGNOFF_OUT=$(RELEASE_OUT)/nechako_g12 \
		REVB_SIGNOFF_OUT=$(RELEASE_OUT)/nechako_g12_revb || status=1; \
	make --no-print-directory hold-cells hold-cells-revb hold-cells-fails wire-split wire-split-fails || status=1; \
	make --no-print-directory drc-seeds || status=1; \
	make --no-print-directory floorplan-images congestion-images drop-maps drop-maps-fails || status=1; \
	exit $$status
