`timescale 1ns/1ps

module clock_gate_monitor (
  input wire CLK,
  input wire GATE,
  input wire SCE,
  input wire GCLK
);

  import ssl_tb_pkg::*;

  int unit = GATES;
  string path = "";
  int faults = 0;
  bit judged = 0;
  bit idle = 0;
  bit shift = 0;
  logic enable = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic void fault(string reason);
    string text;
    faults++;
    if (faults > 5)
      return;
    text = $sformatf("%s clock gate: %s in cycle %0d", gate_name(unit), reason, gate_cycle);
    if (unit == GATES)
      text = {text, " (", path, ")"};
    fail(text);
    $error("%s", text);
  endfunction

  // the instance name gives the unit, in RTL and in flattened netlists alike
  initial begin
    path = $sformatf("%m");
    if (contains(path, "u_fft.u_clock_gate"))
      unit = FFT_GATE;
    else if (contains(path, "u_cordic.u_clock_gate"))
      unit = CORDIC_GATE;
    else if (contains(path, "u_corr.u_lane_clock_gate"))
      unit = LANE_GATE;
    else if (contains(path, "u_mbist.u_clock_gate"))
      unit = BIST_GATE;
    if (unit < GATES)
      gates_found[unit] = 1'b1;
    else
      fault("not one of the four functional gates");
  end

  // the latch takes GATE and SCE while CLK is low, and GATE settles after the rising edge
  always @(negedge CLK) begin
    judged = gates_judged;
    idle = unit < GATES && !may_run[unit];
    shift = shift_allowed;
    enable = GATE;
    if (judged) begin
      if (idle && GATE !== 1'b0)
        fault($sformatf("GATE is %b while the unit is idle", GATE));
      if (!shift && SCE !== 1'b0)
        fault($sformatf("SCE is %b with scan_en low or outside test mode", SCE));
    end
  end

  always @(posedge GCLK) begin
    if (judged) begin
      if (idle)
        fault("GCLK pulsed while the unit is idle");
      if (!shift && enable !== 1'b1)
        fault("GCLK pulsed with GATE low");
      if (unit < GATES) begin
        gate_pulses[unit]++;
        if (first_pulse[unit] < 0)
          first_pulse[unit] = gate_cycle;
        last_pulse[unit] = gate_cycle;
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 clock_gate_monitor u_monitor (
  .CLK(CLK),
  .GATE(GATE),
  .SCE(SCE),
  .GCLK(GCLK)
);
