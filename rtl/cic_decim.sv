module cic_decim (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         capture_run,
  input  wire         bist_active,
  input  wire  [7:0]  pdm_bits,
  input  wire         pdm_valid,
  output logic [15:0] cic_data,
  output logic [2:0]  cic_mic,
  output logic        cic_valid
);

  // the eight microphones share one adder a stage, and each state array is a
  // ring that rotates by one entry per microphone, with entry 0 the
  // microphone in the stage and entry 7 the one just written

  logic signed [16:0] integrator1_q [8];
  logic signed [16:0] integrator2_q [8];
  logic signed [16:0] integrator3_q [8];
  logic signed [16:0] delay1_q [8];
  logic signed [16:0] delay2_q [8];
  logic signed [16:0] delay3_q [8];

  logic [4:0] frame_q;
  logic       last_frame_q;
  logic [2:0] mic_q;
  logic       stage1_q;
  logic       stage2_q;
  logic       stage3_q;
  logic       comb1_q;
  logic       comb2_q;
  logic       comb3_q;
  logic signed [16:0] comb1_out_q;
  logic signed [16:0] comb2_out_q;
  logic       active_q;

  logic integrator1_clk;
  logic integrator2_clk;
  logic integrator3_clk;
  logic comb1_clk;
  logic comb2_clk;
  logic comb3_clk;

  wire active = capture_run && !bist_active;
  wire clear = active_q && !active;

  wire signed [16:0] step = pdm_bits[mic_q] ? 17'sd1 : -17'sd1;
  wire signed [16:0] integrator1_next = integrator1_q[0] + step;
  wire signed [16:0] integrator2_next = integrator2_q[0] + integrator1_q[7];
  wire signed [16:0] integrator3_next = integrator3_q[0] + integrator2_q[7];
  wire signed [16:0] comb1_next = integrator3_q[7] - delay1_q[0];
  wire signed [16:0] comb2_next = comb1_out_q - delay2_q[0];
  wire signed [16:0] comb3_next = comb2_out_q - delay3_q[0];

  // the state banks are cleared once when capture stops and stay unclocked until it restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active;
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
      last_frame_q <= 1'b0;
      mic_q <= '0;
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
      comb1_q <= 1'b0;
      comb2_q <= 1'b0;
      comb3_q <= 1'b0;
    end else if (!active) begin
      frame_q <= '0;
      last_frame_q <= 1'b0;
      mic_q <= '0;
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
      comb1_q <= 1'b0;
      comb2_q <= 1'b0;
      comb3_q <= 1'b0;
    end else begin
      if (pdm_valid) begin
        frame_q <= frame_q + 5'd1;
        last_frame_q <= frame_q == 5'd31;
        stage1_q <= 1'b1;
      end else if (stage1_q && mic_q == 3'd7) begin
        stage1_q <= 1'b0;
      end
      if (stage1_q) begin
        mic_q <= mic_q + 3'd1;
      end
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
      comb1_q <= stage3_q && last_frame_q;
      comb2_q <= comb1_q;
      comb3_q <= comb2_q;
    end
  end

  // integrators
  clock_gate u_integrator1_gate (
    .clk(clk),
    .enable(stage1_q || clear),
    .test_enable(scan_en),
    .gclk(integrator1_clk)
  );

  clock_gate u_integrator2_gate (
    .clk(clk),
    .enable(stage2_q || clear),
    .test_enable(scan_en),
    .gclk(integrator2_clk)
  );

  clock_gate u_integrator3_gate (
    .clk(clk),
    .enable(stage3_q || clear),
    .test_enable(scan_en),
    .gclk(integrator3_clk)
  );

  always_ff @(posedge integrator1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        integrator1_q[m] <= '0;
      end
    end else if (!active) begin
      for (int m = 0; m < 8; m++) begin
        integrator1_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 7; m++) begin
        integrator1_q[m] <= integrator1_q[m + 1];
      end
      integrator1_q[7] <= integrator1_next;
    end
  end

  always_ff @(posedge integrator2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        integrator2_q[m] <= '0;
      end
    end else if (!active) begin
      for (int m = 0; m < 8; m++) begin
        integrator2_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 7; m++) begin
        integrator2_q[m] <= integrator2_q[m + 1];
      end
      integrator2_q[7] <= integrator2_next;
    end
  end

  always_ff @(posedge integrator3_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        integrator3_q[m] <= '0;
      end
    end else if (!active) begin
      for (int m = 0; m < 8; m++) begin
        integrator3_q[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 7; m++) begin
        integrator3_q[m] <= integrator3_q[m + 1];
      end
      integrator3_q[7] <= integrator3_next;
    end
  end

  // combs
  clock_gate u_comb1_gate (
    .clk(clk),
    .enable(comb1_q || clear),
    .test_enable(scan_en),
    .gclk(comb1_clk)
  );

  clock_gate u_comb2_gate (
    .clk(clk),
    .enable(comb2_q || clear),
    .test_enable(scan_en),
    .gclk(comb2_clk)
  );

  clock_gate u_comb3_gate (
    .clk(clk),
    .enable(comb3_q || clear),
    .test_enable(scan_en),
    .gclk(comb3_clk)
  );

  always_ff @(posedge comb1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        delay1_q[m] <= '0;
      end
      comb1_out_q <= '0;
    end else if (!active) begin
      for (int m = 0; m < 8; m++) begin
        delay1_q[m] <= '0;
      end
      comb1_out_q <= '0;
    end else begin
      for (int m = 0; m < 7; m++) begin
        delay1_q[m] <= delay1_q[m + 1];
      end
      delay1_q[7] <= integrator3_q[7];
      comb1_out_q <= comb1_next;
    end
  end

  always_ff @(posedge comb2_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        delay2_q[m] <= '0;
      end
      comb2_out_q <= '0;
    end else if (!active) begin
      for (int m = 0; m < 8; m++) begin
        delay2_q[m] <= '0;
      end
      comb2_out_q <= '0;
    end else begin
      for (int m = 0; m < 7; m++) begin
        delay2_q[m] <= delay2_q[m + 1];
      end
      delay2_q[7] <= comb1_out_q;
      comb2_out_q <= comb2_next;
    end
  end

  // the output word loads with the last comb
  always_ff @(posedge comb3_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        delay3_q[m] <= '0;
      end
      cic_data <= '0;
    end else if (!active) begin
      for (int m = 0; m < 8; m++) begin
        delay3_q[m] <= '0;
      end
      cic_data <= '0;
    end else begin
      for (int m = 0; m < 7; m++) begin
        delay3_q[m] <= delay3_q[m + 1];
      end
      delay3_q[7] <= comb2_out_q;
      if (comb3_next[16] != comb3_next[15]) begin
        cic_data <= {comb3_next[16], {15{comb3_next[15]}}};
      end else begin
        cic_data <= comb3_next[15:0];
      end
    end
  end

  // output strobe and microphone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cic_mic <= '0;
      cic_valid <= 1'b0;
    end else if (!active) begin
      cic_mic <= '0;
      cic_valid <= 1'b0;
    end else begin
      cic_valid <= comb3_q;
      if (cic_valid) begin
        cic_mic <= cic_mic + 3'd1;
      end
    end
  end

endmodule
