`timescale 1ns/1ps

// +length<i>=N gives the length of chain i, and SCAN_TOP selects the top
// with its sixteen chains in place of a tile
module scan_shift_tb;
`ifdef SCAN_TOP
  localparam int Chains = 16;
`else
  localparam int Chains = 2;
`endif
  localparam int Margin = 256;
  localparam real Period = 40.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

`ifdef SCAN_TOP
  logic presetn = 1'b1;
  logic test_mode = 1'b1;

  // both clock ports carry the shift clock
  vpa_top dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  vpa_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(Period / 2) clk = ~clk;

  int length [Chains];
  int longest = 0;
  logic [31:0] state [Chains];
  logic sent [Chains][$];

  int cycles;
  int errors = 0;

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
    end
    if ($test$plusargs($sformatf("length%0d=", Chains))) begin
      $error("more chains are recorded than the %0d scan ports", Chains);
      $finish;
    end
    cycles = longest + Margin;

    // scan_in changes and scan_out is read at the falling edge, half a period
    // from the shifting edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
          if (errors < 20)
            $display("chain %0d: bit %0d came out as %b, sent %b", chain, cycle - length[chain],
                     scan_out[chain], sent[chain][cycle - length[chain]]);
          errors++;
        end
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    for (int chain = 0; chain < Chains; chain++)
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], cycles - length[chain]);
    if (errors) begin
      $error("%0d bits came out wrong", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
