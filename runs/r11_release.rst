Release 1.0
===========

The release run built commit 22c8a6b from a fresh clone with an empty build folder and ran ``make release``: synthesis, the flow to GDS with the ECO stage, the project's own checks, ``signoff run signoff/ssl_chip.toml -j 8 --release``, and ``make handoff``. It took 8,688 s in all (flow to GDS 26 minutes, own checks 36 minutes, sign-off 87 minutes, hand-off 2 minutes) and exited 0. The layout it built is byte for byte the one that the third whole sign-off judged (the same DEF, netlist and routing at every stage), since the flow runs with a fixed thread count.

Sign-off
--------

::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        15 of 15 items passed        the runs took 63 s in all
    PASS  coverage     3 of 3 items passed          99.0% of lines, 97.4% of branches by the main bench
    PASS  slack        60 of 60 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          28 of 28 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed          28 of 30 and 17 of 20 by the main bench
    PASS  drc          3 of 3 items passed          the kit's extra rules were not run
    PASS  goals        3 of 3 items passed          die_area_um2 9.7781e+06 (9.768e+06 to 9.789e+06)
    PASS  faults       7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ssl_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels

The other checks (structure, antenna, placement, crossings, equiv, parasitics, electrical, corners, grid, clocks, constrained, sdc, exceptions, power, macros, rtl) passed too. Nothing was pending.

The lock check had nothing to compare, because the clone stood in a folder without the locked limits beside it. A lock run on the same clone and commit, with the locked limits in place (``signoff run --only lock``), passed 2 of 2, and the goal that the lock adds (the frozen die area) passed in the release run itself. Frozen, rebuilt and levels do not apply to a flat block with no frozen start and no committed views.

All seven faults were caught, each by the check it was written for:

.. list-table::
   :header-rows: 1

   * - Fault
     - Own check
     - Printed
   * - macro_in_notch
     - floorplan check
     - floorplan_check: FAIL notch
   * - clock_leaf_delay_cell
     - insertion delay and skew, slow
     - clock_tree: slow FAIL skew
   * - clock_branch_delay_cell
     - insertion delay and skew, fast
     - clock_tree: fast FAIL skew
   * - stale_case_file
     - cases_check
     - tests/cases/hops_tone.hex differ
   * - lane_valid_gate_removed
     - unit_corr
     - fold order
   * - search_load_ir (release only)
     - ir_search
     - ir_scaled: FAIL VDD
   * - search_load_current_density (release only)
     - current_density_search
     - current_density: FAIL

Figures against the recording
-----------------------------

Every recorded figure came out equal to runs/signoff.csv, which therefore stays as it is.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff.csv
     - Release run
   * - bench_hop_latency_cycles
     - 504,792
     - 504,792
   * - setup_slack_ns
     - 0.5556
     - 0.5556
   * - hold_slack_ns
     - 0.1036
     - 0.1036
   * - power_mw
     - 119.08
     - 119.08
   * - cell_area_um2
     - 916,836
     - 916,836
   * - die_area_um2
     - 9,778,129
     - 9,778,129
   * - core_area_um2
     - 5,717,864
     - 5,717,864
   * - wire_length_um
     - 3,516,714
     - 3,516,714
   * - synth_cells
     - 41,969
     - 41,969
   * - timed_endpoints, exceptions, excepted_endpoints, multicycles
     - 80,948, 33, 17,349, 51
     - 80,948, 33, 17,349, 51

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.556
     - +1.464
     - +1.915
     - +0.283
     - +0.177
     - +0.104
   * - shift
     - +2.734
     - +2.729
     - +2.762
     - +0.283
     - +0.177
     - +0.104
   * - mbist
     - +0.556
     - +1.464
     - +1.915
     - +0.283
     - +0.177
     - +0.104

Power 119.08 mW on the whole workload at the typical corner (51.93 mW in the core, 67.16 mW in the pads), static drop at that power 0.377% of 1.2 V by the sign-off's ir check, 39,436 logic cells, 8,065 registers, 3.52 m of signal wire, no router or DRC violation.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input that fails it
   * - floorplan check
     - pass: 52.0% over the L, notch empty, 66 pads and 13 macros as planned, signal wires on Metal2 to Metal5, six chains of 1,333 or 1,334 flops
     - fault macro_in_notch
   * - scan shift
     - pass: all six chains, 0 bits wrong
     - test mode dropped at the second shift edge, 12,571 bits wrong (every run)
   * - four-state
     - pass: no control output unknown in 8,000 cycles
     - no reset, 113,143 misses (every run)
   * - memory BIST through JTAG
     - pass: MBIST_STATUS 0x2000 with good macros, 0x2800, 0x2100 and 0x2004 with the faults on PL2, PH1 and SH2
     - a read bit held at 0, two data inputs shorted, a mask input held at 1 (every run)
   * - clock trunk
     - pass: 1,654.7 um on Metal4 and Metal5 at twice the width and spacing
     - the layout without its non-default rules, 8 misses (every run)
   * - insertion delay and skew
     - pass: 2.330 ns and 0.466 ns at slow, 0.988 ns and 0.208 ns at fast
     - faults clock_leaf_delay_cell and clock_branch_delay_cell
   * - ir_search
     - pass: 0.663% (VDD) and 0.581% (VSS) at 1.25 x the search window's 65.33 mW of core power
     - fault search_load_ir
   * - current_density_search
     - pass: at most 21.03% of the DC limit (VSS Metal1 rails), vias at most 10.09%
     - fault search_load_current_density

Every signal pin of the search window's power run took its activity from the window (186,797 of 186,797). The run before the macro read data were given their activity had 1,614 pins without it and gave 64.32 mW, 0.632% and 0.549%, and 17.82%.

``make handoff`` wrote the GDS, the LEF abstract, Liberty and SPEF for each corner, the netlist, the SDC for each mode, the pad list (equal to the pad document), the memory BIST report with its four logs, and the IR drop and current density reports into build/views.

After the run
-------------

The current density check read almost no current into the pins of three VSS pads (u_pad_vss_e0, w0 and w1), whose wires reach the pin on TopMetal1 only through a via. The check was corrected after the release commit (commit 79582b2) and run again on the release build's solve: those pins now carry 11.57, 10.43 and 7.63 mA (1.21%, 1.09% and 0.79% of the limit), and every other figure is unchanged.

The same three pads are fed in the grid solves (the sign-off's ir and the project's own) at the TopMetal2 wire ends on the pad's edge, which leaves the via and the TopMetal1 stub between the wire and the pin out of the solve. A solve of the release layout with feed points only on the pins raised the worst VSS drop at 1.25 x the search's power from 5.573 mV to 5.836 mV at 1 x (0.581% to 0.608%) and left VDD unchanged. This is open: the feed points are inputs of the sign-off, and changing them needs a new sign-off of the ir and record checks.

Not run or not judged
---------------------

- The kit's extra DRC rules, which the sign-off leaves out at this size.
- The clock gate monitor runs in the extra bench only, which counts for coverage and mutants outside a release; the release's mutants check counted the main bench alone, so survivors 15 and 28 stand there.
- The rtl check rests 227 of 27,778 compare points on 20,000 random cycles.
- The bench's runs took 63 s against the advised 40 s.
- Timing through the pads' analog cells rests on typical views only, and power leaves out glitches, as the sign-off notes say.
