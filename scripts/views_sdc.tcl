set mode $::env(VIEWS_MODE)

# ROUTED DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_SPEF_SLOW)
read_spef -corner fast $::env(VIEWS_SPEF_FAST)

# MODE CONSTRAINTS
# The port budgets take the register nearest the mean clock arrival as their
# reference pin. It is chosen here on routed parasitics, and the written file
# names it, so no procedure of the constraints is needed to read it back.
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(VIEWS_SDC)
set messages [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\]} $messages]
if {$warnings} {
  puts "FAIL: $warnings warnings while reading $::env(VIEWS_SDC) on $::env(VIEWS_DB); a constraint that matches nothing would be dropped from the view"
  exit 1
}
write_sdc -no_timestamp $::env(VIEWS_DIR)/solent_prd_$mode.sdc
