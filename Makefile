# Nechako-VTC build

NECHAKO_BUILD ?= build/nechako
REVB_BUILD ?= build/nechako_revb
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(NECHAKO_BUILD)/1_synth.v
SDC_FUNC ?= constraints/nechako_g12_func.sdc
SDC_SHIFT ?= constraints/nechako_shift.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
PLACED_NETLIST = $(NECHAKO_BUILD)/placed.v

# Release 1.3's RTL, for the proof that rtl/ holds its function
# Release 1.3 kept release 1.2's RTL and carried its change as a patch, and both are taken from
# its release commit (tag v1.3). Without the repository's history this fails.
RELEASE_1_3_COMMIT = f9c5ee5
FOLD_BUILD = build/fold
RTL_1_3 = $(FOLD_BUILD)/rtl_1_3
# The file list is a shell pattern, since the files exist only once extracted.
RTL_1_3_FILES = $(RTL_1_3)/rtl/*.v $(RTL_1_3)/rtl/lib/*.v

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk

export NECHAKO_BUILD NETLIST SDC_FUNC SDC_SHIFT THREADS FLOW_HOME

B := $(NECHAKO_BUILD)
FLOW_COMMON = flow/settings.tcl flow/load.tcl tools/pnr.mk

.PHONY: all place floorplan check-floorplan check-floorplan-fails layout-image tool-check ci clean-layout FORCE

all: place

place: $(B)/8_repair.odb

floorplan: $(B)/2_floorplan.odb

# Stage keys
# A stage runs again only when the content of its inputs changes. Each key holds the sha256 of
# those inputs and of the previous stage's key, and is rewritten only when it differs, so file
# dates from a fresh checkout cause no rerun.
define write_key
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

define run_stage
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(PNR_RUN) flow/$(1).tcl > $(B)/$(1).log 2>&1 || { tail -20 $(B)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(B)/stage_times.txt
	@test -s $(B)/$(1).odb
endef

$(B)/1_synth.key: $(NETLIST) FORCE
	$(write_key)

$(B)/2_floorplan.key: $(B)/1_synth.key flow/2_floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(write_key)

$(B)/3_pdn.key: $(B)/2_floorplan.key flow/3_pdn.tcl $(FLOW_COMMON) FORCE
	$(write_key)

$(B)/4_scan_swap.key: $(B)/3_pdn.key flow/4_scan_swap.tcl $(FLOW_COMMON) FORCE
	$(write_key)

$(B)/5_spares.key: $(B)/4_scan_swap.key flow/5_spares.tcl $(FLOW_COMMON) FORCE
	$(write_key)

$(B)/6_place.key: $(B)/5_spares.key flow/6_place.tcl $(FLOW_COMMON) FORCE
	$(write_key)

$(B)/7_stitch.key: $(B)/6_place.key flow/7_stitch.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(write_key)

$(B)/8_repair.key: $(B)/7_stitch.key flow/8_repair.tcl $(FLOW_COMMON) FORCE
	$(write_key)

# Stages
$(B)/2_floorplan.odb: $(B)/2_floorplan.key
	$(call run_stage,2_floorplan)

$(B)/3_pdn.odb: $(B)/3_pdn.key | $(B)/2_floorplan.odb
	$(call run_stage,3_pdn)

$(B)/4_scan_swap.odb: $(B)/4_scan_swap.key | $(B)/3_pdn.odb
	$(call run_stage,4_scan_swap)

$(B)/5_spares.odb: $(B)/5_spares.key | $(B)/4_scan_swap.odb
	$(call run_stage,5_spares)

$(B)/6_place.odb: $(B)/6_place.key | $(B)/5_spares.odb
	$(call run_stage,6_place)

$(B)/7_stitch.odb: $(B)/7_stitch.key | $(B)/6_place.odb
	$(call run_stage,7_stitch)

$(B)/8_repair.odb: $(B)/8_repair.key | $(B)/7_stitch.odb
	$(call run_stage,8_repair)

$(B)/placed.def $(PLACED_NETLIST): $(B)/8_repair.odb

# Floorplan and scan check of the placed design
CHECK_RUN = openroad -exit -no_init -no_splash

check-floorplan: $(B)/8_repair.odb
	PLACED_DEF=$(B)/placed.def FLOORPLAN_DEF=$(B)/2_floorplan.def \
		$(CHECK_RUN) scripts/check_floorplan.tcl

# The same check on a small layout that breaks the rules; it must fail.
check-floorplan-fails:
	@if PLACED_DEF=tests/cases/floorplan_bad/placed.def FLOORPLAN_DEF=tests/cases/floorplan_bad/placed.def \
		$(CHECK_RUN) scripts/check_floorplan.tcl; then \
		echo "check-floorplan passed a bad layout"; exit 1; \
	else \
		echo "check-floorplan rejected the bad layout, as it must"; \
	fi

# Picture of the placed design
layout-image: $(B)/8_repair.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(B)/placed.def IMAGE=runs/placed.png \
		$(CHECK_RUN) scripts/layout_image.tcl

include checks.mk

tool-check:
	@for tool in $(PNR_TOOLS) $(SYNTH_TOOLS) $(SIM_TOOLS) signoff openroad yosys python3 sha256sum; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# The landing check: sign-off of the function, the flow through placement with its own checks,
# equivalence of the placed netlist, and the early sign-off of the placed layout
ci: ci-function stage-read-rule stage-read-rule-fails place check-placed check-placed-fails check-floorplan check-floorplan-fails eco-count-fails excerpts-fails \
	equiv-placed ci-early

clean-layout:
	rm -f $(B)/[2-8]_*.odb $(B)/[2-8]_*.def $(B)/[1-8]_*.key $(B)/placed.*

# Clock tree, routing, fill and GDS
# These stages always run on eight threads, as the runs recorded in runs/ did.
LAYOUT_THREADS = 8
ROUTE_STAGES = 9_cts 10_grt 11_drt 12_eco 12_shift 13_fill
ROUTE_COMMON = flow/corners.tcl $(PNR_HOOKS) $(FLOW_COMMON)
$(foreach stage,$(ROUTE_STAGES),$(B)/$(stage).odb): override THREADS = $(LAYOUT_THREADS)

.PHONY: layout cts grt route clock-image signoff clean-route

layout: $(B)/final.gds

cts: $(B)/9_cts.odb

grt: $(B)/10_grt.odb

route: $(B)/13_fill.odb

$(B)/9_cts.key: $(B)/8_repair.key flow/9_cts.tcl flow/scan.tcl $(ROUTE_COMMON) FORCE
	$(write_key)

$(B)/10_grt.key: $(B)/9_cts.key flow/10_grt.tcl $(ROUTE_COMMON) FORCE
	$(write_key)

$(B)/11_drt.key: $(B)/10_grt.key flow/11_drt.tcl $(ROUTE_COMMON) FORCE
	$(write_key)

$(B)/12_eco.key: $(B)/11_drt.key flow/12_eco.tcl $(ROUTE_COMMON) FORCE
	$(write_key)

$(B)/12_shift.key: $(B)/12_eco.key flow/12_shift.tcl $(ROUTE_COMMON) FORCE
	$(write_key)

$(B)/13_fill.key: $(B)/12_shift.key flow/13_fill.tcl $(ROUTE_COMMON) FORCE
	$(write_key)

$(B)/9_cts.odb: $(B)/9_cts.key | $(B)/8_repair.odb
	$(call run_stage,9_cts)

$(B)/10_grt.odb: $(B)/10_grt.key | $(B)/9_cts.odb
	$(call run_stage,10_grt)

$(B)/11_drt.odb: $(B)/11_drt.key | $(B)/10_grt.odb
	$(call run_stage,11_drt)

$(B)/12_eco.odb: $(B)/12_eco.key | $(B)/11_drt.odb
	$(call run_stage,12_eco)

$(B)/12_shift.odb: $(B)/12_shift.key | $(B)/12_eco.odb
	$(call run_stage,12_shift)

$(B)/13_fill.odb: $(B)/13_fill.key | $(B)/12_shift.odb
	$(call run_stage,13_fill)

$(B)/final.odb $(B)/final.def $(B)/final.v: $(B)/13_fill.odb

# GDS: the routed DEF with the kit's cell layouts merged in by KLayout
# The register files have no layout in the kit and stay empty cells, which sign-off reads as
# black boxes.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = ^fakeregfile_

$(B)/14_gds.key: $(B)/13_fill.key scripts/gds_merge.py FORCE
	$(write_key)

# $(call gds_merge,BUILD) streams BUILD/final.def to BUILD/final.gds.
define gds_merge
	@echo "stage 14_gds of $(1)"
	@start=$$(date +%s); \
	klayout -b -r scripts/gds_merge.py -rd def=$(1)/final.def -rd gds=$(1)/final.gds -rd top=nechako_vtc \
		-rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(CELL_GDS)" \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(1)/14_gds.log 2>&1 || { tail -20 $(1)/14_gds.log; rm -f $(1)/final.gds; exit 1; }; \
	echo "14_gds $$(( $$(date +%s) - start )) s" >> $(1)/stage_times.txt
endef

$(B)/final.gds: $(B)/14_gds.key | $(B)/13_fill.odb
	$(call gds_merge,$(B))

# Picture of the routed clock nets
clock-image: $(B)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/final.def IMAGE=$(B)/final_clock.png \
		$(CHECK_RUN) scripts/clock_image.tcl

include eco/revb.mk

# Release 1.3's RTL, taken from its release commit, and the proof that rtl/ holds its function
.PHONY: rtl-1-3

rtl-1-3: $(RTL_1_3)/patched

$(RTL_1_3)/patched:
	rm -rf $(RTL_1_3) && mkdir -p $(RTL_1_3)
	git archive $(RELEASE_1_3_COMMIT) rtl eco/release_1_3.patch | tar -x -C $(RTL_1_3)
	cd $(RTL_1_3) && patch -p1 -s --no-backup-if-mismatch < eco/release_1_3.patch
	touch $@

# Release 2.1 gives the write pointer a 41st bit, so rtl/ no longer holds release 1.3's function
# and the proof ends without a verdict. It stays for the releases from 1.4 to 2.0 (run it at
# commit f031ee3) and is no longer part of make signoff.

# Sign-off from a clean checkout: synthesis through rev A's GDS, rev B's ECO on it, the sign-off
# command for each revision at both speed grades, and the project's own checks of both layouts,
# which other makefiles add to POST_LAYOUT_CHECKS as targets. The two grades of a revision are
# signed off side by side, each run with a log of its own. Every part runs, and the target fails
# if any part failed.
SIGNOFF_OUT ?= build/signoff-full
REVB_SIGNOFF_OUT ?= build/signoff-revb
G12_SIGNOFF_OUT ?= build/signoff-g12
G12_REVB_SIGNOFF_OUT ?= build/signoff-g12-revb
SIGNOFF_FLAGS ?=
POST_LAYOUT_CHECKS ?=

# $(call signoff_pair,CONFIG,OUT,CONFIG,OUT,FLAGS) runs two configurations side by side, each with
# its log beside its folder, and is true only when both passed. Each run takes half the cores: two
# runs on all of them took the machine's 47 GB and one was stopped for memory.
SIGNOFF_CORES ?= 7
define signoff_pair
mkdir -p $(dir $(2)) $(dir $(4)); \
signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(2) $(5) > $(2).log 2>&1 & first=$$!; \
signoff run signoff/$(3).toml -j $(SIGNOFF_CORES) --out $(4) $(5) > $(4).log 2>&1 & second=$$!; \
pair=0; wait $$first || pair=1; wait $$second || pair=1; \
tail -n 1 $(2).log $(4).log; \
test $$pair -eq 0
endef

# The checks are called as plain make, since a recipe that names $(MAKE) runs even under make -n.
signoff: layout revb
	@status=0; \
	{ $(call signoff_pair,nechako,$(SIGNOFF_OUT),nechako_g12,$(G12_SIGNOFF_OUT),$(SIGNOFF_FLAGS)); } || status=1; \
	{ $(call signoff_pair,nechako_revb,$(REVB_SIGNOFF_OUT),nechako_g12_revb,$(G12_REVB_SIGNOFF_OUT),$(SIGNOFF_FLAGS)); } || status=1; \
	for check in $(POST_LAYOUT_CHECKS); do make --no-print-directory $$check || status=1; done; \
	exit $$status

clean-layout: clean-route

clean-route:
	rm -f $(foreach stage,$(ROUTE_STAGES) 14_gds,$(B)/$(stage).*) $(B)/final.* $(B)/*_check.rpt

include views.mk
include pictures.mk
include hold.mk
include wire.mk
include spares.mk
include mutants.mk
include masks.mk
include drc.mk

