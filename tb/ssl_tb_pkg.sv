`timescale 1ns/1ps

package ssl_tb_pkg;

  // verdict
  int failures = 0;
  int passes = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, reason);
  endfunction

  function automatic void check(bit condition, string reason);
    if (condition)
      passes++;
    else
      fail(reason);
  endfunction

  function automatic void check_word(string what, logic [15:0] seen, logic [15:0] expected);
    check(seen === expected, $sformatf("%s read 0x%04h, expected 0x%04h", what, seen, expected));
  endfunction

  // register map
  localparam int ID = 'h00;
  localparam int CTRL = 'h01;
  localparam int STATUS = 'h02;
  localparam int HOP_COUNT = 'h03;
  localparam int HOP_LATENCY_LO = 'h04;
  localparam int HOP_LATENCY_HI = 'h05;
  localparam int VAD_ENERGY_TH = 'h06;
  localparam int VAD_SPREAD_TH = 'h07;
  localparam int VAD_ENERGY = 'h08;
  localparam int VAD_SPREAD = 'h09;
  localparam int PLANE_INDEX = 'h0C;
  localparam int PLANE_DATA = 'h0D;
  localparam int PEAK_LAG = 'h10;
  localparam int PEAK_HEIGHT = 'h30;
  localparam int PAIRS = 28;

  localparam logic [15:0] CHIP_ID = 16'h551C;

  localparam logic [15:0] RUN = 16'h0001;
  localparam logic [15:0] VAD_FORCE = 16'h0002;
  localparam logic [15:0] TDM_EN = 16'h0004;
  localparam logic [15:0] IRQ_EN = 16'h0008;
  localparam logic [15:0] SMOOTH_RESET = 16'h0020;
  localparam logic [15:0] IRQ_VOICE = 16'h0080;

  localparam logic [15:0] HOP_DONE = 16'h0001;
  localparam logic [15:0] VAD = 16'h0002;
  localparam logic [15:0] FRESH = 16'h0004;
  localparam logic [15:0] BUSY = 16'h0008;
  localparam logic [15:0] VOICE_DONE = 16'h0010;

  function automatic string register_name(int address);
    case (address)
      ID: return "ID";
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      HOP_COUNT: return "HOP_COUNT";
      HOP_LATENCY_LO: return "HOP_LATENCY_LO";
      HOP_LATENCY_HI: return "HOP_LATENCY_HI";
      VAD_ENERGY_TH: return "VAD_ENERGY_TH";
      VAD_SPREAD_TH: return "VAD_SPREAD_TH";
      VAD_ENERGY: return "VAD_ENERGY";
      VAD_SPREAD: return "VAD_SPREAD";
      PLANE_INDEX: return "PLANE_INDEX";
      PLANE_DATA: return "PLANE_DATA";
      default: begin
        if (address >= PEAK_LAG && address < PEAK_LAG + PAIRS)
          return $sformatf("PEAK_LAG[%0d]", address - PEAK_LAG);
        if (address >= PEAK_HEIGHT && address < PEAK_HEIGHT + PAIRS)
          return $sformatf("PEAK_HEIGHT[%0d]", address - PEAK_HEIGHT);
        return $sformatf("address 0x%02h", address);
      end
    endcase
  endfunction

  function automatic logic [15:0] reset_value(int address);
    case (address)
      ID: return CHIP_ID;
      CTRL: return SMOOTH_RESET;
      VAD_ENERGY_TH: return 16'h2000;
      VAD_SPREAD_TH: return 16'h1000;
      default: return 16'h0000;
    endcase
  endfunction

  // value a register holds after a host write, from its old value
  function automatic logic [15:0] written_value(int address, logic [15:0] old_value, logic [15:0] data);
    case (address)
      CTRL: return data & 16'h00FF;
      STATUS: return old_value & ~(data & (HOP_DONE | FRESH | VOICE_DONE));
      VAD_ENERGY_TH: return data;
      VAD_SPREAD_TH: return data;
      PLANE_INDEX: return data;
      default: return old_value;
    endcase
  endfunction

  // test inputs
  localparam int MAX_FRAMES = 81920;
  localparam int MAX_SAMPLES = 1280;
  localparam int HOP_WORDS = 283;
  localparam int MAX_HOPS = 3;
  localparam int HOP_CYCLES = 655360;
  localparam int FRAME_CYCLES = 2560;

  // hop record words
  localparam int RECORD_FIRE = 0;
  localparam int RECORD_ENERGY = 1;
  localparam int RECORD_SPREAD = 2;
  localparam int RECORD_LAG = 3;
  localparam int RECORD_HEIGHT = 31;
  localparam int RECORD_PLANE = 59;

  function automatic int edge_lag(int entry);
    return entry < 4 ? entry : 248 + entry;
  endfunction

  // tap
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h0551C001;
  localparam logic [12:0] ALL_MACROS = 13'h1FFF;
  localparam logic [12:0] FIRH_ONLY = 13'h0040;

  // clock gates, written by the bench and read by the monitor bound to the gate cells
  localparam int FFT_GATE = 0;
  localparam int CORDIC_GATE = 1;
  localparam int LANE_GATE = 2;
  localparam int BIST_GATE = 3;
  localparam int GATES = 4;

  function automatic string gate_name(int unit);
    case (unit)
      FFT_GATE: return "FFT";
      CORDIC_GATE: return "CORDIC";
      LANE_GATE: return "lane";
      BIST_GATE: return "BIST controller";
      default: return "unlisted";
    endcase
  endfunction

  longint gate_cycle = 0;
  bit gates_judged = 0;
  bit shift_allowed = 0;
  bit [GATES-1:0] may_run = '0;
  bit [GATES-1:0] gates_found = '0;
  longint gate_pulses [GATES] = '{default: 0};
  longint first_pulse [GATES] = '{default: -1};
  longint last_pulse [GATES] = '{default: -1};

  // unit windows in cycles from a hop's floor
  // the hop ends within HOP_END_SPREAD of it, and each bound below is widened by a tenth of the schedule's
  // transform and search lengths at four lanes
  localparam longint HOP_END_SPREAD = 1000;
  localparam longint TRANSFORM_CYCLES = 46000;
  localparam longint SEARCH_CYCLES = 458774;
  localparam longint TRANSFORM_END = HOP_END_SPREAD + TRANSFORM_CYCLES + TRANSFORM_CYCLES / 10;
  localparam longint SEARCH_START = TRANSFORM_CYCLES - TRANSFORM_CYCLES / 10;
  localparam longint SEARCH_END = TRANSFORM_END + SEARCH_CYCLES + SEARCH_CYCLES / 10;

  // BIST windows in cycles from the update of MBIST_CTRL
  // BIST_SLACK covers the 80 or so cycles of start, group changes and release, and the run level's synchronizer
  localparam longint BIST_STOP = 200;
  localparam longint BIST_SLACK = 200;

  // 24 accesses a word of every selected group
  function automatic longint bist_cycles(logic [12:0] select);
    longint words;
    words = 0;
    if (select[1:0] != 0)
      words += 512;
    if (select[3:2] != 0)
      words += 512;
    if (select[8:7] != 0)
      words += 512;
    if (select[10:9] != 0)
      words += 512;
    if (select[12:11] != 0)
      words += 512;
    if (select[5:4] != 0)
      words += 256;
    if (select[6])
      words += 64;
    return 24 * words;
  endfunction

  function automatic void clear_pulse_marks();
    for (int unit = 0; unit < GATES; unit++) begin
      first_pulse[unit] = -1;
      last_pulse[unit] = -1;
    end
  endfunction

endpackage
