module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = GATE | SCE;
  end
  assign GCLK = CLK & open_q;
endmodule
