PYTHON_EXE ?= python3

.PHONY: cts route eco finish gds picture

# CLOCK TREE
cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/detail_place.odb
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/spares.odb

# ROUTING
route: $(FLOW_DIR)/detail_route.odb

# A diode beside each SRAM input and each gate that an SRAM output drives
# (flow/macro_diodes.tcl), before global routing.
$(FLOW_DIR)/stamps/macro_diodes.sum $(FLOW_DIR)/stamps/global_route.sum: FORCE
	@scripts/stamp.sh $@ flow/$(basename $(notdir $@)).tcl flow/macro_diodes_lib.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC)
$(FLOW_DIR)/macro_diodes.odb: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/macro_diodes.odb
$(FLOW_DIR)/detail_route.odb: $(FLOW_DIR)/global_route.odb

# ECO ON ROUTED PARASITICS
# Between detailed routing and fill (run records R9 and R10). ECO=0 leaves it
# out and fills the database of detailed routing.
ECO ?= 1
export ECO
# Diode rounds after the ECO's route (flow/eco_route.tcl says why none).
ECO_DIODE_ROUNDS ?= 0
export ECO_DIODE_ROUNDS
# Rounds of the ECO (run record R10). Round 1 edits the detailed route
# stage's database and routes the edits. Each even round runs the same edits
# again on the routed database of the round before, now on its extracted
# parasitics, adds a round of diodes (flow/eco_diodes.tcl) and routes them
# the same way. Each odd round after the first is a round of diodes alone, on
# what the route before left over the antenna ratio; with none left it
# copies the round before. Round 6 sizes, and delays the clocks of the
# endpoints that sizing leaves short, on the extraction of round 5's routed
# database (flow/eco_size.tcl, run record R11) in place of the edits of
# flow/eco.tcl, and adds diodes; rounds 7 to 9 are diodes alone. Round 10
# runs flow/eco.tcl's edits again, for the strip inputs that the routes of
# rounds 6 to 9 left over the slew limit, and gives the nets that keep their
# pins their guides of round 9 back; round 11 is diodes alone. The
# routes of rounds 8, 9 and 11 take up no wire over their diodes before the
# first pass, only what that pass runs into: a wire taken up and routed
# again from its old guides can break the antenna ratio anew (run record
# R12). Each round has a folder of its own.
ECO_ROUNDS ?= 11
ECO_ROUTED = $(if $(filter 1,$(ECO_ROUNDS)),eco_route.odb,eco$(ECO_ROUNDS)/eco_route.odb)
export ECO_ROUTED
ROUTED_ODB = $(if $(filter 1,$(ECO)),$(FLOW_DIR)/$(ECO_ROUTED),$(FLOW_DIR)/detail_route.odb)

eco: $(ROUTED_ODB)

$(FLOW_DIR)/stamps/eco_switch: FORCE
	@mkdir -p $(@D); echo "ECO=$(ECO) ECO_ROUNDS=$(ECO_ROUNDS)" | cmp -s - $@ || echo "ECO=$(ECO) ECO_ROUNDS=$(ECO_ROUNDS)" > $@

$(FLOW_DIR)/stamps/eco.sum: FORCE
	@scripts/stamp.sh $@ flow/eco.tcl flow/macro_diodes_lib.tcl flow/parasitics.tcl flow/extract.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC)

$(FLOW_DIR)/stamps/eco_size.sum: FORCE
	@scripts/stamp.sh $@ flow/eco_size.tcl flow/macro_diodes_lib.tcl flow/parasitics.tcl flow/extract.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC)

$(FLOW_DIR)/stamps/eco_diodes: FORCE
	@mkdir -p $(@D); echo "ECO_DIODE_ROUNDS=$(ECO_DIODE_ROUNDS)" | cmp -s - $@ || echo "ECO_DIODE_ROUNDS=$(ECO_DIODE_ROUNDS)" > $@

$(FLOW_DIR)/stamps/eco_route.sum: $(FLOW_DIR)/stamps/eco_diodes FORCE
	@scripts/stamp.sh $@ flow/eco_route.tcl flow/eco_rip.py flow/parasitics.tcl flow/extract.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC) $<

$(FLOW_DIR)/stamps/eco_diodes.sum: FORCE
	@scripts/stamp.sh $@ flow/eco_diodes.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/detail_route.odb
$(FLOW_DIR)/eco_route.odb: $(FLOW_DIR)/eco.odb

# Round N reads round N-1's routed database ($(2)), as the detailed route
# of its folders; $(3) lists the earlier databases that hold guides; $(4)
# names the edit script in flow/ of an edit round, and in a round of diodes
# alone the layers on which the route's first pass takes up the wires over
# the new diodes (flow/eco_rip.py; none: no wire, default Metal1 to Metal3).
# $(5), in an edit round, names the database of the round before from which
# the nets that keep their pins take back their guides (flow/eco_guides.tcl).
define eco_edit_round
$(FLOW_DIR)/eco$(1)_edit/eco.odb: $(FLOW_DIR)/stamps/$(4).sum $(FLOW_DIR)/$(2)
	mkdir -p $$(@D)/logs $$(@D)/reports
	ln -sfn ../$(2) $$(@D)/detail_route.odb
	FLOW_DIR=$$(@D) $$(OPENROAD) -log $$(@D)/logs/$(4).log flow/$(4).tcl

$(FLOW_DIR)/eco$(1)/$(if $(5),eco_diodes.odb,eco.odb): $(FLOW_DIR)/stamps/eco_diodes.sum $(FLOW_DIR)/eco$(1)_edit/eco.odb
	mkdir -p $$(@D)/logs $$(@D)/reports
	ECO_DIODES_IN=eco$(1)_edit/eco.odb ECO_DIODES_OUT=eco$(1)/$(if $(5),eco_diodes.odb,eco.odb) ECO_GUIDE_SOURCES="$(3)" \
		$$(OPENROAD) -log $$(@D)/logs/eco_diodes.log flow/eco_diodes.tcl

ifneq ($(5),)
$(FLOW_DIR)/eco$(1)/eco.odb: $(FLOW_DIR)/stamps/eco_guides.sum $(FLOW_DIR)/eco$(1)/eco_diodes.odb
	ECO_GUIDES_IN=eco$(1)/eco_diodes.odb ECO_GUIDES_OLD=$(5) ECO_GUIDES_OUT=eco$(1)/eco.odb \
		$$(OPENROAD) -log $$(@D)/logs/eco_guides.log flow/eco_guides.tcl
endif

$(FLOW_DIR)/eco$(1)/eco_route.odb: $(FLOW_DIR)/stamps/eco_route.sum $(FLOW_DIR)/eco$(1)/eco.odb
	ln -sfn ../$(2) $$(@D)/detail_route.odb
	FLOW_DIR=$$(@D) $$(OPENROAD) -log $$(@D)/logs/eco_route.log flow/eco_route.tcl
endef

define eco_diode_round
$(FLOW_DIR)/eco$(1)/eco.odb: $(FLOW_DIR)/stamps/eco_diodes.sum $(FLOW_DIR)/$(2)
	mkdir -p $$(@D)/logs $$(@D)/reports
	ECO_DIODES_IN=$(2) ECO_DIODES_OUT=eco$(1)/eco.odb ECO_GUIDE_SOURCES="$(3)" \
		$$(OPENROAD) -log $$(@D)/logs/eco_diodes.log flow/eco_diodes.tcl

$(FLOW_DIR)/eco$(1)/eco_route.odb: $(FLOW_DIR)/stamps/eco_route.sum $(FLOW_DIR)/eco$(1)/eco.odb
	ln -sfn ../$(2) $$(@D)/detail_route.odb
	if grep -q '^0$$$$' $$(@D)/eco.diodes; then \
		cp $(FLOW_DIR)/$(2) $$@; \
		cp $(FLOW_DIR)/$(dir $(2))reports/eco_antennas.rpt $$(@D)/reports/eco_antennas.rpt; \
	else \
		$(if $(4),ECO_RIP_CELL_LAYERS="$(4)") FLOW_DIR=$$(@D) $$(OPENROAD) -log $$(@D)/logs/eco_route.log flow/eco_route.tcl; \
	fi
endef

$(eval $(call eco_edit_round,2,eco_route.odb,eco.odb,eco))
$(eval $(call eco_diode_round,3,eco2/eco_route.odb,eco2/eco.odb eco.odb))
$(eval $(call eco_edit_round,4,eco3/eco_route.odb,eco3/eco.odb eco2/eco.odb eco.odb,eco))
$(eval $(call eco_diode_round,5,eco4/eco_route.odb,eco4/eco.odb eco3/eco.odb eco2/eco.odb eco.odb))
$(eval $(call eco_edit_round,6,eco5/eco_route.odb,eco5/eco.odb eco4/eco.odb eco3/eco.odb eco2/eco.odb eco.odb,eco_size))
$(eval $(call eco_diode_round,7,eco6/eco_route.odb,eco6/eco.odb eco5/eco.odb eco4/eco.odb eco3/eco.odb eco2/eco.odb eco.odb))
$(eval $(call eco_diode_round,8,eco7/eco_route.odb,eco7/eco.odb eco6/eco.odb eco5/eco.odb eco4/eco.odb eco3/eco.odb eco2/eco.odb eco.odb,none))
$(eval $(call eco_diode_round,9,eco8/eco_route.odb,eco8/eco.odb eco7/eco.odb eco6/eco.odb eco5/eco.odb eco4/eco.odb eco3/eco.odb eco2/eco.odb eco.odb,none))
$(eval $(call eco_edit_round,10,eco9/eco_route.odb,eco9/eco.odb eco8/eco.odb eco7/eco.odb eco6/eco.odb eco5/eco.odb eco4/eco.odb eco3/eco.odb eco2/eco.odb eco.odb,eco,eco9/eco.odb))
$(eval $(call eco_diode_round,11,eco10/eco_route.odb,eco10/eco.odb eco9/eco.odb eco8/eco.odb eco7/eco.odb eco6/eco.odb eco5/eco.odb eco4/eco.odb eco3/eco.odb eco2/eco.odb eco.odb,none))

# FILL
finish: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/stamps/fill.sum: $(FLOW_DIR)/stamps/eco_switch FORCE
	@scripts/stamp.sh $@ flow/fill.tcl flow/top_grid.tcl flow/pdn.tcl flow/parasitics.tcl flow/load.tcl flow/layer_rc.tcl flow/config.mk $(SDC_FILE) $(FLOW_SDC) $<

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
