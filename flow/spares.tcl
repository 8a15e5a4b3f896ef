source flow/load.tcl
load_stage detail_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# STRIP COLUMNS
set middle [expr {($core_x0 + $core_x1) / 2}]
set columns(west) {}
set columns(east) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set side [expr {[$box xMin] / $dbu < $middle ? "west" : "east"}]
    lappend columns($side) [list [expr {[$box yMin] / double($dbu)}] $inst]
  }
}
proc edge {inst side} {
  expr {[[$inst getBBox] $side] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set spine_x0 $core_x0
set spine_x1 $core_x1
foreach inst [lmap entry $columns(west) {lindex $entry 1}] {
  set spine_x0 [expr {max($spine_x0, [edge $inst xMax])}]
}
foreach inst [lmap entry $columns(east) {lindex $entry 1}] {
  set spine_x1 [expr {min($spine_x1, [edge $inst xMin])}]
}

# GROUP SITES
# Two rows in every channel, 60 um inside the pin edges (one row along the
# middle of a channel under 240 um), and a row in the
# pocket beside each narrow strip, all at a pitch of 200 um at most. Spine
# columns stand 100 um inside its edges with more between them at the same
# pitch.
proc spread {from to pitch} {
  set count [expr {max(1, int(ceil(($to - $from) / $pitch)))}]
  set step [expr {($to - $from) / $count}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    lappend points [expr {$from + ($index + 0.5) * $step}]
  }
  return $points
}

set pitch 200.0
set inset 60.0
set sites {}
foreach side {west east} {
  if {$side eq "west"} {
    set x0 $core_x0
    set x1 $spine_x0
  } else {
    set x0 $spine_x1
    set x1 $core_x1
  }
  set strips [lmap entry [lsort -real -index 0 $columns($side)] {lindex $entry 1}]
  foreach lower [lrange $strips 0 end-1] upper [lrange $strips 1 end] {
    if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0"} {
      set rows [list [expr {[edge $lower yMax] + $inset}] [expr {[edge $upper yMin] - $inset}]]
      if {[edge $upper yMin] - [edge $lower yMax] < 4 * $inset} {
        set rows [list [expr {([edge $lower yMax] + [edge $upper yMin]) / 2}]]
      }
      foreach y $rows {
        foreach x [spread $x0 $x1 $pitch] {
          lappend sites [list $x $y channel]
        }
      }
    }
  }
  foreach strip $strips {
    set y [expr {([edge $strip yMin] + [edge $strip yMax]) / 2}]
    if {[edge $strip xMax] < $x1 - $pitch / 2} {
      foreach x [spread [edge $strip xMax] $x1 $pitch] {
        lappend sites [list $x $y pocket]
      }
    }
    if {[edge $strip xMin] > $x0 + $pitch / 2} {
      foreach x [spread $x0 [edge $strip xMin] $pitch] {
        lappend sites [list $x $y pocket]
      }
    }
  }
}
set column_top $core_y0
foreach side {west east} {
  foreach entry $columns($side) {
    set column_top [expr {max($column_top, [edge [lindex $entry 1] yMax])}]
  }
}
set spine_columns [expr {int(ceil(($spine_x1 - $spine_x0 - 200.0) / $pitch)) + 1}]
for {set column 0} {$column < $spine_columns} {incr column} {
  set x [expr {$spine_x0 + 100.0 + $column * ($spine_x1 - $spine_x0 - 200.0) / ($spine_columns - 1)}]
  foreach y [spread $core_y0 $core_y1 $pitch] {
    lappend sites [list $x $y spine]
  }
}
foreach {x0 x1} [list $core_x0 $spine_x0 $spine_x1 $core_x1] {
  foreach x [spread $x0 $x1 $pitch] {
    foreach y [spread $column_top $core_y1 $pitch] {
      lappend sites [list $x $y band]
    }
  }
}

# SPARE GROUPS
# Every logic input is tied low, the flop's reset too. The flops go on the
# clock before the tree is built, so that they are balanced with the
# registers.
set group_cells {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbpq_1
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
proc add_group {index x y} {
  global block dbu group_cells tie_master
  set members {}
  set inputs {}
  set offset 0
  foreach {suffix master_name} $group_cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${index}_$suffix]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth] / double($dbu)}]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        lappend inputs $iterm
      }
    }
  }
  set tie 0
  for {set first 0} {$first < [llength $inputs]} {incr first 6} {
    set inst [odb::dbInst_create $block $tie_master spare_${index}_low_$tie]
    $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$tie_master getWidth] / double($dbu)}]
    set net [odb::dbNet_create $block spare_${index}_low_$tie]
    [$inst findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 5}]] {
      $iterm connect $net
    }
    lappend members $inst
    incr tie
  }
  return $members
}

set index 0
foreach site $sites {
  lassign $site x y kind
  set groups($index) [add_group $index $x $y]
  incr kinds($kind)
  incr index
}
detailed_placement

# COVERAGE
# Every standard cell must lie within 150 um of a group's centre. A cell left
# outside gets a group of its own where it stands.
proc group_centre {members} {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

proc worst_cell {centres} {
  global block dbu
  set worst 0.0
  set worst_inst ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set nearest 1e12
    foreach {cx cy} $centres {
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_inst $inst
    }
  }
  list [expr {$worst / $dbu}] $worst_inst
}

set centres {}
foreach group [array names groups] {
  lappend centres {*}[group_centre $groups($group)]
}
lassign [worst_cell $centres] worst inst
while {$worst > 150.0} {
  lassign [$inst getLocation] x y
  puts [format "Cell %s is %.1f um from a group, adding one" [$inst getName] $worst]
  set groups($index) [add_group $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr kinds(added)
  detailed_placement
  lappend centres {*}[group_centre $groups($index)]
  incr index
  lassign [worst_cell $centres] worst inst
}

# SPARE FLOP CLOCKS
set clock_net [[$block findBTerm clk] getNet]
foreach group [array names groups] {
  foreach inst $groups($group) {
    if {[string match *_flop [$inst getName]]} {
      [$inst findITerm CLK] connect $clock_net
    }
  }
}

# PROTECTION
# Supplies are joined first, since global_connect skips a dont_touch cell.
global_connect
foreach group [array names groups] {
  foreach inst $groups($group) {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# REPORTS
set report [open $::env(FLOW_DIR)/reports/spares.rpt w]
puts $report [format "Spare groups: %d (%s)" $index [join [lmap kind [lsort [array names kinds]] {format "%s %d" $kind $kinds($kind)}] ", "]]
puts $report [format "Farthest standard cell from a group: %.1f um (limit 150 um)" $worst]
puts $report "group x_um y_um"
foreach group [lsort -integer [array names groups]] {
  lassign [group_centre $groups($group)] x y
  puts $report [format "spare_%d %.1f %.1f" $group [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $report
check_placement -verbose

write_db $::env(FLOW_DIR)/spares.odb
