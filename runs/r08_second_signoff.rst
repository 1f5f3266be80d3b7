Second whole sign-off
=====================

``signoff run signoff/ssl_chip.toml -j 10`` judged the layout on the frozen outline (saved as a snapshot and passed with ``-D layout``). The project's own checks ran on the same layout.

.. list-table::
   :header-rows: 1

   * - Check
     - First sign-off
     - Second sign-off
   * - lock, design, size, structure, bench, coverage, placement, parasitics, electrical, slack, corners, antenna, equiv, grid, clocks, constrained, sdc, macros
     - pass
     - pass
   * - crossings
     - 17 of 18
     - pass
   * - gatesim
     - 9 of 18
     - 17 of 18
   * - power, ir
     - error
     - pass
   * - routing
     - 4 of 6
     - pass
   * - lvs
     - 27 of 28
     - pass
   * - rtl
     - 4 of 6
     - pass (199 of 27,641 points on 20,000 random cycles)
   * - exceptions
     - pass
     - 1 of 3
   * - drc
     - not finished
     - DRC_RESULT

The one gate-level miss is test=reset_jtag on the final netlist, from every start: "spi_miso is not low outside read data" at 3,669 ns. The run toggles scan_en with the TAP in reset, and the stitched scan flip-flops take scan_en from its pad, so they shift in functional operation. The trial record of the scan enable gate gives the attempt to fix it. It is open.

The exceptions failure came from the constraints changing while the run read them: the bound on the scan outputs in func and mbist, which matched no path once the outputs were gated by test mode, was removed from the file after the run had loaded it, so the run's reason check met another line at the same number. The early sign-off of the committed constraints, run afterwards, passed exceptions in every mode.

Static drop at the workload's own power: VDD 4.47 mV (0.37%), VSS 4.07 mV (0.34%), from the ir check's voltage tables, so 0.47% and 0.42% at 1.25 x against 2%. The current density check held every core supply wire, via and pad connection at 1.25 x to at most 12.8% of the technology LEF's DC limit (VDD Metal1 rails; the cells' own Metal1 pins reach 21.6% and are the library's). The clock tree check, on the sign-off's parasitics, gave clk_in an insertion delay of 2.53 ns and a skew of 0.55 ns at the slow corner (1.12 and 0.29 ns at fast) with 5% derates and the macros' clock pins included, and found the trunk on Metal4 and Metal5 at twice the width and spacing. The scan shift simulation of the routed netlist passed on all six chains (4,201 bits a chain), the four-state simulation found no unknown control output after reset, and memory BIST through the JTAG pins reported DONE with no fail and caught an injected fault in PL2.
