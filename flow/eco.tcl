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

# GLOBAL ROUTE
# On a routed netlist this routes only the nets without wires, against the
# capacity that the wires leave, so it gives the resizer no routes for the
# others (repair_design still stops on RSZ-0074). Untouched nets keep the
# extracted parasitics and a net that a repair changes is estimated from its
# incremental route. Without the source set, the resizer falls back to wire
# load models (EST-0027) for every net it edits.
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# With the detailed-routing source set, insert_buffer asks the legalizer for
# a legal spot before the legalizer's grid is set up and stops on a division
# by zero (dpl::Opendp::pointOffMacro, signal 8). The buffers below go in with
# the placement source (their nets are estimated on Steiner trees with the
# fitted layer RC) and are legalized with the rest; repair_timing sets the
# grid up itself and runs with the detailed-routing source.
est::set_parasitics_src placement

# CLOCK SINK SLEW
# The clock slew limit (150 ps at typical) fails only at sinks of a few leaf
# nets whose buf_16 drives long wires (S2: 306 ps at u_mbist.bist_en[11]/CLK,
# behind clkbuf_3_5_0_u_mbist.test_clock with 490 fF and 382 ps at slow; the
# tree buffers' inputs are not clock pins of that check). The sinks over
# 150 ps at slow get a buffer of their own at their centre, fed from the same
# leaf net, so their slew comes from a short wire and their arrival moves by
# the buffer's delay less the wire's. The tree above the leaf is untouched.
# The resizer's insert_buffer marks the nets it splits, so their parasitics
# are estimated from the incremental route instead of the stale SPEF.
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
# The sinks of one leaf net can lie far apart (the BIST enables stand by
# their strips), so sinks within 30 um of each other share a buffer and the
# others get one each.
proc cluster_pins {pins reach} {
  set left {}
  foreach pin $pins {
    lappend left [list $pin {*}[pin_xy $pin]]
  }
  set clusters {}
  while {[llength $left] > 0} {
    lassign [lindex $left 0] seed x0 y0
    set cluster {}
    set rest {}
    foreach entry $left {
      lassign $entry pin x y
      if {abs($x - $x0) + abs($y - $y0) <= $reach} {
        lappend cluster $pin
      } else {
        lappend rest $entry
      }
    }
    lappend clusters $cluster
    set left $rest
  }
  return $clusters
}
set clock_slew_limit 0.150
set over [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict lappend over [get_nets -of_objects $pin] $pin
  }
}
set groups [dict create]
foreach net [dict keys $over] {
  set index 0
  foreach cluster [cluster_pins [dict get $over $net] [expr {30 * $dbu}]] {
    dict set groups [list $net $index] $cluster
    incr index
  }
}
puts "ECO: [buffer_loads $groups sg13g2_buf_4 eco_clkbuf] clock sink buffers inserted"
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    puts "ECO: clock pin [get_full_name $pin] still at [format %.3f [get_property $pin slew_max]] ns"
  }
}

# SLEW AND LOAD
# repair_design stops on this database (RSZ-0074, a buffer tree it cannot
# build from the global route of a net within one gcell). The drivers of the
# nets over the slew or capacitance limit are sized up instead, to the next
# drive of the same cell, in two passes.
proc drv_drivers {file} {
  set block [ord::get_db_block]
  set drivers {}
  foreach check {-max_slew -max_capacitance} {
    report_check_types $check -violators > $file
    set report [open $file]
    foreach line [split [read $report] \n] {
      if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
        continue
      }
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        error "ECO: instance $inst_name of a violating pin not found"
      }
      set net [[$inst findITerm $pin_name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
          lappend drivers [$iterm getInst]
        }
      }
    }
    close $report
  }
  return $drivers
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

for {set pass 1} {$pass <= 2} {incr pass} {
  set sized 0
  set kept {}
  foreach inst [drv_drivers $reports/eco_drv_pass.rpt] {
    set master [[$inst getMaster] getName]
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
    if {$larger eq "" || [[$inst getMaster] isBlock]} {
      lappend kept "[$inst getName] ($master)"
      continue
    }
    $inst swapMaster $larger
    incr sized
  }
  puts "ECO: slew and load pass $pass, $sized drivers sized up, [llength $kept] left as they are: [join $kept {, }]"
}

# STRIP INPUTS
# What is left over the slew or capacitance limit after the sizing passes is
# mostly strip data inputs at the end of long wires whose drivers are at their
# largest drive (the long-wire buf_16 of placement buffering). The strip pins
# on one net get a buffer beside them, which drives the pins over a short
# wire; the long wire then ends at a cell input, whose slew limit is the
# library's (2.5 ns against the strip's 0.6 ns).
proc strip_pins_over {file} {
  set pins {}
  foreach check {-max_slew -max_capacitance} {
    report_check_types $check -violators > $file
    set report [open $file]
    foreach line [split [read $report] \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} {
        # A strip pin's bus index is not escaped; a flop's name is.
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq ""} {
          error "ECO: pin $name of a slew or load violation not found"
        }
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
          set inst [[ord::get_db_block] findInst $inst_name]
        }
        if {[get_property $pin direction] eq "input" && [[$inst getMaster] isBlock]} {
          lappend pins $pin
        }
      }
    }
    close $report
  }
  return $pins
}
set groups [dict create]
foreach pin [strip_pins_over $reports/eco_drv_pass.rpt] {
  set net [get_nets -of_objects $pin]
  set macro [get_full_name [get_cells -of_objects $pin]]
  set key [list $net $macro]
  if {![dict exists $groups $key] || [lsearch -exact [lmap p [dict get $groups $key] {get_full_name $p}] [get_full_name $pin]] < 0} {
    dict lappend groups $key $pin
  }
}
puts "ECO: [buffer_loads $groups sg13g2_buf_4 eco_stripbuf] strip input buffers inserted"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv_after.rpt

# SETUP AND HOLD
est::set_parasitics_src detailed_routing
# Sizing and pin swaps only, for the same reason. Hold buffers go in front of
# the loads.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin 0.05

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
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -allow_congestion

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
