# Global route on met1 to met4, repair on its parasitics, antenna repair

source flow/scripts/setup.tcl
source flow/scripts/antenna.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/global_route.tcl
load_tree_stage $build/5_2_cts_repair.odb
set reports $build/reports
file mkdir $reports

# Route (global_route.tcl)
complete_global_route $reports/6_1_congestion.rpt $build/6_1_global_route_overflow.odb

# Repair on global-route parasitics
# Every move reroutes its nets at once, so those routes get two congestion
# iterations instead of 30; repair_design with the full count had not
# finished its first pass after 12 minutes. As after the tree, the scan
# enable and test mode are lifted.
grt::set_congestion_iterations 2
estimate_parasitics -global_routing
report_slack
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_repair_timing.rpt

# Antennas
# The SRAM inputs carry an antenna gate area in the run-time LEF, so their
# nets are repaired here too. The 30% margin covers the step from guides to
# the detailed routes.
antenna_repair 5
check_placement -verbose
check_antennas -report_file $reports/6_1_antennas.rpt

# Diodes load their nets
# In the trial route five or six diodes sat on each return-FIFO gate enable,
# and a nor2_1 then drove them at 1.9 ns of slew. Slew and capacitance are
# repaired once more with the diodes in place. That repair put up to five
# drive-1 and drive-2 repeaters on a gate enable, 1.7 ns of the worst
# mem_clk setup path at ss (R17: +0.125 ns at a clock-gating check), which
# no later repair looked at, since its slack was over the repair stage's
# margin. Setup is repaired once more after it.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -repair_tns 100
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_1_congestion_diodes.rpt
check_antennas -report_file $reports/6_1_antennas_after_repair.rpt

global_connect
estimate_parasitics -global_routing
write_db $build/6_1_global_route.odb

report_stage 6_1_global_route
