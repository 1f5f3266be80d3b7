`timescale 1ns/1ps

module ssl_tb;

  import ssl_tb_pkg::*;

  // pins
  real period_ns = 8.138;
  logic clk_in = 1'b0;
  logic rst_n = 1'b1;
  logic [5:0] scan_in = 6'b0;
  logic scan_en = 1'b0;
  wire [3:0] pdm_data;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire spi_miso_pull;
  wire jtag_tck;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_trst_n;
  wire jtag_tdo;
  wire jtag_tdo_pull;
  wire pdm_clk0;
  wire pdm_clk1;
  wire irq;
  wire tdm_bclk;
  wire tdm_fsync;
  wire tdm_sdata;
  wire [5:0] scan_out;
  wire [7:0] ana;

  // weak keepers tell an undriven tristate pad from a driven one
  assign (weak0, weak1) spi_miso = spi_miso_pull;
  assign (weak0, weak1) jtag_tdo = jtag_tdo_pull;

  ssl_chip dut (
    .clk_in(clk_in),
    .rst_n(rst_n),
    .pdm_data(pdm_data),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .pdm_clk0(pdm_clk0),
    .pdm_clk1(pdm_clk1),
    .irq(irq),
    .tdm_bclk(tdm_bclk),
    .tdm_fsync(tdm_fsync),
    .tdm_sdata(tdm_sdata),
    .scan_out(scan_out),
    .spi_miso(spi_miso),
    .jtag_tdo(jtag_tdo),
    .ana(ana)
  );

  spi_master u_spi (
    .rst_n(rst_n),
    .miso(spi_miso),
    .sck(spi_sck),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso_pull(spi_miso_pull)
  );

  jtag_driver u_jtag (
    .tdo(jtag_tdo),
    .tck(jtag_tck),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .trst_n(jtag_trst_n),
    .tdo_pull(jtag_tdo_pull)
  );

  pdm_mics #(.FIRST_PAD(0)) u_mics_clk0 (
    .pdm_data(pdm_data[1:0])
  );

  pdm_mics #(.FIRST_PAD(2)) u_mics_clk1 (
    .pdm_data(pdm_data[3:2])
  );

  // cycles count rising edges of clk_in; monitors read outputs at the falling edge
  longint cycle = 0;
  bit watching = 0;
  bit tdm_on = 0;
  bit scan_mode = 0;

  longint capture_start = 0;
  int capture_starts = 0;
  longint release_cycle = 0;
  bit start_pending = 0;
  bit reset_seen = 0;
  int pdm_high_run = 0;
  int pdm_low_run = 1000;
  int pdm_short_high = 0;
  logic pdm_previous = 1'b0;
  bit pdm_stopped = 1;
  int pdm_stops = 0;
  longint pdm_stop_cycle = 0;

  int irq_count = 0;
  longint irq_cycle = 0;
  int irq_changes = 0;
  longint irq_changed = 0;
  logic irq_previous = 1'b0;

  // clock gate windows, followed when +clock_gates says that the gate monitor is bound
  bit clock_gates = 0;
  bit run_writing = 0;
  bit capture_live = 0;
  int capture_seen = 0;
  longint window_hop = -1;
  bit window_processed = 0;
  bit window_reported = 0;
  int window_irqs = 0;
  longint fire_hop = -1;
  bit fire_expected = 0;
  longint report_hop = -1;
  bit bist_window = 0;
  longint bist_end = 0;
  longint bist_requested = -1;

  tdm_receiver u_tdm (
    .tdm_bclk(tdm_bclk),
    .tdm_fsync(tdm_fsync),
    .tdm_sdata(tdm_sdata)
  );

  // microphone data turns invalid 10 ns and valid 85 ns after its launching edge, counted in falling edges of clk_in
  int invalid_at = 2;
  int valid_at = 11;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    invalid_at = $ceil(10.0 / period_ns + 0.5);
    valid_at = $ceil(85.0 / period_ns + 0.5);
    forever #(period_ns / 2.0) clk_in = ~clk_in;
  end

  always @(posedge clk_in)
    cycle <= cycle + 1;

  // a falling edge of rst_n ahead of the first clock edge resets every register before anything samples it
  initial #1 rst_n = 1'b0;

  // pdm clocks: equal, 40 cycles, 20 high, and stopped only for reset, init and BIST
  // a start after a pause of 200 cycles or more is a new capture cycle 0
  always @(negedge clk_in) begin
    if (rst_n !== 1'b1) begin
      if (watching && (pdm_clk0 !== 1'b0 || pdm_clk1 !== 1'b0))
        fail("PDM clocks not low during reset");
      reset_seen = 1;
      pdm_high_run = 0;
      pdm_low_run = 1000;
      pdm_short_high = 0;
      pdm_stopped = 1;
    end else begin
      if (reset_seen) begin
        reset_seen = 0;
        release_cycle = cycle + 1;
        start_pending = 1;
      end
      if (watching) begin
        if (pdm_clk0 !== pdm_clk1)
          fail($sformatf("pdm_clk0 is %b and pdm_clk1 is %b", pdm_clk0, pdm_clk1));
        if (pdm_clk0 !== 1'b0 && pdm_clk0 !== 1'b1)
          fail("pdm_clk0 is unknown");
        if (pdm_clk0 === 1'b1 && pdm_previous === 1'b0) begin
          if (pdm_low_run >= 200) begin
            capture_start = cycle;
            capture_starts++;
            if (start_pending && (cycle - release_cycle < 512 || cycle - release_cycle > 520))
              fail($sformatf("capture started %0d cycles after the reset release, expected 512 to 520", cycle - release_cycle));
            start_pending = 0;
            pdm_short_high = 0;
          end else if (pdm_low_run != 20) begin
            fail($sformatf("PDM clock low for %0d cycles", pdm_low_run));
          end
          if (pdm_short_high > 0)
            fail($sformatf("PDM clock high for %0d cycles", pdm_short_high));
          pdm_short_high = 0;
          pdm_stopped = 0;
          pdm_high_run = 1;
        end else if (pdm_clk0 === 1'b0 && pdm_previous === 1'b1) begin
          if (pdm_high_run != 20)
            pdm_short_high = pdm_high_run;
          pdm_low_run = 1;
        end else if (pdm_clk0 === 1'b1) begin
          pdm_high_run++;
          if (pdm_high_run == 21)
            fail("PDM clock high for more than 20 cycles");
        end else begin
          pdm_low_run++;
          if (pdm_low_run == 46 && !pdm_stopped) begin
            pdm_stopped = 1;
            pdm_stops++;
            pdm_stop_cycle = cycle - 45;
          end
        end
      end
    end
    pdm_previous = pdm_clk0;

    if (watching) begin
      if (irq !== 1'b0 && irq !== 1'b1)
        fail("irq is unknown");
      if (rst_n !== 1'b1 && irq !== 1'b0)
        fail("irq not low during reset");
      if (irq === 1'b1 && irq_previous === 1'b0) begin
        irq_count++;
        irq_cycle = cycle;
      end
      if ((irq === 1'b1 && irq_previous === 1'b0) || (irq === 1'b0 && irq_previous === 1'b1)) begin
        irq_changes++;
        irq_changed = cycle;
      end
      if (!scan_mode && scan_out !== 6'b0)
        fail($sformatf("scan_out is %b outside scan mode", scan_out));
    end
    irq_previous = irq;

    u_tdm.sample(cycle, capture_start, !tdm_on || rst_n !== 1'b1 || pdm_stopped, watching);
    u_mics_clk0.step(pdm_clk0, invalid_at, valid_at);
    u_mics_clk1.step(pdm_clk1, invalid_at, valid_at);
  end

  // test inputs
  logic [15:0] records [0:MAX_HOPS*HOP_WORDS-1];
  int record_count = 0;

  function automatic int count_lines(string path);
    int handle;
    int lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    lines = 0;
    while ($fgets(text, handle) > 0)
      lines++;
    $fclose(handle);
    return lines;
  endfunction

  // the case files lie beside the bench's own sources, so a patched copy of both is read as a whole
  function automatic string case_path(input string file);
    string source;
    string own;
    source = `__FILE__;
    own = "tb/ssl_tb.sv";
    return {source.substr(0, source.len() - own.len() - 1), "tests/cases/", file};
  endfunction

  // a case without stimulus files of its own replays those of another
  task automatic load_case(input string name, input string stimulus = "");
    string path;
    int lines;

    if (stimulus == "")
      stimulus = name;
    path = case_path({"pdm_", stimulus, ".hex"});
    lines = count_lines(path);
    check(lines > 0, {"cannot read ", path});
    if (lines == 0)
      $finish;
    if (lines > 0) begin
      u_mics_clk0.load(path, lines > MAX_FRAMES ? MAX_FRAMES : lines);
      u_mics_clk1.load(path, lines > MAX_FRAMES ? MAX_FRAMES : lines);
    end

    path = case_path({"samples_", stimulus, ".hex"});
    lines = count_lines(path);
    check(lines > 0 && lines % 8 == 0, {"cannot read ", path, " as 8 words a sample"});
    if (lines == 0 || lines % 8 != 0)
      $finish;
    if (lines > 0)
      u_tdm.load(path, lines / 8 > MAX_SAMPLES ? MAX_SAMPLES : lines / 8);

    path = case_path({"hops_", name, ".hex"});
    lines = count_lines(path);
    check(lines > 0 && lines % HOP_WORDS == 0, {"cannot read ", path, " as hop records"});
    if (lines == 0 || lines % HOP_WORDS != 0)
      $finish;
    record_count = lines / HOP_WORDS > MAX_HOPS ? MAX_HOPS : lines / HOP_WORDS;
    if (record_count > 0)
      $readmemh(path, records, 0, record_count * HOP_WORDS - 1);
    $display("case %s: %0d frames, %0d samples, %0d hop records", name, u_mics_clk0.frame_count, u_tdm.sample_count, record_count);
  endtask

  // expected register contents
  logic [15:0] shadow [0:127];
  bit known [0:127];
  logic [15:0] plane_edges [0:PAIRS-1][0:7];
  bit plane_zero = 1;
  bit plane_stable = 1;
  logic [15:0] dumped [0:127];

  function automatic void reset_shadow();
    for (int address = 0; address < 128; address++) begin
      shadow[address] = reset_value(address);
      known[address] = 1;
    end
    for (int pair = 0; pair < PAIRS; pair++)
      for (int entry = 0; entry < 8; entry++)
        plane_edges[pair][entry] = 16'h0;
    plane_zero = 1;
    plane_stable = 1;
  endfunction

  function automatic bit plane_expected(logic [15:0] index, output logic [15:0] value);
    int pair;
    int lag;
    pair = index[12:8] > 27 ? 27 : int'(index[12:8]);
    lag = index[7:0];
    value = 16'h0;
    if (!plane_stable)
      return 0;
    if (plane_zero)
      return 1;
    if (lag < 4) begin
      value = plane_edges[pair][lag];
      return 1;
    end
    if (lag >= 252) begin
      value = plane_edges[pair][lag - 248];
      return 1;
    end
    return 0;
  endfunction

  function automatic bit expected_value(int address, output logic [15:0] value);
    if (address == PLANE_DATA)
      return plane_expected(shadow[PLANE_INDEX], value);
    value = shadow[address];
    return known[address];
  endfunction

  // a read of PLANE_DATA advances the lag, wrapping within the pair
  function automatic void after_read(int address);
    if (address == PLANE_DATA)
      shadow[PLANE_INDEX][7:0] = shadow[PLANE_INDEX][7:0] + 8'd1;
  endfunction

  // register port
  // TDM may start as soon as a write of TDM_EN begins, and must be off once a write that clears it has ended
  function automatic bit tdm_after_write(int address, int words);
    logic [15:0] control;
    control = shadow[CTRL];
    for (int i = 0; i < words; i++)
      if ((address + i) % 128 == CTRL)
        control = written_value(CTRL, shadow[CTRL], u_spi.tx[i]);
    return (control & TDM_EN) != 0;
  endfunction

  function automatic void shadow_write(int address, int words);
    for (int i = 0; i < words; i++)
      shadow[(address + i) % 128] = written_value((address + i) % 128, shadow[(address + i) % 128], u_spi.tx[i]);
  endfunction

  function automatic bit run_after_write(int address, int words);
    for (int i = 0; i < words; i++)
      if ((address + i) % 128 == CTRL && (u_spi.tx[i] & RUN) != 0)
        return 1;
    return 0;
  endfunction

  task automatic reg_write_burst(input int address, input int words, input bit early_end = 0);
    bit tdm_next;
    tdm_next = tdm_after_write(address, words);
    if (tdm_next)
      tdm_on = 1;
    run_writing = run_after_write(address, words);
    u_spi.write_words(address[6:0], words, early_end);
    shadow_write(address, words);
    tdm_on = tdm_next;
    run_writing = 0;
  endtask

  task automatic reg_write(input int address, input logic [15:0] value, input bit early_end = 0);
    u_spi.tx[0] = value;
    reg_write_burst(address, 1, early_end);
  endtask

  function automatic void compare_read(int address, int words);
    logic [15:0] expected;
    int at;
    for (int i = 0; i < words; i++) begin
      at = (address + i) % 128;
      dumped[at] = u_spi.rx[i];
      if (expected_value(at, expected))
        check_word(register_name(at), u_spi.rx[i], expected);
      after_read(at);
    end
  endfunction

  task automatic reg_dump(input int address, input int words);
    u_spi.read_words(address[6:0], words);
    compare_read(address, words);
  endtask

  task automatic reg_read(input int address, output logic [15:0] value);
    reg_dump(address, 1);
    value = dumped[address % 128];
  endtask

  task automatic reg_expect(input int address, input logic [15:0] value);
    logic [15:0] seen;
    shadow[address] = value;
    known[address] = 1;
    reg_read(address, seen);
  endtask

  // time
  task automatic wait_cycles(input longint count);
    if (count > 0)
      #(count * period_ns);
    @(posedge clk_in);
  endtask

  task automatic wait_until_cycle(input longint target);
    if (target > cycle + 1)
      #((target - cycle - 1) * period_ns);
    while (cycle < target)
      @(posedge clk_in);
  endtask

  // release at a quarter period after a rising edge, so the first cycle with rst_n high is known
  task automatic pulse_reset(input int low_cycles);
    @(posedge clk_in);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    tdm_on = 0;
    #1;
    if (watching)
      check(pdm_clk0 === 1'b0 && pdm_clk1 === 1'b0 && tdm_bclk === 1'b0 && tdm_fsync === 1'b0 && tdm_sdata === 1'b0 && irq === 1'b0,
            "PDM clocks, TDM outputs and irq not low at once when rst_n falls");
    watching = 1;
    repeat (low_cycles) @(posedge clk_in);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    reset_shadow();
  endtask

  // the first access the interface allows: the core out of reset and spi_cs_n seen high for 50 ns
  task automatic first_access();
    #(3 * period_ns + 55.0);
    reg_expect(ID, CHIP_ID);
  endtask

  task automatic wait_capture(input int starts_before, input longint limit_cycles);
    longint limit;
    limit = cycle + limit_cycles;
    while (capture_starts == starts_before && cycle < limit)
      wait_cycles(16);
    check(capture_starts > starts_before, "PDM clocks did not start");
  endtask

  task automatic wait_frames(input int count);
    int earlier;
    earlier = u_tdm.frames_compared;
    wait_cycles(longint'(count + 1) * FRAME_CYCLES + 40);
    check(u_tdm.frames_compared >= earlier + count,
          $sformatf("%0d TDM frames compared, expected %0d", u_tdm.frames_compared - earlier, count));
  endtask

  // TDM resumes with the next frame that begins after TDM_EN is set
  task automatic enable_tdm(input logic [15:0] value);
    longint written;
    reg_write(CTRL, value | TDM_EN);
    written = cycle;
    wait_cycles(FRAME_CYCLES + 40);
    check(u_tdm.resumed_frame_cycle > written - 30 && u_tdm.resumed_frame_cycle <= written + FRAME_CYCLES,
          $sformatf("TDM output resumed %0d cycles after TDM_EN was written", u_tdm.resumed_frame_cycle - written));
  endtask

  // jtag
  task automatic tap_start();
    u_jtag.trst_n = 1'b1;
    #50;
    u_jtag.reset_by_tms();
  endtask

  task automatic expect_idcode();
    logic [63:0] data_out;
    u_jtag.dr_scan(32, 64'h0, data_out);
    check(data_out[31:0] === IDCODE, $sformatf("IDCODE scan gave 0x%08h, expected 0x%08h", data_out[31:0], IDCODE));
  endtask

  // scan_out is only judged outside scan mode, with some cycles of margin after leaving it
  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    if (instruction == IR_SCAN_MODE)
      scan_mode = 1;
    u_jtag.ir_scan(instruction, captured);
    check(captured === 4'b0001, $sformatf("Capture-IR gave %b, expected 0001", captured));
    if (instruction != IR_SCAN_MODE && scan_mode) begin
      wait_cycles(4);
      scan_mode = 0;
    end
  endtask

  task automatic expect_bypass();
    logic [63:0] data_out;
    logic [63:0] pattern;
    pattern = 64'h00000000_0000_00B2;
    u_jtag.dr_scan(8, pattern, data_out);
    check(data_out[7:0] === {pattern[6:0], 1'b0}, $sformatf("BYPASS scan of %b gave %b", pattern[7:0], data_out[7:0]));
  endtask

  task automatic mbist_control(input logic run, input logic [12:0] select);
    logic [63:0] data_out;
    if (run) begin
      bist_window = 1;
      bist_end = longint'(1) << 62;
    end
    load_instruction(IR_MBIST_CTRL);
    u_jtag.dr_scan(14, {50'b0, run, select}, data_out);
    if (run && bist_window) begin
      bist_requested = cycle;
      bist_end = cycle + bist_cycles(select) + BIST_SLACK;
    end
    if (!run && bist_window && bist_end > cycle + BIST_STOP)
      bist_end = cycle + BIST_STOP;
  endtask

  task automatic mbist_status(output logic [13:0] status);
    logic [63:0] data_out;
    u_jtag.dr_scan(14, 64'h0, data_out);
    status = data_out[13:0];
  endtask

  // a BIST run seen at the pins: the PDM clocks stop, DONE rises, the clocks restart after the init sequence
  task automatic mbist_run(input logic [12:0] select, input longint least_cycles, input longint most_cycles,
                           input bit read_plane = 0);
    int stops_before;
    int starts_before;
    longint started;
    longint limit;
    logic [13:0] status;
    logic [15:0] seen;

    stops_before = pdm_stops;
    starts_before = capture_starts;
    mbist_control(1'b1, select);
    started = cycle;
    load_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status[13] === 1'b0, "MBIST_STATUS.DONE not cleared when BIST started");

    // the plane reads zero while BIST runs
    if (read_plane) begin
      plane_zero = 1;
      plane_stable = 1;
      reg_read(PLANE_DATA, seen);
      load_instruction(IR_MBIST_STATUS);
    end

    limit = started + most_cycles + 2000;
    while (status[13] !== 1'b1 && cycle < limit) begin
      wait_cycles(1000);
      mbist_status(status);
    end
    check(status === 14'h2000, $sformatf("MBIST_STATUS is 0x%04h after BIST, expected DONE and no FAIL", status));
    check(pdm_stops > stops_before && pdm_stop_cycle - started < 200,
          "PDM clocks did not stop within 200 cycles of the BIST start");
    wait_capture(starts_before, 2000);
    check(capture_start - pdm_stop_cycle >= least_cycles + 512 && capture_start - pdm_stop_cycle <= most_cycles + 520,
          $sformatf("PDM clocks stopped for %0d cycles, expected %0d to %0d", capture_start - pdm_stop_cycle,
                    least_cycles + 512, most_cycles + 520));
    $display("BIST of macros 0x%04h: PDM clocks stopped for %0d cycles", select, capture_start - pdm_stop_cycle);
  endtask

  // a BIST that ends early, by RUN falling or the TAP reset
  task automatic expect_early_restart(input int starts_before);
    wait_capture(starts_before, 4000);
    check(capture_start - pdm_stop_cycle < 28800, $sformatf("BIST did not end early: clocks stopped for %0d cycles",
                                                            capture_start - pdm_stop_cycle));
    plane_zero = 1;
    shadow[STATUS] = FRESH | (shadow[STATUS] & VAD);
    shadow[HOP_COUNT] = 16'h0;
  endtask

  // clock gate windows
  // the cycle's windows are set at the rising edge, and the monitor reads them at the falling edge
  function automatic void follow_windows();
    longint since;
    longint hop;
    longint offset;
    bit datapath;
    bit transform;
    bit search;

    gate_cycle = cycle;
    gates_judged = watching;
    shift_allowed = scan_mode && scan_en === 1'b1;

    // reset stops every unit, and a capture start follows the init sequence after reset or BIST
    if (rst_n !== 1'b1) begin
      capture_live = 0;
      bist_window = 0;
      bist_requested = -1;
    end
    if (capture_starts != capture_seen) begin
      capture_seen = capture_starts;
      capture_live = 1;
      bist_window = 0;
      bist_requested = -1;
      window_hop = -1;
      fire_hop = -1;
      report_hop = -1;
    end
    if (bist_window && cycle > bist_end)
      bist_window = 0;

    // BIST stops the datapath within the time the PDM clocks are given to stop, until capture restarts
    datapath = capture_live && !(bist_requested >= 0 && cycle >= bist_requested + BIST_STOP);
    transform = 0;
    search = 0;
    if (capture_live) begin
      since = cycle - capture_start;
      hop = since / HOP_CYCLES - 1;
      offset = since - (hop + 1) * HOP_CYCLES;
      if (hop != window_hop) begin
        window_hop = hop;
        window_processed = 0;
        window_reported = 0;
        window_irqs = irq_count;
      end
      if (hop >= 0) begin
        if (offset < HOP_END_SPREAD && ((shadow[CTRL] & RUN) != 0 || run_writing))
          window_processed = 1;
        if (irq_count != window_irqs || report_hop == hop)
          window_reported = 1;
        transform = window_processed && offset < TRANSFORM_END;
        search = window_processed && !(fire_hop == hop && !fire_expected) && offset >= SEARCH_START
                 && offset < SEARCH_END && !window_reported;
      end
    end

    may_run[FFT_GATE] = datapath && transform;
    may_run[CORDIC_GATE] = datapath && transform;
    may_run[LANE_GATE] = datapath && search;
    may_run[BIST_GATE] = bist_window;
  endfunction

  function automatic string gate_spans(longint floor);
    string text;
    text = "";
    for (int unit = 0; unit < BIST_GATE; unit++) begin
      if (unit > 0)
        text = {text, ", "};
      if (first_pulse[unit] < 0)
        text = {text, gate_name(unit), " closed"};
      else
        text = {text, $sformatf("%s %0d to %0d", gate_name(unit), first_pulse[unit] - floor, last_pulse[unit] - floor)};
    end
    return text;
  endfunction

  // hops
  longint worst_latency = -1;

  // the results of a hop record, HOP_LATENCY left to the caller
  function automatic void expect_record(input int record);
    known[HOP_LATENCY_LO] = 0;
    known[HOP_LATENCY_HI] = 0;
    shadow[VAD_ENERGY] = records[record * HOP_WORDS + RECORD_ENERGY];
    shadow[VAD_SPREAD] = records[record * HOP_WORDS + RECORD_SPREAD];
    for (int pair = 0; pair < PAIRS; pair++) begin
      shadow[PEAK_LAG + pair] = records[record * HOP_WORDS + RECORD_LAG + pair];
      shadow[PEAK_HEIGHT + pair] = records[record * HOP_WORDS + RECORD_HEIGHT + pair];
      for (int entry = 0; entry < 8; entry++)
        plane_edges[pair][entry] = records[record * HOP_WORDS + RECORD_PLANE + 8 * pair + entry];
    end
    if (records[record * HOP_WORDS + RECORD_FIRE][0])
      plane_zero = 0;
    plane_stable = 1;
  endfunction

  // a hop ends when sample 256 h + 255 is written; its last PDM bit is taken in capture cycle 655,360 (h + 1) - 1,
  // and the decimator's pipeline adds less than 1,000 cycles, so the end lies in [floor, floor + 1,000)
  task automatic run_hop(input int hop, input int record, input bit by_irq, input bit keep_flags = 0);
    longint floor;
    longint deadline;
    longint reported;
    longint measured;
    longint latency;
    int irqs_before;
    bit fire;
    logic [15:0] status_before;
    logic [15:0] seen;
    logic [15:0] index;
    int pair_field;

    floor = capture_start + longint'(HOP_CYCLES) * (hop + 1);
    fire = records[record * HOP_WORDS + RECORD_FIRE][0];
    status_before = shadow[STATUS] & (VAD | FRESH | VOICE_DONE);
    check(!by_irq || fire || (shadow[CTRL] & IRQ_VOICE) == 0,
          $sformatf("hop %0d is silent and raises no interrupt with CTRL.IRQ_VOICE set, so it must be polled for", hop));
    fire_hop = hop;
    fire_expected = fire;

    // before the end
    wait_until_cycle(floor - 900);
    clear_pulse_marks();
    shadow[STATUS] = status_before;
    shadow[HOP_COUNT] = hop;
    known[STATUS] = 1;
    known[HOP_COUNT] = 1;
    reg_dump(STATUS, 2);
    known[STATUS] = 0;
    known[HOP_COUNT] = 0;
    plane_stable = 0;

    // processing
    wait_until_cycle(floor + 1100);
    shadow[STATUS] = status_before | ((shadow[CTRL] & RUN) ? BUSY : 16'h0);
    shadow[HOP_COUNT] = hop + 1;
    known[STATUS] = 1;
    known[HOP_COUNT] = 1;
    irqs_before = irq_count;
    reg_dump(STATUS, 2);
    known[STATUS] = 0;

    // report
    deadline = floor + 1000 + 600000;
    reported = 0;
    if (by_irq) begin
      while (irq_count == irqs_before && cycle < deadline)
        wait_cycles(256);
      if (irq_count > irqs_before)
        reported = irq_cycle;
    end else begin
      while (reported == 0 && cycle < deadline) begin
        wait_cycles(4096);
        reg_read(STATUS, seen);
        if (seen & HOP_DONE)
          reported = cycle;
      end
    end
    if (reported == 0) begin
      fail($sformatf("hop %0d not reported within 600,000 cycles of its end", hop));
      return;
    end
    report_hop = hop;
    check(irq_count == irqs_before + (by_irq ? 1 : 0), "interrupts for one hop");

    // with IRQ_EN clear, irq follows HOP_DONE only once IRQ_EN is written
    // with IRQ_VOICE set, a silent hop raises no interrupt at all
    if (!by_irq) begin
      check(irq === 1'b0, (shadow[CTRL] & IRQ_EN) ? "irq high for a silent hop with CTRL.IRQ_VOICE set"
                                                  : "irq high while CTRL.IRQ_EN is 0");
      reg_write(CTRL, shadow[CTRL] | IRQ_EN);
      wait_cycles(10);
      if ((shadow[CTRL] & IRQ_VOICE) != 0 && !fire)
        check(irq === 1'b0, "irq high with CTRL.IRQ_VOICE set and VOICE_DONE clear");
      else
        check(irq === 1'b1, "irq low with HOP_DONE and IRQ_EN set");
    end
    check(reported >= floor, $sformatf("hop %0d reported %0d cycles before its last PDM bit", hop, floor - reported));

    // results
    shadow[STATUS] = HOP_DONE | (fire ? VAD | VOICE_DONE : 16'h0) | (status_before & (FRESH | VOICE_DONE));
    known[STATUS] = 1;
    expect_record(record);
    reg_dump(ID, PEAK_HEIGHT + PAIRS);

    // latency against the bench's own count
    latency = {dumped[HOP_LATENCY_HI], dumped[HOP_LATENCY_LO]};
    measured = reported - floor;
    check(dumped[HOP_LATENCY_HI][15:4] === 12'h0, "HOP_LATENCY_HI bits 15 to 4 not zero");
    check(latency <= 600000, $sformatf("hop %0d latency %0d cycles, over the 600,000-cycle deadline", hop, latency));
    if (by_irq) begin
      // irq is HOP_DONE through one output register at most, and the end lies within 1,000 cycles of the floor
      check(measured - latency >= 0 && measured - latency <= 1002,
            $sformatf("hop %0d HOP_LATENCY %0d, irq %0d cycles after the last PDM bit: the difference must be 0 to 1,002",
                      hop, latency, measured));
      if (latency > worst_latency)
        worst_latency = latency;
    end else begin
      check(latency <= measured, $sformatf("hop %0d HOP_LATENCY %0d, above the %0d cycles the bench saw", hop, latency, measured));
    end
    shadow[HOP_LATENCY_LO] = dumped[HOP_LATENCY_LO];
    shadow[HOP_LATENCY_HI] = dumped[HOP_LATENCY_HI];
    known[HOP_LATENCY_LO] = 1;
    known[HOP_LATENCY_HI] = 1;
    $display("hop %0d: reported %0d cycles after its last PDM bit, HOP_LATENCY %0d, detector %0d", hop, measured, latency, fire);
    if (clock_gates)
      $display("hop %0d: clock gates open in cycles after the floor: %s", hop, gate_spans(floor));

    // plane at the ends of the lag grid; pair 27 is also reached through pair field 31 on later hops
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_field = (pair == 27 && hop > 0) ? 31 : pair;
      index = {3'b000, pair_field[4:0], 8'd252};
      reg_write(PLANE_INDEX, index);
      for (int entry = 0; entry < 8; entry++)
        reg_read(PLANE_DATA, seen);
    end
    reg_expect(PLANE_INDEX, {3'b000, pair_field[4:0], 8'd4});

    // clear the flag that irq follows; with IRQ_VOICE clear, VOICE_DONE is left set as a host of release 1.0 leaves it
    if (!keep_flags) begin
      reg_write(STATUS, (shadow[CTRL] & IRQ_VOICE) ? HOP_DONE | VOICE_DONE : HOP_DONE);
      wait_cycles(10);
      check(irq === 1'b0, "irq still high after HOP_DONE was cleared");
      reg_read(STATUS, seen);
    end
  endtask

  task automatic print_latency();
    check(worst_latency >= 0, "no hop latency measured");
    if (worst_latency >= 0)
      $display("FIGURE hop_latency_cycles %0d", worst_latency);
  endtask

  task automatic expect_tdm_frames(input longint least);
    if (least > u_tdm.sample_count)
      least = u_tdm.sample_count;
    check(u_tdm.frames_compared >= least, $sformatf("%0d TDM frames compared, expected %0d", u_tdm.frames_compared, least));
  endtask

  // tests
  task automatic test_hops(input string name, input int hops, input logic [15:0] control);
    load_case(name);
    check(hops <= record_count, $sformatf("case %s holds %0d hop records, the run needs %0d", name, record_count, hops));
    if (hops > record_count)
      hops = record_count;
    pulse_reset(20);
    first_access();
    reg_write(CTRL, control);
    wait_capture(0, 1000);
    for (int hop = 0; hop < hops; hop++)
      run_hop(hop, hop, 1);
    expect_tdm_frames((cycle - capture_start) / FRAME_CYCLES - 3);
    print_latency();
    if (clock_gates)
      test_mode_hop(hops);
  endtask

  // the next hop runs in test mode with scan_en low, where every clock gate must follow its own enable
  task automatic test_mode_hop(input int hop);
    longint floor;
    longint earlier [GATES];

    floor = capture_start + longint'(HOP_CYCLES) * (hop + 1);
    tap_start();
    wait_until_cycle(floor - 2000);
    scan_en = 1'b0;
    load_instruction(IR_SCAN_MODE);
    for (int unit = 0; unit < GATES; unit++)
      earlier[unit] = gate_pulses[unit];
    clear_pulse_marks();

    // through the transform and into the search
    wait_until_cycle(floor + TRANSFORM_END + 2000);
    for (int unit = 0; unit < BIST_GATE; unit++)
      check(gate_pulses[unit] > earlier[unit], $sformatf("%s clock gate never opened in test mode", gate_name(unit)));
    check(gate_pulses[BIST_GATE] == earlier[BIST_GATE], "BIST controller clocked in test mode while idle");
    $display("hop %0d in test mode: clock gates open in cycles after the floor: %s", hop, gate_spans(floor));
    load_instruction(IR_BYPASS);

    // the core's state is undefined after test mode
    pulse_reset(20);
    first_access();
    reg_dump(ID, 128);
    u_jtag.trst_n = 1'b0;
  endtask

  task automatic test_silence(input int hops);
    logic [15:0] seen;
    load_case("silence");
    check(hops <= record_count, $sformatf("case silence holds %0d hop records, the run needs %0d", record_count, hops));
    if (hops > record_count)
      hops = record_count;
    for (int hop = 0; hop < hops; hop++)
      check(records[hop * HOP_WORDS + RECORD_FIRE] == 0, "the silence case must not fire the detector");
    pulse_reset(20);
    first_access();

    // the first hop is polled with IRQ_EN clear, which run_hop sets once HOP_DONE is seen
    reg_write(CTRL, SMOOTH_RESET | RUN | TDM_EN);
    wait_capture(0, 1000);
    for (int hop = 0; hop < hops; hop++)
      run_hop(hop, hop, hop > 0);

    // nothing was folded, in the middle of the grid either
    reg_write(PLANE_INDEX, 16'h0D80);
    reg_read(PLANE_DATA, seen);
    reg_read(PLANE_DATA, seen);
    expect_tdm_frames((cycle - capture_start) / FRAME_CYCLES - 3);
    if (hops > 1)
      print_latency();
  endtask

  // hops that end with RUN clear are counted but neither processed nor reported
  task automatic test_loud();
    longint floor;
    int irqs_before;

    load_case("loud");
    check(record_count == 1 && records[RECORD_FIRE] == 0, "the loud case must hold one hop that does not fire the detector");
    pulse_reset(20);
    first_access();
    reg_write(CTRL, SMOOTH_RESET | TDM_EN | IRQ_EN);
    wait_capture(0, 1000);
    irqs_before = irq_count;
    for (int hop = 0; hop < 3; hop++) begin
      floor = capture_start + longint'(HOP_CYCLES) * (hop + 1);
      wait_until_cycle(floor + 1100);
      shadow[HOP_COUNT] = hop + 1;
      reg_dump(STATUS, 2);
    end
    check(irq_count == irqs_before && irq === 1'b0, "interrupt raised for a hop that ended with RUN clear");

    reg_write(CTRL, SMOOTH_RESET | RUN | TDM_EN | IRQ_EN);
    run_hop(3, 0, 1);
    check(irq_count == irqs_before + 1, "interrupt count after the first processed hop");
    expect_tdm_frames((cycle - capture_start) / FRAME_CYCLES - 3);
  endtask

  task automatic test_bist_mid_search();
    longint floor;
    int irqs_before;

    load_case("workload");
    pulse_reset(20);
    first_access();
    reg_write(CTRL, SMOOTH_RESET | RUN | VAD_FORCE | TDM_EN | IRQ_EN);
    wait_capture(0, 1000);

    // into the first hop's search
    floor = capture_start + HOP_CYCLES;
    wait_until_cycle(floor + 120000);
    shadow[STATUS] = BUSY;
    shadow[HOP_COUNT] = 1;
    reg_dump(STATUS, 2);
    irqs_before = irq_count;

    tap_start();
    mbist_run(ALL_MACROS, 69120, 73000, 1);

    // the hop in flight is dropped
    check(irq_count == irqs_before && irq === 1'b0, "interrupt raised for the hop that BIST cut");
    plane_zero = 1;
    plane_stable = 1;
    shadow[STATUS] = FRESH;
    shadow[HOP_COUNT] = 16'h0;
    known[STATUS] = 1;
    known[HOP_COUNT] = 1;
    reg_dump(ID, PEAK_HEIGHT + PAIRS);
    reg_write(STATUS, FRESH);
    reg_expect(STATUS, 16'h0);

    // the stimulus restarts with the clocks, so the next hop is the model's first
    run_hop(0, 0, 1);
    check(irq_count == irqs_before + 1, "interrupt count after the restart");
    expect_tdm_frames((cycle - capture_start) / FRAME_CYCLES - 3);
    print_latency();
  endtask

  // writes timed against irq
  // a write started at a falling edge of clk_in is taken a fixed number of cycles later, which the first write of
  // IRQ_EN that moves irq measures; delay counts the cycles from the start to the irq change
  longint write_delay = -1;

  task automatic timed_write(input int address, input logic [15:0] value, input longint start, output longint delay);
    int changes;
    if (start > cycle + 4)
      wait_until_cycle(start - 4);
    @(negedge clk_in);
    while (cycle < start)
      @(negedge clk_in);
    check(start < 0 || cycle == start, $sformatf("write due in cycle %0d started in cycle %0d", start, cycle));
    start = cycle;
    changes = irq_changes;
    reg_write(address, value);
    wait_cycles(40);
    delay = irq_changes == changes ? -1 : irq_changed - start;
    check(irq_changes <= changes + 1, $sformatf("irq moved %0d times after one write", irq_changes - changes));
  endtask

  task automatic irq_write(input int address, input logic [15:0] value, input logic level, input string what);
    logic level_before;
    bit enable_alone;
    longint delay;
    logic [15:0] seen;
    level_before = irq;
    enable_alone = address == CTRL && ((value ^ shadow[CTRL]) & (IRQ_EN | IRQ_VOICE)) == IRQ_EN;
    timed_write(address, value, -1, delay);
    if (level === level_before) begin
      check(delay < 0, $sformatf("%s: irq moved %0d cycles after the write started", what, delay));
    end else if (write_delay < 0) begin
      check(delay > 0 && enable_alone, $sformatf("%s: the first write to move irq must change IRQ_EN alone", what));
      write_delay = delay;
      $display("a write started at a falling edge of clk_in moves irq %0d cycles later", write_delay);
    end else begin
      check(delay == write_delay, $sformatf("%s: irq moved %0d cycles after the write started, %0d after an IRQ_EN write",
                                            what, delay, write_delay));
    end
    check(irq === level, $sformatf("%s: irq is %b, expected %b", what, irq, level));
    reg_read(address, seen);
  endtask

  // the voice-qualified interrupt over a silent hop and two voiced ones
  task automatic test_irq_voice();
    logic [15:0] control;
    logic [15:0] seen;
    logic [15:0] status_before;
    logic [31:0] voiced_latency;
    longint floor;
    longint report_cycle;
    longint race_start;
    longint delay;
    int changes;
    int starts_before;

    load_case("voice", "workload");
    check(record_count == 3 && records[RECORD_FIRE] == 0 && records[HOP_WORDS + RECORD_FIRE] == 1
          && records[2 * HOP_WORDS + RECORD_FIRE] == 1, "the voice case must hold a silent hop and then two voiced ones");
    pulse_reset(20);
    first_access();
    control = SMOOTH_RESET | RUN | TDM_EN;
    reg_write(VAD_ENERGY_TH, 16'hFFFF);
    reg_write(CTRL, control | IRQ_EN | IRQ_VOICE);
    wait_capture(0, 1000);

    // hop 0 is silent, so IRQ_VOICE keeps irq low and the host polls for HOP_DONE
    run_hop(0, 0, 0, 1);

    // HOP_DONE set, VOICE_DONE clear
    irq_write(CTRL, control, 1'b0, "IRQ_EN and IRQ_VOICE cleared");
    irq_write(CTRL, control | IRQ_EN, 1'b1, "IRQ_EN set with HOP_DONE set");
    irq_write(CTRL, control | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_VOICE set with VOICE_DONE clear");
    irq_write(CTRL, control | IRQ_EN, 1'b1, "IRQ_VOICE cleared with HOP_DONE set");
    irq_write(CTRL, control | IRQ_VOICE, 1'b0, "IRQ_EN cleared and IRQ_VOICE set in one write");
    irq_write(CTRL, control | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_EN set with IRQ_VOICE set and VOICE_DONE clear");
    irq_write(STATUS, VOICE_DONE, 1'b0, "VOICE_DONE written with 1 while clear");
    irq_write(CTRL, control | IRQ_EN, 1'b1, "IRQ_VOICE cleared with HOP_DONE set");
    irq_write(STATUS, HOP_DONE, 1'b0, "HOP_DONE cleared with IRQ_VOICE clear");

    // both flags clear
    irq_write(CTRL, control | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_VOICE set with both flags clear");
    irq_write(CTRL, control | VAD_FORCE | IRQ_EN, 1'b0, "IRQ_VOICE cleared with both flags clear");

    // hop 1 is voiced and interrupts through HOP_DONE, as in release 1.0
    // RUN is cleared in its search, and the hop is still finished and reported with both flags
    fork
      run_hop(1, 1, 1, 1);
      begin
        wait_until_cycle(capture_start + longint'(HOP_CYCLES) * 2 + 200000);
        reg_write(CTRL, (control & ~RUN) | VAD_FORCE | IRQ_EN);
      end
    join
    report_cycle = irq_cycle;
    voiced_latency = {dumped[HOP_LATENCY_HI], dumped[HOP_LATENCY_LO]};

    // between searches, BUSY clear and the clock-gated units idle, IRQ_VOICE is written and read back after each write
    reg_read(STATUS, seen);
    irq_write(CTRL, control | VAD_FORCE | IRQ_EN | IRQ_VOICE, 1'b1, "IRQ_VOICE set with both flags set");
    irq_write(CTRL, control | VAD_FORCE | IRQ_EN, 1'b1, "IRQ_VOICE cleared with both flags set");
    irq_write(CTRL, control | VAD_FORCE | IRQ_VOICE, 1'b0, "IRQ_EN cleared and IRQ_VOICE set with both flags set");
    irq_write(CTRL, control | VAD_FORCE | IRQ_EN | IRQ_VOICE, 1'b1, "IRQ_EN set with both flags set");
    irq_write(STATUS, VOICE_DONE, 1'b0, "VOICE_DONE cleared with IRQ_VOICE set");
    irq_write(CTRL, control | VAD_FORCE | IRQ_EN, 1'b1, "IRQ_VOICE cleared with HOP_DONE set");
    irq_write(CTRL, control | VAD_FORCE | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_VOICE set with VOICE_DONE clear");

    // hop 2 is voiced like hop 1, so it is reported one hop period after it
    floor = capture_start + longint'(HOP_CYCLES) * 3;
    wait_until_cycle(floor + 1100);
    shadow[STATUS] = HOP_DONE | VAD | BUSY;
    shadow[HOP_COUNT] = 3;
    known[HOP_COUNT] = 1;
    reg_dump(STATUS, 2);

    // the host clears both flags in the cycle in which the report sets them, and the set wins
    changes = irq_changes;
    race_start = report_cycle + HOP_CYCLES - write_delay;
    timed_write(STATUS, HOP_DONE | VOICE_DONE, race_start, delay);
    check(delay == write_delay, $sformatf("the report moved irq %0d cycles after the clear started, which lands after %0d: the cycle was missed",
                                          delay, write_delay));
    wait_cycles(1000);
    check(irq === 1'b1 && irq_changes == changes + 1, "irq fell after the report met a clear of both flags");
    shadow[STATUS] = HOP_DONE | VAD | VOICE_DONE;
    expect_record(2);
    reg_dump(ID, PEAK_HEIGHT + PAIRS);
    check({dumped[HOP_LATENCY_HI], dumped[HOP_LATENCY_LO]} == voiced_latency,
          $sformatf("hop 2 latency %0d, hop 1 latency %0d", {dumped[HOP_LATENCY_HI], dumped[HOP_LATENCY_LO]}, voiced_latency));
    $display("hop 2: clear of both flags started in cycle %0d, irq rose %0d cycles later, STATUS 0x%04h after",
             race_start, delay, dumped[STATUS]);

    // HOP_DONE clear, VOICE_DONE set
    irq_write(STATUS, HOP_DONE, 1'b1, "HOP_DONE cleared with IRQ_VOICE set");
    irq_write(CTRL, control | VAD_FORCE | IRQ_EN, 1'b0, "IRQ_VOICE cleared with HOP_DONE clear");
    irq_write(CTRL, control | VAD_FORCE | IRQ_EN | IRQ_VOICE, 1'b1, "IRQ_VOICE set with VOICE_DONE set");
    expect_tdm_frames((cycle - capture_start) / FRAME_CYCLES - 3);

    // rst_n alone in the middle of a read burst clears IRQ_VOICE and VOICE_DONE, and irq with them
    status_before = shadow[STATUS];
    starts_before = capture_starts;
    fork
      u_spi.frame(1'b1, STATUS, 4, 8 + 8 + 16 * 2 + 5, 1'b0);
      begin
        #(50.0 * 40);
        pulse_reset(300);
      end
    join
    check_word("STATUS read before rst_n", u_spi.rx[0], status_before);
    first_access();
    reg_expect(CTRL, SMOOTH_RESET);
    reg_expect(STATUS, 16'h0);
    check(irq === 1'b0, "irq high after rst_n");
    irq_write(CTRL, SMOOTH_RESET | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_VOICE set after rst_n");
    irq_write(CTRL, SMOOTH_RESET | IRQ_EN, 1'b0, "IRQ_VOICE cleared after rst_n");
    reg_dump(ID, PEAK_HEIGHT + PAIRS);
    wait_capture(starts_before, 1000);
  endtask

  task automatic test_jtag();
    logic [63:0] data_out;
    logic [13:0] status;
    int starts_before;
    int stops_before;

    load_case("workload");
    pulse_reset(20);
    first_access();
    reg_write(VAD_ENERGY_TH, 16'h1234);
    reg_write(VAD_SPREAD_TH, 16'h4321);
    reg_write(PLANE_INDEX, 16'h0A10);
    wait_capture(0, 1000);
    enable_tdm(16'h0050);
    wait_frames(2);

    // identification and bypass
    u_jtag.trst_n = 1'b1;
    #50;
    expect_idcode();
    u_jtag.reset_by_tms();
    expect_idcode();
    load_instruction(IR_BYPASS);
    expect_bypass();
    load_instruction(4'b0010);
    expect_bypass();
    load_instruction(4'b1110);
    expect_bypass();
    load_instruction(IR_IDCODE);
    expect_idcode();

    // memory BIST on all macros
    mbist_run(ALL_MACROS, 69120, 73000);
    plane_zero = 1;
    shadow[STATUS] = FRESH;
    shadow[HOP_COUNT] = 16'h0;
    reg_dump(ID, PEAK_HEIGHT + PAIRS);
    reg_write(STATUS, FRESH);
    reg_expect(STATUS, 16'h0);
    wait_frames(2);

    // MBIST_CTRL captures the values last updated
    mbist_control(1'b0, 13'h0A5A);
    u_jtag.dr_scan(14, {50'b0, 1'b0, ALL_MACROS}, data_out);
    check(data_out[13:0] === 14'h0A5A, $sformatf("MBIST_CTRL captured 0x%04h, expected 0x0a5a", data_out[13:0]));
    u_jtag.dr_scan(14, {50'b0, 1'b0, ALL_MACROS}, data_out);
    check(data_out[13:0] === {1'b0, ALL_MACROS}, $sformatf("MBIST_CTRL captured 0x%04h, expected 0x%04h", data_out[13:0], {1'b0, ALL_MACROS}));

    // one macro alone: the other groups are skipped
    wait_cycles(2000);
    mbist_run(FIRH_ONLY, 1536, 2500);
    reg_expect(STATUS, FRESH);
    reg_write(STATUS, FRESH);

    // RUN falling ends BIST early
    mbist_control(1'b0, ALL_MACROS);
    wait_cycles(2000);
    starts_before = capture_starts;
    mbist_control(1'b1, ALL_MACROS);
    wait_cycles(3000);
    check(pdm_stopped, "PDM clocks running during BIST");
    mbist_control(1'b0, ALL_MACROS);
    expect_early_restart(starts_before);
    load_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status[13] === 1'b0, "MBIST_STATUS.DONE set after BIST ended early");
    reg_expect(STATUS, FRESH);
    reg_write(STATUS, FRESH);
    wait_frames(2);

    // rst_n during BIST ends it, and BIST does not start again although RUN is still 1
    mbist_control(1'b1, ALL_MACROS);
    wait_cycles(3000);
    check(pdm_stopped, "PDM clocks running during BIST");
    starts_before = capture_starts;
    stops_before = pdm_stops;
    pulse_reset(20);
    first_access();
    wait_capture(starts_before, 1000);
    wait_cycles(3000);
    check(pdm_stops == stops_before, "BIST started again after rst_n with RUN still 1");
    load_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status[13] === 1'b0, "MBIST_STATUS.DONE set after BIST ended by rst_n");
    mbist_control(1'b0, ALL_MACROS);
    known[STATUS] = 0;
    reg_write(STATUS, FRESH);
    known[STATUS] = 1;
    reg_dump(ID, PEAK_HEIGHT + PAIRS);
    enable_tdm(16'h0050);
    wait_frames(2);

    // scan mode entered and left through the TAP; the core's state is undefined after test mode, so a reset follows
    load_instruction(IR_SCAN_MODE);
    expect_bypass();
    load_instruction(IR_BYPASS);
    wait_cycles(100);
    starts_before = capture_starts;
    pulse_reset(20);
    first_access();
    reg_expect(CTRL, 16'h0020);
    reg_expect(VAD_ENERGY_TH, 16'h2000);
    wait_capture(starts_before, 1000);
    enable_tdm(16'h0050);
    u_jtag.trst_n = 1'b0;
    wait_frames(2);
  endtask

  task automatic test_reset_jtag();
    logic [63:0] data_out;
    logic [13:0] status;
    int stops_before;
    int starts_before;

    load_case("workload");
    pulse_reset(20);
    first_access();
    reg_write(CTRL, 16'h0041);

    // rst_n alone, the TAP held in reset and TCK idle, scan inputs toggling
    fork
      begin
        for (int step = 0; step < 1500; step++) begin
          #37;
          scan_in = $urandom;
          scan_en = $urandom;
        end
        scan_en = 1'b0;
        scan_in = 6'b0;
      end
      begin
        pulse_reset(20);
        first_access();
        reg_dump(ID, PEAK_HEIGHT + PAIRS);
        stops_before = pdm_stops;
        wait_capture(0, 1000);
        reg_write(CTRL, 16'h0041);
        reg_expect(CTRL, 16'h0041);
      end
    join
    wait_cycles(3000);
    check(pdm_stops == stops_before, "PDM clocks stopped after rst_n with the TAP in reset");

    // TAP reset in the middle of a data scan
    tap_start();
    load_instruction(IR_MBIST_CTRL);
    u_jtag.enter_shift(1'b0);
    u_jtag.shift(7, 64'h3FFF, 1'b0, data_out);
    u_jtag.assert_trst(60.0);
    expect_idcode();
    load_instruction(IR_BYPASS);
    expect_bypass();
    wait_cycles(3000);
    check(pdm_stops == stops_before, "BIST started by a cut MBIST_CTRL scan");
    reg_expect(CTRL, 16'h0041);

    // five TCK periods with TMS high in the middle of an instruction scan
    u_jtag.enter_shift(1'b1);
    u_jtag.shift(2, 64'h0, 1'b0, data_out);
    u_jtag.reset_by_tms();
    expect_idcode();

    // TAP reset during BIST: the run level falls and BIST ends early
    starts_before = capture_starts;
    mbist_control(1'b1, ALL_MACROS);
    wait_cycles(2000);
    check(pdm_stopped, "PDM clocks running during BIST");
    u_jtag.assert_trst(60.0);
    expect_idcode();
    expect_early_restart(starts_before);
    reg_expect(STATUS, FRESH);
    load_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    check(status[13] === 1'b0, "MBIST_STATUS.DONE set after BIST ended by the TAP reset");
    reg_write(STATUS, FRESH);
    reg_expect(CTRL, 16'h0041);

    // rst_n leaves the TAP and its instruction alone
    load_instruction(IR_BYPASS);
    starts_before = capture_starts;
    stops_before = pdm_stops;
    pulse_reset(20);
    first_access();
    expect_bypass();
    wait_capture(starts_before, 1000);
    reg_expect(STATUS, 16'h0);
    wait_cycles(3000);
    check(pdm_stops == stops_before, "PDM clocks stopped after rst_n with the TAP running");
    u_jtag.trst_n = 1'b0;
    reg_dump(ID, PEAK_HEIGHT + PAIRS);
  endtask

  task automatic test_reset_core();
    int starts_before;

    load_case("workload");
    pulse_reset(20);
    first_access();
    reg_write(VAD_ENERGY_TH, 16'h0F0F);
    wait_capture(0, 1000);
    enable_tdm(SMOOTH_RESET);
    wait_frames(2);

    // rst_n in the middle of a burst, with TDM running; the words after the release are ignored
    // the release falls between the last bit of word 1 and the first of word 2, so a port that took the rest
    // of the frame for a new one would read word 2 as a write of 0xABCD to VAD_ENERGY_TH
    for (int i = 0; i < 8; i++)
      u_spi.tx[i] = 16'h5A5A;
    u_spi.tx[2] = 16'h06AB;
    u_spi.tx[3] = 16'hCD07;
    starts_before = capture_starts;
    fork
      u_spi.write_words(7'h01, 8);
      begin
        #(50.0 * 38 + 40.0);
        pulse_reset(6);
        u_spi.miso_unchecked = 1;
      end
    join
    u_spi.miso_unchecked = 0;
    reg_dump(ID, PEAK_HEIGHT + PAIRS);
    wait_capture(starts_before, 1000);
    reg_expect(STATUS, 16'h0);

    // an access in the first cycle the interface allows after the release
    starts_before = capture_starts;
    pulse_reset(3);
    first_access();
    reg_write(CTRL, SMOOTH_RESET | TDM_EN);
    reg_expect(CTRL, SMOOTH_RESET | TDM_EN);
    wait_capture(starts_before, 1000);
    wait_frames(3);
    reg_dump(ID, PEAK_HEIGHT + PAIRS);
  endtask

  task automatic test_reset_spi();
    logic [15:0] seen;

    load_case("workload");
    pulse_reset(20);
    first_access();
    wait_cycles(600);
    reg_dump(ID, PEAK_HEIGHT + PAIRS);

    // spi_cs_n high in the middle of a word: that word is lost, the one before it is kept
    u_spi.tx[0] = 16'h1111;
    u_spi.tx[1] = 16'h2222;
    u_spi.gap = 55.0;
    u_spi.frame(1'b0, VAD_ENERGY_TH, 2, 8 + 16 + 9, 1'b0);
    shadow[VAD_ENERGY_TH] = 16'h1111;
    reg_write(VAD_SPREAD_TH, 16'h3333);
    u_spi.gap = 100.0;
    reg_dump(ID, 16);

    // in the command byte
    u_spi.gap = 55.0;
    u_spi.frame(1'b0, VAD_ENERGY_TH, 1, 5, 1'b0);
    reg_read(VAD_ENERGY_TH, seen);

    // in read data, after one whole word
    u_spi.frame(1'b1, VAD_ENERGY_TH, 2, 16 + 16 + 7, 1'b0);
    check_word("VAD_ENERGY_TH before the cut", u_spi.rx[0], 16'h1111);
    reg_read(VAD_SPREAD_TH, seen);

    // in the turnaround byte
    u_spi.frame(1'b1, ID, 1, 12, 1'b0);
    reg_read(ID, seen);

    // a PLANE_DATA word advances the lag once its first bit is shifted out, even if cut short,
    // and not when it is only fetched ahead or the frame ends in the turnaround byte
    reg_write(PLANE_INDEX, 16'h0310);
    u_spi.frame(1'b1, PLANE_DATA, 1, 16 + 3, 1'b0);
    after_read(PLANE_DATA);
    u_spi.frame(1'b1, PLANE_DATA, 1, 12, 1'b0);
    reg_dump(ID, PLANE_INDEX + 1);
    reg_dump(PLANE_DATA, 2);
    reg_read(PLANE_INDEX, seen);

    // one bit short of a word, then at the rising edge of its last bit
    u_spi.tx[0] = 16'h4444;
    u_spi.frame(1'b0, VAD_ENERGY_TH, 1, 8 + 15, 1'b0);
    reg_read(VAD_ENERGY_TH, seen);
    reg_write(VAD_ENERGY_TH, 16'h5555, 1);
    reg_read(VAD_ENERGY_TH, seen);
    u_spi.gap = 100.0;

    reg_dump(ID, 128);
  endtask

  task automatic test_spi();
    logic [15:0] seen;
    logic [15:0] values [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};

    load_case("workload");
    pulse_reset(20);
    first_access();
    wait_cycles(600);

    // reset values, and a read burst across the top of the map
    reg_dump(ID, 128);
    reg_dump(7'h70, 32);

    // writes and read-backs
    foreach (values[i]) begin
      reg_write(CTRL, values[i]);
      reg_read(CTRL, seen);
      reg_write(VAD_ENERGY_TH, values[i]);
      reg_read(VAD_ENERGY_TH, seen);
      reg_write(VAD_SPREAD_TH, ~values[i]);
      reg_read(VAD_SPREAD_TH, seen);
      reg_write(PLANE_INDEX, values[i] & 16'h1FFF);
      reg_read(PLANE_INDEX, seen);
    end
    reg_write(CTRL, SMOOTH_RESET);

    // PLANE_DATA reads advance the lag and wrap within the pair
    reg_write(PLANE_INDEX, 16'h0AFF);
    reg_read(PLANE_DATA, seen);
    reg_read(PLANE_INDEX, seen);
    reg_write(PLANE_INDEX, 16'h1F05);
    reg_read(PLANE_INDEX, seen);
    reg_read(PLANE_DATA, seen);
    reg_read(PLANE_INDEX, seen);

    // read-only and unmapped addresses ignore writes, and STATUS bits are only cleared
    for (int i = 0; i < 256; i++)
      u_spi.tx[i] = 16'hFFFF;
    reg_write(ID, 16'hFFFF);
    reg_write(STATUS, 16'hFFFF);
    reg_write_burst(HOP_COUNT, 3);
    reg_write_burst(VAD_ENERGY, 4);
    reg_write(PLANE_DATA, 16'hFFFF);
    reg_write_burst(7'h0E, 2);
    reg_write_burst(PEAK_LAG, 7'h7F - PEAK_LAG + 1);
    reg_dump(ID, 128);

    // odd and even bursts, each followed by a check of every register
    u_spi.tx[0] = 16'h0123;
    u_spi.tx[1] = 16'h4567;
    u_spi.tx[2] = 16'h89AB;
    reg_write_burst(HOP_LATENCY_HI, 3);
    reg_dump(ID, 128);
    u_spi.tx[0] = 16'hCDEF;
    u_spi.tx[1] = 16'h0F1E;
    u_spi.tx[2] = 16'h2D3C;
    u_spi.tx[3] = 16'h4B5A;
    reg_write_burst(VAD_ENERGY_TH, 4);
    reg_dump(ID, 128);
    u_spi.tx[0] = 16'h6978;
    u_spi.tx[1] = 16'h1B27;
    reg_write_burst(7'h0B, 2);
    reg_dump(ID, 128);

    // address wrap from 127 to 0
    u_spi.tx[0] = 16'h1234;
    u_spi.tx[1] = 16'h5678;
    u_spi.tx[2] = 16'h9ABC;
    u_spi.tx[3] = 16'h0041;
    reg_write_burst(7'h7E, 4);
    reg_dump(ID, 128);

    // chip select half an SCK period after the last rising edge
    reg_write(VAD_SPREAD_TH, 16'h3C5A, 1);
    reg_read(VAD_SPREAD_TH, seen);
    reg_read(ID, seen);
    reg_write(CTRL, 16'h0022, 1);
    reg_read(CTRL, seen);
    reg_read(ID, seen);
    reg_dump(ID, 128);
    u_spi.tx[0] = 16'h7777;
    u_spi.tx[1] = 16'h8888;
    u_spi.tx[2] = 16'h9999;
    reg_write_burst(HOP_LATENCY_HI, 3, 1);
    reg_dump(ID, 128);
    u_spi.tx[0] = 16'hAAAA;
    u_spi.tx[1] = 16'h0BBB;
    reg_write_burst(VAD_SPREAD_TH, 2, 1);
    reg_dump(ID, 128);
  endtask

  // sequence
  // each test runs in a process of its own, which keeps every process small to compile
  string test_name = "workload";
  int hops = 0;
  longint watchdog_cycles = 0;
  bit started = 0;
  bit finished = 0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_hops("workload", hops > 0 ? hops : 2, SMOOTH_RESET | RUN | VAD_FORCE | TDM_EN | IRQ_EN | IRQ_VOICE);
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "tone") begin
      test_hops("tone", hops > 0 ? hops : 2, SMOOTH_RESET | RUN | VAD_FORCE | TDM_EN | IRQ_EN);
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "silence") begin
      test_silence(hops > 0 ? hops : 1);
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "loud") begin
      test_loud();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "bist_mid_search") begin
      test_bist_mid_search();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "irq_voice") begin
      test_irq_voice();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "jtag") begin
      test_jtag();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_jtag") begin
      test_reset_jtag();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_spi") begin
      test_reset_spi();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "spi") begin
      test_spi();
      finished = 1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("hops=%d", hops));
    clock_gates = $test$plusargs("clock_gates");
    case (test_name)
      "workload": watchdog_cycles = 3 * HOP_CYCLES + 700000;
      "tone": watchdog_cycles = 3 * HOP_CYCLES + 700000;
      "silence": watchdog_cycles = 2 * HOP_CYCLES + 300000;
      "loud": watchdog_cycles = 4 * HOP_CYCLES + 300000;
      "bist_mid_search": watchdog_cycles = 2 * HOP_CYCLES + 1100000;
      "irq_voice": watchdog_cycles = 4 * HOP_CYCLES + 300000;
      "jtag", "reset_jtag", "reset_core", "reset_spi", "spi": watchdog_cycles = 600000;
      default: begin
        fail({"unknown test ", test_name});
        finished = 1;
      end
    endcase
    if (hops > 0)
      watchdog_cycles += longint'(hops) * HOP_CYCLES;
    $display("test %s, clk_in period %0.3f ns", test_name, period_ns);
    started = 1;

    while (!finished)
      #1000;
    if (clock_gates || gates_found != 0)
      for (int unit = 0; unit < GATES; unit++)
        check(gates_found[unit], $sformatf("no monitor bound to the %s clock gate", gate_name(unit)));
    if (failures == 0 && passes > 20) begin
      $display("%0d checks passed", passes);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures, %0d checks passed", failures, passes);
    end
    $finish;
  end

  // a bound monitor turns the windows on even without +clock_gates
  initial begin
    wait (started);
    @(posedge clk_in);
    if (clock_gates || gates_found != 0)
      forever begin
        follow_windows();
        @(posedge clk_in);
      end
  end

  // watchdog
  initial begin
    wait (watchdog_cycles > 0);
    #(watchdog_cycles * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $finish;
  end

endmodule
