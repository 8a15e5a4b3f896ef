set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_DIR)/solent_prd_$corner.lib

# ROUTED DESIGN AT ONE CORNER
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# MODEL CONSTRAINTS
# The chip drives the block's pins with cells of its own. With a driving cell
# on the clock port, write_timing_model counts that cell's delay into the
# clocks' insertion delay and into every arc, so the chip would count a driver
# twice. The model is written from the functional SDC without its
# set_driving_cell commands (a command running on over lines ending in a
# backslash is taken whole); the rest of the mode is read as written.
set sdc $::env(VIEWS_SDC_DIR)/solent_prd_func.sdc
set model_sdc $::env(VIEWS_DIR)/logs/model_$corner.sdc
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set kept {}
set removed 0
set command ""
foreach line $lines {
  append command $line
  if {[regexp {\\$} $line]} {
    append command "\n"
    continue
  }
  if {[regexp {^\s*set_driving_cell\y} $command]} {
    incr removed
  } else {
    lappend kept $command
  }
  set command ""
}
if {$command ne ""} {
  puts "FAIL: $sdc ends inside a command continued over lines"
  exit 1
}
set file [open $model_sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "model constraints: $removed set_driving_cell commands of $sdc left out in $model_sdc"
read_sdc $model_sdc

# The timer's own view of the constraints, written back, must hold no driving
# cell: one that the filter missed would be counted into the model's arcs.
set check_sdc $::env(VIEWS_DIR)/logs/model_${corner}_read.sdc
write_sdc -no_timestamp $check_sdc
set file [open $check_sdc]
set text [read $file]
close $file
if {[regexp -line {^.*set_driving_cell.*$} $text line]} {
  puts "FAIL: the constraints read for the $corner model still set a driving cell: $line"
  exit 1
}
report_parasitic_annotation
report_wns
report_tns

write_timing_model -library_name solent_prd_$corner -cell_name solent_prd $model

# SUPPLY PINS
# The model maker writes the supply taps as signal inputs. They become pg_pin
# groups at the corner's voltage, so that the chip's timer does not take them
# for undriven inputs.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  puts "FAIL: $model gives no nominal voltage"
  exit 1
}
set replaced 0
foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set pattern [format {pin\("%s"\) \x7b[^\x7d]*\x7d} $name]
  set group [format "pg_pin(\"%s\") \x7b\n      voltage_name : %s;\n      pg_type : %s;\n    \x7d" $name $name $type]
  incr replaced [regsub $pattern $text $group text]
  regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map ($name, $level);\n" text
}
if {$replaced != 2} {
  puts "FAIL: $model holds $replaced of the two supply pins"
  exit 1
}
set file [open $model w]
puts -nonewline $file $text
close $file
