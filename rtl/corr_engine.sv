module corr_engine #(
  parameter int LANES = 6,
  parameter int SLOTS = 4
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

  localparam int GROUPS = (256 + LANES - 1) / LANES;
  localparam int LAST_BASE = (GROUPS - 1) * LANES;
  localparam bit LAG_WRAP = LAST_BASE + LANES > 256;
  localparam int SPACING = 256 / SLOTS;
  localparam int SLOT_BITS = SLOTS > 1 ? $clog2(SLOTS) : 1;
  localparam int BEHIND_PHASE = 3 % SLOTS;
  localparam int BEHIND_SUM = 6 % SLOTS;

  logic                 search_busy_q;
  logic                 reading_q;
  logic                 half_q;
  logic [7:0]           bin_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [4:0]           pass_pair_q;
  logic [5:0]           pass_index_q;
  logic                 start;
  logic                 stop;

  logic [7:0]           start_row;
  logic                 behind;
  logic [7:0]           index_ahead;
  logic [4:0]           slot_pair;
  logic [5:0]           slot_index;
  logic                 slot_active;
  logic                 slot_first;
  logic                 slot_last;
  logic                 round_end;
  logic                 search_end;

  logic [7:1]           valid_q;
  logic [7:1]           first_q;
  logic [7:1]           last_q;
  logic [2:1]           read_q;
  logic [4:1]           round_end_q;
  logic [3:1]           wrap_q;
  logic [3:1][5:0]      index_pipe_q;
  logic [4:0]           pair_pipe_q;
  logic [5:0]           pair_pipe_mics;
  logic [3:2][2:0]      mic_i_pipe_q;
  logic [3:2][2:0]      mic_j_pipe_q;

  logic                 lane_clk;
  logic                 row_clk;
  logic [127:0]         row_q;
  logic [11:0]          phase_i_q;
  logic [11:0]          phase_j_q;
  logic [11:0]          delta_q;

  logic [SLOT_BITS-1:0] phase_slot;
  logic [SLOTS-1:0]     phase_select;
  logic [SLOT_BITS-1:0] sum_slot;
  logic [SLOTS-1:0]     sum_select_q;
  logic [SLOTS-1:0]     phase_clk;
  logic [SLOTS-1:0]     sum_clk;
  logic [7:0]           phase_base;
  logic [12:0]          phase_step;
  logic [12:0]          phase_held;
  logic [12:0]          phase_preset;
  logic [12:0]          phase_next;
  logic [SLOTS-1:0][12:0] slot_phase;
  logic [SLOTS-1:0][12:0] slot_preset;
  logic [12:0]          lane_phase_q;
  logic [8:0]           bin_number_q;
  logic                 top_q;

  logic                 accumulate_first;
  logic                 accumulate_last;
  logic [4:0]           result_pair_q;
  logic [7:0]           result_base_q;
  logic                 result_final;

  // microphones of pair p in the order (0,1), (0,2), ..., (6,7)
  function automatic logic [5:0] pair_mics(input logic [4:0] pair);
    int number;
    pair_mics = 6'd0;
    number = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (pair == 5'(number)) begin
          pair_mics = {3'(i), 3'(j)};
        end
        number++;
      end
    end
  endfunction

  assign stop = bist_active | ~capture_run;
  assign start = decision_valid & vad_fire & ~search_busy_q;

  // group of this cycle's slot: slot 0's group in this pass of the rows plus the slot number, less SLOTS while
  // the slot is short of its start row and still on the previous pass's group; the sum is kept SLOTS high so
  // that it never goes below zero
  assign start_row = 8'(slot_q * SPACING);
  assign behind = bin_q < start_row;
  assign index_ahead = 8'(pass_index_q) + 8'(slot_q) + (behind ? 8'd0 : 8'(SLOTS));

  generate
    if (GROUPS % SLOTS != 0) begin : g_pass_overflow
      always_comb begin
        if (index_ahead < 8'(SLOTS)) begin
          slot_pair = pass_pair_q - 5'd1;
          slot_index = 6'(index_ahead + 8'(GROUPS - SLOTS));
        end else if (index_ahead >= 8'(GROUPS + SLOTS)) begin
          slot_pair = pass_pair_q + 5'd1;
          slot_index = 6'(index_ahead - 8'(GROUPS + SLOTS));
        end else begin
          slot_pair = pass_pair_q;
          slot_index = 6'(index_ahead - 8'(SLOTS));
        end
      end
    end else begin : g_no_pass_overflow
      // slot 0's index is then a multiple of SLOTS, so no slot reaches the next pair before slot 0 does
      always_comb begin
        if (index_ahead < 8'(SLOTS)) begin
          slot_pair = pass_pair_q - 5'd1;
          slot_index = 6'(index_ahead + 8'(GROUPS - SLOTS));
        end else begin
          slot_pair = pass_pair_q;
          slot_index = 6'(index_ahead - 8'(SLOTS));
        end
      end
    end
  endgenerate

  assign slot_active = slot_pair < 5'd28;
  assign slot_first = bin_q == start_row;
  assign slot_last = bin_q == start_row - 8'd1;
  assign round_end = slot_q == SLOT_BITS'(SLOTS - 1);
  assign search_end = slot_last & (slot_pair == 5'd27) & (slot_index == 6'(GROUPS - 1));

  // read sequencer, one row a round of SLOTS cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      row_read <= 1'b0;
      half_q <= 1'b0;
      bin_q <= '0;
      pass_pair_q <= '0;
      pass_index_q <= '0;
    end else if (stop) begin
      reading_q <= 1'b0;
      row_read <= 1'b0;
    end else if (start) begin
      reading_q <= 1'b1;
      row_read <= 1'b1;
      half_q <= hop_half;
      bin_q <= '0;
      pass_pair_q <= '0;
      pass_index_q <= '0;
    end else if (reading_q) begin
      row_read <= round_end & ~search_end;
      if (round_end) begin
        bin_q <= bin_q + 8'd1;
      end
      if (round_end && bin_q == 8'd255 && pass_index_q >= 6'(GROUPS - SLOTS)) begin
        pass_pair_q <= pass_pair_q + 5'd1;
        pass_index_q <= pass_index_q - 6'(GROUPS - SLOTS);
      end else if (round_end && bin_q == 8'd255) begin
        pass_index_q <= pass_index_q + 6'(SLOTS);
      end
      if (search_end) begin
        reading_q <= 1'b0;
      end
    end
  end

  assign row_addr = {half_q, bin_q};

  // the slot counter runs on through the pipeline's drain, so stage n serves the slot n cycles behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (start) begin
      slot_q <= '0;
    end else if (search_busy_q && round_end) begin
      slot_q <= '0;
    end else if (search_busy_q) begin
      slot_q <= slot_q + 1'b1;
    end
  end

  // lane clock runs from the first read until the last sum is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy_q <= 1'b0;
    end else if (stop) begin
      search_busy_q <= 1'b0;
    end else if (start) begin
      search_busy_q <= 1'b1;
    end else if (accumulate_last && result_final) begin
      search_busy_q <= 1'b0;
    end
  end

  clock_gate u_lane_clock_gate (
    .clk(clk),
    .enable(search_busy_q),
    .test_enable(scan_en),
    .gclk(lane_clk)
  );

  // control pipeline, stage n is n cycles behind the sequencer
  assign pair_pipe_mics = pair_mics(pair_pipe_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
      last_q <= '0;
      read_q <= '0;
      round_end_q <= '0;
      wrap_q <= '0;
      index_pipe_q <= '0;
      pair_pipe_q <= '0;
      mic_i_pipe_q <= '0;
      mic_j_pipe_q <= '0;
    end else begin
      valid_q <= {valid_q[6:1], reading_q & slot_active & ~stop};
      first_q <= {first_q[6:1], slot_first};
      last_q <= {last_q[6:1], slot_last};
      read_q <= {read_q[1], row_read & ~stop};
      round_end_q <= {round_end_q[3:1], reading_q & round_end & ~stop};
      wrap_q <= {wrap_q[2:1], bin_q == 8'd0};
      index_pipe_q <= {index_pipe_q[2:1], slot_index};
      pair_pipe_q <= slot_pair;
      mic_i_pipe_q <= {mic_i_pipe_q[2], pair_pipe_mics[5:3]};
      mic_j_pipe_q <= {mic_j_pipe_q[2], pair_pipe_mics[2:0]};
      if (stop) begin
        valid_q <= '0;
        read_q <= '0;
        round_end_q <= '0;
      end
    end
  end

  // bin row, held for the round
  clock_gate u_row_clock_gate (
    .clk(lane_clk),
    .enable(read_q[2]),
    .test_enable(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q <= '0;
    end else begin
      row_q <= row_data;
    end
  end

  // pair select, then phase difference of the pair
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_i_q <= '0;
      phase_j_q <= '0;
      delta_q <= '0;
    end else begin
      phase_i_q <= row_q[{mic_i_pipe_q[3], 4'd0} +: 12];
      phase_j_q <= row_q[{mic_j_pipe_q[3], 4'd0} +: 12];
      delta_q <= phase_i_q - phase_j_q;
    end
  end

  // slots of stage 3 and stage 7
  assign phase_slot = SLOT_BITS'((int'(slot_q) + SLOTS - BEHIND_PHASE) % SLOTS);
  assign sum_slot = SLOT_BITS'((int'(slot_q) + SLOTS - BEHIND_SUM) % SLOTS);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      phase_select[j] = phase_slot == SLOT_BITS'(j);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_select_q <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        sum_select_q[j] <= sum_slot == SLOT_BITS'(j);
      end
    end
  end

  // lag phase of the slot at stage 3, k (b - 128) kept 16 below
  assign phase_base = 8'(index_pipe_q[3] * LANES);
  assign phase_step = {{6{~phase_base[7]}}, phase_base[6:0]};

  always_comb begin
    phase_held = '0;
    phase_preset = '0;
    for (int j = 0; j < SLOTS; j++) begin
      phase_held = phase_held | (phase_select[j] ? slot_phase[j] : 13'd0);
      phase_preset = phase_preset | (phase_select[j] ? slot_preset[j] : 13'd0);
    end
  end

  always_comb begin
    if (first_q[3]) begin
      phase_next = phase_preset;
    end else if (wrap_q[3]) begin
      phase_next = phase_step - 13'd16;
    end else begin
      phase_next = phase_held + phase_step;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase_q <= '0;
    end else begin
      lane_phase_q <= phase_next;
    end
  end

  // bin k of stage 4, counted on at the end of each round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_number_q <= 9'd1;
    end else if (start) begin
      bin_number_q <= 9'd1;
    end else if (round_end_q[4] && bin_number_q == 9'd256) begin
      bin_number_q <= 9'd1;
    end else if (round_end_q[4]) begin
      bin_number_q <= bin_number_q + 9'd1;
    end
  end

  generate
    if (LAG_WRAP) begin : g_top_group
      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          top_q <= 1'b0;
        end else begin
          top_q <= index_pipe_q[3] == 6'(GROUPS - 1);
        end
      end
    end else begin : g_no_top_group
      assign top_q = 1'b0;
    end
  endgenerate

  // per-slot gates, each open only in its own slot's load cycle
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic [12:0] phase_q;

      assign slot_preset[slot] = 13'(phase_step * 13'(slot * SPACING + 1)) - 13'd16;

      clock_gate u_phase_clock_gate (
        .clk(lane_clk),
        .enable(valid_q[3] & phase_select[slot]),
        .test_enable(scan_en),
        .gclk(phase_clk[slot])
      );

      always_ff @(posedge phase_clk[slot] or negedge rst_n) begin
        if (!rst_n) begin
          phase_q <= '0;
        end else begin
          phase_q <= phase_next;
        end
      end

      assign slot_phase[slot] = phase_q;

      clock_gate u_sum_clock_gate (
        .clk(lane_clk),
        .enable(valid_q[7] & sum_select_q[slot]),
        .test_enable(scan_en),
        .gclk(sum_clk[slot])
      );
    end
  endgenerate

  // lanes
  assign accumulate_first = valid_q[7] & first_q[7];
  assign accumulate_last = valid_q[7] & last_q[7];

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      corr_lane #(
        .INDEX(lane),
        .SLOTS(SLOTS),
        .LAG_WRAP(LAST_BASE + lane >= 256)
      ) u_lane (
        .clk(lane_clk),
        .slot_clk(sum_clk),
        .rst_n(rst_n),
        .slot_phase(lane_phase_q),
        .bin_number(bin_number_q),
        .top_group(top_q),
        .delta(delta_q),
        .slot_select(sum_select_q),
        .accumulate_first(accumulate_first),
        .accumulate_last(accumulate_last),
        .sum(group_sums[lane*16 +: 16])
      );
    end
  endgenerate

  // groups complete in search order, so the result labels are counted rather than carried down the pipeline
  assign result_final = (result_pair_q == 5'd27) & (result_base_q == 8'(LAST_BASE));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pair_q <= '0;
      result_base_q <= '0;
    end else if (start) begin
      result_pair_q <= '0;
      result_base_q <= '0;
    end else if (accumulate_last && result_base_q == 8'(LAST_BASE)) begin
      result_pair_q <= result_pair_q + 5'd1;
      result_base_q <= '0;
    end else if (accumulate_last) begin
      result_base_q <= result_base_q + 8'(LANES);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_pair <= '0;
      group_base <= '0;
      group_lane_valid <= '0;
      group_last <= 1'b0;
    end else begin
      group_valid <= accumulate_last & ~stop;
      if (accumulate_last) begin
        group_pair <= result_pair_q;
        group_base <= result_base_q;
        group_last <= result_final;
        for (int n = 0; n < LANES; n++) begin
          group_lane_valid[n] <= 9'(result_base_q) + 9'(n) < 9'd256;
        end
      end
    end
  end

endmodule
