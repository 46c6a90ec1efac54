# Rising arrival (late, slow corner, no derate) of every clock sink, on the
# tree stage's own placement estimate or, with SPEF, on the extracted layout
# (ODB, SPEF, OUT)

source flow/scripts/setup.tcl
source flow/scripts/clock_report.tcl
set ::clock_tree_built 1
load_stage $::env(ODB)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef -corner slow $::env(SPEF)
} else {
  set_routing_layers -signal met1-met4 -clock met3-met4
  estimate_parasitics -placement
}
unset_timing_derate
sta::find_timing

set out [open $::env(OUT) w]
set count 0
foreach port {pix_clk mem_clk cfg_clk cam_clk} {
  foreach iterm [tree_sinks [[[ord::get_db_block] findBTerm $port] getNet]] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "tree arrivals: $name is not in the timing graph"
    }
    set times [rise_arrivals $pin]
    if {![dict exists $times slow max]} {
      error "tree arrivals: $name has no slow arrival of $port"
    }
    puts $out [format "%s %s %.4f" $port [get_full_name $pin] [dict get $times slow max]]
    incr count
  }
}
close $out
puts "tree arrivals: $count sinks in $::env(OUT)"
