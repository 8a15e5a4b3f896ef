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

# CLOCK FANOUT
# The pair clock's root buffer drives 16 gates, twice the kit's fanout
# limit. Its loads are split by position between two new buffers.
set root [get_pins clkbuf_0_u_stream_ingress.pair_clock/X]
set loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects $root] -filter "direction == input"] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  lappend loads [list [expr {[$box xMin] + [$box xMax]}] [get_full_name $pin]]
}
if {[llength $loads] > 8} {
  set loads [lsort -integer -index 0 $loads]
  set half [expr {[llength $loads] / 2}]
  set part 0
  foreach group [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group { lindex $load 1 }] \
      -buffer_name clkbuf_split_${part}_u_stream_ingress.pair_clock \
      -net_name clknet_split_${part}_u_stream_ingress.pair_clock
    incr part
  }
}

# SPARE FLOP CLOCKS
# A spare flop far from its leaf buffer stretches the whole leaf net, and its
# registers' clock slew with it. Such a flop gets its own buffer beside the
# leaf buffer. The flops are dont_touch, which insert_buffer refuses, so the
# buffer is joined by hand.
set dbu [$block getDbUnitsPerMicron]
set spare_buffers 0
foreach flop [$block getInsts] {
  if {![string match spare_*_flop [$flop getName]]} {
    continue
  }
  set leaf [[$flop findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  set flop_box [$flop getBBox]
  set driver_box [$driver getBBox]
  set distance [expr {abs([$flop_box xMin] - [$driver_box xMin]) + abs([$flop_box yMin] - [$driver_box yMin])}]
  if {$distance < 80 * $dbu} {
    continue
  }
  set name [$flop getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_$name]
  set branch [odb::dbNet_create $block clknet_$name]
  $branch setSigType CLOCK
  set touch [$flop isDoNotTouch]
  $flop setDoNotTouch 0
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $branch
  $flop setDoNotTouch $touch
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $branch
  $buffer setLocation [$driver_box xMax] [$driver_box yMin]
  $buffer setPlacementStatus PLACED
  incr spare_buffers
}
puts "ECO: $spare_buffers spare flops moved behind their own clock buffer"

# LONG NETS
# A net with pins on both sides of a strip is routed round it through the
# spine, up to 2 mm for pins 400 um apart, and the resizer cannot buffer such
# a route from the extracted view. Each net over 120 fF gets a strong buffer
# beside its driver, which then carries the detour.
set slow [sta::find_scene slow]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set clock_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK")} {
      set clock_load 1
    }
  }
  if {$clock_load} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {[$net isDoNotTouch] || $sta_net eq "NULL" || [$sta_net capacitance $slow max] < 0.12e-12} {
    continue
  }
  lappend long_nets [list [$net getName] [$driver getInst]]
}
set part 0
foreach item $long_nets {
  lassign $item name driver
  set box [$driver getBBox]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] \
    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name longbuf_$part -net_name longnet_$part
  incr part
}
puts "ECO: [llength $long_nets] long nets buffered at their driver"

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
