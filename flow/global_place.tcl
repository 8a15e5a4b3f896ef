source flow/load.tcl
load_stage pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/regions.tcl
find_regions

# CHANNEL LOGIC
# The registers, ties and buffers on a strip's pins are placed along their
# pins in the channel and fixed, the upper strip's in the rows under it and
# the lower strip's in the rows over it. Rows are filled from the pin edge
# inward, and a cell goes to the first row with room within 20 um of its
# pins.
proc channel_rows {side x0 x1 y0 y1} {
  global block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend rows [list [$box yMin] [expr {max([$box xMin], $x0)}] [expr {min([$box xMax], $x1)}] [$row getOrient]]
    }
  }
  return $rows
}

# Target x of a cell: the mean of the strip pins on its nets, or failing
# that, of the cells already placed on them (a register's tie cell).
proc target_x {inst} {
  set sum 0.0
  set count 0
  foreach kind {block placed} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {$kind eq "block" && [[$owner getMaster] isBlock]} {
          set sum [expr {$sum + [lindex [pin_centre $other] 0]}]
          incr count
        } elseif {$kind eq "placed" && [$owner getPlacementStatus] eq "FIRM" && ![[$owner getMaster] isBlock]} {
          set sum [expr {$sum + [lindex [$owner getLocation] 0]}]
          incr count
        }
      }
    }
    if {$count} {
      return [expr {round($sum / $count)}]
    }
  }
  return ""
}

proc place_near {cells rows site} {
  global dbu row_free
  set targets {}
  set waiting {}
  foreach inst $cells {
    set x [target_x $inst]
    if {$x eq ""} {
      lappend waiting $inst
    } else {
      lappend targets [list $x $inst]
    }
  }
  set slack [expr {20 * $dbu}]
  set placed 0
  foreach round {0 1} {
    foreach target [lsort -integer -index 0 $targets] {
      lassign $target x inst
      set width [[$inst getMaster] getWidth]
      set x [expr {$x - $width / 2}]
      set chosen ""
      set best_x 0
      foreach row $rows {
        lassign $row y row_x0 row_x1
        set key $y,$row_x0
        if {![info exists row_free($key)]} {
          set row_free($key) [list [list $row_x0 $row_x1]]
        }
        foreach gap $row_free($key) {
          lassign $gap gap_x0 gap_x1
          set start [expr {max($x, $gap_x0)}]
          set start [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
          if {$start + $width > $gap_x1} {
            set start [expr {$row_x0 + (($gap_x1 - $width - $row_x0) / $site) * $site}]
            if {$start < $gap_x0} {
              continue
            }
          }
          if {$chosen eq "" || abs($start - $x) < abs($best_x - $x) - $slack} {
            set chosen $row
            set best_x $start
          }
        }
        if {$chosen ne "" && abs($best_x - $x) <= $slack} {
          break
        }
      }
      if {$chosen eq ""} {
        error "no room in the channel for [$inst getName]"
      }
      lassign $chosen y row_x0 row_x1 orient
      set key $y,$row_x0
      set gaps {}
      foreach gap $row_free($key) {
        lassign $gap gap_x0 gap_x1
        if {$best_x >= $gap_x0 && $best_x + $width <= $gap_x1} {
          if {$best_x > $gap_x0} {
            lappend gaps [list $gap_x0 $best_x]
          }
          if {$gap_x1 > $best_x + $width} {
            lappend gaps [list [expr {$best_x + $width}] $gap_x1]
          }
        } else {
          lappend gaps $gap
        }
      }
      set row_free($key) $gaps
      $inst setOrient $orient
      $inst setLocation $best_x $y
      $inst setPlacementStatus FIRM
      incr placed
    }
    set targets {}
    foreach inst $waiting {
      set x [target_x $inst]
      if {$x eq ""} {
        error "[$inst getName] has no placed neighbour in the channel"
      }
      lappend targets [list $x $inst]
    }
    set waiting {}
  }
  return $placed
}

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set blockages {}
set channel_cells {}
dict for {pair macros} [strip_pairs] {
  set cells [near_cells $macros]
  lappend channel_cells {*}$cells
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] lower upper
  set y0 [expr {[[$lower getBBox] yMax] + $halo}]
  set y1 [expr {[[$upper getBBox] yMin] - $halo}]
  set x0 [expr {min([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
  set x1 [expr {max([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
  set rows [channel_rows $pair $x0 $x1 $y0 $y1]
  set down {}
  set up {}
  set followers {}
  foreach inst $cells {
    set near_upper 0
    set near_lower 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $upper} {
          incr near_upper
        } elseif {[$other getInst] eq $lower} {
          incr near_lower
        }
      }
    }
    if {$near_upper + $near_lower == 0} {
      lappend followers $inst
    } elseif {$near_upper >= $near_lower} {
      lappend down $inst
      set side_of([$inst getName]) down
    } else {
      lappend up $inst
      set side_of([$inst getName]) up
    }
  }

  # A tie cell without strip pins goes to the side of the register it feeds.
  foreach inst $followers {
    set side down
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[info exists side_of([[$other getInst] getName])]} {
          set side $side_of([[$other getInst] getName])
        }
      }
    }
    lappend $side $inst
  }
  set rows_down [lsort -integer -decreasing -index 0 $rows]
  set rows_up [lsort -integer -index 0 $rows]
  set half [expr {[llength $rows] / 2}]
  set count [place_near $down [lrange $rows_down 0 [expr {$half - 1}]] $site_width]
  incr count [place_near $up [lrange $rows_up 0 [expr {[llength $rows] - $half - 1}]] $site_width]
  puts [format "Channel %s: %d cells placed along the pins, %d rows" $pair $count [llength $rows]]

  # The channel is closed to the placer up to its mouth, which for the east
  # column is the hop strip's west edge. The pocket beside the power strip
  # stays open.
  lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}

# GLOBAL PLACEMENT
# Every other cell is placed timing-driven and unfenced in the open area.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The placer leaves some cells in a channel, pulled in by the strip pins
# against the blockage, and its timing repair adds buffers there. Every cell
# in a channel but its fixed ones is moved out to the mouth, level with where
# it stood, for legalization to place.
set evicted 0
dict for {pair macros} [strip_pairs] {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] lower upper
  set y0 [[$lower getBBox] yMax]
  set y1 [[$upper getBBox] yMin]
  set x0 [expr {min([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
  set x1 [expr {max([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    if {[string match west_* $pair]} {
      $inst setLocation [expr {$x1 + round(2 * $dbu)}] $y
    } else {
      $inst setLocation [expr {[[$upper getBBox] xMin] - round(2 * $dbu) - [[$inst getMaster] getWidth]}] $y
    }
    incr evicted
  }
}
puts "Cells moved out of the channels: $evicted"

# LEGALIZATION
# The legalizer keeps to the blockages too, so the first legal placement
# leaves the channels to their own cells. The cells moved to the mouths
# crowd them, so they may travel further than by default.
detailed_placement -max_displacement {1000 200}

# The channels open again for repair, hold cells, spares, diodes and decap,
# and their cells are released, since repair may resize them in place.
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $channel_cells {
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_DIR)/global_place.odb
