# MACRO DIODES
# An sg13g2_antennanp beside every SRAM input with a signal net, just outside
# the macro's halo, and beside every gate input that an SRAM output drives.
# Each diode names the pin that it guards in the property macro_diode_pin.
# macro_diodes_update brings a database in line with that rule after any
# stage that edits nets: a diode whose pin moved to another net (a buffer put
# in front of it) follows the pin, a diode left farther than the reach from
# its pin goes back beside it, and a pin with none (a new gate on an SRAM
# output) gets one. The diodes placed or moved are legalized with every other
# cell locked. flow/macro_diodes.tcl places them first; the global route
# stage, and the edits of each ECO round, run the update again.

set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_property macro_diode_pin
# um; the halo of 6 um, the row of the diode and the legalizer's moves
set ::macro_diode_reach 40.0

proc macro_diode_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every pin to guard: {kind iterm target_x target_y}, the target being the
# wanted origin of its diode.
proc macro_diode_targets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set w [$master getWidth]
  set h [$master getHeight]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set mbox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set type [[$iterm getMTerm] getIoType]
      if {$type eq "INPUT"} {
        set pbox [$iterm getBBox]
        set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
        set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
        # The pin's edge of the macro, and a point outside its halo there.
        set gaps [list \
          [expr {[$pbox yMin] - [$mbox yMin]}] s \
          [expr {[$mbox yMax] - [$pbox yMax]}] n \
          [expr {[$pbox xMin] - [$mbox xMin]}] w \
          [expr {[$mbox xMax] - [$pbox xMax]}] e]
        switch [lindex [lsort -stride 2 -integer -index 0 $gaps] 1] {
          s { set tx [expr {$px - $w / 2}]; set ty [expr {[$mbox yMin] - $halo - $h}] }
          n { set tx [expr {$px - $w / 2}]; set ty [expr {[$mbox yMax] + $halo}] }
          w { set tx [expr {[$mbox xMin] - $halo - $w}]; set ty [expr {$py - $h / 2}] }
          e { set tx [expr {[$mbox xMax] + $halo}]; set ty [expr {$py - $h / 2}] }
        }
        lappend targets [list input $iterm $tx $ty]
      } elseif {$type eq "OUTPUT"} {
        foreach sink [$net getITerms] {
          set master [[$sink getInst] getMaster]
          if {![$sink isInputSignal] || [$master isBlock] || [$master getName] eq $::macro_diode_master} {
            continue
          }
          set sbox [$sink getBBox]
          lappend targets [list sink $sink \
            [expr {([$sbox xMin] + [$sbox xMax]) / 2 - $w / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2 - $h / 2}]]
        }
      }
    }
  }
  return $targets
}

proc macro_diode_distance {diode iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set a [[$diode findITerm A] getBBox]
  set b [$iterm getBBox]
  expr {(abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) \
       + abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax]))) / 2.0 / $dbu}
}

# The repairs can give a group of diodes a buffer of their own. Once the
# diodes have followed their pins, such a buffer drives nothing: it is
# removed with its net, and so is a buffer or inverter that the removal
# leaves driving nothing in turn. Returns the count removed.
proc macro_diode_sweep {nets} {
  # nets: names of the nets that diodes left
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets] > 0} {
    set net [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || [llength $drivers] != 1} {
      continue
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} $master] || [$inst isDoNotTouch] || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    puts "Macro diodes: [$inst getName] ($master) drives nothing once its diodes followed their pins, removed with [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Returns a dict: targets, created, followed (reconnected to the pin's net),
# moved (placed beside the pin again), kept, unused (diodes whose pin no
# longer needs one; they stay where they are, on their nets), removed
# (buffers left driving nothing).
proc macro_diodes_update {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set diodes [dict create]
  set next 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst $::macro_diode_property]
    if {$property ne "NULL"} {
      dict set diodes [$property getValue] $inst
      if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> index] && $index >= $next} {
        set next [expr {$index + 1}]
      }
    }
  }
  set counts [dict create targets 0 created 0 followed 0 moved 0 kept 0 unused 0 removed 0]
  set placed {}
  set left_nets {}
  set used [dict create]
  foreach target [macro_diode_targets] {
    lassign $target kind iterm tx ty
    dict incr counts targets
    set pin [macro_diode_pin_name $iterm]
    set tx [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $tx))}]
    set ty [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $ty))}]
    if {[dict exists $diodes $pin]} {
      set inst [dict get $diodes $pin]
      dict set used $pin 1
      set a [$inst findITerm A]
      if {[$a getNet] ne [$iterm getNet]} {
        if {[$a getNet] ne "NULL"} {
          lappend left_nets [[$a getNet] getName]
        }
        $a disconnect
        $a connect [$iterm getNet]
        dict incr counts followed
      }
      if {[macro_diode_distance $inst $iterm] > $::macro_diode_reach} {
        $inst setPlacementStatus PLACED
        $inst setLocation $tx $ty
        lappend placed $inst
        dict incr counts moved
      } else {
        dict incr counts kept
      }
    } else {
      set inst [odb::dbInst_create $block $master macro_diode_$next]
      incr next
      odb::dbStringProperty_create $inst $::macro_diode_property $pin
      $inst setLocation $tx $ty
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect [$iterm getNet]
      lappend placed $inst
      dict set used $pin 1
      dict incr counts created
    }
  }
  set unused 0
  foreach pin [dict keys $diodes] {
    if {![dict exists $used $pin]} {
      incr unused
    }
  }
  dict set counts unused $unused
  dict set counts removed [macro_diode_sweep $left_nets]
  if {[llength $placed] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $placed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_connect
  }
  return $counts
}

# The distance of each guarded pin from its diode: {distance diode pin kind},
# farthest first.
proc macro_diode_distances {} {
  set block [ord::get_db_block]
  set diodes [dict create]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst $::macro_diode_property]
    if {$property ne "NULL"} {
      dict set diodes [$property getValue] $inst
    }
  }
  set rows {}
  foreach target [macro_diode_targets] {
    lassign $target kind iterm
    set pin [macro_diode_pin_name $iterm]
    if {![dict exists $diodes $pin]} {
      lappend rows [list Inf - $pin $kind]
      continue
    }
    set inst [dict get $diodes $pin]
    lappend rows [list [macro_diode_distance $inst $iterm] [$inst getName] $pin $kind]
  }
  lsort -real -decreasing -index 0 $rows
}

proc macro_diodes_log {stage counts} {
  puts [format "Macro diodes (%s): %d pins guarded; %d diodes created, %d followed their pin to a new net, %d moved back beside it, %d kept, %d no longer needed; %d buffers left driving nothing removed" \
    $stage [dict get $counts targets] [dict get $counts created] [dict get $counts followed] \
    [dict get $counts moved] [dict get $counts kept] [dict get $counts unused] [dict get $counts removed]]
}
