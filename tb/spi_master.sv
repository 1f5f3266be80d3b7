`timescale 1ns/1ps

module spi_master (
  input  wire  rst_n,
  input  wire  miso,
  output logic sck,
  output logic cs_n,
  output logic mosi,
  output logic miso_pull
);

  import ssl_tb_pkg::*;

  localparam realtime HALF = 25.0;
  localparam realtime MOSI_DELAY = 5.0;

  logic [15:0] tx [0:255];
  logic [15:0] rx [0:255];
  realtime select_high_since = 0.0;
  realtime gap = 100.0;
  bit in_frame = 0;
  bit miso_unchecked = 0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    miso_pull = 1'b0;
  end

  // miso is undriven while spi_cs_n is high
  // a weak keeper on the net flips between checks, so only an undriven pad follows it
  initial forever begin
    #2000;
    if (!in_frame && cs_n === 1'b1 && $realtime - select_high_since > 2.0) begin
      miso_pull = ~miso_pull;
      #1;
      if (cs_n === 1'b1)
        check(miso === miso_pull, "spi_miso is driven while spi_cs_n is high");
    end
  end

  // one bit, from half a period before its rising edge to its falling edge
  task automatic clock_bit(input logic out_bit, input bit low_expected, output logic in_bit);
    #MOSI_DELAY mosi = out_bit;
    #(HALF - MOSI_DELAY) sck = 1'b1;
    in_bit = miso;
    if (!miso_unchecked) begin
      if (rst_n !== 1'b1)
        check(in_bit === miso_pull, "spi_miso is driven while rst_n holds the core in reset");
      else if (low_expected)
        check(in_bit === 1'b0, "spi_miso is not low outside read data");
    end
    #HALF sck = 1'b0;
  endtask

  // a frame of one command byte and words; cut_bits > 0 raises spi_cs_n after that many bits
  // early_end raises spi_cs_n together with the last falling edge of SCK
  // frames run in one process, which keeps the clocking code in one place
  bit pending = 0;
  bit request_read = 0;
  logic [6:0] request_address = '0;
  int request_words = 0;
  int request_cut = 0;
  bit request_early = 0;

  task automatic frame(input bit read, input logic [6:0] address, input int words, input int cut_bits, input bit early_end);
    request_read = read;
    request_address = address;
    request_words = words;
    request_cut = cut_bits;
    request_early = early_end;
    pending = 1;
    wait (pending == 0);
  endtask

  initial forever begin
    int total;
    int position;
    logic [7:0] command;
    logic out_bit;
    bit low_expected;
    logic in_bit;
    logic [15:0] word_in;

    wait (pending);
    command = {request_read, request_address};
    total = 8 + (request_read ? 8 : 0) + 16 * request_words;
    if (request_cut > 0 && request_cut < total)
      total = request_cut;
    in_frame = 1;
    miso_pull = 1'b1;
    cs_n = 1'b0;

    for (int sent = 0; sent < total; sent++) begin
      position = sent - (request_read ? 16 : 8);
      if (sent < 8) begin
        out_bit = command[7 - sent];
        low_expected = 1;
      end else if (position < 0) begin
        out_bit = 1'b0;
        low_expected = 1;
      end else begin
        out_bit = tx[(position / 16) % 256][15 - position % 16];
        low_expected = !request_read;
      end
      clock_bit(out_bit, low_expected, in_bit);
      if (position >= 0) begin
        word_in[15 - position % 16] = in_bit;
        if (position % 16 == 15) begin
          rx[(position / 16) % 256] = word_in;
        end
      end
    end

    if (!request_early)
      #HALF;
    cs_n = 1'b1;
    select_high_since = $realtime;

    // and undriven right after chip select rises
    #20;
    miso_pull = 1'b0;
    #1;
    in_bit = miso;
    miso_pull = 1'b1;
    #1;
    check(in_bit === 1'b0 && miso === 1'b1, "spi_miso still driven 20 ns after spi_cs_n rose");
    in_frame = 0;
    #(gap - 22.0);
    pending = 0;
  end

  task automatic write_words(input logic [6:0] address, input int words, input bit early_end = 0);
    frame(1'b0, address, words, 0, early_end);
  endtask

  task automatic read_words(input logic [6:0] address, input int words);
    frame(1'b1, address, words, 0, 1'b0);
  endtask

endmodule
