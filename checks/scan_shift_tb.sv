`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 40.0;
  localparam logic [3:0] SCAN_MODE = 4'b0100;
  localparam int FLUSH_CYCLES = 1400;
  localparam int RANDOM_CYCLES = 2800;
  localparam int SHOWN_MISSES = 5;

  `include "chip_ports.svh"

  logic [CHAIN_COUNT-1:0] driven [];
  logic [CHAIN_COUNT-1:0] observed [];
  int   total_cycles;
  int   longest_delay;
  int   drop_edge;

  // test mode falls at a chosen shift edge, as a synchronized copy of it on a chain would
  initial begin
    if ($value$plusargs("drop_test_mode_at=%d", drop_edge)) begin
      $display("scan_shift: test mode forced low at shift edge %0d", drop_edge);
      repeat (drop_edge) @(posedge clk_in);
      #1.0;
      force dut.\u_core.u_tap.scan_mode_q$_DFFE_NN0P_ .IQ = 1'b0;
    end
  end

  initial begin
    logic [3:0] captured;
    int compared [CHAIN_COUNT];
    int missed [CHAIN_COUNT];
    int ones [CHAIN_COUNT];
    int misses;

    longest_delay = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest_delay = CHAIN_DELAY[chain] > longest_delay ? CHAIN_DELAY[chain] : longest_delay;
    end
    total_cycles = FLUSH_CYCLES + RANDOM_CYCLES + longest_delay;

    // test mode through the tap
    tap_reset();
    shift_instruction(SCAN_MODE, captured);
    if (captured != 4'b0001) begin
      $display("scan_shift: FAIL instruction register captured %b, 0001 expected", captured);
      $fatal(1);
    end
    $display("scan_shift: SCAN_MODE loaded, instruction register captured %b", captured);

    // shift
    // scan_in changes 10 ns after a rising edge and scan_out is taken 1 ns before one, so sample m holds
    // the bit driven in cycle m - delay
    driven = new[total_cycles];
    observed = new[total_cycles + 1];
    scan_en = 1'b1;
    #(SHIFT_PERIOD);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      clk_in = 1'b1;
      #10.0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle < FLUSH_CYCLES) begin
          driven[cycle][chain] = cycle[0];
        end else if (cycle < FLUSH_CYCLES + RANDOM_CYCLES) begin
          driven[cycle][chain] = 1'($urandom);
        end else begin
          driven[cycle][chain] = 1'b0;
        end
      end
      scan_in = driven[cycle];
      #(SHIFT_PERIOD / 2 - 10.0);
      clk_in = 1'b0;
      #(SHIFT_PERIOD / 2 - 1.0);
      observed[cycle + 1] = scan_out;
      #1.0;
    end

    // compare
    misses = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compared[chain] = 0;
      missed[chain] = 0;
      ones[chain] = 0;
      for (int sample = CHAIN_DELAY[chain]; sample <= total_cycles; sample++) begin
        compared[chain]++;
        ones[chain] += driven[sample - CHAIN_DELAY[chain]][chain];
        if (observed[sample][chain] !== driven[sample - CHAIN_DELAY[chain]][chain]) begin
          if (missed[chain] < SHOWN_MISSES) begin
            $display("scan_shift: chain %0d sample %0d shows %b, bit %0d was %b", chain, sample,
                     observed[sample][chain], sample - CHAIN_DELAY[chain], driven[sample - CHAIN_DELAY[chain]][chain]);
          end
          missed[chain]++;
        end
      end

      // a pattern of one value would pass a stuck chain
      if (ones[chain] == 0 || ones[chain] == compared[chain]) begin
        $display("scan_shift: chain %0d was driven with one value only", chain);
        missed[chain]++;
      end
      misses += missed[chain];
      $display("scan_shift: chain %0d: %0d flops, %0d on the falling edge, delay %0d cycles, %0d bits compared (%0d ones), %0d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_FALLING[chain], CHAIN_DELAY[chain], compared[chain], ones[chain], missed[chain]);
    end
    $display("scan_shift: %0d cycles at %.0f ns, %0d of 0101 flush and %0d random a chain", total_cycles, SHIFT_PERIOD,
             FLUSH_CYCLES, RANDOM_CYCLES);
    if (misses != 0) begin
      $display("scan_shift: FAIL %0d bits wrong", misses);
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
