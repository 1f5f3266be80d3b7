localparam real TCK_PERIOD = 50.0;
localparam real SCK_PERIOD = 50.0;

logic       clk_in = 1'b0;
logic       rst_n = 1'b1;
logic [3:0] pdm_data = 4'b0000;
logic       spi_sck = 1'b0;
logic       spi_cs_n = 1'b1;
logic       spi_mosi = 1'b0;
logic       jtag_tck = 1'b0;
logic       jtag_tms = 1'b1;
logic       jtag_tdi = 1'b0;
logic       jtag_trst_n = 1'b1;
logic [5:0] scan_in = 6'b000000;
logic       scan_en = 1'b0;
wire        pdm_clk0;
wire        pdm_clk1;
wire        irq;
wire        tdm_bclk;
wire        tdm_fsync;
wire        tdm_sdata;
wire  [5:0] scan_out;
wire        spi_miso;
wire        jtag_tdo;
wire  [7:0] ana;

ssl_chip dut (
  .clk_in(clk_in),
  .rst_n(rst_n),
  .pdm_data(pdm_data),
  .spi_sck(spi_sck),
  .spi_cs_n(spi_cs_n),
  .spi_mosi(spi_mosi),
  .jtag_tck(jtag_tck),
  .jtag_tms(jtag_tms),
  .jtag_tdi(jtag_tdi),
  .jtag_trst_n(jtag_trst_n),
  .scan_in(scan_in),
  .scan_en(scan_en),
  .pdm_clk0(pdm_clk0),
  .pdm_clk1(pdm_clk1),
  .irq(irq),
  .tdm_bclk(tdm_bclk),
  .tdm_fsync(tdm_fsync),
  .tdm_sdata(tdm_sdata),
  .scan_out(scan_out),
  .spi_miso(spi_miso),
  .jtag_tdo(jtag_tdo),
  .ana(ana)
);

// tap cycle
// tms and tdi change while tck is low, and tdo is taken just before the falling edge, one period after the
// falling edge that launched it
task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
  jtag_tms = tms;
  jtag_tdi = tdi;
  #(TCK_PERIOD / 2);
  jtag_tck = 1'b1;
  #(TCK_PERIOD / 2 - 1.0);
  tdo = jtag_tdo;
  #1.0;
  jtag_tck = 1'b0;
endtask

// five cycles with tms high reach test-logic-reset from any state, and one low goes on to run-test/idle
task automatic tap_reset();
  logic tdo;
  repeat (5) begin
    tck_cycle(1'b1, 1'b0, tdo);
  end
  tck_cycle(1'b0, 1'b0, tdo);
endtask

// run-test/idle to run-test/idle through update-ir
task automatic shift_instruction(input logic [3:0] instruction, output logic [3:0] captured);
  logic tdo;
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  for (int i = 0; i < 4; i++) begin
    tck_cycle(i == 3, instruction[i], tdo);
    captured[i] = tdo;
  end
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask

// run-test/idle to run-test/idle through update-dr, first bit first
task automatic shift_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
  logic tdo;
  data_out = 'x;
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  for (int i = 0; i < length; i++) begin
    tck_cycle(i == length - 1, data_in[i], tdo);
    data_out[i] = tdo;
  end
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask

// spi mode 0
// mosi changes while sck is low, and miso is taken just before the rising edge
task automatic spi_byte(input logic [7:0] data_in, output logic [7:0] data_out);
  for (int i = 7; i >= 0; i--) begin
    spi_mosi = data_in[i];
    #(SCK_PERIOD / 2 - 1.0);
    data_out[i] = spi_miso;
    #1.0;
    spi_sck = 1'b1;
    #(SCK_PERIOD / 2);
    spi_sck = 1'b0;
  end
endtask

task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
  logic [7:0] ignored;
  spi_cs_n = 1'b0;
  #(SCK_PERIOD);
  spi_byte({1'b1, address}, ignored);
  spi_byte(8'h00, ignored);
  spi_byte(8'h00, data[15:8]);
  spi_byte(8'h00, data[7:0]);
  #(SCK_PERIOD / 2);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * SCK_PERIOD);
endtask

task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
  logic [7:0] ignored;
  spi_cs_n = 1'b0;
  #(SCK_PERIOD);
  spi_byte({1'b0, address}, ignored);
  spi_byte(data[15:8], ignored);
  spi_byte(data[7:0], ignored);
  #(SCK_PERIOD / 2);
  spi_cs_n = 1'b1;
  spi_mosi = 1'b0;
  #(2 * SCK_PERIOD);
endtask
