module sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  wire  clk,
  input  wire  rst_n,
  input  wire  d,
  output logic q
);

  logic stage1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage1_q <= d;
      q <= stage1_q;
    end
  end

endmodule
