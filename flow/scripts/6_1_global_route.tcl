# Global route on met1 to met4, repair on its parasitics, antenna repair

source flow/scripts/setup.tcl
source flow/scripts/antenna.tcl
source flow/scripts/clock_report.tcl
load_tree_stage $build/5_2_cts_repair.odb
set reports $build/reports
file mkdir $reports

# Layer adjustments
# More is held back on met1 and met2 than the stock 0.2, for pin access, and
# less on met3 and met4, which carry the long runs between the spine and the
# SRAM faces.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Route
# Congestion is allowed so that the map is written, and the stage then stops
# on any overflow.
set congestion $reports/6_1_congestion.rpt
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose
if {[file exists $congestion] && [file size $congestion] > 0} {
  write_db $build/6_1_global_route_overflow.odb
  error "global route: overflow, see $congestion and 6_1_global_route_overflow.odb"
}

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
