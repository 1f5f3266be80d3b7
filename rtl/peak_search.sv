module peak_search (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                capture_run,
  input  wire                bist_active,

  input  wire                fold_valid,
  input  wire  [4:0]         fold_pair,
  input  wire  [7:0]         fold_lag,
  input  wire  [15:0]        fold_value,
  input  wire                fold_last,

  output logic               search_done,
  output logic [28*8-1:0]    peak_lag,
  output logic [28*16-1:0]   peak_height
);

  logic              stop;
  logic              take;
  logic [7:0]        candidate_lag;
  logic [15:0]       candidate_height;
  logic [7:0]        best_lag_q;
  logic [15:0]       best_height_q;
  wire  [28*8-1:0]   pair_lag_q;
  wire  [28*16-1:0]  pair_height_q;
  logic [27:0]       pair_clk;
  logic              finish_q;

  assign stop = bist_active | ~capture_run;

  // running maximum of the current pair, the lowest lag wins a tie
  assign take = (fold_lag == 8'd0) | ($signed(fold_value) > $signed(best_height_q));
  assign candidate_lag = take ? fold_lag : best_lag_q;
  assign candidate_height = take ? fold_value : best_height_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_lag_q <= '0;
      best_height_q <= '0;
    end else if (fold_valid) begin
      best_lag_q <= candidate_lag;
      best_height_q <= candidate_height;
    end
  end

  // pair results of this search, a clock gate each, opened by the pair's last lag
  wire pair_end = fold_valid && fold_lag == 8'd255;

  for (genvar pair = 0; pair < 28; pair++) begin : g_pair
    logic [7:0]  lag;
    logic [15:0] height;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(pair_end && fold_pair == 5'(pair)),
      .test_enable(scan_en),
      .gclk(pair_clk[pair])
    );

    always_ff @(posedge pair_clk[pair] or negedge rst_n) begin
      if (!rst_n) begin
        lag <= '0;
        height <= '0;
      end else begin
        lag <= candidate_lag;
        height <= candidate_height;
      end
    end

    assign pair_lag_q[pair*8 +: 8] = lag;
    assign pair_height_q[pair*16 +: 16] = height;
  end

  // results change only when the whole search is done, and survive a stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
      search_done <= 1'b0;
      peak_lag <= '0;
      peak_height <= '0;
    end else begin
      finish_q <= fold_valid & fold_last & ~stop;
      search_done <= finish_q & ~stop;
      if (finish_q && !stop) begin
        peak_lag <= pair_lag_q;
        peak_height <= pair_height_q;
      end
    end
  end

endmodule
