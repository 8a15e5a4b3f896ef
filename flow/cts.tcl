source flow/load.tcl
load_stage spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports

# MACRO CLOCK PINS
# The strips' clock pins come off the clock before the tree is built, so that
# they are not balanced with the registers, and get a tree of their own after.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if {[[$iterm getNet] getName] ne "clk"} {
      error "[$inst getName]/$name is not on clk"
    }
    $iterm disconnect
  }
  lappend macro_pins $inst
}

proc arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e9}]
}

# CLOCK REGIONS
# Each channel gets a tap buffer of its own at its mouth, and the open area
# one at the centre of its sinks. The tree builder then builds one tree under
# each tap, no tree net crosses a strip, and the trunk that joins the taps
# stays in the open area.
source flow/regions.tcl
find_regions
set core [$block getCoreArea]

# The spare flops are dont_touch, which would stop both the taps and the
# tree builder from moving their clock pins, so they are released for the
# tree and protected again after it.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}

set clock_net [[$block findBTerm clk] getNet]
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_width [$tap_master getWidth]
set regions {}
foreach iterm [$clock_net getITerms] {
  lassign [pin_centre $iterm] x y
  set region [region_of $x $y]
  if {![info exists tap_net($region)]} {
    set tap [odb::dbInst_create $block $tap_master clock_tap_$region]
    set tap_net($region) [odb::dbNet_create $block clock_tap_$region]
    $tap_net($region) setSigType CLOCK
    [$tap findITerm A] connect $clock_net
    [$tap findITerm X] connect $tap_net($region)
    if {$region eq "spine"} {
      set location [list [expr {($spine_x0 + $spine_x1) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    } else {
      lassign [split $region _] side index
      lassign [lindex $region_channels($side) $index] y0 y1
      set location [mouth_of $region [expr {($y0 + $y1) / 2}] $tap_width]
    }
    $tap setLocation {*}$location
    $tap setPlacementStatus PLACED
    lappend regions $region
    set sinks($region) 0
    set sample($region) {}
    set sum_x($region) 0.0
    set sum_y($region) 0.0
  }
  set sum_x($region) [expr {$sum_x($region) + $x}]
  set sum_y($region) [expr {$sum_y($region) + $y}]
  if {[llength $sample($region)] < 400} {
    lappend sample($region) [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  $iterm disconnect
  $iterm connect $tap_net($region)
  incr sinks($region)
}
if {[info exists tap_net(spine)]} {
  [$block findInst clock_tap_spine] setLocation [expr {round($sum_x(spine) / $sinks(spine))}] \
    [expr {round($sum_y(spine) / $sinks(spine))}]
}
foreach region $regions {
  puts "Clock region $region: $sinks($region) sinks"
}
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on the tree too, so leaf clusters stay at 8.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
set_propagated_clock [all_clocks]

# CLOCK FANOUT
# The root buffer of a gated clock can come out over the kit's fanout limit
# of eight (16 on the pair clock in run S1). Its loads are split by position
# between new buffers.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [get_pins [$inst getName]/X]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    lappend loads [list [expr {[$box xMin] + [$box xMax]}] [get_full_name $pin]]
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set parts [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group {lindex $load 1}] \
      -buffer_name [$inst getName]_split_$part -net_name [$inst getName]_split_${part}_net
  }
  puts "[$inst getName]: [llength $loads] loads split over $parts buffers"
}
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

# REGION BALANCE
# The trees under the taps differ in depth, so the early regions are padded
# at their tap to the latest one.
proc region_arrival {region corner} {
  global sample
  set total 0.0
  foreach pin $sample($region) {
    set total [expr {$total + [arrival $pin $corner]}]
  }
  expr {$total / [llength $sample($region)]}
}

set latest 0.0
foreach region $regions {
  set latest [expr {max($latest, [region_arrival $region slow])}]
}
foreach region $regions {
  set tap [$block findInst clock_tap_$region]
  lassign [$tap getLocation] x y
  set stage 0
  while {[region_arrival $region slow] < $latest - 0.04 && $stage < 20} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list clock_tap_$region/A] \
      -buffer_name clock_tap_${region}_pad_$stage -location [list [expr {$x / double($dbu) - 8}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    incr stage
  }
  puts [format "Clock region %s: %d sinks, %.3f ns at slow, %.3f ns at fast, %d pad stages" $region $sinks($region) \
    [region_arrival $region slow] [region_arrival $region fast] $stage]
}
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK TREE
# The strips get a small tree of their own from the clock port, built by hand
# so that the tree builder does not balance it against the registers. One
# buffer sits in each channel between the clock pins that face it, and the
# wires from the root are buffered. Early channels are then padded to the
# latest one, and buffers at the root set the lead over the registers' mean
# arrival.
proc macro_lead {corner} {
  global macro_pins
  set total 0.0
  foreach macro $macro_pins {
    set total [expr {$total + [arrival [$macro getName]/A_CLK $corner]}]
  }
  expr {[mean_clock_arrival clk $corner] - $total / [llength $macro_pins]}
}

set port [$block findBTerm clk]
set root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] macro_clock_root]
set macro_net [odb::dbNet_create $block macro_clock]
$macro_net setSigType CLOCK
[$root findITerm A] connect [$port getNet]
[$root findITerm X] connect $macro_net
set port_box [$port getBBox]
set root_location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 30}]]
$root setLocation {*}[lmap value $root_location {expr {round($value * $dbu)}}]
$root setPlacementStatus PLACED

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set channels {}
foreach macro $macro_pins {
  set region [region_of {*}[pin_centre [$macro findITerm A_CLK]]]
  dict lappend members_of $region $macro
}
dict for {region members} $members_of {
  set index [llength $channels]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_channel_$index]
  set channel_net [odb::dbNet_create $block macro_clock_channel_$index]
  $channel_net setSigType CLOCK
  [$buffer findITerm X] connect $channel_net
  set centre_x 0
  set centre_y 0
  foreach member $members {
    [$member findITerm A_CLK] connect $channel_net
    [$member findITerm A_BIST_CLK] connect $channel_net
    lassign [pin_centre [$member findITerm A_CLK]] member_x member_y
    set centre_x [expr {$centre_x + $member_x / [llength $members]}]
    set centre_y [expr {$centre_y + $member_y / [llength $members]}]
  }
  $buffer setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
  $buffer setPlacementStatus PLACED
  lappend channels [list $buffer [lindex $members 0]]
}

# Each channel buffer is fed by its own chain of buffers from the root, down
# the spine and along the channel, at 350 um at most.
proc buffer_chain {net from to name} {
  global block dbu buffer_master
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / (350.0 * $dbu))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($y1 - $y0)} {
      set location [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set across [expr {$along - abs($y1 - $y0)}]
      set location [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
    }
    set buffer [odb::dbInst_create $block $buffer_master ${name}_$index]
    set next [odb::dbNet_create $block ${name}_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation {*}[lmap value $location {expr {round($value)}}]
    $buffer setPlacementStatus PLACED
    set net $next
  }
  return $net
}

lassign [$root getLocation] root_x root_y
foreach channel $channels {
  lassign $channel buffer macro
  lassign [$buffer getLocation] x y
  set feed [buffer_chain $macro_net [list $root_x $root_y] [list $x $y] [$buffer getName]_feed]
  [$buffer findITerm A] connect $feed
}
detailed_placement
estimate_parasitics -placement

set latest 0.0
foreach channel $channels {
  set latest [expr {max($latest, [arrival [[lindex $channel 1] getName]/A_CLK slow])}]
}
foreach channel $channels {
  lassign $channel buffer macro
  set stage 0
  while {[arrival [$macro getName]/A_CLK slow] < $latest - 0.05} {
    lassign [$buffer getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [$buffer getName]/A] \
      -buffer_name [$buffer getName]_pad_$stage -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4}]]
    estimate_parasitics -placement
    incr stage
  }
}

set lead 1.0
set stage 0
while {[macro_lead slow] > $lead + 0.05} {
  insert_buffer -buffer_cell sg13g2_buf_2 -net macro_clock -buffer_name macro_clock_delay_$stage -location $root_location
  estimate_parasitics -placement
  incr stage
}
detailed_placement
estimate_parasitics -placement
puts [format "Macro clock lead %.3f ns at slow, %.3f ns at fast, %d delay stages" [macro_lead slow] [macro_lead fast] $stage]

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again with the
# tree built. Hold is repaired at both corners with a small margin.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
# Setup is repaired by sizing alone, since rebuffering strings long chains of
# rebuffer cells on side branches that later turn critical.
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.04
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file $reports/cts_tree.rpt
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt

set report [open $reports/cts_clock.rpt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner {slow fast} {
  foreach clock {clk ring_clk} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend times [expr {[dict get $corners $corner] * 1e9}]
    }
    puts $report [format "%s %s: %d registers, insertion mean %.3f min %.3f max %.3f ns, spread %.3f ns" \
      $corner $clock [llength $times] [mean_clock_arrival $clock $corner] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
  set mean [mean_clock_arrival clk $corner]
  foreach macro $macro_pins {
    set time [arrival [$macro getName]/A_CLK $corner]
    puts $report [format "%s %-18s clock %.3f ns, lead %.3f ns" $corner [$macro getName] $time [expr {$mean - $time}]]
  }
}
close $report

set report [open $reports/cts_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, hold TNS %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report
report_checks -path_delay max -format full_clock_expanded -digits 3 > $reports/cts_worst_path.rpt

write_db $::env(FLOW_DIR)/cts.odb
