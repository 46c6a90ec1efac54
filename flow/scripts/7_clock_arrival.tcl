# Clock arrival at the port registers of the final trees, one mode and corner
# (VIEW_SDC, VIEW_CORNER, VIEW_PVT, VIEW_ARRIVAL)

set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
set handoff $build/handoff
set corner $::env(VIEW_CORNER)
set pvt $::env(VIEW_PVT)

# One corner a session, as in sign-off, so that the latencies do not mix
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$pvt.lib
read_liberty $build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $build/final/6_final.odb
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
