module ssl_core #(
  parameter int LANES = 4,
  parameter int SLOTS = 4
) (
  input  wire        clk_in,
  input  wire        rst_n,
  input  wire  [3:0] pdm_data,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  input  wire        jtag_tck,
  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  input  wire        jtag_trst_n,
  input  wire  [5:0] scan_in,
  input  wire        scan_en,
  output wire        pdm_clk0,
  output wire        pdm_clk1,
  output wire        irq,
  output wire        tdm_bclk,
  output wire        tdm_fsync,
  output wire        tdm_sdata,
  output wire  [5:0] scan_out,
  output wire        spi_miso,
  output wire        spi_miso_en,
  output wire        jtag_tdo,
  output wire        jtag_tdo_en
);

  // clocking, reset and test
  wire core_rst_n;
  wire init_busy;
  wire capture_run;
  wire fresh_start;
  wire pdm_clk;
  wire pdm_strobe_a;
  wire pdm_strobe_b;
  wire tdm_launch;
  wire tdm_bclk_enable;
  wire test_mode;
  wire scan_enable;
  wire bist_active;
  wire bist_mode;
  wire mbist_run;
  wire mbist_done;
  wire [8:0] init_addr;
  wire [12:0] mbist_select;
  wire [12:0] mbist_fail;
  wire [12:0] bist_select;
  wire [12:0] bist_fail;
  wire bist_write;
  wire bist_read;
  wire bist_data_even;
  wire bist_data_odd;
  wire bist_mask_even;
  wire bist_mask_odd;
  wire bist_check;
  wire bist_expect_even;
  wire bist_expect_odd;
  wire bist_clear;
  wire [8:0] bist_addr;

  // decimation path
  wire [7:0] pdm_bits;
  wire pdm_valid;
  wire cic_valid;
  wire sample_valid;
  wire [15:0] cic_data;
  wire [15:0] sample_data;
  wire [2:0] cic_mic;
  wire [2:0] sample_mic;

  // hop control and transform
  wire run;
  wire hop_process;
  wire hop_start;
  wire hop_half;
  wire window_valid;
  wire window_data_valid;
  wire bin_valid;
  wire polar_valid;
  wire decision_valid;
  wire vad_fire;
  wire vad_force;
  wire search_done;
  wire [15:0] hop_count;
  wire [15:0] window_data;
  wire [15:0] vad_energy;
  wire [15:0] vad_spread;
  wire [15:0] vad_energy_th;
  wire [15:0] vad_spread_th;
  wire [2:0] window_mic;
  wire [2:0] bin_mic;
  wire [2:0] polar_mic;
  wire [9:0] window_index;
  wire [24:0] bin_re;
  wire [24:0] bin_im;
  wire [8:0] bin_index;
  wire [8:0] polar_index;
  wire [11:0] polar_phase;
  wire [3:0] polar_class;

  // phase store clients
  wire stage_write;
  wire stage_read;
  wire row_read;
  wire [8:0] stage_row;
  wire [8:0] stage_read_row;
  wire [8:0] row_addr;
  wire [127:0] stage_data;
  wire [127:0] stage_rdata;
  wire [127:0] row_data;

  // correlation, fold and results
  wire group_valid;
  wire group_last;
  wire fold_valid;
  wire fold_last;
  wire plane_read;
  wire plane_rdata_valid;
  wire [4:0] group_pair;
  wire [4:0] fold_pair;
  wire [4:0] plane_pair;
  wire [7:0] group_base;
  wire [7:0] fold_lag;
  wire [7:0] plane_lag;
  wire [LANES*16-1:0] group_sums;
  wire [LANES-1:0] group_lane_valid;
  wire [15:0] fold_value;
  wire [15:0] plane_rdata;
  wire [2:0] smooth;
  wire [28*8-1:0] peak_lag;
  wire [28*16-1:0] peak_height;

  // register port
  wire reg_request;
  wire reg_write;
  wire reg_burst;
  wire reg_ack;
  wire tdm_en;
  wire [6:0] reg_addr;
  wire [15:0] reg_wdata;
  wire [15:0] reg_rdata;

  // memory ports
  wire sh0_enable;
  wire sh0_write;
  wire [8:0] sh0_addr;
  wire [63:0] sh0_wdata;
  wire [63:0] sh0_wmask;
  wire [63:0] sh0_rdata;
  wire sh1_enable;
  wire sh1_write;
  wire [8:0] sh1_addr;
  wire [63:0] sh1_wdata;
  wire [63:0] sh1_wmask;
  wire [63:0] sh1_rdata;
  wire sh2_enable;
  wire sh2_write;
  wire [8:0] sh2_addr;
  wire [63:0] sh2_wdata;
  wire [63:0] sh2_wmask;
  wire [63:0] sh2_rdata;
  wire sh3_enable;
  wire sh3_write;
  wire [8:0] sh3_addr;
  wire [63:0] sh3_wdata;
  wire [63:0] sh3_wmask;
  wire [63:0] sh3_rdata;
  wire fft0_enable;
  wire fft0_write;
  wire [7:0] fft0_addr;
  wire [47:0] fft0_wdata;
  wire [47:0] fft0_wmask;
  wire [47:0] fft0_rdata;
  wire fft1_enable;
  wire fft1_write;
  wire [7:0] fft1_addr;
  wire [47:0] fft1_wdata;
  wire [47:0] fft1_wmask;
  wire [47:0] fft1_rdata;
  wire firh_enable;
  wire firh_write;
  wire [5:0] firh_addr;
  wire [63:0] firh_wdata;
  wire [63:0] firh_wmask;
  wire [63:0] firh_rdata;
  wire ph0_enable;
  wire ph0_write;
  wire [8:0] ph0_addr;
  wire [63:0] ph0_wdata;
  wire [63:0] ph0_wmask;
  wire [63:0] ph0_rdata;
  wire ph1_enable;
  wire ph1_write;
  wire [8:0] ph1_addr;
  wire [63:0] ph1_wdata;
  wire [63:0] ph1_wmask;
  wire [63:0] ph1_rdata;
  wire pl0_enable;
  wire pl0_write;
  wire [8:0] pl0_addr;
  wire [63:0] pl0_wdata;
  wire [63:0] pl0_wmask;
  wire [63:0] pl0_rdata;
  wire pl1_enable;
  wire pl1_write;
  wire [8:0] pl1_addr;
  wire [63:0] pl1_wdata;
  wire [63:0] pl1_wmask;
  wire [63:0] pl1_rdata;
  wire pl2_enable;
  wire pl2_write;
  wire [8:0] pl2_addr;
  wire [63:0] pl2_wdata;
  wire [63:0] pl2_wmask;
  wire [63:0] pl2_rdata;
  wire pl3_enable;
  wire pl3_write;
  wire [8:0] pl3_addr;
  wire [63:0] pl3_wdata;
  wire [63:0] pl3_wmask;
  wire [63:0] pl3_rdata;

  clk_rst u_clk_rst (
    .clk(clk_in),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .bist_active(bist_active),
    .tdm_bclk_enable(tdm_bclk_enable),
    .core_rst_n(core_rst_n),
    .init_busy(init_busy),
    .init_addr(init_addr),
    .capture_run(capture_run),
    .fresh_start(fresh_start),
    .pdm_clk(pdm_clk),
    .pdm_strobe_a(pdm_strobe_a),
    .pdm_strobe_b(pdm_strobe_b),
    .tdm_bclk(tdm_bclk),
    .tdm_launch(tdm_launch)
  );

  // both pdm clock pads are driven by the one divider flop
  assign pdm_clk0 = pdm_clk;
  assign pdm_clk1 = pdm_clk;

  pdm_rx u_pdm (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .pdm_strobe_a(pdm_strobe_a),
    .pdm_strobe_b(pdm_strobe_b),
    .pdm_data(pdm_data),
    .pdm_bits(pdm_bits),
    .pdm_valid(pdm_valid)
  );

  cic_decim u_cic (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .pdm_bits(pdm_bits),
    .pdm_valid(pdm_valid),
    .cic_data(cic_data),
    .cic_mic(cic_mic),
    .cic_valid(cic_valid)
  );

  hb_fir u_fir (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .init_busy(init_busy),
    .init_addr(init_addr),
    .cic_data(cic_data),
    .cic_mic(cic_mic),
    .cic_valid(cic_valid),
    .sample_data(sample_data),
    .sample_mic(sample_mic),
    .sample_valid(sample_valid),
    .firh_enable(firh_enable),
    .firh_write(firh_write),
    .firh_addr(firh_addr),
    .firh_wdata(firh_wdata),
    .firh_wmask(firh_wmask),
    .firh_rdata(firh_rdata)
  );

  sample_store u_samples (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .init_busy(init_busy),
    .init_addr(init_addr),
    .run(run),
    .sample_data(sample_data),
    .sample_mic(sample_mic),
    .sample_valid(sample_valid),
    .hop_end(),
    .hop_count(hop_count),
    .hop_process(hop_process),
    .hop_start(hop_start),
    .hop_half(hop_half),
    .window_valid(window_valid),
    .window_mic(window_mic),
    .window_index(window_index),
    .window_data(window_data),
    .window_data_valid(window_data_valid),
    .stage_write(stage_write),
    .stage_row(stage_row),
    .stage_data(stage_data),
    .stage_read(stage_read),
    .stage_read_row(stage_read_row),
    .stage_rdata(stage_rdata),
    .sh0_enable(sh0_enable),
    .sh0_write(sh0_write),
    .sh0_addr(sh0_addr),
    .sh0_wdata(sh0_wdata),
    .sh0_wmask(sh0_wmask),
    .sh0_rdata(sh0_rdata),
    .sh1_enable(sh1_enable),
    .sh1_write(sh1_write),
    .sh1_addr(sh1_addr),
    .sh1_wdata(sh1_wdata),
    .sh1_wmask(sh1_wmask),
    .sh1_rdata(sh1_rdata),
    .sh2_enable(sh2_enable),
    .sh2_write(sh2_write),
    .sh2_addr(sh2_addr),
    .sh2_wdata(sh2_wdata),
    .sh2_wmask(sh2_wmask),
    .sh2_rdata(sh2_rdata),
    .sh3_enable(sh3_enable),
    .sh3_write(sh3_write),
    .sh3_addr(sh3_addr),
    .sh3_wdata(sh3_wdata),
    .sh3_wmask(sh3_wmask),
    .sh3_rdata(sh3_rdata)
  );

  tdm_tx u_tdm (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .tdm_en(tdm_en),
    .tdm_launch(tdm_launch),
    .sample_data(sample_data),
    .sample_mic(sample_mic),
    .sample_valid(sample_valid),
    .tdm_bclk_enable(tdm_bclk_enable),
    .tdm_fsync(tdm_fsync),
    .tdm_sdata(tdm_sdata)
  );

  fft_engine u_fft (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .bist_active(bist_active),
    .hop_start(hop_start),
    .window_valid(window_valid),
    .window_mic(window_mic),
    .window_index(window_index),
    .window_data(window_data),
    .window_data_valid(window_data_valid),
    .bin_valid(bin_valid),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .bin_index(bin_index),
    .bin_mic(bin_mic),
    .fft0_enable(fft0_enable),
    .fft0_write(fft0_write),
    .fft0_addr(fft0_addr),
    .fft0_wdata(fft0_wdata),
    .fft0_wmask(fft0_wmask),
    .fft0_rdata(fft0_rdata),
    .fft1_enable(fft1_enable),
    .fft1_write(fft1_write),
    .fft1_addr(fft1_addr),
    .fft1_wdata(fft1_wdata),
    .fft1_wmask(fft1_wmask),
    .fft1_rdata(fft1_rdata)
  );

  cordic_polar u_cordic (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .bist_active(bist_active),
    .bin_valid(bin_valid),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .bin_index(bin_index),
    .bin_mic(bin_mic),
    .polar_valid(polar_valid),
    .polar_phase(polar_phase),
    .polar_class(polar_class),
    .polar_index(polar_index),
    .polar_mic(polar_mic)
  );

  vad u_vad (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .bist_active(bist_active),
    .hop_start(hop_start),
    .polar_valid(polar_valid),
    .polar_class(polar_class),
    .polar_mic(polar_mic),
    .vad_force(vad_force),
    .vad_energy_th(vad_energy_th),
    .vad_spread_th(vad_spread_th),
    .decision_valid(decision_valid),
    .vad_fire(vad_fire),
    .vad_energy(vad_energy),
    .vad_spread(vad_spread)
  );

  phase_store u_phase (
    .clk(clk_in),
    .hop_half(hop_half),
    .stage_write(stage_write),
    .stage_row(stage_row),
    .stage_data(stage_data),
    .stage_read(stage_read),
    .stage_read_row(stage_read_row),
    .stage_rdata(stage_rdata),
    .polar_valid(polar_valid),
    .polar_phase(polar_phase),
    .polar_class(polar_class),
    .polar_index(polar_index),
    .polar_mic(polar_mic),
    .row_read(row_read),
    .row_addr(row_addr),
    .row_data(row_data),
    .ph0_enable(ph0_enable),
    .ph0_write(ph0_write),
    .ph0_addr(ph0_addr),
    .ph0_wdata(ph0_wdata),
    .ph0_wmask(ph0_wmask),
    .ph0_rdata(ph0_rdata),
    .ph1_enable(ph1_enable),
    .ph1_write(ph1_write),
    .ph1_addr(ph1_addr),
    .ph1_wdata(ph1_wdata),
    .ph1_wmask(ph1_wmask),
    .ph1_rdata(ph1_rdata)
  );

  corr_engine #(.LANES(LANES), .SLOTS(SLOTS)) u_corr (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .decision_valid(decision_valid),
    .vad_fire(vad_fire),
    .hop_half(hop_half),
    .row_read(row_read),
    .row_addr(row_addr),
    .row_data(row_data),
    .group_valid(group_valid),
    .group_pair(group_pair),
    .group_base(group_base),
    .group_sums(group_sums),
    .group_lane_valid(group_lane_valid),
    .group_last(group_last)
  );

  plane_update #(.LANES(LANES)) u_plane (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .init_busy(init_busy),
    .init_addr(init_addr),
    .group_valid(group_valid),
    .group_pair(group_pair),
    .group_base(group_base),
    .group_sums(group_sums),
    .group_lane_valid(group_lane_valid),
    .group_last(group_last),
    .smooth(smooth),
    .fold_valid(fold_valid),
    .fold_pair(fold_pair),
    .fold_lag(fold_lag),
    .fold_value(fold_value),
    .fold_last(fold_last),
    .plane_read(plane_read),
    .plane_pair(plane_pair),
    .plane_lag(plane_lag),
    .plane_rdata(plane_rdata),
    .plane_rdata_valid(plane_rdata_valid),
    .pl0_enable(pl0_enable),
    .pl0_write(pl0_write),
    .pl0_addr(pl0_addr),
    .pl0_wdata(pl0_wdata),
    .pl0_wmask(pl0_wmask),
    .pl0_rdata(pl0_rdata),
    .pl1_enable(pl1_enable),
    .pl1_write(pl1_write),
    .pl1_addr(pl1_addr),
    .pl1_wdata(pl1_wdata),
    .pl1_wmask(pl1_wmask),
    .pl1_rdata(pl1_rdata),
    .pl2_enable(pl2_enable),
    .pl2_write(pl2_write),
    .pl2_addr(pl2_addr),
    .pl2_wdata(pl2_wdata),
    .pl2_wmask(pl2_wmask),
    .pl2_rdata(pl2_rdata),
    .pl3_enable(pl3_enable),
    .pl3_write(pl3_write),
    .pl3_addr(pl3_addr),
    .pl3_wdata(pl3_wdata),
    .pl3_wmask(pl3_wmask),
    .pl3_rdata(pl3_rdata)
  );

  peak_search u_peak (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .fold_valid(fold_valid),
    .fold_pair(fold_pair),
    .fold_lag(fold_lag),
    .fold_value(fold_value),
    .fold_last(fold_last),
    .search_done(search_done),
    .peak_lag(peak_lag),
    .peak_height(peak_height)
  );

  regs u_regs (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_burst(reg_burst),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .run(run),
    .vad_force(vad_force),
    .tdm_en(tdm_en),
    .vad_energy_th(vad_energy_th),
    .vad_spread_th(vad_spread_th),
    .smooth(smooth),
    .irq(irq),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .fresh_start(fresh_start),
    .hop_process(hop_process),
    .hop_count(hop_count),
    .decision_valid(decision_valid),
    .vad_fire(vad_fire),
    .vad_energy(vad_energy),
    .vad_spread(vad_spread),
    .search_done(search_done),
    .peak_lag(peak_lag),
    .peak_height(peak_height),
    .plane_read(plane_read),
    .plane_pair(plane_pair),
    .plane_lag(plane_lag),
    .plane_rdata(plane_rdata),
    .plane_rdata_valid(plane_rdata_valid)
  );

  spi_slave u_spi (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_miso_en(spi_miso_en),
    .reg_request(reg_request),
    .reg_write(reg_write),
    .reg_burst(reg_burst),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // scan enable, honoured only in test mode
  scan_enable_gate u_scan_enable_gate (
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_enable(scan_enable)
  );

  jtag_tap u_tap (
    .jtag_tck(jtag_tck),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_mode_q(test_mode),
    .mbist_run(mbist_run),
    .mbist_select(mbist_select),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  mbist_ctrl u_mbist (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_enable),
    .test_mode(test_mode),
    .mbist_run(mbist_run),
    .mbist_select(mbist_select),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .bist_active(bist_active),
    .bist_mode(bist_mode),
    .bist_select(bist_select),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // memories; bist select and fail bits follow the jtag macro numbering
  sram_512x64 u_sh0 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(sh0_enable),
    .write(sh0_write),
    .addr(sh0_addr),
    .wdata(sh0_wdata),
    .wmask(sh0_wmask),
    .rdata(sh0_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[0]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  sram_512x64 u_sh1 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(sh1_enable),
    .write(sh1_write),
    .addr(sh1_addr),
    .wdata(sh1_wdata),
    .wmask(sh1_wmask),
    .rdata(sh1_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[1]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  sram_512x64 u_sh2 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(sh2_enable),
    .write(sh2_write),
    .addr(sh2_addr),
    .wdata(sh2_wdata),
    .wmask(sh2_wmask),
    .rdata(sh2_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[2]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  sram_512x64 u_sh3 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(sh3_enable),
    .write(sh3_write),
    .addr(sh3_addr),
    .wdata(sh3_wdata),
    .wmask(sh3_wmask),
    .rdata(sh3_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[3]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  sram_256x48 u_fft0 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(fft0_enable),
    .write(fft0_write),
    .addr(fft0_addr),
    .wdata(fft0_wdata),
    .wmask(fft0_wmask),
    .rdata(fft0_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[4]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr[7:0]),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  sram_256x48 u_fft1 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(fft1_enable),
    .write(fft1_write),
    .addr(fft1_addr),
    .wdata(fft1_wdata),
    .wmask(fft1_wmask),
    .rdata(fft1_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[5]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr[7:0]),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  sram_64x64 u_firh (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(firh_enable),
    .write(firh_write),
    .addr(firh_addr),
    .wdata(firh_wdata),
    .wmask(firh_wmask),
    .rdata(firh_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[6]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr[5:0]),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[6])
  );

  sram_512x64 u_ph0 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(ph0_enable),
    .write(ph0_write),
    .addr(ph0_addr),
    .wdata(ph0_wdata),
    .wmask(ph0_wmask),
    .rdata(ph0_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[7]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[7])
  );

  sram_512x64 u_ph1 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(ph1_enable),
    .write(ph1_write),
    .addr(ph1_addr),
    .wdata(ph1_wdata),
    .wmask(ph1_wmask),
    .rdata(ph1_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[8]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[8])
  );

  sram_512x64 u_pl0 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(pl0_enable),
    .write(pl0_write),
    .addr(pl0_addr),
    .wdata(pl0_wdata),
    .wmask(pl0_wmask),
    .rdata(pl0_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[9]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[9])
  );

  sram_512x64 u_pl1 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(pl1_enable),
    .write(pl1_write),
    .addr(pl1_addr),
    .wdata(pl1_wdata),
    .wmask(pl1_wmask),
    .rdata(pl1_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[10]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[10])
  );

  sram_512x64 u_pl2 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(pl2_enable),
    .write(pl2_write),
    .addr(pl2_addr),
    .wdata(pl2_wdata),
    .wmask(pl2_wmask),
    .rdata(pl2_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[11]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[11])
  );

  sram_512x64 u_pl3 (
    .clk(clk_in),
    .rst_n(core_rst_n),
    .enable(pl3_enable),
    .write(pl3_write),
    .addr(pl3_addr),
    .wdata(pl3_wdata),
    .wmask(pl3_wmask),
    .rdata(pl3_rdata),
    .bist_mode(bist_mode),
    .bist_select(bist_select[12]),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data_even(bist_data_even),
    .bist_data_odd(bist_data_odd),
    .bist_mask_even(bist_mask_even),
    .bist_mask_odd(bist_mask_odd),
    .bist_check(bist_check),
    .bist_expect_even(bist_expect_even),
    .bist_expect_odd(bist_expect_odd),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[12])
  );

  // scan chains are stitched after placement; the outputs are low until then
  assign scan_out = 6'b000000;

endmodule
