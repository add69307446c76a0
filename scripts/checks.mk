# PROJECT TESTS
# make test is what CI runs. Every step runs, in parallel, even when another
# fails. The mutant runs take six cores, the base's placement eight and the
# square derivative's seven. Both placements read one netlist, so synthesis
# runs first.
TEST_PYTHON ?= /usr/bin/python3
SIGNOFF_CI_OUT ?= build/signoff-ci
SIGNOFF_CI_CORES ?= 6

.PHONY: test signoff-function model-tests

test:
	-$(MAKE) --no-print-directory synth
	scripts/run_checks.sh --parallel signoff-function ci-flow square-ci-flow model-tests reset-x reset-x-fault \
	  antenna-gds-fault

signoff-function:
	signoff run signoff/igloo_ifu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CI_CORES) --out $(SIGNOFF_CI_OUT)

model-tests:
	$(TEST_PYTHON) -m pytest -q model

# PROJECT CHECKS
# The targets that signoff does not measure. project-checks runs every one,
# and each also once on a bad input that it must reject. Only reset-x and
# the antenna check's bad input are light enough for CI. The antenna check
# on the final GDS is not among them: make signoff runs it on its own.
.PHONY: project-checks check-faults scan-shift reset-x utilization idle-ratio slew-window
.PHONY: scan-shift-fault reset-x-fault utilization-fault idle-ratio-fault slew-window-fault
.PHONY: gds-compare gds-compare-fault

project-checks:
	scripts/run_checks.sh scan-shift reset-x utilization idle-ratio slew-window check-faults

check-faults:
	scripts/run_checks.sh scan-shift-fault reset-x-fault utilization-fault idle-ratio-fault slew-window-fault \
	  antenna-gds-fault

CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4
LOGS = $(BUILD)/logs/ihp-sg13g2/igloo_ifu/base
PLACED_ODB = $(RESULTS)/3_place.odb
ROUTED_ODB = $(RESULTS)/5_route.odb
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef
OPENROAD_CHECK = openroad -exit -no_init -threads $(CHECK_THREADS)

# The flow writes its SPEF beside the final database only. Other databases
# get their parasitics from their own wires or from placement.
spef_of = $(if $(filter $(FINAL_ODB),$(1)),$(FINAL_SPEF),none)

STDCELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell
BENCH_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_MODELS = $(SRAM_REF)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAMS),$(SRAM_REF)/verilog/$(sram).v)
VERILATOR_CHECK = verilator --binary --timing -DFUNCTIONAL -j $(CHECK_THREADS) \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN

# CELL MODELS
# Generated from the kit's Liberty, which leaves out the clock gate, so the
# project's model of it is added.
$(CHECKS_BUILD)/cells.v: scripts/clock_gate_model.v
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(STDCELL_LIB)_typ_1p20V_25C.lib; write_verilog -noattr $@.liberty"
	cat $@.liberty scripts/clock_gate_model.v >$@

# SCAN SHIFT
# The final database once it exists, else the placed one. Chain lengths come
# from the database, and the fault run brings its own netlist.
SCAN_ODB ?= $(firstword $(wildcard $(FINAL_ODB)) $(PLACED_ODB))
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_NETLIST ?= $(SCAN_BUILD)/igloo_ifu.v

scan-shift: $(CHECKS_BUILD)/cells.v
	@test -f $(SCAN_ODB) || { echo "FAIL: $(SCAN_ODB) is missing"; echo "SCAN SHIFT FAIL"; exit 1; }
	mkdir -p $(SCAN_BUILD)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_BUILD)/chains.txt \
	  $(OPENROAD_CHECK) -log $(SCAN_BUILD)/chains.log scripts/scan_chains.tcl >/dev/null \
	  || { grep FAIL $(SCAN_BUILD)/chains.log; echo "SCAN SHIFT FAIL"; exit 1; }
	if [ "$(SCAN_NETLIST)" = "$(SCAN_BUILD)/igloo_ifu.v" ]; then \
	  NETLIST_ODB=$(SCAN_ODB) NETLIST=$(SCAN_NETLIST) $(OPENROAD_CHECK) -log $(SCAN_BUILD)/netlist.log \
	  scripts/write_netlist.tcl >/dev/null || { echo "SCAN SHIFT FAIL"; exit 1; }; fi
	rm -rf $(SCAN_BUILD)/obj
	$(VERILATOR_CHECK) --top-module scan_shift_tb --Mdir $(SCAN_BUILD)/obj -o scan_shift \
	  $(CHECKS_BUILD)/cells.v $(SRAM_MODELS) $(SCAN_NETLIST) scripts/scan_shift_tb.sv >$(SCAN_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/build.log; echo "SCAN SHIFT FAIL"; exit 1; }
	@echo "netlist $(SCAN_NETLIST) from $(SCAN_ODB)"
	timeout 600 $(SCAN_BUILD)/obj/scan_shift $$(awk '{ printf "+length%s=%s +invert%s=%s ", $$1, $$3, $$1, $$4 }' $(SCAN_BUILD)/chains.txt) \
	  >$(SCAN_BUILD)/shift.log 2>&1; status=$$?; grep -v "^- " $(SCAN_BUILD)/shift.log; \
	  grep -q "^SCAN SHIFT PASS" $(SCAN_BUILD)/shift.log && test $$status -eq 0 \
	  || { echo "SCAN SHIFT FAIL"; exit 1; }

scan-shift-fault: $(CHECKS_BUILD)/cells.v
	mkdir -p $(CHECKS_BUILD)/scan-fault
	SCAN_ODB=$(SCAN_ODB) NETLIST=$(CHECKS_BUILD)/scan-fault/broken_chain.v \
	  $(OPENROAD_CHECK) -log $(CHECKS_BUILD)/scan-fault/netlist.log tests/cases/scan_broken_chain.tcl >/dev/null
	scripts/expect_failure.sh "SCAN SHIFT FAIL" "chain 3: .* [1-9][0-9]* of [0-9]* bits wrong" \
	  $(MAKE) --no-print-directory scan-shift SCAN_BUILD=$(CHECKS_BUILD)/scan-fault SCAN_NETLIST=$(CHECKS_BUILD)/scan-fault/broken_chain.v

# LAYOUT COMPARISON
# A rebuilt GDS against an earlier one, shape by shape, so that checks made on
# the earlier file (the kit's extra DRC rules) hold for the new one. The
# fault run compares the base revision's final GDS with the ECO's.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_A ?= $(CLOSURE_RESULTS)/6_final.gds
GDS_B ?=

gds-compare:
	@test -n "$(GDS_B)" || { echo "GDS COMPARE FAIL: GDS_B names no file"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/gds_compare.py $(GDS_A) $(GDS_B)

gds-compare-fault:
	scripts/expect_failure.sh "GDS COMPARE FAIL" "layouts differ" \
	  $(MAKE) --no-print-directory gds-compare GDS_A=$(CLOSURE_RESULTS)/6_final.gds GDS_B=$(ECO_RESULTS)/6_final.gds

# RESET
# Four-state simulation of the RTL from power-up, with idle inputs.
RESET_X_BUILD = $(CHECKS_BUILD)/reset-x
RESET_X_RTL ?= $(RTL_FILES)

reset-x:
	mkdir -p $(RESET_X_BUILD)
	iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $(RESET_X_BUILD)/reset_x.vvp scripts/clock_gate_model.v \
	  $(SRAM_MODELS) $(RESET_X_RTL) scripts/reset_x_tb.sv >$(RESET_X_BUILD)/build.log 2>&1 \
	  || { grep -i error $(RESET_X_BUILD)/build.log | head; echo "RESET X FAIL"; exit 1; }
	timeout 300 vvp -n $(RESET_X_BUILD)/reset_x.vvp >$(RESET_X_BUILD)/run.log 2>&1; status=$$?; \
	  grep -v "finish called" $(RESET_X_BUILD)/run.log; \
	  grep -q "^RESET X PASS" $(RESET_X_BUILD)/run.log && test $$status -eq 0 || { echo "RESET X FAIL"; exit 1; }

# A copy of the refill unit whose axi_arvalid register has lost its reset.
RESET_X_FAULT = $(CHECKS_BUILD)/reset-x-fault
reset-x-fault:
	mkdir -p $(RESET_X_FAULT)
	cp rtl/ifu_refill.sv $(RESET_X_FAULT)/ifu_refill.sv
	patch -s $(RESET_X_FAULT)/ifu_refill.sv tests/cases/reset_x_lost_reset.patch
	scripts/expect_failure.sh "RESET X FAIL" "^axi_arvalid +unknown in [1-9]" \
	  $(MAKE) --no-print-directory reset-x RESET_X_BUILD=$(RESET_X_FAULT) \
	  RESET_X_RTL="$(subst rtl/ifu_refill.sv,$(RESET_X_FAULT)/ifu_refill.sv,$(RTL_FILES))"

# ANTENNAS IN THE GDS
# The kit's antenna deck, made strict at run time (scripts/antenna_gds.py), on
# the final GDS with the SRAMs' own layouts, which check_antennas and
# sign-off judge only by their abstracts. It takes half an hour or more on a
# thread, so make signoff runs it beside the layouts and sign-offs. The bad
# input is an SRAM whose address pin carries 200 um of Metal2 with no diode
# (tests/cases/antenna_fault.py), and takes seconds.
ANTENNA_GDS ?= $(dir $(FINAL_ODB))6_final.gds
ANTENNA_TOP ?= igloo_ifu
ANTENNA_BUILD ?= $(CHECKS_BUILD)/antenna
ANTENNA_THREADS ?= 1
ANTENNA_FAULT = $(CHECKS_BUILD)/antenna-fault
.PHONY: antenna-gds antenna-gds-fault

antenna-gds:
	$(TEST_PYTHON) scripts/antenna_gds.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --out $(ANTENNA_BUILD) \
	  --threads $(ANTENNA_THREADS)

antenna-gds-fault:
	mkdir -p $(ANTENNA_FAULT)
	klayout -b -r tests/cases/antenna_fault.py -rd sram=$(SRAM_REF)/gds/$(TAG_RAM).gds \
	  -rd output=$(ANTENNA_FAULT)/antenna_fault.gds
	scripts/expect_failure.sh "ANTENNA GDS FAIL" "^over: gate .* from Metal2 up" \
	  $(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(ANTENNA_FAULT)/antenna_fault.gds \
	  ANTENNA_TOP=antenna_fault ANTENNA_BUILD=$(ANTENNA_FAULT)/run

# UTILIZATION AND HOLD BUFFERS
# The outline is the floorplan's, derived for the target utilization. The
# hold buffer limit is the ECO revision's, and the base is held to it too.
UTILIZATION_TARGET_PCT ?= 53
UTILIZATION_ASPECT ?= 1.6
HOLD_BUFFER_MAX_PCT ?= 8
UTILIZATION_ODBS ?= placed $(PLACED_ODB) final $(FINAL_ODB)

utilization:
	mkdir -p $(CHECKS_BUILD)
	UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) UTILIZATION_ASPECT=$(UTILIZATION_ASPECT) \
	HOLD_BUFFER_MAX_PCT=$(HOLD_BUFFER_MAX_PCT) UTILIZATION_ODBS="$(UTILIZATION_ODBS)" \
	FLOORPLAN_LOG=$(LOGS)/2_1_floorplan.log \
	  $(OPENROAD_CHECK) -log $(CHECKS_BUILD)/utilization.log scripts/utilization.tcl >/dev/null; status=$$?; \
	  grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(CHECKS_BUILD)/utilization.log; \
	  tail -n 1 $(CHECKS_BUILD)/utilization.log | grep -q "UTILIZATION" || echo "UTILIZATION FAIL"; exit $$status

# A target of 60% against an outline derived for 53%.
utilization-fault:
	scripts/expect_failure.sh "UTILIZATION FAIL" "FAIL: outline holds the floorplan estimate" \
	  $(MAKE) --no-print-directory utilization UTILIZATION_TARGET_PCT=60 CHECKS_BUILD=$(CHECKS_BUILD)/utilization-fault

# IDLE POWER
# On the final netlist with the flow's SPEF for each corner when they exist:
# the nominal one at typical, and the closure stage's slow and fast copies,
# with the capacitance scaled as sign-off scales it. The bar is judged at the
# slow corner; typical and fast are printed for information. The SRAMs'
# fast view is the one at -55 C.
IDLE_ODB ?= $(firstword $(wildcard $(FINAL_ODB) $(ROUTED_ODB)) $(PLACED_ODB))
IDLE_SPEF ?= $(call spef_of,$(IDLE_ODB))
IDLE_BUILD = $(CHECKS_BUILD)/idle
IDLE_RATIO_MAX_PCT ?= 15
IDLE_WINDOWS ?=
IDLE_WORK ?= $(IDLE_BUILD)/run

$(IDLE_BUILD)/igloo_ifu.v: $(IDLE_ODB)
	mkdir -p $(@D)
	NETLIST_ODB=$(IDLE_ODB) NETLIST=$@ $(OPENROAD_CHECK) -log $(IDLE_BUILD)/netlist.log scripts/write_netlist.tcl >/dev/null

# Net names of the netlist begin with an underscore, which the dump keeps
# only with --trace-underscore.
$(IDLE_BUILD)/obj/gate_bench: $(IDLE_BUILD)/igloo_ifu.v $(CHECKS_BUILD)/cells.v scripts/activity_window.sv $(BENCH_FILES)
	rm -rf $(IDLE_BUILD)/obj
	$(VERILATOR_CHECK) --trace --trace-underscore --top-module activity_window --Mdir $(IDLE_BUILD)/obj -o gate_bench \
	  $(CHECKS_BUILD)/cells.v $(SRAM_MODELS) $(IDLE_BUILD)/igloo_ifu.v $(BENCH_FILES) scripts/activity_window.sv \
	  >$(IDLE_BUILD)/build.log 2>&1 || { tail -20 $(IDLE_BUILD)/build.log; exit 1; }

idle-ratio:
	@test -f $(IDLE_ODB) || { echo "FAIL: $(IDLE_ODB) is missing"; echo "IDLE RATIO FAIL"; exit 1; }
	@$(MAKE) --no-print-directory $(IDLE_BUILD)/obj/gate_bench || { echo "IDLE RATIO FAIL"; exit 1; }
	@echo "netlist and parasitics from $(IDLE_ODB)"
	IFU_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) POWER_ODB=$(IDLE_ODB) POWER_SPEF=$(IDLE_SPEF) \
	POWER_SCOPE=activity_window/bench/dut IDLE_RATIO_MAX_PCT=$(IDLE_RATIO_MAX_PCT) CHECK_THREADS=$(CHECK_THREADS) \
	SLOW_LIB_FILES="$(STDCELL_LIB)_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	TYP_LIB_FILES="$(STDCELL_LIB)_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)" \
	FAST_LIB_FILES="$(STDCELL_LIB)_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)" \
	  scripts/idle_ratio.sh $(IDLE_BUILD)/obj/gate_bench $(IDLE_WORK) $(IDLE_WINDOWS)

# The WFI window replaced by a stretch of sequential fetch.
idle-ratio-fault:
	scripts/expect_failure.sh "IDLE RATIO FAIL" "FAIL: idle power is" \
	  $(MAKE) --no-print-directory idle-ratio IDLE_WINDOWS=tests/cases/idle_windows_busy.txt IDLE_WORK=$(IDLE_BUILD)/fault

# SLEW WINDOW
# Nets between the ECO revision's transition limit and the base's, at the
# slow corner after routing. The figure is reported and not held.
SLEW_ODB ?= $(FINAL_ODB)

slew-window:
	mkdir -p $(CHECKS_BUILD)
	IFU_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) SLEW_ODB=$(SLEW_ODB) SLEW_SPEF=$(call spef_of,$(SLEW_ODB)) \
	SLEW_WINDOW_LOW_NS=0.8 SLEW_WINDOW_HIGH_NS=1.2 \
	SLOW_LIB_FILES="$(STDCELL_LIB)_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	  $(OPENROAD_CHECK) -log $(CHECKS_BUILD)/slew_window.log scripts/slew_window.tcl >/dev/null; status=$$?; \
	  grep -v "^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components" $(CHECKS_BUILD)/slew_window.log; \
	  tail -n 1 $(CHECKS_BUILD)/slew_window.log | grep -q "SLEW WINDOW" || echo "SLEW WINDOW FAIL"; exit $$status

# A routed database that was never written.
slew-window-fault:
	scripts/expect_failure.sh "SLEW WINDOW FAIL" "FAIL: database .* is missing" \
	  $(MAKE) --no-print-directory slew-window SLEW_ODB=$(CHECKS_BUILD)/slew-fault/5_route.odb CHECKS_BUILD=$(CHECKS_BUILD)/slew-fault

# ADDRESS REACH
# Address bits 1 to 31 of the fetch address registers that never toggle over
# every bench run, from toggle coverage. Run by hand, outside CI.
.PHONY: address-reach

BUILD_REACH ?= build/reach
REACH_REGISTERS ?= scripts/address_reach_registers.txt

address-reach:
	scripts/address_reach.sh $(BUILD_REACH) $(REACH_REGISTERS)
