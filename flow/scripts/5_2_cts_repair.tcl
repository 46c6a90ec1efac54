# Timing repair against the built trees, setup and hold at both corners

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl

load_tree_stage $build/5_1_cts.odb
estimate_parasitics -placement

# Repair
# The scan enable and test mode are lifted as in the placed repair, so that
# the shift paths through the scan inputs get their hold buffers too. The
# margins cover the step from placement parasitics to extraction, which cost
# the return-FIFO gate enables 0.4 ns of setup in the trial route.
unset_case_analysis [get_ports {scan_en test_mode}]

# The pix_rst_n path of shift passes the test-mode reset mux to about 500
# reset pins of the layer copy through two chains of placement buffers. At
# +0.39 ns (R24) it stayed above the setup margin and was never repaired, so
# for this repair its budget is one pix_clk period less 0.4 ns, and the
# period is put back afterwards.
set reset_budget [get_property [get_clocks pix_clk] period]
set_max_delay [expr {$reset_budget - 0.4}] -ignore_clock_latency -from [get_ports pix_rst_n]
report_checks -path_delay max -corner slow -from [get_ports pix_rst_n] -format end -endpoint_count 1
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -verbose
set_max_delay $reset_budget -ignore_clock_latency -from [get_ports pix_rst_n]
report_checks -path_delay max -corner slow -from [get_ports pix_rst_n] -format end -endpoint_count 1

repair_timing -hold -hold_margin 0.15 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build/5_2_cts_repair.odb

report_stage 5_2_cts_repair
