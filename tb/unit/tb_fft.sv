`timescale 1ns/1ps
module tb_fft;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic bist_active = 1'b0;
  logic hop_start = 1'b0;
  logic vad_force = 1'b0;
  logic [15:0] vad_energy_th = 16'h2000;
  logic [15:0] vad_spread_th = 16'h1000;

  wire        window_valid;
  wire [2:0]  window_mic;
  wire [9:0]  window_index;
  logic [15:0] window_data;
  logic       window_data_valid = 1'b0;
  wire        bin_valid;
  wire [24:0] bin_re;
  wire [24:0] bin_im;
  wire [8:0]  bin_index;
  wire [2:0]  bin_mic;
  wire        polar_valid;
  wire [11:0] polar_phase;
  wire [3:0]  polar_class;
  wire [8:0]  polar_index;
  wire [2:0]  polar_mic;
  wire        decision_valid;
  wire        vad_fire;
  wire [15:0] vad_energy;
  wire [15:0] vad_spread;
  wire        fft0_enable;
  wire        fft0_write;
  wire [7:0]  fft0_addr;
  wire [47:0] fft0_wdata;
  wire [47:0] fft0_wmask;
  wire [47:0] fft0_rdata;
  wire        fft1_enable;
  wire        fft1_write;
  wire [7:0]  fft1_addr;
  wire [47:0] fft1_wdata;
  wire [47:0] fft1_wmask;
  wire [47:0] fft1_rdata;

  always #4.069 clk = ~clk;

  fft_engine u_fft (.*);
  cordic_polar u_cordic (.*);
  vad u_vad (.*);

  fft_memory_model u_fft0 (
    .clk(clk),
    .enable(fft0_enable),
    .write(fft0_write),
    .addr(fft0_addr),
    .wdata(fft0_wdata),
    .wmask(fft0_wmask),
    .rdata(fft0_rdata)
  );

  fft_memory_model u_fft1 (
    .clk(clk),
    .enable(fft1_enable),
    .write(fft1_write),
    .addr(fft1_addr),
    .wdata(fft1_wdata),
    .wmask(fft1_wmask),
    .rdata(fft1_rdata)
  );

  // window port, data exactly four cycles after the request
  int hop;
  logic [15:0] samples [8 * 8 * 1024];
  logic [2:0] request_valid = '0;
  logic [2:0] request_mic [3];
  logic [9:0] request_index [3];

  always @(posedge clk) begin
    request_valid <= {request_valid[1:0], window_valid};
    request_mic[0] <= window_mic;
    request_index[0] <= window_index;
    for (int n = 1; n < 3; n++) begin
      request_mic[n] <= request_mic[n - 1];
      request_index[n] <= request_index[n - 1];
    end
    window_data_valid <= request_valid[2];
    if (request_valid[2]) begin
      window_data <= samples[(hop * 8 + int'(request_mic[2])) * 1024 + int'(request_index[2])];
    end else begin
      window_data <= 16'($urandom);
    end
  end

  // log of bins, polar items and decisions
  int log_file;
  int errors = 0;
  longint cycle = 0;
  longint hop_cycle = 0;
  longint last_window;
  longint last_bin;
  longint last_polar;
  longint decision_cycle;
  longint busy_end;
  logic busy_before = 1'b0;
  logic bist_settled = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    busy_before <= u_fft.busy;
    if (window_valid) begin
      last_window = cycle;
      if (window_index == 10'd0) begin
        $fwrite(log_file, "W %0d %0d\n", window_mic, cycle - hop_cycle);
      end
    end
    if (bin_valid) begin
      $fwrite(log_file, "B %0d %0d %0d %0d\n", bin_mic, bin_index, $signed(bin_re), $signed(bin_im));
      last_bin = cycle;
    end
    if (polar_valid) begin
      $fwrite(log_file, "P %0d %0d %0d %0d\n", polar_mic, polar_index, polar_phase, polar_class);
      last_polar = cycle;
    end
    if (decision_valid) begin
      $fwrite(log_file, "D %0d %0d %0d\n", vad_fire, vad_energy, vad_spread);
      decision_cycle = cycle;
    end
    if (u_fft.busy === 1'b0 && busy_before === 1'b1) begin
      busy_end = cycle;
    end

    // items logged before this mark belong to a hop that memory BIST dropped
    if (bist_active) begin
      $fwrite(log_file, "X\n");
    end
    if (bist_settled && (window_valid || fft0_enable || fft1_enable || bin_valid || polar_valid || decision_valid
                         || u_fft.busy)) begin
      $display("ERROR: activity at cycle %0d while bist_active is high", cycle);
      errors++;
    end
  end

  // hops, each started once, or twice around a memory BIST
  initial begin
    string input_name;
    string log_name;
    int hops;
    int bist_at;
    int bist_hop;
    int control_file;
    int code;
    int force_bit;
    int energy_threshold;
    int spread_threshold;

    if (!$value$plusargs("input=%s", input_name)) input_name = "fft.hex";
    if (!$value$plusargs("log=%s", log_name)) log_name = "fft.log";
    if (!$value$plusargs("hops=%d", hops)) hops = 1;
    if (!$value$plusargs("bist_at=%d", bist_at)) bist_at = -1;
    if (!$value$plusargs("bist_hop=%d", bist_hop)) bist_hop = 0;
    $readmemh(input_name, samples, 0, hops * 8 * 1024 - 1);
    control_file = $fopen({input_name, ".ctl"}, "r");
    if (control_file == 0) $fatal(1, "no control file %s.ctl", input_name);
    log_file = $fopen(log_name, "w");

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    for (hop = 0; hop < hops; hop++) begin
      code = $fscanf(control_file, "%d %d %d\n", force_bit, energy_threshold, spread_threshold);
      if (code != 3) $fatal(1, "control file ends before hop %0d", hop);
      if (hop == bist_hop && bist_at >= 0) begin
        hop_start <= 1'b1;
        @(posedge clk);
        hop_start <= 1'b0;
        repeat (bist_at) @(posedge clk);
        bist_active <= 1'b1;
        @(posedge clk);
        bist_settled = 1'b1;
        repeat (60) @(posedge clk);
        bist_settled = 1'b0;
        bist_active <= 1'b0;
        @(posedge clk);
      end

      // thresholds move during the hop and settle before its decision
      vad_force <= 1'($urandom);
      vad_energy_th <= 16'($urandom);
      vad_spread_th <= 16'($urandom);
      hop_start <= 1'b1;
      hop_cycle = cycle;
      @(posedge clk);
      hop_start <= 1'b0;
      repeat (40000) @(posedge clk);
      vad_force <= 1'(force_bit);
      vad_energy_th <= 16'(energy_threshold);
      vad_spread_th <= 16'(spread_threshold);
      @(posedge decision_valid);
      repeat (2) @(posedge clk);
      $fwrite(log_file, "T %0d %0d %0d %0d %0d\n", last_window - hop_cycle, last_bin - hop_cycle,
              busy_end - hop_cycle, last_polar - hop_cycle, decision_cycle - hop_cycle);
      repeat (20) @(posedge clk);
    end
    $fclose(log_file);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $finish;
  end

endmodule
