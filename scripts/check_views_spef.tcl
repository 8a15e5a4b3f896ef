set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set spef $views/solent_prd_$corner.spef

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/solent_prd.v
link_design solent_prd

# PARASITICS
# A net or pin of the SPEF that the netlist lacks is reported while reading.
utl::teeStringBegin
set failed [catch {read_spef $spef} error]
set messages [utl::teeStringEnd]
if {$failed} {
  puts "FAIL: $spef does not read: $error"
  exit 1
}
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages]
if {[llength $warnings]} {
  puts "FAIL: [llength $warnings] warnings reading $spef, the first: [lindex $warnings 0]"
  exit 1
}

# ANNOTATION
# A driver without a load (an unread input port, a spare cell's output, a
# dummy clock load) has no wire to extract. Every other driver must be
# annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  puts "FAIL: no annotation summary for $spef"
  exit 1
}
if {$partial} {
  puts "FAIL: $partial drivers partially annotated by $spef"
  exit 1
}
set block [ord::get_db_block]
set loaded {}
set dangling 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [expr {[string first / $name] >= 0 ? [$block findITerm $name] : [$block findBTerm $name]}]
  if {$driver eq "NULL"} {
    puts "FAIL: unannotated driver $name is not in the netlist"
    exit 1
  }
  set net [$driver getNet]
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr dangling
  }
}
if {$dangling + [llength $loaded] != $unannotated} {
  puts "FAIL: $unannotated unannotated drivers reported, [expr {$dangling + [llength $loaded]}] read from the report"
  exit 1
}
if {[llength $loaded]} {
  puts "FAIL: [llength $loaded] drivers with loads not annotated by $spef, the first: [lindex $loaded 0]"
  exit 1
}
puts "PASS: $spef reads on the netlist with no warning; every driver with a load is annotated ($dangling without a load)"
