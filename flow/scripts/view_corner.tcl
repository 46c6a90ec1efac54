# The final layout at one corner (VIEW_CORNER, VIEW_PVT), in a session of
# its own. With several corners loaded, the propagated clock latency mixes
# them and the fast views take the slow clock-to-output, which hides hold
# misses at the top.

set_thread_count $::env(NUM_CORES)
set build $::env(BUILD_DIR)
set handoff $build/handoff
set corner $::env(VIEW_CORNER)
set pvt $::env(VIEW_PVT)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$pvt.lib
read_liberty $build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $build/final/6_final.odb
