`timescale 1ns/1ps

module pdm_mics #(
  parameter int FIRST_PAD = 0
) (
  output logic [1:0] pdm_data
);

  import ssl_tb_pkg::*;

  // a pause this long restarts the frame count, as after reset or memory BIST
  localparam int RESTART_CYCLES = 250;

  logic [7:0] frames [0:MAX_FRAMES-1];
  int frame_count = 1;
  int frame = 0;
  logic previous_clock = 1'b0;
  bit rising = 0;
  int since_edge = 1000;
  int idle = 1000000;
  logic [7:0] bits = '0;

  initial pdm_data = 2'b00;

  task automatic load(input string path, input int count);
    frame_count = count;
    $readmemh(path, frames, 0, count - 1);
  endtask

  function automatic logic [1:0] microphones(logic [7:0] frame_bits, bit second);
    logic [1:0] pads;
    for (int pad = 0; pad < 2; pad++)
      pads[pad] = frame_bits[2 * (FIRST_PAD + pad) + (second ? 1 : 0)];
    return pads;
  endfunction

  // called at every falling edge of clk_in, the nth of them lying n - 1/2 periods after the launching edge
  // microphone B launches frame n after the rising edge of period n, microphone A after its falling edge
  // the pad carries the inverted bit from invalid_at to valid_at, so a wrong sampling phase corrupts the samples
  function automatic void step(logic clock, int invalid_at, int valid_at);
    if ((clock === 1'b1 || clock === 1'b0) && clock !== previous_clock) begin
      if (clock === 1'b1) begin
        if (idle > RESTART_CYCLES)
          frame = 0;
        else
          frame++;
        bits = frames[frame % frame_count];
      end
      rising = clock;
      since_edge = 1;
      idle = 1;
    end else begin
      since_edge++;
      idle++;
    end
    if (since_edge == invalid_at)
      pdm_data = ~microphones(bits, rising);
    if (since_edge == valid_at)
      pdm_data = microphones(bits, rising);
    previous_clock = clock;
  endfunction

endmodule
