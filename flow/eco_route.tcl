source flow/load.tcl
set ::clock_tree_built 1
set pass [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : 1}]
if {$pass eq "antenna"} {
  load_stage eco_route_routed.odb
} elseif {$pass == 1} {
  load_stage eco.odb
} else {
  load_stage eco_route_pass[expr {$pass - 1}].odb
}
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set_propagated_clock [all_clocks]

source flow/parasitics.tcl

if {$pass ne "antenna"} {
  # NETS LEFT WITH VIOLATIONS
  # A new cell's pin can lie under a wire that was kept, and the router cannot
  # move a wire without guides. After a pass that ends with violations, every
  # net named in them loses its wire and the netlist is routed globally again
  # for guides.
  if {$pass > 1} {
    set file [open $::env(FLOW_DIR)/eco_route_rip.txt]
    set names [read -nonewline $file]
    close $file
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: net $name of a routing violation not found"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: pass $pass, [llength $names] nets of routing violations taken up again"
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
    # The kept wires leave some gcells full, and overflow passes would send
    # these nets far round them (E3, 280 nets, up to 495 fF against 58). In
    # the second pass their guides stay direct, and the detailed router
    # settles most conflicts; E4's second pass left 159 violations on 29 nets
    # that direct guides could not clear. The last pass takes only those, and
    # lets the global router send them round the full gcells.
    if {$pass < 3} {
      global_route -congestion_iterations 0 -allow_congestion
    } else {
      global_route -allow_congestion
    }
  }

  # DETAILED ROUTE
  # Only the nets that the edits touched are routed. The router routes every
  # net that has guides, and the guides of the global route stage are still on
  # every net, so the nets that keep their wires lose their guides first; the
  # router then keeps those wires as they are.
  set kept 0
  set open 0
  set congested 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    } else {
      incr open
      foreach guide [$net getGuides] {
        if {[$guide isCongested]} {
          incr congested
        }
      }
    }
  }
  # The router refuses guides that global routing marked congested (DRT-0352),
  # so their count is printed.
  puts "ECO: $kept nets keep their wires, $open to route, $congested congested guides"

  set_thread_count 10
  set route_args [list -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
  # Violations against kept wires do not clear with more iterations, so the
  # passes before the last stop early: in E3's first pass the count was 358
  # after six iterations and 282 after fifteen, which took 57 of its 77
  # minutes.
  if {$pass == 1} {
    detailed_route {*}$route_args -droute_end_iter 6
  } elseif {$pass == 2} {
    detailed_route {*}$route_args -droute_end_iter 10
  } else {
    detailed_route {*}$route_args
  }

  set file [open $reports/eco_route_drc.rpt]
  set names {}
  set violations 0
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $file
  puts "ECO: pass $pass ends with $violations routing violations on [llength $names] nets"
  if {$violations > 0 && $pass < 3} {
    set file [open $::env(FLOW_DIR)/eco_route_rip.txt w]
    puts $file $names
    close $file
    write_db $::env(FLOW_DIR)/eco_route_pass$pass.odb
    exec env ECO_ROUTE_PASS=[expr {$pass + 1}] openroad -no_init -exit \
      -log $::env(FLOW_DIR)/logs/eco_route_pass[expr {$pass + 1}].log flow/eco_route.tcl >@ stdout 2>@ stderr
    exit
  }

  # The antenna rounds run in a process of their own. In this one the global
  # router still holds the congestion of its full route, so the guides of the
  # nets that take a diode come out marked congested and the router refuses
  # them (DRT-0352).
  write_db $::env(FLOW_DIR)/eco_route_routed.odb
  exec env ECO_ROUTE_PASS=antenna openroad -no_init -exit \
    -log $::env(FLOW_DIR)/logs/eco_route_antenna.log flow/eco_route.tcl >@ stdout 2>@ stderr
  exit
}

# ANTENNAS
# One round of diodes, followed by another pass of the router, as in the
# detailed route stage. Only the nets that take a diode keep guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count 10
set route_args [list -output_drc $reports/eco_route_antenna_drc.rpt -verbose 1]
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(FLOW_DIR)/eco_route.odb

# REPORTS
set_thread_count $::env(OPENROAD_THREADS)
read_routed_parasitics eco
report_slack $reports/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 > $reports/eco_worst_path.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 3 > $reports/eco_worst_hold.rpt
report_design_area
