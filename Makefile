FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3
BUILD ?= build/igloo_ifu
IFU_BUILD = $(BUILD)
include flow/config.mk

# The configuration's sign-off file and the settings that differ by outline
ifeq ($(IFU_FLOORPLAN),square)
LEVEL_TOML = signoff/igloo_ifu_square.toml
EARLY_OUT ?= build/signoff-early-square
PICTURE_PNG ?= runs/square_placed.png
EXTRA_DRC_OUT ?= build/signoff-extra-drc-square-$(EXTRA_DRC_VARIANT)
UTILIZATION_ASPECT = 1.0
else
LEVEL_TOML = signoff/igloo_ifu.toml
endif

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESULTS = $(BUILD)/results/ihp-sg13g2/igloo_ifu/base
NETLIST = $(BUILD)/synth/igloo_ifu.v
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk

.PHONY: synth floorplan place cts route final gds closure signoff signoff-base signoff-level signoff-extra-drc clock-report check-floorplan check-floorplan-fault signoff-early ci-flow picture clean-flow

# SYNTHESIS
# The square derivative lays out the base's netlist, copied from the base's
# build folder (BASE_BUILD) and synthesized there when missing.
synth: $(NETLIST)

BASE_BUILD ?= build/igloo_ifu
ifeq ($(IFU_FLOORPLAN),square)
$(NETLIST): $(BASE_BUILD)/synth/igloo_ifu.v
	mkdir -p $(@D)
	cp $< $@

$(BASE_BUILD)/synth/igloo_ifu.v: $(RTL_FILES) flow/synth.tcl design.json
	$(MAKE) --no-print-directory IFU_FLOORPLAN=base BUILD=$(BASE_BUILD) synth
else
$(NETLIST): $(RTL_FILES) flow/synth.tcl design.json
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	mkdir -p $(BUILD)/synth
	DESIGN_NAME=igloo_ifu \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_NETLIST=$(NETLIST) \
	SYNTH_REPORTS=$(BUILD)/synth \
	SYNTH_PERIOD_NS=8.333 \
	SYNTH_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_MACRO_LIBERTY="$(ADDITIONAL_SLOW_LIBS)" \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
	TMPDIR=/tmp \
	yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(BUILD)/synth/stat.txt
endif

# IMPLEMENTATION
# ORFS keeps a database after each stage and restarts from the one that changed.
floorplan: $(NETLIST)
	$(ORFS) floorplan

place: $(NETLIST)
	$(ORFS) place

cts: $(NETLIST)
	$(ORFS) cts

route: $(NETLIST)
	$(ORFS) route

# Fill cells, the final report and the GDS
final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(NETLIST)
	$(ORFS) finish

gds: final

# CLOSURE
# The routed base's last setup, slew and load misses are repaired by the ECO
# script with the base revision's own constraints, on sign-off's parasitics,
# and only the nets that it touches are routed again. Its result, the flow
# variant closure, is the base revision's final database. The rules follow
# the ECO fragment at the end of this file.
CLOSURE_RESULTS = $(BUILD)/results/ihp-sg13g2/igloo_ifu/closure
CLOSURE_REPORTS = $(BUILD)/reports/ihp-sg13g2/igloo_ifu/closure
CLOSURE_LOGS = $(BUILD)/logs/ihp-sg13g2/igloo_ifu/closure

closure: $(CLOSURE_RESULTS)/6_final.gds

# LAST ROUND
# The square derivative's final database is a round of two targeted edits
# on its closure database (flow/eco/round.tcl): the tree builder's redundant
# levels in front of its far-side clock branches come out, and each endpoint
# that misses hold at fast on the routed layout's extraction by less than
# the margin gets a delay cell. Only the nets that it touches are routed
# again. The base revision ends with its closure stage.
ROUND_RESULTS = $(BUILD)/results/ihp-sg13g2/igloo_ifu/round
ROUND_REPORTS = $(BUILD)/reports/ihp-sg13g2/igloo_ifu/round
ROUND_LOGS = $(BUILD)/logs/ihp-sg13g2/igloo_ifu/round
ROUND_HOLD_MARGIN = 0.03
ROUND_SETUP_MARGIN = 0.1
ROUND_SOURCES = flow/eco/round.tcl flow/eco/extract.tcl flow/eco/parasitics.tcl flow/constraints/igloo_ifu.sdc \
  flow/scripts/parasitics.tcl flow/scripts/routing.tcl flow/lib/ifu.tcl

ifeq ($(IFU_FLOORPLAN),square)
FINAL_RESULTS = $(ROUND_RESULTS)
else
FINAL_RESULTS = $(CLOSURE_RESULTS)
endif

# The configuration's final layout: the base's closure stage, or the
# derivative's last round
final-layout: $(FINAL_RESULTS)/6_final.gds

# SIGN-OFF
# The layouts first, each from the one synthesized netlist: the base revision
# to GDS through its closure stage and then the ECO revision from that
# database (four threads), beside the square derivative through its own
# closure stage and last round (SQUARE_CORES threads). Then the three
# sign-offs one after another, each with the project's checks on its final
# database: the base, the ECO and the derivative. No layout runs beside a
# sign-off: its mutant proofs are bounded in processor time, a proof that
# does not finish counts against the mutant bar, and in release 1.3, with
# the sign-offs beside the other chain's work, one proof finished in some
# draws and not in others. The antenna check on each final GDS
# (antenna-gds in scripts/checks.mk) starts as soon as that GDS is written,
# on one thread each, beside what follows, and its report is shown at the
# end. Every step runs whatever the verdict of the others, and any failure
# fails the target. The command's verdict is OPEN, with exit status 0, when
# every miss stands in signoff/pending. SIGNOFF_FLAGS=--release applies the
# release bars to all three configurations, which needs the lock beside the
# checkout.
SIGNOFF_OUT ?= build/signoff-full
SIGNOFF_FLAGS ?=
ANTENNA_LOGS = $(BUILD)/antenna
ANTENNA_GDS_SQUARE = $(SQUARE_BUILD)/results/ihp-sg13g2/igloo_ifu/round/6_final.gds
signoff: synth
	status=0; mkdir -p $(ANTENNA_LOGS); \
	$(SQUARE) final-layout & square=$$!; \
	$(MAKE) --no-print-directory closure || status=1; \
	$(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(CLOSURE_RESULTS)/6_final.gds \
	  ANTENNA_BUILD=$(ANTENNA_LOGS)/base > $(ANTENNA_LOGS)/base.log 2>&1 & base_antenna=$$!; \
	$(MAKE) --no-print-directory eco-gds || status=1; \
	$(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(ECO_RESULTS)/6_final.gds \
	  ANTENNA_BUILD=$(ANTENNA_LOGS)/eco > $(ANTENNA_LOGS)/eco.log 2>&1 & eco_antenna=$$!; \
	wait $$square || status=1; \
	$(MAKE) --no-print-directory antenna-gds ANTENNA_GDS=$(ANTENNA_GDS_SQUARE) \
	  ANTENNA_BUILD=$(ANTENNA_LOGS)/square > $(ANTENNA_LOGS)/square.log 2>&1 & square_antenna=$$!; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(SQUARE) signoff-level || status=1; \
	for pid in $$base_antenna:base $$eco_antenna:eco $$square_antenna:square; do \
	  wait $${pid%%:*}; result=$$?; name=$${pid#*:}; \
	  echo "=== antenna-gds $$name"; cat $(ANTENNA_LOGS)/$$name.log; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status

signoff-base: closure
	status=0; \
	signoff run signoff/igloo_ifu.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory project-checks FINAL_ODB=$(CLOSURE_RESULTS)/6_final.odb \
	  FINAL_SPEF=$(CLOSURE_RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	exit $$status

# SQUARE DERIVATIVE
# The same flow scripts with IFU_FLOORPLAN=square, in a build folder of its
# own: make square-TARGET runs TARGET for the derivative (square-place,
# square-closure, square-check-floorplan, square-views and so on).
# signoff-level is the derivative's part of make signoff.
SQUARE_BUILD ?= build/igloo_ifu_square
SQUARE_CORES ?= 7
SQUARE_SIGNOFF_OUT ?= build/signoff-square
SQUARE = $(MAKE) --no-print-directory IFU_FLOORPLAN=square BUILD=$(SQUARE_BUILD) BASE_BUILD=$(BUILD) \
  NUM_CORES=$(SQUARE_CORES) CHECKS_BUILD=$(SQUARE_BUILD)/checks CHECK_LOG_DIR=$(SQUARE_BUILD)/check-logs

square-%:
	$(SQUARE) $*

signoff-level: final-layout
	@test "$(IFU_FLOORPLAN)" = square || { echo "signoff-level is the square derivative's: make square-signoff-level"; exit 1; }
	status=0; \
	signoff run signoff/igloo_ifu_square.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(SQUARE_SIGNOFF_OUT) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory project-checks FINAL_ODB=$(FINAL_RESULTS)/6_final.odb \
	  FINAL_SPEF=$(FINAL_RESULTS)/6_final.spef || status=1; \
	exit $$status

# The kit's extra DRC rules, which the sign-off leaves out at this size, on
# either revision's GDS. They took 112 minutes on one core for the closure
# database (EXTRA_DRC_VARIANT=closure).
EXTRA_DRC_VARIANT ?= base
EXTRA_DRC_JOBS ?= 1
EXTRA_DRC_OUT ?= build/signoff-extra-drc-$(EXTRA_DRC_VARIANT)
signoff-extra-drc:
	signoff run signoff/igloo_ifu_extra_drc.toml --only drc -D build=$(BUILD) -D variant=$(EXTRA_DRC_VARIANT) \
	  --out $(EXTRA_DRC_OUT) -j $(EXTRA_DRC_JOBS)

# Insertion delay and skew by root gate, and hold buffers on macro inputs.
# Placement parasitics unless CLOCK_SPEF names an extraction.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
clock-report:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	CLOCK_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/clock_report.log scripts/clock_report.tcl

# CHECKS
CHECK_ODB ?= $(RESULTS)/3_place.odb
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) \
	SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# The same check on a copy of the placed database with four planted faults
# must fail on each of them.
FAULTY_FLOORPLAN = $(BUILD)/faulty_floorplan.odb
check-floorplan-fault:
	mkdir -p $(BUILD)
	CHECK_ODB=$(CHECK_ODB) FAULTY_ODB=$(FAULTY_FLOORPLAN) \
	openroad -exit -no_init -log $(BUILD)/faulty_floorplan.log tests/cases/floorplan_faults.tcl
	CHECK_ODB=$(FAULTY_FLOORPLAN) \
	SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	openroad -exit -no_init -threads $(NUM_CORES) -log $(BUILD)/check_floorplan_fault.log scripts/check_floorplan.tcl \
	  && { echo "floorplan check passed a faulty floorplan"; exit 1; } || true
	@for name in macro_orientation pin_sides keep_out die_aspect; do \
	  grep -q "^FAIL $$name" $(BUILD)/check_floorplan_fault.log || { echo "fault not found: $$name"; exit 1; }; \
	done
	@echo "floorplan check failed on each planted fault"

EARLY_OUT ?= build/signoff-early
signoff-early:
	signoff run $(LEVEL_TOML) --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)

ci-flow: place check-floorplan check-floorplan-fault signoff-early

# The placed layout for runs/, generated from the last placement.
PICTURE_PNG ?= runs/placed.png
picture:
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init scripts/layout_picture.tcl

clean-flow:
	rm -rf $(BUILD)

include scripts/checks.mk
include flow/eco/eco.mk
include flow/views/views.mk

$(CLOSURE_RESULTS)/6_final.odb: ECO_BASE_ODB = $(RESULTS)/6_final.odb
$(CLOSURE_RESULTS)/6_final.odb: ECO_SDC = flow/constraints/igloo_ifu.sdc
$(CLOSURE_RESULTS)/6_final.odb: ECO_RESULTS = $(CLOSURE_RESULTS)
$(CLOSURE_RESULTS)/6_final.odb: ECO_REPORTS = $(CLOSURE_REPORTS)
$(CLOSURE_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb $(ECO_SOURCES) flow/constraints/igloo_ifu.sdc
	mkdir -p $(CLOSURE_RESULTS) $(CLOSURE_REPORTS) $(CLOSURE_LOGS)
	$(ECO_OPENROAD) -log $(CLOSURE_LOGS)/extract.log flow/eco/extract.tcl
	ECO_SETUP_MARGIN=0.15 ECO_CLOCK_SLEW=0.21 $(ECO_OPENROAD) -log $(CLOSURE_LOGS)/eco.log flow/eco/eco.tcl

$(CLOSURE_RESULTS)/6_final.gds: $(CLOSURE_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=closure do-gds

$(ROUND_RESULTS)/6_final.odb: ECO_BASE_ODB = $(CLOSURE_RESULTS)/6_final.odb
$(ROUND_RESULTS)/6_final.odb: ECO_SDC = flow/constraints/igloo_ifu.sdc
$(ROUND_RESULTS)/6_final.odb: ECO_RESULTS = $(ROUND_RESULTS)
$(ROUND_RESULTS)/6_final.odb: ECO_REPORTS = $(ROUND_REPORTS)
$(ROUND_RESULTS)/6_final.odb: $(CLOSURE_RESULTS)/6_final.odb $(ROUND_SOURCES)
	mkdir -p $(ROUND_RESULTS) $(ROUND_REPORTS) $(ROUND_LOGS)
	$(ECO_OPENROAD) -log $(ROUND_LOGS)/extract.log flow/eco/extract.tcl
	ROUND_HOLD_MARGIN=$(ROUND_HOLD_MARGIN) ROUND_SETUP_MARGIN=$(ROUND_SETUP_MARGIN) \
	  $(ECO_OPENROAD) -log $(ROUND_LOGS)/round.log flow/eco/round.tcl

$(ROUND_RESULTS)/6_final.gds: $(ROUND_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=round do-gds
