module vad (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         bist_active,
  input  wire         hop_start,
  input  wire         polar_valid,
  input  wire  [3:0]  polar_class,
  input  wire  [2:0]  polar_mic,
  input  wire         vad_force,
  input  wire  [15:0] vad_energy_th,
  input  wire  [15:0] vad_spread_th,
  output logic        decision_valid,
  output logic        vad_fire,
  output logic [15:0] vad_energy,
  output logic [15:0] vad_spread
);

  // class sums and maxima of the hop
  logic [11:0] item_count_q;
  logic [14:0] energy_q;
  logic [3:0] peak_q [8];
  logic [2:0] closing_q;
  logic [6:0] peak_sum_q;
  logic [15:0] spread_q;

  logic sums_clk;

  wire last_item = polar_valid && item_count_q == 12'd2047;

  // item count and energy, clocked only for the hop's items
  // every hop's items follow its hop_start, so the count and sum need no clear for BIST
  clock_gate u_sums_gate (
    .clk(clk),
    .enable(polar_valid || hop_start),
    .test_enable(scan_en),
    .gclk(sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      item_count_q <= '0;
      energy_q <= '0;
    end else if (hop_start) begin
      item_count_q <= '0;
      energy_q <= '0;
    end else begin
      item_count_q <= item_count_q + 12'd1;
      energy_q <= energy_q + 15'(polar_class);
    end
  end

  // maxima
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        peak_q[m] <= '0;
      end
    end else if (bist_active || hop_start) begin
      for (int m = 0; m < 8; m++) begin
        peak_q[m] <= '0;
      end
    end else if (polar_valid) begin
      if (polar_class > peak_q[polar_mic]) begin
        peak_q[polar_mic] <= polar_class;
      end
    end
  end

  // spread, then the decision with the thresholds of this cycle
  logic [6:0] peak_sum;

  always_comb begin
    peak_sum = '0;
    for (int m = 0; m < 8; m++) begin
      peak_sum = peak_sum + 7'(peak_q[m]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_q <= '0;
      peak_sum_q <= '0;
      spread_q <= '0;
      decision_valid <= 1'b0;
      vad_fire <= 1'b0;
      vad_energy <= '0;
      vad_spread <= '0;
    end else if (bist_active) begin
      closing_q <= '0;
      decision_valid <= 1'b0;
    end else begin
      closing_q <= {closing_q[1:0], last_item};
      peak_sum_q <= peak_sum;
      spread_q <= {1'b0, peak_sum_q, 8'd0} - {1'b0, energy_q};
      decision_valid <= closing_q[2];
      if (closing_q[2]) begin
        vad_fire <= vad_force || ({1'b0, energy_q} >= vad_energy_th && spread_q >= vad_spread_th);
        vad_energy <= {1'b0, energy_q};
        vad_spread <= spread_q;
      end
    end
  end

endmodule
