source flow/load.tcl
load_stage global_place.odb
set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# The clock net is traced back through clock gates and buffers to its port.
proc clock_port {pin} {
  set net [$pin getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock of [[$pin getInst] getName] does not lead to a port"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops([clock_port [$inst findITerm CLK]]) $inst
  }
}

# QUIET FLOPS
# scan_out shows its chain's last flop in functional mode, so that flop must
# stay known once reset has acted, with the inputs held low as the four-state
# reset run holds them. A reset flop is quiet if, while every quiet flop is 0,
# its D is 0 or the clock gate in front of it is closed (GATE and SCE at 0).
# Starting from every reset flop, the flops that the timer's constant
# propagation does not find so are dropped until none is, and the flops left
# then stay 0 from reset on. The resets are left unknown, so the set holds in
# either domain's reset.
proc clock_gate_pins {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set pins [list [get_pins -quiet "[$driver getName]/GATE"] [get_pins -quiet "[$driver getName]/SCE"]]
      if {[lsearch -exact $pins ""] >= 0} {
        error "clock gate [$driver getName] of [$flop getName] not found by the timer"
      }
      return $pins
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc is_zero {pins} {
  foreach pin $pins {
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      return 0
    }
  }
  return 1
}

foreach port {s_axis_tvalid s_axis_tdata* s_axis_tuser* rpt_ready ring_rx_data* ring_rx_frame scan_en test_mode scan_in*} {
  set_logic_zero [get_ports $port]
}
set quiet_names {}
set quiet_q {}
set quiet_d {}
set quiet_gate {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
  set cell_pins {}
  foreach pin [get_pins -of_objects $cell] {
    dict set cell_pins [get_property $pin lib_pin_name] $pin
  }
  if {[sta::pin_sim_logic_value [dict get $cell_pins RESET_B]] eq "1"} {
    continue
  }
  set name [get_full_name $cell]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "flop $name not found in the database"
  }
  lappend quiet_names [$inst getName]
  lappend quiet_q [dict get $cell_pins Q]
  lappend quiet_d [dict get $cell_pins D]
  lappend quiet_gate [clock_gate_pins $inst]
}
set reset_flops [llength $quiet_names]
set_case_analysis 0 $quiet_q
while {1} {
  set kept_names {}
  set kept_q {}
  set kept_d {}
  set kept_gate {}
  set dropped_q {}
  foreach name $quiet_names q $quiet_q d $quiet_d gate $quiet_gate {
    if {[is_zero [list $d]] || ([llength $gate] > 0 && [is_zero $gate])} {
      lappend kept_names $name
      lappend kept_q $q
      lappend kept_d $d
      lappend kept_gate $gate
    } else {
      lappend dropped_q $q
    }
  }
  if {[llength $dropped_q] == 0} {
    break
  }
  unset_case_analysis $dropped_q
  set quiet_names $kept_names
  set quiet_q $kept_q
  set quiet_d $kept_d
  set quiet_gate $kept_gate
}
unset_case_analysis $quiet_q
set quiet [dict create]
foreach name $quiet_names {
  dict set quiet $name 1
}
puts "Quiet flops: [dict size $quiet] of $reset_flops reset flops"

# ORDER BY LOCATION
# Flops are walked up and down 20 um columns from west to east, and the walk
# of each clock is cut into its chains. A chain never ends on a flop whose Q
# feeds one D pin alone, so no chain ends on a synchronizer's first stage. It
# ends on a quiet flop, so that scan_out is known once reset has acted.
proc walk {insts} {
  set column_width [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc may_end_chain {inst} {
  if {![dict exists $::quiet [$inst getName]]} {
    return 0
  }
  foreach iterm [[[$inst findITerm RESET_B] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm Q]]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] ne "D"}]
}

set chain 0
foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
  set order [walk $flops($clock)]
  set total [llength $order]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $order [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && ![may_end_chain [lindex $members $last]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $chain on $clock has no quiet flop to end on"
    }
    puts "Chain $chain ends on [[lindex $members $last] getName], [expr {[llength $members] - 1 - $last}] flops from its end"
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    set chains($chain) $members
    puts "Chain $chain on $clock: [llength $members] flops"
    incr chain
  }
}

# STITCHING
# scan_in feeds the first flop, each Q feeds the next SCD, and the last Q
# drives scan_out in place of the tie cell that the RTL left on it.
foreach index [lsort -integer [array names chains]] {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chains($index) {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  $port disconnect
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $port connect $previous
}

write_db $::env(FLOW_DIR)/scan_stitch.odb
