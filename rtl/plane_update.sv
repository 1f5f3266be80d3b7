module plane_update #(
  parameter int LANES = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 capture_run,
  input  wire                 bist_active,
  input  wire                 init_busy,
  input  wire  [8:0]          init_addr,

  input  wire                 group_valid,
  input  wire  [4:0]          group_pair,
  input  wire  [7:0]          group_base,
  input  wire  [LANES*16-1:0] group_sums,
  input  wire  [LANES-1:0]    group_lane_valid,
  input  wire                 group_last,
  input  wire  [2:0]          smooth,

  output logic                fold_valid,
  output logic [4:0]          fold_pair,
  output logic [7:0]          fold_lag,
  output logic [15:0]         fold_value,
  output logic                fold_last,

  input  wire                 plane_read,
  input  wire  [4:0]          plane_pair,
  input  wire  [7:0]          plane_lag,
  output logic [15:0]         plane_rdata,
  output logic                plane_rdata_valid,

  output wire                 pl0_enable,
  output wire                 pl0_write,
  output wire  [8:0]          pl0_addr,
  output wire  [63:0]         pl0_wdata,
  output wire  [63:0]         pl0_wmask,
  input  wire  [63:0]         pl0_rdata,

  output wire                 pl1_enable,
  output wire                 pl1_write,
  output wire  [8:0]          pl1_addr,
  output wire  [63:0]         pl1_wdata,
  output wire  [63:0]         pl1_wmask,
  input  wire  [63:0]         pl1_rdata,

  output wire                 pl2_enable,
  output wire                 pl2_write,
  output wire  [8:0]          pl2_addr,
  output wire  [63:0]         pl2_wdata,
  output wire  [63:0]         pl2_wmask,
  input  wire  [63:0]         pl2_rdata,

  output wire                 pl3_enable,
  output wire                 pl3_write,
  output wire  [8:0]          pl3_addr,
  output wire  [63:0]         pl3_wdata,
  output wire  [63:0]         pl3_wmask,
  input  wire  [63:0]         pl3_rdata
);

  logic              stop;

  logic [4:0]        pair_q;
  logic              last_q;
  logic [2:0]        smooth_q;
  logic [LANES-1:0]  lanes_left_q;
  logic [2:0]        read_lane_q;
  logic [7:0]        read_lag_q;
  logic [7:0]        write_lag_q;

  logic              host_pending_q;
  logic [4:0]        host_pair_q;
  logic [7:0]        host_lag_q;

  logic              fold_write;
  logic              host_read;
  logic              fold_read;
  logic              host_refused;

  logic [3:0]        request_enable_q;
  logic              request_write_q;
  logic [8:0]        request_addr_q;
  logic [15:0]       request_data_q;
  logic [3:0]        request_field_q;

  logic [2:0]        tag_fold_q;
  logic [2:0]        tag_host_q;
  logic [2:0][1:0]   tag_macro_q;
  logic [2:0][1:0]   tag_field_q;
  logic [2:0][2:0]   tag_lane_q;

  logic [63:0]       read_word;
  logic [15:0]       read_value;
  logic [15:0]       lane_sum;

  logic              old_valid_q;
  logic [15:0]       old_q;
  logic [15:0]       correlation_q;
  logic              difference_valid_q;
  logic [16:0]       difference_q;
  logic [15:0]       old_difference_q;
  logic              shifted_valid_q;
  logic [15:0]       shifted_q;
  logic [15:0]       old_shifted_q;
  logic              new_valid_q;
  logic [15:0]       new_q;

  assign stop = bist_active | ~capture_run;

  // group taken from the lanes, whose sums hold until the next group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= '0;
      last_q <= 1'b0;
      smooth_q <= '0;
      lanes_left_q <= '0;
      read_lane_q <= '0;
      read_lag_q <= '0;
      write_lag_q <= '0;
    end else if (stop) begin
      lanes_left_q <= '0;
    end else if (group_valid) begin
      pair_q <= group_pair;
      last_q <= group_last;
      smooth_q <= smooth;
      lanes_left_q <= group_lane_valid;
      read_lane_q <= '0;
      read_lag_q <= group_base;
      write_lag_q <= group_base;
    end else begin
      if (fold_read) begin
        lanes_left_q <= lanes_left_q >> 1;
        read_lane_q <= read_lane_q + 3'd1;
        read_lag_q <= read_lag_q + 8'd1;
      end
      if (fold_write) begin
        write_lag_q <= write_lag_q + 8'd1;
      end
    end
  end

  // host read request, pairs above 27 select pair 27
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending_q <= 1'b0;
      host_pair_q <= '0;
      host_lag_q <= '0;
    end else if (plane_read) begin
      host_pending_q <= 1'b1;
      host_pair_q <= (plane_pair > 5'd27) ? 5'd27 : plane_pair;
      host_lag_q <= plane_lag;
    end else if (host_read || host_refused) begin
      host_pending_q <= 1'b0;
    end
  end

  // port schedule, init first, then fold write, host read, fold read
  assign fold_write = new_valid_q & ~init_busy & ~stop;
  assign host_refused = host_pending_q & (init_busy | bist_active);
  assign host_read = host_pending_q & ~init_busy & ~bist_active & ~fold_write;
  assign fold_read = lanes_left_q[0] & ~init_busy & ~stop & ~fold_write & ~host_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable_q <= '0;
      request_write_q <= 1'b0;
      request_addr_q <= '0;
      request_data_q <= '0;
      request_field_q <= '0;
    end else if (bist_active) begin
      request_enable_q <= '0;
      request_write_q <= 1'b0;
    end else if (init_busy) begin
      request_enable_q <= 4'b1111;
      request_write_q <= 1'b1;
      request_addr_q <= init_addr;
      request_data_q <= '0;
      request_field_q <= 4'b1111;
    end else if (fold_write) begin
      request_enable_q <= 4'b0001 << pair_q[4:3];
      request_write_q <= 1'b1;
      request_addr_q <= {pair_q[2:0], write_lag_q[7:2]};
      request_data_q <= new_q;
      request_field_q <= 4'b0001 << write_lag_q[1:0];
    end else if (host_read) begin
      request_enable_q <= 4'b0001 << host_pair_q[4:3];
      request_write_q <= 1'b0;
      request_addr_q <= {host_pair_q[2:0], host_lag_q[7:2]};
    end else if (fold_read) begin
      request_enable_q <= 4'b0001 << pair_q[4:3];
      request_write_q <= 1'b0;
      request_addr_q <= {pair_q[2:0], read_lag_q[7:2]};
    end else begin
      request_enable_q <= '0;
      request_write_q <= 1'b0;
    end
  end

  // plane macros, one request register set for all four
  assign pl0_enable = request_enable_q[0];
  assign pl1_enable = request_enable_q[1];
  assign pl2_enable = request_enable_q[2];
  assign pl3_enable = request_enable_q[3];

  assign pl0_write = request_write_q;
  assign pl1_write = request_write_q;
  assign pl2_write = request_write_q;
  assign pl3_write = request_write_q;

  assign pl0_addr = request_addr_q;
  assign pl1_addr = request_addr_q;
  assign pl2_addr = request_addr_q;
  assign pl3_addr = request_addr_q;

  assign pl0_wdata = {4{request_data_q}};
  assign pl1_wdata = {4{request_data_q}};
  assign pl2_wdata = {4{request_data_q}};
  assign pl3_wdata = {4{request_data_q}};

  assign pl0_wmask = {{16{request_field_q[3]}}, {16{request_field_q[2]}}, {16{request_field_q[1]}}, {16{request_field_q[0]}}};
  assign pl1_wmask = pl0_wmask;
  assign pl2_wmask = pl0_wmask;
  assign pl3_wmask = pl0_wmask;

  // read tags, stage n is n + 1 cycles behind the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_fold_q <= '0;
      tag_host_q <= '0;
      tag_macro_q <= '0;
      tag_field_q <= '0;
      tag_lane_q <= '0;
    end else begin
      tag_fold_q <= {tag_fold_q[1:0], fold_read};
      tag_host_q <= {tag_host_q[1:0], host_read};
      tag_macro_q <= {tag_macro_q[1:0], host_read ? host_pair_q[4:3] : pair_q[4:3]};
      tag_field_q <= {tag_field_q[1:0], host_read ? host_lag_q[1:0] : read_lag_q[1:0]};
      tag_lane_q <= {tag_lane_q[1:0], read_lane_q};
      if (stop) begin
        tag_fold_q <= '0;
      end
    end
  end

  // read data, field select
  always_comb begin
    case (tag_macro_q[2])
      2'd0: read_word = pl0_rdata;
      2'd1: read_word = pl1_rdata;
      2'd2: read_word = pl2_rdata;
      default: read_word = pl3_rdata;
    endcase
  end

  assign read_value = read_word[{tag_field_q[2], 4'd0} +: 16];

  always_comb begin
    lane_sum = group_sums[15:0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (tag_lane_q[2] == 3'(lane)) begin
        lane_sum = group_sums[lane*16 +: 16];
      end
    end
  end

  // host answer, zero while the plane is being cleared or tested
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plane_rdata <= '0;
      plane_rdata_valid <= 1'b0;
    end else begin
      plane_rdata_valid <= tag_host_q[2] | host_refused;
      if (tag_host_q[2]) begin
        plane_rdata <= read_value;
      end else if (host_refused) begin
        plane_rdata <= '0;
      end
    end
  end

  // fold P + ((C - P) >> s), three stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid_q <= 1'b0;
      old_q <= '0;
      correlation_q <= '0;
      difference_valid_q <= 1'b0;
      difference_q <= '0;
      old_difference_q <= '0;
      shifted_valid_q <= 1'b0;
      shifted_q <= '0;
      old_shifted_q <= '0;
      new_valid_q <= 1'b0;
      new_q <= '0;
    end else begin
      old_valid_q <= tag_fold_q[2] & ~stop;
      if (tag_fold_q[2]) begin
        old_q <= read_value;
        correlation_q <= lane_sum;
      end

      difference_valid_q <= old_valid_q & ~stop;
      difference_q <= {correlation_q[15], correlation_q} - {old_q[15], old_q};
      old_difference_q <= old_q;

      shifted_valid_q <= difference_valid_q & ~stop;
      shifted_q <= 16'($signed(difference_q) >>> smooth_q);
      old_shifted_q <= old_difference_q;

      new_valid_q <= shifted_valid_q & ~stop;
      new_q <= old_shifted_q + shifted_q;
    end
  end

  // fold stream to the peak search, in lag order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_pair <= '0;
      fold_lag <= '0;
      fold_value <= '0;
      fold_last <= 1'b0;
    end else begin
      fold_valid <= fold_write;
      if (fold_write) begin
        fold_pair <= pair_q;
        fold_lag <= write_lag_q;
        fold_value <= new_q;
        fold_last <= last_q & (write_lag_q == 8'd255);
      end
    end
  end

  fold_before_next_group: assert property (@(posedge clk) !(group_valid && (lanes_left_q[0] || new_valid_q)));

endmodule
