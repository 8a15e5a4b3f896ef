name,figure,value
solent_prd,bench_bist_end_ns,55281.4
solent_prd,bench_bist_start_ns,431.97
solent_prd,bench_report_cycles,64679
solent_prd,bench_search_end_ns,756001
solent_prd,bench_search_start_ns,294193
solent_prd,cell_area_um2,1.69655e+06
solent_prd,core_area_um2,4.59433e+06
solent_prd,core_aspect,1.49995
solent_prd,die_area_um2,4.68961e+06
solent_prd,excepted_endpoints,698
solent_prd,exceptions,24
solent_prd,hold_slack_ns,0.024305
solent_prd,max_delays_ns,57.14
solent_prd,period_ns,7.14
solent_prd,power_mw,111.691
solent_prd,setup_slack_ns,0.086246
solent_prd,synth_cells,153736
solent_prd,timed_endpoints,52255
solent_prd,wire_length_um,6.10536e+06
