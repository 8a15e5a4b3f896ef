set flow_dir $::env(FLOW_DIR)
set db_path [expr {[info exists ::env(MAP_DB)] ? $::env(MAP_DB) : "$flow_dir/detail_place.odb"}]
set reports [expr {[info exists ::env(MAP_REPORTS)] ? $::env(MAP_REPORTS) : "$flow_dir/reports"}]
read_db $db_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
  list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

# UNITS
# key, legend, label at the centroid, colour
set units {
  u_stream_ingress          "stream ingress"          ingress  #1f77b4
  u_hop_scheduler           "hop scheduler"           hop      #d62728
  u_group_combiner          "group combiner"          combiner #ff7f0e
  u_pair_product            "pair-product engine"     pair     #2ca02c
  u_search_control          "search control"          search   #9467bd
  u_peak_stage              "peak stage"              peak     #e6b800
  u_report_fifo             "report queue"            report   #393b79
  u_ring_node/u_ring_bridge "ring node and bridge"    ring     #8fd175
  u_config_regs             "configuration registers" config   #7fb2e5
  u_mbist                   "memory BIST"             bist     #ff9896
  strip                     "strip near logic"        -        #5a5a5a
  spare                     "spare groups"            -        #000000
  clock                     "clock tree"              -        #ff00ff
  others                    "others"                  -        #c8c8c8
}
set lane_colours {#17becf #8c564b #e377c2 #bcbd22 #637939 #843c39}

# CELLS BY NAME
# Synthesis keeps hierarchical names only on registers and a few named
# cells, so a cell is first sorted by the top-level instance its name starts
# with and the rest are traced through the netlist below.
foreach {key legend label colour} $units {
  set style($key) [list $legend $label $colour]
}
set cells {}
set strips {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    lappend strips $inst
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* $master_name]
      || [string match sg13g2_decap* $master_name]} {
    continue
  }
  lappend cells $inst
  set name [$inst getName]
  set top [string map {\\ ""} [lindex [split $name ./] 0]]
  if {[regexp {^spare_\d+_} $name]} {
    set unit spare
  } elseif {[regexp {^(clkbuf|clock_|clkload|delaybuf|macro_clock_)} $name]} {
    set unit clock
  } elseif {[regexp {^u_(gs|acc|pwr)_} $top]} {
    set unit strip
  } elseif {$top in {u_ring_node u_ring_bridge}} {
    set unit u_ring_node/u_ring_bridge
  } elseif {[regexp {^u_lane\[(\d+)\]$} $top -> lane]} {
    set unit $top
    set lanes($lane) 1
  } elseif {[info exists style($top)]} {
    set unit $top
  } elseif {[string first . $name] > 0} {
    set unit others
  } else {
    set unit ""
  }
  set unit_of($inst) $unit
  if {$unit ne ""} {
    set by_name($inst) 1
  }
}

# Lanes take their place after search control.
set order {}
foreach {key legend label colour} $units {
  lappend order $key
  if {$key eq "u_search_control"} {
    foreach lane [lsort -integer [array names lanes]] {
      lappend order "u_lane\[$lane\]"
      set style(u_lane\[$lane\]) [list "timing lane $lane" "lane $lane" [lindex $lane_colours [expr {$lane % 6}]]]
    }
  }
}
for {set index 0} {$index < [llength $order]} {incr index} {
  set rank([lindex $order $index]) $index
}

# NETLIST TRACING
# An unnamed cell takes the unit of its nearest named cells, counted in nets
# crossed, with the majority among equally near ones. Clock, supply and tie
# nets and nets of more than 64 pins are not followed, because they join
# units that share no logic. Scan inputs are left off their nets for the
# same reason, since the chains are stitched by location.
set fanout_limit 64
set net_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength $iterms] > $fanout_limit} {
    continue
  }
  set members {}
  set follow 1
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK} || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set follow 0
      break
    }
    if {[info exists unit_of($inst)] && $pin ni {SCD SCE}} {
      lappend members $inst
    }
  }
  if {!$follow} {
    continue
  }
  set net_members($net_count) $members
  foreach inst $members {
    lappend nets_of($inst) $net_count
  }
  incr net_count
}

set frontier {}
foreach inst $cells {
  if {$unit_of($inst) ne "" && [info exists nets_of($inst)]} {
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  array unset reached
  array unset votes
  foreach inst $frontier {
    foreach net $nets_of($inst) {
      lappend reached($net) $unit_of($inst)
    }
  }
  foreach net [array names reached] {
    foreach inst $net_members($net) {
      if {$unit_of($inst) eq ""} {
        foreach unit $reached($net) {
          dict incr votes($inst) $unit
        }
      }
    }
  }
  set frontier [array names votes]
  foreach inst $frontier {
    set best ""
    dict for {unit count} $votes($inst) {
      if {$best eq "" || $count > $most || ($count == $most && $rank($unit) < $rank($best))} {
        set best $unit
        set most $count
      }
    }
    set unit_of($inst) $best
  }
}

# STATISTICS
# Areas are split over 50 um bins by overlap, and a bin's capacity is the
# area of its placement rows, so keep-outs and macros count as full.
set bin 50.0
set core [$block getCoreArea]
set origin_x [expr {[$core xMin] / $dbu}]
set origin_y [expr {[$core yMin] / $dbu}]

proc spread_area {x0 y0 x1 y1 key} {
  global bin origin_x origin_y
  upvar 1 $key target
  for {set column [expr {int(floor(($x0 - $origin_x) / $bin))}]} {$origin_x + $column * $bin < $x1} {incr column} {
    set left [expr {max($x0, $origin_x + $column * $bin)}]
    set right [expr {min($x1, $origin_x + ($column + 1) * $bin)}]
    for {set row [expr {int(floor(($y0 - $origin_y) / $bin))}]} {$origin_y + $row * $bin < $y1} {incr row} {
      set bottom [expr {max($y0, $origin_y + $row * $bin)}]
      set top [expr {min($y1, $origin_y + ($row + 1) * $bin)}]
      set overlap [expr {($right - $left) * ($top - $bottom)}]
      if {$overlap > 0} {
        set target($column,$row) [expr {([info exists target($column,$row)] ? $target($column,$row) : 0.0) + $overlap}]
      }
    }
  }
}

foreach row [$block getRows] {
  spread_area {*}[box_um [$row getBBox]] capacity
}

set cell_area 0.0
foreach inst $cells {
  set unit [expr {$unit_of($inst) eq "" ? "others" : $unit_of($inst)}]
  set unit_of($inst) $unit
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set cell_area [expr {$cell_area + ($x1 - $x0) * ($y1 - $y0)}]
  lappend xs($unit) [expr {($x0 + $x1) / 2}]
  lappend ys($unit) [expr {($y0 + $y1) / 2}]
  set area($unit) [expr {([info exists area($unit)] ? $area($unit) : 0.0) + ($x1 - $x0) * ($y1 - $y0)}]
  if {[info exists by_name($inst)]} {
    incr named($unit)
  }
  spread_area $x0 $y0 $x1 $y1 occupied
  spread_area $x0 $y0 $x1 $y1 own_$rank($unit)
}

proc percentile {values fraction} {
  lindex [lsort -real $values] [expr {int(round($fraction * ([llength $values] - 1)))}]
}

proc local_density {key} {
  upvar 1 $key own
  global capacity occupied
  set weighted 0.0
  set total 0.0
  foreach index [array names own] {
    if {![info exists capacity($index)]} {
      continue
    }
    set weighted [expr {$weighted + $own($index) * $occupied($index) / $capacity($index)}]
    set total [expr {$total + $own($index)}]
  }
  expr {100.0 * $weighted / $total}
}

# REPORT
file mkdir $reports
set report [open $reports/units.rpt w]
puts $report "# Units of [file tail $db_path], [llength $cells] standard cells without fill and decap"
puts $report "# named: cells sorted by the top-level instance in their name, the rest traced through the netlist"
puts $report "# others: cells on no traced net (mostly the scan-enable buffer tree) and other top-level instances"
puts $report "# centroid: mean of cell centres; central 90%: 5th to 95th percentile of cell centres in x and in y"
puts $report "# density: standard-cell area over placement-row area of each 50 x 50 um bin, averaged over the bins"
puts $report "#   weighted by the unit's own cell area in each bin; a cell's area is split over the bins it overlaps"
puts $report [format "%-26s %6s %6s %10s %8s %8s  %-31s %7s" unit cells named area_um2 x_um y_um \
  "central 90% x0 y0 x1 y1 (um)" density]
set all_x {}
set all_y {}
foreach unit $order {
  if {![info exists xs($unit)]} {
    continue
  }
  set count [llength $xs($unit)]
  set x [expr {[tcl::mathop::+ {*}$xs($unit)] / $count}]
  set y [expr {[tcl::mathop::+ {*}$ys($unit)] / $count}]
  set centroid($unit) [list $x $y]
  set central [format "%7.0f %7.0f %7.0f %7.0f" [percentile $xs($unit) 0.05] [percentile $ys($unit) 0.05] \
    [percentile $xs($unit) 0.95] [percentile $ys($unit) 0.95]]
  puts $report [format "%-26s %6d %6d %10.0f %8.1f %8.1f  %-31s %6.1f%%" $unit $count \
    [expr {[info exists named($unit)] ? $named($unit) : 0}] $area($unit) $x $y $central \
    [local_density own_$rank($unit)]]
  lappend all_x {*}$xs($unit)
  lappend all_y {*}$ys($unit)
}
set row_area [tcl::mathop::+ {*}[lmap index [array names capacity] {set capacity($index)}]]
puts $report [format "%-26s %6d %6d %10.0f %8.1f %8.1f  %-31s %6.1f%%" total [llength $cells] [array size by_name] \
  $cell_area [expr {[tcl::mathop::+ {*}$all_x] / [llength $all_x]}] [expr {[tcl::mathop::+ {*}$all_y] / [llength $all_y]}] \
  [format "%7.0f %7.0f %7.0f %7.0f" [percentile $all_x 0.05] [percentile $all_y 0.05] [percentile $all_x 0.95] [percentile $all_y 0.95]] \
  [local_density occupied]]
set off_rows 0.0
foreach index [array names occupied] {
  if {![info exists capacity($index)]} {
    set off_rows [expr {$off_rows + $occupied($index)}]
  }
}
puts $report [format "# row area %.0f um2, cells over rows %.1f%%, cell area in bins without rows %.0f um2 (left out of density)" \
  $row_area [expr {100 * $cell_area / $row_area}] $off_rows]
close $report

# DRAWING
# Read by flow/unit_map.py, in um.
set drawing [open $reports/units.map w]
set die [$block getDieArea]
puts $drawing "title solent_prd units, [file tail $db_path]"
puts $drawing [format "area %.2f %.2f %.2f %.2f" {*}[box_um $die]]
puts $drawing "style die #000000 outline 1 -"
puts $drawing [format "box die %.2f %.2f %.2f %.2f" {*}[box_um $die]]
foreach unit $order {
  if {[info exists xs($unit)]} {
    lassign $style($unit) legend label colour
    puts $drawing "style $unit $colour fill 0 $legend"
  }
}
foreach inst $cells {
  puts $drawing [format "box %s %.2f %.2f %.2f %.2f" $unit_of($inst) {*}[box_um [$inst getBBox]]]
}

puts $drawing "style strip_outline #000000 outline 2 SRAM strips"
puts $drawing "style strip_name #000000 text 0 -"
foreach inst $strips {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  puts $drawing [format "box strip_outline %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  puts $drawing [format "text strip_name %.2f %.2f %s" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
    [lindex [split [$inst getName] .] 0]]
}

puts $drawing "style pin #b00000 mark 5 port pins"
puts $drawing "style pin_group #b00000 text 0 -"
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group $name
  regexp {^(s_axis|rpt|ring|scan|test|clk|rst)} $name -> group
  foreach pin [$bterm getBPins] {
    lassign [box_um [$pin getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    puts $drawing [format "mark pin %.2f %.2f" $x $y]
    lappend pin_x($group) $x
    lappend pin_y($group) $y
  }
}
foreach group [array names pin_x] {
  if {[llength $pin_x($group)] < 2} {
    continue
  }
  puts $drawing [format "text pin_group %.2f %.2f %s" [expr {[tcl::mathop::+ {*}$pin_x($group)] / [llength $pin_x($group)]}] \
    [expr {[tcl::mathop::+ {*}$pin_y($group)] / [llength $pin_y($group)]}] $group]
}

puts $drawing "style label #000000 text 0 -"
foreach unit $order {
  if {[info exists centroid($unit)] && [lindex $style($unit) 1] ne "-"} {
    puts $drawing [format "text label %.2f %.2f %s" {*}$centroid($unit) [lindex $style($unit) 1]]
  }
}
close $drawing
puts [format "Unit map of %s: %d cells, %d by name, written to %s" $db_path [llength $cells] [array size by_name] $reports]
