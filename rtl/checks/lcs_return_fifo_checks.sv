// Return FIFO properties, bound into every lcs_return_fifo
// Each half is checked on its own clock and reset, following "Formal methods of hardware design and
// verification" (section "Modularity and scalability in PSL"): one small set of properties per unit.
module lcs_return_fifo_checks (
  input logic       mem_clk,
  input logic       mem_rst_n,
  input logic       pix_clk,
  input logic       pix_rst_n,

  input logic       mem_flush,
  input logic       line_idle,
  input logic       fifo_wr_valid,
  input logic [4:0] write_pointer,
  input logic [4:0] write_gray,
  input logic [4:0] fifo_read_count,

  input logic       fifo_rd_valid,
  input logic       fifo_rd_pop,
  input logic       read_load,
  input logic [4:0] read_gray,
  input logic [4:0] write_gray_pix
);

  logic [4:0] fill;
  logic [4:0] read_count_last;
  logic       read_count_jumped;
  logic       read_count_jump;

  assign fill = write_pointer - fifo_read_count;
  assign read_count_jump = (fifo_read_count != read_count_last) && (fifo_read_count != read_count_last + 5'd1);

  // Read count that jumped (modelling code)
  // A pixel reset clears the read pointer before the mem side starts its flush, so the fill level means
  // nothing from such a jump until the flush.
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_count_last <= '0;
      read_count_jumped <= 1'b0;
    end else begin
      read_count_last <= fifo_read_count;
      if (mem_flush) begin
        read_count_jumped <= 1'b0;
      end else if (read_count_jump) begin
        read_count_jumped <= 1'b1;
      end
    end
  end

  // Write half (mem_clk)
  // The mem side sees the read pointer late, so its fill level is never below the true one and a write
  // that it allows cannot overwrite an unread entry.
  property no_write_when_full;
    @(posedge mem_clk) disable iff (!mem_rst_n || mem_flush || read_count_jumped || read_count_jump)
      fifo_wr_valid |-> (fill < 5'd16);
  endproperty

  property no_write_in_flush;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      mem_flush |-> !fifo_wr_valid;
  endproperty

  property pointer_clear_in_flush;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      (write_pointer != $past(write_pointer)) && (write_pointer != $past(write_pointer) + 5'd1)
        |-> $past(mem_flush) && $past(line_idle);
  endproperty

  property write_gray_one_bit;
    @(posedge mem_clk) disable iff (!mem_rst_n)
      !$past(mem_flush) |-> ($countones(write_gray ^ $past(write_gray)) <= 1);
  endproperty

  assert property (no_write_when_full);
  assert property (no_write_in_flush);
  assert property (pointer_clear_in_flush);
  assert property (write_gray_one_bit);

  // Read half (gated pix_clk)
  property no_load_when_empty;
    @(posedge pix_clk) disable iff (!pix_rst_n)
      read_load |-> (write_gray_pix != read_gray);
  endproperty

  property no_pop_when_empty;
    @(posedge pix_clk) disable iff (!pix_rst_n)
      fifo_rd_pop |-> fifo_rd_valid;
  endproperty

  property read_gray_one_bit;
    @(posedge pix_clk) disable iff (!pix_rst_n)
      $countones(read_gray ^ $past(read_gray)) <= 1;
  endproperty

  assert property (no_load_when_empty);
  assert property (no_pop_when_empty);
  assert property (read_gray_one_bit);

endmodule

bind lcs_return_fifo lcs_return_fifo_checks u_return_fifo_checks (
  .mem_clk         (mem_clk),
  .mem_rst_n       (mem_rst_n),
  .pix_clk         (pix_clk),
  .pix_rst_n       (pix_rst_n),
  .mem_flush       (mem_flush),
  .line_idle       (line_idle),
  .fifo_wr_valid   (fifo_wr_valid),
  .write_pointer   (write_pointer),
  .write_gray      (write_gray),
  .fifo_read_count (read_count),
  .fifo_rd_valid   (fifo_rd_valid),
  .fifo_rd_pop     (fifo_rd_pop),
  .read_load       (read_load),
  .read_gray       (read_gray),
  .write_gray_pix  (write_gray_pix)
);
