name,figure,value
solent_prd,bench_report_cycles,64679
solent_prd,cell_area_um2,1.61838e+06
solent_prd,core_area_um2,4.59433e+06
solent_prd,core_aspect,1.49995
solent_prd,die_area_um2,4.68961e+06
solent_prd,excepted_endpoints,702
solent_prd,exceptions,24
solent_prd,hold_slack_ns,0.047468
solent_prd,max_delays_ns,57.14
solent_prd,period_ns,7.14
solent_prd,power_mw,101.728
solent_prd,setup_slack_ns,0.021957
solent_prd,synth_cells,143763
solent_prd,timed_endpoints,49480
solent_prd,wire_length_um,5.85485e+06
