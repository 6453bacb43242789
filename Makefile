# Nechako-VTC build

NECHAKO_BUILD ?= build/nechako
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
NETLIST ?= $(NECHAKO_BUILD)/1_synth.v
SDC_FUNC ?= constraints/nechako_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
PLACED_NETLIST = $(NECHAKO_BUILD)/placed.v

include tools/synth.mk
include tools/pnr.mk

export NECHAKO_BUILD NETLIST SDC_FUNC THREADS FLOW_HOME

B := $(NECHAKO_BUILD)
FLOW_COMMON = flow/settings.tcl flow/load.tcl tools/pnr.mk

.PHONY: all place floorplan check-floorplan check-floorplan-fails layout-image tool-check ci clean-layout FORCE

all: place

place: $(B)/7_repair.odb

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

$(B)/5_place.key: $(B)/4_scan_swap.key flow/5_place.tcl $(FLOW_COMMON) FORCE
	$(write_key)

$(B)/6_stitch.key: $(B)/5_place.key flow/6_stitch.tcl $(FLOW_COMMON) FORCE
	$(write_key)

$(B)/7_repair.key: $(B)/6_stitch.key flow/7_repair.tcl $(FLOW_COMMON) FORCE
	$(write_key)

# Stages
$(B)/2_floorplan.odb: $(B)/2_floorplan.key
	$(call run_stage,2_floorplan)

$(B)/3_pdn.odb: $(B)/3_pdn.key | $(B)/2_floorplan.odb
	$(call run_stage,3_pdn)

$(B)/4_scan_swap.odb: $(B)/4_scan_swap.key | $(B)/3_pdn.odb
	$(call run_stage,4_scan_swap)

$(B)/5_place.odb: $(B)/5_place.key | $(B)/4_scan_swap.odb
	$(call run_stage,5_place)

$(B)/6_stitch.odb: $(B)/6_stitch.key | $(B)/5_place.odb
	$(call run_stage,6_stitch)

$(B)/7_repair.odb: $(B)/7_repair.key | $(B)/6_stitch.odb
	$(call run_stage,7_repair)

$(B)/placed.def $(PLACED_NETLIST): $(B)/7_repair.odb

# Floorplan and scan check of the placed design
CHECK_RUN = openroad -exit -no_init -no_splash

check-floorplan: $(B)/7_repair.odb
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
layout-image: $(B)/7_repair.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(B)/placed.def IMAGE=runs/placed.png \
		$(CHECK_RUN) scripts/layout_image.tcl

tool-check:
	@for tool in $(PNR_TOOLS) openroad sha256sum; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci: place check-floorplan check-floorplan-fails

clean-layout:
	rm -f $(B)/[2-7]_*.odb $(B)/[2-7]_*.def $(B)/[1-7]_*.key $(B)/placed.*
