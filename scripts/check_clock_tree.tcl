set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]

# DATABASE
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $db_path
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The tree was built against the flow's layer RC, so the estimate uses it
# too. The platform's single RC reads the trunk wires 0.4 ns slower at fast.
source flow/layer_rc.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set root [file rootname $::env(CHECK_SPEF)]
  if {[file exists ${root}_slow.spef] && [file exists ${root}_fast.spef]} {
    foreach corner {slow fast} {
      read_spef -corner $corner ${root}_$corner.spef
    }
    set parasitics "SPEF ${root}_slow.spef and ${root}_fast.spef"
  } else {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Database $db_path, parasitics from the $parasitics"

set block [ord::get_db_block]
set problems {}

# REGISTER INSERTION DELAY
# No limit is set on the spread. It is printed so that runs can be compared.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    error "$clock reaches no register through a propagated clock"
  }
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    set times [lsort -real $times]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set mean_insertion($clock,$corner) $mean
    puts [format "%-8s %-4s %5d registers, insertion mean %.3f min %.3f p1 %.3f p99 %.3f max %.3f ns, spread %.3f ns" \
      $clock $corner $count $mean [lindex $times 0] [lindex $times [expr {$count / 100}]] \
      [lindex $times [expr {$count - 1 - $count / 100}]] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  set registers($clock) $count
}
if {$registers(ring_clk) != 51} {
  lappend problems "ring_clk reaches $registers(ring_clk) registers, not the 51 of the ring domain"
}

# MACRO LEAD
# The lower bounds are the strips' input hold (0.85 ns slow, 0.34 ns fast)
# plus the hold uncertainty, less a scan flop's clock-to-output (0.3 ns,
# 0.15 ns). The upper bounds lie as far above the targets of 1.0 and 0.5 ns.
set window(slow) {0.6 1.4}
set window(fast) {0.24 0.76}
sta::worst_slack_cmd max
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach pin {A_CLK A_BIST_CLK} {
    set name [$inst getName]/$pin
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    if {![dict exists $arrivals clk]} {
      lappend problems "$name is not reached by clk"
      continue
    }
    set line [format "%-30s" $name]
    foreach corner {slow fast} {
      set arrival [expr {[dict get $arrivals clk $corner] * 1e9}]
      set lead [expr {$mean_insertion(clk,$corner) - $arrival}]
      append line [format "  %s clock %.3f ns, lead %.3f ns" $corner $arrival $lead]
      lassign $window($corner) lowest highest
      if {$lead < $lowest || $lead > $highest} {
        lappend problems [format "%s leads the registers by %.3f ns at %s, outside %.2f to %.2f ns" \
          $name $lead $corner $lowest $highest]
      }
    }
    puts $line
  }
}
if {$macros != 12} {
  lappend problems "$macros macros found, 12 expected"
}

foreach problem $problems {
  puts $problem
}
if {[llength $problems]} {
  puts "FAIL: [llength $problems] problem[expr {[llength $problems] > 1 ? "s" : ""}] with the clock trees"
  exit 1
}
puts [format "PASS: every strip clock pin leads the registers by %.2f to %.2f ns at slow and %.2f to %.2f ns at fast" \
  {*}$window(slow) {*}$window(fast)]
