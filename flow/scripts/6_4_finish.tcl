# Filler cells, supply connections, final checks, the final database and its
# timing on extracted parasitics

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
set ::clock_tree_built 1
load_stage $build/6_2_detailed_route.odb
set final $build/final
set reports $build/reports
file mkdir $final $reports

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# Checks
check_antennas -report_file $reports/6_3_antennas.rpt
if {![design_is_routed]} {
  error "finish: unrouted nets remain"
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final/6_final.odb
write_def $final/6_final.def
write_verilog $final/6_final.v

# Extracted timing
# The slow corner takes the kit's maximum RC rules and the fast corner its
# minimum ones, each extracted on its own and read back for its corner.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner extremum} {slow max fast min} {
  extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$extremum.calibre
  write_spef $final/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $final/6_final_$corner.spef
}
report_stage 6_3_finish
