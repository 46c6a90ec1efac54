// Layer and display types shared by the units
package lcs_pkg;

  localparam int unsigned ADDR_WIDTH = 40;
  localparam int unsigned COORD_WIDTH = 12;

  localparam logic FORMAT_ARGB8888 = 1'b0;
  localparam logic FORMAT_RGB565 = 1'b1;

  typedef struct packed {
    logic                   enable;
    logic                   format;
    logic [7:0]             alpha;
    logic [ADDR_WIDTH-1:0]  base;
    logic [15:0]            stride;
    logic [COORD_WIDTH-1:0] xpos;
    logic [COORD_WIDTH-1:0] ypos;
    logic [COORD_WIDTH-1:0] width;
    logic [COORD_WIDTH-1:0] height;
  } layer_t;

  typedef struct packed {
    logic [COORD_WIDTH-1:0] width;
    logic [COORD_WIDTH-1:0] height;
    logic [7:0]             stop_cutoff;
  } display_t;

endpackage
