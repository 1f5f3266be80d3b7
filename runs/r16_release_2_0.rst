Release 2.0
===========

Release 2.0 is release 1.1's function on a new layout with the same outline, pads and pin order, whose core draws 33.18 mW on the workload run against release 1.1's 51.94 mW. The RTL, flow and checks that give it are in runs/r15_release_2_0_layout.rst and runs/r14_power_breakdown.rst.

The release run of commit 027f4df built it from a fresh clone with an empty build folder, standing beside the locked limits and bench, and ran ``make release``: synthesis and the flow to GDS, the own checks, ``signoff run signoff/ssl_chip.toml -j 8 --release`` and ``make handoff``. It took 7,179 s, exited 0 and ended SIGNOFF PASS with 31 checks passed (below). It is the release run of release 2.0. A drc run of its own with the kit's extra rules judged the GDS that it handed off (below).

An earlier release run, of 61c6637, ended SIGNOFF FAIL on the faults check alone: three of the project's ten faults, written on release 1.1's layout, no longer made their checks fail. Commit b2c0f4d mended the three faults and changed nothing in the design, flow or checks, and a whole sign-off at the release bars on the same layout then passed. 027f4df adds only documents to b2c0f4d.

Runs before the release
-----------------------

- Recording: a clone of 552e79e built the layout with ``make gds`` (7 minutes 52 s) and ran ``signoff run signoff/ssl_chip.toml -j 6 --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc,clocks,goals --record`` on it. All eleven checks passed, and the 16 figures it wrote are runs/signoff.csv as committed in de19e2f. The release layout is the same: its final DEF equals the recording's byte for byte, since the flow runs on a fixed thread count and the later commits changed only a check script and the record.
- Own checks on the same clone: every one passed but the clock trunk, which failed on a 0.070 um Metal5 piece of the trunk net at the least width, at (1485.120, 1338.960). The router had split a 0.4 um wire there and drawn the first 0.070 um as a taper of the default rule, whose metal lies wholly inside the wide wire's. The check now lists such a piece as inside wide metal and passes it, and fails on a copy of the layout with one 11.28 um trunk wire made a taper (61c6637). The BIST window's proof, which had failed on the previous build of this layout because a BIST enable started high in the netlist's random start, passed with the window at its place (552e79e).
- A first release run on de19e2f was stopped 40 minutes in, in its own checks, once the clock trunk failure was known, and the release run started again from a new clone of 61c6637.
- Extra rules on the recording's GDS: ``signoff run signoff/ssl_chip.toml -j 2 --only drc`` with its own ``--out`` ran 863 rules in 9,155 s and passed with no marker, other than the 934 that the command notes and does not count where the kit's bond pad meets its I/O cell. That GDS differs from the released one in 3,210 bytes, the stream's dates.

First release run, 61c6637
--------------------------

It took 8,263 s and exited 2: the flow to GDS 9 minutes, the own checks 49, the sign-off 78 and the hand-off 2. Every own check passed and the hand-off package was written. ``signoff run signoff/ssl_chip.toml -j 8 --release`` on 61c6637 (checks that passed with nothing to add are left out)::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed        the runs took 105 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        60 of 60 items passed
    PASS  power        4 of 4 items passed          100.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  coverage     3 of 3 items passed          99.059% of lines, 97.511% of branches
    PASS  ir           2 of 2 items passed          VDD 0.24842%, VSS 0.27925% (at most 1.6)
    PASS  drc          3 of 3 items passed          ran 591 KLayout rules, density; the extra rules not run, a release of over 10,000 cells
    PASS  lvs          28 of 28 items passed        compared 254031 instances, 52738 nets and 46 ports
    PASS  rtl          7 of 7 items passed          205 of 28416 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed          28 of 30 and 16 of 20
    PASS  goals        6 of 6 items passed
    FAIL  faults       7 of 10 items passed
            error final_netlist_gate: the fault's build failed, which is no catch: no sg13g2_xor2_1 reads
                  \u_core.u_samples.hop_count[11] in build/pnr/6_final.v
            fail search_load_ir: the command exited with 0 and did not print 'ir_scaled: FAIL VDD'
            fail search_load_current_density: the command exited with 0 and did not print 'current_density: FAIL'
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL ssl_chip (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

The other checks (design, size, structure, placement, antenna, crossings, grid, equiv, parasitics, electrical, corners, routing, clocks, exceptions, constrained, sdc, macros) passed too. The goals are core_power_mw 33.18 (at most 41.5), pad_power_mw 67.15 (at most 67.16), cell_area_um2 934,062 (at most 963,000) and the locked limits' die area. Every recorded figure lay within 2% of runs/signoff.csv; they are the recording's to the digit.

The three faults and their mends (b2c0f4d):

.. list-table::
   :header-rows: 1

   * - Fault
     - Why it missed
     - Mend
   * - final_netlist_gate
     - it turned the sg13g2_xor2_1 that reads hop_count[11] into an exclusive-nor, and the new netlist has no such gate. Made on the one xor that reads hop_count[15], or on the TDM bit counter's, the equivalence proof found the changed register but no trace from it to a port, and ended with no answer (exit 2, "equivalence: FAIL no answer within 3600 s") rather than the difference the fault asks for. The sample store's registers now lie behind bank gates.
     - the inverter that drives the data input of the SPI shift register's last bit, whose output is spi_miso, becomes a buffer; ``make final_equivalence`` on that netlist printed "equivalence: FAIL build/pnr/6_final.v differs from the RTL" in 56 s, with the difference traced to the spi_miso pad
   * - search_load_ir
     - four times the search window's power gives 4 x 0.413% = 1.65% of drop, under the 2% limit, since the new layout's search window draws 39.06 mW against release 1.1's 65.35 mW
     - eight times its power
   * - search_load_current_density
     - four times gives 51% of the limit on the worst judged grid piece, under 60%
     - eight times its power

The faults of the BIST window, at six times its power, were caught (ir_scaled: FAIL VDD, current_density: FAIL), as were the other five.

The search window's faults run only at a release. Their build and command, run by hand on a clone of b2c0f4d with the release layout's DEF and search window table (``tests/cases/faults/heavier_load.py build/search_power/instances.tsv 8``, ``make grid_solve``, then ``make ir_grid`` and ``make current_density_grid``), gave "ir_scaled: FAIL VDD" at 3.304% (VSS 3.361%) and "current_density: FAIL" at 97.36% (VDD Metal1 grid) and 102.19% (VSS), each with exit 2.

Whole sign-off after the mend
-----------------------------

``signoff run signoff/ssl_chip.toml -j 8 --release`` ran in the recording's clone, brought to b2c0f4d with no change left in its tree, on the layout and own-check outputs that it had built (the final DEF and netlist equal the release run's byte for byte). It took 86 minutes beside the drc run above and ended::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed        the runs took 75 s in all
    PASS  mutants      2 of 2 items passed          survivors 12, 15 (all) and 92, 97, 103, 110 (control)
    PASS  faults       10 of 10 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ssl_chip: 31 passed; not applicable: frozen, rebuilt, levels

Every other check passed with the release run's figures. This is a whole sign-off of the release 2.0 layout at the release bars, from a clean checkout of b2c0f4d, but not the release run: that rebuilds from a fresh clone of one commit with an empty build folder and writes the hand-off package, and has not been run on b2c0f4d.

Release run of 027f4df
----------------------

A fresh clone of 027f4df beside the locked limits and bench, with build/ a link to an empty folder, ran ``make release`` from 19:18 to 21:18 UTC: 7,179 s, exit 0. The flow to GDS took 7 minutes, the own checks 42, the sign-off 69 and the hand-off 1, with the drc run below beside them from the eighth minute on. Every own check passed, with the figures of the release run of 61c6637 to the digit, and ``make handoff`` wrote the package into build/views: its GDS is the routed layout's 6_final.gds, byte for byte. ``signoff run signoff/ssl_chip.toml -j 8 --release`` (checks that passed with nothing to add are left out)::

    PASS  lock         3 of 3 items passed
    PASS  bench        16 of 16 items passed        the runs took 94 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        60 of 60 items passed
    PASS  power        4 of 4 items passed          100.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
    PASS  coverage     3 of 3 items passed          99.059% of lines, 97.511% of branches
    PASS  ir           2 of 2 items passed          VDD 0.24842%, VSS 0.27925% (at most 1.6)
    PASS  drc          3 of 3 items passed          ran the main rules and density; the extra rules not run, a release of over 10,000 cells
    PASS  lvs          28 of 28 items passed
    PASS  rtl          7 of 7 items passed          168 of 28416 compare points rest on 20000 random cycles
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed          28 of 30 and 17 of 20; survivors 12, 15 (all) and 92, 97, 103 (control)
    PASS  goals        6 of 6 items passed
    PASS  faults       10 of 10 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ssl_chip: 31 passed; not applicable: frozen, rebuilt, levels

The other checks (design, size, structure, placement, equiv, antenna, crossings, grid, parasitics, electrical, corners, constrained, clocks, exceptions, sdc, routing, macros) passed too. Its figures: power 100.33 mW, core 33.176 mW, pads 67.154 mW; clock network 8.226, sequential 20.292, combinational 1.054, macros 3.604, leakage 0.148 mW; cell area 934,062 um2; wire length 3,408,370 um; setup +0.4961 ns and hold +0.0687 ns (fast; +0.2658 at slow); hop latency 505,560 cycles; 38,618 synthesized cells. They equal the release run of 61c6637's, and ``make power_breakdown`` on this run's power table gave the breakdown below to the digit. In the mutants check, 110 (u_samples.stage1_q stuck at 1), which survived the main bench in the release run of 61c6637, was proved equivalent this time and is not counted, so the control mutants stand at 17 of 20 against 16; its only effect is a staging gate opened more often than needed, which the clock gate monitor's bench catches. The other survivors are the same.

Extra DRC rules on the released GDS
-----------------------------------

In the release clone of 027f4df, ``signoff run signoff/ssl_chip.toml -j 2 --only drc --out build/signoff/drc_extra`` judged the GDS that the release run wrote and handed off. It started once the GDS was written, ten minutes into the release run, and the GDS's SHA-256 was the same at its start and its end::

    PASS  drc          3 of 3 items passed, 7292 s
            note: not counted: 934 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It ran 863 rules (591 main and density, 272 extra) and counted no marker; 0 shapes of the database were missing from the GDS and 0 cells differed. The kit's memory, pad and filler cells are black boxes to it, as in every earlier release.

The same run in the release clone of 61c6637, started once that release run's sign-off had begun::

    PASS  drc          3 of 3 items passed, 9016 s
            note: not counted: 934 markers inside black boxes, where a bond pad meets its I/O cell
                  (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

It too ran 863 rules and counted no marker, with no shape missing and no cell differing.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are those of its release run (runs/r13_release_1_1.rst), except power by kind and by unit, which come from its layout rebuilt from 69b5a91 with ``make eco_gds`` and judged by ``signoff run signoff/ssl_chip_eco1.toml --only power`` (119.104 mW, equal to its release run's) and ``make power_breakdown``. Release 2.0's come from the release run of 027f4df, whose figures equal the release run of 61c6637's but for the mutants check's draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
     - Check
   * - power on the workload run, typical corner
     - 119.10 mW
     - 100.33 mW
     - sign-off power
   * - core power (power_mw - pad_power_mw)
     - 51.94 mW
     - 33.18 mW (goal at most 41.5)
     - sign-off goals
   * - clock network
     - 11.92 mW
     - 8.23 mW
     - sign-off power
   * - sequential
     - 29.27 mW
     - 20.29 mW
     - sign-off power
   * - combinational
     - 0.99 mW
     - 1.05 mW
     - sign-off power
   * - macros
     - 9.77 mW
     - 3.60 mW
     - sign-off power
   * - pads
     - 67.16 mW
     - 67.15 mW (goal at most 67.16)
     - sign-off power and goals
   * - leakage, within the above
     - 0.149 mW
     - 0.148 mW
     - sign-off power
   * - routed logic cell area
     - 917,085 um2
     - 934,062 um2 (goal at most 963,000)
     - sign-off goals, floorplan check
   * - utilization over the L
     - 52.0%
     - 52.4%
     - floorplan check
   * - synthesized cells
     - 41,900
     - 38,618
     - sign-off size
   * - worst setup slack, slow, every mode
     - +0.556 ns
     - +0.496 ns
     - sign-off slack
   * - worst hold slack
     - +0.104 ns (fast)
     - +0.069 ns (fast; +0.266 at slow)
     - sign-off slack
   * - hop latency, workload run
     - 504,792 cycles
     - 505,560 cycles (at most 600,000)
     - sign-off bench
   * - IR drop at 1.25 x the search window, VDD and VSS
     - 0.663%, 0.608% (65.35 mW of core power)
     - 0.413%, 0.420% (39.06 mW)
     - ir_search
   * - IR drop at 1.25 x the memory BIST group 0 window, VDD and VSS
     - not run (the window is new)
     - 0.490%, 0.426% (60.30 mW)
     - ir_bist
   * - sign-off IR drop at 1 x the workload, VDD and VSS
     - 0.377%, 0.338%
     - 0.248%, 0.279%
     - sign-off ir
   * - worst judged current density, search window: grid, vias, pad connections
     - 21.03% (VSS Metal1 grid); 10.09% (VDD TopVia1); 4.23%, 3.42%
     - 12.77% (VSS Metal1 grid); 7.11% (VSS Via1); 2.66%, 2.19%
     - current_density_search
   * - worst judged current density, BIST window: grid, vias, pad connections
     - not run
     - 14.30% (VDD Metal1 grid); 8.37% (VDD TopVia1); 4.03%, 3.06%
     - current_density_bist
   * - clk_in insertion delay and skew, slow
     - 2.331 ns, 0.466 ns
     - 2.396 ns, 0.575 ns (at most 3.5 and 0.6)
     - clock_insertion_slow
   * - clk_in insertion delay and skew, fast
     - 0.989 ns, 0.208 ns
     - 1.021 ns, 0.250 ns
     - clock_insertion_fast
   * - clock trunk at twice the width on Metal4 and Metal5
     - 1,654.7 um
     - 1,493.0 um
     - clock_trunk
   * - clk_in flip-flops on chains; chain lengths
     - 8,003; 1,334, 1,334, 1,334, 1,334, 1,334, 1,333
     - 8,211; 1,369, 1,369, 1,368, 1,368, 1,369, 1,368
     - floorplan check
   * - final equivalence with the RTL, scan_en held low
     - 3,626 of 3,626 compare points
     - 3,812 of 3,812 compare points
     - final_equivalence
   * - coverage of lines and branches, main bench
     - 99.0%, 97.4%
     - 99.1%, 97.5%
     - sign-off coverage
   * - mutants caught by the main bench
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20 (16 of 20 in the release run of 61c6637, where 110 was counted as a survivor rather than proved equivalent)
     - sign-off mutants
   * - wire length
     - 3,518,765 um
     - 3,408,370 um
     - sign-off routing

The clock network's figure is the sign-off's own (clock buffers, inverters and gates with their wires); the power breakdown's clock tree row of 8.09 mW leaves the gates out. Release 1.1's current density row is that of its check as it then stood, which judged Metal1 cell pins as grid; the present check notes them (20.59% on VDD and 21.43% on VSS in the search window) and does not judge them.

By unit, from ``make power_breakdown`` on both sign-off power tables:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 (mW)
     - Release 2.0 (mW)
   * - clock tree buffers and inverters
     - 11.91
     - 8.09
   * - u_ph0 and u_ph1 (phase macros and their read data)
     - 9.61
     - 3.08
   * - u_peak
     - 6.30
     - 3.27
   * - u_regs
     - 4.02
     - 4.00
   * - u_cic
     - 4.01
     - 0.88
   * - u_corr
     - 2.40
     - 2.57
   * - u_samples
     - 2.35
     - 1.13
   * - u_plane, u_fft, u_fir
     - 1.23, 1.21, 1.05
     - 1.22, 1.20, 1.04
   * - u_tdm
     - 1.18
     - 0.19
   * - u_vad
     - 0.55
     - 0.42
   * - the other eleven macro wrappers
     - 5.57
     - 5.55
   * - the rest (clock and reset, CORDIC, SPI, PDM, BIST controller, fill and taps)
     - 0.55
     - 0.54
   * - core
     - 51.94
     - 33.18

By kind, the breakdown gives 17.75 mW to flip-flops on the ungated tree (27.42 in release 1.1), 2.54 mW to the 4,325 flip-flops behind the gates (1.85 mW for 2,051), 0.13 mW to the 66 gates themselves (0.01 for 4) and 0.92 mW to the bin row (1.73).

Not run or open
---------------

- Mutants, in the release run of 027f4df: 12 (the clock pin of u_tdm.g_latest[4]'s gate inverted) survives the main bench, which alone counts at a release, and is caught by the clock gate monitor's bench; 110 (u_samples.stage1_q stuck at 1) was proved equivalent there, and in the release run of 61c6637 it survived the main bench and was caught by the monitor's. ``make ci`` on b2c0f4d, whose mutants check draws the same mutants and runs every bench, left 15, 92, 97 and 103. 15 (u_tdm.active_q never reset) survives every bench, since its only effect is a clear pulse into banks that rst_n has already cleared; 92, 97 and 103 stand as in earlier releases (runs/r03_mutants.rst).
- The bench's runs took 94 s against the advised 40 s in the release run of 027f4df (105 s in that of 61c6637), with the drc run beside them.
- The sign-off's rtl check rests 168 of 28,416 compare points on random cycles in the release run of 027f4df (205 in that of 61c6637); the own final equivalence proves all 3,812 of its compare points.
- The memory BIST window draws 60.30 mW of core power against the search window's 39.06 mW, mostly in the broadcast pattern bits on the idle macros' data pins; both windows are judged, and nothing was changed to lower it.
- The tree script's gate move has no effect with the present tree builder, which places the gates itself (doc/floorplan.rst, Clock tree).
- Margins: skew at slow is 0.575 ns of 0.6, and hold at fast +0.069 ns.
