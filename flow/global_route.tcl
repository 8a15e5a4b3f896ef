source flow/load.tcl
set ::clock_tree_built 1
load_stage macro_diodes.odb
set reports $::env(FLOW_DIR)/reports

# ROUTING RESOURCES
# The strips block Metal1 to Metal4, so the first pattern route of every net
# that crosses one lands in gcells of no capacity (about 37,000 overflow on
# P13's placement, under 100 of it in the spine), and the overflow passes take
# those nets round through the spine and out of the channel mouths, where
# about 1,000 nets leave each middle channel. On P13's tree database, with the
# clock nets' non-default rules taken off, the route at 0.5 on Metal2, 0.35
# on Metal3 and 0.15 above still had 3 overflow after 15 passes, and at 0.3,
# 0.2 and 0.1 it converged in 10 passes (run record R4).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# CLOCK NET RULES
# Where overflow is left after its passes, the router takes the non-default
# rule off one clock net at a time and runs all its passes again, about 15
# minutes a net here. The tree's wider spacing is given up, and the clock
# nets route at the default rule.
set block [ord::get_db_block]
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rules taken off $ndr_nets clock nets"

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/global_route_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# Each repair is followed by an incremental route of the nets it touched, and
# the whole design is routed afresh at the end, because the incremental
# routes can leave overflow that a full route clears.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_buffer_removal

write_db $::env(FLOW_DIR)/global_route_setup.odb

repair_timing -hold -hold_margin 0.04
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# MACRO DIODES
# The repairs above put buffers in front of some SRAM pins and split the
# BIST data nets anew, which leaves diodes on other nets than their pins
# (64 pins without a diode within 40 um on B5's first global route). Each
# diode follows its pin, and goes back beside it where it was left far away
# (flow/macro_diodes_lib.tcl); the full route below takes them in.
source flow/macro_diodes_lib.tcl
macro_diodes_log global_route [macro_diodes_update]

global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/global_route_congestion_final.rpt -verbose

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

# REPORTS
estimate_parasitics -global_routing
set report [open $reports/global_route_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, hold TNS %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report
report_checks -path_delay max -format full_clock_expanded -digits 3 > $reports/global_route_worst_path.rpt
report_design_area

write_db $::env(FLOW_DIR)/global_route.odb
