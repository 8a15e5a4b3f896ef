PYTHON_EXE ?= python3

.PHONY: cts route eco finish gds picture

# CLOCK TREE
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/detail_place.odb
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/spares.odb

# ROUTING
route: $(FLOW_DIR)/detail_route.odb

$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/global_route.odb

# ECO ON ROUTED PARASITICS
# Between detailed routing and fill (run record R9, run E6). ECO=0 leaves it
# out and fills the database of detailed routing.
ECO ?= 1
export ECO
# Diode rounds after the ECO's route (flow/eco_route.tcl says why none).
ECO_DIODE_ROUNDS ?= 0
export ECO_DIODE_ROUNDS
ROUTED_ODB = $(if $(filter 1,$(ECO)),$(FLOW_DIR)/eco_route.odb,$(FLOW_DIR)/detail_route.odb)

eco: $(FLOW_DIR)/eco_route.odb

$(FLOW_DIR)/stamps/eco_switch: FORCE
	@mkdir -p $(@D); echo "ECO=$(ECO)" | cmp -s - $@ || echo "ECO=$(ECO)" > $@

$(FLOW_DIR)/stamps/eco.sum: FORCE
	@scripts/stamp.sh $@ flow/eco.tcl flow/parasitics.tcl flow/extract.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC)

$(FLOW_DIR)/stamps/eco_diodes: FORCE
	@mkdir -p $(@D); echo "ECO_DIODE_ROUNDS=$(ECO_DIODE_ROUNDS)" | cmp -s - $@ || echo "ECO_DIODE_ROUNDS=$(ECO_DIODE_ROUNDS)" > $@

$(FLOW_DIR)/stamps/eco_route.sum: $(FLOW_DIR)/stamps/eco_diodes FORCE
	@scripts/stamp.sh $@ flow/eco_route.tcl flow/eco_rip.py flow/parasitics.tcl flow/extract.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC) $<

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/detail_route.odb
$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/eco.odb

# FILL
finish: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/stamps/fill.sum: $(FLOW_DIR)/stamps/eco_switch FORCE
	@scripts/stamp.sh $@ flow/fill.tcl flow/parasitics.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC) $<

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/stamps/fill.sum $(ROUTED_ODB)
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(OPENROAD) -log $(FLOW_DIR)/logs/fill.log flow/fill.tcl

# STREAM-OUT
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/stamps/stream_gds.sum: FORCE
	@scripts/stamp.sh $@ flow/stream_gds.py flow/config.mk

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/stamps/stream_gds.sum $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) flow/stream_gds.py $(FLOW_DIR)/final.def $@ 2>&1 | tee $(FLOW_DIR)/logs/stream_gds.log

# PICTURE
picture: $(FLOW_DIR)/reports/routed_small.png

$(FLOW_DIR)/reports/routed_small.png: $(FLOW_DIR)/final.odb flow/routed_picture.tcl
	$(OPENROAD) -log $(FLOW_DIR)/logs/routed_picture.log flow/routed_picture.tcl
	klayout -b -r flow/shrink_image.py -rd input=$(FLOW_DIR)/reports/routed.png \
		-rd output=$@ -rd width=800
