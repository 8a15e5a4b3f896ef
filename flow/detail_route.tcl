source flow/load.tcl
set ::clock_tree_built 1
load_stage global_route.odb
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports

# DECAP
# Decap fills the free rows, and gaps too narrow for it get plain fill. That
# also brings Activ and GatPoly up to the kit's density minimum. It goes in
# now, since decap cells placed after routing break Metal1 spacing to the
# wires. The total is held against the bypass rule by the decap check.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# DETAILED ROUTE
# The router scales with threads, and its result does not depend on their number.
set_thread_count 10
# The layers are those that global routing set (Metal2 to Metal5 for wires,
# with pin access on Metal1); this router takes no layer options.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
# Diodes went in at global route. The rows are full by now, so what is left
# is repaired by jumpers to a higher layer, each round followed by another
# pass of the router.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  repair_antennas sg13g2_antennanp -jumper_only -iterations 1
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $reports/detail_route_antennas.rpt

write_db $::env(FLOW_DIR)/detail_route.odb

# REPORTS
# Extraction comes after the database is written, since it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report [open $reports/detail_route_timing.rpt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, hold TNS %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report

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
