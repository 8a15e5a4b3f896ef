# ECO GUIDES OF THE ROUND BEFORE
# The edit's incremental global route gives new guides to every net whose
# cells it touched, and in the west channel these can run far round: in
# round 10 on B4, net44659 took guides out to x = 979 um for pins that lie
# west of x = 418 um, and its wire grew from 1.58 to 3.55 mm (run record
# R16). A net that keeps its pins, each of them inside the guides that the
# round before left it, takes those guides back, since its routed wire was
# made from them. Nets with new or moved pins outside the old guides keep
# the new ones.
#   ECO_GUIDES_IN   the round's database after its diodes
#   ECO_GUIDES_OLD  the database of the round before that holds its guides
#   ECO_GUIDES_OUT  the database written
# All paths are relative to FLOW_DIR.
read_db $::env(FLOW_DIR)/$::env(ECO_GUIDES_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(FLOW_DIR)/$::env(ECO_GUIDES_OLD)
set old_block [[$old_db getChip] getBlock]

proc guide_list {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $guides]
}

proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inside_guides {x y guides} {
  foreach guide $guides {
    lassign $guide layer x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

set changed 0
set restored 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set old [$old_block findNet [$net getName]]
  if {$old eq "NULL"} {
    continue
  }
  set old_guides [guide_list $old]
  if {[llength $old_guides] == 0 || $old_guides eq [guide_list $net]} {
    continue
  }
  incr changed
  if {[pin_list $net] ne [pin_list $old]} {
    continue
  }
  set covered 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found || ![inside_guides $x $y $old_guides]} {
      set covered 0
      break
    }
  }
  if {!$covered} {
    continue
  }
  $net clearGuides
  foreach guide [$old getGuides] {
    set layer [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [$tech findLayer [$via_layer getName]]
    }
    odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]
  }
  puts "ECO guides: [$net getName] takes back its [llength $old_guides] guides of $::env(ECO_GUIDES_OLD)"
  incr restored
}
odb::dbDatabase_destroy $old_db
puts "ECO guides: $changed nets with new guides, $restored of them given back the old ones"

write_db $::env(FLOW_DIR)/$::env(ECO_GUIDES_OUT)
