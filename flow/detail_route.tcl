source flow/load.tcl
set ::clock_tree_built 1
load_stage global_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

set dbu [$block getDbUnitsPerMicron]

# DIODE SITES
# Antenna diodes need free sites beside the pins that collect long wires: the
# strips' inputs and the inputs of long nets. Decap fills the rows now,
# because decap cells placed after routing break Metal1 spacing to the wires,
# and is then taken out again round those pins. What the diodes leave of
# those sites gets plain fill with the metal fill.
set reach [expr {round(3 * $dbu)}]
set halo_reach [expr {round(($::env(MACRO_HALO) + 8) * $dbu)}]
set reserved {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {A_CLK A_BIST_CLK}} {
      set box [$iterm getBBox]
      lappend reserved [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $halo_reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $halo_reach}]]
    }
  }
}
set long_net_um 300
set long_net [expr {$long_net_um * $dbu}]
set long_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < $long_net} {
    continue
  }
  incr long_nets
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend reserved [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
}

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set bucket [expr {50 * $dbu}]
foreach box $reserved {
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      lappend buckets($bx,$by) $box
    }
  }
}
set freed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![string match sg13g2_decap* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]
  if {![info exists buckets($key)]} {
    continue
  }
  foreach keep $buckets($key) {
    lassign $keep x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      odb::dbInst_destroy $inst
      incr freed
      break
    }
  }
}
puts "Diode sites: [llength $reserved] pins ($long_nets nets over $long_net_um um), $freed decap and fill cells taken out"
check_placement
global_connect

# DETAILED ROUTE
# The router scales with threads, and its result does not depend on their number.
set_thread_count 12
# The layers are those that global routing set (Metal2 to Metal5 for wires,
# with pin access on Metal1); this router takes no layer options.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Diodes go in the sites kept free, then jumpers to a higher layer take what
# is left, each round followed by another pass of the router.
set round 0
while {[check_antennas] > 0 && $round < 4} {
  if {$round < 2} {
    repair_antennas sg13g2_antennanp -iterations 1
  } else {
    repair_antennas sg13g2_antennanp -jumper_only -iterations 1
  }
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/detail_route_antennas.rpt

write_db $::env(FLOW_DIR)/detail_route.odb

# REPORTS
# Parasitics come from a SPEF written in a child process, since extraction in
# this session would leave the timer without wire loads and rewrite the
# router's patches.
source flow/parasitics.tcl
set_propagated_clock [all_clocks]
exec env EXTRACT_ODB=detail_route.odb EXTRACT_NAME=detail_route \
  openroad -no_init -exit -log $::env(FLOW_DIR)/logs/detail_route_extract.log flow/extract.tcl >@ stdout 2>@ stderr
rename_instance_nets
read_routed_spef detail_route
report_slack $reports/detail_route_timing.rpt

# HOLD CELLS AT THE STRIPS
# Hold buffers on the way into a strip pin, counted back from each input pin.
set macro_hold 0
set all_hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr all_hold
  }
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]] || [info exists counted($driver)]} {
        break
      }
      set counted($driver) 1
      incr macro_hold
      set net [[$driver findITerm A] getNet]
    }
  }
}
set report [open $reports/detail_route_hold_cells.rpt w]
puts $report "Hold buffers: $all_hold in the design, $macro_hold on the way into strip pins"
close $report
