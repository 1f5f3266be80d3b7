module mbist_collar #(
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  bist_select,
  input  wire                  bist_write,
  input  wire                  bist_read,
  input  wire [ADDR_BITS-1:0]  bist_addr,
  input  wire                  bist_data,
  input  wire                  bist_check,
  input  wire                  bist_expect,
  input  wire                  bist_clear,
  input  wire [WIDTH-1:0]      read_data,
  output logic                 macro_enable,
  output logic                 macro_write,
  output logic                 macro_read,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic                 macro_data,
  output logic                 bist_fail
);

  logic check_q;
  logic expect_q;
  logic mismatch;

  // command stage at the macro
  // macro_data alone drives every A_BIST_DIN pin, so hold delay is inserted once ahead of the fan-out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
      macro_addr <= '0;
      macro_data <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      macro_enable <= bist_select & (bist_write | bist_read);
      macro_write <= bist_write;
      macro_read <= bist_read;
      macro_addr <= bist_addr;
      macro_data <= bist_data;
      check_q <= bist_select & bist_check;
      expect_q <= bist_expect;
    end
  end

  // compare and sticky flag
  assign mismatch = |(read_data ^ {WIDTH{expect_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
