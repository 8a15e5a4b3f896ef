VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_DB ?= $(FLOW_DIR)/final.odb
VIEWS_GDS ?= $(dir $(VIEWS_DB))final.gds
VIEWS_SPEF_SLOW ?= $(dir $(VIEWS_DB))final_slow.spef
VIEWS_SPEF_TYP ?= $(dir $(VIEWS_DB))final.spef
VIEWS_SPEF_FAST ?= $(dir $(VIEWS_DB))final_fast.spef
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/checks
VIEWS_OPENROAD = $(OPENROAD) -threads 4

SLOW_CORNER = slow_1p08V_125C
TYP_CORNER = typ_1p20V_25C
FAST_CORNER = fast_1p32V_m40C
VIEW_CORNERS = $(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER)
VIEW_MODES = func shift

corner_libs_$(SLOW_CORNER) = $(SLOW_LIB_FILES)
corner_libs_$(TYP_CORNER) = $(TYP_LIB_FILES)
corner_libs_$(FAST_CORNER) = $(FAST_LIB_FILES)
corner_spef_$(SLOW_CORNER) = $(VIEWS_SPEF_SLOW)
corner_spef_$(TYP_CORNER) = $(VIEWS_SPEF_TYP)
corner_spef_$(FAST_CORNER) = $(VIEWS_SPEF_FAST)

VIEW_FILES = $(addprefix $(VIEWS_DIR)/solent_prd,.gds .lef .v _pg.v) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/solent_prd_$(corner).lib $(VIEWS_DIR)/solent_prd_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/solent_prd_$(mode).sdc)

.PHONY: views check-views check-views-bad views-model-bad pin-table

views: $(VIEW_FILES)

# The corner SPEFs are written beside the final database by the fill stage.
$(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_TYP) $(VIEWS_SPEF_FAST): $(VIEWS_DB)
	@test -f $@ || { echo "FAIL: $@ is missing; the fill stage writes it with $<"; exit 1; }

# LAYOUT
$(VIEWS_DIR)/solent_prd.gds: $(VIEWS_GDS) $(VIEWS_DB)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLISTS
$(VIEWS_DIR)/solent_prd.lef $(VIEWS_DIR)/solent_prd.v $(VIEWS_DIR)/solent_prd_pg.v &: $(VIEWS_DB) scripts/views_write.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/write.log scripts/views_write.tcl

# PARASITICS
$(VIEWS_DIR)/solent_prd_$(SLOW_CORNER).spef $(VIEWS_DIR)/solent_prd_$(SLOW_CORNER).lib: $(VIEWS_SPEF_SLOW)
$(VIEWS_DIR)/solent_prd_$(TYP_CORNER).spef $(VIEWS_DIR)/solent_prd_$(TYP_CORNER).lib: $(VIEWS_SPEF_TYP)
$(VIEWS_DIR)/solent_prd_$(FAST_CORNER).spef $(VIEWS_DIR)/solent_prd_$(FAST_CORNER).lib: $(VIEWS_SPEF_FAST)

$(VIEWS_DIR)/solent_prd_%.spef:
	mkdir -p $(@D)
	cp $(corner_spef_$*) $@

# CONSTRAINTS
# Each mode is read on the routed database at slow and fast, as sign-off does.
$(VIEWS_DIR)/solent_prd_%.sdc: constraints/solent_prd_%.sdc $(VIEWS_DB) $(VIEWS_SPEF_SLOW) $(VIEWS_SPEF_FAST) scripts/views_sdc.tcl
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_MODE=$* VIEWS_SDC=$< VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_SPEF_SLOW=$(VIEWS_SPEF_SLOW) VIEWS_SPEF_FAST=$(VIEWS_SPEF_FAST) \
	SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
		$(VIEWS_OPENROAD) -log $(VIEWS_DIR)/logs/sdc_$*.log scripts/views_sdc.tcl

# TIMING MODELS
# One corner a run, in the functional mode without its driving cells, on that
# corner's parasitics.
views_model = VIEWS_CORNER=$(1) VIEWS_LIBS="$(corner_libs_$(1))" VIEWS_SPEF=$(corner_spef_$(1)) \
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(2) VIEWS_SDC_DIR=$(3) \
		$(VIEWS_OPENROAD) -log $(2)/logs/model_$(1).log scripts/views_model.tcl

$(VIEWS_DIR)/solent_prd_%.lib: $(VIEWS_DIR)/solent_prd_func.sdc $(VIEWS_DB) scripts/views_model.tcl
	$(call views_model,$*,$(VIEWS_DIR),$(VIEWS_DIR))

# PIN TABLE OF THE INTEGRATION NOTES
pin-table: $(VIEWS_DB)
	$(OPENROAD) -python scripts/pin_table.py $(VIEWS_DB) doc/integration_pins.rst

# READ-BACK CHECKS
# Every check runs even when an earlier one fails.
views_check = VIEWS_DIR=$(VIEWS_DIR) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) TECH_LEF=$(TECH_LEF) \
	SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" SLOW_LIB_FILES="$(SLOW_LIB_FILES)" \
	VIEW_CORNERS="$(VIEW_CORNERS)" $(2) $(VIEWS_OPENROAD) scripts/check_views_$(1).tcl

check-views: views
	mkdir -p $(VIEWS_CHECK_DIR)
	failed=""; \
	$(call views_check,model) || failed="$$failed model"; \
	$(foreach mode,$(VIEW_MODES),$(call views_check,sdc,VIEW_MODE=$(mode)) || failed="$$failed sdc_$(mode)";) \
	$(call views_check,netlist) || failed="$$failed netlist"; \
	$(foreach corner,$(VIEW_CORNERS),$(call views_check,spef,VIEW_CORNER=$(corner)) || failed="$$failed spef_$(corner)";) \
	$(PYTHON_EXE) scripts/check_views_gds.py $(VIEWS_DIR)/solent_prd.gds $(VIEWS_DIR)/solent_prd.lef || failed="$$failed gds"; \
	$(OPENROAD) -python scripts/pin_table.py $(VIEWS_DB) $(VIEWS_CHECK_DIR)/integration_pins.rst || failed="$$failed pin_table"; \
	cmp -s $(VIEWS_CHECK_DIR)/integration_pins.rst doc/integration_pins.rst || \
		{ echo "FAIL: doc/integration_pins.rst differs from the pins of $(VIEWS_DB); run make pin-table"; failed="$$failed pin_table"; }; \
	if [ -n "$$failed" ]; then echo "FAIL: check-views failed in:$$failed"; exit 1; fi; \
	echo "PASS: check-views"

# BAD INPUT
# Expected to fail: the shift mode's SDC names a scan port that the block
# does not have. Only a FAIL line that names the port counts, so that a crash
# or a missing file does not pass as the detection.
check-views-bad: views
	mkdir -p $(VIEWS_CHECK_DIR)/bad
	sed 's/scan_out\[8\]/scan_out[9]/g' $(VIEWS_DIR)/solent_prd_shift.sdc > $(VIEWS_CHECK_DIR)/bad/solent_prd_shift.sdc
	! cmp -s $(VIEWS_DIR)/solent_prd_shift.sdc $(VIEWS_CHECK_DIR)/bad/solent_prd_shift.sdc
	! $(call views_check,sdc,VIEW_MODE=shift VIEWS_SDC_DIR=$(VIEWS_CHECK_DIR)/bad) 2>&1 | tee $(VIEWS_CHECK_DIR)/bad/sdc.log
	grep -q "^FAIL:.*port 'scan_out\[9\]' not found" $(VIEWS_CHECK_DIR)/bad/sdc.log

# Expected to fail: the functional SDC given to the model writer sets the
# driving cells again inside a loop, a form that the model's filter does not
# take out, so the timer's own constraints still hold them. Only the FAIL line
# that names a driving cell counts.
views-model-bad: $(VIEWS_DIR)/solent_prd_func.sdc $(VIEWS_DB) $(VIEWS_SPEF_SLOW) scripts/views_model.tcl
	mkdir -p $(VIEWS_CHECK_DIR)/model_bad/logs
	{ cat $<; echo 'foreach port [all_inputs] { set_driving_cell -lib_cell sg13g2_buf_4 -pin X $$port }'; } \
		> $(VIEWS_CHECK_DIR)/model_bad/solent_prd_func.sdc
	! $(call views_model,$(SLOW_CORNER),$(VIEWS_CHECK_DIR)/model_bad,$(VIEWS_CHECK_DIR)/model_bad) \
		> $(VIEWS_CHECK_DIR)/model_bad/run.log 2>&1
	grep -q "^FAIL: the constraints read for the $(SLOW_CORNER) model still set a driving cell" \
		$(VIEWS_CHECK_DIR)/model_bad/run.log
