First whole sign-off
====================

``signoff run signoff/ssl_chip.toml -j 10`` judged the first routed layout (the snapshot of the first route record, on the plan's first outline). It was stopped after 59 minutes, with drc still running its extra rules, once every other check had given its verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Cause
   * - lock, design, size, structure, bench, placement, parasitics, electrical, slack, corners, antenna, equiv, coverage, grid, exceptions, clocks, constrained, sdc, macros, mutants
     - pass
     - 
   * - crossings
     - 17 of 18
     - an entry for functional inputs in shift mode matched nothing, because shift mode is not searched
   * - gatesim
     - 9 of 18
     - every run passed on the synthesized netlist and failed on the final one, at 195 ns: "scan_out is 001000 outside scan mode"
   * - power, ir
     - error
     - the workload failed on the final netlist for the same reason, so no activity or drop was computed
   * - routing
     - 4 of 6
     - one VDD to VSS short on Metal4 at a macro seam; 42 signal nets counted above Metal5, each a port pin on its bond pad's TopMetal2
   * - lvs
     - 27 of 28
     - one VDD to VSS short, at an antenna diode
   * - rtl
     - 4 of 6
     - 17 registers of the sample store and 559 of its macro inputs did not pair with the RTL: synthesis had joined its four equal SRAM request registers
   * - drc
     - not finished
     - 

Slack passed in all 60 items, every mode at the slow, typical and fast corners.

The causes were fixed in the flow: each scan output pad now takes its chain through an and gate with the TAP's test mode, the crossing entry is gone, the macro pairs stand 4 um apart and the pad wires keep clear of the ring's vias (router markers from 162 to 0), signal ports sit on the bond pads' Metal5, and the sample store's joined registers are listed for the rtl check, whose proof the equivalence checker gives. The extra DRC rules, which a release of this size leaves out, are left out of later runs.
