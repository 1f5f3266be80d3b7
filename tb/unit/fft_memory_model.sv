module fft_memory_model (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire  [7:0]  addr,
  input  wire  [47:0] wdata,
  input  wire  [47:0] wmask,
  output logic [47:0] rdata
);

  logic [47:0] words [256];
  logic [47:0] macro_data;
  logic read_pending = 1'b0;

  // random contents, so that no result leans on a cleared store
  initial begin
    for (int n = 0; n < 256; n++) begin
      words[n] = {$urandom, $urandom};
    end
    rdata = {$urandom, $urandom};
  end

  // read in cycle t, data from cycle t + 2 until the next read returns
  always @(posedge clk) begin
    read_pending <= enable && !write;
    if (enable && write) begin
      words[addr] <= (words[addr] & ~wmask) | (wdata & wmask);
    end
    if (enable && !write) begin
      macro_data <= words[addr];
    end else begin
      macro_data <= {$urandom, $urandom};
    end
    if (read_pending) begin
      rdata <= macro_data;
    end
  end

endmodule
