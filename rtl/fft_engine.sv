module fft_engine (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         bist_active,
  input  wire         hop_start,
  output logic        window_valid,
  output logic [2:0]  window_mic,
  output logic [9:0]  window_index,
  input  wire  [15:0] window_data,
  input  wire         window_data_valid,
  output logic        bin_valid,
  output logic [24:0] bin_re,
  output logic [24:0] bin_im,
  output logic [8:0]  bin_index,
  output logic [2:0]  bin_mic,
  output logic        fft0_enable,
  output logic        fft0_write,
  output logic [7:0]  fft0_addr,
  output logic [47:0] fft0_wdata,
  output logic [47:0] fft0_wmask,
  input  wire  [47:0] fft0_rdata,
  output logic        fft1_enable,
  output logic        fft1_write,
  output logic [7:0]  fft1_addr,
  output logic [47:0] fft1_wdata,
  output logic [47:0] fft1_wmask,
  input  wire  [47:0] fft1_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DRAIN,
    STAGE,
    SPLIT,
    GAP,
    FLUSH
  } state_t;

  typedef enum logic [1:0] {
    READ_BUTTERFLY,
    READ_FIRST,
    READ_SECOND
  } read_kind_t;

  // position of point a of butterfly j at span 2^s
  function automatic logic [8:0] spread_index(input logic [7:0] j, input logic [3:0] s);
    logic [8:0] below;
    logic [8:0] through;
    below = (9'd1 << s) - 9'd1;
    through = {below[7:0], 1'b1};
    return ({j, 1'b0} & ~through) | ({1'b0, j} & below);
  endfunction

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int b = 0; b < 8; b++) begin
      bit_reverse[b] = value[7 - b];
    end
  endfunction

  // sign in bit 9, table index in bits 8:0
  function automatic logic [9:0] fold(input logic [9:0] angle);
    logic [8:0] offset;
    offset = angle[8] ? 9'd256 - {1'b0, angle[7:0]} : {1'b0, angle[7:0]};
    return {angle[9] ^ angle[8], offset};
  endfunction

  // control and valid bits run on clk, so that bist_active clears them while the datapath clock is stopped
  logic gated_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // sequencer
  state_t state_q;
  logic [9:0] count_q;
  logic [3:0] stage_q;
  logic [2:0] mic_q;
  logic [8:0] write_count_q;
  logic pipeline_busy;

  wire phase_last = state_q == LOAD ? count_q == 10'd1023 : count_q[8:0] == 9'd511;
  wire writes_done = write_count_q[8];
  wire hop_begin = state_q == IDLE && hop_start;
  wire drain_end = state_q == DRAIN && writes_done;
  wire split_end = state_q == SPLIT && phase_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      count_q <= '0;
      stage_q <= '0;
      mic_q <= '0;
      busy <= 1'b0;
    end else if (bist_active) begin
      state_q <= IDLE;
      count_q <= '0;
      stage_q <= '0;
      mic_q <= '0;
      busy <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (hop_start) begin
            state_q <= LOAD;
            count_q <= '0;
            stage_q <= '0;
            mic_q <= '0;
            busy <= 1'b1;
          end
        end
        LOAD: begin
          count_q <= count_q + 10'd1;
          if (phase_last) begin
            state_q <= DRAIN;
          end
        end
        // the next stage reads words that this one writes up to nine cycles after its last read
        DRAIN: begin
          if (writes_done) begin
            count_q <= '0;
            if (stage_q == 4'd8) begin
              state_q <= SPLIT;
            end else begin
              state_q <= STAGE;
              stage_q <= stage_q + 4'd1;
            end
          end
        end
        STAGE: begin
          count_q <= count_q + 10'd1;
          if (phase_last) begin
            state_q <= DRAIN;
          end
        end
        SPLIT: begin
          count_q <= count_q + 10'd1;
          if (phase_last) begin
            if (mic_q == 3'd7) begin
              state_q <= FLUSH;
            end else begin
              state_q <= GAP;
              count_q <= '0;
            end
          end
        end
        // the next window reads staged rows of the phase store, which the cordic still writes for a few
        // cycles after the last bin, so the load waits until the split and the cordic have drained
        GAP: begin
          if (!pipeline_busy) begin
            count_q <= count_q + 10'd1;
          end
          if (count_q == 10'd15) begin
            state_q <= LOAD;
            count_q <= '0;
            stage_q <= '0;
            mic_q <= mic_q + 3'd1;
          end
        end
        FLUSH: begin
          if (!pipeline_busy) begin
            state_q <= IDLE;
            busy <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // samples 2k, 2k + 1, 2k + 512 and 2k + 513 make z[k] and z[k + 256], the two points of the first
  // stage's butterfly j = bit_reverse(k), so stage 0 is done on the way in and writes in butterfly order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_mic <= '0;
      window_index <= '0;
    end else if (bist_active) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= state_q == LOAD;
      if (state_q == LOAD) begin
        window_mic <= mic_q;
        window_index <= {count_q[1], bit_reverse(count_q[9:2]), count_q[0]};
      end
    end
  end

  // read issue
  wire [7:0] read_butterfly = count_q[8:1];
  wire [8:0] read_point_a = spread_index(read_butterfly, stage_q);
  wire [7:0] read_address_b = 8'((read_point_a | (9'd1 << stage_q)) >> 1);
  wire read_swap = ^read_point_a;
  wire butterfly_issue = state_q == STAGE && !count_q[0];
  wire [8:0] split_position = count_q[0] ? {1'b1, ~count_q[8:1]} : {1'b0, count_q[8:1]} + 9'd1;
  wire split_select = ^split_position;

  // write issue, in read order at a fixed latency, so the addresses come from a count
  logic item_done;
  logic item_split;
  wire write_event = item_done && !item_split;
  wire [8:0] write_point_a = spread_index(write_count_q[7:0], stage_q);
  wire [7:0] write_address_b = 8'((write_point_a | (9'd1 << stage_q)) >> 1);
  wire write_swap = ^write_point_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= '0;
    end else if (bist_active || hop_begin || drain_end || split_end) begin
      write_count_q <= '0;
    end else if (write_event) begin
      write_count_q <= write_count_q + 9'd1;
    end
  end

  assign fft0_wmask = '1;
  assign fft1_wmask = '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft0_enable <= 1'b0;
      fft0_write <= 1'b0;
      fft0_addr <= '0;
      fft1_enable <= 1'b0;
      fft1_write <= 1'b0;
      fft1_addr <= '0;
    end else if (bist_active) begin
      fft0_enable <= 1'b0;
      fft0_write <= 1'b0;
      fft1_enable <= 1'b0;
      fft1_write <= 1'b0;
    // a stage reads every second cycle and its writes fall in between
    end else if (write_event) begin
      fft0_enable <= 1'b1;
      fft0_write <= 1'b1;
      fft0_addr <= write_swap ? write_address_b : write_point_a[8:1];
      fft1_enable <= 1'b1;
      fft1_write <= 1'b1;
      fft1_addr <= write_swap ? write_point_a[8:1] : write_address_b;
    end else if (butterfly_issue) begin
      fft0_enable <= 1'b1;
      fft0_write <= 1'b0;
      fft0_addr <= read_swap ? read_address_b : read_point_a[8:1];
      fft1_enable <= 1'b1;
      fft1_write <= 1'b0;
      fft1_addr <= read_swap ? read_point_a[8:1] : read_address_b;
    end else if (state_q == SPLIT) begin
      fft0_enable <= !split_select;
      fft0_write <= 1'b0;
      fft0_addr <= split_position[8:1];
      fft1_enable <= split_select;
      fft1_write <= 1'b0;
      fft1_addr <= split_position[8:1];
    end else begin
      fft0_enable <= 1'b0;
      fft0_write <= 1'b0;
      fft1_enable <= 1'b0;
      fft1_write <= 1'b0;
    end
  end

  // reads in flight, data in the third cycle
  logic [2:0] read_valid_q;
  read_kind_t read_kind_q [3];
  logic [2:0] read_select_q;
  read_kind_t read_kind;

  always_comb begin
    if (butterfly_issue) begin
      read_kind = READ_BUTTERFLY;
    end else if (count_q[0]) begin
      read_kind = READ_SECOND;
    end else begin
      read_kind = READ_FIRST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      read_select_q <= '0;
      for (int n = 0; n < 3; n++) begin
        read_kind_q[n] <= READ_BUTTERFLY;
      end
    end else if (bist_active) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[1:0], butterfly_issue || state_q == SPLIT};
      read_select_q <= {read_select_q[1:0], butterfly_issue ? read_swap : split_select};
      read_kind_q[0] <= read_kind;
      read_kind_q[1] <= read_kind_q[0];
      read_kind_q[2] <= read_kind_q[1];
    end
  end

  wire [47:0] read_word = read_select_q[2] ? fft1_rdata : fft0_rdata;
  wire [47:0] other_word = read_select_q[2] ? fft0_rdata : fft1_rdata;
  wire butterfly_ready = read_valid_q[2] && read_kind_q[2] == READ_BUTTERFLY;
  wire first_ready = read_valid_q[2] && read_kind_q[2] == READ_FIRST;
  wire second_ready = read_valid_q[2] && read_kind_q[2] == READ_SECOND;

  // twiddle and window lookups share one table
  // a request folds the cosine first and the sine next, so both stand ready three cycles later, with the read data
  wire twiddle_request = butterfly_issue || (state_q == SPLIT && count_q[0]);
  wire [7:0] twiddle_step = 8'((count_q[8:1] & ((8'd1 << stage_q) - 8'd1)) << (4'd8 - stage_q));
  wire [9:0] cosine_angle = state_q == SPLIT ? 10'(count_q[8:1]) + 10'd1 : {1'b0, twiddle_step, 1'b0};
  wire [9:0] sine_angle = cosine_angle - 10'd256;

  logic [1:0] window_delay_q;
  logic cosine_folded_q;
  logic cosine_looked_up_q;
  logic [9:0] index_delay1_q;
  logic [9:0] index_delay2_q;
  logic [9:0] sine_fold_q;
  logic [9:0] table_fold_q;
  logic [14:0] table_value;
  logic signed [15:0] table_q;
  logic signed [15:0] cosine_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_delay_q <= '0;
      cosine_folded_q <= 1'b0;
      cosine_looked_up_q <= 1'b0;
    end else if (bist_active) begin
      window_delay_q <= '0;
      cosine_folded_q <= 1'b0;
      cosine_looked_up_q <= 1'b0;
    end else begin
      window_delay_q <= {window_delay_q[0], window_valid};
      cosine_folded_q <= twiddle_request;
      cosine_looked_up_q <= cosine_folded_q;
    end
  end

  quarter_cosine u_quarter_cosine (
    .index(table_fold_q[8:0]),
    .value(table_value)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_delay1_q <= '0;
      index_delay2_q <= '0;
      sine_fold_q <= '0;
      table_fold_q <= '0;
      table_q <= '0;
      cosine_q <= '0;
    end else begin
      index_delay1_q <= window_index;
      index_delay2_q <= index_delay1_q;
      if (twiddle_request) begin
        sine_fold_q <= fold(sine_angle);
      end
      if (twiddle_request) begin
        table_fold_q <= fold(cosine_angle);
      end else if (cosine_folded_q) begin
        table_fold_q <= sine_fold_q;
      end else if (window_delay_q[1]) begin
        table_fold_q <= fold(index_delay2_q);
      end
      table_q <= table_fold_q[9] ? -16'(table_value) : 16'(table_value);
      if (cosine_looked_up_q) begin
        cosine_q <= table_q;
      end
    end
  end

  // hann window, four samples to a butterfly
  logic [1:0] arrival_q;
  logic sample_valid_q;
  logic [1:0] sample_slot_q;
  logic weighted_valid_q;
  logic [1:0] weighted_slot_q;
  logic windowed_valid_q;
  logic [1:0] windowed_slot_q;
  logic [14:0] weight_q;
  logic signed [15:0] sample_q;
  logic signed [23:0] weighted_high_q;
  logic signed [24:0] weighted_low_q;
  logic signed [15:0] windowed_q;
  logic signed [15:0] gather_q [3];

  wire [14:0] weight = 15'((17'd32767 - 17'(table_q)) >> 1);
  wire signed [7:0] weight_high = {1'b0, weight_q[14:8]};
  wire signed [8:0] weight_low = {1'b0, weight_q[7:0]};
  wire signed [15:0] windowed = 16'(((32'(weighted_high_q) <<< 8) + 32'(weighted_low_q) + 32'sd16384) >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_q <= '0;
      sample_valid_q <= 1'b0;
      sample_slot_q <= '0;
      weighted_valid_q <= 1'b0;
      weighted_slot_q <= '0;
      windowed_valid_q <= 1'b0;
      windowed_slot_q <= '0;
    end else if (bist_active) begin
      arrival_q <= '0;
      sample_valid_q <= 1'b0;
      weighted_valid_q <= 1'b0;
      windowed_valid_q <= 1'b0;
    end else begin
      if (window_data_valid) begin
        arrival_q <= arrival_q + 2'd1;
      end
      sample_valid_q <= window_data_valid;
      sample_slot_q <= arrival_q;
      weighted_valid_q <= sample_valid_q;
      weighted_slot_q <= sample_slot_q;
      windowed_valid_q <= weighted_valid_q;
      windowed_slot_q <= weighted_slot_q;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_q <= '0;
      sample_q <= '0;
      weighted_high_q <= '0;
      weighted_low_q <= '0;
      windowed_q <= '0;
      for (int n = 0; n < 3; n++) begin
        gather_q[n] <= '0;
      end
    end else begin
      weight_q <= weight;
      sample_q <= window_data;
      weighted_high_q <= 24'(sample_q) * 24'(weight_high);
      weighted_low_q <= 25'(sample_q) * 25'(weight_low);
      windowed_q <= windowed;
      if (windowed_valid_q && windowed_slot_q != 2'd3) begin
        gather_q[windowed_slot_q] <= windowed_q;
      end
    end
  end

  wire load_ready = windowed_valid_q && windowed_slot_q == 2'd3;

  // butterfly operands, held for the real and the imaginary cycle
  logic in_first_q;
  logic in_second_q;
  logic in_split_q;
  logic signed [24:0] in_a_re_q;
  logic signed [24:0] in_a_im_q;
  logic signed [24:0] in_b_re_q;
  logic signed [24:0] in_b_im_q;
  logic signed [15:0] in_cos_q;
  logic signed [15:0] in_sin_q;
  logic [47:0] first_point_q;

  wire signed [23:0] first_re = first_point_q[47:24];
  wire signed [23:0] first_im = first_point_q[23:0];
  wire signed [23:0] second_re = read_word[47:24];
  wire signed [23:0] second_im = read_word[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_first_q <= 1'b0;
      in_second_q <= 1'b0;
      in_split_q <= 1'b0;
    end else if (bist_active) begin
      in_first_q <= 1'b0;
      in_second_q <= 1'b0;
      in_split_q <= 1'b0;
    end else begin
      in_first_q <= load_ready || butterfly_ready || second_ready;
      in_second_q <= in_first_q;
      if (load_ready || butterfly_ready || second_ready) begin
        in_split_q <= second_ready;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_a_re_q <= '0;
      in_a_im_q <= '0;
      in_b_re_q <= '0;
      in_b_im_q <= '0;
      in_cos_q <= '0;
      in_sin_q <= '0;
      first_point_q <= '0;
    end else begin
      if (first_ready) begin
        first_point_q <= read_word;
      end
      if (load_ready) begin
        in_a_re_q <= {{2{gather_q[0][15]}}, gather_q[0], 7'd0};
        in_a_im_q <= {{2{gather_q[1][15]}}, gather_q[1], 7'd0};
        in_b_re_q <= {{2{gather_q[2][15]}}, gather_q[2], 7'd0};
        in_b_im_q <= {{2{windowed_q[15]}}, windowed_q, 7'd0};
        in_cos_q <= 16'sd32767;
        in_sin_q <= 16'sd0;
      end else if (butterfly_ready) begin
        in_a_re_q <= {read_word[47], read_word[47:24]};
        in_a_im_q <= {read_word[23], read_word[23:0]};
        in_b_re_q <= {other_word[47], other_word[47:24]};
        in_b_im_q <= {other_word[23], other_word[23:0]};
        in_cos_q <= cosine_q;
        in_sin_q <= table_q;
      // the real split is a butterfly with a = E and b = (Di, -Dr), of which only a' is kept
      end else if (second_ready) begin
        in_a_re_q <= 25'(first_re) + 25'(second_re);
        in_a_im_q <= 25'(first_im) - 25'(second_im);
        in_b_re_q <= 25'(first_im) + 25'(second_im);
        in_b_im_q <= 25'(second_re) - 25'(first_re);
        in_cos_q <= cosine_q;
        in_sin_q <= table_q;
      end
    end
  end

  // partial products, twiddle split into high and low bytes
  logic multiply_valid_q;
  logic multiply_imag_q;
  logic multiply_split_q;
  logic signed [32:0] cos_high_q;
  logic signed [32:0] cos_low_q;
  logic signed [32:0] sin_high_q;
  logic signed [32:0] sin_low_q;
  logic signed [24:0] multiply_a_q;

  wire signed [24:0] operand_x = in_second_q ? in_b_im_q : in_b_re_q;
  wire signed [24:0] operand_y = in_second_q ? in_b_re_q : in_b_im_q;
  wire signed [24:0] operand_a = in_second_q ? in_a_im_q : in_a_re_q;
  wire signed [7:0] cos_high = in_cos_q[15:8];
  wire signed [8:0] cos_low = {1'b0, in_cos_q[7:0]};
  wire signed [7:0] sin_high = in_sin_q[15:8];
  wire signed [8:0] sin_low = {1'b0, in_sin_q[7:0]};

  // products and sums
  logic product_valid_q;
  logic product_imag_q;
  logic product_split_q;
  logic signed [40:0] cos_product_q;
  logic signed [40:0] sin_product_q;
  logic signed [24:0] product_a_q;
  logic twiddled_valid_q;
  logic twiddled_imag_q;
  logic twiddled_split_q;
  logic signed [41:0] twiddled_q;
  logic signed [24:0] twiddled_a_q;
  logic result_valid_q;
  logic result_imag_q;
  logic result_split_q;
  logic signed [24:0] result_a_q;
  logic signed [23:0] result_b_q;
  logic signed [24:0] hold_a_q;
  logic signed [23:0] hold_b_q;

  wire signed [42:0] scaled_a = 43'(twiddled_a_q) <<< 15;
  wire signed [24:0] rounded_a = 25'((scaled_a + 43'(twiddled_q) + 43'sd32768) >>> 16);
  wire signed [23:0] rounded_b = 24'((scaled_a - 43'(twiddled_q) + 43'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
      multiply_imag_q <= 1'b0;
      multiply_split_q <= 1'b0;
      product_valid_q <= 1'b0;
      product_imag_q <= 1'b0;
      product_split_q <= 1'b0;
      twiddled_valid_q <= 1'b0;
      twiddled_imag_q <= 1'b0;
      twiddled_split_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_imag_q <= 1'b0;
      result_split_q <= 1'b0;
    end else if (bist_active) begin
      multiply_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      twiddled_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      multiply_valid_q <= in_first_q || in_second_q;
      multiply_imag_q <= in_second_q;
      multiply_split_q <= in_split_q;
      product_valid_q <= multiply_valid_q;
      product_imag_q <= multiply_imag_q;
      product_split_q <= multiply_split_q;
      twiddled_valid_q <= product_valid_q;
      twiddled_imag_q <= product_imag_q;
      twiddled_split_q <= product_split_q;
      result_valid_q <= twiddled_valid_q;
      result_imag_q <= twiddled_imag_q;
      result_split_q <= twiddled_split_q;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cos_high_q <= '0;
      cos_low_q <= '0;
      sin_high_q <= '0;
      sin_low_q <= '0;
      multiply_a_q <= '0;
      cos_product_q <= '0;
      sin_product_q <= '0;
      product_a_q <= '0;
      twiddled_q <= '0;
      twiddled_a_q <= '0;
      result_a_q <= '0;
      result_b_q <= '0;
      hold_a_q <= '0;
      hold_b_q <= '0;
    end else begin
      cos_high_q <= 33'(operand_x) * 33'(cos_high);
      cos_low_q <= 33'(operand_x) * 33'(cos_low);
      sin_high_q <= 33'(operand_y) * 33'(sin_high);
      sin_low_q <= 33'(operand_y) * 33'(sin_low);
      multiply_a_q <= operand_a;
      cos_product_q <= (41'(cos_high_q) <<< 8) + 41'(cos_low_q);
      sin_product_q <= (41'(sin_high_q) <<< 8) + 41'(sin_low_q);
      product_a_q <= multiply_a_q;
      twiddled_q <= product_imag_q ? 42'(cos_product_q) - 42'(sin_product_q) : 42'(cos_product_q) + 42'(sin_product_q);
      twiddled_a_q <= product_a_q;
      result_a_q <= rounded_a;
      result_b_q <= rounded_b;
      if (result_valid_q && !result_imag_q) begin
        hold_a_q <= result_a_q;
        hold_b_q <= result_b_q;
      end
    end
  end

  assign item_done = result_valid_q && result_imag_q;
  assign item_split = result_split_q;

  // memory write data
  wire [47:0] write_word_a = {hold_a_q[23:0], result_a_q[23:0]};
  wire [47:0] write_word_b = {hold_b_q, result_b_q};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft0_wdata <= '0;
      fft1_wdata <= '0;
    end else if (write_event) begin
      fft0_wdata <= write_swap ? write_word_b : write_word_a;
      fft1_wdata <= write_swap ? write_word_a : write_word_b;
    end
  end

  // bins, real part held and imaginary part in the last stage
  logic [10:0] bin_count_q;

  assign bin_re = hold_a_q;
  assign bin_im = result_a_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_index <= '0;
      bin_mic <= '0;
      bin_count_q <= '0;
    end else if (bist_active || hop_begin) begin
      bin_valid <= 1'b0;
      bin_count_q <= '0;
    end else begin
      bin_valid <= result_valid_q && !result_imag_q && result_split_q;
      if (result_valid_q && !result_imag_q && result_split_q) begin
        bin_index <= {1'b0, bin_count_q[7:0]} + 9'd1;
        bin_mic <= bin_count_q[10:8];
        bin_count_q <= bin_count_q + 11'd1;
      end
    end
  end

  assign pipeline_busy = |read_valid_q || in_first_q || in_second_q || multiply_valid_q || product_valid_q
                         || twiddled_valid_q || result_valid_q || bin_valid || window_valid || |window_delay_q
                         || sample_valid_q || weighted_valid_q || windowed_valid_q;

endmodule
