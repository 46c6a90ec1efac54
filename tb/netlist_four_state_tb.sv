// Function-mode bench for the four-state run of the blanes_lcs netlist
`timescale 1ns/1ps

module netlist_four_state_tb #(
  parameter int SCAN_PORTS = 20
);

  localparam real PIX_PERIOD = 11.261;
  localparam real MEM_PERIOD = 10.0;
  localparam real CFG_PERIOD = 20.0;
  localparam real CAM_PERIOD = 13.468;
  localparam real RELEASE_NS = 203.3;
  localparam real RUN_NS = 4000.0;
  localparam real HELD_NS = 400.0;

  // Display and layer list that the bench programs
  localparam int DISP_WIDTH = 16;
  localparam int DISP_HEIGHT = 2;
  localparam int BLANK_LINES = 2;
  localparam int LINE_MIN = 40;
  localparam logic [39:0] LIST_BASE = 40'h00_0000_1000;
  localparam logic [39:0] LAYER_BASE = 40'h00_0001_0000;

  logic pix_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic cam_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cam_rst_n = 1'b0;

  logic                  m_axi_arready;
  logic                  m_axi_rvalid;
  logic                  m_axi_rid;
  logic [127:0]          m_axi_rdata;
  logic [1:0]            m_axi_rresp;
  logic                  m_axi_rlast;
  logic                  stop_req;
  logic [SCAN_PORTS-1:0] scan_in;
  logic                  s_axil_awvalid;
  logic [7:0]            s_axil_awaddr;
  logic                  s_axil_wvalid;
  logic [31:0]           s_axil_wdata;
  logic [3:0]            s_axil_wstrb;
  logic                  s_axil_bready;
  logic                  s_axil_arvalid;
  logic [7:0]            s_axil_araddr;
  logic                  s_axil_rready;
  logic [3:0]            blend_ready;
  logic                  disp_line_start;
  logic                  disp_vblank;
  logic [143:0]          cam_in;

  wire         m_axi_arvalid;
  wire         m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_rready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire         s_axil_bvalid;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_arready;
  wire         s_axil_rvalid;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         stop_ack;
  wire [3:0]   blend_valid;
  wire [131:0] blend_pixel;
  wire [143:0] cam_out;
  wire [SCAN_PORTS-1:0] scan_out;

  int trace;
  string trace_file;
  string bad_release = "";
  string x_input = "";
  int seed = 1;
  int mem_seed;
  int cfg_seed;
  int pix_seed;
  int cam_seed;

  // Clocks
  // cfg_clk is mem_clk divided by two with rising edges aligned.
  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(MEM_PERIOD / 2) mem_clk = ~mem_clk;
  always #(CAM_PERIOD / 2) cam_clk = ~cam_clk;
  always @(posedge mem_clk) cfg_clk <= ~cfg_clk;

  blanes_lcs dut (
    .pix_clk         (pix_clk),
    .mem_clk         (mem_clk),
    .cfg_clk         (cfg_clk),
    .cam_clk         (cam_clk),
    .pix_rst_n       (pix_rst_n),
    .mem_rst_n       (mem_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cam_rst_n       (cam_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .stop_req        (stop_req),
    .stop_ack        (stop_ack),
    .blend_valid     (blend_valid),
    .blend_ready     (blend_ready),
    .blend_pixel     (blend_pixel),
    .disp_line_start (disp_line_start),
    .disp_vblank     (disp_vblank),
    .cam_in          (cam_in),
    .cam_out         (cam_out)
  );

  // Inputs
  // In its own domain's reset every data and control input takes new random bits at each falling edge of
  // its clock. Out of reset the AXI4 and AXI4-Lite inputs follow their protocols with random timing, the
  // raster is legal and blend_ready, scan_in and cam_in stay random. With +x_input=PORT that port is
  // driven to X instead, the bad input that the check must catch once its domain samples it.

  // AXI4 read responder
  // Every AR is queued by ID. A burst is served whole, the two IDs in random order and each ID in issue
  // order, with a random gap before every beat. A list burst returns four entries made at its AR, most of
  // them legal layers, and a line burst returns random pixels. A mem_clk reset drops the queues, since
  // the fabric is reset with it.
  localparam int QUEUE = 32;
  logic [39:0]  line_address [QUEUE];
  logic [7:0]   line_length [QUEUE];
  int           line_head;
  int           line_count;
  logic [39:0]  list_address;
  logic [7:0]   list_length;
  int           list_count;
  logic [255:0] list_entry [4];
  logic         serving;
  logic         serve_id;
  logic [39:0]  serve_address;
  logic [7:0]   serve_length;
  logic [7:0]   serve_beat;
  logic         arready_level;
  logic         rvalid_level;
  logic         ar_taken;
  logic         r_taken;
  logic         stop_level;

  task automatic make_list();
    int kind;
    int width;
    int height;
    int left;
    int top;
    int z;
    logic [31:0] base;
    logic [15:0] stride;
    logic [7:0] alpha;
    logic format;
    for (int entry = 0; entry < 4; entry++) begin
      kind = $unsigned($random(mem_seed)) % 8;
      width = 1 + $unsigned($random(mem_seed)) % DISP_WIDTH;
      left = $unsigned($random(mem_seed)) % (DISP_WIDTH + 1 - width);
      height = 1 + $unsigned($random(mem_seed)) % DISP_HEIGHT;
      top = $unsigned($random(mem_seed)) % (DISP_HEIGHT + 1 - height);
      z = ($unsigned($random(mem_seed)) % 8 == 0) ? $unsigned($random(mem_seed)) % 8 : entry;
      base = LAYER_BASE[31:0] + 32'h1000 * entry + 16 * ($unsigned($random(mem_seed)) % 16);
      stride = 64 + 16 * ($unsigned($random(mem_seed)) % 4);
      alpha = $random(mem_seed);
      format = $random(mem_seed);
      list_entry[entry] = {$random(mem_seed), $random(mem_seed),
                           4'd0, 12'(height), 4'd0, 12'(width),
                           4'd0, 12'(top), 4'd0, 12'(left),
                           13'd0, 3'(z), alpha, 6'd0, format, kind != 1,
                           16'd0, stride,
                           24'd0, LAYER_BASE[39:32],
                           base};
      // A few entries are random words, most of them failing the range check
      if (kind == 0)
        list_entry[entry] = {$random(mem_seed), $random(mem_seed), $random(mem_seed), $random(mem_seed),
                             $random(mem_seed), $random(mem_seed), $random(mem_seed), $random(mem_seed)};
    end
    $fdisplay(trace, "list %0.3f entries=%h_%h_%h_%h", $realtime,
              list_entry[3][127:96], list_entry[2][127:96], list_entry[1][127:96], list_entry[0][127:96]);
  endtask

  always @(posedge mem_clk) begin
    ar_taken = mem_rst_n === 1'b1 && arready_level && m_axi_arvalid === 1'b1;
    r_taken = mem_rst_n === 1'b1 && rvalid_level && m_axi_rready === 1'b1;
    if (ar_taken && m_axi_arid === 1'b1) begin
      list_address = m_axi_araddr;
      list_length = m_axi_arlen;
      list_count = 1;
      make_list();
    end else if (ar_taken && line_count < QUEUE) begin
      line_address[(line_head + line_count) % QUEUE] = m_axi_araddr;
      line_length[(line_head + line_count) % QUEUE] = m_axi_arlen;
      line_count++;
    end
  end

  task automatic drive_mem();
    logic [3:0] index;
    for (int bit_index = 0; bit_index < SCAN_PORTS; bit_index++)
      scan_in[bit_index] = $random(mem_seed);
    if (mem_rst_n !== 1'b1) begin
      m_axi_arready = $random(mem_seed);
      m_axi_rvalid = $random(mem_seed);
      m_axi_rid = $random(mem_seed);
      m_axi_rdata = {$random(mem_seed), $random(mem_seed), $random(mem_seed), $random(mem_seed)};
      m_axi_rresp = $random(mem_seed);
      m_axi_rlast = $random(mem_seed);
      stop_req = $random(mem_seed);
      arready_level = 1'b0;
      rvalid_level = 1'b0;
      ar_taken = 1'b0;
      r_taken = 1'b0;
      line_head = 0;
      line_count = 0;
      list_count = 0;
      serving = 1'b0;
      stop_level = 1'b0;
    end else begin
      arready_level = $random(mem_seed);
      m_axi_arready = arready_level;

      // Beat taken at the last rising edge
      if (r_taken) begin
        rvalid_level = 1'b0;
        r_taken = 1'b0;
        if (serve_beat == serve_length)
          serving = 1'b0;
        else
          serve_beat++;
      end

      // Next burst
      if (!serving && (line_count > 0 || list_count > 0)) begin
        serve_id = list_count > 0 && (line_count == 0 || $random(mem_seed) % 2 == 0);
        if (serve_id) begin
          serve_address = list_address;
          serve_length = list_length;
          list_count = 0;
        end else begin
          serve_address = line_address[line_head];
          serve_length = line_length[line_head];
          line_head = (line_head + 1) % QUEUE;
          line_count--;
        end
        serve_beat = 0;
        serving = 1'b1;
      end

      // A beat waits unchanged until it is taken
      if (!rvalid_level) begin
        rvalid_level = serving && $unsigned($random(mem_seed)) % 3 != 0;
        m_axi_rvalid = rvalid_level;
        m_axi_rdata = {$random(mem_seed), $random(mem_seed), $random(mem_seed), $random(mem_seed)};
        if (rvalid_level) begin
          index = serve_address[7:4] + serve_beat[3:0];
          m_axi_rid = serve_id;
          m_axi_rlast = serve_beat == serve_length;
          m_axi_rresp = ($unsigned($random(mem_seed)) % 64 == 0) ? 2'b10 : 2'b00;
          if (serve_id)
            m_axi_rdata = index[0] ? list_entry[index[2:1]][255:128] : list_entry[index[2:1]][127:0];
        end else begin
          m_axi_rid = $random(mem_seed);
          m_axi_rlast = $random(mem_seed);
          m_axi_rresp = $random(mem_seed);
        end
      end

      // Stop requests are rare short pulses, so most frames are composed
      if (stop_level)
        stop_level = $unsigned($random(mem_seed)) % 16 != 0;
      else
        stop_level = $unsigned($random(mem_seed)) % 512 == 0;
      stop_req = stop_level;
    end
    if (x_input == "m_axi_arready")
      m_axi_arready = 1'bx;
    if (x_input == "m_axi_rvalid")
      m_axi_rvalid = 1'bx;
    if (x_input == "m_axi_rid")
      m_axi_rid = 1'bx;
    if (x_input == "m_axi_rdata")
      m_axi_rdata = 'x;
    if (x_input == "m_axi_rresp")
      m_axi_rresp = 'x;
    if (x_input == "m_axi_rlast")
      m_axi_rlast = 1'bx;
    if (x_input == "stop_req")
      stop_req = 1'bx;
    if (x_input == "scan_in")
      scan_in = 'x;
  endtask

  // AXI4-Lite master
  // After every release the master writes DISP_SIZE, LIST_LO, LIST_HI and CTRL.ENABLE, then reads random
  // addresses and writes random bits to ERROR. Valids rise after random gaps and hold their payload until
  // taken, and the readies are random in every cycle.
  localparam int SETUP_WRITES = 4;
  localparam int IDLE = 0;
  localparam int WRITE = 1;
  localparam int WRITE_RESPONSE = 2;
  localparam int READ = 3;
  localparam int READ_RESPONSE = 4;
  int          master_state;
  int          setup_step;
  logic        reprogram;
  logic        setup_write;
  logic        awvalid_level;
  logic        wvalid_level;
  logic        bready_level;
  logic        arvalid_level;
  logic        rready_level;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [7:0]  read_address;
  logic        aw_taken;
  logic        w_taken;
  logic        b_taken;
  logic        lite_ar_taken;
  logic        lite_r_taken;

  always @(posedge cfg_clk) begin
    aw_taken = cfg_rst_n === 1'b1 && awvalid_level && s_axil_awready === 1'b1;
    w_taken = cfg_rst_n === 1'b1 && wvalid_level && s_axil_wready === 1'b1;
    b_taken = cfg_rst_n === 1'b1 && bready_level && s_axil_bvalid === 1'b1;
    lite_ar_taken = cfg_rst_n === 1'b1 && arvalid_level && s_axil_arready === 1'b1;
    lite_r_taken = cfg_rst_n === 1'b1 && rready_level && s_axil_rvalid === 1'b1;
  end

  task automatic drive_cfg();
    if (cfg_rst_n !== 1'b1) begin
      s_axil_awvalid = $random(cfg_seed);
      s_axil_awaddr = $random(cfg_seed);
      s_axil_wvalid = $random(cfg_seed);
      s_axil_wdata = $random(cfg_seed);
      s_axil_wstrb = $random(cfg_seed);
      s_axil_bready = $random(cfg_seed);
      s_axil_arvalid = $random(cfg_seed);
      s_axil_araddr = $random(cfg_seed);
      s_axil_rready = $random(cfg_seed);
      master_state = IDLE;
      setup_step = 0;
      reprogram = 1'b0;
      {awvalid_level, wvalid_level, bready_level, arvalid_level, rready_level} = '0;
      {aw_taken, w_taken, b_taken, lite_ar_taken, lite_r_taken} = '0;
    end else begin
      if (master_state == WRITE) begin
        if (aw_taken)
          awvalid_level = 1'b0;
        if (w_taken)
          wvalid_level = 1'b0;
        if (aw_taken && w_taken)
          master_state = WRITE_RESPONSE;
      end else if (master_state == WRITE_RESPONSE && b_taken) begin
        master_state = IDLE;
        setup_step += setup_write;
      end else if (master_state == READ && lite_ar_taken) begin
        arvalid_level = 1'b0;
        master_state = READ_RESPONSE;
      end else if (master_state == READ_RESPONSE && lite_r_taken) begin
        master_state = IDLE;
      end
      {aw_taken, w_taken, b_taken, lite_ar_taken, lite_r_taken} = '0;

      // Next transaction
      if (master_state == IDLE && reprogram) begin
        setup_step = 0;
        reprogram = 1'b0;
      end
      if (master_state == IDLE && $random(cfg_seed) % 2 == 0) begin
        setup_write = setup_step < SETUP_WRITES;
        write_strobe = 4'hF;
        if (setup_step == 0) begin
          write_address = 8'h10;
          write_data = {4'd0, 12'(DISP_HEIGHT), 4'd0, 12'(DISP_WIDTH)};
        end else if (setup_step == 1) begin
          write_address = 8'h08;
          write_data = LIST_BASE[31:0];
        end else if (setup_step == 2) begin
          write_address = 8'h0C;
          write_data = {24'd0, LIST_BASE[39:32]};
        end else if (setup_step == 3) begin
          write_address = 8'h00;
          write_data = 32'd1;
        end else begin
          write_address = 8'h18;
          write_data = $random(cfg_seed);
          write_strobe = $random(cfg_seed);
        end
        if (setup_write || $unsigned($random(cfg_seed)) % 4 == 0) begin
          master_state = WRITE;
          awvalid_level = $random(cfg_seed);
          wvalid_level = $random(cfg_seed);
        end else begin
          master_state = READ;
          read_address = $random(cfg_seed);
          if ($random(cfg_seed) % 2 == 0)
            read_address[7:5] = 3'd0;
          arvalid_level = $random(cfg_seed);
        end
      end else if (master_state == WRITE) begin
        awvalid_level |= $random(cfg_seed);
        wvalid_level |= $random(cfg_seed);
      end else if (master_state == READ) begin
        arvalid_level |= $random(cfg_seed);
      end
      bready_level = $random(cfg_seed);
      rready_level = $random(cfg_seed);

      // Payload is random while its valid is low
      s_axil_awvalid = awvalid_level;
      s_axil_awaddr = awvalid_level ? write_address : $random(cfg_seed);
      s_axil_wvalid = wvalid_level;
      s_axil_wdata = wvalid_level ? write_data : $random(cfg_seed);
      s_axil_wstrb = wvalid_level ? write_strobe : $random(cfg_seed);
      s_axil_bready = bready_level;
      s_axil_arvalid = arvalid_level;
      s_axil_araddr = arvalid_level ? read_address : $random(cfg_seed);
      s_axil_rready = rready_level;
    end
    if (x_input == "s_axil_awvalid")
      s_axil_awvalid = 1'bx;
    if (x_input == "s_axil_wvalid")
      s_axil_wvalid = 1'bx;
    if (x_input == "s_axil_bready")
      s_axil_bready = 1'bx;
    if (x_input == "s_axil_arvalid")
      s_axil_arvalid = 1'bx;
    if (x_input == "s_axil_rready")
      s_axil_rready = 1'bx;
  endtask

  // Raster
  // The display runs on through every reset, with lines of a random length of LINE_MIN to LINE_MIN + 7
  // cycles. The port carries it only while pix_rst_n is high and random bits in that reset.
  int line_cycle = 0;
  int line_cycles = LINE_MIN;
  int line_index = 0;

  task automatic drive_pix();
    blend_ready = $random(pix_seed);
    line_cycle++;
    if (line_cycle >= line_cycles) begin
      line_cycle = 0;
      line_cycles = LINE_MIN + $unsigned($random(pix_seed)) % 8;
      line_index = (line_index + 1) % (DISP_HEIGHT + BLANK_LINES);
    end
    if (pix_rst_n !== 1'b1) begin
      disp_line_start = $random(pix_seed);
      disp_vblank = $random(pix_seed);
    end else begin
      disp_line_start = line_cycle == 0;
      disp_vblank = line_index >= DISP_HEIGHT;
    end
    if (x_input == "blend_ready")
      blend_ready = 'x;
    if (x_input == "disp_line_start")
      disp_line_start = 1'bx;
    if (x_input == "disp_vblank")
      disp_vblank = 1'bx;
  endtask

  task automatic drive_cam();
    cam_in = {$random(cam_seed), $random(cam_seed), $random(cam_seed), $random(cam_seed), $random(cam_seed)};
    if (x_input == "cam_in")
      cam_in = 'x;
  endtask

  always @(negedge mem_clk) drive_mem();
  always @(negedge cfg_clk) drive_cfg();
  always @(negedge pix_clk) drive_pix();
  always @(negedge cam_clk) drive_cam();

  // Outputs as each domain samples them, just before its rising edge
  always @(posedge mem_clk)
    $fdisplay(trace, "mem_clk %0.3f m_axi_arvalid=%b m_axi_arid=%b m_axi_araddr=%b m_axi_arlen=%b m_axi_arsize=%b m_axi_arburst=%b m_axi_rready=%b stop_ack=%b m_axi_arready=%b m_axi_rvalid=%b m_axi_rid=%b m_axi_rlast=%b",
              $realtime, m_axi_arvalid, m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_rready, stop_ack,
              m_axi_arready, m_axi_rvalid, m_axi_rid, m_axi_rlast);

  always @(posedge cfg_clk)
    $fdisplay(trace, "cfg_clk %0.3f s_axil_awready=%b s_axil_wready=%b s_axil_bvalid=%b s_axil_bresp=%b s_axil_arready=%b s_axil_rvalid=%b s_axil_rdata=%b s_axil_rresp=%b",
              $realtime, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp);

  always @(posedge pix_clk)
    $fdisplay(trace, "pix_clk %0.3f blend_valid=%b blend_ready=%b blend_pixel=%b", $realtime, blend_valid, blend_ready, blend_pixel);

  always @(posedge cam_clk)
    $fdisplay(trace, "cam_clk %0.3f cam_in=%b cam_out=%b", $realtime, cam_in, cam_out);

  // SRAM chip selects (active low), pipe 3 odd down to pipe 0 even, as the
  // pix domain samples them. With +bad_select one macro's write select is
  // held at 0, the bad input that the check must catch.
  wire [7:0] sram_csb0 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb0,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0
  };
  wire [7:0] sram_csb1 = {
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[3].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[2].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[1].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_odd/u_macro .csb1,
    dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb1
  };

  always @(posedge pix_clk)
    $fdisplay(trace, "sram_select %0.3f csb0=%b csb1=%b", $realtime, sram_csb0, sram_csb1);

  // Reset ports
  task automatic log_ports();
    $fdisplay(trace, "ports %0.3f pix=%b mem=%b cfg=%b cam=%b", $realtime, pix_rst_n, mem_rst_n, cfg_rst_n, cam_rst_n);
  endtask

  // With +bad_release=DOMAIN that domain's port goes to X instead of 1 at its release alone, the bad input
  // that the check must catch. Icarus takes the first item of a case on a string whatever the string, so
  // the names are compared one by one.
  task automatic drive_reset(input string domain, input logic level);
    if (domain == "pix")
      pix_rst_n = level;
    if (domain == "mem")
      mem_rst_n = level;
    if (domain == "cfg")
      cfg_rst_n = level;
    if (domain == "cam")
      cam_rst_n = level;
    reprogram |= level === 1'b1;
    log_ports();
  endtask

  task automatic drive_all(input logic level);
    {pix_rst_n, mem_rst_n, cfg_rst_n, cam_rst_n} = {4{level}};
    reprogram |= level === 1'b1;
    log_ports();
  endtask

  task automatic reset_alone(input string domain, input real period);
    $fdisplay(trace, "reset %s %0.3f", domain, $realtime);
    drive_reset(domain, 1'b0);
    #(10 * period);
    $fdisplay(trace, "release %s %0.3f", domain, $realtime);
    drive_reset(domain, bad_release == domain ? 1'bx : 1'b1);
    #(RUN_NS);
  endtask

  task automatic release_alone(input string domain);
    $fdisplay(trace, "release %s %0.3f", domain, $realtime);
    drive_reset(domain, 1'b1);
    #(HELD_NS);
  endtask

  initial begin
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("FOUR-STATE ERROR: +trace is required");
      $finish(1);
    end
    void'($value$plusargs("bad_release=%s", bad_release));
    void'($value$plusargs("x_input=%s", x_input));
    void'($value$plusargs("seed=%d", seed));
    mem_seed = 4 * seed;
    cfg_seed = 4 * seed + 1;
    pix_seed = 4 * seed + 2;
    cam_seed = 4 * seed + 3;
    drive_mem();
    drive_cfg();
    drive_pix();
    drive_cam();
    if ($test$plusargs("bad_select"))
      force dut.\g_pipe[0].u_pipe/u_line_buffer/u_sram_even/u_macro .csb0 = 1'b0;
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("FOUR-STATE ERROR: cannot write %s", trace_file);
      $finish(1);
    end
    $fdisplay(trace, "reset all %0.3f", $realtime);
    drive_all(1'b0);

    // All four together from time 0
    #(RELEASE_NS);
    $fdisplay(trace, "release all %0.3f", $realtime);
    drive_all(1'b1);
    #(2 * RUN_NS);

    // Each alone while the others run; every time is off the clock edges
    reset_alone("mem", MEM_PERIOD);
    reset_alone("cfg", CFG_PERIOD);
    reset_alone("pix", PIX_PERIOD);
    reset_alone("cam", CAM_PERIOD);

    // All four asserted, then released one at a time while the rest are held
    $fdisplay(trace, "reset all %0.3f", $realtime);
    drive_all(1'b0);
    #(HELD_NS);
    release_alone("mem");
    release_alone("cfg");
    release_alone("pix");
    release_alone("cam");
    #(RUN_NS - HELD_NS);

    $fclose(trace);
    $display("FOUR-STATE DONE");
    $finish;
  end

endmodule
