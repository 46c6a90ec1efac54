name,figure,value
blanes_lcs,bench_first_pixel_cycles,7
blanes_lcs,bench_pix_reset_release_cycles,10
blanes_lcs,bench_read_mbps,1049
blanes_lcs,bench_stop_frame_pct,82.841
blanes_lcs,bench_stop_restarts,20
blanes_lcs,bench_underrun_cycles,0
blanes_lcs,cell_area_um2,1.03094e+06
blanes_lcs,core_area_um2,6.35201e+06
blanes_lcs,die_area_um2,6.46366e+06
blanes_lcs,excepted_endpoints,15154
blanes_lcs,exceptions,26
blanes_lcs,hold_slack_ns,0.042435
blanes_lcs,max_delays_ns,54.729
blanes_lcs,period_ns,11.261
blanes_lcs,power_mw,207.217
blanes_lcs,setup_slack_ns,0.124305
blanes_lcs,synth_cells,43530
blanes_lcs,timed_endpoints,78805
blanes_lcs,wire_length_um,4.68407e+06
