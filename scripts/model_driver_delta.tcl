# Timing model of a placed database with and without the functional SDC's
# driving cells, at one corner a run, on the flow's fitted wire RC (run record
# R14). It measures what the assumed driver adds to the model's arcs on this
# block before the final database is made again; the hand-off models come
# from scripts/views_model.tcl on routed parasitics.
#
# MODEL_CORNER  slow or fast (the corners that flow/layer_rc.tcl fits)
# MODEL_LIBS    that corner's libraries
# MODEL_DB      a database with the clock tree built
# MODEL_DIR     output folder
# MODEL_SDC     with_drivers: constraints/solent_prd_func.sdc as the flow
#               reads it, written back to MODEL_DIR; without_drivers: that
#               written file less its set_driving_cell commands
set corner $::env(MODEL_CORNER)
set dir $::env(MODEL_DIR)
set variant $::env(MODEL_SDC)

define_corners $corner
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_db $::env(MODEL_DB)

# The fitted RC of this corner only.
set file [open flow/layer_rc.tcl]
set applied 0
foreach line [split [read $file] "\n"] {
  if {[regexp "^set_(layer|wire)_rc .*-corner $corner " $line]} {
    eval $line
    incr applied
  }
}
close $file
if {!$applied} {
  puts "FAIL: flow/layer_rc.tcl gives no RC for corner $corner"
  exit 1
}
estimate_parasitics -placement

set ::clock_tree_built 1
set written $dir/func_$corner.sdc
if {$variant eq "with_drivers"} {
  read_sdc constraints/solent_prd_func.sdc
  write_sdc -no_timestamp $written
} elseif {$variant eq "without_drivers"} {
  set file [open $written]
  set kept {}
  set removed 0
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_driving_cell\y} $line]} {
      incr removed
    } else {
      lappend kept $line
    }
  }
  close $file
  if {!$removed} {
    puts "FAIL: $written sets no driving cell to leave out"
    exit 1
  }
  set file [open $dir/func_${corner}_without_drivers.sdc w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "left out: $removed set_driving_cell commands"
  read_sdc $dir/func_${corner}_without_drivers.sdc
} else {
  puts "FAIL: MODEL_SDC is $variant, not with_drivers or without_drivers"
  exit 1
}
report_wns
report_tns
write_timing_model -library_name solent_prd_$corner -cell_name solent_prd $dir/${variant}_$corner.lib
