`timescale 1ns/1ps
module tb_polar;

  localparam int LATENCY = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic bist_active = 1'b0;
  logic hop_start = 1'b0;
  logic bin_valid = 1'b0;
  logic [24:0] bin_re = '0;
  logic [24:0] bin_im = '0;
  logic [8:0] bin_index = '0;
  logic [2:0] bin_mic = '0;
  logic vad_force = 1'b0;
  logic [15:0] vad_energy_th = '0;
  logic [15:0] vad_spread_th = '0;

  wire        polar_valid;
  wire [11:0] polar_phase;
  wire [3:0]  polar_class;
  wire [8:0]  polar_index;
  wire [2:0]  polar_mic;
  wire        decision_valid;
  wire        vad_fire;
  wire [15:0] vad_energy;
  wire [15:0] vad_spread;

  always #4.069 clk = ~clk;

  cordic_polar u_cordic (.*);
  vad u_vad (.*);

  // every item leaves exactly LATENCY cycles after it entered
  int log_file;
  int errors = 0;
  logic [LATENCY-1:0] sent = '0;
  logic [11:0] sent_tag [LATENCY];
  logic [24:0] vectors_re [8 * 2048];
  logic [24:0] vectors_im [8 * 2048];

  always @(posedge clk) begin
    sent <= {sent[LATENCY-2:0], bin_valid};
    sent_tag[0] <= {bin_mic, bin_index};
    for (int n = 1; n < LATENCY; n++) begin
      sent_tag[n] <= sent_tag[n - 1];
    end
    if (rst_n && (polar_valid !== sent[LATENCY-1]
                  || (polar_valid && {polar_mic, polar_index} !== sent_tag[LATENCY-1]))) begin
      $display("ERROR: polar item at cycle %0t is not %0d cycles after its bin", $time, LATENCY);
      errors++;
    end
    if (polar_valid) begin
      $fwrite(log_file, "P %0d %0d %0d %0d\n", polar_mic, polar_index, polar_phase, polar_class);
    end
    if (decision_valid) begin
      $fwrite(log_file, "D %0d %0d %0d\n", vad_fire, vad_energy, vad_spread);
    end
  end

  initial begin
    string input_name;
    string log_name;
    int hops;
    int control_file;
    int code;
    int force_bit;
    int energy_threshold;
    int spread_threshold;
    int gaps;

    if (!$value$plusargs("input=%s", input_name)) input_name = "polar";
    if (!$value$plusargs("log=%s", log_name)) log_name = "polar.log";
    if (!$value$plusargs("hops=%d", hops)) hops = 1;
    $readmemh({input_name, "_re.hex"}, vectors_re, 0, hops * 2048 - 1);
    $readmemh({input_name, "_im.hex"}, vectors_im, 0, hops * 2048 - 1);
    control_file = $fopen({input_name, ".ctl"}, "r");
    if (control_file == 0) $fatal(1, "no control file %s.ctl", input_name);
    log_file = $fopen(log_name, "w");

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    for (int hop = 0; hop < hops; hop++) begin
      code = $fscanf(control_file, "%d %d %d %d\n", force_bit, energy_threshold, spread_threshold, gaps);
      if (code != 4) $fatal(1, "control file ends before hop %0d", hop);
      vad_force <= 1'(force_bit);
      vad_energy_th <= 16'(energy_threshold);
      vad_spread_th <= 16'(spread_threshold);
      hop_start <= 1'b1;
      @(posedge clk);
      hop_start <= 1'b0;

      // inputs change at the falling edge, so that no input moves with the gated clock's rising edge
      for (int item = 0; item < 2048; item++) begin
        @(negedge clk);
        bin_valid <= 1'b1;
        bin_re <= vectors_re[hop * 2048 + item];
        bin_im <= vectors_im[hop * 2048 + item];
        bin_mic <= 3'(item / 256);
        bin_index <= 9'(item % 256 + 1);
        if (gaps != 0) begin
          repeat ($urandom % 3) begin
            @(negedge clk);
            bin_valid <= 1'b0;
            bin_re <= 25'($urandom);
            bin_im <= 25'($urandom);
          end
        end
      end
      @(negedge clk);
      bin_valid <= 1'b0;
      @(posedge decision_valid);
      repeat (3) @(posedge clk);
    end
    $fclose(log_file);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $finish;
  end

endmodule
