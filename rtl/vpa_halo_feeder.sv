module vpa_halo_feeder
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [COLUMNS-1:0][63:0] band,
  input  logic [COLUMNS-1:0] north_hold_load,
  input  logic [COLUMNS-1:0] north_hold_zero,
  input  logic [COLUMNS-1:0] south_hold_load,
  input  logic [COLUMNS-1:0] south_hold_zero,
  input  logic [COLUMNS-1:0] ext_load,
  input  logic ext_first,
  input  logic east_body_load,
  input  logic east_body_zero,
  input  logic east_top_load,
  input  logic east_top_zero,
  input  logic east_bottom_load,
  input  logic east_bottom_zero,
  input  logic [COLUMNS-1:0] step_valid,
  input  logic [COLUMNS-1:0][3:0] step,
  output logic [COLUMNS-1:0][15:0] halo_north,
  output logic [COLUMNS-1:0][15:0] halo_south,
  output logic [63:0] west_x,
  output logic [63:0] east_x
);

  // walk steps that take a feeder value
  localparam logic [3:0] STEP_NORTH = 4'd1;
  localparam logic [3:0] STEP_NORTH_EAST = 4'd3;
  localparam logic [3:0] STEP_EAST = 4'd4;
  localparam logic [3:0] STEP_SOUTH_EAST = 4'd5;
  localparam logic [3:0] STEP_SOUTH = 4'd6;
  localparam logic [3:0] STEP_SOUTH_WEST = 4'd7;
  localparam logic [3:0] STEP_WEST = 4'd8;
  localparam logic [3:0] STEP_NORTH_WEST = 4'd9;

  // EXT[j] is entry j + 1: row -1 on top, rows 0 to 3 in the body, row 4 at the bottom
  logic [COLUMNS+1:0][15:0] ext_top;
  logic [COLUMNS+1:0][63:0] ext_body;
  logic [COLUMNS+1:0][15:0] ext_bottom;

  // block columns 0 to 5
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [15:0] north_hold;
    logic [15:0] south_hold;

    vpa_register #(
      .WIDTH(16)
    ) u_north_hold (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(north_hold_load[column]),
      .d(north_hold_zero[column] ? 16'd0 : band[column][63:48]),
      .q(north_hold)
    );

    vpa_register #(
      .WIDTH(16)
    ) u_south_hold (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(south_hold_load[column]),
      .d(south_hold_zero[column] ? 16'd0 : band[column][15:0]),
      .q(south_hold)
    );

    vpa_register #(
      .WIDTH(96)
    ) u_ext (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(ext_load[column]),
      .d({north_hold, band[column], south_hold}),
      .q({ext_top[column+1], ext_body[column+1], ext_bottom[column+1]})
    );
  end

  // EXT[-1] takes the previous block's column 5
  vpa_register #(
    .WIDTH(96)
  ) u_ext_west (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(ext_load[COLUMNS-1]),
    .d(ext_first ? 96'd0 : {ext_top[COLUMNS], ext_body[COLUMNS], ext_bottom[COLUMNS]}),
    .q({ext_top[0], ext_body[0], ext_bottom[0]})
  );

  // EXT[6] takes the next block's column 0, one word at a time
  vpa_register #(
    .WIDTH(64)
  ) u_ext_east_body (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(east_body_load),
    .d(east_body_zero ? 64'd0 : band[0]),
    .q(ext_body[COLUMNS+1])
  );

  vpa_register #(
    .WIDTH(16)
  ) u_ext_east_top (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(east_top_load),
    .d(east_top_zero ? 16'd0 : band[0][63:48]),
    .q(ext_top[COLUMNS+1])
  );

  vpa_register #(
    .WIDTH(16)
  ) u_ext_east_bottom (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(east_bottom_load),
    .d(east_bottom_zero ? 16'd0 : band[0][15:0]),
    .q(ext_bottom[COLUMNS+1])
  );

  // halo inputs of tile c, during the cycle in which its input registers take them
  for (genvar column = 0; column < COLUMNS; column++) begin : g_halo
    logic take_north;
    logic take_north_west;
    logic take_west;
    logic take_east;
    logic take_south_east;

    assign take_north = step_valid[column] & step[column] == STEP_NORTH;
    assign take_west = step_valid[column] & step[column] == STEP_WEST;
    assign take_north_west = step_valid[column] & step[column] == STEP_NORTH_WEST;
    assign take_east = step_valid[column] & step[column] == STEP_EAST;
    assign take_south_east = step_valid[column] & step[column] == STEP_SOUTH_EAST;

    assign halo_north[column] = ({16{take_north}} & ext_top[column+1])
                              | ({16{take_west}} & ext_body[column][15:0])
                              | ({16{take_north_west}} & ext_top[column]);
    assign halo_south[column] = ({16{take_east}} & ext_body[column+2][63:48])
                              | ({16{take_south_east}} & ext_bottom[column+2]);
  end

  // west input of tile 0, rows 1 to 4 of EXT[0] or EXT[-1]
  logic west_load;
  logic west_from_column;

  assign west_from_column = step[0] == STEP_SOUTH;
  assign west_load = step_valid[0] & (west_from_column | step[0] == STEP_SOUTH_WEST);

  vpa_register #(
    .WIDTH(64)
  ) u_west_x (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(west_load),
    .d(west_from_column ? {ext_bottom[1], ext_body[1][63:16]} : {ext_bottom[0], ext_body[0][63:16]}),
    .q(west_x)
  );

  // east input of tile 5, rows -1 to 2 of EXT[6]
  vpa_register #(
    .WIDTH(64)
  ) u_east_x (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(step_valid[COLUMNS-1] & step[COLUMNS-1] == STEP_NORTH_EAST),
    .d({ext_body[COLUMNS+1][47:0], ext_top[COLUMNS+1]}),
    .q(east_x)
  );

endmodule
