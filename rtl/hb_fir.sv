module hb_fir (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         capture_run,
  input  wire         bist_active,
  input  wire         init_busy,
  input  wire  [8:0]  init_addr,
  input  wire  [15:0] cic_data,
  input  wire  [2:0]  cic_mic,
  input  wire         cic_valid,
  output logic [15:0] sample_data,
  output logic [2:0]  sample_mic,
  output logic        sample_valid,
  output logic        firh_enable,
  output logic        firh_write,
  output logic [5:0]  firh_addr,
  output logic [63:0] firh_wdata,
  output logic [63:0] firh_wmask,
  input  wire  [63:0] firh_rdata
);

  localparam logic [4:0] LAST_TAP = 5'd16;

  logic [4:0]  block_q;
  logic [4:0]  newest_q;
  logic        run_q;
  logic [2:0]  mic_q;
  logic [4:0]  tap_q;
  logic [15:0] wdata_q;
  logic [3:0]  wmask_q;

  logic        read1_q;
  logic        read2_q;
  logic        read3_q;
  logic [4:0]  tap1_q;
  logic [4:0]  tap2_q;
  logic [4:0]  tap3_q;
  logic [1:0]  field1_q;
  logic [1:0]  field2_q;
  logic [1:0]  field3_q;
  logic [2:0]  mic1_q;
  logic [2:0]  mic2_q;
  logic [2:0]  mic3_q;
  logic        multiply_valid_q;
  logic        multiply_first_q;
  logic        multiply_last_q;
  logic [2:0]  multiply_mic_q;
  logic        product_valid_q;
  logic        product_first_q;
  logic        product_last_q;
  logic [2:0]  product_mic_q;
  logic        accumulator_last_q;
  logic [2:0]  accumulator_mic_q;

  logic signed [15:0] multiplier_a_q;
  logic signed [15:0] multiplier_b_q;
  logic signed [31:0] product_q;
  logic signed [31:0] accumulator_q;

  wire active = capture_run && !bist_active;

  // tap order t = 0, 2, ..., 30, then the centre tap 15
  wire [4:0] tap_offset = tap_q == LAST_TAP ? 5'd15 : {tap_q[3:0], 1'b0};
  wire [4:0] ring_index = newest_q - tap_offset;

  logic signed [15:0] coefficient;

  always_comb begin
    case (tap3_q)
      5'd0, 5'd15: coefficient = -16'sd4;
      5'd1, 5'd14: coefficient = 16'sd35;
      5'd2, 5'd13: coefficient = -16'sd124;
      5'd3, 5'd12: coefficient = 16'sd321;
      5'd4, 5'd11: coefficient = -16'sd708;
      5'd5, 5'd10: coefficient = 16'sd1441;
      5'd6, 5'd9: coefficient = -16'sd3050;
      5'd7, 5'd8: coefficient = 16'sd10281;
      default: coefficient = 16'sd16384;
    endcase
  end

  // block counter and tap sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_q <= '0;
      newest_q <= '0;
      run_q <= 1'b0;
      mic_q <= '0;
      tap_q <= '0;
    end else if (!active) begin
      block_q <= '0;
      newest_q <= '0;
      run_q <= 1'b0;
      mic_q <= '0;
      tap_q <= '0;
    end else begin
      if (cic_valid && cic_mic == 3'd7) begin
        block_q <= block_q + 5'd1;
        if (block_q[0]) begin
          newest_q <= block_q;
          run_q <= 1'b1;
        end
      end
      if (run_q) begin
        if (tap_q == LAST_TAP) begin
          tap_q <= '0;
          mic_q <= mic_q + 3'd1;
          if (mic_q == 3'd7) begin
            run_q <= 1'b0;
          end
        end else begin
          tap_q <= tap_q + 5'd1;
        end
      end
    end
  end

  // firh port
  // a block's writes end before its taps are read, and the next block
  // arrives long after the last tap, so the two never share a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      firh_enable <= 1'b0;
      firh_write <= 1'b0;
      firh_addr <= '0;
      wdata_q <= '0;
      wmask_q <= '0;
    end else if (init_busy) begin
      firh_enable <= init_addr[8:6] == 3'd0;
      firh_write <= 1'b1;
      firh_addr <= init_addr[5:0];
      wdata_q <= '0;
      wmask_q <= 4'b1111;
    end else if (!active) begin
      firh_enable <= 1'b0;
      firh_write <= 1'b0;
    end else if (cic_valid) begin
      firh_enable <= 1'b1;
      firh_write <= 1'b1;
      firh_addr <= {cic_mic, block_q[4:2]};
      wdata_q <= cic_data;
      wmask_q <= 4'b0001 << block_q[1:0];
    end else if (run_q) begin
      firh_enable <= 1'b1;
      firh_write <= 1'b0;
      firh_addr <= {mic_q, ring_index[4:2]};
    end else begin
      firh_enable <= 1'b0;
      firh_write <= 1'b0;
    end
  end

  always_comb begin
    firh_wdata = {4{wdata_q}};
    for (int f = 0; f < 4; f++) begin
      firh_wmask[16 * f +: 16] = {16{wmask_q[f]}};
    end
  end

  // read tags, aligned with firh_rdata
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_q <= 1'b0;
      read2_q <= 1'b0;
      read3_q <= 1'b0;
    end else if (!active) begin
      read1_q <= 1'b0;
      read2_q <= 1'b0;
      read3_q <= 1'b0;
    end else begin
      read1_q <= run_q;
      read2_q <= read1_q;
      read3_q <= read2_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap1_q <= '0;
      tap2_q <= '0;
      tap3_q <= '0;
      field1_q <= '0;
      field2_q <= '0;
      field3_q <= '0;
      mic1_q <= '0;
      mic2_q <= '0;
      mic3_q <= '0;
    end else begin
      tap1_q <= tap_q;
      tap2_q <= tap1_q;
      tap3_q <= tap2_q;
      field1_q <= ring_index[1:0];
      field2_q <= field1_q;
      field3_q <= field2_q;
      mic1_q <= mic_q;
      mic2_q <= mic1_q;
      mic3_q <= mic2_q;
    end
  end

  // multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
      multiply_first_q <= 1'b0;
      multiply_last_q <= 1'b0;
      multiply_mic_q <= '0;
      multiplier_a_q <= '0;
      multiplier_b_q <= '0;
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
      product_mic_q <= '0;
      product_q <= '0;
    end else if (!active) begin
      multiply_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      multiply_valid_q <= read3_q;
      multiply_first_q <= tap3_q == 5'd0;
      multiply_last_q <= tap3_q == LAST_TAP;
      multiply_mic_q <= mic3_q;
      if (read3_q) begin
        multiplier_a_q <= firh_rdata[16 * field3_q +: 16];
        multiplier_b_q <= coefficient;
      end
      product_valid_q <= multiply_valid_q;
      product_first_q <= multiply_first_q;
      product_last_q <= multiply_last_q;
      product_mic_q <= multiply_mic_q;
      if (multiply_valid_q) begin
        product_q <= multiplier_a_q * multiplier_b_q;
      end
    end
  end

  // accumulator, preset with the rounding constant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
      accumulator_last_q <= 1'b0;
      accumulator_mic_q <= '0;
    end else if (!active) begin
      accumulator_q <= '0;
      accumulator_last_q <= 1'b0;
      accumulator_mic_q <= '0;
    end else begin
      accumulator_last_q <= product_valid_q && product_last_q;
      accumulator_mic_q <= product_mic_q;
      if (product_valid_q) begin
        if (product_first_q) begin
          accumulator_q <= product_q + 32'sd16384;
        end else begin
          accumulator_q <= accumulator_q + product_q;
        end
      end
    end
  end

  // shift and clamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
      sample_mic <= '0;
      sample_valid <= 1'b0;
    end else if (!active) begin
      sample_data <= '0;
      sample_mic <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= accumulator_last_q;
      if (accumulator_last_q) begin
        sample_mic <= accumulator_mic_q;
        if (accumulator_q[31] != accumulator_q[30]) begin
          sample_data <= {accumulator_q[31], {15{accumulator_q[30]}}};
        end else begin
          sample_data <= accumulator_q[30:15];
        end
      end
    end
  end

  write_read_apart: assert property (@(posedge clk) disable iff (!active) !(cic_valid && run_q));

endmodule
