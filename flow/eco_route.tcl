source flow/load.tcl
set ::clock_tree_built 1
load_stage eco.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set_propagated_clock [all_clocks]

source flow/parasitics.tcl

# DETAILED ROUTE
# The router refuses guides that global routing marked congested (DRT-0352),
# so their count is printed first.
set congested 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide isCongested]} {
      incr congested
    }
  }
}
puts "ECO: $congested congested guides"

set_thread_count 10
set route_args [list -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]

# A pin that the kept wires leave without an access point stops the router
# (DRT-1231) on nets that the edits never touched. The router then starts
# again with every signal wire taken out, from the guides.
if {[catch {detailed_route {*}$route_args} message]} {
  puts "ECO: incremental route stopped ($message), routing every net from its guides"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

set round 0
while {[check_antennas] > 0 && $round < 1} {
  repair_antennas sg13g2_antennanp -jumper_only -iterations 1 -allow_congestion
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(FLOW_DIR)/eco_route.odb

# REPORTS
set_thread_count $::env(OPENROAD_THREADS)
read_routed_parasitics eco
report_slack $reports/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_worst_path.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/eco_worst_hold.rpt
report_design_area
