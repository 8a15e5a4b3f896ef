source flow/load.tcl
set ::clock_tree_built 1
# ECO ROUND INPUT: DIODES AND GUIDES
# Prepares the database that a further ECO round routes with
# flow/eco_route.tcl (run record R10):
#   ECO_DIODES_IN      the round's edited database (or the routed database of
#                      the round before, in a round of diodes alone)
#   ECO_DIODES_OUT     the database written
#   ECO_GUIDE_SOURCES  earlier databases whose guides the nets without guides
#                      take, first match first
# All paths are relative to FLOW_DIR.
load_stage $::env(ECO_DIODES_IN)
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
set out $::env(ECO_DIODES_OUT)
file mkdir [file dirname $::env(FLOW_DIR)/$out]

set diode_master sg13g2_antennanp
proc diode_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::diode_master} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# ANTENNAS
# One round of diodes on the nets over the ratio, checked on their routed
# wires. The routed nets hold no guides here (the router's passes cleared
# them), as in the detailed route stage's diode rounds; the nets that take a
# diode get theirs from the repair. Nets that the round's edits left without
# wires are routed again by the round and are not checked here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set old_diodes [diode_names]
set antenna_nets [check_antennas -report_file $reports/[file rootname [file tail $out]]_antennas_before.rpt]
puts "ECO diodes: $antenna_nets nets over the antenna ratio before the round"
if {$antenna_nets > 0} {
  repair_antennas $diode_master -iterations 1
}

# The router keeps a net's wires as they are when the net has no guides, so
# each net that took a diode loses its wires and is routed again from its
# guides, with the diode's pin.
set diodes 0
set diode_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $diode_master || [dict exists $old_diodes [$inst getName]]} {
    continue
  }
  incr diodes
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $diode_nets $net] < 0} {
      lappend diode_nets $net
    }
  }
}
set unguided 0
foreach net $diode_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "ECO diodes: $diodes diodes on [llength $diode_nets] nets, $unguided of them without guides from the repair"
# The count, for make: a round of diodes alone with none to place is no round.
set count [open $::env(FLOW_DIR)/[file rootname $out].diodes w]
puts $count $diodes
close $count

# GUIDES
# flow/eco_rip.py gives each net that it takes up the guides that it holds in
# the database it is given (this one). A net without guides here takes them
# from the first earlier database that holds some for it: the global route
# stage's guides live on in the first ECO round's database, and a net that a
# later round made has its incremental route's guides in that round's.
set missing [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]] == 0} {
    dict set missing [$net getName] $net
  }
}
set tech [[ord::get_db] getTech]
foreach source $::env(ECO_GUIDE_SOURCES) {
  if {[dict size $missing] == 0} {
    break
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $::env(FLOW_DIR)/$source
  set other_block [[$other getChip] getBlock]
  set taken 0
  foreach name [dict keys $missing] {
    set old [$other_block findNet $name]
    if {$old eq "NULL"} {
      continue
    }
    set guides [$old getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set net [dict get $missing $name]
    foreach guide $guides {
      set layer [$tech findLayer [[$guide getLayer] getName]]
      set via_layer [$guide getViaLayer]
      if {$via_layer ne "NULL"} {
        set via_layer [$tech findLayer [$via_layer getName]]
      }
      odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]
    }
    dict unset missing $name
    incr taken
  }
  odb::dbDatabase_destroy $other
  puts "ECO diodes: $taken nets take their guides from $source"
}
# Nets of two or more pins left without guides and without wires are routed
# by the last pass of flow/eco_route.tcl.
set open 0
foreach name [dict keys $missing] {
  set net [dict get $missing $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
  }
}
puts "ECO diodes: [dict size $missing] nets have no guides in any source, $open of them without wires"

check_placement
write_db $::env(FLOW_DIR)/$out
