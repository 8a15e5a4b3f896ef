# Picture of the routed, filled database, for runs/ and the README.
read_db $::env(FLOW_DIR)/final.odb
save_image -width 1600 $::env(FLOW_DIR)/reports/routed.png
