# Port buffers, electrical repair, legal placement and the placed timing report

source flow/scripts/setup.tcl
load_stage $build/4_2_scan.odb
data_repair_cells
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# Repair
# Every switching port gets a buffer of its own. scan_en and test_mode are
# constants in each mode, and scan_in is held in func, so buffering and repair
# would pass over their nets; they switch in the other mode, so the case
# analysis is lifted for repair.
unset_case_analysis [get_ports {scan_en test_mode scan_in*}]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Nets over 500 um get repeaters. Without the limit the global route needed
# about 8,000 antenna diodes, whose load broke the slew limit on long nets.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 500
set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]

# Legalization
# conb_1 next to some cells breaks npc.2, so it is padded by a site.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Every endpoint is constrained in func; check_setup only warns.
utl::teeStringBegin
check_setup -unconstrained_endpoints
if {[utl::teeStringEnd] ne ""} {
  error "resize: unconstrained endpoints in func"
}

write_db $build/4_3_resize.odb

# Placed timing
proc report_clock_slack {corner} {
  set worst {}
  set total {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set end [lindex [find_timing_paths -path_group $name -path_delay max -corner $corner] 0]
    dict set worst $name [expr {$end eq "" ? "none" : [format %.3f [expr {[$end slack] * 1e9}]]}]
    dict set total $name 0.0
  }
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 -corner $corner] {
    set clock [$end target_clk]
    if {$clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    dict set total $name [expr {[dict get $total $name] + [$end slack] * 1e9}]
  }
  puts "placed timing at $corner (setup, ns)"
  puts [format "%-10s %10s %12s" clock WNS TNS]
  dict for {name value} $worst {
    puts [format "%-10s %10s %12.3f" $name $value [dict get $total $name]]
  }
}

set reports $build/reports
file mkdir $reports
report_clock_slack slow
report_clock_slack fast
sta::redirect_file_begin $reports/4_3_resize_timing.rpt
report_clock_slack slow
report_clock_slack fast
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area
