set views $::env(VIEWS_DIR)
set problems {}

# NETLIST FOR TIMING
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
utl::teeStringBegin
set failed [catch {
  read_verilog $views/solent_prd.v
  link_design solent_prd
} error]
set messages [utl::teeStringEnd]
if {$failed} {
  puts "FAIL: $views/solent_prd.v does not link: $error"
  exit 1
}
foreach warning [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages] {
  lappend problems "solent_prd.v: $warning"
}
set block [ord::get_db_block]
set logic {}
foreach inst [$block getInsts] {
  dict incr logic [[$inst getMaster] getName]
}
set ports [llength [$block getBTerms]]
puts "solent_prd.v: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $ports ports"
if {![dict size $logic]} {
  lappend problems "solent_prd.v has no instance"
}

# NETLIST WITH SUPPLY PINS
# Read as text, since the libraries carry no supply pins for the timer. Every
# instance must tie each supply pin of its LEF master to VDD or VSS, and the
# cells with a signal pin must be those of the netlist for timing.
set supply_pins {}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      switch [$mterm getSigType] {
        POWER { dict set supply_pins [$master getName] [$mterm getName] VDD }
        GROUND { dict set supply_pins [$master getName] [$mterm getName] VSS }
        default { incr signals }
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

set file [open $views/solent_prd_pg.v]
set counts {}
set supply_ports {}
set statement ""
set wrong 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*inout\s+(VDD|VSS);} $line -> name]} {
    lappend supply_ports $name
    continue
  }
  if {$statement eq "" && ![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\(} $line -> cell]} {
    continue
  }
  if {$statement eq "" && $cell in {module input output inout wire assign}} {
    continue
  }
  append statement $line
  if {![string match "*);" [string trimright $line]]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$} $statement -> cell instance connections]} {
    lappend problems "solent_prd_pg.v: statement not understood: [string range $statement 0 80]"
    set statement ""
    continue
  }
  dict incr counts $cell
  if {![dict exists $supply_pins $cell]} {
    lappend problems "solent_prd_pg.v: $instance is a $cell, which has no supply pins in the LEF"
    set statement ""
    continue
  }
  set tied {}
  foreach {-> pin net} [regexp -all -inline {(?:^|[(,])\s*\.(\\\S+|\w+)\s*\(\s*([^\s)]*)\s*\)} $connections] {
    dict set tied [string trimleft $pin \\] $net
  }
  dict for {pin rail} [dict get $supply_pins $cell] {
    if {![dict exists $tied $pin] || [dict get $tied $pin] ne $rail} {
      if {[incr wrong] <= 10} {
        lappend problems "solent_prd_pg.v: $instance pin $pin is not tied to $rail"
      }
    }
  }
  set statement ""
}
close $file
if {$wrong > 10} {
  lappend problems "solent_prd_pg.v: [expr {$wrong - 10}] more supply pins not tied to their rail"
}
if {[lsort $supply_ports] ne {VDD VSS}} {
  lappend problems "solent_prd_pg.v has supply ports {$supply_ports}, not VDD and VSS"
}
set total 0
dict for {cell count} $counts {
  incr total $count
  if {$cell in $physical} {
    continue
  }
  set expected [expr {[dict exists $logic $cell] ? [dict get $logic $cell] : 0}]
  if {$count != $expected} {
    lappend problems "solent_prd_pg.v has $count $cell, solent_prd.v $expected"
  }
}
dict for {cell count} $logic {
  if {![dict exists $counts $cell]} {
    lappend problems "solent_prd_pg.v has no $cell, solent_prd.v $count"
  }
}
puts "solent_prd_pg.v: $total instances, [expr {$total - [tcl::mathop::+ {*}[dict values $logic]]}] of them fill and decap"

foreach problem $problems {
  puts $problem
}
if {[llength $problems]} {
  puts "FAIL: [llength $problems] problem[expr {[llength $problems] > 1 ? "s" : ""}] with the netlists"
  exit 1
}
puts "PASS: both netlists read, every supply pin tied to its rail, the same logic cells in each"
