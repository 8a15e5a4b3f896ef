# Nets through each channel mouth per routing layer, from the route guides
# of a global-routed database.
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::env(FLOW_DIR)/global_route.odb
}
source flow/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set track_pitch 0.42

set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided == 0} {
  puts "FAIL: the database has no route guides"
  exit 1
}

# MOUTHS
# A west channel's mouth is the strips' east edge, an east channel's the hop
# strip's west edge.
set mouths {}
dict for {pair macros} [strip_pairs] {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] lower upper
  set y0 [[$lower getBBox] yMax]
  set y1 [[$upper getBBox] yMin]
  if {[string match west_* $pair]} {
    set x [[$upper getBBox] xMax]
  } else {
    set x [[$upper getBBox] xMin]
  }
  lappend mouths [list $pair $x $y0 $y1]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    foreach mouth $mouths {
      lassign $mouth pair x y0 y1
      if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set crossing($pair,$layer,[$net getName]) 1
      }
    }
  }
}
foreach key [array names crossing] {
  lassign [split $key ,] pair layer
  incr count($pair,$layer)
}

puts [format "%-8s %8s %6s %8s %8s %8s %8s %8s" channel height_um tracks Metal2 Metal3 Metal4 Metal5 M3+M5]
foreach mouth [lsort -index 0 $mouths] {
  lassign $mouth pair x y0 y1
  set height [expr {double($y1 - $y0) / $dbu}]
  set tracks [expr {int($height / $track_pitch)}]
  set line [format "%-8s %8.2f %6d" $pair $height $tracks]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set nets [expr {[info exists count($pair,$layer)] ? $count($pair,$layer) : 0}]
    append line [format " %8d" $nets]
  }
  set horizontal 0
  foreach layer {Metal3 Metal5} {
    incr horizontal [expr {[info exists count($pair,$layer)] ? $count($pair,$layer) : 0}]
  }
  append line [format " %7.0f%%" [expr {100.0 * $horizontal / (2 * $tracks)}]]
  puts $line
}
