// Return FIFO of one pipe, from mem_clk to the gated pixel clock
// The write half and the sixteen storage entries run on mem_clk, and every entry has its own clock gate, so a
// write needs no load-enable mux and the storage needs no reset. The read half runs on the gated pixel clock
// and moves the oldest entry into an output register. The pointers cross as 5-bit Gray counts, and the mem
// side clears its write pointer while it flushes the pipe with no line burst outstanding. The write half
// tells the read master whether one more beat fits, from its own pointer and the late read count.
module lcs_return_fifo (
  input  logic         mem_clk,
  input  logic         mem_rst_n,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         scan_en,

  // mem_clk side
  input  logic         mem_flush,
  input  logic         line_idle,
  input  logic         fifo_wr_valid,
  input  logic [127:0] fifo_wr_data,
  input  logic         fifo_wr_window_end,
  output logic         fifo_room,

  // pixel side
  input  logic         pix_run,
  output logic         fifo_rd_valid,
  output logic [127:0] fifo_rd_data,
  output logic         fifo_rd_window_end,
  input  logic         fifo_rd_pop
);

  localparam int unsigned DEPTH = 16;

  logic [4:0]   write_pointer;
  logic [4:0]   write_next;
  logic [4:0]   write_gray;
  logic         write_clear;
  logic [128:0] storage [DEPTH];

  logic [4:0]   read_gray_mem;
  logic [4:0]   read_count;
  logic [4:0]   used;
  logic [4:0]   write_gray_pix;
  logic [4:0]   read_pointer;
  logic [4:0]   read_next;
  logic [4:0]   read_gray;
  logic         read_load;

  // Write pointer
  assign write_clear = mem_flush && line_idle;
  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (fifo_wr_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [128:0] entry_q;

    lcs_clock_gate u_gate (
      .clk         (mem_clk),
      .enable      (fifo_wr_valid && (write_pointer[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {fifo_wr_window_end, fifo_wr_data};
    end

    assign storage[i] = entry_q;
  end

  // Read count and room
  lcs_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk      (mem_clk),
    .rst_n    (mem_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_mem)
  );

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_count <= '0;
    end else begin
      read_count[4] <= read_gray_mem[4];
      read_count[3] <= ^read_gray_mem[4:3];
      read_count[2] <= ^read_gray_mem[4:2];
      read_count[1] <= ^read_gray_mem[4:1];
      read_count[0] <= ^read_gray_mem[4:0];
    end
  end

  // The room flag is registered, so it is worked out for the next cycle from this cycle's write. The read
  // count only grows outside a flush, so a flag taken from its old value never lets a write overrun.
  assign used = write_pointer - read_count;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      fifo_room <= 1'b0;
    end else if (fifo_wr_valid) begin
      fifo_room <= used < 5'd15;
    end else begin
      fifo_room <= !used[4];
    end
  end

  // Write pointer into the pixel domain
  lcs_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk      (pix_clk),
    .rst_n    (pix_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_pix)
  );

  // Read half
  // An entry is taken only once the synchronized write pointer shows it, so it has been stable for at least
  // two pixel clock edges when the read mux is captured. The mux path is a qualified crossing. Nothing is
  // taken before pix_run, because the write pointer seen just after a pixel reset may still be stale.
  assign read_load = pix_run && (write_gray_pix != read_gray) && (!fifo_rd_valid || fifo_rd_pop);
  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      fifo_rd_valid <= 1'b0;
      fifo_rd_window_end <= 1'b0;
    end else begin
      if (read_load) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
        fifo_rd_window_end <= storage[read_pointer[3:0]][128];
      end
      if (read_load) begin
        fifo_rd_valid <= 1'b1;
      end else if (fifo_rd_pop) begin
        fifo_rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pix_clk) begin
    if (read_load) begin
      fifo_rd_data <= storage[read_pointer[3:0]][127:0];
    end
  end

endmodule
