Release 1.1
===========

Release 1.1 adds the voice-qualified interrupt (CTRL.IRQ_VOICE, STATUS.VOICE_DONE) as a functional ECO on the routed database of release 1.0.1. The frozen design's RTL, constraints and layout scripts are those of release 1.0.1, and the change lives in eco/ as patches that the ECO applies to a copy (doc/eco.rst).

The release run built commit 69b5a91 from a fresh clone with an empty build folder, standing beside the locked limits, and ran ``make release``: the frozen flow to GDS, ``make frozen_identity``, the ECO to GDS, ``make eco_compare``, the own checks of both layouts side by side, ``signoff run signoff/ssl_chip.toml -j 7 --release`` and ``signoff run signoff/ssl_chip_eco1.toml -j 7 --release`` side by side, and ``make eco_handoff``. It took 9,865 s and exited 0: the frozen flow to GDS 14 minutes, the ECO to GDS and its comparison 10, the own checks 49, the two sign-offs 89 and the hand-off 3. Both sign-offs ended SIGNOFF PASS. A drc run of its own with the kit's extra rules, ``signoff run signoff/ssl_chip_eco1.toml --only drc`` with its own ``--out``, ran on the ECO's GDS of the same layout in the working build (below).

A first start on 53ae424 was stopped 16 minutes in, before any sign-off: ``make frozen_identity`` listed the GDS among the files to match, and the stream writes its date into the header of each of its 535 structures, so the frozen GDS differed from release 1.0.1's in 3,210 bytes and nowhere else. 69b5a91 leaves the GDS out, and the release run started again from an empty folder. Its log begins with a few lines that the stopped start wrote while it ended.

Frozen build
------------

``make frozen_identity`` found the synthesized netlist and the database and DEF of every stage from the floorplan to the finish, with the placed and final netlists and the chain table, equal to release 1.0.1's: 20 of 20 files, by their sums in runs/release_1_0_1.sha256.

Sign-off
--------

Both configurations, at the release bars, side by side on 7 cores each:

::

    ssl_chip (frozen layout)
    PASS  bench        15 of 15 items passed        the runs took 59 s in all
    PASS  rtl          7 of 7 items passed          227 of 27,778 compare points rest on random cycles
    PASS  ir           2 of 2 items passed          VDD 0.37683%, VSS 0.33783% (at most 1.6)
    PASS  mutants      2 of 2 items passed          28 of 30 and 17 of 20
    PASS  faults       8 of 8 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ssl_chip: 31 passed; not applicable: frozen, rebuilt, levels

    ssl_chip_eco1 (ECO layout, patched sources)
    PASS  bench        16 of 16 items passed        the runs took 78 s in all
    PASS  coverage     3 of 3 items passed          99.001% of lines, 97.429% of branches
    PASS  frozen       7 of 7 items passed          placement: 1 change allowed, clock_tree: 2
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed          198 of 27,821 compare points rest on random cycles
    PASS  drc          3 of 3 items passed          the kit's extra rules were not run: a release of over 10,000 cells
    PASS  ir           2 of 2 items passed          VDD 0.37692%, VSS 0.33792% (at most 1.6)
    PASS  mutants      2 of 2 items passed          28 of 30 and 17 of 20
    PASS  goals        7 of 7 items passed          cells_added 17 (at most 34), cells_removed 1 (2), cells_moved 0 (0), nets_rerouted 45 (90)
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS ssl_chip_eco1: 32 passed; not applicable: rebuilt, levels

The other checks of both passed too. The ECO configuration's three faults were each caught: a start cell moved in a copy (frozen:placement, "u_core.u_regs.ctrl_q[3]$_DFF_PP0_ (was 1822.56 763.56 R0, is 1822.56 767.34 R0)"), an exclusive-or made an exclusive-nor in a copy of the ECO netlist ("equivalence: FAIL build/eco1/pnr/6_final.v differs from the RTL") and a plain flop on a clk_in leaf ("floorplan_check: FAIL scan chains"). The mutants check of a release counts the main bench alone; survivors 15 and 28 are caught by the clock gate monitor's extra bench, and 92, 97 and 105 stand as in release 1.0.1 (runs/r03_mutants.rst). No mutant was drawn in the new lines of the register block that the bench did not catch.

Extra DRC rules on the ECO's GDS
--------------------------------

The drc run with the kit's extra rules ran on the ECO's GDS streamed from the same DEF (sum 59c62486...) in the working build, while the release run built its own. The two GDS files are the same size and differ only in the 3,216 bytes of the stream's dates. It ran 863 rules (591 main and density, 272 extra) in 6,916 s and counted no marker. The only markers were the 934 where the kit's bond pad meets its I/O cell, inside the kit's cells, which the command notes and does not count, as in release 1.0.1.

The ECO
-------

eco_cones.py compared the frozen final netlist with the resynthesized patched RTL on 65,536 random patterns. Three register inputs differed (irq, reg_rdata[4] and reg_rdata[7]), and two registers were new (voice_done and irq_voice). The patch stops wherever a copied gate's output equals a routed net, so it taps 12 routed nets and copies 15 gates. The release 1.0 next state of irq left one gate driving nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (doc/eco.rst)
     - Goal
     - Release run
   * - cells_added
     - 17: sg13g2_sdfrbpq_1 x 2, inv_1 x 4, and2_1 x 2, nand2_1 x 2, nor2_1, a21o_1 x 2, a21oi_1 x 2, a22oi_1, a221oi_1
     - at most 34
     - 17
   * - cells_removed
     - 1: _68477_ (nor2b_1)
     - at most 2
     - 1 (_68477_)
   * - cells_resized
     - 0
     - 
     - 0
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 45, from the trial route
     - at most 90
     - 45

Fill cells are not counted. Around the new cells 53 fill and decap cells were cleared, 34 of them stayed out under new cells, and 33 plain fill cells closed the gaps. The 45 rerouted nets are 23 touched nets that had wires, 17 new nets, the removed gate's output, and four neighbours that the detailed router moved (net10831, net7724, u_core.u_samples.hop_count[11] and u_core.u_spi.tx_shift[4]). The clk_in trunk and every supply net kept their wires (``make eco_compare``, checks/eco_wires.py). No net broke the antenna rules, so no diode went in, and the route left no violation.

VOICE_DONE joined the CTRL register's leaf clknet_leaf_354 (its eighth sink) and IRQ_VOICE clknet_leaf_367, an ungated clk_in leaf at the same depth. Both are sg13g2_sdfrbpq_1 with SCE on net1394 of the scan enable tree. VOICE_DONE joined chain 3 after u_core.u_spi.request_seen (7.1 um away) and IRQ_VOICE chain 2 after u_core.u_peak.peak_height[126] (98.3 um away). The chains are now 1,334, 1,334, 1,334, 1,334, 1,334 and 1,333 flops.

Trials before the estimate
--------------------------

Three trial runs of the ECO, each from the release 1.0.1 database, decided the placement and the clock leaves.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and fix
   * - new cells beside the three target registers, both new flops on the IRQ_EN flop's leaf clknet_leaf_358
     - the finish stage failed: clkbuf_leaf_358__00815_/X over its fanout limit
     - four of the CTRL register's five leaves already had 8 sinks, the kit's limit; each flop now takes a CTRL leaf with room, and failing that another ungated clk_in leaf
   * - second flop on the nearest ungated clk_in leaf with room, clknet_leaf_3
     - hold -0.247 ns at slow and -0.133 ns at fast, on 2 endpoints; that leaf's clock arrived at 1.221 ns against 1.953 ns for the earliest register leaf
     - leaf_3 is a leaf high in the tree; the leaf must now have the CTRL leaves' depth, which gave clknet_leaf_367
   * - new cells beside the three target registers, leaves as above
     - timing met; 159 endpoints lost more than 50 ps of setup slack, at worst 0.759 ns (u_core.u_regs.ctrl_q[3]/D, from 5.362 to 4.603 ns)
     - the patch taps the CTRL decode 150 um from where it stood, on weak drivers such as a22oi_1; each new cell is now placed at the middle of its nets' nearest pins

With the placement by connectivity the new cells moved to x = 1,878 to 1,974 um, against 1,986 to 2,005 um, and 55 endpoints lost more than 50 ps, at worst 0.634 ns at the same endpoint (5.362 to 4.728 ns). Every one of them lies on a path that crosses a touched net or a new cell, and the register block's worst setup slack is 1.698 ns (reg_rdata[12]). The estimate and the goals were set from this run, before the first whole ECO run.

Before and after
----------------

The own checks ran on both layouts in the release run, side by side, with the same search window and load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (release 1.0.1 layout)
     - ECO
     - Run
   * - clk_in flops on chains; chain lengths
     - 8,001; 1,334, 1,334, 1,333, 1,333, 1,334, 1,333
     - 8,003; 1,334, 1,334, 1,334, 1,334, 1,334, 1,333
     - floorplan check
   * - scan shift through the six chains
     - 0 bits wrong; test mode dropped caught (12,571 bits wrong)
     - 0 bits wrong; the same
     - scan_shift
   * - final equivalence with the RTL (frozen) or the patched RTL (ECO)
     - EQUIVALENT, 3,626 of 3,626 compare points, 64 s
     - EQUIVALENT, 3,626 of 3,626 compare points, 58 s
     - final_equivalence, eco_final_equivalence
   * - search window power (core)
     - 65.331 mW
     - 65.351 mW
     - search_window_power
   * - IR drop at 1.25 x, VDD and VSS
     - 0.663%, 0.608%
     - 0.663%, 0.608%
     - ir_search
   * - worst current density (VSS Metal1 grid); worst via (VDD TopVia1)
     - 21.03%; 10.09%
     - 21.03%; 10.09%
     - current_density_search
   * - worst pad connection, VDD and VSS
     - 4.23%, 3.42%
     - 4.23%, 3.42%
     - current_density_search
   * - clk_in insertion delay and skew, slow
     - 2.330 ns, 0.466 ns
     - 2.331 ns, 0.466 ns
     - clock_insertion_slow
   * - clk_in insertion delay and skew, fast
     - 0.988 ns, 0.208 ns
     - 0.989 ns, 0.208 ns
     - clock_insertion_fast
   * - clock trunk
     - 1,654.7 um at twice the width on Metal4 and Metal5
     - the same wires (eco_wires)
     - clock_trunk, eco_compare

Sign-off timing of the two layouts in the same release run, worst over the three modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup at slow, typical, fast
     - +0.556, +1.464, +1.915 ns
     - +0.556, +1.464, +1.915 ns
   * - hold at fast and slow
     - +0.104, +0.283 ns
     - +0.104, +0.283 ns
   * - power on the workload
     - 119.08 mW (pads 67.16 mW)
     - 119.10 mW (pads 67.16 mW)
   * - sign-off ir at 1 x, VDD and VSS
     - 0.377%, 0.338%
     - 0.377%, 0.338%
   * - wire length
     - 3,516,714 um
     - 3,518,765 um

``make eco_compare`` timed every endpoint of both layouts in functional mode from their own extractions. 55 endpoints moved by more than 50 ps, all on paths through the ECO's nets, cells or touched clock leaves, and none on an untouched path (eco_timing: PASS). Their worst is u_core.u_regs.ctrl_q[3]$_DFF_PP0_/D at setup, from 5.362 to 4.728 ns, which runs through the IRQ_EN decode that the new irq cone taps; the worst hold change is +66.5 ps at irq's D pin. The worst slacks of the chip did not move.

Not run or open
---------------

- The antenna repair with locked cells did not place a diode in any run, since no touched net broke the rules; it ran once with its margin at 95% and found nothing to repair, so diode placement in the ECO is untested.
- The router moved neither the clock trunk nor a supply wire, so untouched nets were not held as special wires, and the ECO has no script for that.
- The whole ECO sign-off before the release (``--record``, drc left to its own run) ran two of the three faults; the third, eco_unchained_flop, was added after it started and ran in the release run.
- The bench's runs took 78 s on the patched copy against the advised 40 s; irq_voice alone needs about 11 s, since three hops of 655,360 cycles are the least that the race and a silent hop need.
- The sign-off's rtl check rests 198 of 27,821 compare points of the ECO layout on random cycles, the registers behind the multipliers as in release 1.0.1; the ECO's final equivalence proves every output and macro and pad pin that they feed.
- The release's mutants check counts the main bench alone, so 15 and 28 stand there; 92, 97 and 105 stand everywhere.
