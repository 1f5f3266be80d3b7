module corr_engine #(
  parameter int LANES = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 capture_run,
  input  wire                 bist_active,

  input  wire                 decision_valid,
  input  wire                 vad_fire,
  input  wire                 hop_half,

  output logic                row_read,
  output logic [8:0]          row_addr,
  input  wire  [127:0]        row_data,

  output logic                group_valid,
  output logic [4:0]          group_pair,
  output logic [7:0]          group_base,
  output logic [LANES*16-1:0] group_sums,
  output logic [LANES-1:0]    group_lane_valid,
  output logic                group_last
);

  localparam int LAST_BASE = 256 - LANES;

  logic         search_busy_q;
  logic         half_q;
  logic [7:0]   bin_q;
  logic [7:0]   base_q;
  logic [4:0]   pair_q;
  logic [2:0]   mic_i_q;
  logic [2:0]   mic_j_q;
  logic         start;
  logic         stop;
  logic         bin_first;
  logic         bin_last;
  logic         group_end;
  logic         search_end;

  logic [7:1]       valid_q;
  logic [7:1]       first_q;
  logic [7:1]       last_q;
  logic [7:1]       final_q;
  logic [3:1][7:0]  base_pipe_q;
  logic [3:1][4:0]  pair_pipe_q;
  logic [3:1][2:0]  mic_i_pipe_q;
  logic [3:1][2:0]  mic_j_pipe_q;

  logic         lane_clk;
  logic [127:0] row_q;
  logic [11:0]  phase_i_q;
  logic [11:0]  phase_j_q;
  logic [11:0]  delta_q;

  logic         lag_load;
  logic         theta_first;
  logic         accumulate_first;
  logic         accumulate_last;
  logic [4:0]   info_pair_q;
  logic [7:0]   info_base_q;

  assign stop = bist_active | ~capture_run;
  assign start = decision_valid & vad_fire & ~search_busy_q;

  // read sequencer, order pair, lag group, bin
  assign bin_first = bin_q == 8'd0;
  assign bin_last = bin_q == 8'd255;
  assign group_end = base_q >= 8'(LAST_BASE);
  assign search_end = bin_last & group_end & (pair_q == 5'd27);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read <= 1'b0;
      half_q <= 1'b0;
      bin_q <= '0;
      base_q <= '0;
      pair_q <= '0;
      mic_i_q <= 3'd0;
      mic_j_q <= 3'd1;
    end else if (stop) begin
      row_read <= 1'b0;
    end else if (start) begin
      row_read <= 1'b1;
      half_q <= hop_half;
      bin_q <= '0;
      base_q <= '0;
      pair_q <= '0;
      mic_i_q <= 3'd0;
      mic_j_q <= 3'd1;
    end else if (row_read) begin
      bin_q <= bin_q + 8'd1;
      if (bin_last && !group_end) begin
        base_q <= base_q + 8'(LANES);
      end
      if (bin_last && group_end) begin
        base_q <= '0;
        pair_q <= pair_q + 5'd1;
        if (mic_j_q == 3'd7) begin
          mic_i_q <= mic_i_q + 3'd1;
          mic_j_q <= mic_i_q + 3'd2;
        end else begin
          mic_j_q <= mic_j_q + 3'd1;
        end
      end
      if (search_end) begin
        row_read <= 1'b0;
      end
    end
  end

  assign row_addr = {half_q, bin_q};

  // lane clock runs from the first read until the last sum is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy_q <= 1'b0;
    end else if (stop) begin
      search_busy_q <= 1'b0;
    end else if (start) begin
      search_busy_q <= 1'b1;
    end else if (valid_q[7] && final_q[7]) begin
      search_busy_q <= 1'b0;
    end
  end

  clock_gate u_lane_clock_gate (
    .clk(clk),
    .enable(search_busy_q),
    .test_enable(scan_en),
    .gclk(lane_clk)
  );

  // control pipeline, stage n is n cycles behind the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
      final_q <= '0;
      base_pipe_q <= '0;
      pair_pipe_q <= '0;
      mic_i_pipe_q <= '0;
      mic_j_pipe_q <= '0;
    end else begin
      valid_q <= {valid_q[6:1], row_read & ~stop};
      first_q <= {first_q[6:1], bin_first};
      last_q <= {last_q[6:1], bin_last};
      final_q <= {final_q[6:1], search_end};
      base_pipe_q <= {base_pipe_q[2:1], base_q};
      pair_pipe_q <= {pair_pipe_q[2:1], pair_q};
      mic_i_pipe_q <= {mic_i_pipe_q[2:1], mic_i_q};
      mic_j_pipe_q <= {mic_j_pipe_q[2:1], mic_j_q};
      if (stop) begin
        valid_q <= '0;
      end
    end
  end

  // bin row, then pair select, then phase difference of the pair
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= '0;
      phase_i_q <= '0;
      phase_j_q <= '0;
      delta_q <= '0;
    end else begin
      row_q <= row_data;
      phase_i_q <= row_q[{mic_i_pipe_q[3], 4'd0} +: 12];
      phase_j_q <= row_q[{mic_j_pipe_q[3], 4'd0} +: 12];
      delta_q <= phase_i_q - phase_j_q;
    end
  end

  // lanes
  assign lag_load = valid_q[3] & first_q[3];
  assign theta_first = valid_q[4] & first_q[4];
  assign accumulate_first = valid_q[7] & first_q[7];
  assign accumulate_last = valid_q[7] & last_q[7];

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      corr_lane #(
        .INDEX(lane)
      ) u_lane (
        .clk(lane_clk),
        .rst_n(rst_n),
        .lag_load(lag_load),
        .lag_base(base_pipe_q[3]),
        .theta_first(theta_first),
        .delta(delta_q),
        .accumulate_first(accumulate_first),
        .accumulate_last(accumulate_last),
        .sum(group_sums[lane*16 +: 16]),
        .sum_valid(group_lane_valid[lane])
      );
    end
  endgenerate

  // group result, info taken from stage 3, which holds a later bin of the same group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_pair_q <= '0;
      info_base_q <= '0;
    end else if (accumulate_first) begin
      info_pair_q <= pair_pipe_q[3];
      info_base_q <= base_pipe_q[3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_pair <= '0;
      group_base <= '0;
      group_last <= 1'b0;
    end else begin
      group_valid <= accumulate_last & ~stop;
      if (accumulate_last) begin
        group_pair <= info_pair_q;
        group_base <= info_base_q;
        group_last <= final_q[7];
      end
    end
  end

endmodule
