source flow/load.tcl
set ::clock_tree_built 1
load_stage detail_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# FILL CELLS
# Plain fill only. Decap cells placed after routing break Metal1 spacing to
# the wires, so all decap went in before detailed routing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# METAL FILL
density_fill -rules $::env(PLATFORM_DIR)/fill.json
global_connect

# NET NAMES
# The tree's taps and the strips' clock buffers were made with a net of the
# same name as their instance, which a Verilog netlist cannot hold (the
# sign-off netlist read stopped on clock_tap_east_0). Such nets get a _net
# suffix; names carry no geometry, so nothing else changes.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a name with an instance"

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report [open $reports/final_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, hold TNS %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report
report_checks -path_delay max -format full_clock_expanded -digits 3 > $reports/final_worst_path.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $reports/final_worst_hold.rpt
report_design_area
