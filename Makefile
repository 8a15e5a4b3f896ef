SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR ?= build/flow
export FLOW_DIR
export QT_QPA_PLATFORM = offscreen

include flow/config.mk
include $(PLATFORM_DIR)/config.mk

ORFS_DIR = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ORFS_DIR)) \
	YOSYS_EXE=$(shell command -v yosys) OPENROAD_EXE=$(shell command -v openroad) TMPDIR=/tmp
OPENROAD = openroad -no_init -exit

.PHONY: synth unit-cells floorplan place check-floorplan check-floorplan-bad clean test signoff release

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout over a kept build folder redoes only what really changed.
.PHONY: FORCE
FORCE:

$(FLOW_DIR)/stamps/synth.sum: FORCE
	@scripts/stamp.sh $@ $(VERILOG_FILES) $(SDC_FILE) flow/config.mk flow/synth_memories.tcl

$(FLOW_DIR)/stamps/floorplan.sum $(FLOW_DIR)/stamps/global_place.sum $(FLOW_DIR)/stamps/detail_place.sum $(FLOW_DIR)/stamps/cts.sum: FORCE
	@scripts/stamp.sh $@ flow/$(basename $(notdir $@)).tcl flow/regions.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC)

$(FLOW_DIR)/stamps/%.sum: FORCE
	@scripts/stamp.sh $@ flow/$*.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC)

.SECONDARY:

# SYNTHESIS
synth: $(FLOW_DIR)/synth.odb

# ORFS dates only the sources and libraries, so its synthesis results are
# cleared first. A change of the settings alone would keep the old netlist.
$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/stamps/synth.sum
	mkdir -p $(FLOW_DIR)/logs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v

# Hierarchical synthesis, only to count the cells of each unit.
unit-cells: $(FLOW_DIR)/unit_cells.txt

$(FLOW_DIR)/unit_cells.txt: $(VERILOG_FILES) flow/config.mk flow/unit_cells.tcl
	$(ORFS) SYNTH_HIERARCHICAL=1 FLOW_VARIANT=hierarchy synth
	tclsh flow/unit_cells.tcl $(ORFS_DIR)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/hierarchy/synth_stat.txt | tee $@

# PHYSICAL STAGES
floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/detail_place.odb $(FLOW_DIR)/reports/place_units.rpt

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.odb
$(FLOW_DIR)/scan_replace.odb: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/scan_replace.odb
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/scan_stitch.odb: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/detail_place.odb: $(FLOW_DIR)/scan_stitch.odb

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/stamps/%.sum
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(OPENROAD) -log $(FLOW_DIR)/logs/$*.log flow/$*.tcl

$(FLOW_DIR)/reports/place_units.rpt: $(FLOW_DIR)/detail_place.odb flow/report_place.tcl
	$(OPENROAD) -log $(FLOW_DIR)/logs/report_place.log flow/report_place.tcl
	klayout -b -r flow/shrink_image.py -rd input=$(FLOW_DIR)/reports/placed.png \
		-rd output=$(FLOW_DIR)/reports/placed_small.png -rd width=800

# CHECKS
check-floorplan: $(FLOW_DIR)/detail_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Expected to fail: the stream pins are declared on the east edge.
check-floorplan-bad: $(FLOW_DIR)/detail_place.odb
	IO_EAST_PINS="rpt_* s_axis_*" IO_WEST_PINS="" $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(FLOW_DIR)

# TESTS
test:
	scripts/run_tests.sh

# SIGN-OFF
# The full run, the BIST run's power for the decap rule, the project's own
# layout, scan and reset checks, the density figures and the strict antenna
# check of the streamed GDS,
# the spare-cell map, the hand-off views with their read-back checks, and
# the layout picture, all from the one final database. The clock tree check
# reads the routed SPEF of each corner that the fill stage writes. Every step
# runs, and the target fails if any did.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(FLOW_DIR)/final.gds
	status=0; \
	signoff run signoff/solent_prd.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/solent_prd_bist.toml --only power,ir -j 8 || status=1; \
	$(MAKE) -k check-layout check-scan check-reset density-report check-antenna-gds spare-map views check-views picture \
		LAYOUT_SPEF=$(FLOW_DIR)/final.spef || status=1; \
	exit $$status

# The release bars, on the same final database, once the record that make
# signoff wrote with SIGNOFF_ARGS=--record is committed: signoff compares a
# release's figures with the record and so refuses both in one run. Its own
# folder keeps make signoff's reports, which the layout checks read.
release: $(FLOW_DIR)/final.gds
	signoff run signoff/solent_prd.toml -j 8 --release --out build/signoff/release

include flow/backend.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/reset.mk
include scripts/views.mk
include scripts/maps.mk
