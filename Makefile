# Rengo-IRE build

SHELL := /bin/bash

# A level is one product built from the RTL: revision A (rengo_ire), which also builds revision B, or the
# four-channel derivative (rengo_ire_ch4). Each has its own design description, settings, build folder and
# sign-off configuration; all of them have the top module rengo_ire.
LEVELS := rengo_ire rengo_ire_ch4
LEVEL ?= rengo_ire
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
TOP := rengo_ire
BUILD ?= build/$(LEVEL)
LEVEL_SETTINGS := flow/levels/$(LEVEL).toml
LEVEL_DESIGN := $(firstword $(wildcard designs/$(LEVEL).json) design.json)

# Threads of each level's build, which its run records use; a run repeats exactly only at the same count
LEVEL_THREADS_rengo_ire := 8
LEVEL_THREADS_rengo_ire_ch4 := 7
THREADS ?= $(LEVEL_THREADS_$(LEVEL))

PYTHON ?= python3
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad
export PDK_ROOT ?= /opt/pdk
# The flow's platform folder, whose cell timing views sign-off reads
export FLOW_HOME ?= /opt/orfs/flow

# RTL, include folders and defines from the level's design description
json = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(LEVEL_DESIGN)")); print($(1))')
RTL_FILES ?= $(call json," ".join(d["files"]))
RTL_INCLUDES ?= $(call json," ".join(d.get("inc") or []))
RTL_DEFINES ?= $(call json," ".join(d.get("defines") or []))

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

export TOP BUILD THREADS MACROS LEVEL LEVEL_SETTINGS

REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMP = @$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)
RUN_ODB_PYTHON = $(OPENROAD) -no_splash -exit -python -threads $(THREADS)
logged = 2>&1 | tee $(LOGS)/$(1).log; test $${PIPESTATUS[0]} -eq 0

FLOW_COMMON := flow/corners.tcl flow/rc.tcl flow/repair_cells.tcl flow/settings.toml flow/settings.tcl $(LEVEL_SETTINGS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl scripts/floorplan.py scripts/place_pins.py scripts/plan.py
SDC := constraints/func.sdc constraints/shift.sdc

.PHONY: all synth floorplan pdn place cts route eco gds power-sources signoff check-floorplan bench-cases ci-place early clean FORCE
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
	$(STAMP) TOP=$(TOP) PERIOD=$(CLOCK_PERIOD_PS) ABC=$(ABC_DELAY_PS) CHANNELS=$(ECHO_CHANNELS) INCLUDES=$(RTL_INCLUDES) \
	  DEFINES=$(RTL_DEFINES) PDK=$(PDK_ROOT)

$(BUILD)/1_synth/$(TOP).v: $(BUILD)/synth.stamp | $(REPORTS) $(LOGS)
	OUT=$(BUILD) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_DELAY_PS=$(ABC_DELAY_PS) ECHO_CHANNELS="$(ECHO_CHANNELS)" \
	  $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	$(PYTHON) scripts/count_cells.py $(REPORTS)/synth_stat.json $(REPORTS)/synth_cells.txt

# Floorplan: scan flops, outline, macros, rows and pins
$(BUILD)/floorplan.stamp: $(BUILD)/1_synth/$(TOP).v $(FLOW_COMMON) $(FLOORPLAN_SCRIPTS) FORCE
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
$(BUILD)/route.stamp: $(BUILD)/5_cts.odb $(FLOW_COMMON) $(SDC) flow/signoff_corners.tcl flow/modes.tcl flow/buffer_chains.tcl flow/clock_repair.tcl flow/global_route.tcl \
  flow/route.tcl flow/flow_sdc.tcl flow/stage_report.tcl flow/slow_drivers.tcl scripts/clock_tree.tcl FORCE
	$(STAMP) PDK=$(PDK_ROOT)

$(BUILD)/6_1_grt.odb: $(BUILD)/route.stamp
	$(RUN_OPENROAD) flow/global_route.tcl $(call logged,6_1_grt)

# Detailed route
$(BUILD)/6_route.odb: $(BUILD)/6_1_grt.odb
	$(RUN_OPENROAD) flow/route.tcl $(call logged,6_2_route)

# Post-route repair on sign-off's parasitics, the final database, DEF and netlist, their reports and the picture
$(BUILD)/eco.stamp: $(BUILD)/6_route.odb $(FLOW_COMMON) $(SDC) flow/signoff_corners.tcl flow/modes.tcl flow/buffer_chains.tcl flow/extract.tcl \
  flow/eco.tcl flow/eco_report.tcl flow/slow_drivers.tcl flow/clock_repair.tcl flow/stage_report.tcl scripts/clock_tree.tcl FORCE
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
ifneq ($(LEVEL),rengo_ire)
	$(error revision B is built from revision A alone, LEVEL=rengo_ire)
endif

$(REVB)/$(TOP).odb: $(BUILD)/final/$(TOP).odb eco/revb.tcl eco/revb_dac_pins.txt constraints/func_revb.sdc \
  $(FLOW_COMMON) flow/signoff_corners.tcl flow/extract.tcl | $(LOGS)
	$(RUN_OPENROAD) eco/revb.tcl $(call logged,revb_1_eco)
	ODB=$@ SPEF=$(REVB)/$(TOP).spef $(RUN_OPENROAD) flow/extract.tcl $(call logged,revb_2_extract)

$(REVB)/$(TOP).gds: $(REVB)/$(TOP).odb scripts/stream_gds.py
	$(PYTHON_KLAYOUT) scripts/stream_gds.py $(REVB)/$(TOP).def $@ $(call logged,revb_3_gds)

# IR-drop feed points where the top's TopMetal2 straps cross the TopMetal1 stripes
POWER_SOURCES := signoff/$(LEVEL)_power.toml
STRAP_PITCH_UM ?= 150

power-sources: $(BUILD)/final/$(TOP).odb
	$(RUN_ODB_PYTHON) scripts/power_sources.py $< $(POWER_SOURCES) --pitch $(STRAP_PITCH_UM) $(call logged,power_sources)

# Hand-off views, one folder for each revision
# The VIEW_ variables name one revision's database and files, so that revision B's views come from the same rules.
VIEWS := $(BUILD)/views
VIEW_REVISION ?= $(if $(filter rengo_ire,$(LEVEL)),A,$(LEVEL))
BASE_VIEW := $(VIEWS)/$(if $(filter rengo_ire,$(LEVEL)),A,$(LEVEL))
VIEW_DB ?= $(BUILD)/final/$(TOP).odb
VIEW_GDS ?= $(BUILD)/final/$(TOP).gds
VIEW_NETLIST ?= $(BUILD)/final/$(TOP).v
VIEW_SPEF ?= $(BUILD)/7_final.spef
VIEW_FUNC_SDC ?= constraints/func.sdc
VIEW_SHIFT_SDC ?= constraints/shift.sdc
VIEW_OUT ?= $(VIEWS)/$(VIEW_REVISION)
VIEW_CORNERS := slow typical fast
VIEW_FILES = $(addprefix $(VIEW_OUT)/,$(TOP).gds $(TOP).lef $(TOP).v func.sdc shift.sdc pin_order.txt) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/$(TOP)_$(corner).lib $(VIEW_OUT)/$(TOP)_$(corner).spef)

# Revision B's database and its own functional constraints, from make revb
REVB_BUILD := $(REVB)
REVB_FUNC_SDC := constraints/func_revb.sdc
REVB_VIEW = VIEW_REVISION=B VIEW_DB=$(REVB_BUILD)/$(TOP).odb VIEW_GDS=$(REVB_BUILD)/$(TOP).gds \
  VIEW_NETLIST=$(REVB_BUILD)/$(TOP).v VIEW_SPEF=$(REVB_BUILD)/$(TOP).spef VIEW_FUNC_SDC=$(REVB_FUNC_SDC)

.PHONY: views view-set integration-doc

views: gds $(if $(filter rengo_ire,$(LEVEL)),revb)
	$(MAKE) --no-print-directory view-set
	@if [ $(LEVEL) = rengo_ire ] && [ -e $(REVB_BUILD)/$(TOP).odb ]; then \
	  $(MAKE) --no-print-directory view-set $(REVB_VIEW); \
	else \
	  echo "views: no revision B database at $(REVB_BUILD)/$(TOP).odb, so revision A alone"; \
	fi

# Check the pin order, the abstract and the timing views against the database, then the abstract's antenna
# figures and the timing views' supply pins
view-set: $(VIEW_FILES) | $(LOGS)
	$(RUN_ODB_PYTHON) scripts/pin_order.py check $(VIEW_DB) $(VIEW_OUT)/pin_order.txt --lef $(VIEW_OUT)/$(TOP).lef \
	  --liberty $(VIEW_CORNERS:%=$(VIEW_OUT)/$(TOP)_%.lib) $(call logged,views_$(VIEW_REVISION)_check)
	$(RUN_ODB_PYTHON) scripts/check_views.py $(VIEW_DB) --lef $(VIEW_OUT)/$(TOP).lef \
	  --liberty $(VIEW_CORNERS:%=$(VIEW_OUT)/$(TOP)_%.lib) $(call logged,views_$(VIEW_REVISION)_antenna_supply)
	@ls -l $(VIEW_FILES)

$(VIEW_OUT):
	@mkdir -p $@/work $@/reports

$(VIEW_OUT)/$(TOP).gds: $(VIEW_GDS) | $(VIEW_OUT)
	cp $< $@

$(VIEW_OUT)/$(TOP).v: $(VIEW_NETLIST) | $(VIEW_OUT)
	cp $< $@

$(VIEW_OUT)/$(TOP)_%.spef: $(VIEW_SPEF).% | $(VIEW_OUT)
	cp $< $@

# Constraints per mode, written with the numbers that the SDC derives from this layout's clock arrivals
$(VIEW_OUT)/func.sdc: $(VIEW_DB) $(VIEW_SPEF).slow $(VIEW_FUNC_SDC) flow/view_sdc.tcl | $(VIEW_OUT) $(LOGS)
	ODB=$(VIEW_DB) SPEF=$(VIEW_SPEF).slow SDC=$(VIEW_FUNC_SDC) OUT=$@ $(RUN_OPENROAD) flow/view_sdc.tcl \
	  $(call logged,views_$(VIEW_REVISION)_func_sdc)

$(VIEW_OUT)/shift.sdc: $(VIEW_DB) $(VIEW_SPEF).slow $(VIEW_SHIFT_SDC) flow/view_sdc.tcl | $(VIEW_OUT) $(LOGS)
	ODB=$(VIEW_DB) SPEF=$(VIEW_SPEF).slow SDC=$(VIEW_SHIFT_SDC) OUT=$@ $(RUN_OPENROAD) flow/view_sdc.tcl \
	  $(call logged,views_$(VIEW_REVISION)_shift_sdc)

$(VIEW_OUT)/$(TOP).lef: $(VIEW_DB) flow/abstract.tcl | $(VIEW_OUT) $(LOGS)
	ODB=$< LEF=$@ $(RUN_OPENROAD) flow/abstract.tcl $(call logged,views_$(VIEW_REVISION)_lef)

$(VIEW_OUT)/pin_order.txt: $(VIEW_DB) scripts/pin_order.py | $(VIEW_OUT) $(LOGS)
	$(RUN_ODB_PYTHON) scripts/pin_order.py write $< $@ $(call logged,views_$(VIEW_REVISION)_pins)

# Write each timing view in a session of its own, with that corner's parasitics
$(VIEW_OUT)/$(TOP)_%.lib: $(VIEW_DB) $(VIEW_SPEF).% $(VIEW_FUNC_SDC) flow/views.tcl | $(VIEW_OUT) $(LOGS)
	CORNER=$* ODB=$(VIEW_DB) SPEF=$(VIEW_SPEF).$* SDC=$(VIEW_FUNC_SDC) LIB=$@ WORK=$(VIEW_OUT)/work \
	  ARRIVAL=$(VIEW_OUT)/reports/arrival_$*.txt $(RUN_OPENROAD) flow/views.tcl $(call logged,views_$(VIEW_REVISION)_$*)

# Integration notes' generated tables, from the views; VIEWS_LABEL names the run that built the database
VIEWS_LABEL ?=
REVB_LABEL ?= $(VIEWS_LABEL)

# Each level's tables go in files of their own: doc/integration_*_a.rst and _b.rst, or _ch4.rst
DOC_SUFFIX := $(if $(filter rengo_ire,$(LEVEL)),a,ch4)
DOC_TITLE := $(if $(filter rengo_ire,$(LEVEL)),Revision A,Four-channel derivative)

integration-doc: views
	$(if $(VIEWS_LABEL),,$(error give VIEWS_LABEL, the run that built the database))
	$(PYTHON) scripts/pin_order.py table $(BASE_VIEW)/pin_order.txt doc/integration_pins_$(DOC_SUFFIX).rst \
	  --title "$(DOC_TITLE)" --label "$(VIEWS_LABEL)"
	$(PYTHON) scripts/view_figures.py --reports $(BASE_VIEW)/reports --pins $(BASE_VIEW)/pin_order.txt \
	  --chains $(REPORTS)/scan_chains.json --label "$(VIEWS_LABEL)" --out doc/integration_figures_$(DOC_SUFFIX).rst
	@if [ $(LEVEL) = rengo_ire ] && [ -e $(VIEWS)/B/pin_order.txt ]; then \
	  $(PYTHON) scripts/pin_order.py table $(VIEWS)/B/pin_order.txt doc/integration_pins_b.rst \
	    --title "Revision B, DAC output" --select 'dac_.*' --label "$(REVB_LABEL)"; \
	else \
	  echo "integration-doc: no revision B views, so doc/integration_pins_b.rst is left as it is"; \
	fi

# Sign-off: the command, then the project's own checks, each run whatever the others gave
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
# Extra arguments to the command, such as --record after a change that moves the figures
SIGNOFF_ARGS ?=
# Threads of each sign-off run, which run one at a time
SIGNOFF_THREADS ?= 12
SIGNOFF_WORK := $(BUILD)/signoff
LEVEL_CHECKS := check-clock-tree check-scan check-reset check-floorplan check-cases
REVB_CHECKS := check-revb-latency check-revb-port-flops check-revb-pins check-revb-clock-tree check-revb-cases
ifeq ($(LEVEL),rengo_ire)
SIGNOFF_RUNS := signoff-command signoff-revb
SIGNOFF_CHECKS := $(LEVEL_CHECKS) $(REVB_CHECKS)
LEVEL_OUTPUTS := gds power-sources revb views
else
SIGNOFF_RUNS := signoff-command
SIGNOFF_CHECKS := $(LEVEL_CHECKS)
LEVEL_OUTPUTS := gds power-sources views
endif
.PHONY: $(SIGNOFF_RUNS) $(LEVEL_CHECKS) $(REVB_CHECKS) check-cases level-build level-signoff $(LEVELS:%=build-%)

# Every level: the builds side by side, each at its own thread count, then the sign-offs one after the other
# Two sign-off runs side by side at 8 cores each, with other work on the machine, ran out of its 48 GiB (run 016:
# revision B's run was killed).
signoff:
	@echo "signoff: building $(LEVELS) side by side"
	$(MAKE) --no-print-directory -k -j $(words $(LEVELS)) $(LEVELS:%=build-%) || echo "signoff: a level's build failed"
	@rm -f build/signoff_summary.txt
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory level-signoff LEVEL=$$level BUILD=build/$$level; \
	  sed "s/^/$$level: /" build/$$level/signoff/summary.txt >> build/signoff_summary.txt; \
	done
	@echo "signoff: summary of every level in build/signoff_summary.txt"
	@! grep -q " FAIL" build/signoff_summary.txt

$(LEVELS:%=build-%): build-%:
	$(MAKE) --no-print-directory level-build LEVEL=$* BUILD=build/$* THREADS=$(LEVEL_THREADS_$*)

level-build: $(LEVEL_OUTPUTS)

# One level's sign-off runs, each with its own output folder, and the project's checks after them
level-signoff:
	@rm -rf $(SIGNOFF_WORK); mkdir -p $(SIGNOFF_WORK)
	@for run in $(SIGNOFF_RUNS); do \
	  if $(MAKE) --no-print-directory $$run > $(SIGNOFF_WORK)/$$run.log 2>&1; then echo "PASS $$run"; \
	  else echo "FAIL $$run (see $(SIGNOFF_WORK)/$$run.log)"; fi | tee -a $(SIGNOFF_WORK)/summary.txt; \
	done
	@for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_WORK)/$$check.log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check (see $(SIGNOFF_WORK)/$$check.log)"; fi | tee -a $(SIGNOFF_WORK)/summary.txt; \
	done
	@echo "signoff: summary in $(SIGNOFF_WORK)/summary.txt"
	@! grep -q "^FAIL" $(SIGNOFF_WORK)/summary.txt

signoff-command:
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

check-clock-tree:
	$(PYTHON) scripts/check_clock_tree.py --odb $(BUILD)/final/$(TOP).odb --parasitics $(SIGNOFF_OUT)/parasitics \
	  --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --work $(SIGNOFF_WORK)/clock_tree \
	  --openroad $(OPENROAD) --threads $(THREADS)

check-scan:
	$(PYTHON) scripts/check_scan.py --netlist $(BUILD)/final/$(TOP).v --chains $(REPORTS)/scan_chains.json --expect-chains 8 \
	  --work $(SIGNOFF_WORK)/scan

check-reset:
	$(PYTHON) scripts/check_reset.py --sequence tests/cases/reset_minimum.txt --design $(LEVEL_DESIGN) --work $(SIGNOFF_WORK)/reset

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
	$(PYTHON) scripts/check_reset.py --sequence tests/cases/reset_without_hresetn.txt --design $(LEVEL_DESIGN) \
	  --work $(BUILD)/cases/reset \
	  > $(LOGS)/case_reset.log 2>&1; test $$? -eq 1
	grep "FAIL .* unknown control outputs" $(LOGS)/case_reset.log
	@echo "check-cases: a pin moved from its place in the pin order must fail"
	$(RUN_OPENROAD) tests/cases/pin_moved.tcl > $(LOGS)/case_pin_order.log 2>&1
	$(RUN_ODB_PYTHON) scripts/pin_order.py check $(BUILD)/cases/pin_moved.odb $(BASE_VIEW)/pin_order.txt \
	  --lef $(BASE_VIEW)/$(TOP).lef >> $(LOGS)/case_pin_order.log 2>&1; test $$? -eq 1
	grep "FAIL pin smp_iq\[0\]: order" $(LOGS)/case_pin_order.log
	grep "FAIL lef smp_iq\[0\]" $(LOGS)/case_pin_order.log
	@echo "check-cases: an abstract with a wrong antenna gate area must fail"
	@mkdir -p $(BUILD)/cases
	sed -f tests/cases/antenna_gate_wrong.sed $(BASE_VIEW)/$(TOP).lef > $(BUILD)/cases/antenna_gate_wrong.lef
	$(RUN_ODB_PYTHON) scripts/check_views.py $(BUILD)/final/$(TOP).odb --lef $(BUILD)/cases/antenna_gate_wrong.lef \
	  > $(LOGS)/case_antenna.log 2>&1; test $$? -eq 1
	grep "FAIL lef smp_sync: ANTENNAGATEAREA 12.50000 in the abstract" $(LOGS)/case_antenna.log
	@echo "check-cases: a timing view with a pin that has no ground must fail"
	sed -f tests/cases/liberty_pin_without_ground.sed $(BASE_VIEW)/$(TOP)_slow.lib \
	  > $(BUILD)/cases/liberty_pin_without_ground.lib
	$(RUN_ODB_PYTHON) scripts/check_views.py $(BUILD)/final/$(TOP).odb \
	  --liberty $(BUILD)/cases/liberty_pin_without_ground.lib > $(LOGS)/case_supply_pins.log 2>&1; test $$? -eq 1
	grep "FAIL liberty .*: pin smp_sync has no related_ground_pin" $(LOGS)/case_supply_pins.log

# The bench on its bad inputs: without the returned view of hresetn the first read after release fails,
BENCH_CASE := +test=reset_ahb_release +seed=6 +sync_delay
BENCH_CASE_LOG := $(BUILD)/cases/bench/test=reset_ahb_release,seed=6,sync_delay.log
# and without the line-fit sequencer's reset, a fit cut by rst_smp_n shows after the release
FIT_CASE := +test=fit_reset +seed=2
FIT_CASE_DIR := $(BUILD)/cases/fit_reset
FIT_CASE_LOG := $(FIT_CASE_DIR)/bench/test=fit_reset,seed=2.log

bench-cases: | $(LOGS)
	@echo "bench-cases: the first read after hresetn without the returned view must fail"
	BUILD=$(BUILD)/cases/bench bash tests/run_bench.sh -f tests/cases/returned_view_bypass.f "$(BENCH_CASE)" \
	  > $(LOGS)/case_returned_view.log 2>&1; test $$? -eq 1
	grep "FAIL" $(LOGS)/case_returned_view.log
	grep -m 3 "MISMATCH .* in the first cycle after hresetn got ERROR" $(BENCH_CASE_LOG)
	@echo "bench-cases: a line fit that keeps its state through rst_smp_n must fail"
	mkdir -p $(FIT_CASE_DIR)
	sed -f tests/cases/fit_state_not_reset.sed rtl/ire_fit_engine.sv > $(FIT_CASE_DIR)/ire_fit_engine.sv
	! cmp -s rtl/ire_fit_engine.sv $(FIT_CASE_DIR)/ire_fit_engine.sv
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = [sys.argv[2] if f == "rtl/ire_fit_engine.sv" else f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' design.json $(FIT_CASE_DIR)/ire_fit_engine.sv $(FIT_CASE_DIR)/design.json
	DESIGN=$(FIT_CASE_DIR)/design.json BUILD=$(FIT_CASE_DIR)/bench bash tests/run_bench.sh "$(FIT_CASE)" \
	  > $(LOGS)/case_fit_reset.log 2>&1; test $$? -eq 1
	grep "FAIL" $(LOGS)/case_fit_reset.log
	grep -m 3 "MISMATCH .* read 0x0[18]" $(FIT_CASE_LOG)

# Revision B's sign-off, and the checks of its frozen clock tree, port flops and pins
REVB_SIGNOFF_OUT ?= build/signoff/$(LEVEL)_revb
CHECK_REVB = $(RUN_ODB_PYTHON) scripts/check_revb.py

signoff-revb:
	signoff run signoff/$(LEVEL)_revb.toml -D build=$(BUILD) --out $(REVB_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS)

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
	$(CHECK_FLOORPLAN) $(BUILD)/4_2_scan.odb --chains --held --read-registers
	@echo "check-floorplan: settings off target must fail"
	$(CHECK_FLOORPLAN) $(BUILD)/2_floorplan.odb --start --override tests/cases/floorplan_settings.toml \
	  > $(LOGS)/case_settings.log 2>&1; test $$? -eq 1
	grep "FAIL settings: floorplan.utilization" $(LOGS)/case_settings.log
	@echo "check-floorplan: a pin on the wrong edge must fail"
	$(RUN_OPENROAD) tests/cases/pin_wrong_edge.tcl > $(LOGS)/case_pin.log 2>&1
	$(CHECK_FLOORPLAN) $(BUILD)/cases/pin_wrong_edge.odb >> $(LOGS)/case_pin.log 2>&1; test $$? -eq 1
	grep "FAIL pin dac_iq\[0\]: east edge" $(LOGS)/case_pin.log
	@echo "check-floorplan: a delay line that faces the estimator band must fail"
	$(RUN_OPENROAD) tests/cases/macro_against_rule.tcl > $(LOGS)/case_macro.log 2>&1
	$(CHECK_FLOORPLAN) $(BUILD)/cases/macro_against_rule.odb >> $(LOGS)/case_macro.log 2>&1; test $$? -eq 1
	grep "FAIL macro g_echo.*2.*u_delay_line.u_macro: pins face the main band" $(LOGS)/case_macro.log
	@echo "check-floorplan: a held register outside the estimator band must fail"
	$(RUN_OPENROAD) tests/cases/register_out_of_band.tcl > $(LOGS)/case_held.log 2>&1
	$(CHECK_FLOORPLAN) $(BUILD)/cases/register_out_of_band.odb --held >> $(LOGS)/case_held.log 2>&1; test $$? -eq 1
	grep "FAIL held units: registers in the estimator band: 1 of" $(LOGS)/case_held.log
	@echo "check-floorplan: a read register away from its SRAM must fail"
	$(RUN_OPENROAD) tests/cases/read_register_away.tcl > $(LOGS)/case_read_register.log 2>&1
	$(CHECK_FLOORPLAN) $(BUILD)/cases/read_register_away.odb --read-registers >> $(LOGS)/case_read_register.log 2>&1; \
	  test $$? -eq 1
	grep "FAIL read register u_estimator.u_capture.g_bank.*3.*rdata.*: at its pin" $(LOGS)/case_read_register.log

# CI: the flow through global placement and scan stitching, held to its constraints, macros and supplies
ci-place: $(BUILD)/4_2_scan.odb check-floorplan
	MODE=func $(RUN_OPENROAD) flow/ci_check.tcl $(call logged,ci_func)
	MODE=shift $(RUN_OPENROAD) flow/ci_check.tcl $(call logged,ci_shift)
	@echo "ci-place: a constraint that matches nothing must fail"
	MODE=func SDC=tests/cases/unmatched.sdc $(RUN_OPENROAD) flow/ci_check.tcl > $(LOGS)/case_unmatched.log 2>&1; test $$? -eq 1
	grep "ci_check: func: .*dac_clk" $(LOGS)/case_unmatched.log

# Sign-off's early check of the constraints on the placed database
early: $(BUILD)/4_2_scan.odb
	signoff run signoff/$(LEVEL).toml --early $< -j $(THREADS)

clean:
	rm -rf $(BUILD)


# Continuous integration: the lock, the bench with coverage and mutants, the model and its vectors, the
# flow through global placement with its checks, and sign-off's early run on the placed database
CI_OUT := build/ci
CI_CORES ?= 8
CI_STEPS := ci-signoff ci-model ci-vectors bench-cases ci-place ci-early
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
	signoff run signoff/rengo_ire.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff -j $(CI_CORES)
	signoff run signoff/rengo_ire_ch4.toml --only lock,design,bench --out $(CI_OUT)/signoff_ch4 -j $(CI_CORES)

ci-model:
	$(PYTHON) -m pytest -q tests/test_model.py

ci-vectors:
	$(PYTHON) model/gen_cases.py --check

# The derivative's constraints on its synthesized netlist, since CI places revision A alone
ci-early: $(BUILD)/4_2_scan.odb
	signoff run signoff/rengo_ire.toml --early $< --out $(CI_OUT)/early -j $(CI_CORES)
	$(MAKE) --no-print-directory synth LEVEL=rengo_ire_ch4 BUILD=build/rengo_ire_ch4
	signoff run signoff/rengo_ire_ch4.toml --early build/rengo_ire_ch4/1_synth/$(TOP).v --out $(CI_OUT)/early_ch4 \
	  -j $(CI_CORES)
