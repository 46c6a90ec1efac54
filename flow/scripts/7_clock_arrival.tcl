# Clock arrival at the port registers of the final trees, one mode and corner
# (VIEW_SDC, VIEW_CORNER, VIEW_PVT, VIEW_ARRIVAL)

source flow/scripts/view_corner.tcl
read_spef $handoff/blanes_lcs_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The port delays count from the register that at_mean_arrival picks for
# each clock, at that register's early and late arrival of the rising edge.
set rows [list [join {clock mean early late reference} \t]]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    error "clock arrival: $clock has no register on its tree"
  }
  set reference [lindex $words 3]
  set early [get_property $reference arrival_min_rise]
  set late [get_property $reference arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "clock arrival: no arrival at [get_full_name $reference]"
  }
  lappend rows [join [list $clock [format %.4f [mean_clock_arrival $clock]] $early $late [get_full_name $reference]] \t]
}
set table [open $::env(VIEW_ARRIVAL) w]
puts $table [join $rows \n]
close $table
