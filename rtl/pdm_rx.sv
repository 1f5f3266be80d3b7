module pdm_rx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        capture_run,
  input  wire        bist_active,
  input  wire        pdm_strobe_a,
  input  wire        pdm_strobe_b,
  input  wire  [3:0] pdm_data,
  output logic [7:0] pdm_bits,
  output logic       pdm_valid
);

  logic [3:0] mic_a_q;
  logic [3:0] mic_b_q;

  wire active = capture_run && !bist_active;

  // pad capture
  // the pads feed these flops with no synchronizer, because the data is
  // stable for many cycles around each strobe and the path is timed as a
  // multicycle path from the pad
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mic_a_q <= '0;
      mic_b_q <= '0;
    end else if (!active) begin
      mic_a_q <= '0;
      mic_b_q <= '0;
    end else begin
      if (pdm_strobe_b) begin
        mic_b_q <= pdm_data;
      end
      if (pdm_strobe_a) begin
        mic_a_q <= pdm_data;
      end
    end
  end

  // frame strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdm_valid <= 1'b0;
    end else begin
      pdm_valid <= active && pdm_strobe_a;
    end
  end

  // microphone 2i on phase a, 2i + 1 on phase b
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pdm_bits[2 * i] = mic_a_q[i];
      pdm_bits[2 * i + 1] = mic_b_q[i];
    end
  end

endmodule
