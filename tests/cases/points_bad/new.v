module vpa_top(pclk, presetn, d, q);
  input pclk;
  input presetn;
  input d;
  output q;
  sg13g2_dfrbpq_1 \u_config.rdata[0]$_DFF_PP0_  (
    .CLK(pclk),
    .D(d),
    .Q(q),
    .RESET_B(presetn)
  );
endmodule
