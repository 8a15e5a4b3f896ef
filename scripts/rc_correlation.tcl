# The global_route view runs first and leaves its figures in RC_OUT, where the
# signoff view reads them and prints both tables.
source flow/load.tcl
set ::clock_tree_built 1
set view $::env(RC_VIEW)
set output $::env(RC_OUT)
file mkdir $output
set start [clock seconds]

proc elapsed {step} {
  puts [format "%s: %d s" $step [expr {[clock seconds] - $::start}]]
}

proc slack_figures {} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set figures $corner.$check.wns [expr {[sta::worst_slack_scene $scene $min_max] * 1e9}]
      dict set figures $corner.$check.tns [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e9}]
    }
  }
  return $figures
}

# Wire capacitance at slow in fF, and the largest driver-to-load wire delay in
# ps. The edge delay is the worst over both corners, which is the slow one.
proc net_figures {name} {
  set net [get_nets $name]
  sta::redirect_string_begin
  report_net -scene slow -digits 6 $name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> cap]} {
    error "no wire capacitance reported for $name"
  }

  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    } else {
      lappend loads $port
    }
  }
  if {[llength $drivers] != 1} {
    error "net $name has [llength $drivers] drivers"
  }

  set worst 0.0
  set worst_load ""
  foreach load $loads {
    foreach edge [get_timing_edges -from $drivers -to $load] {
      set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      if {$delay > $worst} {
        set worst $delay
        set worst_load [get_full_name $load]
      }
    }
  }
  return [list [expr {$cap * 1e3}] [expr {$worst * 1e3}] $worst_load]
}

# NETS TO COMPARE
# The signal nets with the largest total capacitance in the slow SPEF, read
# from its *D_NET lines.
proc largest_nets {spef count} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set first_net [string first "\n*D_NET" $text]
  if {$first_net < 0} {
    error "$spef holds no *D_NET"
  }
  set names [dict create]
  set map_start [string first "*NAME_MAP" $text]
  if {$map_start >= 0 && $map_start < $first_net} {
    set map_end [string first "\n*PORTS" $text $map_start]
    if {$map_end < 0 || $map_end > $first_net} {
      set map_end $first_net
    }
    foreach {-> index name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} [string range $text $map_start $map_end]] {
      dict set names $index $name
    }
  }
  set totals {}
  foreach {-> index total} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)$} [string range $text $first_net end]] {
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
    lappend totals [list $name $total]
  }
  unset text

  set block [ord::get_db_block]
  set picked {}
  foreach entry [lsort -real -decreasing -index 1 $totals] {
    # SPEF escapes the hierarchy dots that the database keeps plain.
    set net [$block findNet [lindex $entry 0]]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {{\.} . {\/} /} [lindex $entry 0]]]
    }
    if {$net eq "NULL"} {
      error "SPEF net [lindex $entry 0] is not in the database"
    }
    if {[$net getSigType] eq "SIGNAL"} {
      lappend picked [$net getName]
    }
    if {[llength $picked] == $count} {
      break
    }
  }
  return $picked
}

if {$view eq "global_route"} {
  # GLOBAL ROUTE ESTIMATES
  load_stage $::env(RC_GR_ODB)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  elapsed "loaded $::env(RC_GR_ODB)"
  set nets [largest_nets $::env(RC_SLOW_SPEF) 20]
  elapsed "picked nets"

  # The platform's file sets every corner at once, so it replaces the values
  # that load_stage sourced, and the fitted file then sets each corner again.
  set results [dict create nets $nets]
  foreach {label rc_file} [list platform $::env(PLATFORM_DIR)/setRC.tcl fitted flow/layer_rc.tcl] {
    source $rc_file
    estimate_parasitics -global_routing
    dict set results $label slack [slack_figures]
    foreach name $nets {
      dict set results $label net $name [net_figures $name]
    }
    elapsed "estimated with $rc_file"
  }
  set channel [open $output/global_route.dict w]
  puts $channel $results
  close $channel
} elseif {$view eq "signoff"} {
  # SIGN-OFF EXTRACTION
  set channel [open $output/global_route.dict]
  set results [read $channel]
  close $channel
  set nets [dict get $results nets]

  load_stage $::env(RC_ROUTED_ODB)
  elapsed "loaded $::env(RC_ROUTED_ODB)"
  read_spef -corner slow $::env(RC_SLOW_SPEF)
  read_spef -corner fast $::env(RC_FAST_SPEF)
  elapsed "read SPEF"
  dict set results signoff slack [slack_figures]
  foreach name $nets {
    dict set results signoff net $name [net_figures $name]
  }
  elapsed "timed"

  # TABLES
  set views {platform "(a) global route, platform RC" fitted "(b) global route, fitted RC" signoff "sign-off SPEF"}
  puts ""
  puts "| View | Setup WNS slow (ns) | Setup TNS slow (ns) | Hold WNS fast (ns) | Hold TNS fast (ns) | Hold WNS slow (ns) | Hold TNS slow (ns) |"
  puts "|------|------|------|------|------|------|------|"
  foreach {key label} $views {
    set slack [dict get $results $key slack]
    puts [format "| %s | %.3f | %.2f | %.3f | %.2f | %.3f | %.2f |" $label \
      [dict get $slack slow.setup.wns] [dict get $slack slow.setup.tns] \
      [dict get $slack fast.hold.wns] [dict get $slack fast.hold.tns] \
      [dict get $slack slow.hold.wns] [dict get $slack slow.hold.tns]]
  }

  puts ""
  puts "Wire capacitance at slow (fF) and driver-to-worst-load wire delay at slow (ps)"
  puts ""
  puts "| Net | C (a) | C (b) | C sign-off | Delay (a) | Delay (b) | Delay sign-off | Worst load on sign-off |"
  puts "|-----|------|------|------|------|------|------|------|"
  foreach name $nets {
    set row [list [string map {\\ {}} $name]]
    foreach field {0 1} {
      foreach key {platform fitted signoff} {
        lappend row [format "%.1f" [lindex [dict get $results $key net $name] $field]]
      }
    }
    lappend row [lindex [dict get $results signoff net $name] 2]
    puts "| [join $row { | }] |"
  }
} else {
  error "RC_VIEW must be global_route or signoff, not $view"
}
