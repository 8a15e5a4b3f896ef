source flow/load.tcl
set ::clock_tree_built 1
load_stage cts.odb
# MACRO DIODES
# The SRAMs' abstracts carry no wire or gate of their own to the antenna
# checker, so a net across a macro's edge can break the kit's antenna rule in
# the GDS, where the macro's own metal and gates count, while check_antennas
# passes. Before global routing, every SRAM input with a signal net gets an
# sg13g2_antennanp beside its pin, just outside the macro's halo, and every
# gate that an SRAM output drives gets one beside its input. The diodes are
# placed at those points and legalized with every other cell locked; the
# routers then join each diode to its net close to the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_w [$master getWidth]
set diode_h [$master getHeight]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# TARGETS
# Each entry: pin name, kind, the pin's centre, and the wanted origin of the
# diode.
set targets {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set mbox [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set type [[$iterm getMTerm] getIoType]
    if {$type eq "INPUT"} {
      lassign [centre [$iterm getBBox]] px py
      set pbox [$iterm getBBox]
      # The pin's edge of the macro, and a point outside its halo there.
      set gaps [list \
        [expr {[$pbox yMin] - [$mbox yMin]}] s \
        [expr {[$mbox yMax] - [$pbox yMax]}] n \
        [expr {[$pbox xMin] - [$mbox xMin]}] w \
        [expr {[$mbox xMax] - [$pbox xMax]}] e]
      set edge [lindex [lsort -stride 2 -integer -index 0 $gaps] 1]
      switch $edge {
        s { set tx [expr {$px - $diode_w / 2}]; set ty [expr {[$mbox yMin] - $halo - $diode_h}] }
        n { set tx [expr {$px - $diode_w / 2}]; set ty [expr {[$mbox yMax] + $halo}] }
        w { set tx [expr {[$mbox xMin] - $halo - $diode_w}]; set ty [expr {$py - $diode_h / 2}] }
        e { set tx [expr {[$mbox xMax] + $halo}]; set ty [expr {$py - $diode_h / 2}] }
      }
      lappend targets [list [$inst getName]/[[$iterm getMTerm] getName] input $net $px $py $tx $ty]
    } elseif {$type eq "OUTPUT"} {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || [[[$sink getInst] getMaster] isBlock]} {
          continue
        }
        lassign [centre [$sink getBBox]] px py
        lappend targets [list [[$sink getInst] getName]/[[$sink getMTerm] getName] sink $net $px $py \
          [expr {$px - $diode_w / 2}] [expr {$py - $diode_h / 2}]]
      }
    }
  }
}

# PLACEMENT
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set core [$block getCoreArea]
set diodes {}
set index 0
foreach target $targets {
  lassign $target pin kind net px py tx ty
  set tx [expr {max([$core xMin], min([$core xMax] - $diode_w, $tx))}]
  set ty [expr {max([$core yMin], min([$core yMax] - $diode_h, $ty))}]
  set inst [odb::dbInst_create $block $master macro_diode_$index]
  $inst setLocation $tx $ty
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  lappend diodes [list $inst $pin $kind $px $py]
  incr index
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# TIMING REPAIR
# Each diode adds its pin and a branch of wire to its net. On the BIST
# data and mask nets, which reach every strip, that is some 768 loads, and
# the placement buffers that drive them lose up to half a nanosecond at the
# slow corner. They are sized again as after the tree, by sizing alone.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering
detailed_placement
check_placement -verbose

# REPORT
# The distance from each diode's pin to the pin that it guards.
set far_limit 25.0
set rows {}
set kinds(input) 0
set kinds(sink) 0
set sum 0.0
foreach entry $diodes {
  lassign $entry inst pin kind px py
  lassign [centre [[$inst findITerm A] getBBox]] dx dy
  set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double($dbu)}]
  lappend rows [list $distance [$inst getName] $pin $kind]
  incr kinds($kind)
  set sum [expr {$sum + $distance}]
}
set rows [lsort -real -decreasing -index 0 $rows]
set far 0
foreach row $rows {
  if {[lindex $row 0] > $far_limit} {
    incr far
  }
}
set report [open $reports/macro_diodes.rpt w]
puts $report [format "%d diodes: %d beside SRAM inputs of %d macros, %d beside gates that SRAM outputs drive" \
  [llength $diodes] $kinds(input) $macros $kinds(sink)]
puts $report [format "distance from the guarded pin (Manhattan, pin centres): mean %.1f um, largest %.1f um, %d over %.0f um" \
  [expr {[llength $rows] ? $sum / [llength $rows] : 0}] [expr {[llength $rows] ? [lindex $rows 0 0] : 0}] $far $far_limit]
puts $report "farthest 20:"
foreach row [lrange $rows 0 19] {
  puts $report [format "  %7.1f um  %s  %s (%s)" {*}$row]
}
close $report
puts [exec cat $reports/macro_diodes.rpt]
if {[llength $diodes] == 0 || $kinds(input) == 0} {
  error "macro_diodes: no SRAM input found"
}

estimate_parasitics -placement
set report [open $reports/macro_diodes_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, hold TNS %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report

write_db $::env(FLOW_DIR)/macro_diodes.odb
