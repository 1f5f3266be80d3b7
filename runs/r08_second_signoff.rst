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
     - 3 of 9
   * - record
     - not reached
     - error, no recorded figures

The one gate-level miss is test=reset_jtag on the final netlist, from every start: "spi_miso is not low outside read data" at 3,669 ns. The run toggles scan_en with the TAP in reset, and the stitched scan flip-flops take scan_en from its pad, so they shift in functional operation. The trial record of the scan enable gate gives the attempt to fix it. It is open.

The exceptions failure came from the constraints changing while the run read them: the bound on the scan outputs in func and mbist, which matched no path once the outputs were gated by test mode, was removed from the file after the run had loaded it, so the run's reason check met another line at the same number. The early sign-off of the committed constraints, run afterwards, passed exceptions in every mode.

Static drop at the workload's own power: VDD 4.47 mV (0.37%), VSS 4.07 mV (0.34%), from the ir check's voltage tables, so 0.47% and 0.42% at 1.25 x against 2%. The current density check held every core supply wire, via and pad connection at 1.25 x to at most 12.8% of the technology LEF's DC limit (VDD Metal1 rails; the cells' own Metal1 pins reach 21.6% and are the library's). The clock tree check, on the sign-off's parasitics, gave clk_in an insertion delay of 2.53 ns and a skew of 0.55 ns at the slow corner (1.12 and 0.29 ns at fast) with 5% derates and the macros' clock pins included, and found the trunk on Metal4 and Metal5 at twice the width and spacing. The scan shift simulation of the routed netlist passed on all six chains (4,201 bits a chain), the four-state simulation found no unknown control output after reset, and memory BIST through the JTAG pins reported DONE with no fail and caught an injected fault in PL2.

The run ended SIGNOFF FAIL, 26 checks passed. Its figures: setup slack +0.586 ns and hold slack +0.034 ns over all modes and corners, 119.2 mW on the sustained workload at the typical corner, cell area 918,150 um2, die 9,778,129 um2, 3.45 m of signal wire, and the bench's hop latency of 504,790 cycles.

DRC found only fill markers: the kit's filler space to drawn metal, 0.42 um on Metal2 to Metal5 (1,190, 1,148, 1,313 and 455 markers) and 3.0 um on TopMetal1 and TopMetal2 (516 and 203). The fill script tiles around the drawn shapes without that margin, so it must keep the filler space from every shape. The kit's extra rules were not run, as at a release of this size.

The check lines of the run, as it printed them:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  bench        14 of 14 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 108 s
    PASS  placement    3 of 3 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  crossings    17 of 17 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   28 of 28 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  slack        60 of 60 items passed, 245 s
    PASS  corners      15 of 15 items passed, 249 s
    PASS  grid         11 of 11 items passed, 280 s
    FAIL  exceptions   1 of 3 items passed, 664 s
    PASS  clocks       30 of 30 items passed, 668 s
    PASS  constrained  26 of 26 items passed, 781 s
    PASS  sdc          31 of 31 items passed, 794 s
    FAIL  gatesim      17 of 18 items passed, 1447 s
    PASS  power        4 of 4 items passed, 1458 s
    PASS  macros       15 of 15 items passed, 2356 s
    PASS  lvs          28 of 28 items passed, 2762 s
    PASS  ir           2 of 2 items passed, 2889 s
    PASS  routing      6 of 6 items passed, 2986 s
    PASS  rtl          7 of 7 items passed, 3058 s
    PASS  mutants      2 of 2 items passed, 3125 s
    FAIL  drc          3 of 9 items passed, 3324 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL ssl_chip (not signed off): 26 passed; failed: gatesim, drc, exceptions, record; not applicable: frozen, rebuilt, levels, faults
