# ECO SIZING ROUND ON EXTRACTED PARASITICS (run record R11)
# A round of flow/backend.mk's ECO rounds that edits the routed database of
# the round before by sizing and useful skew, judged on that database's
# extraction. The resizer's own view of a routed database after a pass is
# optimistic: on E10, after sizing and pin swaps, it read +0.103 ns where the
# same netlist on the extraction read again read -0.019 ns (run record R10).
# Here every repair pass is followed by the extraction read again, and the
# passes go on until the extraction's view has the goal.
# The load, extraction, snapshot, legalization and put-back sections are
# those of flow/eco.tcl, copied (folding them into one file changes
# flow/eco.tcl and so reruns every ECO round).
source flow/load.tcl
set ::clock_tree_built 1
load_stage detail_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_DIR)/reports
set_propagated_clock [all_clocks]

# ROUTED PARASITICS
source flow/parasitics.tcl
exec env EXTRACT_ODB=detail_route.odb EXTRACT_NAME=detail_route \
  openroad -no_init -exit -log $::env(FLOW_DIR)/logs/eco_extract.log flow/extract.tcl >@ stdout 2>@ stderr
rename_instance_nets
read_routed_spef detail_route

# SCAN INPUT HOLD
# The flow's constraints keep func's false hold path on the scan inputs. In
# shift mode they have a hold check against the mean clock arrival (the shift
# constraints), which is put back here so that hold repair sees it.
source /opt/signoff/sdc.tcl
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
foreach {clock ports} [list clk $core_scan_inputs ring_clk [get_ports {scan_in[8]}]] {
  set arrival [at_mean_arrival $clock]
  set_input_delay {*}$arrival -max 0.0 $ports
  set_input_delay {*}$arrival -min 0.0 $ports
}
report_checks -path_delay min -from [get_ports {scan_in[5]}] -format end

report_slack $reports/eco_before_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_drv.rpt

# SNAPSHOT
# Placement and connections before the edits, to find the cells that change
# and the nets whose wires must go. Decap and fill are taken out so that new
# cells find sites, and put back after legalization wherever they still fit.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match sg13g2_decap* [$master getName]]} {
    set box [$inst getBBox]
    lappend fillers [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [string match sg13g2_decap* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set before([$inst getName]) [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
foreach net [$block getNets] {
  set pins([$net getName]) [net_pins $net]
}

# The layers and adjustments are those of the global route stage.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
# The incremental global route starts before the first new cell, so that
# every net the round makes has guides when it ends, and the route's first
# pass routes it with the wires that it takes up round the new cells. In the
# version before, the useful skew cells' clock-pin nets had no guides, were
# routed only in the route's pass for open nets, against the kept wire of
# their leaf net over the clock pin, and that pass went from 4 shorts to 94
# violations in 50 iterations (run record R11).
global_route -start_incremental
est::set_parasitics_src placement
set moved_by_eco {}
proc pin_xy {pin} {
  # The database keeps the brackets of instance names escaped.
  set block [ord::get_db_block]
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
  if {$iterm eq "NULL"} {
    error "ECO: pin [get_full_name $pin] not found in the database"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc buffer_loads {groups cell prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  foreach key [dict keys $groups] {
    set pins [dict get $groups $key]
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [pin_xy $pin] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {$sx / double([llength $pins]) / $dbu}]
    set y [expr {$sy / double([llength $pins]) / $dbu}]
    set net [lindex $key 0]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
      -location [list $x $y] -buffer_name ${prefix}
    puts [format "ECO: %s buffer for %d loads of %s at (%.1f, %.1f)" $cell [llength $pins] [get_full_name $net] $x $y]
    incr inserted
  }
  return $inserted
}
proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# STRIP INPUT SLEW, WITH MARGIN
# The strips' inputs were the slew misses of E10 (five pins, strip inputs
# whose nets a round's route took up after its repair had them just under the
# limit). Each strip input over 0.9 of its limit (the kit's
# Liberty gives the strips' data, address and control inputs 0.5952 ns at
# slow and 0.38 ns at fast) has its driver sized up to the next drive of the
# same cell, in two passes; a driver already at its largest drive gets a
# buffer beside the strip pins instead, as in flow/eco.tcl. slew_max is the
# slow corner's slew here and slew_min the fast corner's.
set slew_margin 0.9
set strip_limit(slow) 0.5952
set strip_limit(fast) 0.38
proc strip_pins_near {} {
  set near {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match *CLK* $name]} {
        continue
      }
      set pin [get_pins "[$inst getName]/$name"]
      if {[get_property $pin slew_max] > $::slew_margin * $::strip_limit(slow)
          || [get_property $pin slew_min] > $::slew_margin * $::strip_limit(fast)} {
        lappend near $pin
      }
    }
  }
  return $near
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set near [strip_pins_near]
  set sized 0
  set seen [dict create]
  set groups [dict create]
  foreach pin $near {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      error "ECO: strip input [get_full_name $pin] has [llength $driver] cell drivers"
    }
    set driver_name [get_full_name [get_cells -of_objects $driver]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $driver_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $driver_name]
    }
    # A driver is judged by the cell it had when the pass began.
    if {![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] [[$inst getMaster] getName]
    }
    set master [dict get $seen [$inst getName]]
    set larger ""
    if {[regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
      foreach size {2 4 8 16} {
        set candidate [[ord::get_db] findMaster ${base}_$size]
        if {$size > $drive && $candidate ne "NULL" && ![dont_use ${base}_$size]} {
          set larger $candidate
          break
        }
      }
    }
    puts [format "ECO: strip input %s at %.3f / %.3f ns (slow / fast), driver %s (%s)" [get_full_name $pin] \
      [get_property $pin slew_max] [get_property $pin slew_min] [$inst getName] $master]
    if {$larger eq ""} {
      if {$pass == 2} {
        dict lappend groups [list $net [get_full_name [get_cells -of_objects $pin]]] $pin
      }
    } elseif {[[$inst getMaster] getName] eq $master} {
      # One step a pass for each driver, however many of its pins are near.
      $inst swapMaster $larger
      incr sized
    }
  }
  puts "ECO: strip input slew pass $pass, [llength $near] pins over the margin, $sized drivers sized up"
}
puts "ECO: [buffer_loads $groups sg13g2_buf_4 eco_stripbuf] strip input buffers inserted"
foreach pin [strip_pins_near] {
  puts [format "ECO: strip input %s still at %.3f / %.3f ns" [get_full_name $pin] [get_property $pin slew_max] [get_property $pin slew_min]]
}

# SETUP ON THE EXTRACTION
# Sizing only: no buffers, no pin swaps, no cloning, so that the extraction
# read again after each pass is exact but for the sized cells' pins. A
# swapped pin no longer matches the extraction's nodes (STA-1651), so its net
# reads without its wire: with swaps, this loop read +0.064 ns and the routed
# round -0.082 ns, where u_pair_product.result_hop[63] lost 0.14 ns of wire
# delay to a swapped input of _218739_ on a 0.30 pF net. Buffers cannot be
# judged here either: with the placement source (the detailed-routing source
# stops the buffering move, RSZ-0074) one pass read +0.122 ns in the
# resizer's view and -0.244 ns on the extraction, which then counts a split
# net's old wire on top of the estimate of its new one (run record R11). The
# passes stop once the extraction's view has the goal, or after two passes in
# a row that gain nothing.
est::set_parasitics_src detailed_routing
proc slow_wns {} {
  expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}
}
set setup_goal 0.08
set idle 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set start [slow_wns]
  repair_timing -setup -setup_margin 0.12 -repair_tns 100 -sequence sizeup \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  set view [slow_wns]
  read_routed_spef detail_route
  set wns [slow_wns]
  puts [format "ECO: sizing pass %d, slow setup WNS %.3f ns in the resizer's view, %.3f ns on the extraction" $pass $view $wns]
  set idle [expr {$wns > $start ? 0 : $idle + 1}]
  if {$wns >= $setup_goal || $idle == 2} {
    break
  }
}

# USEFUL SKEW
# An endpoint that sizing leaves under the goal, such as result_hop[63]
# (_218742_, a nand3_1 with no larger drive in the kit, drives 0.055 pF at
# 0.77 ns slew on its path), gets its clock later: buf_1 cells between its
# leaf net and its clock pin, one at a time, up to three. One buf_1 there
# moved result_hop[63]'s clock 0.099 ns later at slow and took 0.042 ns of
# hold from its scan data pin at fast (a probe of E11). A cell goes in only
# while hold at every data pin of the flop has 0.1 ns (both corners, scan
# data included; a cell takes about 0.045 ns of it), and setup of the paths
# that the flop launches keeps the goal plus 0.12 ns. Hold must keep 0.05 ns
# after the cells, or the stage stops.
set skew_hold_floor 0.05
set skew_cell sg13g2_buf_1
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc flop_clock_pin {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}
proc flop_hold_slack {inst} {
  set worst INF
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[dict exists $::register_clock_pins [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
proc flop_launch_slack {inst} {
  set worst INF
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
# The timer is set back to the extraction before each endpoint is judged and
# after each cell: once a cell goes in, the placement source estimates nets
# far from it too (result_overflow[1] read over the goal there and -0.011 ns
# on the extraction). The endpoints are listed again on the extraction, up to
# three times.
est::set_parasitics_src placement
set skewed 0
for {set round 1} {$round <= 3} {incr round} {
  read_routed_spef detail_route
  set cells_before $skewed
  foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_goal -sort_by_slack] {
    set pin [$path_end pin]
    set inst [get_cells -quiet -of_objects $pin]
    set clock_pin [expr {$inst eq "" ? {} : [flop_clock_pin $inst]}]
    if {[llength $clock_pin] != 1} {
      puts "ECO: useful skew skips [get_full_name $pin], not a register data pin"
      continue
    }
    for {set step 1} {$step <= 3} {incr step} {
      read_routed_spef detail_route
      set slack [get_property $pin slack_max]
      set hold [flop_hold_slack $inst]
      set launch [flop_launch_slack $inst]
      if {$slack >= $setup_goal} {
        break
      }
      if {($hold ne "INF" && $hold < $skew_hold_floor + 0.05) || ($launch ne "INF" && $launch < $setup_goal + 0.12)} {
        puts [format "ECO: useful skew stops at %s: setup %.3f ns, hold %s ns, launch %s ns" [get_full_name $pin] $slack $hold $launch]
        break
      }
      lassign [pin_xy $clock_pin] x y
      insert_buffer -buffer_cell $skew_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_skewbuf
      incr skewed
      read_routed_spef detail_route
      puts [format "ECO: useful skew at %s, step %d: setup %.3f -> %.3f ns, hold %s -> %s ns" [get_full_name $pin] $step \
        $slack [get_property $pin slack_max] $hold [flop_hold_slack $inst]]
      set clock_pin [flop_clock_pin $inst]
    }
    set hold [flop_hold_slack $inst]
    if {$hold ne "INF" && $hold < $skew_hold_floor} {
      error "ECO: useful skew left hold at [get_full_name $inst] at $hold ns"
    }
  }
  if {$skewed == $cells_before} {
    break
  }
}
read_routed_spef detail_route
puts [format "ECO: %d useful skew cells, slow setup WNS %.3f ns on the extraction" $skewed [slow_wns]]

# Hold buffers go in front of the loads, as in flow/eco.tcl.
repair_timing -hold -hold_margin 0.05
read_routed_spef detail_route
report_slack $reports/eco_after_timing.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv_after.rpt

# LEGALIZE
# Only new, resized and moved cells move. The rest are locked for the
# legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![info exists before($name)] || $name in $moved_by_eco} {
    continue
  }
  if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# The report is named here too: unnamed, the router wrote it to a file with
# an unreadable name in the directory make runs from (run record R10).
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_incremental.rpt

# MACRO DIODES
# Each diode follows its SRAM pin to the net that the edits above gave it,
# and goes back beside it where it was left far away; a gate that an SRAM
# output now drives gets one (flow/macro_diodes_lib.tcl). The nets that
# change are routed again below with the rest.
source flow/macro_diodes_lib.tcl
global_route -start_incremental
macro_diodes_log eco [macro_diodes_update]
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_diodes.rpt

# WIRES TO REROUTE
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
    set changed($name) 1
    incr moved
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![info exists pins($name)] || $pins($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[info exists changed([[$iterm getInst] getName])]} {
      set dirty 1
    }
  }
  if {$dirty} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $moved cells new, resized or moved, $rerouted nets to reroute"

# DECAP AND FILL BACK
# Each cell taken out goes back where it stood unless a cell now overlaps it.
# The sites left free take diodes after routing and plain fill at the end.
set bucket [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      lappend occupied($bx,$by) $inst
    }
  }
}
set restored 0
set dropped 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set clash 0
  foreach key [list [expr {$x / $bucket}],[expr {$y / $bucket}] [expr {$x1 / $bucket}],[expr {$y / $bucket}]] {
    if {![info exists occupied($key)]} {
      continue
    }
    foreach other $occupied($key) {
      set box [$other getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
        set clash 1
        break
      }
    }
    if {$clash} {
      break
    }
  }
  if {$clash} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "ECO: $restored decap and fill cells put back, $dropped left out"
check_placement
global_connect

write_db $::env(FLOW_DIR)/eco.odb
