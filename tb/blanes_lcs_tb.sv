// Self-checking top-level testbench of blanes_lcs
`timescale 1ns/1ps

module blanes_lcs_tb;

  localparam int PIPES = 4;
  localparam int EXPECT_WORDS = 1 << 22;
  localparam int NO_EXPECT = -3;
  localparam int PRINT_LIMIT = 40;
  localparam int FIRST_PIXEL_LIMIT = 8;
  localparam int LIST_BEATS = 2 * PIPES;

  localparam int DOMAIN_PIX = 1;
  localparam int DOMAIN_MEM = 2;
  localparam int DOMAIN_CFG = 4;
  localparam int DOMAIN_CAM = 8;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_LIST_LO = 8'h08;
  localparam logic [7:0] REG_LIST_HI = 8'h0C;
  localparam logic [7:0] REG_DISP_SIZE = 8'h10;
  localparam logic [7:0] REG_STOP_CUTOFF = 8'h14;
  localparam logic [7:0] REG_ERROR = 8'h18;
  localparam logic [7:0] REG_FRAME = 8'h1C;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam real MEM_PERIOD = 10.0;
  localparam real CFG_PERIOD = 20.0;
  localparam real CAM_PERIOD = 13.468;

  // Failures and figures

  int error_count = 0;
  int underrun_cycles = 0;
  int first_pixel_max = -1;
  real stop_pct_max = -1.0;
  int release_cycles_max = -1;
  int stop_restarts = 0;

  // Line reads returned in the active cycles of checked lines
  bit     read_window = 1'b0;
  longint read_window_cycles = 0;
  longint read_window_bytes = 0;
  longint read_line_bytes = 0;
  int     read_line_cycles = 0;
  real    read_line_peak = 0.0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= PRINT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Bench random numbers, independent of $urandom

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit == 0)
      return 0;
    return random_state[63:32] % limit;
  endfunction

  function automatic logic [31:0] random_word();
    void'(random_below(1));
    return random_state[47:16];
  endfunction

  // Clocks

  real pix_period = 11.261;
  logic pix_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic cam_clk = 1'b0;

  // pix_hold stops pix_clk low after its next falling edge, and pix_held tells that it has stopped
  bit pix_hold = 1'b0;
  bit pix_held = 1'b0;

  // Pauses and slow cycles from the schedule, taken at the falling edge after the one that set them
  real pause_ns = 0.0;
  int  stretch_cycles = 0;
  real stretch_ns = 0.0;
  bit  pix_slowed = 1'b0;

  initial begin : pix_clock
    if ($value$plusargs("period_ns=%f", pix_period))
      $display("pix_clk period %0.3f ns", pix_period);
    forever begin
      #(pix_period / 2.0);
      pix_clk = ~pix_clk;
      if (!pix_clk && pix_hold) begin
        pix_held = 1'b1;
        wait (!pix_hold);
        pix_held = 1'b0;
      end
      if (!pix_clk && pause_ns > 0.0) begin
        pix_slowed = 1'b1;
        #(pause_ns);
        pause_ns = 0.0;
        pix_slowed = 1'b0;
      end
      if (!pix_clk && stretch_cycles > 0) begin
        pix_slowed = 1'b1;
        #(stretch_ns - pix_period);
        stretch_cycles--;
        pix_slowed = stretch_cycles > 0;
      end
    end
  end

  // cfg_clk is mem_clk divided by two, rising edges aligned
  initial begin : fabric_clocks
    #(MEM_PERIOD);
    forever begin
      mem_clk = 1'b1;
      cfg_clk = 1'b1;
      #(MEM_PERIOD / 2.0);
      mem_clk = 1'b0;
      #(MEM_PERIOD / 2.0);
      mem_clk = 1'b1;
      cfg_clk = 1'b0;
      #(MEM_PERIOD / 2.0);
      mem_clk = 1'b0;
      #(MEM_PERIOD / 2.0);
    end
  end

  initial begin : cam_clock
    forever begin
      #(CAM_PERIOD / 2.0);
      cam_clk = ~cam_clk;
    end
  end

  // Design under test

  logic pix_rst_n = 1'b0;
  logic mem_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cam_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  wire          m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  wire          m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  wire          m_axi_rready;
  logic         m_axi_rid = 1'b0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = 2'b00;
  logic         m_axi_rlast = 1'b0;

  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [7:0]   s_axil_araddr = '0;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  logic         stop_req = 1'b0;
  wire          stop_ack;

  wire  [PIPES-1:0]    blend_valid;
  logic [PIPES-1:0]    blend_ready = '0;
  wire  [33*PIPES-1:0] blend_pixel;
  logic                disp_line_start = 1'b0;
  logic                disp_vblank = 1'b1;

  logic [143:0] cam_in = '0;
  wire  [143:0] cam_out;

  blanes_lcs dut (
    .pix_clk         (pix_clk),
    .mem_clk         (mem_clk),
    .cfg_clk         (cfg_clk),
    .cam_clk         (cam_clk),
    .pix_rst_n       (pix_rst_n),
    .mem_rst_n       (mem_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cam_rst_n       (cam_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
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

  // Case contents

  bit trace = 1'b0;
  string case_name = "workload";
  string test_name = "";
  int seed = 1;

  int raster_width = 64;
  int raster_lines = 8;
  int hblank = 80;
  int vblank = 4;
  int disp_width = 64;
  int disp_height = 8;
  int stop_cutoff = 18;
  logic [39:0] list_base = '0;
  int frames = 2;
  int latency_min = 1;
  int latency_max = 1;
  int list_latency_min = -1;
  int list_latency_max = -1;
  bit late_enable = 1'b0;
  bit enable_written = 1'b0;
  int ready_low_pct = 0;
  bit stall_all = 1'b0;
  bit stall_block = 1'b0;
  int beat_gap_pct = 0;
  int slow_min[int];
  int slow_max[int];

  int line_length;
  int frame_lines;
  real frame_ns;

  localparam int EVENT_WORD = 0;
  localparam int EVENT_STOP = 1;
  localparam int EVENT_RESTART = 2;
  localparam int EVENT_RESET = 3;
  localparam int EVENT_PAUSE = 4;
  localparam int EVENT_STRETCH = 5;
  localparam int EVENT_ARSTALL = 6;
  localparam int EVENT_ENABLE = 7;
  localparam int EVENT_CLEAR = 8;
  localparam int EVENT_WATCH = 9;

  typedef struct {
    longint      index;
    int          kind;
    int          frame;
    int          line;
    int          cycle;
    int          domains;
    int          length;
    longint      address;
    logic [31:0] value;
  } event_t;

  typedef struct {
    int frame;
    int line;
    int cycles;
  } overstall_t;

  typedef struct {
    logic [31:0] mask;
    logic [31:0] value;
  } error_check_t;

  event_t       events[$];
  overstall_t   overstalls[$];
  error_check_t error_checks[$];
  int           expect_content[int];
  bit           deferrable[int];
  bit           skip_lines[longint];
  bit           slverr_frames[int];
  bit           slverr_last[int];
  bit           slverr_used[int];
  int           max_content = -1;
  int           stop_directives = 0;
  int           reset_directives = 0;

  logic [33:0]  expect_memory[EXPECT_WORDS];
  logic [31:0]  word_overrides[longint];

  function automatic longint position_index(input int frame, input int line, input int cycle);
    return (longint'(frame + 1) * frame_lines + line - raster_lines) * line_length + cycle;
  endfunction

  task automatic add_event(input event_t item);
    int slot;
    slot = events.size();
    while (slot > 0 && events[slot-1].index > item.index)
      slot--;
    events.insert(slot, item);
  endtask

  function automatic int parse_domains(input string names);
    int mask;
    string token;
    mask = 0;
    token = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        if (token == "pix")
          mask |= DOMAIN_PIX;
        else if (token == "mem")
          mask |= DOMAIN_MEM;
        else if (token == "cfg")
          mask |= DOMAIN_CFG;
        else if (token == "cam")
          mask |= DOMAIN_CAM;
        else
          fail($sformatf("unknown reset domain '%s'", token));
        token = "";
      end else begin
        token = {token, names.substr(i, i)};
      end
    end
    return mask;
  endfunction

  task automatic parse_case(input string path);
    int fd;
    int count;
    string text;
    string keyword;
    string names;
    int frame;
    int line;
    int cycle;
    int length;
    int content;
    int alternative;
    longint address;
    logic [31:0] value;
    logic [31:0] mask;
    event_t item;
    overstall_t stall;
    error_check_t check;
    event_t pending[$];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open case file %s", path));
      finish_bench();
    end

    // Positions need the raster size, so events are placed after the whole file is read
    while (!$feof(fd)) begin
      text = "";
      count = $fgets(text, fd);
      if (count <= 0)
        break;
      keyword = "";
      count = $sscanf(text, "%s", keyword);
      if (count < 1 || keyword.len() == 0 || keyword[0] == "#")
        continue;
      if (keyword == "raster") begin
        count = $sscanf(text, "%s %d %d %d %d", keyword, raster_width, raster_lines, hblank, vblank);
      end else if (keyword == "disp") begin
        count = $sscanf(text, "%s %d %d", keyword, disp_width, disp_height);
      end else if (keyword == "cutoff") begin
        count = $sscanf(text, "%s %d", keyword, stop_cutoff);
      end else if (keyword == "list_base") begin
        count = $sscanf(text, "%s %h", keyword, address);
        list_base = address[39:0];
      end else if (keyword == "frames") begin
        count = $sscanf(text, "%s %d", keyword, frames);
      end else if (keyword == "latency") begin
        count = $sscanf(text, "%s %d %d", keyword, latency_min, latency_max);
      end else if (keyword == "list_latency") begin
        count = $sscanf(text, "%s %d %d", keyword, list_latency_min, list_latency_max);
      end else if (keyword == "ready") begin
        count = $sscanf(text, "%s %d", keyword, ready_low_pct);
      end else if (keyword == "stall_all") begin
        stall_all = 1'b1;
      end else if (keyword == "stall_block") begin
        stall_block = 1'b1;
      end else if (keyword == "slow") begin
        count = $sscanf(text, "%s %d %d %d", keyword, frame, line, cycle);
        slow_min[frame] = line;
        slow_max[frame] = cycle;
      end else if (keyword == "overstall") begin
        count = $sscanf(text, "%s %d %d %d", keyword, stall.frame, stall.line, stall.cycles);
        overstalls.push_back(stall);
      end else if (keyword == "word") begin
        count = $sscanf(text, "%s %d %h %h", keyword, frame, address, value);
        item = '{index: 0, kind: EVENT_WORD, frame: frame, line: 0, cycle: 0, domains: 0, length: 0,
                 address: address, value: value};
        pending.push_back(item);
      end else if (keyword == "slverr") begin
        names = "";
        count = $sscanf(text, "%s %d %s", keyword, frame, names);
        slverr_frames[frame] = 1'b1;
        if (count == 3 && names == "last")
          slverr_last[frame] = 1'b1;
        else if (count == 3)
          fail($sformatf("slverr line '%s' not understood", text));
      end else if (keyword == "pause" || keyword == "arstall") begin
        count = $sscanf(text, "%s %d %d %d %d", keyword, frame, line, cycle, length);
        item = '{index: 0, kind: (keyword == "pause") ? EVENT_PAUSE : EVENT_ARSTALL, frame: frame, line: line,
                 cycle: cycle, domains: 0, length: length, address: 0, value: 0};
        pending.push_back(item);
      end else if (keyword == "stretch") begin
        count = $sscanf(text, "%s %d %d %d %d %d", keyword, frame, line, cycle, alternative, length);
        item = '{index: 0, kind: EVENT_STRETCH, frame: frame, line: line, cycle: cycle, domains: alternative,
                 length: length, address: 0, value: 0};
        pending.push_back(item);
      end else if (keyword == "enable" || keyword == "clear" || keyword == "watch") begin
        count = $sscanf(text, "%s %d %d %d", keyword, frame, line, cycle);
        item = '{index: 0, kind: keyword == "enable" ? EVENT_ENABLE : keyword == "clear" ? EVENT_CLEAR : EVENT_WATCH,
                 frame: frame, line: line, cycle: cycle, domains: 0, length: 0, address: 0, value: 0};
        pending.push_back(item);
        if (keyword == "enable")
          late_enable = 1'b1;
      end else if (keyword == "stop" || keyword == "restart") begin
        count = $sscanf(text, "%s %d %d %d", keyword, frame, line, cycle);
        item = '{index: 0, kind: (keyword == "stop") ? EVENT_STOP : EVENT_RESTART, frame: frame,
                 line: line, cycle: cycle, domains: 0, length: 0, address: 0, value: 0};
        pending.push_back(item);
        stop_directives++;
      end else if (keyword == "reset") begin
        count = $sscanf(text, "%s %s %d %d %d %d", keyword, names, frame, line, cycle, length);
        item = '{index: 0, kind: EVENT_RESET, frame: frame, line: line, cycle: cycle,
                 domains: parse_domains(names), length: length, address: 0, value: 0};
        pending.push_back(item);
        reset_directives++;
      end else if (keyword == "expect") begin
        alternative = 0;
        count = $sscanf(text, "%s %d %d %d", keyword, frame, content, alternative);
        expect_content[frame] = content;
        if (count == 4 && alternative == -1 && content >= 0)
          deferrable[frame] = 1'b1;
        else if (count == 4)
          fail($sformatf("expect line '%s' not understood", text));
        if (content > max_content)
          max_content = content;
      end else if (keyword == "skip") begin
        count = $sscanf(text, "%s %d %d", keyword, frame, line);
        skip_lines[longint'(frame) * 4096 + line] = 1'b1;
      end else if (keyword == "error") begin
        count = $sscanf(text, "%s %h %h", keyword, mask, value);
        check.mask = mask;
        check.value = value;
        error_checks.push_back(check);
      end else begin
        fail($sformatf("unknown directive '%s' in %s", keyword, path));
      end
    end
    $fclose(fd);

    overrun_recovers = ready_low_pct == 0 && !stall_all && !stall_block && disp_width <= 256;
    line_length = raster_width + hblank;
    frame_lines = raster_lines + vblank;
    frame_ns = real'(line_length) * real'(frame_lines) * pix_period;
    if (latency_min < 1)
      latency_min = 1;
    if (latency_max < latency_min)
      latency_max = latency_min;
    if (list_latency_min < 0) begin
      list_latency_min = latency_min;
      list_latency_max = latency_max;
    end
    if (list_latency_min < 1)
      list_latency_min = 1;
    if (list_latency_max < list_latency_min)
      list_latency_max = list_latency_min;

    foreach (pending[i]) begin
      item = pending[i];
      item.index = position_index(item.frame, item.line, item.cycle);
      add_event(item);
    end
  endtask

  task automatic load_expect(input string path);
    longint needed;
    needed = longint'(max_content + 1) * PIPES * raster_lines * raster_width;
    if (needed == 0)
      return;
    if (needed > EXPECT_WORDS) begin
      fail($sformatf("expected pixels need %0d words, the bench holds %0d", needed, EXPECT_WORDS));
      finish_bench();
    end
    expect_memory[needed-1] = 34'h2_0000_0000;
    $readmemh(path, expect_memory);
    if (expect_memory[needed-1][33]) begin
      fail($sformatf("%s holds fewer than %0d words", path, needed));
      finish_bench();
    end
  endtask

  // Memory image

  function automatic logic [31:0] memory_word(input logic [39:0] address);
    logic [31:0] low;
    logic [31:0] high;
    if (word_overrides.exists(longint'(address)))
      return word_overrides[longint'(address)];
    low = address[31:0];
    high = {24'h0, address[39:32]};
    return low * 32'd2654435761 + high * 32'd40503 + 32'd12345;
  endfunction

  function automatic logic [127:0] memory_beat(input logic [39:0] address);
    return {memory_word(address + 40'd12), memory_word(address + 40'd8),
            memory_word(address + 40'd4), memory_word(address)};
  endfunction

  // Return FIFO fill with pix_clk held (+fifo_fill)
  //
  // While pix_clk is held the ring takes nothing, so the read port shows the depth of each return FIFO. In a
  // planned line the bench holds back the line bursts from the first one of the pipe under test, waits until
  // every FIFO has drained into its ring, stops pix_clk, sends the held beats back to back and checks the
  // beat after which m_axi_rready falls, and that it stays low.

  localparam int FIFO_DEPTH = 16;
  localparam int FILL_QUIET_EDGES = 64;
  localparam int FILL_SETTLE_CYCLES = 4;
  localparam int FILL_LOW_CYCLES = 32;
  localparam int FILL_STALL_FROM = 128;

  localparam int FILL_OFF = 0;
  localparam int FILL_ARMED = 1;
  localparam int FILL_WITHHOLD = 2;
  localparam int FILL_STOPPING = 3;
  localparam int FILL_RUNNING = 4;
  localparam int FILL_BLOCKED = 5;

  typedef struct {
    logic [39:0] first;
    logic [39:0] last;
    int          pipe;
    int          top;
    int          height;
    int          list;
  } layer_span_t;

  layer_span_t layer_spans[$];
  int     lists_seen = 0;
  bit     fill_enabled = 1'b0;
  int     fill_state = FILL_OFF;
  bit     fill_line = 1'b0;
  int     fill_target = -1;
  int     fill_blocker = -1;
  int     fill_expected = 0;
  int     fill_taken = 0;
  int     fill_wait = 0;
  int     fill_frame = 0;
  int     fill_row = 0;
  bit     fill_checked[PIPES];
  longint last_line_beat_edge = 0;

  // Layers of every list read so far, to tell the pipe of a line burst by its address
  task automatic note_list(input logic [39:0] base);
    layer_span_t span;
    logic [39:0] entry;
    logic [31:0] control;
    logic [31:0] base_high;
    logic [31:0] stride;
    logic [31:0] position;
    logic [31:0] size;
    bit known;
    lists_seen++;
    for (int i = 0; i < PIPES; i++) begin
      entry = base + 40'(32 * i);
      control = memory_word(entry + 40'd12);
      base_high = memory_word(entry + 40'd4);
      stride = memory_word(entry + 40'd8);
      position = memory_word(entry + 40'd16);
      size = memory_word(entry + 40'd20);
      if (!control[0] || int'(control[18:16]) >= PIPES || stride[15:0] == 16'd0 || size[27:16] == 12'd0)
        continue;
      span.first = {base_high[7:0], memory_word(entry)};
      span.last = span.first + 40'(stride[15:0]) * 40'(size[27:16]) - 40'd1;
      span.pipe = int'(control[18:16]);
      span.top = int'(position[27:16]);
      span.height = int'(size[27:16]);
      span.list = lists_seen;
      known = 1'b0;
      foreach (layer_spans[k])
        if (layer_spans[k].first == span.first && layer_spans[k].last == span.last
            && layer_spans[k].pipe == span.pipe && layer_spans[k].top == span.top) begin
          layer_spans[k].list = lists_seen;
          known = 1'b1;
        end
      if (!known)
        layer_spans.push_back(span);
    end
  endtask

  function automatic int pipe_of(input logic [39:0] address);
    int pipe;
    pipe = -1;
    foreach (layer_spans[k])
      if (address >= layer_spans[k].first && address <= layer_spans[k].last) begin
        if (pipe >= 0 && pipe != layer_spans[k].pipe)
          return -1;
        pipe = layer_spans[k].pipe;
      end
    return pipe;
  endfunction

  function automatic bit pipe_covers(input int p, input int line);
    foreach (layer_spans[k])
      if (layer_spans[k].list == lists_seen && layer_spans[k].pipe == p
          && line >= layer_spans[k].top && line < layer_spans[k].top + layer_spans[k].height)
        return 1'b1;
    return 1'b0;
  endfunction

  // Raster, blender sink and scoreboard (pix_clk)
  //
  // Every agent drives its inputs and samples the outputs at the falling edge
  // of its clock, so a handshake seen there is the one the design takes at the
  // next rising edge, and no input changes on a rising edge.

  bit     raster_on = 1'b0;
  bit     raster_done = 1'b0;
  longint raster_index = 0;
  int     event_next = 0;
  int     current_frame = -1;
  int     current_line = 0;
  int     vblank_rises = 0;
  longint pix_edges = 0;
  bit     stop_want = 1'b0;
  bit     pix_reset_seen = 1'b0;
  bit     stopped_seen = 1'b0;

  bit context_open = 1'b0;
  int context_frame = -1;
  int context_line = 0;
  int context_cycle = 0;
  int context_content = NO_EXPECT;
  int context_overstall = 0;
  bit context_skip = 1'b0;
  int transfers[PIPES];
  int first_valid[PIPES];
  int stalls[PIPES];
  int block_start[PIPES];
  int overstall_left[PIPES];
  int line_mismatches[PIPES];

  // Line overrun
  // A line that a line start may cut (overstalled or skipped) must be a prefix of its pixels. The pipe sees
  // the line start a cycle late, so the first cycle of the next line may still carry the pixel that the cut
  // line left in the output register, and no other cycle may. The next line may start late, and with one
  // window per layer line and no other stall it is complete.
  bit          overrun_recovers = 1'b0;
  bit          loose[PIPES];
  bit          after_cut[PIPES];
  bit          leftover_open[PIPES];
  bit          leftover_known[PIPES];
  logic [32:0] leftover_pixel[PIPES];
  int          leftover_x[PIPES];
  int          leftover_line[PIPES];

  // A frame that may be composed or, with the first commit one edge later, uncovered
  int deferred_frame = -1;
  bit deferred_composed = 1'b0;
  bit deferred_uncovered = 1'b0;

  function automatic int content_of(input int frame);
    if (expect_content.exists(frame))
      return expect_content[frame];
    return NO_EXPECT;
  endfunction

  function automatic bit line_checked();
    return context_open && context_content >= 0 && context_line < raster_lines && !deferrable.exists(context_frame);
  endfunction

  function automatic bit timing_checked(input int p);
    return line_checked() && context_overstall == 0 && !loose[p] && !after_cut[p];
  endfunction

  function automatic bit deferred_line();
    return context_open && context_content >= 0 && context_line < raster_lines
           && deferrable.exists(context_frame);
  endfunction

  function automatic logic [32:0] expected_pixel(input int p, input int x);
    longint slot;
    slot = ((longint'(context_content) * PIPES + p) * raster_lines + context_line) * raster_width + x;
    return expect_memory[slot][32:0];
  endfunction

  task automatic settle_deferred();
    if (deferred_frame < 0)
      return;
    if (deferred_composed)
      $display("frame %0d composed (content %0d)", deferred_frame, content_of(deferred_frame));
    else if (deferred_uncovered)
      $display("frame %0d uncovered, the first commit came at the next edge", deferred_frame);
    else
      fail($sformatf("frame %0d is neither content %0d nor uncovered", deferred_frame, content_of(deferred_frame)));
    deferred_frame = -1;
  endtask

  task automatic close_lines();
    for (int p = 0; p < PIPES; p++) begin
      leftover_open[p] = 1'b0;
      if (!context_open)
        continue;
      if (trace && (loose[p] || after_cut[p]))
        $display("trace pipe %0d line %0d of frame %0d: %0d transfers, the first %0d cycles after the line start",
                 p, context_line, context_frame, transfers[p], first_valid[p]);

      // A frame edge ends the last line as a line start does, so a blank line carries no transfer of its own,
      // even in an unchecked frame
      if (context_line >= raster_lines) begin
        if (context_content != NO_EXPECT && transfers[p] != 0)
          fail($sformatf("pipe %0d sent %0d transfers in blank line %0d of frame %0d", p, transfers[p],
                         context_line, context_frame));
        continue;
      end

      // What a cut line leaves for the first cycle of the next one
      if (transfers[p] < disp_width && context_content != -1 && !deferred_line()) begin
        leftover_open[p] = 1'b1;
        leftover_known[p] = line_checked();
        leftover_x[p] = transfers[p];
        leftover_line[p] = context_line;
        if (line_checked())
          leftover_pixel[p] = expected_pixel(p, transfers[p]);
      end

      if (context_content == NO_EXPECT || context_content == -2)
        continue;
      if (deferred_line()) begin
        if (transfers[p] != disp_width || first_valid[p] > FIRST_PIXEL_LIMIT)
          deferred_composed = 1'b0;
        if (transfers[p] != 0 && transfers[p] != disp_width)
          deferred_uncovered = 1'b0;
        continue;
      end
      if (context_content == -1) begin
        if (transfers[p] != 0 && transfers[p] != disp_width)
          fail($sformatf("pipe %0d sent %0d transfers in line %0d of frame %0d, expected 0 or %0d",
                         p, transfers[p], context_line, context_frame, disp_width));
      end else begin
        if (loose[p] && !(after_cut[p] && overrun_recovers)) begin
          if (transfers[p] > disp_width)
            fail($sformatf("pipe %0d sent %0d transfers in line %0d of frame %0d, which a line start may cut to fewer than %0d",
                           p, transfers[p], context_line, context_frame, disp_width));
        end else if (transfers[p] != disp_width) begin
          fail($sformatf("pipe %0d sent %0d transfers in line %0d of frame %0d, expected %0d",
                         p, transfers[p], context_line, context_frame, disp_width));
        end

        // Only a line after a cut one may start late
        if (!after_cut[p] && first_valid[p] >= 0) begin
          if (first_valid[p] > first_pixel_max)
            first_pixel_max = first_valid[p];
          if (first_valid[p] > FIRST_PIXEL_LIMIT)
            fail($sformatf("pipe %0d first pixel of line %0d of frame %0d came %0d cycles after line start",
                           p, context_line, context_frame, first_valid[p]));
        end
      end
      if (line_mismatches[p] > 1)
        $display("  pipe %0d line %0d of frame %0d: %0d pixel mismatches",
                 p, context_line, context_frame, line_mismatches[p]);
    end
  endtask

  task automatic open_lines(input int frame, input int line);
    if (frame != deferred_frame)
      settle_deferred();
    if (deferrable.exists(frame) && deferred_frame != frame) begin
      deferred_frame = frame;
      deferred_composed = 1'b1;
      deferred_uncovered = 1'b1;
    end
    context_open = 1'b1;
    context_frame = frame;
    context_line = line;
    context_cycle = 0;
    context_content = content_of(frame);
    context_skip = skip_lines.exists(longint'(frame) * 4096 + line);
    context_overstall = 0;
    foreach (overstalls[i])
      if (overstalls[i].frame == frame && overstalls[i].line == line)
        context_overstall = overstalls[i].cycles;
    for (int p = 0; p < PIPES; p++) begin
      transfers[p] = 0;
      first_valid[p] = -1;
      stalls[p] = 0;
      block_start[p] = int'(random_below(disp_width));
      overstall_left[p] = 0;
      line_mismatches[p] = 0;
      after_cut[p] = leftover_open[p] && line < raster_lines;
      loose[p] = context_overstall != 0 || context_skip;
    end
    plan_fill(frame, line);
  endtask

  function automatic bit decide_ready(input int p, input bit valid);
    int left;
    bit active;
    bit spread;
    if (overstall_left[p] > 0) begin
      overstall_left[p]--;
      return 1'b0;
    end
    if (context_overstall != 0)
      return 1'b1;
    left = hblank - 8 - stalls[p];
    if (left <= 0)
      return 1'b1;
    active = context_open && context_line < raster_lines;

    // In a FIFO fill line the other pipes take their allowance early, so the pipe under test frees its window
    // first and its bursts are issued alone
    if (fill_line && active)
      return p == fill_target || transfers[p] < FILL_STALL_FROM;

    // Even lines of stall_block take the allowance in one block from a random transfer
    if (stall_block && active && context_line % 2 == 0)
      return transfers[p] < block_start[p];
    spread = stall_all || stall_block;
    if (spread && valid && active && disp_width - transfers[p] <= left)
      return 1'b0;
    if (random_below(100) < ready_low_pct)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_transfer(input int p, input logic [32:0] pixel);
    int x;
    logic [32:0] wanted;
    if (!context_open) begin
      fail($sformatf("pipe %0d transfer %s", p, raster_done ? "after the raster stopped" : "before the first line start"));
      return;
    end

    // The pixel that a cut line left behind
    if (leftover_open[p] && context_cycle == 1) begin
      leftover_open[p] = 1'b0;
      if (trace)
        $display("trace %0.3f pipe %0d: pixel %0d of line %0d in the first cycle of line %0d of frame %0d",
                 $realtime, p, leftover_x[p], leftover_line[p], context_line, context_frame);
      if (leftover_known[p] && pixel !== leftover_pixel[p])
        fail($sformatf("pipe %0d frame %0d line %0d: pixel %09h in the first cycle, expected %09h (pixel %0d of line %0d, which the line start cut)",
                       p, context_frame, context_line, pixel, leftover_pixel[p], leftover_x[p], leftover_line[p]));
      return;
    end

    x = transfers[p];
    transfers[p]++;
    if (x == 0 && context_overstall != 0)
      overstall_left[p] = context_overstall;
    if (context_content == NO_EXPECT || context_content == -2 || context_line >= raster_lines)
      return;
    if (deferred_line()) begin
      if (pixel != 33'h0)
        deferred_uncovered = 1'b0;
      if (x >= disp_width || pixel !== expected_pixel(p, x))
        deferred_composed = 1'b0;
      return;
    end
    if (context_content == -1) begin
      if (pixel != 33'h0) begin
        line_mismatches[p]++;
        if (line_mismatches[p] == 1)
          fail($sformatf("pipe %0d frame %0d line %0d x %0d: pixel %09h in an uncovered frame",
                         p, context_frame, context_line, x, pixel));
      end
      return;
    end
    if (x >= disp_width)
      return;
    wanted = expected_pixel(p, x);
    if (pixel !== wanted) begin
      line_mismatches[p]++;
      if (line_mismatches[p] == 1)
        fail($sformatf("pipe %0d frame %0d line %0d x %0d: pixel %09h, expected %09h (content %0d)",
                       p, context_frame, context_line, x, pixel, wanted, context_content));
    end
  endtask

  task automatic apply_words(input int frame);
    foreach (events[i])
      if (events[i].kind == EVENT_WORD && events[i].frame == frame)
        word_overrides[events[i].address & ~64'h3] = events[i].value;
  endtask

  event_t reset_requests[$];

  task automatic run_events(input longint index);
    while (event_next < events.size() && events[event_next].index <= index) begin
      if (events[event_next].index == index) begin
        case (events[event_next].kind)
          EVENT_WORD: begin
            if (events[event_next].frame != 0)
              word_overrides[events[event_next].address & ~64'h3] = events[event_next].value;
          end
          EVENT_STOP: stop_want = 1'b1;
          EVENT_RESTART: stop_want = 1'b0;
          EVENT_RESET: reset_requests.push_back(events[event_next]);
          EVENT_PAUSE: pause_ns = real'(events[event_next].length);
          EVENT_STRETCH: begin
            stretch_cycles = events[event_next].domains;
            stretch_ns = real'(events[event_next].length);
          end
          EVENT_ARSTALL: arstall_end = mem_cycle + longint'(events[event_next].length);
          EVENT_ENABLE: begin
            enable_written = 1'b1;
            write_register(REG_CTRL, 32'h1, 4'hF, RESP_OKAY);
            read_check(REG_CTRL, 32'h1, 32'hFFFF_FFFF);
          end
          EVENT_CLEAR: write_register(REG_ERROR, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
          EVENT_WATCH: start_watch(events[event_next].frame, events[event_next].line, index);
          default: ;
        endcase
      end
      event_next++;
    end
  endtask

  always @(negedge pix_clk) begin : pix_agent
    bit line_start;
    bit valid;
    bit ready;
    int frame;
    int line;
    int cycle;
    longint absolute_line;

    pix_edges++;

    // No transfer while the pixel domain is in reset or stopped
    if ((pix_reset_seen && !pix_rst_n) || (stopped_seen && stop_ack && stop_req))
      for (int p = 0; p < PIPES; p++)
        if (blend_valid[p])
          fail($sformatf("blend_valid[%0d] high while the pixel domain is in reset", p));
    pix_reset_seen = !pix_rst_n;
    stopped_seen = stop_ack && stop_req;

    // Raster position of the coming edge
    line_start = 1'b0;
    if (raster_on) begin
      absolute_line = raster_lines + raster_index / line_length;
      cycle = int'(raster_index % line_length);
      frame = int'(absolute_line / frame_lines) - 1;
      line = int'(absolute_line % frame_lines);
      if (frame >= frames) begin
        raster_on = 1'b0;
        raster_done = 1'b1;
        watch_on = 1'b0;
        close_lines();
        settle_deferred();
        context_open = 1'b0;
        if (fill_state == FILL_ARMED || fill_state == FILL_WITHHOLD)
          end_fill("the end of the raster");
      end
    end
    if (raster_on) begin
      line_start = (cycle == 0);
      if (line_start) begin
        if (line >= raster_lines && !disp_vblank) begin
          vblank_rises++;
          list_failed = 1'b0;
          if (outstanding() != 0)
            $display("edge after frame %0d with %0d bursts outstanding", frame, outstanding());
        end
        disp_vblank = (line >= raster_lines);
      end
      disp_line_start = line_start;
      current_frame = frame;
      current_line = line;
      run_events(raster_index);
      if (watch_on && raster_index >= watch_end_index)
        watch_on = 1'b0;
      raster_index++;
    end else begin
      disp_line_start = 1'b0;
    end

    // Blender sink
    context_cycle++;
    read_window = line_checked() && context_overstall == 0 && context_cycle <= raster_width;
    for (int p = 0; p < PIPES; p++) begin
      valid = blend_valid[p];
      ready = decide_ready(p, valid);
      blend_ready[p] = ready;
      if (valid && !ready)
        stalls[p]++;
      if (valid && first_valid[p] < 0 && !(leftover_open[p] && context_cycle == 1))
        first_valid[p] = context_cycle;
      if (timing_checked(p) && !valid && transfers[p] < disp_width
          && (first_valid[p] >= 0 || context_cycle >= FIRST_PIXEL_LIMIT))
        underrun_cycles++;
      if (valid && ready)
        take_transfer(p, blend_pixel[33*p +: 33]);
      leftover_open[p] = 1'b0;
      if (loose[p] || after_cut[p])
        read_window = 1'b0;
    end
    if (read_window) begin
      read_window_cycles++;
      read_line_cycles++;
    end

    if (line_start && trace)
      $display("trace %0.3f line start frame %0d line %0d", $realtime, frame, line);
    if (line_start) begin
      if (read_line_cycles == raster_width
          && real'(read_line_bytes) / real'(read_line_cycles) > read_line_peak)
        read_line_peak = real'(read_line_bytes) / real'(read_line_cycles);
      if (trace && read_line_cycles > 0)
        $display("trace line reads frame %0d line %0d: %0d bytes in %0d cycles", context_frame, context_line,
                 read_line_bytes, read_line_cycles);
      read_line_bytes = 0;
      read_line_cycles = 0;
      close_lines();
      open_lines(frame, line);
    end
  end

  // AXI4 memory (mem_clk)

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          sent;
    longint      ready_cycle;
    bit          slverr;
    int          slverr_beat;
    int          pipe;
    bit          held;
  } burst_t;

  burst_t line_bursts[$];
  burst_t list_bursts[$];
  longint mem_cycle = 0;
  int     mem_since_reset = 0;
  bit     mem_reset_seen = 1'b0;
  bit     beat_active = 1'b0;
  bit     beat_id = 1'b0;
  bit     address_waiting = 1'b0;
  logic [39:0] waiting_address;
  logic [7:0]  waiting_length;
  logic        waiting_id;
  int     bursts_accepted = 0;
  int     bursts_completed = 0;
  int     quiet_cycles = 0;
  localparam int RREADY_WAIT_LIMIT = 16;
  int     rready_wait = 0;
  int     slowed_recent = 0;
  longint arstall_end = 0;

  // A failed list read is repeated only in the next frame
  bit     list_failed = 1'b0;
  real    list_failed_time = 0.0;

  bit     stop_req_seen = 1'b0;
  bit     stop_ack_seen = 1'b0;
  bit     stop_timing_open = 1'b0;
  bit     stop_disturbed = 1'b0;
  bit     stop_late_reported = 1'b0;
  real    stop_request_time = 0.0;
  bit     release_timing_open = 1'b0;
  longint release_start_edge = 0;
  int     stop_ack_edges = 0;
  int     stopped_cycles = 0;

  function automatic int outstanding();
    return line_bursts.size() + list_bursts.size();
  endfunction

  // FIFO fill steps

  task automatic release_held();
    foreach (line_bursts[i])
      line_bursts[i].held = 1'b0;
  endtask

  task automatic end_fill(input string reason);
    if (reason != "")
      $display("FIFO fill for pipe %0d in line %0d of frame %0d ended by %s", fill_target, fill_row, fill_frame,
               reason);
    release_held();
    pix_hold = 1'b0;
    fill_state = FILL_OFF;
  endtask

  // At a line start: the pipe to test in this line, the lowest one not yet seen full whose layer covers it
  task automatic plan_fill(input int frame, input int line);
    if (!fill_enabled)
      return;
    if (fill_state == FILL_ARMED || fill_state == FILL_WITHHOLD)
      end_fill(fill_state == FILL_ARMED ? "the line start, before a burst of the pipe" : "the line start, before the FIFOs drained");

    // A line start can still come between the request to stop pix_clk and its last falling edge
    if (fill_state != FILL_OFF)
      return;
    fill_line = 1'b0;
    fill_target = -1;
    if (content_of(frame) < 0 || deferrable.exists(frame) || line >= raster_lines || context_overstall != 0
        || context_skip || after_cut.or() || stop_directives != 0 || reset_directives != 0)
      return;
    for (int p = PIPES - 1; p >= 0; p--)
      if (!fill_checked[p] && pipe_covers(p, line))
        fill_target = p;
    if (fill_target < 0)
      return;
    fill_line = 1'b1;
    fill_frame = frame;
    fill_row = line;
    fill_state = FILL_ARMED;
  endtask

  // Beats that the port takes with every FIFO empty and the ring taking nothing: a beat waits when the FIFO of
  // its pipe holds FIFO_DEPTH, and rready falls once the beat after it is in the two-entry buffer
  function automatic bit fill_predict();
    int counts[PIPES];
    int index;
    int pipe;
    foreach (counts[p])
      counts[p] = 0;
    index = 0;
    fill_blocker = -1;
    foreach (line_bursts[i]) begin
      pipe = line_bursts[i].pipe;
      if (pipe < 0)
        return 1'b0;
      for (int beat = line_bursts[i].sent; beat < line_bursts[i].beats; beat++) begin
        index++;
        if (fill_blocker >= 0) begin
          fill_expected = index;
          return 1'b1;
        end
        if (counts[pipe] == FIFO_DEPTH)
          fill_blocker = pipe;
        else
          counts[pipe]++;
      end
    end
    return 1'b0;
  endfunction

  task automatic fill_step();
    case (fill_state)
      FILL_WITHHOLD: begin
        if (list_bursts.size() == 0 && !beat_active && line_bursts.size() != 0 && line_bursts[0].held
            && pix_edges - last_line_beat_edge >= FILL_QUIET_EDGES && fill_predict()) begin
          pix_hold = 1'b1;
          fill_wait = 0;
          fill_state = FILL_STOPPING;
        end
      end
      FILL_STOPPING: begin
        if (pix_held)
          fill_wait++;
        if (fill_wait == FILL_SETTLE_CYCLES) begin
          foreach (line_bursts[i])
            if (line_bursts[i].held && line_bursts[i].ready_cycle > mem_cycle)
              line_bursts[i].ready_cycle = mem_cycle;
          release_held();
          fill_taken = 0;
          fill_state = FILL_RUNNING;
        end
      end
      FILL_RUNNING: begin
        if (m_axi_rready && fill_taken == fill_expected) begin
          fail($sformatf("m_axi_rready still high after %0d beats with pix_clk held, pipe %0d's return FIFO full",
                         fill_taken, fill_blocker));
          end_fill("");
        end else if (!m_axi_rready && fill_taken < fill_expected) begin
          fail($sformatf("m_axi_rready fell after %0d beats with pix_clk held, expected after %0d (pipe %0d's return FIFO full)",
                         fill_taken, fill_expected, fill_blocker));
          end_fill("");
        end else if (!m_axi_rready) begin
          fill_wait = 0;
          fill_state = FILL_BLOCKED;
        end
      end
      FILL_BLOCKED: begin
        if (m_axi_rready) begin
          fail($sformatf("m_axi_rready rose with pix_clk held, %0d cycles after it fell", fill_wait));
          end_fill("");
        end else if (++fill_wait == FILL_LOW_CYCLES) begin
          $display("FIFO fill: pipe %0d full in line %0d of frame %0d, m_axi_rready fell after %0d beats",
                   fill_blocker, fill_row, fill_frame, fill_taken);
          fill_checked[fill_blocker] = 1'b1;
          end_fill("");
        end
      end
      default: ;
    endcase
  endtask

  task automatic accept_address();
    burst_t burst;
    int beats;
    beats = int'(m_axi_arlen) + 1;
    if (m_axi_arsize != 3'b100)
      fail($sformatf("arsize %0d, expected 4 (16 bytes)", m_axi_arsize));
    if (m_axi_arburst != 2'b01)
      fail($sformatf("arburst %0d, expected INCR", m_axi_arburst));
    if (m_axi_araddr[3:0] != 4'h0)
      fail($sformatf("araddr %010h not 16-byte aligned", m_axi_araddr));
    if (m_axi_arlen > 8'd15)
      fail($sformatf("arlen %0d above 15", m_axi_arlen));
    if (int'(m_axi_araddr[11:0]) + 16 * beats > 4096)
      fail($sformatf("burst at %010h of %0d beats crosses 4 KB", m_axi_araddr, beats));
    if (stop_ack)
      fail("read address accepted while stop_ack is high");
    burst.address = m_axi_araddr;
    burst.beats = beats;
    burst.sent = 0;
    if (slow_min.exists(current_frame) && raster_on && current_line < raster_lines)
      burst.ready_cycle = mem_cycle + slow_min[current_frame]
                          + random_below(slow_max[current_frame] - slow_min[current_frame] + 1);
    else if (m_axi_arid == 1'b1)
      burst.ready_cycle = mem_cycle + list_latency_min + random_below(list_latency_max - list_latency_min + 1);
    else
      burst.ready_cycle = mem_cycle + latency_min + random_below(latency_max - latency_min + 1);
    burst.slverr = 1'b0;
    burst.slverr_beat = 0;
    burst.pipe = (m_axi_arid == 1'b0) ? pipe_of(m_axi_araddr) : -1;
    burst.held = 1'b0;
    if (m_axi_arid == 1'b0 && fill_state == FILL_ARMED && burst.pipe == fill_target)
      fill_state = FILL_WITHHOLD;
    if (m_axi_arid == 1'b0 && (fill_state == FILL_WITHHOLD || fill_state == FILL_STOPPING))
      burst.held = 1'b1;
    if (trace)
      $display("trace %0.3f AR id %0d addr %010h beats %0d ready %0d frame %0d line %0d (%0d outstanding)",
               $realtime, m_axi_arid, m_axi_araddr, beats, burst.ready_cycle - mem_cycle, current_frame,
               current_line, outstanding());
    if (m_axi_arid == 1'b0) begin
      if (line_bursts.size() >= 16)
        fail("more than 16 line bursts outstanding");
      line_bursts.push_back(burst);
    end else begin
      if (list_bursts.size() >= 1)
        fail("more than one list burst outstanding");
      if (beats != LIST_BEATS)
        fail($sformatf("list burst of %0d beats, expected %0d", beats, LIST_BEATS));
      if (m_axi_araddr != {list_base[39:8], 8'h00})
        fail($sformatf("list read at %010h, LIST_BASE is %010h", m_axi_araddr, {list_base[39:8], 8'h00}));
      if (list_failed)
        fail($sformatf("list read at %010h issued %0.1f ns after a list read failed, before the next rising edge of disp_vblank",
                       m_axi_araddr, $realtime - list_failed_time));
      if (slverr_frames.exists(current_frame) && !slverr_used.exists(current_frame)) begin
        burst.slverr = 1'b1;
        burst.slverr_beat = slverr_last.exists(current_frame) ? beats - 1 : 0;
        slverr_used[current_frame] = 1'b1;
      end
      list_bursts.push_back(burst);
    end
    bursts_accepted++;
  endtask

  task automatic choose_beat();
    bit line_ready;
    bit list_ready;
    burst_t burst;
    line_ready = line_bursts.size() > 0 && !line_bursts[0].held && line_bursts[0].ready_cycle <= mem_cycle;
    list_ready = list_bursts.size() > 0 && list_bursts[0].ready_cycle <= mem_cycle;

    // A FIFO fill sends its beats back to back
    if (fill_state == FILL_RUNNING && line_ready)
      list_ready = 1'b0;
    else if ((line_ready || list_ready) && random_below(100) < beat_gap_pct) begin
      line_ready = 1'b0;
      list_ready = 1'b0;
    end
    if (line_ready && list_ready)
      beat_id = random_below(2) == 1;
    else
      beat_id = list_ready;
    if (!line_ready && !list_ready) begin
      m_axi_rvalid = 1'b0;
      m_axi_rlast = 1'b0;
      return;
    end
    burst = beat_id ? list_bursts[0] : line_bursts[0];
    m_axi_rvalid = 1'b1;
    m_axi_rid = beat_id;
    m_axi_rdata = memory_beat(burst.address + 40'(16 * burst.sent));
    m_axi_rlast = (burst.sent == burst.beats - 1);
    m_axi_rresp = (burst.slverr && burst.sent == burst.slverr_beat) ? RESP_SLVERR : RESP_OKAY;
    beat_active = 1'b1;
  endtask

  task automatic finish_beat();
    if (trace && m_axi_rlast)
      $display("trace %0.3f R last id %0d addr %010h", $realtime, beat_id,
               beat_id ? list_bursts[0].address : line_bursts[0].address);
    if (beat_id) begin
      list_bursts[0].sent++;
      if (list_bursts[0].sent == list_bursts[0].beats) begin
        if (list_bursts[0].slverr) begin
          list_failed = 1'b1;
          list_failed_time = $realtime;
        end
        note_list(list_bursts[0].address);
        void'(list_bursts.pop_front());
        bursts_completed++;
      end
    end else begin
      last_line_beat_edge = pix_edges;
      if (fill_state == FILL_RUNNING)
        fill_taken++;
      line_bursts[0].sent++;
      if (line_bursts[0].sent == line_bursts[0].beats) begin
        void'(line_bursts.pop_front());
        bursts_completed++;
      end
    end
    beat_active = 1'b0;
  endtask

  task automatic stop_monitor();
    real now;
    now = $realtime;
    if (stop_req && !stop_req_seen) begin
      $display("STOP %0.1f ns: request, %0d bursts outstanding", now, outstanding());
      stop_request_time = now;
      stop_timing_open = 1'b1;
      stop_disturbed = 1'b0;
      stop_late_reported = 1'b0;
    end
    if (!stop_req && stop_req_seen && stop_ack) begin
      $display("STOP %0.1f ns: restart request", now);
      release_timing_open = 1'b1;
      release_start_edge = pix_edges;
    end
    if (stop_req && !stop_ack && stop_timing_open && !stop_disturbed && !stop_late_reported
        && now - stop_request_time > frame_ns) begin
      fail("stop not completed within one frame of the request");
      stop_late_reported = 1'b1;
    end
    if (stop_ack && !stop_ack_seen) begin
      $display("STOP %0.1f ns: stopped, %0.1f%% of a frame after the request", now, 100.0 * (now - stop_request_time) / frame_ns);
      stop_ack_edges++;
      stopped_cycles = 0;
      if (stop_timing_open && !stop_disturbed) begin
        if (100.0 * (now - stop_request_time) / frame_ns > stop_pct_max)
          stop_pct_max = 100.0 * (now - stop_request_time) / frame_ns;
      end
      stop_timing_open = 1'b0;
      if (outstanding() != 0)
        fail($sformatf("stop_ack rose with %0d bursts outstanding", outstanding()));
    end
    if (!stop_ack && stop_ack_seen) begin
      $display("STOP %0.1f ns: running, pix reset released %0d cycles after the restart request", now, int'(pix_edges - release_start_edge));
      stop_ack_edges++;
      if (release_timing_open && mem_rst_n) begin
        if (int'(pix_edges - release_start_edge) > release_cycles_max)
          release_cycles_max = int'(pix_edges - release_start_edge);
        stop_restarts++;
      end
      release_timing_open = 1'b0;
    end
    if (stop_ack && stop_req && mem_rst_n) begin
      stopped_cycles++;
      if (outstanding() != 0)
        fail("burst outstanding while stopped");
      if (stopped_cycles == 8)
        push_stop_status();
    end
    stop_req_seen = stop_req;
    stop_ack_seen = stop_ack;
  endtask

  always @(negedge mem_clk) begin : mem_agent
    mem_cycle++;
    stop_req = stop_want;

    // Reset drops every outstanding transaction
    if (!mem_rst_n) begin
      if (mem_reset_seen) begin
        if (m_axi_arvalid)
          fail("m_axi_arvalid high in mem_clk reset");
        if (m_axi_rready)
          fail("m_axi_rready high in mem_clk reset");
        if (stop_ack)
          fail("stop_ack high in mem_clk reset");
      end
      mem_reset_seen = 1'b1;
      line_bursts.delete();
      list_bursts.delete();
      list_failed = 1'b0;
      beat_active = 1'b0;
      address_waiting = 1'b0;
      m_axi_arready = 1'b0;
      m_axi_rvalid = 1'b0;
      m_axi_rlast = 1'b0;
      m_axi_rresp = RESP_OKAY;
      mem_since_reset = 0;
      if (fill_state != FILL_OFF)
        end_fill("a mem_clk reset");
      stop_disturbed = 1'b1;
      release_timing_open = 1'b0;
      stop_req_seen = stop_req;
      stop_ack_seen = stop_ack;
    end else begin
      mem_reset_seen = 1'b0;
      mem_since_reset++;

      // Read address
      m_axi_arready = random_below(100) < 75;
      if (mem_cycle < arstall_end)
        m_axi_arready = 1'b0;
      if (address_waiting && (!m_axi_arvalid || m_axi_araddr != waiting_address
                              || m_axi_arlen != waiting_length || m_axi_arid != waiting_id))
        fail("read address changed or dropped before arready");
      if (m_axi_arvalid && m_axi_arready)
        accept_address();
      address_waiting = m_axi_arvalid && !m_axi_arready;
      waiting_address = m_axi_araddr;
      waiting_length = m_axi_arlen;
      waiting_id = m_axi_arid;

      // Read data, held until taken
      if (!beat_active)
        choose_beat();
      fill_step();

      // rready may fall while one pipe's return FIFO is full, for a few
      // cycles at a time; a longer wait means the read channel is stuck.
      if (pix_slowed)
        slowed_recent = 64;
      else if (slowed_recent > 0)
        slowed_recent--;
      if (m_axi_rvalid && !m_axi_rready && mem_since_reset > 8 && !pix_held && slowed_recent == 0) begin
        rready_wait++;
        if (rready_wait == RREADY_WAIT_LIMIT + 1)
          fail($sformatf("m_axi_rready low for over %0d cycles with a beat waiting", RREADY_WAIT_LIMIT));
      end else begin
        rready_wait = 0;
      end
      if (m_axi_rvalid && m_axi_rready) begin
        if (!beat_id && read_window) begin
          read_window_bytes += 16;
          read_line_bytes += 16;
        end
        finish_beat();
      end

      if (outstanding() == 0 && !m_axi_arvalid)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      stop_monitor();
    end
  end

  // Camera pass-through (cam_clk)

  logic [143:0] cam_driven[3];
  int cam_edges_since_release = 0;
  bit cam_reset_seen = 1'b0;
  bit cam_matched = 1'b0;
  int cam_faults = 0;

  always @(posedge cam_clk) begin
    if (cam_rst_n)
      cam_edges_since_release++;
    else
      cam_edges_since_release = 0;
  end

  always @(negedge cam_clk) begin : cam_agent
    logic [31:0] cam_word[5];
    logic [143:0] wanted;
    bit good;
    wanted = cam_driven[2];
    if (!cam_rst_n) begin
      if (cam_reset_seen && cam_out != '0)
        good = 1'b0;
      else
        good = 1'b1;
      cam_reset_seen = 1'b1;
      cam_matched = 1'b0;
    end else begin
      cam_reset_seen = 1'b0;
      if (cam_edges_since_release <= 3) begin
        good = (cam_out == '0);
        wanted = '0;
      end
      else if (cam_edges_since_release <= 7 && !cam_matched)
        good = (cam_out == '0) || (cam_out == wanted);
      else
        good = (cam_out == wanted);
      if (cam_edges_since_release > 3 && cam_out == wanted)
        cam_matched = 1'b1;
    end
    if (!good) begin
      cam_faults++;
      if (cam_faults <= 4)
        fail($sformatf("cam_out %036h, expected %036h (%0d cycles after reset)",
                       cam_out, cam_rst_n ? wanted : 144'h0, cam_edges_since_release));
    end
    cam_driven[2] = cam_driven[1];
    cam_driven[1] = cam_driven[0];
    for (int i = 0; i < 5; i++)
      cam_word[i] = random_word();
    cam_in = {cam_word[4][15:0], cam_word[3], cam_word[2], cam_word[1], cam_word[0] | 32'h1};
    cam_driven[0] = cam_in;
  end

  // AXI4-Lite master (cfg_clk)
  //
  // Operations run one at a time from a queue. An operation may start at any
  // moment, so the first access after a reset is presented in the first cycle
  // after the release; later steps run 5 ns before each rising edge.

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ_AND_WRITE = 2;
  localparam int OP_ADDRESS_FIRST = 3;
  localparam int OP_DATA_FIRST = 4;

  localparam int TAG_NONE = 0;
  localparam int TAG_STOP_STATUS = 1;
  localparam int TAG_WATCH = 2;

  typedef struct {
    int          kind;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [7:0]  read_address;
    logic [31:0] read_expect;
    logic [31:0] read_mask;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    int          hold;
    int          ready_delay;
    int          tag;
  } cfg_op_t;

  cfg_op_t     cfg_queue[$];
  bit          cfg_busy = 1'b0;
  logic [31:0] cfg_read_data = '0;
  real         cfg_op_started = 0.0;
  int          cfg_request_count = 0;

  task automatic cfg_idle_drive();
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
  endtask

  task automatic cfg_next_step();
    @(posedge cfg_clk);
    #(CFG_PERIOD / 2.0 + MEM_PERIOD / 2.0);
  endtask

  task automatic cfg_check_read(input cfg_op_t op, input logic [31:0] data, input logic [1:0] response,
                                input int ack_edges);
    if (response != op.read_response)
      fail($sformatf("read of %02h answered %0d, expected %0d", op.read_address, response, op.read_response));
    if (response == RESP_SLVERR && data != 32'h0)
      fail($sformatf("read of %02h with SLVERR returned %08h", op.read_address, data));
    if (op.tag == TAG_STOP_STATUS) begin
      if (ack_edges == stop_ack_edges && stop_ack && (data & 32'hC) != 32'h4)
        fail($sformatf("STATUS %08h while stopped, expected STOPPED 1 and PIX_RUNNING 0", data));
    end else if (op.tag == TAG_WATCH) begin
      if (response == RESP_OKAY)
        watch_check(op.read_address, data);
    end else if (((data ^ op.read_expect) & op.read_mask) != 32'h0) begin
      fail($sformatf("register %02h read %08h, expected %08h under mask %08h",
                     op.read_address, data, op.read_expect, op.read_mask));
    end
    cfg_read_data = data;
  endtask

  task automatic cfg_execute(input cfg_op_t op);
    bit read_address_pending;
    bit write_address_pending;
    bit write_data_pending;
    bit read_response_pending;
    bit write_response_pending;
    int address_delay;
    int data_delay;
    int read_wait;
    int write_wait;
    int steps;
    int ack_edges;
    bit reads;
    bit writes;
    longint picoseconds;

    reads = (op.kind == OP_READ || op.kind == OP_READ_AND_WRITE);
    writes = (op.kind != OP_READ);
    read_address_pending = reads;
    read_response_pending = reads;
    write_address_pending = writes;
    write_data_pending = writes;
    write_response_pending = writes;
    address_delay = (op.kind == OP_DATA_FIRST) ? op.hold : 0;
    data_delay = (op.kind == OP_ADDRESS_FIRST) ? op.hold : 0;
    read_wait = 0;
    write_wait = 0;
    steps = 0;
    ack_edges = stop_ack_edges;
    cfg_op_started = $realtime;
    if (op.kind == OP_READ)
      op.read_address = op.address;

    // Never change an input on a rising edge (the cast to an integer rounds to the nearest picosecond)
    picoseconds = longint'($realtime * 1000.0);
    if ((picoseconds - 10000) % 20000 == 0)
      #0.001;

    forever begin
      if (!cfg_rst_n) begin
        cfg_idle_drive();
        cfg_queue.delete();
        return;
      end
      s_axil_arvalid = read_address_pending;
      s_axil_awvalid = write_address_pending && address_delay == 0;
      s_axil_wvalid = write_data_pending && data_delay == 0;
      if (s_axil_arvalid)
        s_axil_araddr = op.read_address;
      if (s_axil_awvalid)
        s_axil_awaddr = op.address;
      if (s_axil_wvalid) begin
        s_axil_wdata = op.data;
        s_axil_wstrb = op.strobe;
      end
      s_axil_rready = read_wait >= op.ready_delay;
      s_axil_bready = write_wait >= op.ready_delay;

      if (!read_address_pending && read_response_pending && s_axil_rvalid) begin
        if (s_axil_rready) begin
          cfg_check_read(op, s_axil_rdata, s_axil_rresp, ack_edges);
          read_response_pending = 1'b0;
        end else begin
          read_wait++;
        end
      end
      if (!write_address_pending && !write_data_pending && write_response_pending && s_axil_bvalid) begin
        if (s_axil_bready) begin
          if (s_axil_bresp != op.write_response)
            fail($sformatf("write of %02h answered %0d, expected %0d", op.address, s_axil_bresp,
                           op.write_response));
          write_response_pending = 1'b0;
        end else begin
          write_wait++;
        end
      end
      if (s_axil_arvalid && s_axil_arready)
        read_address_pending = 1'b0;
      if (s_axil_awvalid && s_axil_awready)
        write_address_pending = 1'b0;
      if (s_axil_wvalid && s_axil_wready)
        write_data_pending = 1'b0;
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;

      if (!read_address_pending && !read_response_pending && !write_address_pending
          && !write_data_pending && !write_response_pending)
        break;
      steps++;
      if (steps > 400) begin
        fail($sformatf("AXI4-Lite access to %02h not answered", op.address));
        break;
      end
      cfg_next_step();
    end
    cfg_next_step();
    if (cfg_rst_n)
      cfg_idle_drive();
  endtask

  initial begin : cfg_agent
    forever begin
      wait (cfg_queue.size() != 0 && cfg_rst_n);
      cfg_busy = 1'b1;
      cfg_execute(cfg_queue.pop_front());
      cfg_busy = 1'b0;
    end
  end

  // Channel fields are random whenever their valid is low, changed 5 ns after each rising edge
  always @(posedge cfg_clk) begin : cfg_noise
    #(MEM_PERIOD / 2.0);
    if (!s_axil_arvalid)
      s_axil_araddr = 8'(random_below(256));
    if (!s_axil_awvalid)
      s_axil_awaddr = 8'(random_below(256));
    if (!s_axil_wvalid) begin
      s_axil_wdata = random_word();
      s_axil_wstrb = 4'(random_below(16));
    end
  end

  // AXI4-Lite rules seen at the port
  bit cfg_reset_seen = 1'b0;
  int cfg_open_requests = 0;
  bit read_waiting = 1'b0;
  bit write_waiting = 1'b0;
  logic [31:0] waiting_rdata;
  logic [1:0] waiting_rresp;
  logic [1:0] waiting_bresp;

  always @(posedge cfg_clk) begin : cfg_monitor
    bit read_request;
    bit write_address;
    bit write_data;
    bit read_response;
    bit write_response;
    if (!cfg_rst_n) begin
      if (cfg_reset_seen && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("AXI4-Lite ready high in cfg_clk reset");
      cfg_reset_seen = 1'b1;
      cfg_open_requests = 0;
      read_waiting = 1'b0;
      write_waiting = 1'b0;
    end else begin
      // A response that was not taken holds its valid, data and code
      if (read_waiting && !s_axil_rvalid)
        fail("s_axil_rvalid fell before s_axil_rready");
      else if (read_waiting && (s_axil_rdata !== waiting_rdata || s_axil_rresp !== waiting_rresp))
        fail($sformatf("read response changed from %08h/%0d to %08h/%0d while waiting for s_axil_rready",
                       waiting_rdata, waiting_rresp, s_axil_rdata, s_axil_rresp));
      if (write_waiting && !s_axil_bvalid)
        fail("s_axil_bvalid fell before s_axil_bready");
      else if (write_waiting && s_axil_bresp !== waiting_bresp)
        fail($sformatf("write response changed from %0d to %0d while waiting for s_axil_bready",
                       waiting_bresp, s_axil_bresp));
      read_waiting = s_axil_rvalid && !s_axil_rready;
      write_waiting = s_axil_bvalid && !s_axil_bready;
      waiting_rdata = s_axil_rdata;
      waiting_rresp = s_axil_rresp;
      waiting_bresp = s_axil_bresp;

      cfg_reset_seen = 1'b0;
      if (trace && (s_axil_arvalid || s_axil_awvalid))
        $display("trace %0.3f AXI4-Lite request at %02h%s", $realtime,
                 s_axil_arvalid ? s_axil_araddr : s_axil_awaddr,
                 (s_axil_arvalid && s_axil_arready) || (s_axil_awvalid && s_axil_awready) ? " accepted" : "");
      read_request = s_axil_arvalid && s_axil_arready;
      write_address = s_axil_awvalid && s_axil_awready;
      write_data = s_axil_wvalid && s_axil_wready;
      read_response = s_axil_rvalid && s_axil_rready;
      write_response = s_axil_bvalid && s_axil_bready;
      if (write_address != write_data)
        fail("write address and write data not accepted in the same cycle");
      if (read_request && write_address)
        fail("read and write accepted in the same cycle");
      if ((read_request || write_address) && cfg_open_requests != 0)
        fail("AXI4-Lite request accepted before the previous response was taken");
      if ((read_response || write_response) && cfg_open_requests == 0)
        fail("AXI4-Lite response without a request");
      cfg_open_requests += int'(read_request) + int'(write_address)
                           - int'(read_response) - int'(write_response);
      if (cfg_open_requests < 0)
        cfg_open_requests = 0;
    end
  end

  // Register watch
  //
  // From a watch position to shortly before the next rising edge of disp_vblank, STATUS, FRAME and ERROR are
  // read in turn. Once mem_rst_n has been asserted in the watch no frame can start before that edge, so FRAME
  // and LATE_LIST must read 0. A read issued and answered within the reset must see PIX_RUNNING at 0, and once
  // it has read 1 after the release it may fall again only with a pixel reset or a stop.

  localparam int WATCH_MARGIN = 24;

  bit     watch_on = 1'b0;
  longint watch_end_index = 0;
  int     watch_frame = 0;
  int     watch_line = 0;
  bit     watch_reset_seen = 1'b0;
  bit     watch_running_seen = 1'b0;
  bit     watch_disturbed = 1'b0;
  int     watch_faults = 0;
  real    mem_reset_fall = -1.0;
  real    mem_reset_rise = -1.0;

  always @(negedge mem_rst_n) begin
    mem_reset_fall = $realtime;
    if (watch_on)
      watch_reset_seen = 1'b1;
    watch_running_seen = 1'b0;
  end

  always @(posedge mem_rst_n)
    mem_reset_rise = $realtime;

  always @(negedge pix_rst_n or posedge stop_req)
    watch_disturbed = 1'b1;

  task automatic start_watch(input int frame, input int line, input longint index);
    int rise_frame;
    rise_frame = line < raster_lines ? frame : frame + 1;
    watch_end_index = position_index(rise_frame, raster_lines, 0) - WATCH_MARGIN;
    if (watch_end_index <= index)
      return;
    watch_frame = frame;
    watch_line = line;
    watch_reset_seen = !mem_rst_n;
    watch_running_seen = 1'b0;
    watch_disturbed = 1'b0;
    watch_faults = 0;
    watch_on = 1'b1;
  endtask

  task automatic watch_fail(input string message);
    watch_faults++;
    if (watch_faults <= 4)
      fail($sformatf("watch from frame %0d line %0d: %s", watch_frame, watch_line, message));
  endtask

  task automatic watch_check(input logic [7:0] address, input logic [31:0] data);
    bit after_assertion;
    bit within_reset;
    bit after_release;
    after_assertion = watch_reset_seen && cfg_op_started > mem_reset_fall;
    within_reset = after_assertion && !mem_rst_n;
    after_release = after_assertion && mem_reset_rise > mem_reset_fall;
    case (address)
      REG_FRAME: begin
        if (after_assertion && data[15:0] != 16'h0)
          watch_fail($sformatf("FRAME read %0d after the reset of mem_clk, before the next rising edge of disp_vblank",
                               data[15:0]));
      end
      REG_ERROR: begin
        if (after_assertion && data[25])
          watch_fail($sformatf("ERROR read %08h with LATE_LIST after the reset of mem_clk, before the next rising edge of disp_vblank",
                               data));
      end
      REG_STATUS: begin
        if (within_reset && data[3])
          watch_fail($sformatf("STATUS read %08h during the reset of mem_clk, PIX_RUNNING must be 0", data));
        if (after_release && data[3])
          watch_running_seen = 1'b1;
        else if (after_release && watch_running_seen && !watch_disturbed)
          watch_fail($sformatf("STATUS read %08h, PIX_RUNNING fell again after it had read 1", data));
      end
      default: ;
    endcase
  endtask

  initial begin : watcher
    cfg_op_t op;
    logic [7:0] addresses[3];
    addresses = '{REG_STATUS, REG_FRAME, REG_ERROR};
    forever begin
      wait (watch_on);
      while (watch_on) begin
        if (cfg_rst_n) begin
          foreach (addresses[i]) begin
            op = make_op(OP_READ, addresses[i]);
            op.tag = TAG_WATCH;
            cfg_queue.push_back(op);
          end
        end
        cfg_wait_idle();
        if (!cfg_rst_n)
          @(posedge cfg_clk);
      end
    end
  end

  // Register operations

  function automatic cfg_op_t make_op(input int kind, input logic [7:0] address);
    cfg_op_t op;
    op.kind = kind;
    op.address = address;
    op.data = '0;
    op.strobe = 4'hF;
    op.read_address = address;
    op.read_expect = '0;
    op.read_mask = '0;
    op.read_response = RESP_OKAY;
    op.write_response = RESP_OKAY;
    op.hold = 0;
    op.ready_delay = (kind == OP_READ) ? int'(random_below(4)) : 0;
    op.tag = TAG_NONE;
    return op;
  endfunction

  task automatic read_check(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask);
    cfg_op_t op;
    op = make_op(OP_READ, address);
    op.read_expect = value;
    op.read_mask = mask;
    cfg_queue.push_back(op);
  endtask

  task automatic read_slverr(input logic [7:0] address);
    cfg_op_t op;
    op = make_op(OP_READ, address);
    op.read_response = RESP_SLVERR;
    cfg_queue.push_back(op);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] response);
    cfg_op_t op;
    op = make_op(OP_WRITE, address);
    op.data = data;
    op.strobe = strobe;
    op.write_response = response;
    cfg_queue.push_back(op);
  endtask

  task automatic push_stop_status();
    cfg_op_t op;
    op = make_op(OP_READ, REG_STATUS);
    op.tag = TAG_STOP_STATUS;
    cfg_queue.push_back(op);
  endtask

  task automatic cfg_wait_idle();
    wait (cfg_queue.size() == 0 && !cfg_busy);
  endtask

  function automatic logic [31:0] display_value();
    return {4'h0, 12'(disp_height), 4'h0, 12'(disp_width)};
  endfunction

  // Case settings, CTRL last so the list is read from the new base
  task automatic push_configuration(input bit front);
    cfg_op_t ops[$];
    cfg_op_t op;
    op = make_op(OP_WRITE, REG_DISP_SIZE);
    op.data = display_value();
    ops.push_back(op);
    op = make_op(OP_WRITE, REG_STOP_CUTOFF);
    op.data = 32'(stop_cutoff);
    ops.push_back(op);
    op = make_op(OP_WRITE, REG_LIST_LO);
    op.data = list_base[31:0];
    ops.push_back(op);
    op = make_op(OP_WRITE, REG_LIST_HI);
    op.data = {24'h0, list_base[39:32]};
    ops.push_back(op);
    if (!late_enable || enable_written) begin
      op = make_op(OP_WRITE, REG_CTRL);
      op.data = 32'h1;
      ops.push_back(op);
    end
    if (front)
      for (int i = ops.size() - 1; i >= 0; i--)
        cfg_queue.push_front(ops[i]);
    else
      foreach (ops[i])
        cfg_queue.push_back(ops[i]);
    read_check(REG_DISP_SIZE, display_value(), 32'hFFFF_FFFF);
    read_check(REG_STOP_CUTOFF, 32'(stop_cutoff & 8'hFF), 32'hFFFF_FFFF);
    read_check(REG_LIST_LO, {list_base[31:8], 8'h00}, 32'hFFFF_FFFF);
    read_check(REG_LIST_HI, {24'h0, list_base[39:32]}, 32'hFFFF_FFFF);
    read_check(REG_CTRL, (!late_enable || enable_written) ? 32'h1 : 32'h0, 32'hFFFF_FFFF);
  endtask

  // Bench copy of the RW registers
  logic [31:0] register_copy[8];

  function automatic logic [31:0] writable_bits(input logic [7:0] address);
    case (address)
      REG_CTRL: return 32'h0000_0001;
      REG_LIST_LO: return 32'hFFFF_FF00;
      REG_LIST_HI: return 32'h0000_00FF;
      REG_DISP_SIZE: return 32'h0FFF_0FFF;
      REG_STOP_CUTOFF: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic write_copy(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] bytes;
    logic [31:0] writable;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    writable = writable_bits(address) & bytes;
    register_copy[address[4:2]] = (register_copy[address[4:2]] & ~writable) | (data & writable);
  endtask

  task automatic write_and_check(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    write_register(address, data, strobe, RESP_OKAY);
    write_copy(address, data, strobe);
    read_check(address, register_copy[address[4:2]], 32'hFFFF_FFFF);
  endtask

  task automatic register_tests();
    cfg_op_t op;
    logic [7:0] rw_registers[5];
    rw_registers = '{REG_CTRL, REG_LIST_LO, REG_LIST_HI, REG_DISP_SIZE, REG_STOP_CUTOFF};

    // Reset values
    foreach (register_copy[i])
      register_copy[i] = 32'h0;
    register_copy[REG_DISP_SIZE[4:2]] = 32'h02D0_0780;
    register_copy[REG_STOP_CUTOFF[4:2]] = 32'd18;
    read_check(REG_STATUS, 32'h0, 32'hFFFF_FFF7);
    read_check(REG_LIST_LO, 32'h0, 32'hFFFF_FFFF);
    read_check(REG_LIST_HI, 32'h0, 32'hFFFF_FFFF);
    read_check(REG_DISP_SIZE, 32'h02D0_0780, 32'hFFFF_FFFF);
    read_check(REG_STOP_CUTOFF, 32'd18, 32'hFFFF_FFFF);
    read_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF);
    read_check(REG_FRAME, 32'h0, 32'hFFFF_FFFF);

    // Unmapped and unaligned addresses
    read_slverr(8'h20);
    read_slverr(8'h24);
    read_slverr(8'h80);
    read_slverr(8'hFC);
    read_slverr(8'h01);
    read_slverr(8'h02);
    read_slverr(8'h0B);
    read_slverr(8'h15);

    // RW bits, reserved bits and LIST_LO bits 7:0
    foreach (rw_registers[i]) begin
      if (rw_registers[i] == REG_CTRL) begin
        write_and_check(REG_CTRL, 32'hFFFF_FFFE, 4'hF);
        continue;
      end
      write_and_check(rw_registers[i], 32'hFFFF_FFFF, 4'hF);
      write_and_check(rw_registers[i], 32'hA5C3_5A3C, 4'hF);
      write_and_check(rw_registers[i], 32'h5A3C_A5C3, 4'hF);
    end

    // Byte strobes
    write_and_check(REG_DISP_SIZE, 32'h0123_0456, 4'b0001);
    write_and_check(REG_DISP_SIZE, 32'h0789_0ABC, 4'b0100);
    write_and_check(REG_DISP_SIZE, 32'h0FED_0CBA, 4'b1010);
    write_and_check(REG_LIST_LO, 32'h1234_5678, 4'b0011);
    write_and_check(REG_LIST_LO, 32'h9ABC_DEF0, 4'b1100);

    // Read-only registers ignore writes
    write_register(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_check(REG_STATUS, 32'h0, 32'hFFFF_FFF7);
    write_register(REG_FRAME, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_check(REG_FRAME, 32'h0, 32'hFFFF_FFFF);
    write_register(REG_ERROR, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF);

    // Writes that must not land
    write_register(8'h20, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    write_register(8'h09, 32'h0000_0000, 4'hF, RESP_SLVERR);
    write_register(8'h12, 32'h0000_0000, 4'hF, RESP_SLVERR);
    write_register(8'h01, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    read_check(REG_LIST_LO, register_copy[REG_LIST_LO[4:2]], 32'hFFFF_FFFF);
    read_check(REG_DISP_SIZE, register_copy[REG_DISP_SIZE[4:2]], 32'hFFFF_FFFF);
    read_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF);

    // Write address and data arriving apart
    op = make_op(OP_ADDRESS_FIRST, REG_LIST_HI);
    op.data = 32'h0000_0011;
    op.hold = 3;
    cfg_queue.push_back(op);
    write_copy(REG_LIST_HI, 32'h11, 4'hF);
    read_check(REG_LIST_HI, 32'h11, 32'hFFFF_FFFF);
    op = make_op(OP_DATA_FIRST, REG_STOP_CUTOFF);
    op.data = 32'h0000_0033;
    op.hold = 3;
    cfg_queue.push_back(op);
    write_copy(REG_STOP_CUTOFF, 32'h33, 4'hF);
    read_check(REG_STOP_CUTOFF, 32'h33, 32'hFFFF_FFFF);

    // A read and a write waiting together: the read is served first and
    // returns the old value, and the write waits for the read response
    op = make_op(OP_READ_AND_WRITE, REG_STOP_CUTOFF);
    op.data = 32'h0000_0044;
    op.read_expect = 32'h33;
    op.read_mask = 32'hFFFF_FFFF;
    op.ready_delay = 4;
    cfg_queue.push_back(op);
    write_copy(REG_STOP_CUTOFF, 32'h44, 4'hF);
    read_check(REG_STOP_CUTOFF, 32'h44, 32'hFFFF_FFFF);

    // A slow write response
    op = make_op(OP_WRITE, REG_LIST_HI);
    op.data = 32'h0000_0022;
    op.ready_delay = 5;
    cfg_queue.push_back(op);
    write_copy(REG_LIST_HI, 32'h22, 4'hF);
    read_check(REG_LIST_HI, 32'h22, 32'hFFFF_FFFF);
  endtask

  // Resets from the schedule

  int resets_active = 0;

  task automatic apply_reset(input int domains, input int length);
    real slowest;
    cfg_op_t op;
    slowest = 0.0;
    if ((domains & DOMAIN_PIX) != 0 && pix_period > slowest)
      slowest = pix_period;
    if ((domains & DOMAIN_MEM) != 0 && MEM_PERIOD > slowest)
      slowest = MEM_PERIOD;
    if ((domains & DOMAIN_CFG) != 0 && CFG_PERIOD > slowest)
      slowest = CFG_PERIOD;
    if ((domains & DOMAIN_CAM) != 0 && CAM_PERIOD > slowest)
      slowest = CAM_PERIOD;
    resets_active++;
    $display("reset %0d for %0d cycles at frame %0d line %0d", domains, length, current_frame, current_line);

    if ((domains & DOMAIN_PIX) != 0)
      pix_rst_n = 1'b0;
    if ((domains & DOMAIN_MEM) != 0)
      mem_rst_n = 1'b0;
    if ((domains & DOMAIN_CFG) != 0)
      cfg_rst_n = 1'b0;
    if ((domains & DOMAIN_CAM) != 0)
      cam_rst_n = 1'b0;

    #(slowest * length);

    // mem_clk and cfg_clk resets end on a falling edge of mem_clk
    if ((domains & DOMAIN_CFG) != 0) begin
      do
        @(negedge mem_clk);
      while (cfg_clk);
    end else if ((domains & DOMAIN_MEM) != 0) begin
      @(negedge mem_clk);
    end

    if ((domains & DOMAIN_PIX) != 0)
      pix_rst_n = 1'b1;
    if ((domains & DOMAIN_MEM) != 0)
      mem_rst_n = 1'b1;
    if ((domains & DOMAIN_CFG) != 0)
      cfg_rst_n = 1'b1;
    if ((domains & DOMAIN_CAM) != 0)
      cam_rst_n = 1'b1;
    resets_active--;
    if (trace)
      $display("trace %0.3f reset %0d released", $realtime, domains);

    // Access in the first cycle after the release
    if (cfg_busy)
      $display("note: register access after the reset at %0.3f ns waits for a busy bus", $realtime);
    if ((domains & DOMAIN_CFG) != 0) begin
      push_configuration(1'b1);
    end else if ((domains & DOMAIN_MEM) != 0) begin
      op = make_op(OP_READ, REG_FRAME);
      op.read_mask = 32'hFFFF_FFFF;
      cfg_queue.push_front(op);
    end else begin
      op = make_op(OP_READ, REG_STATUS);
      op.read_mask = 32'hFFFF_FFF0;
      cfg_queue.push_front(op);
    end
  endtask

  // Resets run from their own process. With the fork inside the pix_clk
  // process, Verilator skipped that process's line bookkeeping.
  initial begin : reset_sequencer
    event_t request;
    forever begin
      wait (reset_requests.size() != 0);
      request = reset_requests.pop_front();
      fork
        apply_reset(request.domains, request.length);
      join_none
    end
  end

  // Figures and verdict

  task automatic finish_bench();
    int read_mbps;
    int read_mean_mbps;
    read_mbps = int'(1000.0 * read_line_peak / pix_period);
    read_mean_mbps = 0;
    if (read_window_cycles > 0)
      read_mean_mbps = int'(1000.0 * real'(read_window_bytes) / (real'(read_window_cycles) * pix_period));

    // The goal figure belongs to the workload run alone
    if (case_name == "workload") begin
      $display("FIGURE underrun_cycles %0d", underrun_cycles);
      $display("FIGURE read_mbps %0d", read_mbps);
    end else begin
      $display("underrun cycles %0d", underrun_cycles);
      $display("read bandwidth %0d MB/s", read_mbps);
    end
    $display("line reads in the active cycles of checked lines: %0d bytes in %0d cycles, %0d MB/s; busiest line %0d MB/s",
             read_window_bytes, read_window_cycles, read_mean_mbps, read_mbps);
    if (first_pixel_max >= 0)
      $display("FIGURE first_pixel_cycles %0d", first_pixel_max);
    if (stop_pct_max >= 0.0)
      $display("FIGURE stop_frame_pct %0.3f", stop_pct_max);
    if (release_cycles_max >= 0)
      $display("FIGURE pix_reset_release_cycles %0d", release_cycles_max);
    if (stop_directives != 0)
      $display("FIGURE stop_restarts %0d", stop_restarts);
    $display("bursts %0d accepted, %0d completed; %0d frames; %0d errors",
             bursts_accepted, bursts_completed, vblank_rises, error_count);
    if (error_count != 0)
      $display("BENCH FAIL %s: %0d errors", case_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic end_checks();
    logic [31:0] error_bits;
    logic [31:0] cleared;
    cfg_op_t op;

    // Every burst returns once the raster has stopped
    for (int i = 0; i < 100000 && !(outstanding() == 0 && quiet_cycles > 200); i++)
      @(negedge mem_clk);
    if (outstanding() != 0)
      fail($sformatf("%0d bursts still outstanding at the end", outstanding()));

    // Every pipe's return FIFO seen full
    if (fill_enabled)
      for (int p = 0; p < PIPES; p++)
        if (!fill_checked[p])
          fail($sformatf("the return FIFO of pipe %0d was never seen full with pix_clk held", p));

    // Error bits of the case
    cfg_wait_idle();
    op = make_op(OP_READ, REG_ERROR);
    cfg_queue.push_back(op);
    cfg_wait_idle();
    error_bits = cfg_read_data;
    $display("ERROR register %08h", error_bits);
    foreach (error_checks[i])
      if ((error_bits & error_checks[i].mask) != error_checks[i].value)
        fail($sformatf("ERROR %08h under mask %08h, expected %08h", error_bits, error_checks[i].mask,
                       error_checks[i].value));

    // Write one to clear, one set bit at a time, with a slow write response for half of them
    write_register(REG_ERROR, 32'h0, 4'hF, RESP_OKAY);
    read_check(REG_ERROR, error_bits, 32'hFFFF_FFFF);
    cleared = error_bits;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (!cleared[bit_index])
        continue;
      cleared[bit_index] = 1'b0;
      op = make_op(OP_WRITE, REG_ERROR);
      op.data = 32'h1 << bit_index;
      op.ready_delay = bit_index % 2 == 0 ? 3 : 0;
      cfg_queue.push_back(op);
      read_check(REG_ERROR, cleared, 32'hFFFF_FFFF);
    end
    write_register(REG_ERROR, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    read_check(REG_ERROR, 32'h0, 32'hFFFF_FFFF);

    // Frames taken, when nothing interrupted the raster
    if (stop_directives == 0 && reset_directives == 0)
      read_check(REG_FRAME, 32'(vblank_rises & 16'hFFFF), 32'hFFFF_FFFF);
    read_check(REG_STATUS, {29'h0, stop_ack, 2'b00}, 32'hFFFF_FFF4);
    cfg_wait_idle();
  endtask

  // Run

  initial begin : main
    string path;
    real limit_ns;
    cfg_op_t op;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    fill_enabled = $test$plusargs("fifo_fill");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 64'h0)
      random_state = 64'h1;
    if (case_name != "workload")
      beat_gap_pct = 5;

    // Gate-level starts may fill these with random values
    foreach (cam_driven[i])
      cam_driven[i] = '0;
    foreach (transfers[i]) begin
      transfers[i] = 0;
      first_valid[i] = -1;
      stalls[i] = 0;
      overstall_left[i] = 0;
      line_mismatches[i] = 0;
      loose[i] = 1'b0;
      after_cut[i] = 1'b0;
      leftover_open[i] = 1'b0;
      leftover_known[i] = 1'b0;
      fill_checked[i] = 1'b0;
    end

    path = {"tests/cases/", case_name, ".case"};
    parse_case(path);
    load_expect({"tests/cases/", case_name, ".expect.hex"});
    $display("test %s, case %s: raster %0d x %0d, blank %0d cycles and %0d lines, %0d frames, latency %0d..%0d",
             test_name, case_name, raster_width, raster_lines, hblank, vblank, frames, latency_min, latency_max);

    limit_ns = 200000.0 + 1.5 * frame_ns * (frames + 2) + 2000.0 * reset_directives;
    fork
      begin
        #(limit_ns);
        fail("watchdog expired");
        finish_bench();
      end
    join_none

    // Power-on reset of every domain
    repeat (8)
      @(posedge cfg_clk);
    do
      @(negedge mem_clk);
    while (cfg_clk);
    pix_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cam_rst_n = 1'b1;
    read_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF);

    register_tests();
    cfg_wait_idle();
    apply_words(0);
    push_configuration(1'b0);
    cfg_wait_idle();

    raster_on = 1'b1;
    wait (raster_done);
    wait (resets_active == 0);
    cfg_wait_idle();
    end_checks();
    finish_bench();
  end

endmodule
