# Worst slack of the hand-off views in a fresh OpenSTA session, one mode and
# corner (HANDOFF, MODE, CORNER, PVT, SRAM_LIBERTY, OUT)

set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set pvt $::env(PVT)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$pvt.lib
read_liberty $::env(SRAM_LIBERTY)
read_verilog $handoff/blanes_lcs.v
link_design blanes_lcs
read_spef $handoff/blanes_lcs_$corner.spef

set ::blanes_lcs_corner $pvt
read_sdc $handoff/blanes_lcs_$mode.sdc

# Worst path of every endpoint, as sign-off lists them
# A port has no '/' in its name, so a path from an input or to an output is
# told by its start or end.
set out [open $::env(OUT) w]
puts $out [join {mode corner side check slack endpoint startpoint} \t]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$slack > 1e10 || $slack < -1e10} {
      continue
    }
    set endpoint [get_full_name [$end pin]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $out [join [list $mode $pvt $side [$end check_role] [format %.6f [sta::time_sta_ui $slack]] $endpoint $startpoint] \t]
  }
}
close $out
