# ----------------------------------------------------------------------------
# Makefile : implementation flow of pcc_top, synthesis to GDS
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
THREADS   ?= 8
GPL_TIMING ?= 0
BUILD     ?= build/pcc
VIEW_DIR  := $(BUILD)/views
LOG_DIR   := $(BUILD)/logs

# RTL file list: design.json when present
RTL_LIST  := rtl/pcc_pkg.sv $(filter-out rtl/pcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(RTL_LIST))

# Post-route repair stage (flow/eco.tcl, detailed route flow/eco_drt.tcl,
# hold delay cells flow/eco_hold.tcl, detoured nets that carry a miss
# flow/eco_detour.tcl)
# between detailed routing and fill,
# run by default: it routes clean (run 12: no detailed-route violation, no
# antenna net, no marker from the kit's deck on either outline). ECO=0
# fills the routed database as it is.
ECO ?= 1
FINISH_FROM := $(if $(filter 1,$(ECO)),5_5_eco_detour,5_2_route)

# Synthesis: ABC mapping script and its delay target at the slow corner
ABC_MODE      ?= map
ABC_TARGET_PS ?= 10000

SRAMS       := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS       := $(foreach sram,$(SRAMS),$(VIEW_DIR)/$(sram).lef $(VIEW_DIR)/$(sram).lib) \
               $(VIEW_DIR)/sky130_fd_sc_hd.lef
CELL_LEF    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
COMMON      := flow/common.tcl
SETTINGS    := flow/settings.tcl
CORNERS     := flow/corners.tcl
SDC_FILES   ?= $(firstword $(wildcard constraints/pcc_flow.sdc constraints/pcc_func.sdc))
SDC_DEPS    := $(wildcard constraints/*.sdc)

PYTHON      ?= $(or $(PYTHON_EXE),python3)
OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)
STAGE_ENV   := OUT_DIR=$(BUILD) VIEW_DIR=$(VIEW_DIR) THREADS=$(THREADS)

.PHONY: all synth scan floorplan-a floorplan-b pdn-a pdn-b place-a place-b \
  cts-a cts-b grt-a grt-b route-a route-b eco-a eco-b final-a final-b gds-a gds-b \
  ci-flow check-floorplan check-global check-scan check-xprop check-pins own-checks \
  check-antenna-cases \
  signoff clean-flow FORCE

all: gds-a gds-b

# Stage databases are kept even where only a later stage names them.
.SECONDARY:

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.v
floorplan-a: $(BUILD)/a/1_floorplan.odb
floorplan-b: $(BUILD)/b/1_floorplan.odb
pdn-a: $(BUILD)/a/2_pdn.odb
pdn-b: $(BUILD)/b/2_pdn.odb
place-a: $(BUILD)/a/3_place.odb
place-b: $(BUILD)/b/3_place.odb
cts-a: $(BUILD)/a/4_cts.odb
cts-b: $(BUILD)/b/4_cts.odb
grt-a: $(BUILD)/a/5_1_grt.odb
grt-b: $(BUILD)/b/5_1_grt.odb
route-a: $(BUILD)/a/5_2_route.odb
route-b: $(BUILD)/b/5_2_route.odb
eco-a: $(BUILD)/a/5_3_eco.odb
eco-b: $(BUILD)/b/5_3_eco.odb
final-a: $(BUILD)/a/final.odb
final-b: $(BUILD)/b/final.odb
gds-a: $(BUILD)/a/final.gds
gds-b: $(BUILD)/b/final.gds

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its scripts, constraints or settings
# changes, not their dates, so that a fresh checkout over a kept build folder
# redoes nothing. Each stamp holds a hash of its inputs and is rewritten only
# when the hash changes.
STAMP_DIR := $(BUILD)/stamps
define stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ cat $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL_FILES) flow/synth.tcl,$(ABC_MODE) $(ABC_TARGET_PS) $(RTL_FILES)))
$(eval $(call stamp,scan,flow/scan.tcl $(COMMON)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(COMMON) $(SETTINGS)))
$(eval $(call stamp,pdn,flow/pdn.tcl $(COMMON)))
$(eval $(call stamp,global,flow/place.tcl $(COMMON) $(SETTINGS) $(SDC_DEPS),$(GPL_TIMING) $(SDC_FILES)))
$(eval $(call stamp,place,flow/place.tcl $(COMMON) $(SETTINGS) $(SDC_DEPS),$(SDC_FILES)))
$(eval $(call stamp,cts,flow/cts.tcl flow/branches.tcl flow/eco_clock.tcl $(COMMON) $(CORNERS) $(SETTINGS) $(SDC_DEPS),$(SDC_FILES)))
$(eval $(call stamp,grt,flow/grt.tcl $(COMMON) $(CORNERS) $(SETTINGS) $(SDC_DEPS),$(SDC_FILES)))
$(eval $(call stamp,drt,flow/drt.tcl flow/antenna.tcl flow/eco_guides.tcl $(COMMON) $(SETTINGS)))
$(eval $(call stamp,extract,flow/extract.tcl $(COMMON)))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_common.tcl flow/eco_guides.tcl flow/eco_clock.tcl flow/clock_slew.tcl flow/antenna.tcl flow/npc_pairs.py $(COMMON) $(CORNERS) $(SETTINGS) $(SDC_DEPS),$(SDC_FILES)))
$(eval $(call stamp,eco_drt,flow/eco_drt.tcl flow/eco_common.tcl flow/antenna.tcl flow/eco_guides.tcl $(COMMON) $(CORNERS) $(SETTINGS) $(SDC_DEPS),$(SDC_FILES)))
$(eval $(call stamp,eco_hold,flow/eco_hold.tcl flow/eco_common.tcl flow/antenna.tcl flow/eco_guides.tcl $(COMMON) $(CORNERS) $(SETTINGS) $(SDC_DEPS),$(SDC_FILES)))
$(eval $(call stamp,eco_detour,flow/eco_detour.tcl flow/eco_common.tcl flow/antenna.tcl flow/eco_guides.tcl $(COMMON) $(CORNERS) $(SETTINGS) $(SDC_DEPS),$(SDC_FILES)))
$(eval $(call stamp,finish,flow/finish.tcl $(COMMON),$(FINISH_FROM)))
$(eval $(call stamp,gds,flow/gds.py))

# ----------------------------------------------------------------------------
# Run-time copies of the SRAM views
# ----------------------------------------------------------------------------

# The Liberty copy drops the 0.04 ns transition limit of the address and mask
# pins; the LEF copy gives every input pin a gate area for antenna repair.
$(VIEW_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEW_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# The cell LEF copy takes the gate area off the antenna diode's pin. The
# kit's LEF gives sky130_fd_sc_hd__diode_2/DIODE 0.4347 um2 of gate besides
# its diffusion, and the antenna check adds the gate area of every pin on a
# net, so each diode that the repair placed lowered the net's ratio as if a
# gate had been added. The diode's layout has diffusion and no gate.
$(VIEW_DIR)/sky130_fd_sc_hd.lef: $(CELL_LEF)
	@mkdir -p $(@D)
	sed -e '/^MACRO sky130_fd_sc_hd__diode_2$$/,/^END sky130_fd_sc_hd__diode_2$$/{/ANTENNAGATEAREA/d}' $< > $@
	@grep -A12 '^MACRO sky130_fd_sc_hd__diode_2$$' $@ | grep -q ANTENNADIFFAREA \
	  || { echo "$@: diode_2 has no diffusion area"; rm -f $@; exit 1; }
	@if grep -A12 '^MACRO sky130_fd_sc_hd__diode_2$$' $@ | grep -q ANTENNAGATEAREA; then \
	  echo "$@: diode_2 keeps a gate area"; rm -f $@; exit 1; fi

# Abutted cell pairs that break the kit's npc.2 rule, from its cell layouts
$(VIEW_DIR)/npc_pairs.txt: flow/npc_pairs.py
	@mkdir -p $(@D)
	$(PYTHON) flow/npc_pairs.py $@

# A constraint that matches nothing is only a warning in OpenSTA, so the
# stages that read the SDC fail on those warnings here.
define no_unmatched
@if grep -E 'STA-(036[0-9]|0471)' $(1); then \
  echo "constraints match nothing, see $(1)"; rm -f $@; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/synth.v: $(STAMP_DIR)/synth.sha
	@mkdir -p $(BUILD) $(LOG_DIR)
	TMPDIR=/tmp OUT_DIR=$(BUILD) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  ABC_MODE=$(ABC_MODE) ABC_TARGET_PS=$(ABC_TARGET_PS) \
	  yosys -c flow/synth.tcl -l $(LOG_DIR)/synth.log > /dev/null \
	  || { grep -E 'ERROR|error:' $(LOG_DIR)/synth.log | head -n 20; exit 1; }

$(BUILD)/scan.v: $(BUILD)/synth.v $(STAMP_DIR)/scan.sha $(VIEWS)
	@mkdir -p $(LOG_DIR)
	$(STAGE_ENV) NETLIST=$< $(OPENROAD) flow/scan.tcl > $(LOG_DIR)/scan.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/scan.log; exit 1; }

$(BUILD)/%/1_floorplan.odb: $(BUILD)/scan.v $(STAMP_DIR)/floorplan.sha $(VIEWS)
	@mkdir -p $(@D) $(LOG_DIR)
	$(STAGE_ENV) OUT_DIR=$(@D) NETLIST=$< OUTLINE=$* $(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/floorplan_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/floorplan_$*.log; exit 1; }

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb $(STAMP_DIR)/pdn.sha
	$(STAGE_ENV) OUT_DIR=$(@D) $(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/pdn_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/pdn_$*.log; exit 1; }

$(BUILD)/%/3_1_global.odb: $(BUILD)/%/2_pdn.odb $(STAMP_DIR)/global.sha
	$(STAGE_ENV) OUT_DIR=$(@D) SDC_FILES="$(SDC_FILES)" PLACE_STEP=global GPL_TIMING=$(GPL_TIMING) $(OPENROAD) flow/place.tcl > $(LOG_DIR)/global_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/global_$*.log; exit 1; }
	$(call no_unmatched,$(LOG_DIR)/global_$*.log)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_1_global.odb $(STAMP_DIR)/place.sha
	$(STAGE_ENV) OUT_DIR=$(@D) SDC_FILES="$(SDC_FILES)" PLACE_STEP=detail \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/place.tcl > $(LOG_DIR)/place_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/place_$*.log; exit 1; }

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb $(STAMP_DIR)/cts.sha
	$(STAGE_ENV) OUT_DIR=$(@D) SDC_FILES="$(SDC_FILES)" $(OPENROAD) flow/cts.tcl > $(LOG_DIR)/cts_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/cts_$*.log; exit 1; }
	$(call no_unmatched,$(LOG_DIR)/cts_$*.log)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb $(STAMP_DIR)/grt.sha
	$(STAGE_ENV) OUT_DIR=$(@D) SDC_FILES="$(SDC_FILES)" $(OPENROAD) flow/grt.tcl > $(LOG_DIR)/grt_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/grt_$*.log; exit 1; }

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_1_grt.odb $(STAMP_DIR)/drt.sha
	$(STAGE_ENV) OUT_DIR=$(@D) $(OPENROAD) flow/drt.tcl > $(LOG_DIR)/drt_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/drt_$*.log; exit 1; }

# Extraction of the routed wires for the repair stage, in a session of its
# own that leaves the database as it is
$(BUILD)/%/5_2_route_slow.spef: $(BUILD)/%/5_2_route.odb $(STAMP_DIR)/extract.sha
	$(STAGE_ENV) OUT_DIR=$(@D) $(OPENROAD) flow/extract.tcl > $(LOG_DIR)/extract_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/extract_$*.log; exit 1; }

$(BUILD)/%/5_3_eco_grt.odb: $(BUILD)/%/5_2_route.odb $(BUILD)/%/5_2_route_slow.spef $(STAMP_DIR)/eco.sha $(VIEW_DIR)/npc_pairs.txt
	$(STAGE_ENV) OUT_DIR=$(@D) SDC_FILES="$(SDC_FILES)" $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/eco_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/eco_$*.log; exit 1; }

# Detailed route of the repaired nets, in a stage of its own so that a lost
# route restarts from the repair's saved global route
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_3_eco_grt.odb $(STAMP_DIR)/eco_drt.sha
	$(STAGE_ENV) OUT_DIR=$(@D) SDC_FILES="$(SDC_FILES)" $(OPENROAD) flow/eco_drt.tcl > $(LOG_DIR)/eco_drt_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/eco_drt_$*.log; exit 1; }

# Delay cells at the hold misses that the repair's detailed route left
$(BUILD)/%/5_4_eco_hold.odb: $(BUILD)/%/5_3_eco.odb $(STAMP_DIR)/eco_hold.sha
	$(STAGE_ENV) OUT_DIR=$(@D) SDC_FILES="$(SDC_FILES)" $(OPENROAD) flow/eco_hold.tcl > $(LOG_DIR)/eco_hold_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/eco_hold_$*.log; exit 1; }

# Detoured signal nets that carry a setup or capacitance miss, routed again
# in their pins' rectangle
$(BUILD)/%/5_5_eco_detour.odb: $(BUILD)/%/5_4_eco_hold.odb $(STAMP_DIR)/eco_detour.sha
	$(STAGE_ENV) OUT_DIR=$(@D) SDC_FILES="$(SDC_FILES)" $(OPENROAD) flow/eco_detour.tcl > $(LOG_DIR)/eco_detour_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/eco_detour_$*.log; exit 1; }

$(BUILD)/%/final.odb: $(BUILD)/%/$(FINISH_FROM).odb $(STAMP_DIR)/finish.sha
	$(STAGE_ENV) OUT_DIR=$(@D) INPUT_DB=$(@D)/$(FINISH_FROM).odb QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/finish.tcl > $(LOG_DIR)/finish_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/finish_$*.log; exit 1; }

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(STAMP_DIR)/gds.sha
	VIEW_DIR=$(VIEW_DIR) $(PYTHON) flow/gds.py $(@D)/final.def $@ > $(LOG_DIR)/gds_$*.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/gds_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Checks run on the placed outline-A database, which the early sign-off reads
# as well.
check-floorplan: $(BUILD)/a/3_place.odb
	$(STAGE_ENV) OUTLINE=a ODB=$< NETLIST=$(BUILD)/scan.v $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(BUILD)/a/check_floorplan.rpt | grep -E '^(PASS|FAIL)|passed|FAILED'; \
	  test $${PIPESTATUS[0]} -eq 0

# Continuous integration: through global placement of outline A, without
# timing-driven weights, then the floorplan and scan checks.
check-global: $(BUILD)/a/3_1_global.odb
	$(STAGE_ENV) OUTLINE=a ODB=$< NETLIST=$(BUILD)/scan.v $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(BUILD)/a/check_global.rpt | grep -E '^(PASS|FAIL)|passed|FAILED'; \
	  test $${PIPESTATUS[0]} -eq 0

ci-flow:
	$(MAKE) BUILD=build/ci GPL_TIMING=0 check-global

# Own checks on the final layouts: scan shift through every chain, unknown
# control outputs after reset, pins of the two outlines, and the floorplan
# and scan targets of each outline
check-scan: $(BUILD)/a/final.odb $(BUILD)/b/final.odb
	$(PYTHON) scripts/scan_shift.py $(BUILD)/a/final.v --chains $(BUILD)/scan_chains.rpt --work $(BUILD)/checks/scan_shift_a
	$(PYTHON) scripts/scan_shift.py $(BUILD)/b/final.v --chains $(BUILD)/scan_chains.rpt --work $(BUILD)/checks/scan_shift_b

check-xprop: $(BUILD)/a/final.odb $(BUILD)/b/final.odb
	$(PYTHON) scripts/xcheck.py $(BUILD)/a/final.v --work $(BUILD)/checks/xcheck_a
	$(PYTHON) scripts/xcheck.py $(BUILD)/b/final.v --work $(BUILD)/checks/xcheck_b

check-pins: $(BUILD)/a/final.odb $(BUILD)/b/final.odb
	A_ODB=$(BUILD)/a/final.odb B_ODB=$(BUILD)/b/final.odb VIEW_DIR=$(VIEW_DIR) \
	  openroad -no_init -no_splash -exit scripts/compare_pins.tcl

# Antenna ratios on the streamed layout, the kit's cell and SRAM layouts
# included (scripts/gds_antenna.py); its cases first
check-antenna-cases:
	$(PYTHON) tests/antenna/run_cases.py $(BUILD)/checks/antenna_cases

check-antenna-%: $(BUILD)/%/final.gds
	@mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/gds_antenna.py $< $(BUILD)/$*/final.def $(BUILD)/$*/gds_antenna.rpt \
	  > $(BUILD)/checks/gds_antenna_$*.log 2>&1; status=$$?; \
	  cat $(BUILD)/checks/gds_antenna_$*.log; tail -n 1 $(BUILD)/$*/gds_antenna.rpt 2>/dev/null; \
	  test $$status -eq 0

check-final-%: $(BUILD)/%/final.odb
	$(STAGE_ENV) OUTLINE=$* ODB=$< NETLIST=$(BUILD)/scan.v $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(BUILD)/$*/check_final.rpt | grep -E '^(PASS|FAIL)|passed|FAILED'; \
	  test $${PIPESTATUS[0]} -eq 0

own-checks:
	@failed=0; \
	for target in check-scan check-xprop check-pins check-final-a check-final-b \
	    check-antenna-cases check-antenna-a check-antenna-b; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL $$target"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks: $$failed failed"; test $$failed -eq 0

# Sign-off: both outlines to GDS, the sign-off command on each, then the own
# checks. Every step runs, and the target fails if any of them failed. The
# two levels are judged side by side, each recording its figures in
# runs/signoff.csv.
SIGNOFF_JOBS ?= 7

signoff: gds-a gds-b
	@failed=0; \
	for config in pcc pcc_narrow; do \
	  signoff run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) > $(BUILD)/signoff_$$config.log 2>&1 & \
	done; \
	wait; \
	for config in pcc pcc_narrow; do \
	  tail -n 1 $(BUILD)/signoff_$$config.log; \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q '^SIGNOFF PASS' || failed=$$((failed + 1)); \
	  grep -q "^$$config," runs/signoff.csv || { echo "runs/signoff.csv has no $$config rows"; failed=$$((failed + 1)); }; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory THREADS=$(THREADS) views check-views || failed=$$((failed + 1)); \
	echo "sign-off: $$failed failed"; test $$failed -eq 0

clean-flow:
	rm -rf $(BUILD)
include flow/views.mk
