set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_DIR)/solent_prd_$corner.lib

# ROUTED DESIGN AT ONE CORNER
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_DIR)/solent_prd_func.sdc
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
