name,figure,value
blanes_lcs,bench_first_pixel_cycles,7
blanes_lcs,bench_pix_reset_release_cycles,10
blanes_lcs,bench_read_mbps,1049
blanes_lcs,bench_stop_frame_pct,82.841
blanes_lcs,bench_stop_restarts,20
blanes_lcs,bench_underrun_cycles,0
blanes_lcs,cell_area_um2,1.01791e+06
blanes_lcs,core_area_um2,6.35201e+06
blanes_lcs,die_area_um2,6.46366e+06
blanes_lcs,excepted_endpoints,15208
blanes_lcs,exceptions,26
blanes_lcs,hold_slack_ns,0.085919
blanes_lcs,max_delays_ns,54.729
blanes_lcs,period_ns,11.261
blanes_lcs,power_mw,208.825
blanes_lcs,setup_slack_ns,0.258792
blanes_lcs,synth_cells,43801
blanes_lcs,timed_endpoints,78893
blanes_lcs,wire_length_um,4.64158e+06
