module peak_search (
  input  wire                clk,
  input  wire                rst_n,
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
  logic [28*8-1:0]   pair_lag_q;
  logic [28*16-1:0]  pair_height_q;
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

  // pair results of this search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_lag_q <= '0;
      pair_height_q <= '0;
    end else begin
      for (int pair = 0; pair < 28; pair++) begin
        if (fold_valid && fold_lag == 8'd255 && fold_pair == 5'(pair)) begin
          pair_lag_q[pair*8 +: 8] <= candidate_lag;
          pair_height_q[pair*16 +: 16] <= candidate_height;
        end
      end
    end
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
