source flow/load.tcl
set ::clock_tree_built 1
load_stage detail_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
source flow/parasitics.tcl
exec env EXTRACT_ODB=detail_route.odb EXTRACT_NAME=detail_route \
  openroad -no_init -exit -log $::env(FLOW_DIR)/logs/eco_extract.log flow/extract.tcl >@ stdout 2>@ stderr
rename_instance_nets
read_routed_spef detail_route
report_slack $reports/eco_before_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_drv.rpt

# SNAPSHOT
# Placement and connections before the edits, to find the cells that change
# and the nets whose wires must go.
remove_fillers
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set before([$inst getName]) [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
foreach net [$block getNets] {
  set pins([$net getName]) [net_pins $net]
}

# The layers and adjustments are those of the global route stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -start_incremental

# REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05

# LEGALIZE
# Only new and resized cells move. The rest are locked for the legalizer and
# released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists before($name)]} {
    continue
  }
  if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REROUTE
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
    set changed($name) 1
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![info exists pins($name)] || $pins($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[info exists changed([[$iterm getInst] getName])]} {
      set dirty 1
    }
  }
  if {$dirty} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $moved cells new, resized or moved, $rerouted nets to reroute"

global_route -end_incremental -allow_congestion

# ANTENNAS
# The rows are free of decap until the fill below, so diodes fit now.
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -allow_congestion

# DECAP
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

write_db $::env(FLOW_DIR)/eco.odb
