source flow/load.tcl
load_stage scan_stitch.odb
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement

# TIMING REPAIR
# Clocks are still ideal here, so only setup is repaired.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement

# REBUFFER CHAINS
# repair_timing strings series chains of rebuffer cells on side branches,
# which later turn critical (28 in a row cost 3.3 ns in the peak stage). The
# chains are removed and sizing alone finishes the repair. The list is checked
# first, because remove_buffers with no instances strips every buffer.
proc is_rebuffer {inst} {
  string match rebuffer* [$inst getName]
}
set chained {}
foreach inst [$block getInsts] {
  if {![is_rebuffer $inst]} {
    continue
  }
  set neighbours {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend neighbours [$iterm getInst]
    }
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend neighbours [$iterm getInst]
    }
  }
  if {[llength [lsearch -all -inline -glob [lmap neighbour $neighbours {$neighbour getName}] rebuffer*]]} {
    lappend chained [$inst getName]
  }
}
puts "Removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_buffering
  detailed_placement
}

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_DIR)/detail_place.odb
