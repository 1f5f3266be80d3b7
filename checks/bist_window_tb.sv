`timescale 1ns / 1ps

module bist_window_tb;

  localparam real CLOCK_PERIOD = 8.138;
  localparam int RESET_CYCLES = 20;
  localparam int MACROS = 13;
  localparam int GROUPS = 7;
  localparam int POLL_CYCLES = 2000;
  localparam int BIST_LIMIT_CYCLES = 140000;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  `include "chip_ports.svh"

  string macro_names [MACROS] = '{"SH0", "SH1", "SH2", "SH3", "FFT0", "FFT1", "FIRH", "PH0", "PH1", "PL0", "PL1", "PL2", "PL3"};
  int    macro_group [MACROS] = '{0, 0, 1, 1, 5, 5, 6, 2, 2, 3, 3, 4, 4};
  logic  [MACROS-1:0] bist_enable;
  logic  [MACROS-1:0] bist_mode;
  logic  [MACROS-1:0] bist_write;
  logic  [MACROS-1:0] enable;

  // macro pins
  assign bist_enable[0] = dut.\u_core.u_sh0.u_macro .A_BIST_MEN;
  assign bist_enable[1] = dut.\u_core.u_sh1.u_macro .A_BIST_MEN;
  assign bist_enable[2] = dut.\u_core.u_sh2.u_macro .A_BIST_MEN;
  assign bist_enable[3] = dut.\u_core.u_sh3.u_macro .A_BIST_MEN;
  assign bist_enable[4] = dut.\u_core.u_fft0.u_macro .A_BIST_MEN;
  assign bist_enable[5] = dut.\u_core.u_fft1.u_macro .A_BIST_MEN;
  assign bist_enable[6] = dut.\u_core.u_firh.u_macro .A_BIST_MEN;
  assign bist_enable[7] = dut.\u_core.u_ph0.u_macro .A_BIST_MEN;
  assign bist_enable[8] = dut.\u_core.u_ph1.u_macro .A_BIST_MEN;
  assign bist_enable[9] = dut.\u_core.u_pl0.u_macro .A_BIST_MEN;
  assign bist_enable[10] = dut.\u_core.u_pl1.u_macro .A_BIST_MEN;
  assign bist_enable[11] = dut.\u_core.u_pl2.u_macro .A_BIST_MEN;
  assign bist_enable[12] = dut.\u_core.u_pl3.u_macro .A_BIST_MEN;
  assign bist_mode[0] = dut.\u_core.u_sh0.u_macro .A_BIST_EN;
  assign bist_mode[1] = dut.\u_core.u_sh1.u_macro .A_BIST_EN;
  assign bist_mode[2] = dut.\u_core.u_sh2.u_macro .A_BIST_EN;
  assign bist_mode[3] = dut.\u_core.u_sh3.u_macro .A_BIST_EN;
  assign bist_mode[4] = dut.\u_core.u_fft0.u_macro .A_BIST_EN;
  assign bist_mode[5] = dut.\u_core.u_fft1.u_macro .A_BIST_EN;
  assign bist_mode[6] = dut.\u_core.u_firh.u_macro .A_BIST_EN;
  assign bist_mode[7] = dut.\u_core.u_ph0.u_macro .A_BIST_EN;
  assign bist_mode[8] = dut.\u_core.u_ph1.u_macro .A_BIST_EN;
  assign bist_mode[9] = dut.\u_core.u_pl0.u_macro .A_BIST_EN;
  assign bist_mode[10] = dut.\u_core.u_pl1.u_macro .A_BIST_EN;
  assign bist_mode[11] = dut.\u_core.u_pl2.u_macro .A_BIST_EN;
  assign bist_mode[12] = dut.\u_core.u_pl3.u_macro .A_BIST_EN;
  assign bist_write[0] = dut.\u_core.u_sh0.u_macro .A_BIST_WEN;
  assign bist_write[1] = dut.\u_core.u_sh1.u_macro .A_BIST_WEN;
  assign bist_write[2] = dut.\u_core.u_sh2.u_macro .A_BIST_WEN;
  assign bist_write[3] = dut.\u_core.u_sh3.u_macro .A_BIST_WEN;
  assign bist_write[4] = dut.\u_core.u_fft0.u_macro .A_BIST_WEN;
  assign bist_write[5] = dut.\u_core.u_fft1.u_macro .A_BIST_WEN;
  assign bist_write[6] = dut.\u_core.u_firh.u_macro .A_BIST_WEN;
  assign bist_write[7] = dut.\u_core.u_ph0.u_macro .A_BIST_WEN;
  assign bist_write[8] = dut.\u_core.u_ph1.u_macro .A_BIST_WEN;
  assign bist_write[9] = dut.\u_core.u_pl0.u_macro .A_BIST_WEN;
  assign bist_write[10] = dut.\u_core.u_pl1.u_macro .A_BIST_WEN;
  assign bist_write[11] = dut.\u_core.u_pl2.u_macro .A_BIST_WEN;
  assign bist_write[12] = dut.\u_core.u_pl3.u_macro .A_BIST_WEN;
  assign enable[0] = dut.\u_core.u_sh0.u_macro .A_MEN;
  assign enable[1] = dut.\u_core.u_sh1.u_macro .A_MEN;
  assign enable[2] = dut.\u_core.u_sh2.u_macro .A_MEN;
  assign enable[3] = dut.\u_core.u_sh3.u_macro .A_MEN;
  assign enable[4] = dut.\u_core.u_fft0.u_macro .A_MEN;
  assign enable[5] = dut.\u_core.u_fft1.u_macro .A_MEN;
  assign enable[6] = dut.\u_core.u_firh.u_macro .A_MEN;
  assign enable[7] = dut.\u_core.u_ph0.u_macro .A_MEN;
  assign enable[8] = dut.\u_core.u_ph1.u_macro .A_MEN;
  assign enable[9] = dut.\u_core.u_pl0.u_macro .A_MEN;
  assign enable[10] = dut.\u_core.u_pl1.u_macro .A_MEN;
  assign enable[11] = dut.\u_core.u_pl2.u_macro .A_MEN;
  assign enable[12] = dut.\u_core.u_pl3.u_macro .A_MEN;

  int     window_group = 2;
  longint window_offset = 0;
  // the macros' bist pins are judged only once memory bist has been asked for, since they start at random
  bit     bist_requested = 1'b0;
  longint window_cycles = 0;
  string  activity_file = "activity.saif";

  // clock, with the macro pins taken just before each rising edge
  longint cycle = 0;
  longint bist_first = -1;
  longint group_first [GROUPS];
  longint group_last [GROUPS];
  int     group_cycles [GROUPS];
  logic   running = 1'b1;

  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] = -1;
      group_last[group] = -1;
      group_cycles[group] = 0;
    end
    while (running) begin
      #(CLOCK_PERIOD / 2);
      clk_in = 1'b0;
      #(CLOCK_PERIOD / 2);
      watch();
      clk_in = 1'b1;
      cycle++;
    end
  end

  // a group counts as active in a cycle when any of its macros takes a bist access
  function automatic void watch();
    logic [GROUPS-1:0] active = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (bist_enable[macro] === 1'b1) begin
        active[macro_group[macro]] = 1'b1;
      end
    end
    if (!bist_requested) begin
      return;
    end
    if (active != '0 && bist_first < 0) begin
      bist_first = cycle;
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (active[group]) begin
        group_first[group] = group_first[group] < 0 ? cycle : group_first[group];
        group_last[group] = cycle;
        group_cycles[group]++;
      end
    end
  endfunction

  function automatic string group_names(input int group);
    string names = "";
    for (int macro = 0; macro < MACROS; macro++) begin
      if (macro_group[macro] == group) begin
        names = names == "" ? macro_names[macro] : {names, " and ", macro_names[macro]};
      end
    end
    return names;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_in);
    #1.0;
  endtask

  // reset, then memory bist on every macro through the tap, polled as a tester would
  logic [31:0] status = '0;

  initial begin
    logic [3:0] captured;
    logic [31:0] data_out;
    longint start_cycle;

    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    wait_cycles(1000);
    tap_reset();
    shift_instruction(MBIST_CTRL, captured);
    start_cycle = cycle;
    bist_requested = 1'b1;
    shift_data(14, {18'd0, 1'b1, 13'h1fff}, data_out);
    shift_instruction(MBIST_STATUS, captured);
    while (!status[13] && cycle - start_cycle < BIST_LIMIT_CYCLES) begin
      wait_cycles(POLL_CYCLES);
      shift_data(14, 32'h0, status);
    end
  end

  // window
  longint window_start;
  longint window_end;
  longint group_missing = 0;
  longint others_active = 0;
  longint functional_accesses = 0;
  longint pdm_high = 0;
  longint writes = 0;
  longint reads = 0;
  int     misses = 0;

  initial begin
    logic [MACROS-1:0] group_mask;
    void'($value$plusargs("window_group=%d", window_group));
    void'($value$plusargs("window_offset=%d", window_offset));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("activity=%s", activity_file));
    if (window_group < 0 || window_group >= GROUPS) begin
      $fatal(1, "bist_window: no group %0d", window_group);
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      group_mask[macro] = macro_group[macro] == window_group;
    end

    // without a window, the groups' cycles from the start of memory bist
    if (window_cycles == 0) begin
      wait (status[13] === 1'b1 || cycle > BIST_LIMIT_CYCLES);
      running = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        $display("bist_window: group %0d (%s) active from bist cycle %0d to %0d, %0d cycles", group, group_names(group),
                 group_first[group] - bist_first, group_last[group] - bist_first, group_cycles[group]);
      end
      $display("bist_window: MBIST_STATUS 0x%0h", status[13:0]);
      $finish;
    end else begin
      run_window(group_mask);
    end
  end

  task automatic run_window(input logic [MACROS-1:0] group_mask);
    wait (bist_first >= 0);
    window_start = bist_first + window_offset;
    window_end = window_start + window_cycles;
    while (cycle < window_start) begin
      @(negedge clk_in);
    end

    // activity from here to the end of the window alone
    $dumpfile(activity_file);
    $dumpvars(0, dut);
    while (cycle < window_end) begin
      @(negedge clk_in);
      if ((bist_enable & bist_mode & group_mask) !== group_mask) begin
        group_missing++;
      end
      if ((bist_enable & ~group_mask) !== '0) begin
        others_active++;
      end
      if (enable !== '0) begin
        functional_accesses++;
      end
      if (pdm_clk0 !== 1'b0 || pdm_clk1 !== 1'b0) begin
        pdm_high++;
      end
      writes += (bist_enable & bist_write & group_mask) == group_mask;
      reads += (bist_enable & ~bist_write & group_mask) == group_mask;
    end

    $display("bist_window: window %0d cycles from bist cycle %0d to %0d, group %0d (%s)", window_cycles,
             window_start - bist_first, window_end - bist_first, window_group, group_names(window_group));
    $display("bist_window: group %0d first active at bist cycle %0d", window_group,
             group_first[window_group] < 0 ? -1 : group_first[window_group] - bist_first);
    $display("bist_window: cycles without an access to every macro of the group %0d, with another group active %0d, with a functional access %0d, with a pdm clock high %0d",
             group_missing, others_active, functional_accesses, pdm_high);
    $display("bist_window: %0d writes and %0d reads in both macros", writes, reads);
    $display("bist_window: activity of the window in %s", activity_file);
    if (group_missing != 0) begin
      $display("bist_window: FAIL group %0d is not running over the whole window", window_group);
      misses++;
    end
    if (others_active != 0 || functional_accesses != 0) begin
      $display("bist_window: FAIL another access falls in the window");
      misses++;
    end
    if (pdm_high != 0) begin
      $display("bist_window: FAIL capture runs during memory bist");
      misses++;
    end
    if (writes == 0 || reads == 0 || writes + reads != window_cycles) begin
      $display("bist_window: FAIL the window is not one march of writes and reads, one a cycle");
      misses++;
    end
    if (misses == 0) begin
      $display("bist_window: PASS");
    end
    $finish;
  endtask

endmodule
