# ECO REVISION
# The ECO reads the base revision's final database and writes its own as the
# flow variant eco beside it, so that the flow's GDS step can stream it.
ECO_BASE_ODB ?= $(RESULTS)/6_final.odb
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/igloo_ifu/eco
ECO_REPORTS = $(BUILD)/reports/ihp-sg13g2/igloo_ifu/eco
ECO_LOGS = $(BUILD)/logs/ihp-sg13g2/igloo_ifu/eco
ECO_THREADS ?= $(NUM_CORES)

# Sign-off's extraction rules, so that the ECO sees the slacks that sign-off
# will measure
ECO_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

ECO_SOURCES = flow/eco/eco.tcl flow/constraints/eco/igloo_ifu.sdc flow/constraints/igloo_ifu.sdc \
  flow/scripts/routing.tcl flow/lib/ifu.tcl

.PHONY: eco eco-gds

eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(ECO_BASE_ODB) $(ECO_SOURCES)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	IFU_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) ECO_BASE_ODB=$(ECO_BASE_ODB) \
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_RCX_RULES=$(ECO_RCX_RULES) \
	ECO_SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)" \
	ECO_FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)" \
	  openroad -exit -no_init -threads $(ECO_THREADS) -log $(ECO_LOGS)/eco.log flow/eco/eco.tcl

eco-gds: eco
	$(ORFS) FLOW_VARIANT=eco do-gds
