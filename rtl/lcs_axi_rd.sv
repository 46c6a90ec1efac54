// AXI4 read master for line and list bursts
// Line bursts use ID 0 and return in issue order, so a 16-entry tag FIFO gives the pipe and the window-end flag
// of each returning burst. The list uses ID 1. R enters a two-entry skid buffer at the port, and its head beat
// is routed from there. A line beat waits in the buffer while its return FIFO is full, and m_axi_rready falls
// only when both entries are taken. List beats, beats dropped in a flush and beats of no outstanding burst
// never wait.
module lcs_axi_rd
  import lcs_pkg::*;
#(
  parameter int unsigned NUM_PIPES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mem_flush,

  // line requests from the scheduler
  input  logic                  line_ar_valid,
  output logic                  line_ar_ready,
  input  logic [ADDR_WIDTH-1:0] line_ar_addr,
  input  logic [3:0]            line_ar_len,
  input  logic [2:0]            line_ar_pipe,
  input  logic                  line_ar_window_end,

  // list request and data
  input  logic                  desc_ar_valid,
  output logic                  desc_ar_ready,
  input  logic [ADDR_WIDTH-1:0] desc_ar_addr,
  input  logic [7:0]            desc_ar_len,
  output logic                  desc_r_valid,
  output logic [127:0]          desc_r_data,
  output logic [1:0]            desc_r_resp,
  output logic                  desc_r_last,

  // return FIFO write side
  output logic [NUM_PIPES-1:0]  fifo_wr_valid,
  output logic [127:0]          fifo_wr_data,
  output logic                  fifo_wr_window_end,
  input  logic [NUM_PIPES-1:0]  fifo_room,

  output logic                  line_idle,
  output logic                  axi_idle,
  output logic                  line_read_error,

  // AXI4 read master
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic                  m_axi_arid,
  output logic [ADDR_WIDTH-1:0] m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic                  m_axi_rid,
  input  logic [127:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam int unsigned TAG_DEPTH = 16;

  typedef struct packed {
    logic [2:0] pipe;
    logic       window_end;
  } tag_t;

  logic                  ar_valid_q;
  logic                  ar_id_q;
  logic [ADDR_WIDTH-1:0] ar_addr_q;
  logic [7:0]            ar_len_q;

  logic [3:0]            tag_q [TAG_DEPTH];
  logic [3:0]            tag_write_q;
  logic [3:0]            tag_read_q;
  logic [4:0]            tag_count_q;
  tag_t                  tag_head;
  logic                  tag_full;
  logic                  tag_push;
  logic                  tag_pop;

  logic                  desc_outstanding_q;

  logic                  rready_q;
  logic [1:0]            skid_count_q;
  logic                  skid_write_q;
  logic                  skid_read_q;
  logic                  skid_id_q [2];
  logic [127:0]          skid_data_q [2];
  logic [1:0]            skid_resp_q [2];
  logic                  skid_last_q [2];
  logic [1:0]            skid_count_next;
  logic                  r_accept;
  logic                  head_valid;
  logic                  head_id;
  logic [1:0]            head_resp;
  logic                  head_last;
  logic                  line_beat;
  logic                  line_owned;
  logic                  line_write;
  logic                  head_room;
  logic                  line_taken;
  logic                  desc_beat;
  logic                  head_pop;

  // Address register
  // A request is taken only into an empty register, so neither ready input depends on m_axi_arready.
  assign tag_full = tag_count_q == 5'(TAG_DEPTH);
  assign desc_ar_ready = !ar_valid_q;
  assign line_ar_ready = !ar_valid_q && !desc_ar_valid && !tag_full;
  assign tag_push = line_ar_valid && line_ar_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_id_q <= 1'b0;
      ar_addr_q <= '0;
      ar_len_q <= '0;
    end else if (ar_valid_q) begin
      if (m_axi_arready) begin
        ar_valid_q <= 1'b0;
      end
    end else if (desc_ar_valid) begin
      ar_valid_q <= 1'b1;
      ar_id_q <= 1'b1;
      ar_addr_q <= desc_ar_addr;
      ar_len_q <= desc_ar_len;
    end else if (tag_push) begin
      ar_valid_q <= 1'b1;
      ar_id_q <= 1'b0;
      ar_addr_q <= line_ar_addr;
      ar_len_q <= {4'h0, line_ar_len};
    end
  end

  assign m_axi_arvalid = ar_valid_q;
  assign m_axi_arid = ar_id_q;
  assign m_axi_araddr = ar_addr_q;
  assign m_axi_arlen = ar_len_q;
  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;

  // Tag FIFO
  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_q[tag_write_q] <= {line_ar_pipe, line_ar_window_end};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write_q <= '0;
      tag_read_q <= '0;
      tag_count_q <= '0;
    end else begin
      if (tag_push) begin
        tag_write_q <= tag_write_q + 4'd1;
      end
      if (tag_pop) begin
        tag_read_q <= tag_read_q + 4'd1;
      end
      if (tag_push && !tag_pop) begin
        tag_count_q <= tag_count_q + 5'd1;
      end else if (tag_pop && !tag_push) begin
        tag_count_q <= tag_count_q - 5'd1;
      end
    end
  end

  assign tag_head = tag_q[tag_read_q];

  // List burst in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_outstanding_q <= 1'b0;
    end else if (!ar_valid_q && desc_ar_valid) begin
      desc_outstanding_q <= 1'b1;
    end else if (desc_beat && head_last) begin
      desc_outstanding_q <= 1'b0;
    end
  end

  // R skid buffer
  // The entry at the write pointer loads from the port in every cycle in which a beat may arrive, so the 5 ns
  // input path meets a plain load enable driven by flops. skid_count_q tells which entries hold beats.
  assign r_accept = m_axi_rvalid && rready_q;
  assign skid_count_next = skid_count_q + {1'b0, r_accept} - {1'b0, head_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      skid_count_q <= '0;
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
    end else begin
      rready_q <= skid_count_next != 2'd2;
      skid_count_q <= skid_count_next;
      if (r_accept) begin
        skid_write_q <= !skid_write_q;
      end
      if (head_pop) begin
        skid_read_q <= !skid_read_q;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    always_ff @(posedge clk) begin
      if (rready_q && (skid_write_q == 1'(i))) begin
        skid_id_q[i] <= m_axi_rid;
        skid_data_q[i] <= m_axi_rdata;
        skid_resp_q[i] <= m_axi_rresp;
        skid_last_q[i] <= m_axi_rlast;
      end
    end
  end

  assign m_axi_rready = rready_q;

  assign head_valid = skid_count_q != 2'd0;
  assign head_id = skid_id_q[skid_read_q];
  assign head_resp = skid_resp_q[skid_read_q];
  assign head_last = skid_last_q[skid_read_q];

  // Beat routing
  // A line beat is written when the FIFO of its burst's pipe has room. In a flush it is dropped, and so is a
  // beat with no burst outstanding, whose tag would be stale.
  assign line_beat = head_valid && !head_id;
  assign desc_beat = head_valid && head_id;
  assign line_owned = tag_count_q != 5'd0;
  assign line_write = line_beat && line_owned && !mem_flush;

  always_comb begin
    head_room = 1'b0;
    for (int p = 0; p < NUM_PIPES; p++) begin
      fifo_wr_valid[p] = line_write && (tag_head.pipe == 3'(p)) && fifo_room[p];
      head_room = head_room || ((tag_head.pipe == 3'(p)) && fifo_room[p]);
    end
  end

  assign line_taken = line_beat && (head_room || mem_flush || !line_owned);
  assign head_pop = desc_beat || line_taken;
  assign tag_pop = line_taken && line_owned && head_last;

  assign fifo_wr_data = skid_data_q[skid_read_q];
  assign fifo_wr_window_end = head_last && tag_head.window_end;

  assign desc_r_valid = desc_beat;
  assign desc_r_data = skid_data_q[skid_read_q];
  assign desc_r_resp = head_resp;
  assign desc_r_last = head_last;

  assign line_read_error = line_taken && (head_resp != RESP_OKAY);
  assign line_idle = tag_count_q == 5'd0;
  assign axi_idle = line_idle && !desc_outstanding_q;

endmodule
