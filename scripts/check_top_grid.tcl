# Runs the fill stage's TopMetal2 step (flow/top_grid.tcl) on CHECK_DB, the
# power grid stage's database, before placement, and writes nothing. The
# step prints a FAIL line and stops if the grid below TopMetal1 does not come
# back as it was.
read_db $::env(CHECK_DB)
set top_grid_check_args -floorplanning
source flow/top_grid.tcl
puts "PASS: top_grid on $::env(CHECK_DB)"
