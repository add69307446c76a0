# HAND-OFF VIEWS
# Both revisions get the same views, each written from its own final database:
# the closure stage's for the base (the last round's for the square
# derivative), and the ECO's.
VIEWS_OUT ?= $(BUILD)/views
VIEWS_BASE_ODB ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_ECO_ODB ?= $(ECO_RESULTS)/6_final.odb
VIEWS_BASE_GDS ?= $(dir $(VIEWS_BASE_ODB))6_final.gds
VIEWS_ECO_GDS ?= $(dir $(VIEWS_ECO_ODB))6_final.gds
VIEWS_THREADS ?= $(NUM_CORES)

SLOW_CORNER = slow_1p08V_125C
FAST_CORNER = fast_1p32V_m40C
VIEWS_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib $(ADDITIONAL_SLOW_LIBS)
VIEWS_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib $(ADDITIONAL_FAST_LIBS)

# The kit's reference rules, which the flow and sign-off extract with
VIEWS_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef

VIEW_FILES = igloo_ifu.gds igloo_ifu.lef igloo_ifu.v igloo_ifu_pg.v \
  igloo_ifu_$(SLOW_CORNER).spef igloo_ifu_$(FAST_CORNER).spef \
  igloo_ifu_$(SLOW_CORNER).lib igloo_ifu_$(FAST_CORNER).lib \
  igloo_ifu_func.sdc igloo_ifu_shift.sdc
BASE_VIEWS = $(addprefix $(VIEWS_OUT)/base/,$(VIEW_FILES))
ECO_VIEWS = $(addprefix $(VIEWS_OUT)/eco/,$(VIEW_FILES))
REVISIONS = $(VIEWS_OUT)/base $(VIEWS_OUT)/eco

.PHONY: views views-base views-eco

# The square derivative has no ECO revision.
ifeq ($(IFU_FLOORPLAN),square)
VIEWS_REVISIONS = base
else
VIEWS_REVISIONS = base eco
endif

views: $(addprefix views-,$(VIEWS_REVISIONS))

views-base: $(BASE_VIEWS)

views-eco: $(ECO_VIEWS)

# REVISIONS
# The databases are named by absolute path, so make compares their dates but
# never runs the flow or the ECO to remake one. A missing database stops the
# build with make's own "No rule to make target" and the path.
$(VIEWS_OUT)/base/%: VIEWS_ODB = $(VIEWS_BASE_ODB)
$(VIEWS_OUT)/base/%: VIEWS_GDS = $(VIEWS_BASE_GDS)
$(VIEWS_OUT)/base/%: VIEWS_SDC_DIR = flow/constraints
$(BASE_VIEWS) $(VIEWS_OUT)/base/work/igloo_ifu_nominal.spef: $(abspath $(VIEWS_BASE_ODB))
$(VIEWS_OUT)/base/igloo_ifu.gds: $(abspath $(VIEWS_BASE_GDS))

$(VIEWS_OUT)/eco/%: VIEWS_ODB = $(VIEWS_ECO_ODB)
$(VIEWS_OUT)/eco/%: VIEWS_GDS = $(VIEWS_ECO_GDS)
$(VIEWS_OUT)/eco/%: VIEWS_SDC_DIR = flow/constraints/eco
$(ECO_VIEWS) $(VIEWS_OUT)/eco/work/igloo_ifu_nominal.spef: $(abspath $(VIEWS_ECO_ODB))
$(VIEWS_OUT)/eco/igloo_ifu.gds: $(abspath $(VIEWS_ECO_GDS))

VIEWS_OPENROAD = openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_CONSTRAINTS = $(wildcard flow/constraints/*.sdc flow/constraints/eco/*.sdc)

# LAYOUT
$(REVISIONS:=/igloo_ifu.gds): %/igloo_ifu.gds:
	mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(REVISIONS:=/igloo_ifu.lef): %/igloo_ifu.lef: flow/views/abstract.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/abstract.log flow/views/abstract.tcl

# NETLISTS
$(REVISIONS:=/igloo_ifu.v): %/igloo_ifu.v: flow/views/netlist.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$@ VIEWS_SUPPLY_PINS=0 VIEWS_FILL_CELLS="$(FILL_CELLS)" \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/netlist.log flow/views/netlist.tcl

$(REVISIONS:=/igloo_ifu_pg.v): %/igloo_ifu_pg.v: flow/views/netlist.tcl
	mkdir -p $(@D)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$@ VIEWS_SUPPLY_PINS=1 VIEWS_FILL_CELLS="$(FILL_CELLS)" \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/netlist_pg.log flow/views/netlist.tcl

# PARASITICS
$(REVISIONS:=/work/igloo_ifu_nominal.spef): %/work/igloo_ifu_nominal.spef: flow/views/extract.tcl
	mkdir -p $(@D) $*/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_SPEF=$@ \
	  $(VIEWS_OPENROAD) -log $*/logs/extract.log flow/views/extract.tcl

# The reference rules are nominal. Sign-off scales their capacitance by 1.12
# at the slow corner and by 0.88 at the fast one (the spread of the kit's max
# and min rule sets) through the SPEF's capacitance unit, and so do the views,
# so that the chip times the block on sign-off's parasitics.
define scale_spef
	grep -q '^\*C_UNIT 1 PF$$' $< || { echo "$<: no '*C_UNIT 1 PF' line to scale"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(1) PF/' $< >$@.partial
	mv $@.partial $@
endef

$(REVISIONS:=/igloo_ifu_$(SLOW_CORNER).spef): %/igloo_ifu_$(SLOW_CORNER).spef: %/work/igloo_ifu_nominal.spef
	$(call scale_spef,1.12)

$(REVISIONS:=/igloo_ifu_$(FAST_CORNER).spef): %/igloo_ifu_$(FAST_CORNER).spef: %/work/igloo_ifu_nominal.spef
	$(call scale_spef,0.88)

# TIMING MODELS
# One session for each corner, with only that corner's views loaded
define write_model
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$(1) VIEWS_LIBS="$(2)" \
	VIEWS_SPEF=$(@D)/igloo_ifu_$(1).spef VIEWS_MODE_SDC=$(VIEWS_SDC_DIR)/func.sdc \
	VIEWS_LIB=$@ VIEWS_CLOCK_REPORT=$(@D)/logs/clock_$(1).rpt VIEWS_MODEL_SDC=$(@D)/logs/model_$(1).sdc \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/model_$(1).log flow/views/model.tcl
endef

$(REVISIONS:=/igloo_ifu_$(SLOW_CORNER).lib): %/igloo_ifu_$(SLOW_CORNER).lib: %/igloo_ifu_$(SLOW_CORNER).spef \
    flow/views/model.tcl flow/views/model.sdc $(VIEWS_CONSTRAINTS)
	$(call write_model,$(SLOW_CORNER),$(VIEWS_SLOW_LIBS))

$(REVISIONS:=/igloo_ifu_$(FAST_CORNER).lib): %/igloo_ifu_$(FAST_CORNER).lib: %/igloo_ifu_$(FAST_CORNER).spef \
    flow/views/model.tcl flow/views/model.sdc $(VIEWS_CONSTRAINTS)
	$(call write_model,$(FAST_CORNER),$(VIEWS_FAST_LIBS))

# CONSTRAINTS
# Both corners are loaded, so that each port budget refers to the register
# nearest the mean clock arrival at both, as in the flow.
define write_constraints
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE_SDC=$(VIEWS_SDC_DIR)/$(1).sdc VIEWS_SDC=$@ \
	VIEWS_SLOW_LIBS="$(VIEWS_SLOW_LIBS)" VIEWS_FAST_LIBS="$(VIEWS_FAST_LIBS)" \
	VIEWS_SLOW_SPEF=$(@D)/igloo_ifu_$(SLOW_CORNER).spef VIEWS_FAST_SPEF=$(@D)/igloo_ifu_$(FAST_CORNER).spef \
	  $(VIEWS_OPENROAD) -log $(@D)/logs/constraints_$(1).log flow/views/constraints.tcl
endef

$(REVISIONS:=/igloo_ifu_func.sdc): %/igloo_ifu_func.sdc: %/igloo_ifu_$(SLOW_CORNER).spef %/igloo_ifu_$(FAST_CORNER).spef \
    flow/views/constraints.tcl $(VIEWS_CONSTRAINTS)
	$(call write_constraints,func)

$(REVISIONS:=/igloo_ifu_shift.sdc): %/igloo_ifu_shift.sdc: %/igloo_ifu_$(SLOW_CORNER).spef %/igloo_ifu_$(FAST_CORNER).spef \
    flow/views/constraints.tcl $(VIEWS_CONSTRAINTS)
	$(call write_constraints,shift)

# READ-BACK
# Each revision's views are read back as the chip reads them, each part in a
# fresh session, and never rebuilt here: a missing view fails the check. Every
# session runs whatever the verdict of the others.
VIEWS_CHECK_BUILD ?= $(BUILD)/checks-views
VIEWS_CHECK_IN ?= $(VIEWS_OUT)/base
VIEWS_CHECK_OUT ?= $(VIEWS_CHECK_BUILD)/base
VIEWS_CHECK_RATIO_MAX ?= 0.8
VIEWS_CHECK_QUIET = ^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components
VIEWS_CHECK_ENV = VIEWS_CHECK_DIR=$(VIEWS_CHECK_IN) VIEWS_SLOW_CORNER=$(SLOW_CORNER) VIEWS_FAST_CORNER=$(FAST_CORNER)

# $(1) log name, $(2) tool, $(3) step and its settings
define views_session
	$(VIEWS_CHECK_ENV) $(3) $(2) scripts/views_check.tcl >$(VIEWS_CHECK_OUT)/$(1).log 2>&1; session=$$?; \
	grep -v "$(VIEWS_CHECK_QUIET)" $(VIEWS_CHECK_OUT)/$(1).log; \
	if [ $$session -ne 0 ]; then status=1; grep -q "^FAIL" $(VIEWS_CHECK_OUT)/$(1).log \
	  || echo "FAIL: the $(1) session stopped"; fi;
endef

VIEWS_CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)
VIEWS_CHECK_STA = sta -exit -no_init -no_splash -threads $(CHECK_THREADS)

.PHONY: views-check views-check-revision views-check-fault

views-check:
	@failed=""; for revision in $(VIEWS_REVISIONS); do \
	  $(MAKE) --no-print-directory views-check-revision VIEWS_CHECK_IN=$(VIEWS_OUT)/$$revision \
	    VIEWS_CHECK_OUT=$(VIEWS_CHECK_BUILD)/$$revision || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed revisions:$$failed"; echo "VIEWS CHECK FAIL"; exit 1; fi

views-check-revision:
	@mkdir -p $(VIEWS_CHECK_OUT)
	@echo "views in $(VIEWS_CHECK_IN)"
	@status=0; \
	$(call views_session,lef,$(VIEWS_CHECK_OPENROAD),VIEWS_CHECK_STEP=lef VIEWS_TECH_LEF=$(VIEWS_TECH_LEF)) \
	$(call views_session,liberty,$(VIEWS_CHECK_STA),VIEWS_CHECK_STEP=liberty VIEWS_CHECK_RATIO_MAX=$(VIEWS_CHECK_RATIO_MAX)) \
	$(call views_session,netlist,$(VIEWS_CHECK_STA),VIEWS_CHECK_STEP=netlist VIEWS_LIBS="$(VIEWS_SLOW_LIBS)") \
	$(call views_session,timing_$(SLOW_CORNER)_func,$(VIEWS_CHECK_STA),VIEWS_CHECK_STEP=timing \
	  VIEWS_CORNER=$(SLOW_CORNER) VIEWS_MODE=func VIEWS_LIBS="$(VIEWS_SLOW_LIBS)") \
	$(call views_session,timing_$(FAST_CORNER)_func,$(VIEWS_CHECK_STA),VIEWS_CHECK_STEP=timing \
	  VIEWS_CORNER=$(FAST_CORNER) VIEWS_MODE=func VIEWS_LIBS="$(VIEWS_FAST_LIBS)") \
	$(call views_session,timing_$(SLOW_CORNER)_shift,$(VIEWS_CHECK_STA),VIEWS_CHECK_STEP=timing \
	  VIEWS_CORNER=$(SLOW_CORNER) VIEWS_MODE=shift VIEWS_LIBS="$(VIEWS_SLOW_LIBS)") \
	if [ $$status -eq 0 ]; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL"; fi; exit $$status

# The base revision's views with the slow timing model copied over the fast
# one, its library renamed so that both still read as separate libraries.
VIEWS_CHECK_FAULT = $(VIEWS_CHECK_BUILD)/fault

views-check-fault:
	rm -rf $(VIEWS_CHECK_FAULT)
	mkdir -p $(VIEWS_CHECK_FAULT)/views
	cp $(filter-out %.gds %_$(FAST_CORNER).lib,$(BASE_VIEWS)) $(VIEWS_CHECK_FAULT)/views
	sed 's/^library (igloo_ifu_$(SLOW_CORNER))/library (igloo_ifu_$(FAST_CORNER))/' \
	  $(VIEWS_OUT)/base/igloo_ifu_$(SLOW_CORNER).lib >$(VIEWS_CHECK_FAULT)/views/igloo_ifu_$(FAST_CORNER).lib
	scripts/expect_failure.sh "VIEWS CHECK FAIL" "FAIL: fast clock-to-output" \
	  $(MAKE) --no-print-directory views-check-revision VIEWS_CHECK_IN=$(VIEWS_CHECK_FAULT)/views \
	  VIEWS_CHECK_OUT=$(VIEWS_CHECK_FAULT)/check
