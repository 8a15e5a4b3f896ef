# LAYOUT MAPS
# The bad inputs below use expect_fail, CHECK_WORK and SPARE_GROUP_REMOVED
# from scripts/checks.mk.
SPARE_MAP_DB ?= $(FLOW_DIR)/final.odb
draw_map = klayout -b -r flow/unit_map.py -rd input=$(1) -rd output=$(2) -rd width=$(3)

.PHONY: unit-map spare-map spare-map-bad mouth-usage mouth-usage-bad

UNIT_MAP = $(addprefix $(FLOW_DIR)/reports/,units.png units_small.png units.rpt)

unit-map: $(UNIT_MAP)

$(UNIT_MAP) &: $(FLOW_DIR)/detail_place.odb flow/unit_map.tcl flow/unit_map.py
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	MAP_DB=$< $(OPENROAD) -log $(FLOW_DIR)/logs/unit_map.log flow/unit_map.tcl
	$(call draw_map,$(FLOW_DIR)/reports/units.map,$(FLOW_DIR)/reports/units.png,1600)
	$(call draw_map,$(FLOW_DIR)/reports/units.map,$(FLOW_DIR)/reports/units_small.png,800)

# Nets through each channel mouth per layer, from the global route's guides
mouth-usage: $(FLOW_DIR)/global_route.odb scripts/mouth_usage.tcl
	mkdir -p $(FLOW_DIR)/reports
	CHECK_DB=$< $(OPENROAD) scripts/mouth_usage.tcl | tee $(FLOW_DIR)/reports/mouth_usage.rpt

# Expected to fail: the tree database has no route guides.
mouth-usage-bad: $(FLOW_DIR)/cts.odb
	mkdir -p $(CHECK_WORK)
	$(call expect_fail,CHECK_DB=$< $(OPENROAD) scripts/mouth_usage.tcl,mouth_usage_bad,no route guides)

# The picture is drawn even when the check fails, to show where coverage is lost.
spare-map:
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	rm -f $(FLOW_DIR)/reports/spare_map.map
	status=0; \
	SPARE_MAP_DB=$(SPARE_MAP_DB) $(OPENROAD) -log $(FLOW_DIR)/logs/spare_map.log scripts/spare_map.tcl || status=1; \
	if [ -f $(FLOW_DIR)/reports/spare_map.map ]; then \
		$(call draw_map,$(FLOW_DIR)/reports/spare_map.map,$(FLOW_DIR)/reports/spare_map.png,1600) || status=1; \
	fi; \
	exit $$status

# BAD INPUTS
define SPARE_CELL_REMOVED
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
mux = next(inst for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.getName().endswith("_mux2"))
group = mux.getName()[len("spare_"):-len("_mux2")]
nand = block.findInst(f"spare_{group}_nand2_0")
for inst in (mux, nand):
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet():
            iterm.getNet().setDoNotTouch(False)
odb.dbInst.destroy(mux)
nand.findITerm("A").disconnect()
print(f"spare_{group}_mux2 removed, spare_{group}_nand2_0/A untied")
odb.write_db(db, sys.argv[2])
endef
export SPARE_CELL_REMOVED

# Expected to fail twice: once with the spare group nearest the core centre
# removed, and once with one group's mux removed and a nand input left open.
spare-map-bad: | $(CHECK_WORK)
	printf '%s\n' "$$SPARE_GROUP_REMOVED" > $(CHECK_WORK)/spare_group_removed.py
	$(OPENROAD) -python $(CHECK_WORK)/spare_group_removed.py $(SPARE_MAP_DB) $(CHECK_WORK)/spare_map_group.odb
	$(call expect_fail,SPARE_MAP_DB=$(CHECK_WORK)/spare_map_group.odb MAP_REPORTS=$(CHECK_WORK)/spare_map_group \
		$(OPENROAD) scripts/spare_map.tcl,spare_map_group,^FAIL: .* standard cells lie more than 150 um)
	$(call draw_map,$(CHECK_WORK)/spare_map_group/spare_map.map,$(CHECK_WORK)/spare_map_group/spare_map.png,1600)
	printf '%s\n' "$$SPARE_CELL_REMOVED" > $(CHECK_WORK)/spare_cell_removed.py
	$(OPENROAD) -python $(CHECK_WORK)/spare_cell_removed.py $(SPARE_MAP_DB) $(CHECK_WORK)/spare_map_cell.odb
	$(call expect_fail,SPARE_MAP_DB=$(CHECK_WORK)/spare_map_cell.odb MAP_REPORTS=$(CHECK_WORK)/spare_map_cell \
		$(OPENROAD) scripts/spare_map.tcl,spare_map_cell,^FAIL: spare group [0-9]* has no mux2)
	grep -q '^FAIL: spare_[0-9]*_nand2_0/A is not tied off' $(CHECK_WORK)/spare_map_cell.log
