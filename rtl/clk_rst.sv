module clk_rst (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        bist_active,
  input  wire        tdm_bclk_enable,
  output wire        core_rst_n,
  output logic       init_busy,
  output logic [8:0] init_addr,
  output logic       capture_run,
  output logic       fresh_start,
  output logic       pdm_clk,
  output logic       pdm_strobe_a,
  output logic       pdm_strobe_b,
  output logic       tdm_bclk,
  output logic       tdm_launch
);

  logic       reset_sync_q;
  logic       after_bist;
  logic       capture_start;
  logic       capture_next;
  logic [5:0] pdm_count;
  logic [5:0] pdm_next;
  logic [3:0] tdm_count;
  logic [3:0] tdm_next;

  // reset synchronizer, bypassed in scan
  sync_bit u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(reset_sync_q)
  );

  assign core_rst_n = test_mode ? rst_n : reset_sync_q;

  // init sequence after reset and after bist
  assign capture_start = init_busy && init_addr == 9'd511 && !bist_active;
  assign capture_next = capture_start || (capture_run && !bist_active);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_busy <= 1'b1;
      init_addr <= '0;
      after_bist <= 1'b0;
      capture_run <= 1'b0;
      fresh_start <= 1'b0;
    end else begin
      if (bist_active) begin
        init_busy <= 1'b0;
        init_addr <= '0;
        after_bist <= 1'b1;
      end else if (init_busy) begin
        init_addr <= init_addr + 9'd1;
        if (capture_start) begin
          init_busy <= 1'b0;
          after_bist <= 1'b0;
        end
      end else if (after_bist) begin
        init_busy <= 1'b1;
      end
      capture_run <= capture_next;
      fresh_start <= capture_start && after_bist;
    end
  end

  // pdm divider, count 0 in capture cycle 0
  assign pdm_next = (capture_run && pdm_count != 6'd39) ? pdm_count + 6'd1 : 6'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pdm_count <= '0;
      pdm_clk <= 1'b0;
      pdm_strobe_b <= 1'b0;
      pdm_strobe_a <= 1'b0;
    end else begin
      pdm_count <= capture_next ? pdm_next : 6'd0;
      pdm_clk <= capture_next && pdm_next < 6'd20;
      pdm_strobe_b <= capture_next && pdm_next == 6'd18;
      pdm_strobe_a <= capture_next && pdm_next == 6'd38;
    end
  end

  // tdm bit clock divider
  assign tdm_next = (capture_run && tdm_count != 4'd9) ? tdm_count + 4'd1 : 4'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tdm_count <= '0;
      tdm_bclk <= 1'b0;
      tdm_launch <= 1'b0;
    end else begin
      tdm_count <= capture_next ? tdm_next : 4'd0;
      tdm_bclk <= capture_next && tdm_next < 4'd5 && tdm_bclk_enable;
      tdm_launch <= capture_next && tdm_next == 4'd4;
    end
  end

endmodule
