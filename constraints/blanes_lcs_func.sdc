# BLANES-LCS functional mode

# Clocks
# cfg_clk is mem_clk divided by two upstream, with rising edges aligned at the
# ports, so both start at 0 and their register paths are timed on that phase.
create_clock -name pix_clk -period 11.261 [get_ports pix_clk]
create_clock -name mem_clk -period 10.0 [get_ports mem_clk]
create_clock -name cfg_clk -period 20.0 -waveform {0 10.0} [get_ports cfg_clk]
create_clock -name cam_clk -period 13.468 [get_ports cam_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3 [get_clocks {pix_clk mem_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.35 [get_clocks cam_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Functional mode: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables and reset pins follow
# their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
# Every input is driven by a drive-4 buffer of the kit and every output sees
# 10 fF, about one flop input and 50 um of wire in the neighbouring block.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
# The SRAM has a typical view only, so it is derated by 10% at every corner.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew
# The SRAM view limits its address and mask pins to 0.04 ns, which no driver
# meets at the slow corner. The flow reads a copy without that limit, and those
# pins are held to this design limit instead.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl

# pix_clk: blender stream and raster, south edge
set pix_edge [at_mean_arrival pix_clk]
set pix_inputs [get_ports {blend_ready* disp_line_start disp_vblank}]
set pix_outputs [get_ports {blend_valid* blend_pixel*}]
set_input_delay {*}$pix_edge -max 5.0 $pix_inputs
set_input_delay {*}$pix_edge -min 0.0 $pix_inputs
set_output_delay {*}$pix_edge -max 4.5 $pix_outputs
set_output_delay {*}$pix_edge -min 0.0 $pix_outputs

# mem_clk: AXI4 read master, north edge
set mem_edge [at_mean_arrival mem_clk]
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rid m_axi_rdata* m_axi_rresp* m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_arid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}]
set_input_delay {*}$mem_edge -max 5.0 $axi_inputs
set_input_delay {*}$mem_edge -min 0.0 $axi_inputs
set_output_delay {*}$mem_edge -max 4.5 $axi_outputs
set_output_delay {*}$mem_edge -min 0.0 $axi_outputs

# mem_clk: clock-stop handshake, north edge
set_input_delay {*}$mem_edge -max 5.0 [get_ports stop_req]
set_input_delay {*}$mem_edge -min 0.0 [get_ports stop_req]
set_output_delay {*}$mem_edge -max 4.5 [get_ports stop_ack]
set_output_delay {*}$mem_edge -min 0.0 [get_ports stop_ack]

# cfg_clk: AXI4-Lite slave, north edge
set cfg_edge [at_mean_arrival cfg_clk]
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_input_delay {*}$cfg_edge -max 9.0 $axil_inputs
set_input_delay {*}$cfg_edge -min 0.0 $axil_inputs
set_output_delay {*}$cfg_edge -max 8.0 $axil_outputs
set_output_delay {*}$cfg_edge -min 0.0 $axil_outputs

# cam_clk: camera pass-through, west to east
set cam_edge [at_mean_arrival cam_clk]
set_input_delay {*}$cam_edge -max 5.4 [get_ports cam_in*]
set_input_delay {*}$cam_edge -min 0.0 [get_ports cam_in*]
set_output_delay {*}$cam_edge -max 6.0 [get_ports cam_out*]
set_output_delay {*}$cam_edge -min 0.0 [get_ports cam_out*]

# Resets
# The input delays only give each port an arrival for the bounds below. No
# reset port is synchronous to its clock.
set_input_delay {*}$pix_edge 0.0 [get_ports pix_rst_n]
set_input_delay {*}$mem_edge 0.0 [get_ports mem_rst_n]
set_input_delay {*}$cfg_edge 0.0 [get_ports cfg_rst_n]
set_input_delay {*}$cam_edge 0.0 [get_ports cam_rst_n]
# Each reset port asserts asynchronously and is released through a two-flop
# synchronizer of its own clock, so its path is bounded by one period of that
# clock and has no hold check.
set_max_delay 11.261 -ignore_clock_latency -from [get_ports pix_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports mem_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_max_delay 13.468 -ignore_clock_latency -from [get_ports cam_rst_n]
# cfg_rst_n also clears cfg_clk settings that mem_clk logic reads, so the list
# fetch takes the port through a two-flop synchronizer of its own and drops a
# list read that the reset overlaps: it holds the list address for three
# cycles after taking LIST_BASE, and sends it only if the synchronizer has not
# seen the reset by then. That path is bounded by one mem_clk period, because
# the fetch counts on the synchronizer seeing the assertion at most one cycle
# after the settings do.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks mem_clk]
# Asynchronous reset assertion, as above
set_false_path -hold -from [get_ports {pix_rst_n mem_rst_n cfg_rst_n cam_rst_n}]

# Crossings between pix_clk and mem_clk
# Every such path ends in a synchronizer or carries data held stable behind a
# synchronized handshake (FIFO words, layer copies, the commit bit), so it has
# no hold check. The path is bounded by the mem_clk period, which keeps the
# bits of a Gray count within one cycle of each other. No path crosses between
# cfg_clk or cam_clk and pix_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks mem_clk]
# Asynchronous crossing, as above
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks pix_clk]
# Asynchronous crossing, as above
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks mem_clk]
# Asynchronous crossing, as above
set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks pix_clk]

# Scan ports
# Chains 0 to 12 hold mem_clk flops, 13 to 17 pix_clk, 18 cfg_clk and 19 cam_clk.
set scan_out_mem [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set scan_out_pix [get_ports {scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay {*}$mem_edge 0.0 $scan_out_mem
set_output_delay {*}$pix_edge 0.0 $scan_out_pix
set_output_delay {*}$cfg_edge 0.0 [get_ports {scan_out[18]}]
set_output_delay {*}$cam_edge 0.0 [get_ports {scan_out[19]}]
# Functional mode: scan_in reaches only the scan data pins, which this mode
# never selects, so it is held like scan_en. A false path from it would leave
# the scan input of every chain's first flop unconstrained.
set_case_analysis 0 [get_ports scan_in*]
# scan_out carries the last flop of a chain, which only the shift mode reads.
set_false_path -to [get_ports scan_out*]
