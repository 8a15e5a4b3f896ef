source flow/load.tcl
load_stage scan_stitch.odb
set block [ord::get_db_block]

# PORT BUFFERS
buffer_ports

# STRIP CROSSINGS
# SPLIT_CROSSINGS=1 in the environment moves strip interface cells into their channel and
# splits every net that crosses a strip at the channel mouths (run record
# R2). The thousands of buffers that it puts at the mouths crowded them, and
# no placement with them routed, so by default nets are left whole and the
# repair at global route sees the detours.
source flow/regions.tcl
find_regions
if {[info exists ::env(SPLIT_CROSSINGS)] && $::env(SPLIT_CROSSINGS)} {
  source flow/split_crossings.tcl
}

# A mouth buffer that the legalizer put outside the spine defeats the split.
proc stray_mouth_buffers {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[string match crossing_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      if {[region_of $x $y] ne "spine"} {
        incr count
      }
    }
  }
  return $count
}
puts "Mouth buffers outside the spine after legalization: [stray_mouth_buffers]"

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
puts "Mouth buffers outside the spine: [stray_mouth_buffers]"

write_db $::env(FLOW_DIR)/detail_place.odb
