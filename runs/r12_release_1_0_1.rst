Release 1.0.1
=============

Release 1.0.1 judges the released layout in three places that release 1.0 left out: the kit's extra DRC rules, the supply feed points of the pads in both grid solves, and the equivalence of the final netlist with the RTL. The RTL, the constraints, the floorplan, the flow's layout scripts and the locked limits are those of release 1.0, and no check below failed, so the layout did not change.

The release run built commit f0280e9 from a fresh clone with an empty build folder, standing beside the locked limits, and ran ``make release``: synthesis, the flow to GDS with the ECO stage, the project's own checks, ``signoff run signoff/ssl_chip.toml -j 8 --release`` and ``make handoff``. It took 9,344 s and exited 0 (flow to GDS 14 minutes, own checks 50 minutes, sign-off 89 minutes, hand-off 3 minutes). The layout it built equals release 1.0's: the DEF, netlist and database of every stage from placement to the finish are byte for byte the same. A second run, ``signoff run signoff/ssl_chip.toml --only drc -j 4`` with its own ``--out``, ran the kit's whole deck on the same GDS beside it.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        15 of 15 items passed        the runs took 60 s in all
    PASS  coverage     3 of 3 items passed          99.0% of lines, 97.4% of branches by the main bench
    PASS  rtl          7 of 7 items passed          196 of 27,788 compare points rest on random cycles
    PASS  slack        60 of 60 items passed
    PASS  lvs          28 of 28 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed          the kit's extra rules were not run: a release of over 10,000 cells
    PASS  ir           2 of 2 items passed          VDD 0.37683%, VSS 0.33783% (at most 1.6)
    PASS  mutants      2 of 2 items passed          28 of 30 and 17 of 20 by the main bench
    PASS  goals        3 of 3 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ssl_chip: 31 passed; not applicable: frozen, rebuilt, levels

The other checks (structure, placement, crossings, antenna, equiv, parasitics, electrical, corners, grid, exceptions, clocks, constrained, sdc, macros, power) passed too. Nothing was pending. The clone stood beside the locked limits, so the lock was compared in the release run itself and passed.

All eight faults were caught, each by the check it was written for. The new one, final_netlist_gate, makes the exclusive-or of the hop counter's increment (instance ``_35875_``, which reads ``u_core.u_samples.hop_count[11]``) an exclusive-nor in a copy of the final netlist, and ``make final_equivalence`` then prints "equivalence: FAIL build/pnr/6_final.v differs from the RTL".

The kit's extra DRC rules
-------------------------

A release of over 10,000 cells leaves the extra rules out, so they ran in a drc run of their own with ``decks.extra_rules = true``, which signoff/ssl_chip.toml now keeps for every whole ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Rules
     - Markers
     - Time
   * - drc alone, extra rules
     - release 1.0 (commit 22c8a6b)
     - 863: the 591 main and density rules, and 272 extra rules (front-end and filler rules, latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1, metal and top-metal filler rules, via and slot rules)
     - none counted
     - 6,296 s
   * - drc alone, extra rules
     - release 1.0.1 (this run)
     - 863, the same
     - none counted
     - 6,720 s

No extra rule fired, so nothing needed a fix. In both runs the only markers were the 934 where the kit's bond pad meets its own I/O cell (Pad.fR on Metal2 to TopMetal2, 568 of them on Metal2), all inside the kit's cells bondpad_70x70 and sg13g2_IOPad*, which the command notes and does not count, as in release 1.0. The kit's macros, pads, corner and pad fillers are black boxes to the deck.

Supply feed points and pad connections
--------------------------------------

flow/power_sources.py now takes, for each of the 12 core supply pads, the ends of its connection wires that lie on one of the pad's own supply pin shapes of the same layer. The pin shapes come from the pad LEF, placed by the DEF's location and orientation. For the six VDD pads and the VSS pads n0, s0 and s1 the points did not change. For u_pad_vss_e0, w0 and w1, whose TopMetal2 wires end on the pad's edge and step down through a TopVia2 array to a TopMetal1 stub over the pin, the TopMetal2 points were dropped: those pads are fed on their TopMetal1 pin, and the via and the stub are inside both solves. signoff/ssl_chip.sources.toml went from 21 VDD and 28 VSS points to 21 and 19.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (feed at the wire ends)
     - Release 1.0.1 (feed on the pins)
     - Run
   * - sign-off ir, VDD, 1 x the workload's power
     - 0.377%
     - 0.377%
     - sign-off ir
   * - sign-off ir, VSS, 1 x the workload's power
     - 0.321%
     - 0.338%
     - sign-off ir
   * - ir_search, VDD, 1.25 x the search's 65.33 mW
     - 0.663%
     - 0.663%
     - make ir_search
   * - ir_search, VSS, 1.25 x the search's 65.33 mW
     - 0.581%
     - 0.608%
     - make ir_search
   * - worst current density, any wire or via
     - 21.03% (VSS Metal1 rail)
     - 21.03% (VSS Metal1 rail)
     - make current_density_search
   * - worst via
     - 10.09% (VDD TopVia1)
     - 10.09% (VDD TopVia1)
     - make current_density_search

A ``signoff run --only ir,record --record`` on the release 1.0 build with the new points gave the same 0.377% and 0.338%. The drop is not one of the recorded figures, so that run wrote nothing to runs/signoff.csv, and its record check had no figure to judge.

The current density table (build/search_power/current_density.tsv, and ssl_chip_current_density.tsv in the hand-off) now lists every part of each pad connection. Worst share of the LEF DC limit at 1.25 x the search's power:

.. list-table::
   :header-rows: 1

   * - Pad
     - Wires to the pin
     - TopMetal2 wires to the via
     - TopVia2 vias
     - TopMetal1 stubs
     - Pin (current)
   * - u_pad_vdd_e0
     - 3.44%
     - 
     - 
     - 
     - 1.44% (11.96 mA)
   * - u_pad_vdd_n0
     - 3.92%
     - 
     - 
     - 
     - 1.56% (12.95 mA)
   * - u_pad_vdd_s0
     - 4.23%, the worst VDD pad connection
     - 
     - 
     - 
     - 1.50% (12.50 mA)
   * - u_pad_vdd_s1
     - 4.04%
     - 
     - 
     - 
     - 1.75% (14.60 mA)
   * - u_pad_vdd_w0
     - 2.37%
     - 
     - 
     - 
     - 1.02% (8.48 mA)
   * - u_pad_vdd_w1
     - 1.45%
     - 
     - 
     - 
     - 0.73% (6.11 mA)
   * - u_pad_vss_e0
     - 
     - 2.97%
     - 1.90% (25 cuts each)
     - 3.16%
     - 1.12% (10.77 mA)
   * - u_pad_vss_n0
     - 1.89%
     - 
     - 
     - 
     - 0.86% (8.27 mA)
   * - u_pad_vss_s0
     - 3.42%, the worst VSS pad connection
     - 
     - 
     - 
     - 1.06% (10.14 mA)
   * - u_pad_vss_s1
     - 2.71%
     - 
     - 
     - 
     - 0.94% (9.00 mA)
   * - u_pad_vss_w0
     - 
     - 2.70%
     - 1.73%
     - 2.88%
     - 1.03% (9.88 mA)
   * - u_pad_vss_w1
     - 
     - 2.14%
     - 1.37%
     - 2.29%
     - 0.76% (7.25 mA)

Wires and stubs are 10 um wide; a pin's share is its wires' current across its width along the pad's edge (65 um of TopMetal2 on a VDD pad, 80 um of TopMetal1 on a VSS pad). In release 1.0, the pins of e0, w0 and w1 read 11.57, 10.43 and 7.63 mA, since the via and stub were outside the solve and the check could only carry the wire's current on to the pin.

Equivalence of the final netlist
--------------------------------

``make signoff`` now runs ``make final_equivalence`` after the other own checks: the equivalence job on build/pnr/6_final.v, which has the clock tree, hold repair, the ECO stage's scan enable gate and scan on top of the placed netlist, against the RTL, with scan_en held low and the scan outputs taken off both sides. It fails unless the checker exits 0.

In the release run it passed in 79 s: EQUIVALENT, all 3,626 compare points decided (16 output bits, 12 register inputs and 3,598 pins of the 55 pads and macros), none open. Registers are free, not paired one to one: the claim is that every power-up state of the netlist acts as some state of the RTL for every input sequence with scan_en low. The claim names what it assumes: scan_en held at 0, no search for glitches on clocks and resets, the 55 pads and macros compared at their pins alone, 24 instances of the reference and 228 of the netlist dropped, and 2 cells of the netlist that only load a net let off, which are the netlist's two sg13g2_antennanp diodes.

The sign-off's rtl check, which pairs registers, rested 196 of 27,788 compare points on 64 random runs of 20,000 cycles in this run (227 of 27,778 in release 1.0): the next states of registers behind multipliers, namely the FFT's twiddle products (cos_high_q, cos_low_q, sin_high_q and sin_low_q, 29 bits each, weighted_high_q 19, weighted_low_q 17 and twiddled_q 1), the CORDIC's x_q (4) and y_q (5), the FIR's product_q (28) and the voice detector's peak_sum_q (6). The list of release 1.0 held the same registers, with 14 and 25 CORDIC bits and 2 of twiddled_q. Those registers are not proved one by one. What covers them is the final equivalence above, which proves every output and every macro and pad pin that they feed, the sign-off's gate-level runs of the final netlist, and the bench's comparison with the reference model.

Review table
------------

doc/design_review.rst was brought up to date. R10 names the gate-level runs from all ones, which passed on the final netlist in release 1.0 and again here. R6 names the macro placement script's check, which was run on a copy of the floorplan stage with PL2 moved 20 um east of PL0's origin, onto PL0: the stage stopped with "macros: FAIL pl0 overlaps pl2" before writing a database. R14 names the placement stage's own check. The tests, checks and runs that the other rows name exist; those that run in a release or in CI passed there.

Figures against the recording
-----------------------------

Every recorded figure came out equal to runs/signoff.csv (record 17 of 17), so the file stays as it is. The feed points change only the drop, which is not a recorded figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - runs/signoff.csv
     - Release 1.0.1 run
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

Worst slack in every mode and corner equals release 1.0's: setup +0.556 ns at slow (func and mbist; shift +2.734), +1.464 at typical and +1.915 at fast; hold +0.283 ns at slow, +0.177 at typical and +0.104 at fast.

Own checks
----------

Each passed in the release run, on the same layout as release 1.0, with the same figures except where the feed points moved them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check
     - pass: 52.0% over the L, notch empty, 66 pads and 13 macros as planned, six chains of 1,333 or 1,334 flops
   * - scan shift
     - pass: six chains, 0 bits wrong; test mode dropped at the second shift edge caught (12,571 bits wrong)
   * - four-state
     - pass: no control output unknown in 8,000 cycles; a run without reset caught (113,143 misses)
   * - memory BIST through JTAG
     - pass: MBIST_STATUS 0x2000 with good macros, 0x2800, 0x2100 and 0x2004 with the faults on PL2, PH1 and SH2
   * - final equivalence
     - pass: EQUIVALENT, 3,626 compare points
   * - clock trunk
     - pass: 1,654.7 um on Metal4 and Metal5 at twice the width and spacing; the layout without its rule caught (8 misses)
   * - insertion delay and skew
     - pass: 2.330 ns and 0.466 ns at slow, 0.988 ns and 0.208 ns at fast
   * - ir_search
     - pass: 0.663% (VDD) and 0.608% (VSS) at 1.25 x the window's 65.33 mW of core power
   * - current_density_search
     - pass: at most 21.03% of the DC limit (VSS Metal1 rails), vias at most 10.09%, pad connections at most 4.23% (VDD) and 3.42% (VSS)

``make handoff`` wrote the views and the reports of the same layout into build/views, the current density table with its pad connection rows among them.

Not run or not judged
---------------------

- The release's mutants check counts the main bench alone, so survivors 15 and 28, which the clock gate monitor's extra bench catches, stand there. Survivors 92, 97 and 105 stand with their trials in runs/r03_mutants.rst.
- The rtl check rests 196 of 27,788 compare points on random cycles, as listed above; the final equivalence proves what they feed.
- The bench's runs took 60 s against the advised 40 s.
- Timing through the pads' analog cells rests on typical views only, and power leaves out glitches, as the sign-off notes say.
