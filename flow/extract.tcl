source flow/load.tcl
source flow/parasitics.tcl
load_stage $::env(EXTRACT_ODB)
rename_instance_nets
write_routed_spef $::env(EXTRACT_NAME)
