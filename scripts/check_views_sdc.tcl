set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set sdc_dir [expr {[info exists ::env(VIEWS_SDC_DIR)] ? $::env(VIEWS_SDC_DIR) : $views}]
set sdc $sdc_dir/solent_prd_$mode.sdc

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

# CONSTRAINTS
# Any warning while reading means an object that the constraints name is not
# in the netlist, or a command that the file cannot carry on its own.
utl::teeStringBegin
set failed [catch {read_sdc $sdc} error]
set messages [utl::teeStringEnd]
if {$failed} {
  puts "FAIL: $sdc does not read on the netlist: $error"
  exit 1
}
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages]
if {[llength $warnings]} {
  puts "FAIL: [llength $warnings] warnings reading $sdc, the first: [lindex $warnings 0]"
  exit 1
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "FAIL: $sdc defines no clock"
  exit 1
}
foreach clock $clocks {
  if {![llength [get_property [get_clocks $clock] sources]]} {
    puts "FAIL: clock $clock of $sdc has no source"
    exit 1
  }
}
puts "PASS: $sdc reads on the netlist with no warning, clocks [join $clocks {, }]"
