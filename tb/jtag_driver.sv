`timescale 1ns/1ps

module jtag_driver (
  input  wire  tdo,
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  output logic tdo_pull
);

  import ssl_tb_pkg::*;

  localparam realtime HALF = 25.0;
  localparam realtime INPUT_DELAY = 5.0;

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  bit enable_unchecked = 1;

  // the board's pull-down holds trst_n low from power-up; a falling edge just after time zero lets the
  // simulator see that level as a reset
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    tdo_pull = 1'b0;
    #1;
    trst_n = 1'b0;
  end

  function automatic tap_state_t next_state(tap_state_t from, logic select);
    case (from)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // one TCK period from falling edge to falling edge; returns TDO as the tester samples it,
  // just ahead of the falling edge that ends the period, one period after its launch
  task automatic cycle(input logic select, input logic data, output logic sampled);
    logic with_low;
    logic with_high;
    logic at_rise;
    bit shifting;

    #INPUT_DELAY;
    tms = select;
    tdi = data;

    // tdo is driven exactly in Shift-IR and Shift-DR
    shifting = state == SHIFT_DR || state == SHIFT_IR;
    tdo_pull = 1'b0;
    #1 with_low = tdo;
    tdo_pull = 1'b1;
    #1 with_high = tdo;
    if (!enable_unchecked) begin
      if (shifting)
        check(with_low === with_high, $sformatf("jtag_tdo is not driven in state %s", state.name()));
      else
        check(with_low === 1'b0 && with_high === 1'b1, $sformatf("jtag_tdo is driven in state %s", state.name()));
    end

    #(HALF - INPUT_DELAY - 2.0) tck = 1'b1;
    if (trst_n === 1'b1)
      state = next_state(state, select);
    at_rise = tdo;
    #HALF;
    sampled = tdo;
    if (shifting)
      check(sampled === at_rise && sampled === with_low, "jtag_tdo changed while TCK was high or low, not at its falling edge");
    tck = 1'b0;
    enable_unchecked = 0;
  endtask

  // sequences of TCK periods run in one process, which keeps the clocking code in one place
  bit pending = 0;
  int length = 0;
  logic [127:0] select_bits = '0;
  logic [127:0] data_bits = '0;
  logic [127:0] sampled_bits = '0;

  task automatic run(input int periods);
    length = periods;
    pending = 1;
    wait (pending == 0);
  endtask

  initial forever begin
    logic sampled;
    wait (pending);
    for (int i = 0; i < length; i++) begin
      cycle(select_bits[i], data_bits[i], sampled);
      sampled_bits[i] = sampled;
    end
    pending = 0;
  end

  task automatic reset_by_tms();
    select_bits = 128'b011111;
    data_bits = '0;
    run(6);
    check(state == RUN_TEST_IDLE, "tap model did not reach Run-Test/Idle");
  endtask

  task automatic assert_trst(input realtime duration);
    trst_n = 1'b0;
    state = TEST_LOGIC_RESET;
    #duration;
    trst_n = 1'b1;
    enable_unchecked = 1;
  endtask

  // from Run-Test/Idle or Test-Logic-Reset to Shift-DR or Shift-IR
  task automatic enter_shift(input bit instruction);
    int periods;
    periods = 0;
    select_bits = '0;
    data_bits = '0;
    if (state == TEST_LOGIC_RESET)
      periods++;
    select_bits[periods] = 1'b1;
    periods++;
    if (instruction) begin
      select_bits[periods] = 1'b1;
      periods++;
    end
    periods += 2;
    run(periods);
  endtask

  // shifts count bits, leaving the shift state on the last when leave is set
  task automatic shift(input int count, input logic [63:0] data_in, input bit leave, output logic [63:0] data_out);
    select_bits = '0;
    data_bits = '0;
    data_bits[63:0] = data_in;
    select_bits[count - 1] = leave;
    run(count);
    data_out = '0;
    for (int i = 0; i < count; i++)
      data_out[i] = sampled_bits[i];
  endtask

  // from Exit1 through Update to Run-Test/Idle
  task automatic finish_scan();
    select_bits = 128'b01;
    data_bits = '0;
    run(2);
  endtask

  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data_out;
    enter_shift(1'b1);
    shift(4, {60'b0, instruction}, 1'b1, data_out);
    finish_scan();
    captured = data_out[3:0];
  endtask

  task automatic dr_scan(input int count, input logic [63:0] data_in, output logic [63:0] data_out);
    enter_shift(1'b0);
    shift(count, data_in, 1'b1, data_out);
    finish_scan();
  endtask

endmodule
