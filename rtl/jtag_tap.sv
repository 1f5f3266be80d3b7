module jtag_tap (
  input  wire         jtag_tck,
  input  wire         jtag_trst_n,
  input  wire         jtag_tms,
  input  wire         jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,
  output logic        scan_mode_q,
  output wire         mbist_run,
  output wire  [12:0] mbist_select,
  input  wire         mbist_done,
  input  wire  [12:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h0551c001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic        bypass_q;
  logic [13:0] mbist_ctrl_q;
  logic        done_sync;
  logic        dr_selected;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction shift
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  // data registers
  sync_bit u_done_sync (
    .clk(jtag_tck),
    .rst_n(jtag_trst_n),
    .d(mbist_done),
    .q(done_sync)
  );

  assign dr_selected = ir == IR_IDCODE || ir == IR_MBIST_CTRL || ir == IR_MBIST_STATUS;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_shift <= '0;
      bypass_q <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      bypass_q <= 1'b0;
      case (ir)
        IR_IDCODE: dr_shift <= IDCODE;
        IR_MBIST_CTRL: dr_shift <= {18'd0, mbist_ctrl_q};
        IR_MBIST_STATUS: dr_shift <= {18'd0, done_sync, done_sync ? mbist_fail : 13'd0};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      bypass_q <= jtag_tdi;
      if (ir == IR_IDCODE) begin
        dr_shift <= {jtag_tdi, dr_shift[31:1]};
      end else begin
        dr_shift[13:0] <= {jtag_tdi, dr_shift[13:1]};
      end
    end
  end

  // update registers and tdo change on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir <= IR_IDCODE;
      scan_mode_q <= 1'b0;
      mbist_ctrl_q <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
      scan_mode_q <= 1'b0;
      mbist_ctrl_q <= '0;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
      scan_mode_q <= ir_shift == IR_SCAN_MODE;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      mbist_ctrl_q <= dr_shift[13:0];
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
      jtag_tdo_en <= 1'b0;
    end else begin
      jtag_tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        jtag_tdo <= ir_shift[0];
      end else if (dr_selected) begin
        jtag_tdo <= dr_shift[0];
      end else begin
        jtag_tdo <= bypass_q;
      end
    end
  end

  assign mbist_run = mbist_ctrl_q[13];
  assign mbist_select = mbist_ctrl_q[12:0];

endmodule
