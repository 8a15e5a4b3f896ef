set flow_dir $::env(FLOW_DIR)
set db_path [expr {[info exists ::env(SPARE_MAP_DB)] ? $::env(SPARE_MAP_DB) : "$flow_dir/final.odb"}]
set reports [expr {[info exists ::env(MAP_REPORTS)] ? $::env(MAP_REPORTS) : "$flow_dir/reports"}]
read_db $db_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach 150.0
set problems {}

proc box_um {box} {
  list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

proc centre {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# STRIPS AND REGIONS
set core [$block getCoreArea]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_x0 + $core_x1) / 2}]
set spine_x0 $core_x0
set spine_x1 $core_x1
set column_top $core_y0
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend strips $inst
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $middle} {
      set spine_x0 [expr {max($spine_x0, $x1)}]
      lappend columns(W) [list $y0 $y1 $inst]
    } else {
      set spine_x1 [expr {min($spine_x1, $x0)}]
      lappend columns(E) [list $y0 $y1 $inst]
    }
    set column_top [expr {max($column_top, $y1)}]
  }
}

# Channels and pockets are named W0, E1 and so on after the range (_r<n>) of
# the strip above or beside them.
proc region {x y} {
  global columns column_top spine_x0 spine_x1
  if {$y >= $column_top} {
    return band
  }
  if {$x >= $spine_x0 && $x <= $spine_x1} {
    return spine
  }
  set side [expr {$x < $spine_x0 ? "W" : "E"}]
  set below ""
  set above ""
  foreach entry [lsort -real -index 0 $columns($side)] {
    lassign $entry y0 y1 inst
    if {$y >= $y0 && $y <= $y1} {
      regexp {_r(\d+)} [$inst getName] -> range
      return "pocket $side$range"
    }
    if {$y1 < $y} {
      set below $inst
    } elseif {$above eq ""} {
      set above $inst
    }
  }
  if {$below ne "" && $above ne "" && [$below getOrient] eq "MX" && [$above getOrient] eq "R0"} {
    regexp {_r(\d+)} [$above getName] -> range
    return "channel $side$range"
  }
  return "column $side"
}

# SPARE GROUPS
# Members are named spare_<group>_<cell>, ties spare_<group>_low_<n>.
set logic_cells {
  nand2_0 sg13g2_nand2_* nand2_1 sg13g2_nand2_* nor2_0 sg13g2_nor2_* nor2_1 sg13g2_nor2_*
  inv_0 sg13g2_inv_* inv_1 sg13g2_inv_* mux2 sg13g2_mux2_* flop sg13g2_sdf*
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group suffix]} {
    lappend members($group) $inst
    set member($group,$suffix) $inst
  }
}
set groups [lsort -integer [array names members]]
if {![llength $groups]} {
  puts "FAIL: no spare groups in $db_path"
  exit 1
}

foreach group $groups {
  set logic 0
  foreach {suffix pattern} $logic_cells {
    if {![info exists member($group,$suffix)]} {
      lappend problems "spare group $group has no $suffix"
    } elseif {![string match $pattern [[$member($group,$suffix) getMaster] getName]]} {
      lappend problems "spare_${group}_$suffix is a [[$member($group,$suffix) getMaster] getName]"
    } else {
      incr logic
    }
  }
  set ties 0
  set x 0.0
  set y 0.0
  foreach inst $members($group) {
    if {[string match spare_${group}_low_* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      incr ties
    }
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] is not placed"
    }
    lassign [centre $inst] ix iy
    set x [expr {$x + $ix / [llength $members($group)]}]
    set y [expr {$y + $iy / [llength $members($group)]}]
  }
  if {!$ties} {
    lappend problems "spare group $group has no tie cell"
  }
  set logic_count($group) $logic
  set tie_count($group) $ties
  set centres($group) [list $x $y]

  # Every logic input but the flop's clock must hang on one of the group's own ties.
  foreach {suffix pattern} $logic_cells {
    if {![info exists member($group,$suffix)]} {
      continue
    }
    set inst $member($group,$suffix)
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || $pin eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          set driver_inst [$driver getInst]
          if {[string match spare_${group}_low_* [$driver_inst getName]] && [$driver getIoType] eq "OUTPUT"
              && [string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend problems "[$inst getName]/$pin is not tied off by its own group"
      }
    }
  }
}

# COVERAGE
# Group centres are binned at the reach. Rings of bins are searched outwards
# until the next ring can hold nothing nearer than the best found.
foreach group $groups {
  lassign $centres($group) x y
  lappend bins([expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]) $group
}
set reach_limit [expr {int(ceil(hypot($core_x1, $core_y1) / $reach)) + 1}]

set cells {}
set worst -1.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]]
      || [string match sg13g2_decap* [$master getName]] || [regexp {^spare_\d+_} [$inst getName]]} {
    continue
  }
  lappend cells $inst
  lassign [centre $inst] x y
  set column [expr {int(floor($x / $reach))}]
  set row [expr {int(floor($y / $reach))}]
  set nearest 1e12
  set nearest_group ""
  for {set ring 0} {$ring <= $reach_limit && $nearest > ($ring - 1) * $reach} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring || ![info exists bins([expr {$column + $dx}],[expr {$row + $dy}])]} {
          continue
        }
        foreach group $bins([expr {$column + $dx}],[expr {$row + $dy}]) {
          lassign $centres($group) gx gy
          set distance [expr {hypot($x - $gx, $y - $gy)}]
          if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
          }
        }
      }
    }
  }
  if {$nearest > $reach} {
    incr uncovered
    set beyond($inst) 1
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $inst
    set worst_group $nearest_group
  }
}
set uncovered [expr {[info exists uncovered] ? $uncovered : 0}]
lassign [centre $worst_cell] worst_x worst_y
set worst_line [format "Farthest standard cell %s at (%.1f, %.1f) um is %.1f um from spare_%s, limit %.0f um" \
  [$worst_cell getName] $worst_x $worst_y $worst $worst_group $reach]

# REPORT
file mkdir $reports
set report [open $reports/spare_map.rpt w]
puts $report "# Spare groups of [file tail $db_path]; centre is the mean of its members' centres"
puts $report [format "%-10s %5s %5s %4s %8s %8s  %s" group cells logic ties x_um y_um region]
foreach group $groups {
  lassign $centres($group) x y
  puts $report [format "%-10s %5d %5d %4d %8.1f %8.1f  %s" spare_$group [llength $members($group)] \
    $logic_count($group) $tie_count($group) $x $y [region $x $y]]
  incr regions([lindex [region $x $y] 0])
}
puts $report [format "# %d groups (%s), %d standard cells checked, %d beyond %.0f um" [llength $groups] \
  [join [lmap kind [lsort [array names regions]] {format "%s %d" $kind $regions($kind)}] ", "] \
  [llength $cells] $uncovered $reach]
puts $report "# $worst_line"
foreach problem $problems {
  puts $report "# $problem"
}
close $report

# DRAWING
# Read by flow/unit_map.py, in um.
set drawing [open $reports/spare_map.map w]
puts $drawing "title solent_prd spare groups, [file tail $db_path]"
puts $drawing "area [box_um [$block getDieArea]]"
puts $drawing "note $worst_line"
puts $drawing "style die #000000 outline 1 -"
puts $drawing "box die [box_um [$block getDieArea]]"
puts $drawing "style cell #dddddd fill 0 standard cells"
puts $drawing "style beyond #ff9090 fill 0 cells beyond 150 um"
puts $drawing "style spare #505050 fill 0 spare cells"
puts $drawing "style reach #8ab4e0 circle 1 150 um from a group centre"
puts $drawing "style strip #000000 outline 2 SRAM strips"
puts $drawing "style strip_name #000000 text 0 -"
puts $drawing "style centre #0046be mark 7 group centres"
puts $drawing "style worst #e00000 mark 9 farthest standard cell"
puts $drawing "style worst_line #e00000 line 2 -"
puts $drawing "style worst_text #e00000 text 0 -"
foreach inst $cells {
  puts $drawing [format "box %s %.2f %.2f %.2f %.2f" [expr {[info exists beyond($inst)] ? "beyond" : "cell"}] \
    {*}[box_um [$inst getBBox]]]
}
foreach group $groups {
  foreach inst $members($group) {
    puts $drawing [format "box spare %.2f %.2f %.2f %.2f" {*}[box_um [$inst getBBox]]]
  }
  puts $drawing [format "circle reach %.2f %.2f %.1f" {*}$centres($group) $reach]
  puts $drawing [format "mark centre %.2f %.2f" {*}$centres($group)]
}
foreach inst $strips {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  puts $drawing [format "box strip %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
  puts $drawing [format "text strip_name %.2f %.2f %s" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] \
    [lindex [split [$inst getName] .] 0]]
}
if {$worst_group ne ""} {
  puts $drawing [format "line worst_line %.2f %.2f %.2f %.2f" $worst_x $worst_y {*}$centres($worst_group)]
}
puts $drawing [format "mark worst %.2f %.2f" $worst_x $worst_y]
puts $drawing [format "text worst_text %.2f %.2f %.1f um" $worst_x [expr {$worst_y + 30}] $worst]
close $drawing

# VERDICT
puts "Spare groups [llength $groups], standard cells [llength $cells], beyond $reach um: $uncovered"
puts $worst_line
foreach problem $problems {
  puts "FAIL: $problem"
}
if {$worst > $reach} {
  puts [format "FAIL: %d standard cells lie more than %.0f um from every spare group, the farthest %.1f um" \
    $uncovered $reach $worst]
}
if {[llength $problems] || $worst > $reach} {
  exit 1
}
puts [format "PASS: %d complete, tied-off spare groups cover every standard cell within %.0f um" [llength $groups] $reach]
