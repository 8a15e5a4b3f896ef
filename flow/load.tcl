proc load_stage {odb {sdc ""}} {
  set_thread_count $::env(OPENROAD_THREADS)

  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }

  read_db $::env(FLOW_DIR)/$odb
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  read_sdc $sdc
  source flow/layer_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}
