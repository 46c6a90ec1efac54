include = "signoff/blanes_lcs.limits.toml"
design = "design.json"

# About 60,000 cells flat with eight SRAMs: every tool gets three times its
# usual time-out
patience = 3

# cfg_clk is mem_clk divided by two upstream, rising edges aligned
related_clocks = [["mem_clk", "cfg_clk"]]

[files]
synth = "build/blanes_lcs/synth/1_2_yosys.v"
odb = "build/blanes_lcs/final/6_final.odb"
gds = "build/blanes_lcs/final/6_final.gds"

# The flow's run-time copy of the LEF, with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/blanes_lcs/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/blanes_lcs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blanes_lcs_shift.sdc"]

# Directed runs, one for each repaired fault of the commit, the frame count,
# the resets, the list read and the clock stop; design.json's bench holds twelve
# runs at most
[[extra_bench]]
top = "blanes_lcs_tb"
files = ["tb/blanes_lcs_tb.sv"]
inc = ["tb"]
plusargs = [
  "+test=pause_commit +case=pause_commit +seed=13",
  "+test=arready_stall +case=arready_stall +seed=14",
  "+test=tiny_frames +case=tiny_frames +seed=15",
  "+test=reset_mem_paused +case=reset_mem_paused +seed=16",
  "+test=reset_pix_edge +case=reset_pix_edge +seed=17",
  "+test=list_retry +case=list_retry +seed=18",
  "+test=reset_mem_status +case=reset_mem_status +seed=19",
  "+test=reset_cfg_read +case=reset_cfg_read +seed=20",
  "+test=stop_pix_reset +case=stop_pix_reset +seed=21",
  "+test=reset_cfg_list_start +case=reset_cfg_list_start +seed=22",
  "+test=stop_pix_reset_held +case=stop_pix_reset_held +seed=23",
  "+test=stop_reset_mem +case=stop_reset_mem +seed=24",
]

# Planted faults, one for each repaired fault of the commit, the frame count,
# the resets, the list fetch and the clock stop, and one for the testbench's
# check of stop_ack in a mem_clk reset
[[fault]]
patch = "tests/cases/faults/frame_toggle_early.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run pause_commit failed"

[[fault]]
patch = "tests/cases/faults/take_waits_for_drain.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run tiny_frames failed"

[[fault]]
patch = "tests/cases/faults/flush_count_early.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run reset_mem_paused failed"

[[fault]]
patch = "tests/cases/faults/commit_bit_pix_reset.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run reset_pix_edge failed"

[[fault]]
patch = "tests/cases/faults/pending_frame_start_first.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run list_retry failed"

[[fault]]
patch = "tests/cases/faults/pix_running_synchronized.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run reset_mem_status failed"

[[fault]]
patch = "tests/cases/faults/gate_answer_ignored.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run stop_pix_reset failed"

[[fault]]
patch = "tests/cases/faults/hold_low_one_cycle.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run stop_pix_reset failed"

[[fault]]
patch = "tests/cases/faults/reset_answer_ignored.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run stop_pix_reset_held failed"

[[fault]]
patch = "tests/cases/faults/reset_answer_unaged.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run stop_pix_reset_held failed"

[[fault]]
patch = "tests/cases/faults/list_address_unheld.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run reset_cfg_list_start failed"

[[fault]]
patch = "tests/cases/faults/stop_ack_unreset.patch"
command = "JOBS=3 scripts/run_assertions.sh"
says = "assertions: run stop_reset_mem failed"

# The sign-off crossing check leaves cfg_clk to mem_clk paths to timing, so the
# project's own check on the synthesized netlist catches this one
[[fault]]
patch = "tests/cases/faults/enable_unsynchronized.patch"
command = "JOBS=3 make check-reset-crossing"
says = "u_cfg_regs.cfg_enable -> u_desc_fetch.state_q"

# The RTL has the scan ports, with scan_out tied low; the chains are stitched
# after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Fixed AXI read fields
[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arsize"]
reason = "every line and list read is an INCR burst of 16-byte beats"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register port answers only OKAY (00) or SLVERR (10)"

# Port drivers and loads, which the integrator does not give
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# In shift the functional ports keep their functional budgets, and the scan
# ports get 10 ns of the 50 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns limit on address and mask pins is met by no sky130hd driver at ss_100C_1v60; these pins are held to the SDC's 0.5 ns design limit"

# Crossings between pix_clk and mem_clk, and the cfg_clk reset into mem_clk;
# cam_clk crosses nothing asynchronous
[[crossing]]
scheme = "synchroniser"
from = ["*read_gray*", "*write_gray*", "*consumed_gray*", "g_pipe[*].u_return_fifo.read_pointer", "g_pipe[*].u_return_fifo.write_pointer"]
reason = "Gray-coded FIFO pointers and consumed-window counts; synthesis merges the top bit of each Gray pointer with the equal top bit of its binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["*frame_toggle_q*", "u_layer_state.shadow_ready", "*launch_toggle_q*", "*overrun_toggle*", "*underrun_toggle*"]
reason = "frame toggle, shadow_ready level, launch toggle and the per-pipe error toggles"

[[crossing]]
scheme = "synchroniser"
from = ["*stop_window*", "*gate_closed*", "*closed_answer*", "*open_answer*", "*reset_answer*", "*pix_run*", "*stop_reset*", "*mem_flush*", "*mem_hold*"]
reason = "levels of the clock-stop sequence and the restart handshake"

[[crossing]]
scheme = "qualified"
from = ["*u_return_fifo*entry_q*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["*shadow_q*", "*shadow_display_q*", "u_layer_state.mem_display", "*frame_commit_q*", "*launch_cover_q*"]
reason = "layer list and display fields held stable while the synchronized shadow_ready or mem_hold (pix_start) qualifies the load; frame_commit_q is written a pixel cycle before the frame toggle flips and has no reset, and launch_cover_q changes only with the launch toggle, so each is stable when its synchronized toggle is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pix_rst_n", "mem_rst_n", "cam_rst_n"]
reason = "asynchronous reset ports, each released by its own reset synchronizer"

# The cfg_clk settings that cfg_rst_n clears reach mem_clk as timed paths,
# which scripts/reset_crossing.py checks
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.*"]
reason = "asynchronous reset port, released by its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_desc_fetch.u_cfg_running_sync.*"]
reason = "cfg_rst_n on mem_clk: while it is low no list read starts and every list read under way is dropped, since the settings that the read took may have been cut; the ERROR clear pulse is left unqualified, so a write to ERROR not yet answered when cfg_rst_n asserts may be lost or clear some bits only"

# In test_mode every asynchronous reset pin follows its port through the test
# mux, and the ports are held inactive while shifting
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["pix_rst_n", "mem_rst_n", "cfg_rst_n", "cam_rst_n"]
reason = "shift mode bypasses the reset synchronizers by design; the reset ports are held inactive during shift"
