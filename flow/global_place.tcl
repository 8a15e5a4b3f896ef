source flow/load.tcl
load_stage pdn.odb
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# By default the placer is free over the whole core, timing-driven and
# routability-driven, as in runs P4 to P7. The only placement whose global
# route converged with no overflow (run record R1) was of this kind; the
# fences of run record R3 took fewer nets across the strips but overflowed
# four times as much and lost 5 ns of setup. PLACE_FENCES=1 in the
# environment brings them back.
if {[info exists ::env(PLACE_FENCES)] && $::env(PLACE_FENCES)} {
  source flow/place_fences.tcl
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_DIR)/global_place.odb
