module sample_store (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          capture_run,
  input  wire          bist_active,
  input  wire          init_busy,
  input  wire  [8:0]   init_addr,
  input  wire          run,
  input  wire  [15:0]  sample_data,
  input  wire  [2:0]   sample_mic,
  input  wire          sample_valid,
  output logic         hop_end,
  output logic [15:0]  hop_count,
  output logic         hop_process,
  output logic         hop_start,
  output logic         hop_half,
  input  wire          window_valid,
  input  wire  [2:0]   window_mic,
  input  wire  [9:0]   window_index,
  output logic [15:0]  window_data,
  output logic         window_data_valid,
  output logic         stage_write,
  output logic [8:0]   stage_row,
  output logic [127:0] stage_data,
  output logic         stage_read,
  output logic [8:0]   stage_read_row,
  input  wire  [127:0] stage_rdata,
  output logic         sh0_enable,
  output logic         sh0_write,
  output logic [8:0]   sh0_addr,
  output logic [63:0]  sh0_wdata,
  output logic [63:0]  sh0_wmask,
  input  wire  [63:0]  sh0_rdata,
  output logic         sh1_enable,
  output logic         sh1_write,
  output logic [8:0]   sh1_addr,
  output logic [63:0]  sh1_wdata,
  output logic [63:0]  sh1_wmask,
  input  wire  [63:0]  sh1_rdata,
  output logic         sh2_enable,
  output logic         sh2_write,
  output logic [8:0]   sh2_addr,
  output logic [63:0]  sh2_wdata,
  output logic [63:0]  sh2_wmask,
  input  wire  [63:0]  sh2_rdata,
  output logic         sh3_enable,
  output logic         sh3_write,
  output logic [8:0]   sh3_addr,
  output logic [63:0]  sh3_wdata,
  output logic [63:0]  sh3_wmask,
  input  wire  [63:0]  sh3_rdata
);

  logic        port_enable_q [4];
  logic        port_write_q [4];
  logic [8:0]  port_addr_q [4];
  logic [15:0] port_data_q [4];
  logic [3:0]  port_mask_q [4];
  logic [63:0] sh_rdata [4];

  logic        pending_q [8];
  wire  [7:0][15:0] pending_data_q;
  logic [2:0]  next_mic_q;
  logic [7:0]  sample_q;
  logic [1:0]  base_q;

  logic        stage_busy_q;
  logic [5:0]  stage_step_q;
  logic        stage1_q;
  logic        stage2_q;
  logic        stage3_q;
  logic        stage_odd1_q;
  logic        stage_odd2_q;
  logic        stage_odd3_q;
  logic [4:0]  stage_t1_q;
  logic [4:0]  stage_t2_q;
  logic [4:0]  stage_t3_q;

  logic        window1_q;
  logic        window2_q;
  logic        window3_q;
  logic        staged1_q;
  logic        staged2_q;
  logic        staged3_q;
  logic [2:0]  window_mic1_q;
  logic [2:0]  window_mic2_q;
  logic [2:0]  window_mic3_q;
  logic [1:0]  window_field1_q;
  logic [1:0]  window_field2_q;
  logic [1:0]  window_field3_q;

  logic        active_q;
  logic [6:0]  pending_clk;
  logic [15:0] last_pending_q;
  logic        hop_count_clk;
  logic        stage_even_clk;
  logic        stage_odd_clk;
  logic [63:0] stage_even_q;
  logic [63:0] stage_odd_q;

  wire active = capture_run && !bist_active;
  wire clear = active_q && !active;

  // window t = 0 to 31 comes from the staged rows, the rest from the ring
  wire       window_staged = window_index[9:5] == 5'd0;
  wire       window_ring = window_valid && !window_staged;
  wire [7:0] window_word = {window_index[9:8] + base_q, window_index[7:2]};

  wire [4:0] stage_t = stage_step_q[5:1];
  wire       stage_odd = stage_step_q[0];

  // sample writes wait while a read holds their macro
  wire       ring_read_next = window_ring && window_mic[2:1] == next_mic_q[2:1];
  wire       write_go = pending_q[next_mic_q] && !stage_busy_q && !ring_read_next;

  assign hop_process = hop_end && run;

  // hop count, cleared once when capture stops and unclocked until it restarts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= active;
    end
  end

  // sample buffer
  // a window read holds one macro for over 1,024 cycles, during which all
  // eight samples of a period can arrive, so every microphone has an entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 8; m++) begin
        pending_q[m] <= 1'b0;
      end
    end else if (!active) begin
      for (int m = 0; m < 8; m++) begin
        pending_q[m] <= 1'b0;
      end
    end else begin
      if (write_go) begin
        pending_q[next_mic_q] <= 1'b0;
      end
      if (sample_valid) begin
        pending_q[sample_mic] <= 1'b1;
      end
    end
  end

  // an entry's data is read only while its flag is set, which a later sample sets
  for (genvar m = 0; m < 7; m++) begin : g_pending
    clock_gate u_clock_gate (
      .clk(clk),
      .enable(sample_valid && sample_mic == 3'(m)),
      .test_enable(scan_en),
      .gclk(pending_clk[m])
    );

    logic [15:0] pending_data;

    always_ff @(posedge pending_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        pending_data <= '0;
      end else begin
        pending_data <= sample_data;
      end
    end

    assign pending_data_q[m] = pending_data;
  end

  // microphone 7 is the last of every burst, so a gate of its own that opened for every sample would still hold
  // the right value; it keeps its load enable on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pending_q <= '0;
    end else if (sample_valid && sample_mic == 3'd7) begin
      last_pending_q <= sample_data;
    end
  end

  assign pending_data_q[7] = last_pending_q;

  // writes in microphone order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_mic_q <= '0;
      sample_q <= '0;
      hop_end <= 1'b0;
    end else if (!active) begin
      next_mic_q <= '0;
      sample_q <= '0;
      hop_end <= 1'b0;
    end else begin
      hop_end <= write_go && next_mic_q == 3'd7 && sample_q == 8'd255;
      if (write_go) begin
        next_mic_q <= next_mic_q + 3'd1;
        if (next_mic_q == 3'd7) begin
          sample_q <= sample_q + 8'd1;
        end
      end
    end
  end

  clock_gate u_hop_count_gate (
    .clk(clk),
    .enable(hop_end || clear),
    .test_enable(scan_en),
    .gclk(hop_count_clk)
  );

  always_ff @(posedge hop_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_count <= '0;
    end else if (!active) begin
      hop_count <= '0;
    end else begin
      hop_count <= hop_count + 16'd1;
    end
  end

  // staging sequence, even microphones then odd ones for each row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_busy_q <= 1'b0;
      stage_step_q <= '0;
      base_q <= '0;
    end else if (!active) begin
      stage_busy_q <= 1'b0;
      stage_step_q <= '0;
      base_q <= '0;
    end else if (hop_process) begin
      stage_busy_q <= 1'b1;
      stage_step_q <= '0;
      // ring word of the window start, 64 (h + 1) mod 256
      base_q <= hop_count[1:0] + 2'd1;
    end else if (stage_busy_q) begin
      stage_step_q <= stage_step_q + 6'd1;
      if (stage_step_q == 6'd63) begin
        stage_busy_q <= 1'b0;
      end
    end
  end

  // sh ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        port_enable_q[k] <= 1'b0;
        port_write_q[k] <= 1'b0;
        port_addr_q[k] <= '0;
        port_data_q[k] <= '0;
        port_mask_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (init_busy) begin
          port_enable_q[k] <= 1'b1;
          port_write_q[k] <= 1'b1;
          port_addr_q[k] <= init_addr;
          port_data_q[k] <= '0;
          port_mask_q[k] <= 4'b1111;
        end else if (!active) begin
          port_enable_q[k] <= 1'b0;
          port_write_q[k] <= 1'b0;
        end else if (stage_busy_q) begin
          port_enable_q[k] <= 1'b1;
          port_write_q[k] <= 1'b0;
          port_addr_q[k] <= {stage_odd, base_q, 3'd0, stage_t[4:2]};
        end else if (window_ring && window_mic[2:1] == 2'(k)) begin
          port_enable_q[k] <= 1'b1;
          port_write_q[k] <= 1'b0;
          port_addr_q[k] <= {window_mic[0], window_word};
        end else if (write_go && next_mic_q[2:1] == 2'(k)) begin
          port_enable_q[k] <= 1'b1;
          port_write_q[k] <= 1'b1;
          port_addr_q[k] <= {next_mic_q[0], hop_count[1:0], sample_q[7:2]};
          port_data_q[k] <= pending_data_q[next_mic_q];
          port_mask_q[k] <= 4'b0001 << sample_q[1:0];
        end else begin
          port_enable_q[k] <= 1'b0;
          port_write_q[k] <= 1'b0;
        end
      end
    end
  end

  // read tags, aligned with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
      window1_q <= 1'b0;
      window2_q <= 1'b0;
      window3_q <= 1'b0;
    end else if (!active) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
      stage3_q <= 1'b0;
      window1_q <= 1'b0;
      window2_q <= 1'b0;
      window3_q <= 1'b0;
    end else begin
      stage1_q <= stage_busy_q;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
      window1_q <= window_valid;
      window2_q <= window1_q;
      window3_q <= window2_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_odd1_q <= 1'b0;
      stage_odd2_q <= 1'b0;
      stage_odd3_q <= 1'b0;
      stage_t1_q <= '0;
      stage_t2_q <= '0;
      stage_t3_q <= '0;
      staged1_q <= 1'b0;
      staged2_q <= 1'b0;
      staged3_q <= 1'b0;
      window_mic1_q <= '0;
      window_mic2_q <= '0;
      window_mic3_q <= '0;
      window_field1_q <= '0;
      window_field2_q <= '0;
      window_field3_q <= '0;
    end else begin
      stage_odd1_q <= stage_odd;
      stage_odd2_q <= stage_odd1_q;
      stage_odd3_q <= stage_odd2_q;
      stage_t1_q <= stage_t;
      stage_t2_q <= stage_t1_q;
      stage_t3_q <= stage_t2_q;
      staged1_q <= window_staged;
      staged2_q <= staged1_q;
      staged3_q <= staged2_q;
      window_mic1_q <= window_mic;
      window_mic2_q <= window_mic1_q;
      window_mic3_q <= window_mic2_q;
      window_field1_q <= window_index[1:0];
      window_field2_q <= window_field1_q;
      window_field3_q <= window_field2_q;
    end
  end

  // staged row assembly and hop start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_row <= '0;
      hop_start <= 1'b0;
      hop_half <= 1'b0;
    end else if (!active) begin
      stage_write <= 1'b0;
      stage_row <= '0;
      hop_start <= 1'b0;
      hop_half <= 1'b0;
    end else begin
      stage_write <= stage3_q && stage_odd3_q;
      hop_start <= stage_write && stage_row[4:0] == 5'd31;
      if (stage_write && stage_row[4:0] == 5'd31) begin
        hop_half <= !base_q[0];
      end
      if (stage3_q) begin
        stage_row <= {base_q[0], 3'd0, stage_t3_q};
      end
    end
  end

  // staged halves, even microphones then odd ones
  // every row is written only after both of its halves have loaded, so neither half needs a clear
  clock_gate u_stage_even_gate (
    .clk(clk),
    .enable(stage3_q && !stage_odd3_q),
    .test_enable(scan_en),
    .gclk(stage_even_clk)
  );

  clock_gate u_stage_odd_gate (
    .clk(clk),
    .enable(stage3_q && stage_odd3_q),
    .test_enable(scan_en),
    .gclk(stage_odd_clk)
  );

  always_ff @(posedge stage_even_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_even_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        stage_even_q[16 * k +: 16] <= sh_rdata[k][16 * stage_t3_q[1:0] +: 16];
      end
    end
  end

  always_ff @(posedge stage_odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_odd_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        stage_odd_q[16 * k +: 16] <= sh_rdata[k][16 * stage_t3_q[1:0] +: 16];
      end
    end
  end

  // fields in microphone order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      stage_data[32 * k +: 16] = stage_even_q[16 * k +: 16];
      stage_data[32 * k + 16 +: 16] = stage_odd_q[16 * k +: 16];
    end
  end

  // window read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read <= 1'b0;
      stage_read_row <= '0;
      window_data <= '0;
      window_data_valid <= 1'b0;
    end else if (!active) begin
      stage_read <= 1'b0;
      window_data <= '0;
      window_data_valid <= 1'b0;
    end else begin
      stage_read <= window_valid && window_staged;
      if (window_valid && window_staged) begin
        stage_read_row <= {!hop_half, 3'd0, window_index[4:0]};
      end
      window_data_valid <= window3_q;
      if (window3_q) begin
        if (staged3_q) begin
          window_data <= stage_rdata[16 * window_mic3_q +: 16];
        end else begin
          window_data <= sh_rdata[window_mic3_q[2:1]][16 * window_field3_q +: 16];
        end
      end
    end
  end

  // sh port wiring
  always_comb begin
    sh_rdata[0] = sh0_rdata;
    sh_rdata[1] = sh1_rdata;
    sh_rdata[2] = sh2_rdata;
    sh_rdata[3] = sh3_rdata;
    sh0_enable = port_enable_q[0];
    sh1_enable = port_enable_q[1];
    sh2_enable = port_enable_q[2];
    sh3_enable = port_enable_q[3];
    sh0_write = port_write_q[0];
    sh1_write = port_write_q[1];
    sh2_write = port_write_q[2];
    sh3_write = port_write_q[3];
    sh0_addr = port_addr_q[0];
    sh1_addr = port_addr_q[1];
    sh2_addr = port_addr_q[2];
    sh3_addr = port_addr_q[3];
    sh0_wdata = {4{port_data_q[0]}};
    sh1_wdata = {4{port_data_q[1]}};
    sh2_wdata = {4{port_data_q[2]}};
    sh3_wdata = {4{port_data_q[3]}};
    for (int f = 0; f < 4; f++) begin
      sh0_wmask[16 * f +: 16] = {16{port_mask_q[0][f]}};
      sh1_wmask[16 * f +: 16] = {16{port_mask_q[1][f]}};
      sh2_wmask[16 * f +: 16] = {16{port_mask_q[2][f]}};
      sh3_wmask[16 * f +: 16] = {16{port_mask_q[3][f]}};
    end
  end

  buffer_free: assert property (@(posedge clk) disable iff (!active) !(sample_valid && pending_q[sample_mic]));

  window_after_staging: assert property (@(posedge clk) disable iff (!active) !(window_valid && stage_busy_q));

endmodule
