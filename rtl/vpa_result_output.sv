module vpa_result_output (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic claim,
  input  logic push,
  input  logic [2:0] push_bank,
  input  logic push_last,
  input  logic [7:0][63:0] band,
  output logic room,
  output logic pending,
  output logic finish,
  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_ready
);

  // a read holds its entry from its claim until the cycle in which its word leaves, seven
  // cycles in all, so seven entries let a DRAIN send one word per cycle
  localparam int DEPTH = 7;

  // reads claimed and not yet sent, so the buffer can never overflow
  logic [2:0] reserved;
  logic pop;

  assign pop = res_valid & res_ready;

  vpa_register #(
    .WIDTH(3)
  ) u_reserved (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(claim | pop),
    .d(reserved + 3'(claim) - 3'(pop)),
    .q(reserved)
  );

  assign room = reserved != 3'(DEPTH);
  assign pending = reserved != 3'd0;

  // entry 0 drives the port, the others move down as it leaves
  logic [DEPTH:0] valid;
  logic [DEPTH:0][64:0] entry;
  logic [DEPTH-1:0] valid_next;
  logic [64:0] incoming;

  assign incoming = {push_last, band[push_bank]};
  assign valid[DEPTH] = 1'b0;
  assign entry[DEPTH] = '0;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic kept;
    logic below_kept;
    logic filled;

    // the word goes into the first entry left empty after the shift
    if (index == 0) begin : g_first
      assign below_kept = 1'b1;
    end else begin : g_next
      assign below_kept = pop ? valid[index] : valid[index-1];
    end

    assign kept = pop ? valid[index+1] : valid[index];
    assign filled = push & !kept & below_kept;
    assign valid_next[index] = kept | filled;

    vpa_register #(
      .WIDTH(65)
    ) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(filled | (pop & valid[index+1])),
      .d(filled ? incoming : entry[index+1]),
      .q(entry[index])
    );
  end

  vpa_register #(
    .WIDTH(DEPTH)
  ) u_valid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(push | pop),
    .d(valid_next),
    .q(valid[DEPTH-1:0])
  );

  assign res_valid = valid[0];
  assign res_data = entry[0][63:0];

  // a DRAIN finishes when its last word is sent
  vpa_register #(
    .WIDTH(1)
  ) u_finish (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load((pop & entry[0][64]) | finish),
    .d(pop & entry[0][64]),
    .q(finish)
  );

endmodule
