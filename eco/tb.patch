--- a/tb/ssl_tb_pkg.sv
+++ b/tb/ssl_tb_pkg.sv
@@ -47,11 +47,13 @@
   localparam logic [15:0] TDM_EN = 16'h0004;
   localparam logic [15:0] IRQ_EN = 16'h0008;
   localparam logic [15:0] SMOOTH_RESET = 16'h0020;
+  localparam logic [15:0] IRQ_VOICE = 16'h0080;
 
   localparam logic [15:0] HOP_DONE = 16'h0001;
   localparam logic [15:0] VAD = 16'h0002;
   localparam logic [15:0] FRESH = 16'h0004;
   localparam logic [15:0] BUSY = 16'h0008;
+  localparam logic [15:0] VOICE_DONE = 16'h0010;
 
   function automatic string register_name(int address);
     case (address)
@@ -90,8 +92,8 @@
   // value a register holds after a host write, from its old value
   function automatic logic [15:0] written_value(int address, logic [15:0] old_value, logic [15:0] data);
     case (address)
-      CTRL: return data & 16'h007F;
-      STATUS: return old_value & ~(data & (HOP_DONE | FRESH));
+      CTRL: return data & 16'h00FF;
+      STATUS: return old_value & ~(data & (HOP_DONE | FRESH | VOICE_DONE));
       VAD_ENERGY_TH: return data;
       VAD_SPREAD_TH: return data;
       PLANE_INDEX: return data;
--- a/tb/ssl_tb.sv
+++ b/tb/ssl_tb.sv
@@ -107,6 +107,8 @@
 
   int irq_count = 0;
   longint irq_cycle = 0;
+  int irq_changes = 0;
+  longint irq_changed = 0;
   logic irq_previous = 1'b0;
 
   // clock gate windows, followed when +clock_gates says that the gate monitor is bound
@@ -215,6 +217,10 @@
         irq_count++;
         irq_cycle = cycle;
       end
+      if ((irq === 1'b1 && irq_previous === 1'b0) || (irq === 1'b0 && irq_previous === 1'b1)) begin
+        irq_changes++;
+        irq_changed = cycle;
+      end
       if (!scan_mode && scan_out !== 6'b0)
         fail($sformatf("scan_out is %b outside scan mode", scan_out));
     end
@@ -243,11 +249,23 @@
     return lines;
   endfunction
 
-  task automatic load_case(input string name);
+  // the case files lie beside the bench's own sources, so a patched copy of both is read as a whole
+  function automatic string case_path(input string file);
+    string source;
+    string own;
+    source = `__FILE__;
+    own = "tb/ssl_tb.sv";
+    return {source.substr(0, source.len() - own.len() - 1), "tests/cases/", file};
+  endfunction
+
+  // a case without stimulus files of its own replays those of another
+  task automatic load_case(input string name, input string stimulus = "");
     string path;
     int lines;
 
-    path = {"tests/cases/pdm_", name, ".hex"};
+    if (stimulus == "")
+      stimulus = name;
+    path = case_path({"pdm_", stimulus, ".hex"});
     lines = count_lines(path);
     check(lines > 0, {"cannot read ", path});
     if (lines == 0)
@@ -257,7 +275,7 @@
       u_mics_clk1.load(path, lines > MAX_FRAMES ? MAX_FRAMES : lines);
     end
 
-    path = {"tests/cases/samples_", name, ".hex"};
+    path = case_path({"samples_", stimulus, ".hex"});
     lines = count_lines(path);
     check(lines > 0 && lines % 8 == 0, {"cannot read ", path, " as 8 words a sample"});
     if (lines == 0 || lines % 8 != 0)
@@ -265,7 +283,7 @@
     if (lines > 0)
       u_tdm.load(path, lines / 8 > MAX_SAMPLES ? MAX_SAMPLES : lines / 8);
 
-    path = {"tests/cases/hops_", name, ".hex"};
+    path = case_path({"hops_", name, ".hex"});
     lines = count_lines(path);
     check(lines > 0 && lines % HOP_WORDS == 0, {"cannot read ", path, " as hop records"});
     if (lines == 0 || lines % HOP_WORDS != 0)
@@ -649,9 +667,26 @@
   // hops
   longint worst_latency = -1;
 
+  // the results of a hop record, HOP_LATENCY left to the caller
+  function automatic void expect_record(input int record);
+    known[HOP_LATENCY_LO] = 0;
+    known[HOP_LATENCY_HI] = 0;
+    shadow[VAD_ENERGY] = records[record * HOP_WORDS + RECORD_ENERGY];
+    shadow[VAD_SPREAD] = records[record * HOP_WORDS + RECORD_SPREAD];
+    for (int pair = 0; pair < PAIRS; pair++) begin
+      shadow[PEAK_LAG + pair] = records[record * HOP_WORDS + RECORD_LAG + pair];
+      shadow[PEAK_HEIGHT + pair] = records[record * HOP_WORDS + RECORD_HEIGHT + pair];
+      for (int entry = 0; entry < 8; entry++)
+        plane_edges[pair][entry] = records[record * HOP_WORDS + RECORD_PLANE + 8 * pair + entry];
+    end
+    if (records[record * HOP_WORDS + RECORD_FIRE][0])
+      plane_zero = 0;
+    plane_stable = 1;
+  endfunction
+
   // a hop ends when sample 256 h + 255 is written; its last PDM bit is taken in capture cycle 655,360 (h + 1) - 1,
   // and the decimator's pipeline adds less than 1,000 cycles, so the end lies in [floor, floor + 1,000)
-  task automatic run_hop(input int hop, input int record, input bit by_irq);
+  task automatic run_hop(input int hop, input int record, input bit by_irq, input bit keep_flags = 0);
     longint floor;
     longint deadline;
     longint reported;
@@ -666,7 +701,9 @@
 
     floor = capture_start + longint'(HOP_CYCLES) * (hop + 1);
     fire = records[record * HOP_WORDS + RECORD_FIRE][0];
-    status_before = shadow[STATUS] & (VAD | FRESH);
+    status_before = shadow[STATUS] & (VAD | FRESH | VOICE_DONE);
+    check(!by_irq || fire || (shadow[CTRL] & IRQ_VOICE) == 0,
+          $sformatf("hop %0d is silent and raises no interrupt with CTRL.IRQ_VOICE set, so it must be polled for", hop));
     fire_hop = hop;
     fire_expected = fire;
 
@@ -716,30 +753,23 @@
     check(irq_count == irqs_before + (by_irq ? 1 : 0), "interrupts for one hop");
 
     // with IRQ_EN clear, irq follows HOP_DONE only once IRQ_EN is written
+    // with IRQ_VOICE set, a silent hop raises no interrupt at all
     if (!by_irq) begin
-      check(irq === 1'b0, "irq high while CTRL.IRQ_EN is 0");
+      check(irq === 1'b0, (shadow[CTRL] & IRQ_EN) ? "irq high for a silent hop with CTRL.IRQ_VOICE set"
+                                                  : "irq high while CTRL.IRQ_EN is 0");
       reg_write(CTRL, shadow[CTRL] | IRQ_EN);
       wait_cycles(10);
-      check(irq === 1'b1, "irq low with HOP_DONE and IRQ_EN set");
+      if ((shadow[CTRL] & IRQ_VOICE) != 0 && !fire)
+        check(irq === 1'b0, "irq high with CTRL.IRQ_VOICE set and VOICE_DONE clear");
+      else
+        check(irq === 1'b1, "irq low with HOP_DONE and IRQ_EN set");
     end
     check(reported >= floor, $sformatf("hop %0d reported %0d cycles before its last PDM bit", hop, floor - reported));
 
     // results
-    shadow[STATUS] = HOP_DONE | (fire ? VAD : 16'h0) | (status_before & FRESH);
+    shadow[STATUS] = HOP_DONE | (fire ? VAD | VOICE_DONE : 16'h0) | (status_before & (FRESH | VOICE_DONE));
     known[STATUS] = 1;
-    known[HOP_LATENCY_LO] = 0;
-    known[HOP_LATENCY_HI] = 0;
-    shadow[VAD_ENERGY] = records[record * HOP_WORDS + RECORD_ENERGY];
-    shadow[VAD_SPREAD] = records[record * HOP_WORDS + RECORD_SPREAD];
-    for (int pair = 0; pair < PAIRS; pair++) begin
-      shadow[PEAK_LAG + pair] = records[record * HOP_WORDS + RECORD_LAG + pair];
-      shadow[PEAK_HEIGHT + pair] = records[record * HOP_WORDS + RECORD_HEIGHT + pair];
-      for (int entry = 0; entry < 8; entry++)
-        plane_edges[pair][entry] = records[record * HOP_WORDS + RECORD_PLANE + 8 * pair + entry];
-    end
-    if (fire)
-      plane_zero = 0;
-    plane_stable = 1;
+    expect_record(record);
     reg_dump(ID, PEAK_HEIGHT + PAIRS);
 
     // latency against the bench's own count
@@ -775,11 +805,13 @@
     end
     reg_expect(PLANE_INDEX, {3'b000, pair_field[4:0], 8'd4});
 
-    // clear HOP_DONE
-    reg_write(STATUS, HOP_DONE);
-    wait_cycles(10);
-    check(irq === 1'b0, "irq still high after HOP_DONE was cleared");
-    reg_read(STATUS, seen);
+    // clear the flag that irq follows; with IRQ_VOICE clear, VOICE_DONE is left set as a host of release 1.0 leaves it
+    if (!keep_flags) begin
+      reg_write(STATUS, (shadow[CTRL] & IRQ_VOICE) ? HOP_DONE | VOICE_DONE : HOP_DONE);
+      wait_cycles(10);
+      check(irq === 1'b0, "irq still high after HOP_DONE was cleared");
+      reg_read(STATUS, seen);
+    end
   endtask
 
   task automatic print_latency();
@@ -933,6 +965,163 @@
     print_latency();
   endtask
 
+  // writes timed against irq
+  // a write started at a falling edge of clk_in is taken a fixed number of cycles later, which the first write of
+  // IRQ_EN that moves irq measures; delay counts the cycles from the start to the irq change
+  longint write_delay = -1;
+
+  task automatic timed_write(input int address, input logic [15:0] value, input longint start, output longint delay);
+    int changes;
+    if (start > cycle + 4)
+      wait_until_cycle(start - 4);
+    @(negedge clk_in);
+    while (cycle < start)
+      @(negedge clk_in);
+    check(start < 0 || cycle == start, $sformatf("write due in cycle %0d started in cycle %0d", start, cycle));
+    start = cycle;
+    changes = irq_changes;
+    reg_write(address, value);
+    wait_cycles(40);
+    delay = irq_changes == changes ? -1 : irq_changed - start;
+    check(irq_changes <= changes + 1, $sformatf("irq moved %0d times after one write", irq_changes - changes));
+  endtask
+
+  task automatic irq_write(input int address, input logic [15:0] value, input logic level, input string what);
+    logic level_before;
+    bit enable_alone;
+    longint delay;
+    logic [15:0] seen;
+    level_before = irq;
+    enable_alone = address == CTRL && ((value ^ shadow[CTRL]) & (IRQ_EN | IRQ_VOICE)) == IRQ_EN;
+    timed_write(address, value, -1, delay);
+    if (level === level_before) begin
+      check(delay < 0, $sformatf("%s: irq moved %0d cycles after the write started", what, delay));
+    end else if (write_delay < 0) begin
+      check(delay > 0 && enable_alone, $sformatf("%s: the first write to move irq must change IRQ_EN alone", what));
+      write_delay = delay;
+      $display("a write started at a falling edge of clk_in moves irq %0d cycles later", write_delay);
+    end else begin
+      check(delay == write_delay, $sformatf("%s: irq moved %0d cycles after the write started, %0d after an IRQ_EN write",
+                                            what, delay, write_delay));
+    end
+    check(irq === level, $sformatf("%s: irq is %b, expected %b", what, irq, level));
+    reg_read(address, seen);
+  endtask
+
+  // the voice-qualified interrupt over a silent hop and two voiced ones
+  task automatic test_irq_voice();
+    logic [15:0] control;
+    logic [15:0] seen;
+    logic [15:0] status_before;
+    logic [31:0] voiced_latency;
+    longint floor;
+    longint report_cycle;
+    longint race_start;
+    longint delay;
+    int changes;
+    int starts_before;
+
+    load_case("voice", "workload");
+    check(record_count == 3 && records[RECORD_FIRE] == 0 && records[HOP_WORDS + RECORD_FIRE] == 1
+          && records[2 * HOP_WORDS + RECORD_FIRE] == 1, "the voice case must hold a silent hop and then two voiced ones");
+    pulse_reset(20);
+    first_access();
+    control = SMOOTH_RESET | RUN | TDM_EN;
+    reg_write(VAD_ENERGY_TH, 16'hFFFF);
+    reg_write(CTRL, control | IRQ_EN | IRQ_VOICE);
+    wait_capture(0, 1000);
+
+    // hop 0 is silent, so IRQ_VOICE keeps irq low and the host polls for HOP_DONE
+    run_hop(0, 0, 0, 1);
+
+    // HOP_DONE set, VOICE_DONE clear
+    irq_write(CTRL, control, 1'b0, "IRQ_EN and IRQ_VOICE cleared");
+    irq_write(CTRL, control | IRQ_EN, 1'b1, "IRQ_EN set with HOP_DONE set");
+    irq_write(CTRL, control | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_VOICE set with VOICE_DONE clear");
+    irq_write(CTRL, control | IRQ_EN, 1'b1, "IRQ_VOICE cleared with HOP_DONE set");
+    irq_write(CTRL, control | IRQ_VOICE, 1'b0, "IRQ_EN cleared and IRQ_VOICE set in one write");
+    irq_write(CTRL, control | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_EN set with IRQ_VOICE set and VOICE_DONE clear");
+    irq_write(STATUS, VOICE_DONE, 1'b0, "VOICE_DONE written with 1 while clear");
+    irq_write(CTRL, control | IRQ_EN, 1'b1, "IRQ_VOICE cleared with HOP_DONE set");
+    irq_write(STATUS, HOP_DONE, 1'b0, "HOP_DONE cleared with IRQ_VOICE clear");
+
+    // both flags clear
+    irq_write(CTRL, control | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_VOICE set with both flags clear");
+    irq_write(CTRL, control | VAD_FORCE | IRQ_EN, 1'b0, "IRQ_VOICE cleared with both flags clear");
+
+    // hop 1 is voiced and interrupts through HOP_DONE, as in release 1.0
+    // RUN is cleared in its search, and the hop is still finished and reported with both flags
+    fork
+      run_hop(1, 1, 1, 1);
+      begin
+        wait_until_cycle(capture_start + longint'(HOP_CYCLES) * 2 + 200000);
+        reg_write(CTRL, (control & ~RUN) | VAD_FORCE | IRQ_EN);
+      end
+    join
+    report_cycle = irq_cycle;
+    voiced_latency = {dumped[HOP_LATENCY_HI], dumped[HOP_LATENCY_LO]};
+
+    // between searches, BUSY clear and the clock-gated units idle, IRQ_VOICE is written and read back after each write
+    reg_read(STATUS, seen);
+    irq_write(CTRL, control | VAD_FORCE | IRQ_EN | IRQ_VOICE, 1'b1, "IRQ_VOICE set with both flags set");
+    irq_write(CTRL, control | VAD_FORCE | IRQ_EN, 1'b1, "IRQ_VOICE cleared with both flags set");
+    irq_write(CTRL, control | VAD_FORCE | IRQ_VOICE, 1'b0, "IRQ_EN cleared and IRQ_VOICE set with both flags set");
+    irq_write(CTRL, control | VAD_FORCE | IRQ_EN | IRQ_VOICE, 1'b1, "IRQ_EN set with both flags set");
+    irq_write(STATUS, VOICE_DONE, 1'b0, "VOICE_DONE cleared with IRQ_VOICE set");
+    irq_write(CTRL, control | VAD_FORCE | IRQ_EN, 1'b1, "IRQ_VOICE cleared with HOP_DONE set");
+    irq_write(CTRL, control | VAD_FORCE | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_VOICE set with VOICE_DONE clear");
+
+    // hop 2 is voiced like hop 1, so it is reported one hop period after it
+    floor = capture_start + longint'(HOP_CYCLES) * 3;
+    wait_until_cycle(floor + 1100);
+    shadow[STATUS] = HOP_DONE | VAD | BUSY;
+    shadow[HOP_COUNT] = 3;
+    known[HOP_COUNT] = 1;
+    reg_dump(STATUS, 2);
+
+    // the host clears both flags in the cycle in which the report sets them, and the set wins
+    changes = irq_changes;
+    race_start = report_cycle + HOP_CYCLES - write_delay;
+    timed_write(STATUS, HOP_DONE | VOICE_DONE, race_start, delay);
+    check(delay == write_delay, $sformatf("the report moved irq %0d cycles after the clear started, which lands after %0d: the cycle was missed",
+                                          delay, write_delay));
+    wait_cycles(1000);
+    check(irq === 1'b1 && irq_changes == changes + 1, "irq fell after the report met a clear of both flags");
+    shadow[STATUS] = HOP_DONE | VAD | VOICE_DONE;
+    expect_record(2);
+    reg_dump(ID, PEAK_HEIGHT + PAIRS);
+    check({dumped[HOP_LATENCY_HI], dumped[HOP_LATENCY_LO]} == voiced_latency,
+          $sformatf("hop 2 latency %0d, hop 1 latency %0d", {dumped[HOP_LATENCY_HI], dumped[HOP_LATENCY_LO]}, voiced_latency));
+    $display("hop 2: clear of both flags started in cycle %0d, irq rose %0d cycles later, STATUS 0x%04h after",
+             race_start, delay, dumped[STATUS]);
+
+    // HOP_DONE clear, VOICE_DONE set
+    irq_write(STATUS, HOP_DONE, 1'b1, "HOP_DONE cleared with IRQ_VOICE set");
+    irq_write(CTRL, control | VAD_FORCE | IRQ_EN, 1'b0, "IRQ_VOICE cleared with HOP_DONE clear");
+    irq_write(CTRL, control | VAD_FORCE | IRQ_EN | IRQ_VOICE, 1'b1, "IRQ_VOICE set with VOICE_DONE set");
+    expect_tdm_frames((cycle - capture_start) / FRAME_CYCLES - 3);
+
+    // rst_n alone in the middle of a read burst clears IRQ_VOICE and VOICE_DONE, and irq with them
+    status_before = shadow[STATUS];
+    starts_before = capture_starts;
+    fork
+      u_spi.frame(1'b1, STATUS, 4, 8 + 8 + 16 * 2 + 5, 1'b0);
+      begin
+        #(50.0 * 40);
+        pulse_reset(300);
+      end
+    join
+    check_word("STATUS read before rst_n", u_spi.rx[0], status_before);
+    first_access();
+    reg_expect(CTRL, SMOOTH_RESET);
+    reg_expect(STATUS, 16'h0);
+    check(irq === 1'b0, "irq high after rst_n");
+    irq_write(CTRL, SMOOTH_RESET | IRQ_EN | IRQ_VOICE, 1'b0, "IRQ_VOICE set after rst_n");
+    irq_write(CTRL, SMOOTH_RESET | IRQ_EN, 1'b0, "IRQ_VOICE cleared after rst_n");
+    reg_dump(ID, PEAK_HEIGHT + PAIRS);
+    wait_capture(starts_before, 1000);
+  endtask
+
   task automatic test_jtag();
     logic [63:0] data_out;
     logic [13:0] status;
@@ -1324,7 +1513,7 @@
   initial begin
     wait (started);
     if (test_name == "workload") begin
-      test_hops("workload", hops > 0 ? hops : 2, SMOOTH_RESET | RUN | VAD_FORCE | TDM_EN | IRQ_EN);
+      test_hops("workload", hops > 0 ? hops : 2, SMOOTH_RESET | RUN | VAD_FORCE | TDM_EN | IRQ_EN | IRQ_VOICE);
       finished = 1;
     end
   end
@@ -1363,6 +1552,14 @@
 
   initial begin
     wait (started);
+    if (test_name == "irq_voice") begin
+      test_irq_voice();
+      finished = 1;
+    end
+  end
+
+  initial begin
+    wait (started);
     if (test_name == "jtag") begin
       test_jtag();
       finished = 1;
@@ -1411,6 +1608,7 @@
       "silence": watchdog_cycles = 2 * HOP_CYCLES + 300000;
       "loud": watchdog_cycles = 4 * HOP_CYCLES + 300000;
       "bist_mid_search": watchdog_cycles = 2 * HOP_CYCLES + 1100000;
+      "irq_voice": watchdog_cycles = 4 * HOP_CYCLES + 300000;
       "jtag", "reset_jtag", "reset_core", "reset_spi", "spi": watchdog_cycles = 600000;
       default: begin
         fail({"unknown test ", test_name});
