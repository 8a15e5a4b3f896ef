# STRIP REGIONS
# The strips block Metal1 to Metal4 from the core edge to the spine, so the
# core falls into regions that a wire can join only through the open area:
# the open area itself (the spine and the band over both columns, named
# spine) and the channel between each facing pair of strips. Pins in the
# pocket beside a narrow strip belong to the nearest channel.
proc find_regions {} {
  global spine_x0 spine_x1 region_channels column_top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set spine_x0 [$core xMin]
  set spine_x1 [$core xMax]
  set strips(west) {}
  set strips(east) {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $middle} {
      set spine_x0 [expr {max($spine_x0, [$box xMax])}]
      lappend strips(west) [list [$box yMin] [$box yMax]]
    } else {
      set spine_x1 [expr {min($spine_x1, [$box xMin])}]
      lappend strips(east) [list [$box yMin] [$box yMax]]
    }
  }
  foreach side {west east} {
    set column_top($side) [tcl::mathfunc::max {*}[lmap strip $strips($side) {lindex $strip 1}]]
    set region_channels($side) {}
    set strips($side) [lsort -integer -index 0 $strips($side)]
    for {set index 1} {$index < [llength $strips($side)]} {incr index} {
      set below [lindex $strips($side) [expr {$index - 1}] 1]
      set above [lindex $strips($side) $index 0]
      if {$above - $below > 50 * $dbu} {
        lappend region_channels($side) [list $below $above]
      }
    }
  }
}

proc region_of {x y} {
  global spine_x0 spine_x1 region_channels column_top
  if {$x >= $spine_x0 && $x <= $spine_x1} {
    return spine
  }
  set side [expr {$x < $spine_x0 ? "west" : "east"}]
  if {$y >= $column_top($side)} {
    return spine
  }
  set best 0
  set best_distance inf
  for {set index 0} {$index < [llength $region_channels($side)]} {incr index} {
    lassign [lindex $region_channels($side) $index] y0 y1
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return ${side}_$best
}

# A point in the spine at the mouth of a channel, level with y where the
# channel allows, depth um in from the spine edge, at which a cell of the
# given width fits.
proc mouth_of {region y width {depth 10}} {
  global spine_x0 spine_x1 region_channels
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [split $region _] side index
  lassign [lindex $region_channels($side) $index] y0 y1
  set y [expr {min(max($y, $y0 + 8 * $dbu), $y1 - 8 * $dbu)}]
  if {$side eq "west"} {
    return [list [expr {round($spine_x0 + $depth * $dbu)}] $y]
  }
  return [list [expr {round($spine_x1 - $depth * $dbu - $width)}] $y]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# STRIP PAIRS
# The two strips of a preamble range face one channel. They are found by
# master and by the bank in their instance names: west_<range> holds the two
# group-sum strips, east_<range> the hop and power strips.
proc strip_pairs {} {
  set pairs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist" && [regexp {gs_a(\d)_r(\d)} $name -> antenna range]} {
      dict lappend pairs west_$range $inst
    } elseif {[string match RM_IHPSG13_1P_256x*_c2_bm_bist $master] && [regexp {(acc|pwr)_r(\d)} $name -> bank range]} {
      dict lappend pairs east_$range $inst
    }
  }
  return $pairs
}

# NEAR LOGIC
# A strip's near logic is every register, tie cell, buffer or inverter wired
# to its signal pins whose pins on strips all belong to the one pair. Such
# cells stand in the channel; everything else is placed in the open area.
proc strip_signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc is_near_master {master} {
  foreach pattern {sg13g2_sdf* sg13g2_df* sg13g2_tie* sg13g2_buf_* sg13g2_inv_*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc near_cells {macros} {
  set cells {}
  foreach macro $macros {
    foreach iterm [strip_signal_iterms $macro] {
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock] && [is_near_master [[$inst getMaster] getName]]} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
  }
  if {![info exists candidates]} {
    return {}
  }
  dict for {name inst} $candidates {
    set own 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set strip [$other getInst]
        if {[[$strip getMaster] isBlock] && $strip ni $macros
            && [[$other getMTerm] getName] ni {A_CLK A_BIST_CLK}} {
          set own 0
        }
      }
    }
    if {$own} {
      lappend owned $inst
    }
  }
  if {![info exists owned]} {
    return {}
  }

  # A cell goes in only if at most one of its nets then leaves the channel,
  # so that moving it never adds to the mouth's traffic. The clock and the
  # resets and the wide nets cross every mouth anyway.
  set inside [dict create]
  foreach inst [concat $macros $owned] {
    dict set inside [$inst getName] 1
  }
  foreach inst $owned {
    set leaving 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCE SE}
          || [llength [$net getITerms]] > 64} {
        continue
      }
      set out [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {![dict exists $inside [[$other getInst] getName]]} {
          set out 1
        }
      }
      incr leaving $out
    }
    if {$leaving <= 1} {
      lappend cells $inst
    }
  }

  # The tie cells of those registers (a register without reset has its own
  # tie on RESET_B) go with them.
  set chosen [dict create]
  foreach inst [concat $macros $cells] {
    dict set chosen [$inst getName] 1
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set tie ""
      set all_inside 1
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {[string match sg13g2_tie* [[$owner getMaster] getName]]} {
          set tie $owner
        } elseif {![dict exists $chosen [$owner getName]]} {
          set all_inside 0
        }
      }
      if {$tie ne "" && $all_inside && ![dict exists $chosen [$tie getName]]} {
        dict set chosen [$tie getName] 1
        lappend cells $tie
      }
    }
  }
  return $cells
}

# Nets that leave a channel through its mouth: signal nets of the strips and
# their near logic with any pin beyond them.
proc mouth_nets {macros cells} {
  set inside [dict create]
  foreach inst [concat $macros $cells] {
    dict set inside [$inst getName] 1
  }
  set nets [dict create]
  foreach inst [concat $macros $cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $nets [$net getName]]} {
        continue
      }
      set leaves [expr {[llength [$net getBTerms]] > 0}]
      foreach other [$net getITerms] {
        if {![dict exists $inside [[$other getInst] getName]]} {
          set leaves 1
          break
        }
      }
      if {$leaves} {
        dict set nets [$net getName] 1
      }
    }
  }
  dict size $nets
}

# Cells that may stand in a channel: its near logic, the registers wired to
# its strips' pins (write data and address), and buffers, inverters, delay
# cells, ties, spares, diodes, decap and fill.
proc channel_allowed {macros} {
  set allowed [dict create]
  foreach inst [near_cells $macros] {
    dict set allowed [$inst getName] 1
  }
  foreach macro $macros {
    foreach iterm [strip_signal_iterms $macro] {
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
          dict set allowed [$inst getName] 1
        }
      }
    }
  }
  return $allowed
}

proc channel_kind {inst} {
  if {[string match spare_* [$inst getName]]} {
    return 1
  }
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_tie* sg13g2_antennanp sg13g2_decap* sg13g2_fill*} {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
