module vpa_reservation
  import vpa_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic need_own,
  input  logic need_north,
  input  logic need_south,
  input  logic need_next,
  input  logic need_next_north,
  input  logic need_next_south,
  input  logic need_act,
  input  logic [2:0] act_bank,
  input  logic need_weight,
  input  logic need_weight_pair,
  input  logic need_write,
  output logic grant,
  output logic [7:0] stream_free
);

  // bit i of a bank's vector stands for the SRAM cycle i cycles ahead of the decision, and
  // the last offset that a decision can mark is never held yet, so it is not stored
  localparam int WEIGHT_OFFSET = 6;

  logic [COLUMNS-1:0] conflict;

  // column banks
  for (genvar bank = 0; bank < COLUMNS; bank++) begin : g_column
    localparam int WRITE_OFFSET = 17 + bank;

    logic [WRITE_OFFSET:3] mark;
    logic [WRITE_OFFSET-1:2] reserved;
    logic [WRITE_OFFSET-1:2] reserved_next;
    logic act_here;

    assign act_here = need_act & (act_bank == 3'(bank));

    always_comb begin
      mark = '0;
      mark[3+bank] = need_north;
      mark[4+bank] = need_south;
      mark[7+bank] = need_own;
      mark[7] = mark[7] | act_here;
      mark[WRITE_OFFSET] = need_write;
      if (bank == 0) begin
        mark[10] = need_next;
        mark[11] = need_next_north;
        mark[12] = need_next_south;
      end
    end

    assign conflict[bank] = |(mark[WRITE_OFFSET-1:3] & reserved[WRITE_OFFSET-1:3]);
    assign reserved_next = {1'b0, reserved[WRITE_OFFSET-1:3]} | (grant ? mark : '0);

    vpa_register #(
      .WIDTH(WRITE_OFFSET - 2)
    ) u_reserved (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load((|reserved) | (|mark)),
      .d(reserved_next),
      .q(reserved)
    );

    assign stream_free[bank] = !reserved[2];
  end

  // weight banks, whose only kernel access is always the newest
  for (genvar bank = 0; bank < 2; bank++) begin : g_weight
    logic mark;
    logic [WEIGHT_OFFSET-1:2] reserved;
    logic [WEIGHT_OFFSET-1:2] reserved_next;

    assign mark = bank == 0 ? need_weight : need_weight_pair;
    assign reserved_next = {grant & mark, reserved[WEIGHT_OFFSET-1:3]};

    vpa_register #(
      .WIDTH(WEIGHT_OFFSET - 2)
    ) u_reserved (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load((|reserved) | mark),
      .d(reserved_next),
      .q(reserved)
    );

    assign stream_free[COLUMNS+bank] = !reserved[2];
  end

  assign grant = !(|conflict);

endmodule
