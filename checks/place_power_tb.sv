`timescale 1ns/1ps

module place_power_tb;

  ssl_tb bench ();

  string activity_file = "activity.saif";

  // activity of the whole run, from time zero to the bench's own finish
  initial begin
    void'($value$plusargs("activity=%s", activity_file));
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
  end

endmodule
