# Macro diodes: every SRAM input with a signal net has an sg13g2_antennanp on
# the same net whose pin lies within the reach of the SRAM's pin, and every
# gate input that an SRAM output drives has one within the reach of that
# gate's pin (flow/macro_diodes.tcl places them). A later repair that splits
# a net between a pin and its diode shows here as a miss.
# CHECK_DB names the database; MACRO_DIODE_REACH the reach in um (40: the halo of 6 um, the diode row and the legalizer's moves).
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
set reach [expr {[info exists ::env(MACRO_DIODE_REACH)] ? $::env(MACRO_DIODE_REACH) : 40.0}]
read_db $db_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
# The nearest diode on the pin's net, in um (Manhattan), or -1 for none.
proc nearest_diode {iterm} {
  lassign [pin_xy $iterm] x y
  set best -1
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [pin_xy $other] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set checked(input) 0
set checked(sink) 0
set misses {}
set worst 0.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    switch [[$iterm getMTerm] getIoType] {
      INPUT { lappend pins [list input $iterm] }
      OUTPUT {
        foreach sink [$net getITerms] {
          if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]
              && [[[$sink getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend pins [list sink $sink]
          }
        }
      }
    }
    foreach entry $pins {
      lassign $entry kind pin
      incr checked($kind)
      set distance [nearest_diode $pin]
      set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
      if {$distance < 0} {
        lappend misses "$name ($kind) has no diode on its net [[$pin getNet] getName]"
      } elseif {$distance > $reach} {
        lappend misses [format "%s (%s): nearest diode %.1f um away" $name $kind $distance]
      }
      if {$distance > $worst} {
        set worst $distance
      }
    }
  }
}
puts [format "Macro diodes in %s: %d SRAM inputs of %d macros and %d gates that SRAM outputs drive checked, farthest diode %.1f um, reach %.1f um" \
  $db_path $checked(input) $macros $checked(sink) $worst $reach]
foreach miss [lrange $misses 0 29] {
  puts "  $miss"
}
if {$macros == 0 || $checked(input) == 0} {
  puts "FAIL: macro diodes: no SRAM input found in $db_path"
  exit 1
}
if {[llength $misses]} {
  puts "FAIL: macro diodes: [llength $misses] pins without a diode within $reach um, first: [lindex $misses 0]"
  exit 1
}
puts "PASS: macro diodes: every SRAM input and every gate that an SRAM output drives has a diode within $reach um"
