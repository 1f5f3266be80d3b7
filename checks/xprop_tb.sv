`timescale 1ns / 1ps

module xprop_tb;

  localparam real CLOCK_PERIOD = 8.138;
  localparam int SYNC_CYCLES = 2;
  localparam int QUIET_CYCLES = 20;
  localparam int RUN_CYCLES = 8000;
  localparam logic [15:0] CTRL_RUN_TDM_IRQ = 16'h002d;
  localparam int SHOWN_MISSES = 10;

  `include "chip_ports.svh"

  typedef enum int {IRQ, SPI_MISO, TDM_BCLK, TDM_FSYNC, TDM_SDATA, PDM_CLK0, PDM_CLK1, JTAG_TDO, SCAN_OUT, OUTPUTS} output_t;

  string output_names [OUTPUTS] = '{"irq", "spi_miso", "tdm_bclk", "tdm_fsync", "tdm_sdata", "pdm_clk0", "pdm_clk1",
                                    "jtag_tdo", "scan_out"};
  logic  checking = 1'b0;
  logic  running = 1'b1;
  int    edges = 0;
  int    wrong [OUTPUTS];
  int    known [OUTPUTS];
  int    toggles [OUTPUTS];
  logic  last [OUTPUTS];
  int    misses = 0;
  int    reset_cycles = 20;

  // one output at one edge
  // spi_miso must be driven while spi_cs_n is low and released while it is high, and jtag_tdo may be
  // released, so an unknown enable shows as x on either pad
  function automatic void sample(output_t index, logic value, logic release_allowed, logic release_needed);
    if (value === 1'bx || (value === 1'bz && !release_allowed) || (value !== 1'bz && release_needed)) begin
      if (misses < SHOWN_MISSES) begin
        $display("xprop: %s is %b at edge %0d (%0.3f ns)", output_names[index], value, edges, $realtime);
      end
      misses++;
      wrong[index]++;
      return;
    end
    if (value !== 1'bz) begin
      known[index]++;
      if (last[index] !== 1'bx && value !== last[index]) begin
        toggles[index]++;
      end
      last[index] = value;
    end
  endfunction

  // clock, with every listed output taken at each edge just before it
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      wrong[index] = 0;
      known[index] = 0;
      toggles[index] = 0;
      last[index] = 1'bx;
    end
    while (running) begin
      #(CLOCK_PERIOD / 2);
      if (checking) begin
        sample(IRQ, irq, 1'b0, 1'b0);
        sample(SPI_MISO, spi_miso, spi_cs_n !== 1'b0, spi_cs_n === 1'b1);
        sample(TDM_BCLK, tdm_bclk, 1'b0, 1'b0);
        sample(TDM_FSYNC, tdm_fsync, 1'b0, 1'b0);
        sample(TDM_SDATA, tdm_sdata, 1'b0, 1'b0);
        sample(PDM_CLK0, pdm_clk0, 1'b0, 1'b0);
        sample(PDM_CLK1, pdm_clk1, 1'b0, 1'b0);
        sample(JTAG_TDO, jtag_tdo, 1'b1, 1'b0);
        for (int chain = 0; chain < 6; chain++) begin
          sample(SCAN_OUT, scan_out[chain], 1'b0, 1'b0);
        end
        edges++;
      end
      clk_in = ~clk_in;
    end
  end

  // microphones
  always @(pdm_clk0 or pdm_clk1) begin
    #20.0;
    pdm_data = 4'($urandom);
  end

  initial begin
    logic [15:0] chip_id;
    logic [3:0] captured;
    logic [31:0] idcode;
    logic [15:0] control;

    // both resets, then the synchronizer
    // a run with no reset at all must fail, and shows that an unknown output is seen
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = reset_cycles == 0;
    jtag_trst_n = reset_cycles == 0;
    repeat (reset_cycles) @(posedge clk_in);
    #1.0;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (SYNC_CYCLES) @(posedge clk_in);
    #1.0;
    checking = 1'b1;

    // traffic on every port, once the core has seen spi_cs_n high for 50 ns
    repeat (QUIET_CYCLES) @(posedge clk_in);
    #1.0;
    spi_write(7'h01, CTRL_RUN_TDM_IRQ);
    spi_read(7'h01, control);
    spi_read(7'h00, chip_id);
    tap_reset();
    shift_instruction(4'b0001, captured);
    shift_data(32, 32'h0, idcode);
    $display("xprop: SPI read ID 0x%h and CTRL 0x%h, JTAG instruction capture %b and IDCODE 0x%h",
             chip_id, control, captured, idcode);
    if (chip_id !== 16'h551c || control !== CTRL_RUN_TDM_IRQ || captured !== 4'b0001 || idcode !== 32'h0551c001) begin
      $display("xprop: port traffic returned wrong values");
      misses++;
    end

    wait (edges >= 2 * RUN_CYCLES);
    running = 1'b0;
    checking = 1'b0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xprop: %s: %0d known, %0d wrong, %0d toggles", output_names[index], known[index], wrong[index],
               toggles[index]);
    end

    // outputs that never moved would make the run prove little
    foreach (toggles[index]) begin
      if (toggles[index] == 0 && index inside {SPI_MISO, TDM_BCLK, TDM_SDATA, PDM_CLK0, PDM_CLK1, JTAG_TDO}) begin
        $display("xprop: %s never toggled", output_names[index]);
        misses++;
      end
    end
    $display("xprop: %0d clk_in cycles checked at both edges from %0d cycles after a reset of %0d cycles", RUN_CYCLES,
             SYNC_CYCLES, reset_cycles);
    if (misses != 0) begin
      $display("xprop: FAIL %0d misses", misses);
      $fatal(1);
    end
    $display("xprop: PASS");
    $finish;
  end

endmodule
