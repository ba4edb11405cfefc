module vpa_op_input (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic op_valid,
  input  logic [31:0] op_data,
  output logic op_ready,
  input  logic [7:0][31:0] descriptors,
  output logic out_valid,
  input  logic out_ready,
  output logic [31:0] out_op,
  output logic [31:0] out_src,
  output logic [31:0] out_aux,
  output logic [31:0] out_dst
);

  typedef struct packed {
    logic [31:0] op;
    logic [31:0] src;
    logic [31:0] aux;
    logic [31:0] dst;
  } entry_t;

  entry_t incoming;
  entry_t head;
  entry_t skid;
  logic skid_valid;
  logic accept;
  logic pop;

  // descriptors are captured with the operation
  assign incoming.op = op_data;
  assign incoming.src = descriptors[op_data[27:25]];
  assign incoming.aux = descriptors[op_data[24:22]];
  assign incoming.dst = descriptors[op_data[21:19]];

  assign accept = op_valid & op_ready;
  assign pop = out_valid & out_ready;

  // control
  logic control_load;
  logic control_clk;
  logic skid_valid_next;

  // the last term lets op_ready rise once after reset
  assign control_load = accept | pop | (!op_ready & !skid_valid);
  assign skid_valid_next = skid_valid ? !pop : accept & out_valid & !pop;

  vpa_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_load),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      op_ready <= 1'b0;
    end else begin
      out_valid <= skid_valid | accept | (out_valid & !pop);
      skid_valid <= skid_valid_next;
      op_ready <= !skid_valid_next;
    end
  end

  // output entry
  logic head_load;
  logic head_clk;

  assign head_load = (pop & skid_valid) | (accept & (!out_valid | pop));

  vpa_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= skid_valid ? skid : incoming;
    end
  end

  // skid entry
  logic skid_load;
  logic skid_clk;

  assign skid_load = accept & out_valid & !pop;

  vpa_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= incoming;
    end
  end

  assign out_op = head.op;
  assign out_src = head.src;
  assign out_aux = head.aux;
  assign out_dst = head.dst;

endmodule
