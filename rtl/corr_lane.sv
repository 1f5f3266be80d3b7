module corr_lane #(
  parameter int INDEX = 0,
  parameter int SLOTS = 4,
  parameter bit LAG_WRAP = 1'b0
) (
  input  wire             clk,
  input  wire [SLOTS-1:0] slot_clk,
  input  wire             rst_n,
  input  wire [12:0]      slot_phase,
  input  wire [8:0]       bin_number,
  input  wire             top_group,
  input  wire [11:0]      delta,
  input  wire [SLOTS-1:0] slot_select,
  input  wire             accumulate_first,
  input  wire             accumulate_last,
  output logic [15:0]     sum
);

  logic [12:0] lane_offset;
  logic [12:0] wrap_offset;
  logic [12:0] theta_q;
  logic [7:0]  index_q;
  logic [6:0]  angle;
  logic [6:0]  magnitude;
  logic [7:0]  term_q;
  logic [SLOTS-1:0][15:0] slot_sum;
  logic [15:0] held_sum;
  logic [15:0] accumulator_base;
  logic [15:0] accumulator_next;

  // quarter-wave cosine table, items printed by cosine_table.py
  function automatic logic [6:0] cosine_magnitude(input logic [6:0] angle_index);
    case (angle_index)
      7'd0: cosine_magnitude = 7'd127;
      7'd1: cosine_magnitude = 7'd127;
      7'd2: cosine_magnitude = 7'd127;
      7'd3: cosine_magnitude = 7'd127;
      7'd4: cosine_magnitude = 7'd126;
      7'd5: cosine_magnitude = 7'd126;
      7'd6: cosine_magnitude = 7'd126;
      7'd7: cosine_magnitude = 7'd125;
      7'd8: cosine_magnitude = 7'd125;
      7'd9: cosine_magnitude = 7'd124;
      7'd10: cosine_magnitude = 7'd123;
      7'd11: cosine_magnitude = 7'd122;
      7'd12: cosine_magnitude = 7'd122;
      7'd13: cosine_magnitude = 7'd121;
      7'd14: cosine_magnitude = 7'd120;
      7'd15: cosine_magnitude = 7'd118;
      7'd16: cosine_magnitude = 7'd117;
      7'd17: cosine_magnitude = 7'd116;
      7'd18: cosine_magnitude = 7'd115;
      7'd19: cosine_magnitude = 7'd113;
      7'd20: cosine_magnitude = 7'd112;
      7'd21: cosine_magnitude = 7'd111;
      7'd22: cosine_magnitude = 7'd109;
      7'd23: cosine_magnitude = 7'd107;
      7'd24: cosine_magnitude = 7'd106;
      7'd25: cosine_magnitude = 7'd104;
      7'd26: cosine_magnitude = 7'd102;
      7'd27: cosine_magnitude = 7'd100;
      7'd28: cosine_magnitude = 7'd98;
      7'd29: cosine_magnitude = 7'd96;
      7'd30: cosine_magnitude = 7'd94;
      7'd31: cosine_magnitude = 7'd92;
      7'd32: cosine_magnitude = 7'd90;
      7'd33: cosine_magnitude = 7'd88;
      7'd34: cosine_magnitude = 7'd85;
      7'd35: cosine_magnitude = 7'd83;
      7'd36: cosine_magnitude = 7'd81;
      7'd37: cosine_magnitude = 7'd78;
      7'd38: cosine_magnitude = 7'd76;
      7'd39: cosine_magnitude = 7'd73;
      7'd40: cosine_magnitude = 7'd71;
      7'd41: cosine_magnitude = 7'd68;
      7'd42: cosine_magnitude = 7'd65;
      7'd43: cosine_magnitude = 7'd63;
      7'd44: cosine_magnitude = 7'd60;
      7'd45: cosine_magnitude = 7'd57;
      7'd46: cosine_magnitude = 7'd54;
      7'd47: cosine_magnitude = 7'd51;
      7'd48: cosine_magnitude = 7'd49;
      7'd49: cosine_magnitude = 7'd46;
      7'd50: cosine_magnitude = 7'd43;
      7'd51: cosine_magnitude = 7'd40;
      7'd52: cosine_magnitude = 7'd37;
      7'd53: cosine_magnitude = 7'd34;
      7'd54: cosine_magnitude = 7'd31;
      7'd55: cosine_magnitude = 7'd28;
      7'd56: cosine_magnitude = 7'd25;
      7'd57: cosine_magnitude = 7'd22;
      7'd58: cosine_magnitude = 7'd19;
      7'd59: cosine_magnitude = 7'd16;
      7'd60: cosine_magnitude = 7'd12;
      7'd61: cosine_magnitude = 7'd9;
      7'd62: cosine_magnitude = 7'd6;
      7'd63: cosine_magnitude = 7'd3;
      7'd64: cosine_magnitude = 7'd0;
      default: cosine_magnitude = 7'd0;
    endcase
  endfunction

  // lane phase k (l - 128) from the slot's k (b - 128), 16 below it like the slot phase
  assign lane_offset = 13'(INDEX) * {4'd0, bin_number};

  generate
    if (LAG_WRAP) begin : g_lag_wrap
      // a lag past 255 takes the phase of l - 256, as release 1.1 did with its 8-bit lag
      assign wrap_offset = top_group ? {bin_number[4:0], 8'd0} : 13'd0;
    end else begin : g_no_lag_wrap
      assign wrap_offset = 13'd0;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_q <= '0;
    end else begin
      theta_q <= slot_phase + lane_offset - wrap_offset;
    end
  end

  // phase difference, its five low bits only round
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else begin
      index_q <= 8'(({delta, 1'b0} - theta_q) >> 5);
    end
  end

  // table look-up
  assign angle = index_q[6] ? 7'd64 - {1'b0, index_q[5:0]} : {1'b0, index_q[5:0]};
  assign magnitude = cosine_magnitude(angle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_q <= '0;
    end else if (index_q[7] ^ index_q[6]) begin
      term_q <= 8'd0 - {1'b0, magnitude};
    end else begin
      term_q <= {1'b0, magnitude};
    end
  end

  // accumulate into the sum of the slot at this stage
  always_comb begin
    held_sum = '0;
    for (int j = 0; j < SLOTS; j++) begin
      held_sum = held_sum | (slot_select[j] ? slot_sum[j] : 16'd0);
    end
  end

  assign accumulator_base = accumulate_first ? 16'd0 : held_sum;
  assign accumulator_next = accumulator_base + {{8{term_q[7]}}, term_q};

  // each slot's sum is clocked only in that slot's accumulate cycle
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic [15:0] sum_q;

      always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
        if (!rst_n) begin
          sum_q <= '0;
        end else begin
          sum_q <= accumulator_next;
        end
      end

      assign slot_sum[slot] = sum_q;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (accumulate_last) begin
      sum <= accumulator_next;
    end
  end

endmodule
