# NET NAMES
# The tree's taps and the strips' clock buffers were made with a net of the
# same name as their instance, which a Verilog netlist cannot hold (the
# sign-off netlist read stopped on clock_tap_east_0), and whose SPEF nodes a
# reader takes for the instance's pins. Such nets get a _net suffix. Names
# carry no geometry, so nothing else changes.
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "Renamed $renamed nets that shared a name with an instance"
}

# ROUTED PARASITICS
# extract_parasitics alone leaves the timer without wire loads when two
# corners are defined, so the result goes through a SPEF. The slow corner
# reads capacitance 12% high and the fast corner 12% low, as sign-off's
# extraction does. Extraction also rewrites the router's patches as diagonal
# segments that the router cannot read again, so a stage that routes further
# extracts in a child process.
proc write_routed_spef {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(FLOW_DIR)/$name.spef
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $::env(FLOW_DIR)/${name}_$corner.spef
  }
}

proc read_routed_spef {name} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/${name}_$corner.spef
  }
}

proc read_routed_parasitics {name} {
  write_routed_spef $name
  read_routed_spef $name
}

proc report_slack {file} {
  set report [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, hold TNS %.2f ns" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  close $report
}
