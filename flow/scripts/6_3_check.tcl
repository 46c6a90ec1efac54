# Electrical and timing checks of the routed ECO in one mode (MODE=func or
# shift), on its own extraction

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
source flow/scripts/extract.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set eco $build/eco
set reports $build/reports
read_db $eco/6_3_routed.odb
read_constraints constraints/blanes_lcs_$mode.sdc
source $platform/setRC.tcl

# Parasitics
# The functional check extracts and the shift check reads that extraction,
# since one session holds one mode.
if {$mode eq "func"} {
  extract_corners $eco routed_
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $eco/routed_$corner.spef
  }
}

# Checks
set violations [report_violations "routed, $mode"]
report_slack
sta::redirect_file_begin $reports/6_3_check_$mode.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
sta::redirect_file_end

set failures {}
if {$violations > 0} {
  lappend failures "$violations slew, capacitance or fanout violations"
}
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner] 0]
    if {$path eq ""} {
      lappend failures "no $check path at $corner"
    } elseif {[$path slack] < 0} {
      lappend failures [format "%s at %s %.3f ns" $check $corner [expr {[$path slack] * 1e9}]]
    }
  }
}
if {[llength $failures]} {
  error "eco check, $mode: [join $failures {; }]"
}
puts "eco check, $mode: no violations, setup and hold met at both corners"
