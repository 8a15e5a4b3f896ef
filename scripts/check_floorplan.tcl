if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::env(FLOW_DIR)/detail_place.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# UTILIZATION
# Cells without fill and decap, plus macros, over the core.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
lassign $::env(UTILIZATION_WINDOW) lowest highest
puts [format "Utilization %.1f%%, window %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
if {$utilization < $lowest || $utilization > $highest} {
  fail [format "utilization %.1f%% is outside the window" [expr {100 * $utilization}]]
}

# MACROS
# R0 or MX, on the manufacturing grid and the site grid, inside the core, and
# with no row and no cell in the keep-out around them.
if {[llength $macros] != 12} {
  fail "[llength $macros] macros placed, 12 expected"
}
set grid [expr {round([[$block getTech] getManufacturingGrid])}]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is oriented [$inst getOrient]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name reaches outside the core"
  }
  if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach row_box [lmap row [$block getRows] {$row getBBox}] {
    if {[$row_box xMin] < [$keep_out xMax] && [$row_box xMax] > [$keep_out xMin] &&
        [$row_box yMin] < [$keep_out yMax] && [$row_box yMax] > [$keep_out yMin]} {
      fail "a row at ([um [$row_box xMin]], [um [$row_box yMin]]) enters the keep-out of $name"
      break
    }
  }
  set keep_outs($name) $keep_out
}
# Cells are judged only once they stand on rows. After global placement alone
# the rows already keep legalization out of the keep-outs.
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_origins [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
if {!$legal} {
  puts "Cells are not legalized yet, so only the rows are held to the keep-outs"
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach name [array names keep_outs] {
    set keep_out $keep_outs($name)
    if {[$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin] &&
        [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin]} {
      fail "[$inst getName] stands in the keep-out of $name"
    }
  }
}

# Registers that reach a strip pin through buffers or inverters that repair
# put in (the read and write enables) count as the strips' registers too.
proc buffered_registers {macros} {
  set found [dict create]
  foreach macro $macros {
    foreach iterm [strip_signal_iterms $macro] {
      set nets [list [$iterm getNet]]
      for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
          foreach other [$net getITerms] {
            set inst [$other getInst]
            set master [[$inst getMaster] getName]
            if {![$other isOutputSignal]} {
              continue
            }
            if {[string match sg13g2_*df* $master]} {
              dict set found [$inst getName] 1
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
              lappend next [[$inst findITerm A] getNet]
            }
          }
        }
        set nets $next
      }
    }
  }
  return $found
}

# STRIP COLUMNS
# Each pair faces its channel (upper strip R0, lower MX), the columns stand
# on the south core edge, and the power strips against the east one.
source flow/regions.tcl
find_regions
set row_um [expr {double($row_height) / $dbu}]
set tracks_per_um [expr {2 / 0.42}]
set pairs [strip_pairs]
if {[dict size $pairs] != 6} {
  fail "[dict size $pairs] strip pairs found, 6 expected"
}
foreach side {west east} {
  set lowest [$core yMax]
  dict for {pair macros} $pairs {
    if {[string match ${side}_* $pair]} {
      foreach inst $macros {
        set lowest [expr {min($lowest, [[$inst getBBox] yMin])}]
      }
    }
  }
  if {$lowest != [$core yMin]} {
    fail "the $side column starts [um [expr {$lowest - [$core yMin]}]] um above the south core edge"
  }
}
dict for {pair macros} $pairs {
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros] lower upper
  if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
    fail "pair $pair is [$lower getOrient] under [$upper getOrient], MX under R0 planned"
  }
  foreach inst $macros {
    if {[string match *pwr* [$inst getName]] && [$core xMax] - [[$inst getBBox] xMax] >= $site_width} {
      fail "[$inst getName] stands [um [expr {[$core xMax] - [[$inst getBBox] xMax]}]] um off the east core edge"
    }
  }

  # A channel may carry its mouth nets on ten points more of its horizontal
  # tracks than the floorplan's share, for the cells that repair adds.
  set usage_limit [expr {$::env(CHANNEL_TRACK_USAGE) + 0.10}]
  set y0 [expr {[[$lower getBBox] yMax] + $halo}]
  set y1 [expr {[[$upper getBBox] yMin] - $halo}]
  set x0 [expr {min([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
  set x1 [expr {max([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
  set near [near_cells $macros]
  set nets [mouth_nets $macros $near]
  set usage [expr {$nets / ($tracks_per_um * double($y1 - $y0) / $dbu)}]
  puts [format "Channel %s: %.2f um between keep-outs, %d mouth nets, %.0f%% of its horizontal tracks" \
    $pair [um [expr {$y1 - $y0}]] $nets [expr {100 * $usage}]]
  if {$usage > $usage_limit} {
    fail [format "channel %s carries %d mouth nets on %.0f%% of its tracks" $pair $nets [expr {100 * $usage}]]
  }

  # A channel holds only its strips' near logic and registers, buffers and
  # inverters (tree, repair and hold), delay cells, ties, spares, diodes,
  # decap and fill.
  set allowed [dict merge [channel_allowed $macros] [buffered_registers $macros]]
  set strays 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [dict exists $allowed [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1 || [channel_kind $inst]} {
      continue
    }
    incr strays
    if {$strays <= 5} {
      fail "[$inst getName] ([[$inst getMaster] getName]) stands in channel $pair and is not its strips' near logic"
    }
  }
  if {$strays > 5} {
    fail "[expr {$strays - 5}] more cells stand in channel $pair"
  }
}

# PIN SIDES
# Every signal port matches exactly one side's patterns and sits on that side.
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
    }
  }
  return none
}

set layers [lmap layer [[$block getTech] getLayers] {$layer getName}]
set top_signal [lsearch $layers Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set planned {}
  foreach side {west east north} {
    set variable IO_[string toupper $side]_PINS
    foreach pattern $::env($variable) {
      if {[string match $pattern $name]} {
        lappend planned $side
        break
      }
    }
  }
  set actual [side_of $bterm]
  if {[llength $planned] != 1} {
    fail "$name is planned on [expr {[llength $planned] ? [join $planned { and }] : {no side}}]"
  } elseif {$actual ne $planned} {
    fail "$name is on the $actual edge, planned $planned"
  } elseif {$actual in {west east}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] < $column_top($actual)} {
      fail "$name on the $actual edge faces a strip, [um [expr {$column_top($actual) - [$box yMin]}]] um under the band"
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[lsearch $layers [[$box getTechLayer] getName]] > $top_signal} {
        fail "$name has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5.
set lowest_layer [lsearch $layers $::env(MIN_ROUTING_LAYER)]
set highest_layer [lsearch $layers $::env(MAX_ROUTING_LAYER)]
if {$lowest_layer < [lsearch $layers Metal1] || $highest_layer != $top_signal || $lowest_layer > $highest_layer} {
  fail "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), Metal1 to Metal5 planned"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {[lsearch $layers [[$shape getTechLayer] getName]] > $top_signal} {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its scan_in through buffers to the next SCD pin,
# flop by flop, until it reaches its scan_out. Every scan flop must lie on
# exactly one chain, and every flop of a chain on the chain's clock.
proc buffer_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm A]
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[buffer_input $inst] ne "" && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend waiting [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    } elseif {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[buffer_input $driver] ne ""} {
      set net [[buffer_input $driver] getNet]
    } else {
      return none
    }
  }
  if {$net eq "NULL"} {
    return none
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set chain_clocks {}
foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
  lappend chain_clocks {*}[lrepeat $count $clock]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "scan_in\[$chain\] does not exist"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $chain forks or breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[info exists on_chain($inst)]} {
      fail "[$inst getName] lies on chains $on_chain($inst) and $chain"
      break
    }
    set on_chain($inst) $chain
    if {[clock_port $inst] ne $clock} {
      fail "[$inst getName] on chain $chain is clocked by [clock_port $inst], not $clock"
    }
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  puts "Chain $chain on $clock: $length flops"
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "[expr {$scan_flops - $stitched}] of $scan_flops scan flops lie on no chain"
}
if {[$block findBTerm "scan_in\[[llength $chain_clocks]\]"] ne "NULL"} {
  fail "more scan inputs than the [llength $chain_clocks] chains planned"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
