module tb_tdm;
  localparam int INIT_CYCLES = 512;
  localparam int INIT_DELAY_LIMIT = 4;
  localparam int FRAME_CYCLES = 2560;
  localparam int TIMEOUT_CYCLES = 2_000_000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;
  logic bist_active = 1'b0;
  logic tdm_en = 1'b0;
  logic sample_valid = 1'b0;
  logic [2:0] sample_mic = '0;
  logic [15:0] sample_data = '0;

  wire core_rst_n;
  wire init_busy;
  wire [8:0] init_addr;
  wire capture_run;
  wire fresh_start;
  wire pdm_clk;
  wire pdm_strobe_a;
  wire pdm_strobe_b;
  wire tdm_bclk;
  wire tdm_launch;
  wire tdm_bclk_enable;
  wire tdm_fsync;
  wire tdm_sdata;

  clk_rst u_clk_rst (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .bist_active(bist_active),
    .tdm_bclk_enable(tdm_bclk_enable),
    .core_rst_n(core_rst_n),
    .init_busy(init_busy),
    .init_addr(init_addr),
    .capture_run(capture_run),
    .fresh_start(fresh_start),
    .pdm_clk(pdm_clk),
    .pdm_strobe_a(pdm_strobe_a),
    .pdm_strobe_b(pdm_strobe_b),
    .tdm_bclk(tdm_bclk),
    .tdm_launch(tdm_launch)
  );

  tdm_tx u_tdm (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(1'b0),
    .capture_run(capture_run),
    .bist_active(bist_active),
    .tdm_en(tdm_en),
    .tdm_launch(tdm_launch),
    .sample_data(sample_data),
    .sample_mic(sample_mic),
    .sample_valid(sample_valid),
    .tdm_bclk_enable(tdm_bclk_enable),
    .tdm_fsync(tdm_fsync),
    .tdm_sdata(tdm_sdata)
  );

  typedef enum {RESET, INIT_WAIT, INIT, CAPTURE, HALT} phase_t;
  typedef enum {OFF, WAIT, RUN} output_t;

  phase_t phase = RESET;
  output_t output_state = OFF;
  int cycle = 0;
  int cap = -1;
  int checks = 0;
  int errors = 0;

  int init_delay = 0;
  int init_length = 0;
  int run_start = 0;
  int disable_edge = -1;
  int enable_edge = -1;
  int bist_edge = -1;
  logic stop_pending = 1'b0;

  logic bclk_q = 1'b0;
  logic fsync_q = 1'b0;
  logic sdata_q = 1'b0;
  logic pdm_q = 1'b0;
  logic tdm_en_q = 1'b0;
  logic bist_q = 1'b0;

  logic [15:0] burst_data [int];

  // trials seen by the monitor
  bit disable_seen [2][10];
  bit bist_seen [2][10];
  bit bist_pdm_seen [40];
  int disable_trials = 0;
  int bist_trials = 0;
  int restarts = 0;

  function automatic string context_text();
    case (phase)
      RESET: return "in reset";
      INIT_WAIT, INIT: return "in the init sequence";
      HALT: return $sformatf("after memory BIST start at capture cycle %0d", bist_edge);
      default: ;
    endcase
    case (output_state)
      OFF: return $sformatf("after TDM_EN written 0 at capture cycle %0d", disable_edge);
      WAIT: return $sformatf("after TDM_EN written 1 at capture cycle %0d, before the next frame start", enable_edge);
      default: return "in normal operation";
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d capture %0d: %s %s", cycle, cap, message, context_text());
  endfunction

  function automatic void rule(bit ok, string message);
    checks++;
    if (!ok) fail(message);
  endfunction

  function automatic void expect_level(string name, logic actual, logic expected);
    checks++;
    if (actual !== expected) fail($sformatf("%s is %b, expected %b,", name, actual, expected));
  endfunction

  // slot s carries microphone s, the sample in bits 31 to 16, msb first
  function automatic logic frame_bit(int frame, int bit_index);
    int slot = bit_index / 32;
    int position = bit_index % 32;
    int key = (frame - 2) * 8 + slot;
    if (frame < 2 || position >= 16) return 1'b0;
    if (!burst_data.exists(key)) begin
      fail($sformatf("no sample %0d of microphone %0d was fed for frame %0d,", frame - 2, slot, frame));
      return 1'bx;
    end
    return burst_data[key][15 - position];
  endfunction

  // outputs sampled once a cycle, at the falling edge of clk
  always @(negedge clk) begin
    logic bclk, fsync, sdata, pdm;
    logic change;
    int shift, period, frame, bit_index;
    bclk = tdm_bclk;
    fsync = tdm_fsync;
    sdata = tdm_sdata;
    pdm = pdm_clk;
    cycle++;

    // reset, init sequence and capture count
    if (!rst_n) begin
      phase = RESET;
      cap = -1;
      output_state = OFF;
      stop_pending = 1'b0;
    end else begin
      case (phase)
        RESET: begin
          phase = INIT_WAIT;
          init_delay = 0;
        end
        CAPTURE: begin
          cap++;
          if (bist_q) phase = HALT;
        end
        HALT: begin
          cap++;
          if (!bist_active) begin
            phase = INIT_WAIT;
            init_delay = 0;
            cap = -1;
          end
        end
        default: ;
      endcase

      // init_busy is also high in reset, so the sequence counts from the synchronized release
      if (phase == INIT_WAIT) begin
        if (init_busy && core_rst_n) begin
          rule(init_delay <= INIT_DELAY_LIMIT, $sformatf("init sequence starts %0d cycles late,", init_delay));
          phase = INIT;
          init_length = 0;
        end else begin
          init_delay++;
          if (init_delay == 1000) fail("init sequence never starts");
        end
      end
      if (phase == INIT) begin
        if (init_busy) begin
          init_length++;
        end else begin
          rule(init_length == INIT_CYCLES, $sformatf("init sequence lasts %0d cycles,", init_length));
          phase = CAPTURE;
          cap = 0;
          output_state = tdm_en ? RUN : OFF;
          stop_pending = 1'b0;
          run_start = 0;
          burst_data.delete();
          restarts++;
        end
      end
    end

    // output state from the TDM_EN writes
    if (phase == CAPTURE) begin
      if (stop_pending) begin
        output_state = OFF;
        stop_pending = 1'b0;
      end
      if (!tdm_en && tdm_en_q) begin
        if (output_state == RUN) begin
          shift = (cap + 1) % 10;
          period = (cap + 1 - shift) / 10;
          stop_pending = 1'b1;
          disable_seen[period % 256 == 0 ? 0 : 1][shift] = 1'b1;
          disable_trials++;
        end else begin
          output_state = OFF;
        end
        disable_edge = cap;
      end
      if (tdm_en && !tdm_en_q && output_state == OFF) begin
        output_state = WAIT;
        enable_edge = cap;
      end
      if (output_state == WAIT && cap > enable_edge && cap % FRAME_CYCLES == 0) begin
        output_state = RUN;
        run_start = cap;
      end
      if (bist_active && !bist_q) begin
        shift = (cap + 1) % 10;
        period = (cap + 1 - shift) / 10;
        bist_edge = cap;
        bist_seen[period % 256 == 0 ? 0 : 1][shift] = 1'b1;
        bist_pdm_seen[cap % 40] = 1'b1;
        bist_trials++;
      end
    end

    // pdm clock
    expect_level("pdm_clk", pdm, phase == CAPTURE && cap % 40 < 20);
    if (phase == HALT) rule(!(pdm && !pdm_q), "pdm_clk rises");

    // bit clock, frame sync and data
    change = (fsync !== fsync_q) || (sdata !== sdata_q);
    if (phase == CAPTURE && output_state == RUN) begin
      expect_level("tdm_bclk", bclk, cap % 10 < 5);
      expect_level("tdm_fsync", fsync, cap % FRAME_CYCLES >= 5 && cap % FRAME_CYCLES < 15);
      rule(!change || (bclk_q && !bclk), "tdm_fsync or tdm_sdata changes where tdm_bclk does not fall");
      if (cap % 10 == 9 && cap - 4 >= run_start) begin
        frame = cap / FRAME_CYCLES;
        bit_index = (cap / 10) % 256;
        expect_level($sformatf("tdm_sdata bit %0d of frame %0d", bit_index, frame), sdata,
                     frame_bit(frame, bit_index));
      end
    end else begin
      expect_level("tdm_bclk", bclk, 1'b0);
      expect_level("tdm_fsync", fsync, 1'b0);
      expect_level("tdm_sdata", sdata, 1'b0);
      rule(!(bclk && !bclk_q), "tdm_bclk rises");
      rule(!change || !bclk, "tdm_fsync or tdm_sdata changes where tdm_bclk rises or stays high");
    end

    bclk_q = bclk;
    fsync_q = fsync;
    sdata_q = sdata;
    pdm_q = pdm;
    tdm_en_q = tdm_en;
    bist_q = bist_active;
  end

  // sample bursts, microphones 0 to 7 in order, sample n fed 300 to 1,500 cycles into frame n + 1
  int feed_sample = 0;
  int feed_mic = 8;
  int feed_at = 0;
  int feed_gap = 0;

  // driven a unit delay after the edge, as at_edge does
  always @(posedge clk) begin
    logic [15:0] value;
    #1;
    sample_valid = 1'b0;
    sample_mic = 3'($urandom);
    sample_data = 16'($urandom);
    if (phase != CAPTURE) begin
      feed_sample = 0;
      feed_mic = 8;
      feed_at = FRAME_CYCLES + 300 + $urandom_range(1200);
    end else begin
      if (feed_mic == 8 && cap + 1 == feed_at) begin
        feed_mic = 0;
        feed_gap = 0;
      end
      if (feed_mic < 8) begin
        if (feed_gap == 0) begin
          do value = 16'($urandom); while (value == 16'd0);
          burst_data[feed_sample * 8 + feed_mic] = value;
          sample_valid = 1'b1;
          sample_mic = 3'(feed_mic);
          sample_data = value;
          feed_mic++;
          feed_gap = $urandom_range(3);
          if (feed_mic == 8) begin
            feed_sample++;
            feed_at = FRAME_CYCLES * (feed_sample + 1) + 300 + $urandom_range(1200);
          end
        end else begin
          feed_gap--;
        end
      end
    end
  end

  // returns just after the clk edge that starts capture cycle edge_cap, where a register write is taken
  // the unit delay stands for the register's clock to output delay; without it the gated clocks of the
  // design would see the new value at the same edge
  task automatic at_edge(int edge_cap);
    forever begin
      @(posedge clk);
      if (phase == CAPTURE && cap == edge_cap - 1) break;
      if (phase == CAPTURE && cap >= edge_cap) begin
        fail($sformatf("bench schedule passed capture cycle %0d,", edge_cap));
        break;
      end
    end
    #1;
  endtask

  task automatic wait_capture();
    do @(posedge clk); while (phase != CAPTURE);
  endtask

  // TDM_EN written 0 at edge 10j + shift, written 1 again inside a later frame, then one whole frame sent
  task automatic disable_trial(int shift, bit frame_start);
    int period;
    int write_edge;
    int enable_at;
    int restart;
    period = 256 * ((cap + 100) / FRAME_CYCLES + 1);
    if (!frame_start) period += 16 + $urandom_range(223);
    write_edge = 10 * period + shift;
    at_edge(write_edge);
    tdm_en = 1'b0;

    enable_at = write_edge + 20 + $urandom_range(400);
    if (enable_at % FRAME_CYCLES < 200) enable_at += 200 - enable_at % FRAME_CYCLES;
    else if (enable_at % FRAME_CYCLES > 2300)
      enable_at = FRAME_CYCLES * (enable_at / FRAME_CYCLES + 1) + 200 + $urandom_range(100);
    at_edge(enable_at);
    tdm_en = 1'b1;

    restart = FRAME_CYCLES * (enable_at / FRAME_CYCLES + 1);
    at_edge(restart + FRAME_CYCLES + 50);
  endtask

  // bist_active rising at edge 40k + 10 quarter + shift, or at edge 10j + shift of a frame start
  task automatic bist_trial(int shift, int quarter, bit frame_start);
    int start_edge;
    if (frame_start) begin
      start_edge = FRAME_CYCLES * ((cap + 100) / FRAME_CYCLES + 1) + shift;
    end else begin
      int k = (cap + 100) / 40 + $urandom_range(30);
      if ((4 * k + quarter) % 256 == 0) k++;
      start_edge = 40 * k + 10 * quarter + shift;
    end
    at_edge(start_edge);
    bist_active = 1'b1;
    repeat (10 + $urandom_range(150)) @(posedge clk);
    #1 bist_active = 1'b0;
    wait_capture();
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #2 rst_n = 1'b1;

    // TDM_EN written during the init sequence
    do @(posedge clk); while (phase != INIT);
    repeat (100) @(posedge clk);
    #1 tdm_en = 1'b1;

    // frames 0 to 2 in normal operation
    at_edge(3 * FRAME_CYCLES + 200);

    // TDM_EN written 0 at every bit-clock phase
    for (int frame_start = 1; frame_start >= 0; frame_start--) begin
      for (int shift = -1; shift <= 8; shift++) disable_trial(shift, frame_start);
    end

    // memory BIST start at every bit-clock phase and every PDM phase
    for (int shift = -1; shift <= 8; shift++) begin
      bist_trial(shift, 0, 1'b1);
      for (int quarter = 0; quarter < 4; quarter++) bist_trial(shift, quarter, 1'b0);
    end

    // memory BIST with TDM_EN 0, then the output started again
    at_edge(1000);
    tdm_en = 1'b0;
    bist_trial(3, 1, 1'b0);
    at_edge(1500);
    tdm_en = 1'b1;
    at_edge(3 * FRAME_CYCLES + 200);

    // every trial seen at the outputs
    for (int start = 0; start < 2; start++) begin
      for (int shift = 0; shift < 10; shift++) begin
        rule(disable_seen[start][shift], $sformatf("no TDM_EN write at bit-clock phase %0d (%s),", shift - 1,
             start == 0 ? "frame start" : "inside a frame"));
        rule(bist_seen[start][shift], $sformatf("no memory BIST start at bit-clock phase %0d (%s),", shift - 1,
             start == 0 ? "frame start" : "inside a frame"));
      end
    end
    for (int pdm_phase = 0; pdm_phase < 40; pdm_phase++)
      rule(bist_pdm_seen[pdm_phase], $sformatf("no memory BIST start at PDM phase %0d,", pdm_phase));

    $display("%0d TDM_EN trials, %0d memory BIST trials, %0d capture starts, %0d cycles",
             disable_trials, bist_trials, restarts, cycle);
    $display("TDM: %0d checks, %0d errors", checks, errors);
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("ERROR cycle %0d: timeout, the run did not reach its end", cycle);
    $finish;
  end
endmodule
