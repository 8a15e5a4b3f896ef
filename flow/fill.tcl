source flow/load.tcl
set ::clock_tree_built 1
if {$::env(ECO)} {
  # The last ECO round's routed database (flow/backend.mk).
  load_stage $::env(ECO_ROUTED)
} else {
  load_stage detail_route.odb
}
set block [ord::get_db_block]
set reports $::env(FLOW_DIR)/reports
source flow/parasitics.tcl
rename_instance_nets

# TOPMETAL2 STRAPS
# Widened to their final width before the metal fill (flow/top_grid.tcl).
source flow/top_grid.tcl

# FILL CELLS
# Plain fill only. Decap cells placed after routing break Metal1 spacing to
# the wires, so all decap went in before detailed routing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# METAL FILL
# Metal2 to Metal4 take narrower fill at closer spacing than the platform's
# rules, which left them under the kit's 35% global density between the strips.
density_fill -rules flow/fill.json
global_connect

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def

# REPORTS
set_propagated_clock [all_clocks]
read_routed_parasitics final
report_slack $reports/final_timing.rpt
report_checks -path_delay max -format full_clock_expanded -digits 3 > $reports/final_worst_path.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $reports/final_worst_hold.rpt
report_design_area
