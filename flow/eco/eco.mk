# ECO REVISION
# The ECO reads the base revision's final database, the closure stage's
# result, and writes its own as the flow variant eco beside it, so that the
# flow's GDS step can stream it.
ECO_BASE_ODB ?= $(CLOSURE_RESULTS)/6_final.odb
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/igloo_ifu/eco
ECO_REPORTS = $(BUILD)/reports/ihp-sg13g2/igloo_ifu/eco
ECO_LOGS = $(BUILD)/logs/ihp-sg13g2/igloo_ifu/eco
ECO_THREADS = 4

# Sign-off's extraction rules, so that the ECO sees the slacks that sign-off
# will measure
ECO_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The revision's constraints. A closure round on the base revision's own
# limits runs the same script with ECO_SDC=flow/constraints/igloo_ifu.sdc.
ECO_SDC ?= flow/constraints/eco/igloo_ifu.sdc

ECO_SOURCES = flow/eco/eco.tcl flow/eco/parasitics.tcl $(ECO_SDC) \
  flow/constraints/igloo_ifu.sdc flow/scripts/parasitics.tcl flow/scripts/routing.tcl flow/lib/ifu.tcl

ECO_OPENROAD = IFU_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) ECO_BASE_ODB=$(ECO_BASE_ODB) \
  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_RCX_RULES=$(ECO_RCX_RULES) ECO_SDC=$(ECO_SDC) \
  ECO_SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
  ECO_FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)" \
  openroad -exit -no_init -threads $(ECO_THREADS)

.PHONY: eco eco-gds eco-signoff

eco: $(ECO_RESULTS)/6_final.odb

# Base parasitics, in a session of their own
$(ECO_REPORTS)/base_slow.spef: $(ECO_BASE_ODB) flow/eco/extract.tcl flow/eco/parasitics.tcl
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_OPENROAD) -log $(ECO_LOGS)/extract.log flow/eco/extract.tcl

# The closure database keeps guides of its own round, so the ECO estimates
# the nets that it changes from placement.
$(ECO_RESULTS)/6_final.odb: $(ECO_BASE_ODB) $(ECO_REPORTS)/base_slow.spef $(ECO_SOURCES)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_PLACEMENT_PARASITICS=1 $(ECO_OPENROAD) -log $(ECO_LOGS)/eco.log flow/eco/eco.tcl

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

# SIGN-OFF
# The command on the ECO configuration, then the project's own checks that
# apply to a layout: utilization with the hold-buffer share, the idle ratio
# and the scan shift through the ECO netlist. Each check runs whatever the
# command's verdict. Reset-x reads the RTL, which the ECO leaves unchanged,
# and the slew window is a base figure, so neither runs again here.
ECO_SIGNOFF_OUT ?= build/signoff-eco
ECO_CHECKS_BUILD ?= $(BUILD)/checks-eco

eco-signoff: $(ECO_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/igloo_ifu_eco.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(ECO_SIGNOFF_OUT) -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory utilization UTILIZATION_ODBS="eco $(ECO_RESULTS)/6_final.odb" \
	  CHECKS_BUILD=$(ECO_CHECKS_BUILD) || status=1; \
	$(MAKE) --no-print-directory idle-ratio IDLE_ODB=$(ECO_RESULTS)/6_final.odb \
	  IDLE_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_BUILD=$(ECO_CHECKS_BUILD) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_RESULTS)/6_final.odb \
	  CHECKS_BUILD=$(ECO_CHECKS_BUILD) || status=1; \
	exit $$status
