module phase_store (
  input  wire         clk,
  input  wire         hop_half,

  input  wire         stage_write,
  input  wire [8:0]   stage_row,
  input  wire [127:0] stage_data,
  input  wire         stage_read,
  input  wire [8:0]   stage_read_row,
  output wire [127:0] stage_rdata,

  input  wire         polar_valid,
  input  wire [11:0]  polar_phase,
  input  wire [3:0]   polar_class,
  input  wire [8:0]   polar_index,
  input  wire [2:0]   polar_mic,

  input  wire         row_read,
  input  wire [8:0]   row_addr,
  output wire [127:0] row_data,

  output logic        ph0_enable,
  output logic        ph0_write,
  output logic [8:0]  ph0_addr,
  output logic [63:0] ph0_wdata,
  output logic [63:0] ph0_wmask,
  input  wire  [63:0] ph0_rdata,

  output logic        ph1_enable,
  output logic        ph1_write,
  output logic [8:0]  ph1_addr,
  output logic [63:0] ph1_wdata,
  output logic [63:0] ph1_wmask,
  input  wire  [63:0] ph1_rdata
);

  logic [8:0]  polar_row;
  logic [63:0] polar_word;
  logic [63:0] polar_mask;
  logic [8:0]  address;
  logic        clash;

  // polar write, one field of the hop's half
  assign polar_row = {hop_half, 8'd0} + polar_index - 9'd1;
  assign polar_word = {4{polar_class, polar_phase}};
  assign polar_mask = 64'hffff << {polar_mic[1:0], 4'd0};

  // client select
  always_comb begin
    if (stage_write) begin
      address = stage_row;
    end else if (stage_read) begin
      address = stage_read_row;
    end else if (polar_valid) begin
      address = polar_row;
    end else begin
      address = row_addr;
    end
  end

  always_comb begin
    ph0_enable = stage_write | stage_read | row_read | (polar_valid & ~polar_mic[2]);
    ph0_write = stage_write | polar_valid;
    ph0_addr = address;
    ph0_wdata = stage_write ? stage_data[63:0] : polar_word;
    ph0_wmask = stage_write ? {64{1'b1}} : polar_mask;

    ph1_enable = stage_write | stage_read | row_read | (polar_valid & polar_mic[2]);
    ph1_write = stage_write | polar_valid;
    ph1_addr = address;
    ph1_wdata = stage_write ? stage_data[127:64] : polar_word;
    ph1_wmask = stage_write ? {64{1'b1}} : polar_mask;
  end

  // both halves form one bin row
  assign stage_rdata = {ph1_rdata, ph0_rdata};
  assign row_data = {ph1_rdata, ph0_rdata};

  // the clients are scheduled apart, so a second request in one cycle is a design error
  assign clash = (stage_write & (stage_read | polar_valid | row_read))
               | (stage_read & (polar_valid | row_read))
               | (polar_valid & row_read);

  client_exclusive: assert property (@(posedge clk) !clash);

endmodule
