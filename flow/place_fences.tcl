# FENCED PLACEMENT (run record R3, runs p9a to p12)
# Sourced by global_place.tcl when PLACE_FENCES is 1. It labels each cell
# with its unit, fences the timing lanes and the stream ingress to channels,
# places without timing weights and moves strays back to the spine. It cut
# the nets that cross the strips from 3,318 to 1,439, but setup after the
# tree fell to -5.797 ns and the first global route overflowed by 20,419, so
# the flow does not use it by default.
set dbu [$block getDbUnitsPerMicron]
source flow/regions.tcl
find_regions

# UNIT OF EACH CELL
# Flops keep their unit in their names, gates don't. A gate belongs to the
# unit whose registers and macros its output cone reaches. Gates that reach
# more than one unit are shared and stay with the spine.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind($inst) macro
  } elseif {[regexp {^sg13g2_(sdf|df|dl|s?lgcp)} $master_name]} {
    set kind($inst) register
  } elseif {[string match sg13g2_tie* $master_name]} {
    set kind($inst) tie
  } else {
    set kind($inst) gate
  }
  set unit($inst) ""
  if {[regexp {^([^.]+)\.} [$inst getName] -> prefix]} {
    set unit($inst) [string map {\\ {}} $prefix]
  }
}

set clock_pins {CLK A_CLK A_BIST_CLK}
foreach inst [$block getInsts] {
  if {$kind($inst) ni {register macro} || $unit($inst) eq ""} {
    continue
  }
  set owner $unit($inst)
  set stack {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ni $clock_pins} {
      lappend stack $iterm
    }
  }
  while {[llength $stack]} {
    set iterm [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {![$driver isOutputSignal] || $kind($gate) ne "gate" || [info exists reached($gate,$owner)]} {
        continue
      }
      set reached($gate,$owner) 1
      lappend owners($gate) $owner
      foreach input [$gate getITerms] {
        if {![$input isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
          lappend stack $input
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {$kind($inst) ne "gate"} {
    continue
  }
  if {![info exists owners($inst)]} {
    set unit($inst) ""
  } elseif {[llength $owners($inst)] == 1} {
    set unit($inst) [lindex $owners($inst) 0]
  } else {
    set unit($inst) shared
  }
}

# CHANNEL UNITS
# The lanes talk to the rest through about 140 nets each, far fewer than
# their size would suggest, so each fills one channel and its mouth carries
# only its own interface and the strips' traffic. The stream ingress sits in
# the channel where the stream pins are. The peak stage and the report queue
# stay in the spine, since the queue's write data comes straight from the
# peak stage's logic, about 30 gates deep, and placed in two channels that
# path crossed two mouths (-3.1 ns). The two lower east channels keep only
# their strips' interface cells. Every other unit stays in the spine, which keeps unrelated logic
# out of the channels and off their mouths.
set channel_units {
  west_2 u_lane[0]
  west_1 u_stream_ingress
  west_0 u_lane[1]
  east_2 u_lane[2]
  east_1 {}
  east_0 {}
}
foreach {region owner} $channel_units {
  if {$owner ne ""} {
    set region_of_unit($owner) $region
  }
}

# A register wired to strip pins goes with the channel that those pins face,
# whatever its unit, and so does a gate that feeds only its strip. A gate that
# also feeds other logic, such as the accumulator's forwarding path, stays
# with that logic. Nets of more than 64 pins are broadcasts and are left out.
foreach macro [$block getInsts] {
  if {$kind($macro) ne "macro"} {
    continue
  }
  set macro_unit $unit($macro)
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
      continue
    }
    lassign [pin_centre $pin] x y
    set pin_region [region_of $x $y]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$kind($inst) ni {register gate} || ($kind($inst) eq "gate" && $unit($inst) ne $macro_unit)} {
        continue
      }
      if {[info exists strip_region($inst)] && $strip_region($inst) ne $pin_region} {
        set strip_region($inst) spine
      } else {
        set strip_region($inst) $pin_region
      }
    }
  }
}

# FENCES
# Each channel unit, with the cells at its channel's strip pins, is fenced
# to its channel. The rest of the design sees the fences as full and fills
# the spine. With no fence over the middle west channel the placer filled it
# with spine logic, and with fences over the whole core it diverged
# (GPL-0307). The fences hold only during global placement, so that the
# buffers of later stages, which join no group, may sit anywhere.
set core [$block getCoreArea]
foreach {region owner} $channel_units {
  lassign [split $region _] side index
  set x0 [expr {$side eq "west" ? [$core xMin] : $spine_x1}]
  set x1 [expr {$side eq "west" ? $spine_x0 : [$core xMax]}]
  lassign [lindex $region_channels($side) $index] y0 y1
  set fence [odb::dbRegion_create $block fence_$region]
  odb::dbBox_create $fence $x0 $y0 $x1 $y1
  set group($region) [odb::dbGroup_create $fence fence_$region]
  set fenced_area($region) 0
}

foreach inst [$block getInsts] {
  if {$kind($inst) ni {register gate}} {
    continue
  }
  if {[info exists strip_region($inst)]} {
    set region $strip_region($inst)
  } elseif {[info exists region_of_unit($unit($inst))]} {
    set region $region_of_unit($unit($inst))
  } else {
    continue
  }
  if {![info exists group($region)]} {
    continue
  }
  $group($region) addInst $inst
  set master [$inst getMaster]
  set fenced_area($region) [expr {$fenced_area($region) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Every flop without a reset has its own tie cell on RESET_B, about 11,000
# of them. Each goes with the cell that it feeds.
foreach inst [$block getInsts] {
  if {$kind($inst) ne "tie"} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load_group [[$iterm getInst] getGroup]
      if {$load_group ne "NULL"} {
        $load_group addInst $inst
        break
      }
    }
  }
}

foreach region [lsort [array names group]] {
  set box [lindex [[$group($region) getRegion] getBoundaries] 0]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
  puts [format "Fence %-8s %6d cells, %8.0f um2 of %8.0f um2 (%.0f%%)" $region \
    [llength [$group($region) getInsts]] $fenced_area($region) $area [expr {100 * $fenced_area($region) / $area}]]
}

# GLOBAL PLACEMENT
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -routability_driven -density $::env(PLACE_DENSITY)

# STRAYS
# Cells outside the fences see them only as dense, not as closed, and some
# of the accumulator logic was drawn into the east channels after the read
# registers there (a loop path crossed the mouths six times, -5.2 ns). Every
# such cell goes back to the spine at its channel's mouth, spread over a band
# 120 um deep, and legalization takes it from there.
set strays 0
foreach inst [$block getInsts] {
  if {$kind($inst) ni {register gate tie} || [$inst getGroup] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set region [region_of $x $y]
  if {$region eq "spine"} {
    continue
  }
  set depth [expr {10 + ($strays % 12) * 10}]
  $inst setLocation {*}[mouth_of $region $y [[$inst getMaster] getWidth] $depth]
  incr strays
}
puts "Moved $strays cells from the channels back to the spine"

foreach region [$block getRegions] {
  foreach member [$region getGroups] {
    odb::dbGroup_destroy $member
  }
  odb::dbRegion_destroy $region
}
