`timescale 1ns/1ps

module tdm_receiver (
  input  wire tdm_bclk,
  input  wire tdm_fsync,
  input  wire tdm_sdata
);

  import ssl_tb_pkg::*;

  logic [15:0] samples [0:8*MAX_SAMPLES-1];
  int sample_count = 0;

  // frames compared against the model, and the first frame seen after output resumed
  int frames_compared = 0;
  longint resumed_frame_cycle = -1;

  logic previous_bclk = 1'b0;
  logic previous_fsync = 1'b0;
  logic previous_sdata = 1'b0;
  int high_run = 0;
  int low_run = 0;
  bit locked = 0;
  int bit_index = 0;
  longint frame_index = 0;
  logic [255:0] frame_bits = '0;
  int pending_change = -1;

  task automatic load(input string path, input int count);
    sample_count = count;
    $readmemh(path, samples, 0, 8 * count - 1);
  endtask

  function automatic void compare_frame(longint frame_number, logic [255:0] received);
    logic [31:0] expected;
    logic [31:0] slot;
    longint sample;
    sample = frame_number - 2;
    if (sample >= sample_count)
      return;
    for (int microphone = 0; microphone < 8; microphone++) begin
      expected = sample < 0 ? 32'h0 : {samples[8 * sample + microphone], 16'h0};
      slot = received[255 - 32 * microphone -: 32];
      if (slot !== expected)
        fail($sformatf("TDM frame %0d slot %0d carried 0x%08h, expected 0x%08h (sample %0d)",
                       frame_number, microphone, slot, expected, sample));
    end
    frames_compared++;
  endfunction

  // outputs settle after each clk_in rising edge, so they are read at the falling edge
  // the PDM monitor calls this in its own process once it has updated capture_start and
  // the stop flag, because a separate process on the same edge may run before it
  function automatic void sample(longint cycle, longint capture_start, bit quiet, bit watching);
    longint capture_cycle;
    capture_cycle = cycle - capture_start;

    if (watching) begin
      if (quiet && !(tdm_bclk === 1'b0 && tdm_fsync === 1'b0 && tdm_sdata === 1'b0))
        fail("TDM outputs are not low while TDM is off");

      // fsync and sdata change only where bclk falls, unless the output stops there
      if (pending_change >= 0) begin
        if (tdm_bclk === 1'b1 && previous_bclk === 1'b0) begin
          fail("tdm_fsync or tdm_sdata changed away from a falling edge of tdm_bclk");
          pending_change = -1;
        end else begin
          pending_change = pending_change > 0 ? pending_change - 1 : -1;
        end
      end
      if ((tdm_fsync !== previous_fsync || tdm_sdata !== previous_sdata) && !(previous_bclk === 1'b1 && tdm_bclk === 1'b0))
        pending_change = 6;

      if (tdm_bclk === 1'b1 && previous_bclk === 1'b0) begin
        if (capture_cycle % 10 != 0)
          fail($sformatf("tdm_bclk rose at capture cycle %0d, not a multiple of 10", capture_cycle));
        if (low_run != 5) begin
          check(capture_cycle % FRAME_CYCLES == 0,
                $sformatf("tdm_bclk resumed at capture cycle %0d, not at the start of a frame", capture_cycle));
          resumed_frame_cycle = cycle;
          locked = 0;
        end
        low_run = 0;
        high_run = 1;

        // the host samples at the rising edge, so take the values from before it
        if (previous_fsync === 1'b1) begin
          if (locked && bit_index != 256)
            fail($sformatf("tdm_fsync high in bit %0d of a frame", bit_index));
          if ((capture_cycle - 10) % FRAME_CYCLES != 0)
            fail($sformatf("frame start sampled at capture cycle %0d, not 10 cycles after a frame start", capture_cycle));
          locked = 1;
          bit_index = 0;
          frame_index = (capture_cycle - 10) / FRAME_CYCLES;
        end else if (locked && bit_index == 256) begin
          fail("tdm_fsync low in bit 0 of a frame");
          locked = 0;
        end
        if (locked) begin
          frame_bits[255 - bit_index] = previous_sdata;
          bit_index++;
          if (bit_index == 256)
            compare_frame(frame_index, frame_bits);
        end else begin
          if (previous_sdata !== 1'b0)
            fail("tdm_sdata high before the first frame start");
        end
      end else if (tdm_bclk === 1'b0 && previous_bclk === 1'b1) begin
        if (high_run != 5 && !(tdm_fsync === 1'b0 && tdm_sdata === 1'b0 && high_run < 5))
          fail($sformatf("tdm_bclk high for %0d cycles", high_run));
        high_run = 0;
        low_run = 1;
      end else if (tdm_bclk === 1'b1) begin
        high_run++;
        if (high_run > 5)
          fail("tdm_bclk high for more than 5 cycles");
      end else begin
        low_run++;
        if (low_run > 5)
          locked = 0;
      end
    end

    previous_bclk = tdm_bclk;
    previous_fsync = tdm_fsync;
    previous_sdata = tdm_sdata;
  endfunction

endmodule
