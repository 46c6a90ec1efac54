// Line buffer ring of 1,024 words: even words in one SRAM, odd words in the other
module lcs_line_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // one word pair per cycle, written a cycle after the request at word address {write_address, x}
  input  logic        write_request,
  input  logic [8:0]  write_request_address,
  input  logic [63:0] write_data,

  // one word per cycle, data three cycles after the request
  input  logic        read_request,
  input  logic [9:0]  read_request_address,
  output logic [31:0] read_data
);

  logic [31:0] even_data;
  logic [31:0] odd_data;
  logic        read_odd;
  logic [1:0]  odd_select;

  lcs_sram_512x32 u_sram_even (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .write_request         (write_request),
    .write_request_address (write_request_address),
    .write_data            (write_data[31:0]),
    .read_request          (read_request && !read_request_address[0]),
    .read_request_address  (read_request_address[9:1]),
    .read_data             (even_data)
  );

  lcs_sram_512x32 u_sram_odd (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .write_request         (write_request),
    .write_request_address (write_request_address),
    .write_data            (write_data[63:32]),
    .read_request          (read_request && read_request_address[0]),
    .read_request_address  (read_request_address[9:1]),
    .read_data             (odd_data)
  );

  // Word select, aligned to the captured read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_odd <= 1'b0;
      odd_select <= 2'b00;
    end else begin
      if (read_request) begin
        read_odd <= read_request_address[0];
      end
      odd_select <= {odd_select[0], read_odd};
    end
  end

  assign read_data = odd_select[1] ? odd_data : even_data;

endmodule
