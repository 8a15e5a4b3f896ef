source flow/load.tcl
set ::clock_tree_built 1
load_stage cts.odb
# MACRO DIODES
# The SRAMs' abstracts carry no wire or gate of their own to the antenna
# checker, so a net across a macro's edge can break the kit's antenna rule in
# the GDS, where the macro's own metal and gates count, while check_antennas
# passes. Before global routing, every SRAM input with a signal net gets an
# sg13g2_antennanp beside its pin, just outside the macro's halo, and every
# gate that an SRAM output drives gets one beside its input. The diodes are
# placed at those points and legalized with every other cell locked
# (flow/macro_diodes_lib.tcl); the routers then join each diode to its net
# close to the pin.
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
source flow/macro_diodes_lib.tcl

set counts [macro_diodes_update]
macro_diodes_log macro_diodes $counts
if {[dict get $counts created] == 0} {
  error "macro_diodes: no SRAM pin found to guard"
}

# TIMING REPAIR
# Each diode adds its pin and a branch of wire to its net. On the BIST
# data and mask nets, which reach every strip, that is some 768 loads, and
# the placement buffers that drive them lose up to half a nanosecond at the
# slow corner. They are sized again as after the tree, by sizing alone.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering
detailed_placement
check_placement -verbose

# REPORT
# The distance from each diode's pin to the pin that it guards.
set rows [macro_diode_distances]
set far 0
set sum 0.0
set kinds [dict create input 0 sink 0]
foreach row $rows {
  lassign $row distance diode pin kind
  dict incr kinds $kind
  set sum [expr {$sum + $distance}]
  if {$distance > 25.0} {
    incr far
  }
}
set report [open $reports/macro_diodes.rpt w]
puts $report [format "%d diodes: %d beside SRAM inputs, %d beside gates that SRAM outputs drive" \
  [llength $rows] [dict get $kinds input] [dict get $kinds sink]]
puts $report [format "distance from the guarded pin (Manhattan, pin centres): mean %.1f um, largest %.1f um, %d over 25 um" \
  [expr {$sum / [llength $rows]}] [lindex $rows 0 0] $far]
puts $report "farthest 20:"
foreach row [lrange $rows 0 19] {
  puts $report [format "  %7.1f um  %s  %s (%s)" {*}$row]
}
close $report
puts [exec cat $reports/macro_diodes.rpt]

estimate_parasitics -placement
set report [open $reports/macro_diodes_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, hold TNS %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report

write_db $::env(FLOW_DIR)/macro_diodes.odb
