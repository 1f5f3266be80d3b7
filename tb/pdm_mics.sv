`timescale 1ns/1ps

module pdm_mics #(
  parameter int FIRST_PAD = 0
) (
  input  wire        pdm_clk,
  output logic [1:0] pdm_data
);

  import ssl_tb_pkg::*;

  // a pause this long restarts the frame count, as after reset or memory BIST
  localparam realtime RESTART_GAP = 2000.0;
  localparam realtime INVALID_FROM = 10.0;
  localparam realtime VALID_FROM = 85.0;

  logic [7:0] frames [0:MAX_FRAMES-1];
  int frame_count = 1;
  int frame = 0;
  int starts = 0;
  realtime last_edge = -1.0e9;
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

  // microphone B launches frame n after the rising edge of period n
  // the pad carries the inverted bit until the data is due, so a wrong sampling phase corrupts the samples
  always @(posedge pdm_clk) begin
    if ($realtime - last_edge > RESTART_GAP) begin
      frame = 0;
      starts++;
    end else begin
      frame++;
    end
    last_edge = $realtime;
    bits = frames[frame % frame_count];
    #INVALID_FROM pdm_data = ~microphones(bits, 1'b1);
    #(VALID_FROM - INVALID_FROM) pdm_data = microphones(bits, 1'b1);
  end

  // microphone A launches frame n after the falling edge of period n
  always @(negedge pdm_clk) begin
    last_edge = $realtime;
    #INVALID_FROM pdm_data = ~microphones(bits, 1'b0);
    #(VALID_FROM - INVALID_FROM) pdm_data = microphones(bits, 1'b0);
  end

endmodule
