# STRIP CROSSINGS (run record R2, runs P7 and P8)
# Sourced by detail_place.tcl when SPLIT_CROSSINGS is 1.
#
# A net with pins in more than one region is split at the channel mouths:
# the pins of each channel hang on a buffer in the spine at its mouth, and a
# driver in a channel reaches the rest through a buffer at its own mouth. The
# placement estimate then sees the route that the router must take through
# the spine, and repair can buffer it. Clock nets are left to the tree.
set dbu [$block getDbUnitsPerMicron]
set mouth_master [[ord::get_db] findMaster sg13g2_buf_4]
set mouth_width [$mouth_master getWidth]

# The buffers of one mouth are spread over a band 120 um deep and 30 um high,
# since at a single point the legalizer pushed them into the channels, some
# of them beside another channel's strips.
proc mouth_buffer {name region y input_net} {
  global block mouth_master mouth_width mouth_buffers dbu
  set buffer [odb::dbInst_create $block $mouth_master $name]
  set output_net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set depth [expr {10 + ($mouth_buffers % 12) * 10}]
  set y [expr {$y + (($mouth_buffers / 12) % 8 - 4) * 4 * $dbu}]
  $buffer setLocation {*}[mouth_of $region $y $mouth_width $depth]
  $buffer setPlacementStatus PLACED
  incr mouth_buffers
  return $output_net
}

# MACRO INTERFACE CELLS
# A cell wired straight to strip pins that all face one channel is moved into
# that channel beside the pins. The placer, which sees no detour, put some read
# registers behind the next strip.
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} {
      continue
    }
    lassign [pin_centre $pin] pin_x pin_y
    set pin_region [region_of $pin_x $pin_y]
    set target_y [expr {$pin_y < $middle_y ? [$box yMin] - 15 * $dbu : [$box yMax] + 15 * $dbu}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [info exists interface($inst)]} {
        continue
      }
      set interface($inst) [list $pin_region $pin_x $target_y]
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getITermCount] > 64} {
          continue
        }
        foreach far [$other_net getITerms] {
          if {[[[$far getInst] getMaster] isBlock]} {
            lassign [pin_centre $far] far_x far_y
            if {[region_of $far_x $far_y] ne $pin_region} {
              set interface($inst) {}
            }
          }
        }
      }
    }
  }
}
foreach inst [array names interface] {
  if {$interface($inst) eq ""} {
    continue
  }
  lassign $interface($inst) region x y
  lassign [$inst getLocation] inst_x inst_y
  if {[region_of $inst_x $inst_y] ne $region} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "Moved $moved strip interface cells into the channel their pins face"

set split_nets 0
set mouth_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver_region ""
  set driver_y 0
  set groups [dict create]
  set clock 0
  foreach iterm [$net getITerms] {
    lassign [pin_centre $iterm] x y
    if {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
      set clock 1
    }
    if {[$iterm isOutputSignal]} {
      set driver_region [region_of $x $y]
      set driver_y $y
    } else {
      dict lappend groups [region_of $x $y] [list $iterm $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_region $region
      set driver_y [$box yMin]
    } else {
      dict lappend groups $region [list $bterm [$box yMin]]
    }
  }
  if {$clock || $driver_region eq "" || [dict size $groups] == 0} {
    continue
  }
  if {[dict size $groups] == 1 && [dict exists $groups $driver_region]} {
    continue
  }

  # The driver's own region keeps its pins. Everything else is reached
  # through the spine, over a buffer at the driver's mouth if it sits in a
  # channel.
  incr split_nets
  set spine_net $net
  if {$driver_region ne "spine"} {
    set spine_net [mouth_buffer crossing_${split_nets}_out $driver_region $driver_y $net]
  }
  dict for {region pins} $groups {
    if {$region eq $driver_region} {
      continue
    }
    set target $spine_net
    if {$region ne "spine"} {
      set mean 0
      foreach pin $pins {
        set mean [expr {$mean + [lindex $pin 1] / double([llength $pins])}]
      }
      set target [mouth_buffer crossing_${split_nets}_$region $region [expr {round($mean)}] $spine_net]
    }
    foreach pin $pins {
      set term [lindex $pin 0]
      $term disconnect
      $term connect $target
    }
  }
}
puts "Split $split_nets nets across strips with $mouth_buffers mouth buffers"
detailed_placement
