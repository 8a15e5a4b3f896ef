# LAYOUT CHECKS
LAYOUT_DB ?= $(FLOW_DIR)/final.odb
LAYOUT_SPEF ?=
CHECK_WORK ?= $(FLOW_DIR)/checks
CHECK_OPENROAD = openroad -no_init -exit -threads 4
WORKLOAD_REPORT ?= build/signoff/solent_prd/report.json
BIST_REPORT ?= build/signoff/solent_prd_bist/report.json

layout_check = CHECK_DB=$(2) CHECK_SPEF=$(LAYOUT_SPEF) $(CHECK_OPENROAD) scripts/check_$(1).tcl
decap_check = $(CHECK_OPENROAD) -python scripts/check_decap.py --db $(1) $(2) $(3)

# A bad input passes only when its check ends on a FAIL line and names the
# planted fault, so that a crash, an unreadable file or an older fault of the
# database does not count as the failure sought.
expect_fail = ! $(1) 2>&1 | tee $(CHECK_WORK)/$(2).log && grep -q '^FAIL:' $(CHECK_WORK)/$(2).log \
	&& grep -q '$(3)' $(CHECK_WORK)/$(2).log

.PHONY: check-layout check-utilization check-clock-tree check-taps check-decap check-spares check-macro-diodes
.PHONY: check-top-grid check-top-grid-bad
.PHONY: check-layout-bad check-utilization-bad check-clock-tree-bad check-taps-bad check-decap-bad check-spares-bad
.PHONY: check-macro-diodes-bad

check-utilization:
	$(call layout_check,utilization,$(LAYOUT_DB))

check-clock-tree:
	$(call layout_check,clock_tree,$(LAYOUT_DB))

check-taps:
	$(call layout_check,taps,$(LAYOUT_DB))

check-decap:
	$(call decap_check,$(LAYOUT_DB),$(WORKLOAD_REPORT),$(BIST_REPORT))

check-spares:
	$(call layout_check,spares,$(LAYOUT_DB))

check-macro-diodes:
	$(call layout_check,macro_diodes,$(LAYOUT_DB))

# Every check runs even when an earlier one fails.
check-layout:
	status=0; \
	$(call layout_check,utilization,$(LAYOUT_DB)) || status=1; \
	$(call layout_check,clock_tree,$(LAYOUT_DB)) || status=1; \
	$(call layout_check,taps,$(LAYOUT_DB)) || status=1; \
	$(call decap_check,$(LAYOUT_DB),$(WORKLOAD_REPORT),$(BIST_REPORT)) || status=1; \
	$(call layout_check,spares,$(LAYOUT_DB)) || status=1; \
	$(call layout_check,macro_diodes,$(LAYOUT_DB)) || status=1; \
	exit $$status

# BAD INPUTS
# Each is made from LAYOUT_DB in CHECK_WORK by a short odb script.
define CLOCK_PIN_MOVED
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf"))
macro.findITerm("A_CLK").connect(flop.findITerm("CLK").getNet())
print(f"{macro.getName()}/A_CLK now on {flop.findITerm('CLK').getNet().getName()}")
odb.write_db(db, sys.argv[2])
endef
export CLOCK_PIN_MOVED

define TAP_MOVED
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
bterm = block.findNet("VDD").getBTerms()[0]
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
shift = 20 * block.getDbUnitsPerMicron()
moved = odb.dbBPin.create(bterm)
odb.dbBox.create(moved, box.getTechLayer(), box.xMin(), box.yMin() + shift, box.xMax(), box.yMax() + shift)
moved.setPlacementStatus("FIRM")
print(f"VDD tap at ({box.xMin()}, {box.yMin()}) moved {shift} up")
odb.dbBPin.destroy(pin)
odb.write_db(db, sys.argv[2])
endef
export TAP_MOVED

define DECAP_REMOVED
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
decap = [inst for inst in block.getInsts() if "decap" in inst.getMaster().getName()]
for inst in decap:
    odb.dbInst.destroy(inst)
print(f"{len(decap)} decap cells removed")
odb.write_db(db, sys.argv[2])
endef
export DECAP_REMOVED

define SPARE_GROUP_REMOVED
import odb, re, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
core = block.getCoreArea()
middle = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
groups = {}
for inst in block.getInsts():
    found = re.match(r"spare_(\d+)_", inst.getName())
    if found:
        groups.setdefault(found.group(1), []).append(inst)
def distance(group):
    x, y = groups[group][0].getLocation()
    return abs(x - middle[0]) + abs(y - middle[1])
group = min(groups, key=distance)
for inst in groups[group]:
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet():
            iterm.getNet().setDoNotTouch(False)
    odb.dbInst.destroy(inst)
print(f"spare group {group} removed")
odb.write_db(db, sys.argv[2])
endef
export SPARE_GROUP_REMOVED

$(CHECK_WORK):
	mkdir -p $@

# Expected to fail: the window is centred on 40%.
check-utilization-bad: | $(CHECK_WORK)
	$(call expect_fail,CORE_UTILIZATION=0.40 $(call layout_check,utilization,$(LAYOUT_DB)),utilization_bad,^FAIL: utilization)

# Expected to fail: one strip's A_CLK is moved onto a register's leaf net.
check-clock-tree-bad: | $(CHECK_WORK)
	printf '%s\n' "$$CLOCK_PIN_MOVED" > $(CHECK_WORK)/clock_pin_moved.py
	$(CHECK_OPENROAD) -python $(CHECK_WORK)/clock_pin_moved.py $(LAYOUT_DB) $(CHECK_WORK)/clock_tree_bad.odb
	$(call expect_fail,$(call layout_check,clock_tree,$(CHECK_WORK)/clock_tree_bad.odb),clock_tree_bad,A_CLK leads the registers by -)

# Expected to fail: one VDD tap is moved 20 um off its strap.
check-taps-bad: | $(CHECK_WORK)
	printf '%s\n' "$$TAP_MOVED" > $(CHECK_WORK)/tap_moved.py
	$(CHECK_OPENROAD) -python $(CHECK_WORK)/tap_moved.py $(LAYOUT_DB) $(CHECK_WORK)/taps_bad.odb
	$(call expect_fail,$(call layout_check,taps,$(CHECK_WORK)/taps_bad.odb),taps_bad,lies on no TopMetal2 wire of VDD)

# Expected to fail: every decap cell is removed. The power reports carry the
# plan's 40 mW and an assumed 30 mW for BIST, so no signoff run is needed.
# Then, on the final database, each power report in turn is missing.
check-decap-bad: | $(CHECK_WORK)
	printf '%s\n' "$$DECAP_REMOVED" > $(CHECK_WORK)/decap_removed.py
	$(CHECK_OPENROAD) -python $(CHECK_WORK)/decap_removed.py $(LAYOUT_DB) $(CHECK_WORK)/decap_bad.odb
	echo '{"name": "plan estimate", "figures": {"power_mw": 40.0}}' > $(CHECK_WORK)/workload_power.json
	echo '{"name": "assumed BIST", "figures": {"power_mw": 30.0}}' > $(CHECK_WORK)/bist_power.json
	rm -f $(CHECK_WORK)/no_power.json
	$(call expect_fail,$(call decap_check,$(CHECK_WORK)/decap_bad.odb,$(CHECK_WORK)/workload_power.json,$(CHECK_WORK)/bist_power.json),decap_bad,^FAIL: placed decap 0 pF)
	$(call expect_fail,$(call decap_check,$(LAYOUT_DB),$(CHECK_WORK)/no_power.json,$(CHECK_WORK)/bist_power.json),decap_no_workload,no_power.json is missing)
	$(call expect_fail,$(call decap_check,$(LAYOUT_DB),$(CHECK_WORK)/workload_power.json,$(CHECK_WORK)/no_power.json),decap_no_bist,no_power.json is missing)

# The fill stage's TopMetal2 step on the power grid stage's database, and,
# expected to fail, on a copy with one Metal5 strap of VDD removed: the step
# draws the strap again, and its check must see the change.
TOP_GRID_DB ?= $(FLOW_DIR)/pdn.odb

define METAL5_STRAP_REMOVED
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
strap = next(box for wire in block.findNet("VDD").getSWires() for box in wire.getWires()
             if not box.isVia() and box.getTechLayer().getName() == "Metal5")
print(f"VDD Metal5 strap at ({strap.xMin()}, {strap.yMin()}) removed")
odb.dbSBox.destroy(strap)
odb.write_db(db, sys.argv[2])
endef
export METAL5_STRAP_REMOVED

check-top-grid:
	CHECK_DB=$(TOP_GRID_DB) $(CHECK_OPENROAD) scripts/check_top_grid.tcl

check-top-grid-bad: | $(CHECK_WORK)
	printf '%s\n' "$$METAL5_STRAP_REMOVED" > $(CHECK_WORK)/metal5_strap_removed.py
	$(CHECK_OPENROAD) -python $(CHECK_WORK)/metal5_strap_removed.py $(TOP_GRID_DB) $(CHECK_WORK)/top_grid_bad.odb
	$(call expect_fail,CHECK_DB=$(CHECK_WORK)/top_grid_bad.odb $(CHECK_OPENROAD) scripts/check_top_grid.tcl,top_grid_bad,supply shapes below TopMetal1 changed (0 lost, 1 added))

# Expected to fail: the spare group nearest the core centre is removed.
check-spares-bad: | $(CHECK_WORK)
	printf '%s\n' "$$SPARE_GROUP_REMOVED" > $(CHECK_WORK)/spare_group_removed.py
	$(CHECK_OPENROAD) -python $(CHECK_WORK)/spare_group_removed.py $(LAYOUT_DB) $(CHECK_WORK)/spares_bad.odb
	$(call expect_fail,$(call layout_check,spares,$(CHECK_WORK)/spares_bad.odb),spares_bad,has no spare group within)

define MACRO_DIODE_REMOVED
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
diode = next(inst for inst in block.getInsts() if inst.getName().startswith("macro_diode_"))
pin = diode.findITerm("A")
print(f"{diode.getName()} on {pin.getNet().getName()} removed")
odb.dbInst.destroy(diode)
odb.write_db(db, sys.argv[2])
endef
export MACRO_DIODE_REMOVED

# Expected to fail: the first diode that flow/macro_diodes.tcl placed is removed.
check-macro-diodes-bad: | $(CHECK_WORK)
	printf '%s\n' "$$MACRO_DIODE_REMOVED" > $(CHECK_WORK)/macro_diode_removed.py
	$(CHECK_OPENROAD) -python $(CHECK_WORK)/macro_diode_removed.py $(LAYOUT_DB) $(CHECK_WORK)/macro_diodes_bad.odb
	$(call expect_fail,$(call layout_check,macro_diodes,$(CHECK_WORK)/macro_diodes_bad.odb),macro_diodes_bad,without a diode within)

check-layout-bad: check-utilization-bad check-clock-tree-bad check-taps-bad check-decap-bad check-spares-bad check-macro-diodes-bad

# DENSITY FIGURES
# Global and per-window density of every layer that the kit's density deck
# checks, on the whole streamed GDS with the project's fill, from the deck
# itself (scripts/density_windows.py says how every window is reported).
DENSITY_GDS ?= $(FLOW_DIR)/final.gds
DENSITY_DIR ?= $(FLOW_DIR)/density
DENSITY_THREADS ?= 4

.PHONY: density-report density-report-bad

density-report:
	$(PYTHON_EXE) scripts/density_windows.py --gds $(DENSITY_GDS) --out $(DENSITY_DIR) --threads $(DENSITY_THREADS)

define METAL2_FILL_REMOVED
import klayout.db as db, sys
layout = db.Layout()
layout.read(sys.argv[1])
fill = layout.find_layer(10, 22)
removed = 0
for cell in layout.each_cell():
    removed += cell.shapes(fill).size()
    cell.shapes(fill).clear()
layout.write(sys.argv[2])
print(f"{removed} Metal2 fill shapes (10/22) removed")
endef
export METAL2_FILL_REMOVED

# Expected to fail: the Metal2 fill is taken out of the GDS.
density-report-bad: | $(CHECK_WORK)
	printf '%s\n' "$$METAL2_FILL_REMOVED" > $(CHECK_WORK)/metal2_fill_removed.py
	$(PYTHON_EXE) $(CHECK_WORK)/metal2_fill_removed.py $(DENSITY_GDS) $(CHECK_WORK)/density_bad.gds
	$(call expect_fail,$(PYTHON_EXE) scripts/density_windows.py --gds $(CHECK_WORK)/density_bad.gds \
		--out $(CHECK_WORK)/density_bad --threads $(DENSITY_THREADS),density_bad,^FAIL: Metal2)

# ANTENNAS IN THE GDS
# The antenna ratio of every gate on the whole streamed GDS, the SRAMs' own
# metal and gates included, from the kit's antenna deck made strict at run
# time, so that a diode counts only from the metal that joins it
# (scripts/antenna_gds.py says how).
ANTENNA_GDS ?= $(FLOW_DIR)/final.gds
ANTENNA_DIR ?= $(FLOW_DIR)/antenna
ANTENNA_THREADS ?= 8

.PHONY: check-antenna-gds check-antenna-gds-bad

check-antenna-gds:
	$(PYTHON_EXE) scripts/antenna_gds.py --gds $(ANTENNA_GDS) --out $(ANTENNA_DIR) --threads $(ANTENNA_THREADS)

# On small layouts made by scripts/antenna_test_gds.py: a gate joined to a
# large Metal1 plate fails with no diode and with a diode that only Metal2
# joins (which the kit's own deck passes), and passes with a diode that
# Metal1 joins.
check-antenna-gds-bad: | $(CHECK_WORK)
	for mode in plate diode above; do \
		$(PYTHON_EXE) scripts/antenna_test_gds.py $$mode $(CHECK_WORK)/antenna_$$mode.gds || exit 1; \
	done
	$(call expect_fail,$(PYTHON_EXE) scripts/antenna_gds.py --gds $(CHECK_WORK)/antenna_plate.gds \
		--top antenna_test --out $(CHECK_WORK)/antenna_plate --threads 2,antenna_plate,over the antenna ratio 220.* on Metal1)
	$(call expect_fail,$(PYTHON_EXE) scripts/antenna_gds.py --gds $(CHECK_WORK)/antenna_above.gds \
		--top antenna_test --out $(CHECK_WORK)/antenna_above --threads 2,antenna_above,over the antenna ratio 220.* on Metal1)
	$(PYTHON_EXE) scripts/antenna_gds.py --gds $(CHECK_WORK)/antenna_diode.gds \
		--top antenna_test --out $(CHECK_WORK)/antenna_diode --threads 2
