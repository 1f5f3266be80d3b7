module tdm_tx (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         capture_run,
  input  wire         bist_active,
  input  wire         tdm_en,
  input  wire         tdm_launch,
  input  wire  [15:0] sample_data,
  input  wire  [2:0]  sample_mic,
  input  wire         sample_valid,
  output wire         tdm_bclk_enable,
  output logic        tdm_fsync,
  output logic        tdm_sdata
);

  wire  [7:0][15:0] latest_q;
  logic [127:0]     frame_q;
  logic [7:0]       bit_q;
  logic             frame_end_q;
  logic             active_q;
  logic [6:0]       latest_clk;
  logic [15:0]      last_latest_q;
  logic             frame_clk;
  logic             bclk_armed_q;

  wire active = capture_run && !bist_active;
  wire clear = active_q && !active;
  wire frame_load = tdm_launch && (frame_end_q || !bit_q[4]);

  // the sample and frame banks are cleared once when capture stops and stay unclocked until it restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active;
    end
  end

  // latest sample of microphones 0 to 6, a clock gate each
  for (genvar m = 0; m < 7; m++) begin : g_latest
    clock_gate u_clock_gate (
      .clk(clk),
      .enable((sample_valid && sample_mic == 3'(m)) || clear),
      .test_enable(scan_en),
      .gclk(latest_clk[m])
    );

    logic [15:0] latest;

    always_ff @(posedge latest_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        latest <= '0;
      end else if (!active) begin
        latest <= '0;
      end else begin
        latest <= sample_data;
      end
    end

    assign latest_q[m] = latest;
  end

  // microphone 7 is the last of every burst, so a gate of its own that opened for every sample would still hold
  // the right value; it keeps its load enable on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_latest_q <= '0;
    end else if (!active) begin
      last_latest_q <= '0;
    end else if (sample_valid && sample_mic == 3'd7) begin
      last_latest_q <= sample_data;
    end
  end

  assign latest_q[7] = last_latest_q;

  // bit counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_q <= '0;
      frame_end_q <= 1'b0;
    end else if (!active) begin
      bit_q <= '0;
      frame_end_q <= 1'b0;
    end else if (tdm_launch) begin
      bit_q <= bit_q + 8'd1;
      frame_end_q <= bit_q == 8'd254;
    end
  end

  // frame shift register, loaded at the last bit of the frame before
  clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_load || clear),
    .test_enable(scan_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q <= '0;
    end else if (!active) begin
      frame_q <= '0;
    end else if (frame_end_q) begin
      for (int m = 0; m < 8; m++) begin
        frame_q[127 - 16 * m -: 16] <= latest_q[m];
      end
    end else begin
      frame_q <= {frame_q[126:0], 1'b0};
    end
  end

  // output enable
  // the bit clock may only start at a frame boundary, so the enable is
  // armed at the last launch of a frame, while tdm_bclk is low, and is
  // held armed before capture so that frame 0 goes out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bclk_armed_q <= 1'b0;
    end else if (!tdm_en) begin
      bclk_armed_q <= 1'b0;
    end else if (!active) begin
      bclk_armed_q <= 1'b1;
    end else if (tdm_launch && frame_end_q) begin
      bclk_armed_q <= 1'b1;
    end
  end

  // tdm_en also stops the bit clock directly, so that it is low from the
  // same edge as fsync and sdata and no rise follows the write
  assign tdm_bclk_enable = bclk_armed_q && tdm_en;

  // fsync and data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdm_fsync <= 1'b0;
      tdm_sdata <= 1'b0;
    end else if (!tdm_en || !active) begin
      tdm_fsync <= 1'b0;
      tdm_sdata <= 1'b0;
    end else if (tdm_launch) begin
      tdm_fsync <= tdm_bclk_enable && bit_q == 8'd0;
      tdm_sdata <= tdm_bclk_enable && !bit_q[4] && frame_q[127];
    end
  end

endmodule
