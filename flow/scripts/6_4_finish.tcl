# Filler cells, supply connections, final checks, the final database and its
# timing on extracted parasitics

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/extract.tcl
set ::clock_tree_built 1
load_stage $build/6_3_eco_5.odb
set final $build/final
set reports $build/reports
file mkdir $final $reports

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# Checks
check_antennas -report_file $reports/6_4_antennas.rpt
if {![design_is_routed]} {
  error "finish: unrouted nets remain"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v

# Extracted timing
extract_corners $final 6_final_
report_stage 6_4_finish
