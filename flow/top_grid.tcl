# TOPMETAL2 STRAPS AT THEIR FINAL WIDTH
# Sourced by the fill stage (flow/fill.tcl) on the routed database.
#
# The power grid stage (flow/pdn.tcl) draws the TopMetal2 straps 2.2 um wide.
# Each one then meets a TopMetal1 strap in a 2.2 by 2.2 um square that holds
# a single TopVia2 cut, and the current of each tap spreads along one narrow
# strap. In the three BIST passes that left the supply drop over its limit
# (run record R16). Here the grid is drawn again from the power grid stage's
# own definition, read from flow/pdn.tcl, with only the TopMetal2 width
# changed, and the tap pins are drawn again over the wider straps.
#
# TopMetal2 carries no signal and lies above the top routing layer, and
# TopVia2 lands only on the TopMetal1 straps, so no route, cell or parasitic
# changes. The script checks this: every supply shape below TopMetal1 must
# come back exactly as it was, and each TopMetal1 strap in its place at its
# old length or longer, or the stage stops.

set top_grid_width 8.0

# A failed check prints a FAIL line and ends the run.
proc top_grid_fail {message} {
  puts "FAIL: top_grid: $message"
  exit 1
}

proc top_grid_shapes {block} {
  set shapes {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
            set top [[$via getTopLayer] getName]
            set bottom [[$via getBottomLayer] getName]
          } else {
            set top [[$via getTopLayer] getName]
            set bottom [[$via getBottomLayer] getName]
          }
          set key [list $name via $bottom $top [$via getName]]
        } else {
          set top [[$box getTechLayer] getName]
          set key [list $name wire $top [$box getWireShapeType]]
        }
        lappend shapes [list {*}$key [$box xMin] [$box yMin] [$box xMax] [$box yMax] $top]
      }
    }
  }
  return $shapes
}

proc top_grid_below {shapes} {
  set kept {}
  foreach shape $shapes {
    if {[lindex $shape end] ne "TopMetal2" && [lrange $shape 1 2] ne {wire TopMetal1}} {
      lappend kept [lrange $shape 0 end-1]
    }
  }
  return [lsort $kept]
}

# TopMetal1 straps end at the last TopMetal2 strap that they meet, so a wider
# TopMetal2 strap may lengthen them. Each must keep its net and x extent and
# contain its old extent.
proc top_grid_check_tm1 {before after} {
  foreach {list name} [list $before old $after new] {
    set $name {}
    foreach shape $list {
      if {[lrange $shape 1 2] eq {wire TopMetal1}} {
        lassign $shape net - - - x0 y0 x1 y1
        dict lappend $name [list $net $x0 $x1] [list $y0 $y1]
      }
    }
  }
  if {[lsort [dict keys $old]] ne [lsort [dict keys $new]]} {
    top_grid_fail "the TopMetal1 straps changed in number or place"
  }
  set longer 0
  dict for {key spans} $old {
    set news [lsort [dict get $new $key]]
    set spans [lsort $spans]
    if {[llength $news] != [llength $spans]} {
      top_grid_fail "the TopMetal1 strap $key changed in number"
    }
    foreach span $spans other $news {
      if {[lindex $other 0] > [lindex $span 0] || [lindex $other 1] < [lindex $span 1]} {
        top_grid_fail "the TopMetal1 strap $key lost length"
      }
      if {$other ne $span} { incr longer }
    }
  }
  return $longer
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal2]

# The power grid stage's definition, from set_voltage_domain to pdngen.
set source [open flow/pdn.tcl]
set text [read $source]
close $source
if {![regexp {\n(set_voltage_domain [^\n]*\n.*?\npdngen)\n} $text -> definition]} {
  top_grid_fail "no grid definition found in flow/pdn.tcl"
}
set pattern {add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 }
if {[regsub -all -- $pattern $definition \
       "add_pdn_stripe -grid core -layer TopMetal2 -width $top_grid_width " definition] != 1} {
  top_grid_fail "the TopMetal2 strap of flow/pdn.tcl is not found once"
}

# The taps: for each supply pin box on TopMetal2, its x extent.
set taps {}
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top_layer} {
          lappend taps [list $name [$bterm getName] [$box xMin] [$box xMax] \
                          [expr {([$box yMin] + [$box yMax]) / 2}]]
          set port_types([$bterm getName]) [list [$bterm getIoType] [$bterm getSigType]]
        }
      }
    }
  }
}
if {[llength $taps] != 10} {
  top_grid_fail "[llength $taps] supply pins on TopMetal2, not five for each rail"
}

set before [top_grid_shapes $block]
pdngen -ripup
pdngen -reset
eval $definition
set after [top_grid_shapes $block]

set old [top_grid_below $before]
set new [top_grid_below $after]
if {$old ne $new} {
  set lost 0
  set added 0
  foreach shape $old { if {[lsearch -exact -sorted $new $shape] < 0} { incr lost } }
  foreach shape $new { if {[lsearch -exact -sorted $old $shape] < 0} { incr added } }
  set shown 0
  foreach shape $old {
    if {[lsearch -exact -sorted $new $shape] < 0 && [incr shown] <= 10} { puts "top_grid: lost $shape" }
  }
  foreach shape $new {
    if {[lsearch -exact -sorted $old $shape] < 0 && [incr shown] <= 20} { puts "top_grid: added $shape" }
  }
  top_grid_fail "the supply shapes below TopMetal1 changed ($lost lost, $added added)"
}
set longer [top_grid_check_tm1 $before $after]

# The tap pins again, each over the full width of the strap under its centre.
foreach tap $taps {
  lassign $tap name port x0 x1 y
  set strap ""
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDX] > [$box getDY]
          && [$box yMin] <= $y && $y <= [$box yMax] && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
        set strap $box
      }
    }
  }
  if {$strap eq ""} {
    top_grid_fail "no $name strap under the tap at x [expr {$x0 / 1000.0}] um"
  }
  lappend pins($port) [list $name $x0 [$strap yMin] $x1 [$strap yMax]]
}
# pdngen -ripup takes the supply ports away with the grid; they are made again
# as the power grid stage makes them.
foreach port [array names pins] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet [lindex $pins($port) 0 0]] $port]
    $bterm setIoType [lindex $port_types($port) 0]
    $bterm setSigType [lindex $port_types($port) 1]
    $bterm setSpecial
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach pin $pins($port) {
    lassign $pin name x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
  }
}

set top_cuts 0
foreach shape $after {
  if {[lindex $shape 1] eq "via" && [lindex $shape 3] eq "TopMetal2"} { incr top_cuts }
}
puts "top_grid: TopMetal2 straps $top_grid_width um wide, [llength $taps] tap pins redrawn,\
 [llength $old] supply shapes below TopMetal1 unchanged, $longer TopMetal1 straps\
 lengthened, $top_cuts TopVia2 arrays"
# A database before placement (scripts/check_top_grid.tcl) sets
# top_grid_check_args to -floorplanning, as the power grid stage checks.
if {![info exists top_grid_check_args]} { set top_grid_check_args {} }
check_power_grid -net VDD {*}$top_grid_check_args
check_power_grid -net VSS {*}$top_grid_check_args
