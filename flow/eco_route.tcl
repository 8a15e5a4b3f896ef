source flow/load.tcl
set ::clock_tree_built 1
set pass [expr {[info exists ::env(ECO_ROUTE_PASS)] ? $::env(ECO_ROUTE_PASS) : 1}]
# WIRES IN THE WAY
# Before each routing pass, flow/eco_rip.py takes up the kept wires that lie
# over the cells the ECO changed (first pass) or next to the violations of the
# pass before (later passes), and gives those nets back the guides they had
# before the ECO's route began. No global route runs on the routed netlist.
proc take_up {mode in out args} {
  set dir $::env(FLOW_DIR)
  exec env ECO_RIP_MODE=$mode ECO_RIP_IN=$dir/$in ECO_RIP_GUIDES=$dir/eco.odb \
    ECO_RIP_OUT=$dir/$out ECO_RIP_LIST=$dir/reports/[file rootname $out]_nets.txt {*}$args \
    openroad -no_init -exit -python flow/eco_rip.py >@ stdout 2>@ stderr
}
if {$pass eq "antenna"} {
  load_stage eco_route_routed.odb
} elseif {$pass eq "open"} {
  load_stage eco_route_open.odb
} elseif {$pass == 1} {
  # Wires within 0.5 um of each changed cell, on Metal1 to Metal3, or on the
  # layers of ECO_RIP_CELL_LAYERS (none in the last diode round, flow/backend.mk).
  take_up cells eco.odb eco_rip.odb ECO_RIP_BEFORE=$::env(FLOW_DIR)/detail_route.odb ECO_RIP_MARGIN=0.5
  load_stage eco_rip.odb
} else {
  # Wires within 1.5 um of a violation box, on its layer.
  set previous eco_route_pass[expr {$pass - 1}]
  take_up violations $previous.odb ${previous}_rip.odb \
    ECO_RIP_REPORT=$::env(FLOW_DIR)/reports/${previous}_drc.rpt ECO_RIP_MARGIN=1.5
  load_stage ${previous}_rip.odb
}
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set_propagated_clock [all_clocks]

source flow/parasitics.tcl

if {$pass ne "antenna"} {
  if {$pass eq "open"} {
    # NETS LEFT OPEN
    # A net that the ECO made before the incremental global route of its
    # legalization began, and that legalization did not touch, has neither
    # wires nor guides, and the router leaves it out (E6: five of the clock
    # sink buffers' output nets, found by sign-off's parasitics check). A
    # global route of the routed netlist routes only the nets without wires,
    # which here are these alone.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 0.3
    set_global_routing_layer_adjustment Metal3 0.2
    set_global_routing_layer_adjustment Metal4 0.1
    set_global_routing_layer_adjustment Metal5 0.1
    global_route -congestion_iterations 0 -allow_congestion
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

  set_thread_count 12
  set route_args [list -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
  # Violations against kept wires do not clear with more iterations (E3's
  # first pass: 358 after six, 282 after fifteen, which took 57 of its 77
  # minutes), so the passes before the last stop after ten, and the next pass
  # takes those wires up.
  if {$pass < 3} {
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
  file copy -force $reports/eco_route_drc.rpt $reports/eco_route_pass${pass}_drc.rpt
  if {$violations > 0 && $pass < 3} {
    write_db $::env(FLOW_DIR)/eco_route_pass$pass.odb
    exec env ECO_ROUTE_PASS=[expr {$pass + 1}] openroad -no_init -exit \
      -log $::env(FLOW_DIR)/logs/eco_route_pass[expr {$pass + 1}].log flow/eco_route.tcl >@ stdout 2>@ stderr
    exit
  }

  # Every net with two or more pins must have wires now. The first time some
  # have none, they get a pass of their own; the second time, the stage stops.
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    if {$pass eq "open"} {
      error "ECO: [llength $unrouted] nets still have no wires: [join [lrange $unrouted 0 9] {, }]"
    }
    puts "ECO: [llength $unrouted] nets have no wires: [join [lrange $unrouted 0 9] {, }]"
    write_db $::env(FLOW_DIR)/eco_route_open.odb
    exec env ECO_ROUTE_PASS=open openroad -no_init -exit \
      -log $::env(FLOW_DIR)/logs/eco_route_open.log flow/eco_route.tcl >@ stdout 2>@ stderr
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
# ECO_DIODE_ROUNDS rounds of diodes, each followed by another pass of the
# router, as in the detailed route stage. Only the nets that take a diode keep
# guides. The rounds are off by default: in E6 the first round put 117 diodes
# on 55 nets, and its route stalled at 28 violations after 14 iterations
# (diodes placed under kept wires, as new cells were in E3's first pass), with
# its stubborn-tile iterations at four minutes each. Routing violations would
# fail DRC, where antenna nets fail only the antenna check.
set diode_rounds $::env(ECO_DIODE_ROUNDS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count 12
for {set round 1} {$round <= $diode_rounds && [check_antennas] > 0} {incr round} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $reports/eco_route_antenna_drc.rpt -verbose 1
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
