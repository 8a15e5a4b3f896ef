source flow/load.tcl
load_stage synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP
eliminate_dead_logic
foreach {cell port} [list {*}$::env(TIELO_CELL_AND_PORT) {*}$::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# MACRO QUERY
source flow/regions.tcl
set pairs [strip_pairs]
foreach side {west east} {
  for {set range 0} {$range < 3} {incr range} {
    if {![dict exists $pairs ${side}_$range] || [llength [dict get $pairs ${side}_$range]] != 2} {
      error "strip pair ${side}_$range not found"
    }
  }
}
foreach inst [concat {*}[dict values $pairs]] {
  set master [[$inst getMaster] getName]
  regexp {(gs_a\d|acc|pwr)_r(\d)} [$inst getName] -> bank range
  set strip($bank,$range) $inst
}

# OUTLINE
# The core holds the macros and the cell area that the routed design will have,
# at the planned utilization and aspect ratio. That cell area is the
# synthesized area times the growth from scan, tree, hold and repair, unless
# PLANNED_CELL_AREA fixes it, as the plan did and as RTL freeze will.
set macro_area 0.0
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set synth_area [expr {$synth_area + $area}]
  }
}
if {$::env(PLANNED_CELL_AREA) ne ""} {
  set cell_area $::env(PLANNED_CELL_AREA)
} else {
  set cell_area [expr {$synth_area * $::env(SYNTH_GROWTH)}]
}
set core_area [expr {($macro_area + $cell_area) / $::env(CORE_UTILIZATION)}]

set row_height 3.78
set site_width 0.48
set core_height [expr {round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $::env(CORE_ASPECT_RATIO) / $site_width) * $site_width}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Macros %.0f um2, synthesized cells %.0f um2 (x %.2f = %.0f), planned cells %.0f um2" \
  $macro_area $synth_area $::env(SYNTH_GROWTH) [expr {$synth_area * $::env(SYNTH_GROWTH)}] $cell_area]
puts [format "Core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Metal1 to Metal5 follow the cell grid, 0.48 um across and 0.42 um up, where
# the platform's own tracks miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# CHANNEL HEIGHTS
# A net leaves a channel only on the horizontal layers within the channel's
# own height (Metal3 and Metal5), because no vertical layer crosses a strip.
# Each channel is as high as its mouth nets need at CHANNEL_TRACK_USAGE of
# those tracks, plus the keep-out on both pin edges.
set tracks_per_um [expr {2 / 0.42}]
set halo $::env(MACRO_HALO)
foreach pair [lsort [dict keys $pairs]] {
  set macros [dict get $pairs $pair]
  set nets [mouth_nets $macros [near_cells $macros]]
  set height [expr {$nets / ($::env(CHANNEL_TRACK_USAGE) * $tracks_per_um) + 2 * $halo}]
  set channel($pair) [expr {ceil($height / $row_height) * $row_height}]
  puts [format "Channel %s: %d mouth nets, %.2f um" $pair $nets $channel($pair)]
}

# MACRO PLACEMENT
# Each preamble range is a pair of strips facing one channel: the upper strip
# in R0 with its pins down, the lower one in MX with its pins up. Pairs stand
# back to back from the south core edge, range 2 lowest. The power strips
# stand against the east core edge, so the pocket beside each opens onto the
# spine.
set macro_height [expr {double([[$strip(gs_a0,0) getMaster] getHeight]) / $dbu}]
proc strip_width {inst} {
  expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc on_row {y} {
  global margin_y row_height
  expr {$margin_y + ceil(($y - $margin_y) / $row_height - 1e-6) * $row_height}
}
proc on_site {x} {
  global site_width
  expr {floor($x / $site_width + 1e-6) * $site_width}
}
set core_x1 [expr {$margin_x + $core_width}]
set x(gs_a0) $margin_x
set x(gs_a1) $margin_x
set x(acc) [on_site [expr {$core_x1 - [strip_width $strip(acc,0)]}]]
set x(pwr) [on_site [expr {$core_x1 - [strip_width $strip(pwr,0)]}]]
foreach {side upper lower} {west gs_a0 gs_a1 east acc pwr} {
  set y $margin_y
  foreach range {2 1 0} {
    set lower_y [on_row $y]
    set upper_y [on_row [expr {$lower_y + $macro_height + $channel(${side}_$range)}]]
    place_macro -macro_name [$strip($lower,$range) getName] -location [list $x($lower) $lower_y] -orientation MX -exact
    place_macro -macro_name [$strip($upper,$range) getName] -location [list $x($upper) $upper_y] -orientation R0 -exact
    set y [expr {$upper_y + $macro_height}]
  }
  set column_top($side) $y
}
set band_y0 [expr {max($column_top(west), $column_top(east))}]
puts [format "Columns %.2f um (west) and %.2f um (east) high, band %.2f um, spine %.2f um wide" \
  [expr {$column_top(west) - $margin_y}] [expr {$column_top(east) - $margin_y}] \
  [expr {$margin_y + $core_height - $band_y0}] [expr {$x(acc) - $margin_x - [strip_width $strip(gs_a0,0)]}]]

# KEEP-OUTS
# Rows are cut a narrow halo around every strip. It keeps cells off the pin
# edge for access, and leaves the channel to the read registers and hold buffers.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# PINS
# Each edge's pins are spread evenly over one span, in the order given.
proc place_edge_pins {edge layer names from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / $dbu}] [expr {round($along / 0.42) * 0.42}]] }
      east  { set location [list [expr {[$die xMax] / $dbu}] [expr {round($along / 0.42) * 0.42}]] }
      north { set location [list [expr {round($along / 0.48) * 0.48}] [expr {[$die yMax] / $dbu}]] }
    }
    if {$edge eq "north"} {
      set size {0.3 1.0}
    } else {
      set size {1.0 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name width {descending 1}} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  if {$descending} {
    return [lreverse $bits]
  }
  return $bits
}

proc box_um {inst side} {
  set box [$inst getBBox]
  expr {double([$box $side]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Every port lies on the band: the stream at its west end, the reports at its
# east end, and clocks, resets, the ring and test on the north edge over the
# spine.
set core_y1 [expr {$margin_y + $core_height}]
set stream_pins [list s_axis_tvalid s_axis_tready {*}[bus s_axis_tuser 16] {*}[bus s_axis_tdata 32]]
place_edge_pins west Metal3 [lreverse $stream_pins] [expr {$column_top(west) + $halo}] [expr {$core_y1 - $halo}]

set report_pins [list rpt_valid rpt_ready {*}[bus rpt_data 64]]
place_edge_pins east Metal3 [lreverse $report_pins] [expr {$column_top(east) + $halo}] [expr {$core_y1 - $halo}]

set north_pins [list ring_rx_frame {*}[bus ring_rx_data 8] ring_tx_frame {*}[bus ring_tx_data 8] \
  ring_rst_n ring_clk clk rst_n test_mode scan_en {*}[bus scan_in 9 0] {*}[bus scan_out 9 0]]
place_edge_pins north Metal2 $north_pins \
  [expr {[box_um $strip(gs_a0,0) xMax] + $halo}] [expr {[box_um $strip(acc,0) xMin] - $halo}]

write_db $::env(FLOW_DIR)/floorplan.odb
