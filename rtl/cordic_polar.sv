module cordic_polar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         bist_active,
  input  wire         bin_valid,
  input  wire  [24:0] bin_re,
  input  wire  [24:0] bin_im,
  input  wire  [8:0]  bin_index,
  input  wire  [2:0]  bin_mic,
  output logic        polar_valid,
  output logic [11:0] polar_phase,
  output logic [3:0]  polar_class,
  output logic [8:0]  polar_index,
  output logic [2:0]  polar_mic
);

  localparam int STAGES = 7;

  // atan(2^-i) in units of 2 pi / 65536
  function automatic logic [15:0] angle(input int rotation);
    case (rotation)
      0: angle = 16'd8192;
      1: angle = 16'd4836;
      2: angle = 16'd2555;
      3: angle = 16'd1297;
      4: angle = 16'd651;
      5: angle = 16'd326;
      6: angle = 16'd163;
      7: angle = 16'd81;
      8: angle = 16'd41;
      9: angle = 16'd20;
      10: angle = 16'd10;
      11: angle = 16'd5;
      12: angle = 16'd3;
      13: angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  logic [STAGES:0] valid_q;
  logic gated_clk;
  wire busy = bin_valid || |valid_q;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      polar_valid <= 1'b0;
    end else if (bist_active) begin
      valid_q <= '0;
      polar_valid <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-1:0], bin_valid};
      polar_valid <= valid_q[STAGES];
    end
  end

  logic signed [26:0] x_q [STAGES+1];
  logic signed [26:0] y_q [STAGES];
  logic [15:0] z_q [STAGES+1];
  logic [11:0] tag_q [STAGES+1];
  logic signed [26:0] x_next [STAGES+1];
  logic signed [26:0] y_next [STAGES];
  logic [15:0] z_next [STAGES+1];

  // half turn for the left half plane
  wire signed [26:0] x_in = {{2{bin_re[24]}}, bin_re};
  wire signed [26:0] y_in = {{2{bin_im[24]}}, bin_im};
  wire left = bin_re[24];

  assign x_next[0] = left ? -x_in : x_in;
  assign y_next[0] = left ? -y_in : y_in;
  assign z_next[0] = left ? 16'h8000 : 16'h0000;

  // two rotations a stage, shifts fixed by the stage
  for (genvar n = 0; n < STAGES; n++) begin : g_rotation
    localparam int FIRST = 2 * n;
    localparam int SECOND = 2 * n + 1;

    wire first_up = !y_q[n][26];
    wire signed [26:0] x_mid = first_up ? x_q[n] + (y_q[n] >>> FIRST) : x_q[n] - (y_q[n] >>> FIRST);
    wire signed [26:0] y_mid = first_up ? y_q[n] - (x_q[n] >>> FIRST) : y_q[n] + (x_q[n] >>> FIRST);
    wire [15:0] z_mid = first_up ? z_q[n] + angle(FIRST) : z_q[n] - angle(FIRST);

    wire second_up = !y_mid[26];
    assign x_next[n + 1] = second_up ? x_mid + (y_mid >>> SECOND) : x_mid - (y_mid >>> SECOND);
    assign z_next[n + 1] = second_up ? z_mid + angle(SECOND) : z_mid - angle(SECOND);

    if (n + 1 < STAGES) begin : g_imaginary
      assign y_next[n + 1] = second_up ? y_mid - (x_mid >>> SECOND) : y_mid + (x_mid >>> SECOND);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n <= STAGES; n++) begin
        x_q[n] <= '0;
        z_q[n] <= '0;
        tag_q[n] <= '0;
      end
      for (int n = 0; n < STAGES; n++) begin
        y_q[n] <= '0;
      end
    end else begin
      for (int n = 0; n <= STAGES; n++) begin
        x_q[n] <= x_next[n];
        z_q[n] <= z_next[n];
      end
      for (int n = 0; n < STAGES; n++) begin
        y_q[n] <= y_next[n];
      end
      tag_q[0] <= {bin_mic, bin_index};
      for (int n = 1; n <= STAGES; n++) begin
        tag_q[n] <= tag_q[n - 1];
      end
    end
  end

  // phase and magnitude class
  wire [11:0] phase = 12'((z_q[STAGES] + 16'd8) >> 4);
  logic [3:0] magnitude_class;

  always_comb begin
    magnitude_class = 4'd0;
    for (int b = 10; b <= 24; b++) begin
      if (|(x_q[STAGES] >> b)) begin
        magnitude_class = 4'(b - 9);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_phase <= '0;
      polar_class <= '0;
      polar_index <= '0;
      polar_mic <= '0;
    end else begin
      polar_phase <= phase;
      polar_class <= magnitude_class;
      polar_index <= tag_q[STAGES][8:0];
      polar_mic <= tag_q[STAGES][11:9];
    end
  end

endmodule
