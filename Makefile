# Rengo-IRE build

SHELL := /bin/bash
TOP := rengo_ire
BUILD ?= build/$(TOP)
THREADS ?= 8

PYTHON ?= python3
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad
export PDK_ROOT ?= /opt/pdk
# The flow's platform folder, whose cell timing views sign-off reads
export FLOW_HOME ?= /opt/orfs/flow

# RTL from design.json, else every file in rtl/
DESIGN_JSON := $(wildcard design.json)
ifneq ($(DESIGN_JSON),)
json = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL_FILES ?= $(call json," ".join(d["files"]))
RTL_INCLUDES ?= $(call json," ".join(d.get("inc") or []))
else
RTL_FILES ?= $(wildcard rtl/*.sv)
RTL_INCLUDES ?=
endif

ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files found)
endif

# clk_smp period sets the mapping target
CLOCK_PERIOD_PS ?= 7143

# Mapping target, below the period to leave room for wires, derate, uncertainty and the scan mux
ABC_DELAY_PS ?= 5000

# Empty for the RTL's own channel count, or a trial count
ECHO_CHANNELS ?=

MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export TOP BUILD THREADS MACROS

REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMP = @$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
RUN_ODB_PYTHON = $(OPENROAD) -no_splash -exit -python -threads $(THREADS)
logged = 2>&1 | tee $(LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0

FLOW_COMMON := flow/corners.tcl flow/rc.tcl flow/settings.toml
FLOORPLAN_SCRIPTS := flow/floorplan.tcl scripts/floorplan.py scripts/place_pins.py scripts/plan.py
SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: all synth floorplan pdn place cts route eco gds power-sources signoff check-floorplan ci-place early clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/1_synth/$(TOP).v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds

$(BUILD) $(REPORTS) $(LOGS):
	@mkdir -p $@

# Synthesis
$(BUILD)/synth.stamp: $(RTL_FILES) flow/synth.tcl scripts/count_cells.py FORCE
	$(STAMP) TOP=$(TOP) PERIOD=$(CLOCK_PERIOD_PS) ABC=$(ABC_DELAY_PS) CHANNELS=$(ECHO_CHANNELS) INCLUDES=$(RTL_INCLUDES) PDK=$(PDK_ROOT)

$(BUILD)/1_synth/$(TOP).v: $(BUILD)/synth.stamp | $(REPORTS) $(LOGS)
	OUT=$(BUILD) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  ABC_DELAY_PS=$(ABC_DELAY_PS) ECHO_CHANNELS="$(ECHO_CHANNELS)" \
	  $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON) scripts/count_cells.py $(REPORTS)/synth_stat.json $(REPORTS)/synth_cells.txt

# Floorplan: scan flops, outline, macros, rows and pins
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth/$(TOP).v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) $(wildcard flow/outline.toml) FORCE
	$(STAMP) PDK=$(PDK_ROOT)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.stamp
	$(RUN_OPENROAD) flow/floorplan.tcl $(call logged,2_1_floorplan)
	$(RUN_ODB_PYTHON) scripts/floorplan.py $(BUILD)/2_1_scan.odb $(BUILD)/2_2_macros.odb $(call logged,2_2_macros)
	$(RUN_ODB_PYTHON) scripts/place_pins.py $(BUILD)/2_2_macros.odb $@ $(call logged,2_3_pins)

# Power grid
$(BUILD)/pdn.stamp: $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl FORCE
	$(STAMP) PDK=$(PDK_ROOT)

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.stamp
	$(RUN_OPENROAD) flow/pdn.tcl $(call logged,3_pdn)

# Placement, scan stitching and repair at both corners
$(BUILD)/place.stamp: $(BUILD)/3_pdn.odb $(FLOW_COMMON) $(SDC) flow/flow_sdc.tcl flow/global_place.tcl \
  flow/place.tcl flow/report.tcl scripts/stitch_scan.py scripts/tracing.py scripts/layout_png.py FORCE
	$(STAMP) PDK=$(PDK_ROOT)

$(BUILD)/4_2_scan.odb: $(BUILD)/place.stamp
	$(RUN_OPENROAD) flow/global_place.tcl $(call logged,4_1_global)
	$(RUN_ODB_PYTHON) scripts/stitch_scan.py $(BUILD)/4_1_global.odb $@ $(call logged,4_2_scan)

$(BUILD)/4_place.odb: $(BUILD)/4_2_scan.odb
	$(RUN_OPENROAD) flow/place.tcl $(call logged,4_3_place)
	$(PYTHON_KLAYOUT) scripts/layout_png.py $(BUILD)/4_place.def $(REPORTS)/4_place.png

# Clock tree, gate balancing and repair at both corners
$(BUILD)/cts.stamp: $(BUILD)/4_place.odb $(FLOW_COMMON) $(SDC) flow/flow_sdc.tcl flow/cts.tcl flow/clock_repair.tcl flow/buffer_chains.tcl flow/modes.tcl flow/stage_report.tcl \
  scripts/clock_tree.tcl FORCE
	$(STAMP) PDK=$(PDK_ROOT)

$(BUILD)/5_cts.odb: $(BUILD)/cts.stamp
	$(RUN_OPENROAD) flow/cts.tcl $(call logged,5_cts)

# Global route, repair in both modes, antennas and fill
$(BUILD)/route.stamp: $(BUILD)/5_cts.odb $(FLOW_COMMON) $(SDC) flow/signoff_corners.tcl flow/modes.tcl flow/buffer_chains.tcl flow/global_route.tcl \
  flow/route.tcl flow/flow_sdc.tcl flow/stage_report.tcl scripts/clock_tree.tcl FORCE
	$(STAMP) PDK=$(PDK_ROOT)

$(BUILD)/6_1_grt.odb: $(BUILD)/route.stamp
	$(RUN_OPENROAD) flow/global_route.tcl $(call logged,6_1_grt)

# Detailed route
$(BUILD)/6_route.odb: $(BUILD)/6_1_grt.odb
	$(RUN_OPENROAD) flow/route.tcl $(call logged,6_2_route)

# Post-route repair on sign-off's parasitics, the final database, DEF and netlist, their reports and the picture
$(BUILD)/eco.stamp: $(BUILD)/6_route.odb $(FLOW_COMMON) $(SDC) flow/signoff_corners.tcl flow/modes.tcl flow/buffer_chains.tcl flow/extract.tcl \
  flow/eco.tcl flow/eco_report.tcl flow/clock_repair.tcl flow/stage_report.tcl scripts/clock_tree.tcl FORCE
	$(STAMP) PDK=$(PDK_ROOT)

$(BUILD)/final/$(TOP).odb: $(BUILD)/eco.stamp
	ODB=$(BUILD)/6_route.odb SPEF=$(BUILD)/7_route.spef $(RUN_OPENROAD) flow/extract.tcl $(call logged,7_1_extract)
	$(RUN_OPENROAD) flow/eco.tcl $(call logged,7_2_eco)
	ODB=$@ SPEF=$(BUILD)/7_final.spef $(RUN_OPENROAD) flow/extract.tcl $(call logged,7_3_extract)
	$(RUN_OPENROAD) flow/eco_report.tcl $(call logged,7_4_report)
	$(PYTHON_KLAYOUT) scripts/layout_png.py $(BUILD)/final/$(TOP).def $(REPORTS)/7_final.png

# GDS from the final DEF with the kit's cells and SRAMs
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb scripts/stream_gds.py
	$(PYTHON_KLAYOUT) scripts/stream_gds.py $(BUILD)/final/$(TOP).def $@ $(call logged,7_gds)

# Revision B: the DAC bus on the north edge, an ECO on revision A's final database, then its parasitics and GDS
REVB := $(BUILD)/revb
.PHONY: revb

revb: $(REVB)/$(TOP).gds

$(REVB)/$(TOP).odb: $(BUILD)/final/$(TOP).odb eco/revb.tcl eco/revb_dac_pins.txt constraints/func_revb.sdc \
  $(FLOW_COMMON) flow/signoff_corners.tcl flow/extract.tcl | $(LOGS)
	$(RUN_OPENROAD) eco/revb.tcl $(call logged,revb_1_eco)
	ODB=$@ SPEF=$(REVB)/$(TOP).spef $(RUN_OPENROAD) flow/extract.tcl $(call logged,revb_2_extract)

$(REVB)/$(TOP).gds: $(REVB)/$(TOP).odb scripts/stream_gds.py
	$(PYTHON_KLAYOUT) scripts/stream_gds.py $(REVB)/$(TOP).def $@ $(call logged,revb_3_gds)

# IR-drop feed points where the top's TopMetal2 straps cross the TopMetal1 stripes
POWER_SOURCES := signoff/$(TOP)_power.toml
STRAP_PITCH_UM ?= 150

power-sources: $(BUILD)/final/$(TOP).odb
	$(RUN_ODB_PYTHON) scripts/power_sources.py $< $(POWER_SOURCES) --pitch $(STRAP_PITCH_UM) $(call logged,power_sources)

# Sign-off: the command, then the project's own checks, each run whatever the others gave
SIGNOFF_OUT ?= build/signoff/$(TOP)
# Extra arguments to the command, such as --record after a change that moves the figures
SIGNOFF_ARGS ?=
SIGNOFF_WORK := $(BUILD)/signoff
SIGNOFF_CHECKS := signoff-command signoff-revb check-clock-tree check-scan check-reset check-floorplan check-cases \
  check-revb-latency check-revb-port-flops check-revb-pins check-revb-clock-tree check-revb-cases
.PHONY: $(SIGNOFF_CHECKS) check-cases

signoff: gds power-sources revb
	@rm -rf $(SIGNOFF_WORK); mkdir -p $(SIGNOFF_WORK)
	@for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_WORK)/$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check (see $(SIGNOFF_WORK)/$$check.log)"; fi | tee -a $(SIGNOFF_WORK)/summary.txt; \
	done
	@echo "signoff: summary in $(SIGNOFF_WORK)/summary.txt"
	@! grep -q "^FAIL" $(SIGNOFF_WORK)/summary.txt

signoff-command:
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS)

check-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py --odb $(BUILD)/final/$(TOP).odb --parasitics $(SIGNOFF_OUT)/parasitics \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --work $(SIGNOFF_WORK)/clock_tree \
	  --openroad $(OPENROAD) --threads $(THREADS)

check-scan:
	$(PYTHON) scripts/check_scan.py --netlist $(BUILD)/final/$(TOP).v --chains $(REPORTS)/scan_chains.json --expect-chains 8 \
	  --work $(SIGNOFF_WORK)/scan

check-reset:
	$(PYTHON) scripts/check_reset.py --sequence tests/cases/reset_minimum.txt --work $(SIGNOFF_WORK)/reset

# The project's sign-off checks, each on its bad input
check-cases:
	@echo "check-cases: a late clock tree must fail"
	$(PYTHON) scripts/check_clock_tree.py --records tests/cases/clock_tree_late.txt > $(LOGS)/case_clock_tree.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL clk_smp: insertion delay" $(LOGS)/case_clock_tree.log
	@echo "check-cases: a chain of the wrong length must fail"
	$(PYTHON) scripts/check_scan.py --netlist $(BUILD)/final/$(TOP).v --chains tests/cases/scan_chain_short.json \
	  --work $(BUILD)/cases/scan > $(LOGS)/case_scan.log 2>&1; test $$? -eq 1
	grep "FAIL chain 3" $(LOGS)/case_scan.log
	@echo "check-cases: a run without hresetn must fail"
	$(PYTHON) scripts/check_reset.py --sequence tests/cases/reset_without_hresetn.txt --work $(BUILD)/cases/reset \
	  > $(LOGS)/case_reset.log 2>&1; test $$? -eq 1
	grep "FAIL .* unknown control outputs" $(LOGS)/case_reset.log

# Revision B's sign-off, and the checks of its frozen clock tree, port flops and pins
REVB_SIGNOFF_OUT ?= build/signoff/$(TOP)_revb
CHECK_REVB = $(RUN_ODB_PYTHON) scripts/check_revb.py

signoff-revb:
	signoff run signoff/$(TOP)_revb.toml -D build=$(BUILD) --out $(REVB_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS)

check-revb-latency:
	$(PYTHON) scripts/check_clock_latency.py --reference-odb $(BUILD)/final/$(TOP).odb --reference-spef $(BUILD)/7_final.spef \
	  --odb $(REVB)/$(TOP).odb --spef $(REVB)/$(TOP).spef --sdc constraints/func.sdc --sdc constraints/func_revb.sdc \
	  --work $(SIGNOFF_WORK)/revb_latency --openroad $(OPENROAD) --threads $(THREADS)

check-revb-port-flops:
	$(CHECK_REVB) port-flops $(BUILD)/final/$(TOP).odb $(REVB)/$(TOP).odb
	$(PYTHON) scripts/check_scan.py --netlist $(REVB)/$(TOP).v --chains $(REPORTS)/scan_chains.json --expect-chains 8 \
	  --work $(SIGNOFF_WORK)/revb_scan

check-revb-pins:
	$(CHECK_REVB) pins $(BUILD)/final/$(TOP).odb $(REVB)/$(TOP).odb

check-revb-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py --odb $(REVB)/$(TOP).odb --parasitics $(REVB_SIGNOFF_OUT)/parasitics \
	  --mode func=constraints/func_revb.sdc --mode shift=constraints/shift.sdc --work $(SIGNOFF_WORK)/revb_clock_tree \
	  --openroad $(OPENROAD) --threads $(THREADS)

# Revision B's checks, each on its bad input; a late clock tree is check-cases' own
check-revb-cases:
	@echo "check-revb-cases: a shifted clock sink must fail"
	$(PYTHON) scripts/check_clock_latency.py --records tests/cases/clock_latency_reference.txt \
	  tests/cases/clock_latency_shifted.txt > $(LOGS)/case_revb_latency.log 2>&1; test $$? -eq 1
	grep "FAIL records: u_combiner.dac_valid/CLK moved by 20.0 ps" $(LOGS)/case_revb_latency.log
	@echo "check-revb-cases: swapped DAC pins must fail"
	$(RUN_OPENROAD) tests/cases/dac_pins_swapped.tcl > $(LOGS)/case_revb_pins.log 2>&1
	$(CHECK_REVB) pins $(BUILD)/final/$(TOP).odb $(BUILD)/cases/dac_pins_swapped.odb >> $(LOGS)/case_revb_pins.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL pin dac_iq\[1\]: next east of dac_iq\[0\]" $(LOGS)/case_revb_pins.log
	@echo "check-revb-cases: a port flop off its clock leaf must fail"
	$(RUN_OPENROAD) tests/cases/port_flop_off_leaf.tcl > $(LOGS)/case_revb_flops.log 2>&1
	$(CHECK_REVB) port-flops $(BUILD)/final/$(TOP).odb $(BUILD)/cases/port_flop_off_leaf.odb \
	  >> $(LOGS)/case_revb_flops.log 2>&1; test $$? -eq 1
	grep "FAIL flop .*: on its clock leaf: case_clock" $(LOGS)/case_revb_flops.log

# Floorplan and scan check, and its bad inputs
CHECK_FLOORPLAN = $(RUN_ODB_PYTHON) scripts/check_floorplan.py

check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/4_2_scan.odb
	$(CHECK_FLOORPLAN) $(BUILD)/2_floorplan.odb --start
	$(CHECK_FLOORPLAN) $(BUILD)/4_2_scan.odb --chains
	@echo "check-floorplan: settings off target must fail"
	$(CHECK_FLOORPLAN) $(BUILD)/2_floorplan.odb --start --override tests/cases/floorplan_settings.toml \
	  > $(LOGS)/case_settings.log 2>&1; test $$? -eq 1
	grep "FAIL settings: floorplan.utilization" $(LOGS)/case_settings.log
	@echo "check-floorplan: a pin on the wrong edge must fail"
	$(RUN_OPENROAD) tests/cases/pin_wrong_edge.tcl > $(LOGS)/case_pin.log 2>&1
	$(CHECK_FLOORPLAN) $(BUILD)/cases/pin_wrong_edge.odb >> $(LOGS)/case_pin.log 2>&1; test $$? -eq 1
	grep "FAIL pin dac_iq\[0\]: east edge" $(LOGS)/case_pin.log

# CI: the flow through global placement and scan stitching, held to its constraints, macros and supplies
ci-place: $(BUILD)/4_2_scan.odb check-floorplan
	MODE=func $(RUN_OPENROAD) flow/ci_check.tcl $(call logged,ci_func)
	MODE=shift $(RUN_OPENROAD) flow/ci_check.tcl $(call logged,ci_shift)
	@echo "ci-place: a constraint that matches nothing must fail"
	MODE=func SDC=tests/cases/unmatched.sdc $(RUN_OPENROAD) flow/ci_check.tcl > $(LOGS)/case_unmatched.log 2>&1; test $$? -eq 1
	grep "ci_check: func: .*dac_clk" $(LOGS)/case_unmatched.log

# Sign-off's early check of the constraints on the placed database
early: $(BUILD)/4_2_scan.odb
	signoff run signoff/$(TOP).toml --early $< -j $(THREADS)

clean:
	rm -rf $(BUILD)


# Continuous integration: the lock, the bench with coverage and mutants, the model and its vectors, the
# flow through global placement with its checks, and sign-off's early run on the placed database
CI_OUT := build/ci
CI_CORES ?= 8
CI_STEPS := ci-signoff ci-model ci-vectors ci-place ci-early
.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(CI_CORES); then passed=$$((passed + 1)); echo "ci: PASS $$step"; \
	  else failed=$$((failed + 1)); echo "ci: FAIL $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff -j $(CI_CORES)

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py

ci-vectors:
	$(PYTHON) model/gen_cases.py --check

ci-early: $(BUILD)/4_2_scan.odb
	signoff run signoff/$(TOP).toml --early $< --out $(CI_OUT)/early -j $(CI_CORES)
