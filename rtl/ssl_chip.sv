module ssl_chip (
  input  wire clk_in,
  input  wire rst_n,
  input  wire [3:0] pdm_data,
  input  wire spi_sck,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  input  wire jtag_tck,
  input  wire jtag_tms,
  input  wire jtag_tdi,
  input  wire jtag_trst_n,
  input  wire [5:0] scan_in,
  input  wire scan_en,
  output wire pdm_clk0,
  output wire pdm_clk1,
  output wire irq,
  output wire tdm_bclk,
  output wire tdm_fsync,
  output wire tdm_sdata,
  output wire [5:0] scan_out,
  output wire spi_miso,
  output wire jtag_tdo,
  inout  wire [7:0] ana
);

  wire core_clk_in;
  wire core_rst_n;
  wire [3:0] core_pdm_data;
  wire core_spi_sck;
  wire core_spi_cs_n;
  wire core_spi_mosi;
  wire core_jtag_tck;
  wire core_jtag_tms;
  wire core_jtag_tdi;
  wire core_jtag_trst_n;
  wire [5:0] core_scan_in;
  wire core_scan_en;
  wire core_pdm_clk0;
  wire core_pdm_clk1;
  wire core_irq;
  wire core_tdm_bclk;
  wire core_tdm_fsync;
  wire core_tdm_sdata;
  wire [5:0] core_scan_out;
  wire core_spi_miso;
  wire core_spi_miso_en;
  wire core_jtag_tdo;
  wire core_jtag_tdo_en;

  // input pads
  pad_in u_pad_clk_in (.pad(clk_in), .core(core_clk_in));
  pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
  pad_in u_pad_pdm_data_0 (.pad(pdm_data[0]), .core(core_pdm_data[0]));
  pad_in u_pad_pdm_data_1 (.pad(pdm_data[1]), .core(core_pdm_data[1]));
  pad_in u_pad_pdm_data_2 (.pad(pdm_data[2]), .core(core_pdm_data[2]));
  pad_in u_pad_pdm_data_3 (.pad(pdm_data[3]), .core(core_pdm_data[3]));
  pad_in u_pad_spi_sck (.pad(spi_sck), .core(core_spi_sck));
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(core_spi_cs_n));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(core_spi_mosi));
  pad_in u_pad_jtag_tck (.pad(jtag_tck), .core(core_jtag_tck));
  pad_in u_pad_jtag_tms (.pad(jtag_tms), .core(core_jtag_tms));
  pad_in u_pad_jtag_tdi (.pad(jtag_tdi), .core(core_jtag_tdi));
  pad_in u_pad_jtag_trst_n (.pad(jtag_trst_n), .core(core_jtag_trst_n));
  pad_in u_pad_scan_in_0 (.pad(scan_in[0]), .core(core_scan_in[0]));
  pad_in u_pad_scan_in_1 (.pad(scan_in[1]), .core(core_scan_in[1]));
  pad_in u_pad_scan_in_2 (.pad(scan_in[2]), .core(core_scan_in[2]));
  pad_in u_pad_scan_in_3 (.pad(scan_in[3]), .core(core_scan_in[3]));
  pad_in u_pad_scan_in_4 (.pad(scan_in[4]), .core(core_scan_in[4]));
  pad_in u_pad_scan_in_5 (.pad(scan_in[5]), .core(core_scan_in[5]));
  pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));

  // output pads
  pad_out u_pad_pdm_clk0 (.pad(pdm_clk0), .core(core_pdm_clk0));
  pad_out u_pad_pdm_clk1 (.pad(pdm_clk1), .core(core_pdm_clk1));
  pad_out u_pad_irq (.pad(irq), .core(core_irq));
  pad_out u_pad_tdm_bclk (.pad(tdm_bclk), .core(core_tdm_bclk));
  pad_out u_pad_tdm_fsync (.pad(tdm_fsync), .core(core_tdm_fsync));
  pad_out u_pad_tdm_sdata (.pad(tdm_sdata), .core(core_tdm_sdata));
  pad_out u_pad_scan_out_0 (.pad(scan_out[0]), .core(core_scan_out[0]));
  pad_out u_pad_scan_out_1 (.pad(scan_out[1]), .core(core_scan_out[1]));
  pad_out u_pad_scan_out_2 (.pad(scan_out[2]), .core(core_scan_out[2]));
  pad_out u_pad_scan_out_3 (.pad(scan_out[3]), .core(core_scan_out[3]));
  pad_out u_pad_scan_out_4 (.pad(scan_out[4]), .core(core_scan_out[4]));
  pad_out u_pad_scan_out_5 (.pad(scan_out[5]), .core(core_scan_out[5]));
  pad_triout u_pad_spi_miso (.pad(spi_miso), .core(core_spi_miso), .enable(core_spi_miso_en));
  pad_triout u_pad_jtag_tdo (.pad(jtag_tdo), .core(core_jtag_tdo), .enable(core_jtag_tdo_en));

  // analog pads, reserved
  pad_analog u_pad_ana_0 (.pad(ana[0]));
  pad_analog u_pad_ana_1 (.pad(ana[1]));
  pad_analog u_pad_ana_2 (.pad(ana[2]));
  pad_analog u_pad_ana_3 (.pad(ana[3]));
  pad_analog u_pad_ana_4 (.pad(ana[4]));
  pad_analog u_pad_ana_5 (.pad(ana[5]));
  pad_analog u_pad_ana_6 (.pad(ana[6]));
  pad_analog u_pad_ana_7 (.pad(ana[7]));

  // supply pads
  pad_vdd u_pad_vdd_w0 ();
  pad_vdd u_pad_vdd_w1 ();
  pad_vdd u_pad_vdd_s0 ();
  pad_vdd u_pad_vdd_s1 ();
  pad_vdd u_pad_vdd_e0 ();
  pad_vdd u_pad_vdd_n0 ();
  pad_vss u_pad_vss_w0 ();
  pad_vss u_pad_vss_w1 ();
  pad_vss u_pad_vss_s0 ();
  pad_vss u_pad_vss_s1 ();
  pad_vss u_pad_vss_e0 ();
  pad_vss u_pad_vss_n0 ();
  pad_iovdd u_pad_iovdd_w0 ();
  pad_iovdd u_pad_iovdd_s0 ();
  pad_iovdd u_pad_iovdd_s1 ();
  pad_iovdd u_pad_iovdd_e0 ();
  pad_iovdd u_pad_iovdd_n0 ();
  pad_iovdd u_pad_iovdd_n1 ();
  pad_iovss u_pad_iovss_w0 ();
  pad_iovss u_pad_iovss_s0 ();
  pad_iovss u_pad_iovss_s1 ();
  pad_iovss u_pad_iovss_e0 ();
  pad_iovss u_pad_iovss_n0 ();
  pad_iovss u_pad_iovss_n1 ();

  ssl_core u_core (
    .clk_in(core_clk_in),
    .rst_n(core_rst_n),
    .pdm_data(core_pdm_data),
    .spi_sck(core_spi_sck),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .jtag_tck(core_jtag_tck),
    .jtag_tms(core_jtag_tms),
    .jtag_tdi(core_jtag_tdi),
    .jtag_trst_n(core_jtag_trst_n),
    .scan_in(core_scan_in),
    .scan_en(core_scan_en),
    .pdm_clk0(core_pdm_clk0),
    .pdm_clk1(core_pdm_clk1),
    .irq(core_irq),
    .tdm_bclk(core_tdm_bclk),
    .tdm_fsync(core_tdm_fsync),
    .tdm_sdata(core_tdm_sdata),
    .scan_out(core_scan_out),
    .spi_miso(core_spi_miso),
    .spi_miso_en(core_spi_miso_en),
    .jtag_tdo(core_jtag_tdo),
    .jtag_tdo_en(core_jtag_tdo_en)
  );

endmodule
