Release 2.0.2: TDM stop, memory BIST timed at speed, the sample store proved
============================================================================

Release 2.0.2 mends three faults of release 2.0.1 in one new layout run: the TDM bit clock gave one more short pulse after TDM_EN was written to 0, the func mode held bist_active constant so that no at-speed mode timed the paths that it launches, and the rtl check's waiver for the sample store freed every register of the unit. The outline, pads, pin order, macro places, supply grid and spare cell rules are those of release 2.0.1. The flow builds the die anew from the changed RTL and constraints, rather than as a functional ECO on release 2.0.1's routed database: the constraint change gives the repair stages paths that they never saw, which only a run through them repairs, and the spare cells stay unused for a later change.

TDM stop
--------

The TDM transmitter cleared the bit-clock enable that the clock divider reads one cycle after TDM_EN fell, but cleared tdm_fsync and tdm_sdata at once. A rising edge due at the next edge still came, and the edge after cut it: a pulse of one cycle, with the data changing at its rising edge. The unit bench of the TDM transmitter and the clock divider (make unit_tdm, tb/unit/tdm) writes TDM_EN = 0 at every phase of the bit-clock period, at frame starts and inside frames, and starts memory BIST at every bit-clock and PDM phase. It checks that no rising edge of tdm_bclk or of a PDM clock follows the stop, that every output is low from the next edge, that tdm_fsync and tdm_sdata change only where tdm_bclk falls or while it stays low, and the frames' contents. On the RTL of release 2.0.1 (commit 9f73975, run again for this record) it fails::

    ERROR cycle 245095 capture 1001: tdm_bclk is 1, expected 0, after TDM_EN written 0 at capture cycle 1000
    TDM: 1188513 checks, 15 errors

The enable that the divider reads is now the armed flag and TDM_EN together (cd75857), and the bench passes with 1,188,513 checks and 0 errors; it runs in CI. At memory BIST start, the PDM clocks and tdm_bclk already go low at the next clk_in edge, so that a high phase in progress ends after as little as one cycle, with no rise after it; the interface now states that short last pulse, and the bench holds the chip to it.

The TDM multicycle paths keep a setup of five cycles, whose written reason now covers the stops at TDM_EN falling and at memory BIST start: tdm_bclk is low from that edge and does not rise again before a new frame. Hold moves from nine cycles to five, so that it is checked one clk_in cycle after the rising edge, where a stop can come at the earliest. The main bench's TDM receiver and make unit_tdm are the assertions behind them.

bist_active at speed
--------------------

The func constraints no longer set bist_active by case analysis; the mbist constraints hold it at 1, its level while BIST runs (13dd0c0). Its rise and fall are timed at 122.88 MHz at slow with OCV in the func mode, and the placement, tree and route repairs see every path that it launches: the clear pulses of the CIC, sample store and TDM bank gates, the plane read wait and the SPI acknowledge among them. No path needed a multicycle. On the release layout, the flow's timer (laypnr, 6_final.odb with the slow and fast parasitics, func mode) gives for the paths through bist_active's output::

    setup at slow, worst +0.80 ns  u_core.u_samples.window_data[8]   (then window_data[13], [10], ... u_regs.reg_rdata[11])
    hold at fast,  worst +0.27 ns  u_core.u_vad.peak_q[7][3]/SCD

The sign-off's slack check, which times every mode at slow and fast, passed with those paths in it (below).

The sample store's equivalence waiver
-------------------------------------

The sign-off configuration listed u_core.u_samples.* among the retimed registers, which let the rtl check rest everything that the sample store feeds on random cycles. Narrowed to the SRAM request registers named in its reason, the proof failed: 17 registers and 558 macro inputs differed. The counterexample began with pending_q[0] in its reset state and the first sample of microphone 0. Nothing in synthesis moves these registers; the rtl check's RTL reader numbers the elements of a one-bit unpacked array from its top bit, so that by name it paired element j of pending_q with element 7 - j, and of port_write_q and port_enable_q with element 3 - j. The waiver now lists those three arrays alone, which the check pairs by behaviour and proves (54b4ea7); every other register of the unit is paired by name and proved. ``signoff run --only rtl`` passed, 7 of 7 items, with 170 of 28,422 compare points on random cycles, all in the FFT, FIR and detector multipliers and none in the sample store. The same RTL with the three arrays packed also passes, but the RTL stays as it is.

Own netlist models
------------------

On the recording run's layout the own search window check first failed: the bench saw 412 failures, TDM frames from frame 0 carrying garbage, while the gate-level sign-off passed 22 of 22 on the same netlist. The own netlist models' flip-flops woke only on the rising edge of a clear, so a reset synchronizer that started at 0 gave no clear to the registers behind closed clock gates, which kept their random start. A pulse just after time zero now takes a clear or preset on its level (0456bb1), and the check passes on that layout and on the release layout.

Layout
------

The placement stage put down 37 islands, one fewer than release 2.0.1, since the new placement left the macros' shadows nearer to the grid's islands: the 6 x 6 grid less the notch, with two rows in the south strip, gave 36, six rounds of moving them brought the farthest logic cell from 322 to 311 um, and one island added at _60478_ brought it to 289 um. Each island is 27 cells and 342.9 um2, as before: 999 spare and tie cells of 12,688 um2 in all, 777 of them unused spares. Of the 222 tie nets, 101 run on Metal1 and Metal2 alone and 121 also on Metal3 (read from the final DEF). The floorplan check passed on the routed DEF: 52.5% over the L, cells 939,845 um2, 37 islands, scan chains of 1369, 1369, 1368, 1368, 1369 and 1368 flip-flops. make spare_islands found a reserved leaf for all 37 islands: 0 to 6 sinks (none on the leaves of islands 01, 26, 27, 31 and 33), 6 to 125 um from the island's middle (34 um median), arrivals 0.071 ns early to 0.068 ns late of the median register leaf's 2.791 ns at slow and 0.033 ns early to 0.019 ns late of 1.148 ns at fast.

The flow's own timer after the ECO stage: func setup at slow +0.148 ns, hold +0.104 ns at fast and +0.282 ns at slow; shift setup +2.167 ns; mbist setup +0.090 ns; no failing endpoint in any mode.

First release run
-----------------

The first release run cloned e674e4d beside the locked limits and bench into a fresh folder (the lock's files equal to the clone's), with its build folder linked to an empty one, and ran ``make release`` from 00:12. The flow to GDS took 19 minutes, beside a CI run, and the own checks 3 hours 9 minutes, against release 2.0.1's 7 and 32, beside the drc run below: the two gate-level window simulations took most of it, the search window's 69 minutes at about 500 clk_in cycles a second, and each of their Verilator builds about 19 minutes. Every own check passed: floorplan, scan shift through the six chains, four-state, memory BIST through JTAG with good macros and three faults, final equivalence (EQUIVALENT, 3,812 of 3,812 compare points, with the spare cells in the netlist), the ECO sweep trial, IR drop and current density in both windows, clock trunk, insertion delay and skew at slow and fast, and the spare islands. Their figures:

.. list-table::
   :header-rows: 1

   * - Own check
     - Release 2.0.2
   * - search window power (hop 1 end + 266,240, 10,240 cycles)
     - 41.141 mW, core 39.341 mW, pads 1.800 mW
   * - memory BIST group 0 window power
     - 60.519 mW, core 60.480 mW, pads 0.040 mW
   * - static IR drop at 1.25 x, search window, VDD and VSS
     - 0.414% and 0.364% of 1.2 V
   * - static IR drop at 1.25 x, memory BIST window, VDD and VSS
     - 0.535% and 0.459%
   * - current density at 1.25 x, search window: grid, vias, pad connections
     - 16.58% (VSS Metal1), 5.99% (VDD Via1 to Via4), 2.64% (u_pad_vdd_s1)
   * - the same, memory BIST window
     - 14.62% (VSS Metal1), 8.36% (VDD TopVia1), 4.03% (u_pad_vdd_n0)
   * - clock trunk
     - 1,506.890 of 1,509.665 um on Metal4 or Metal5 at twice the least width
   * - clk_in insertion delay and skew, slow and fast
     - 3.091 and 0.561 ns; 1.276 and 0.266 ns (limits 3.5 and 0.6)
   * - ECO sweep trial
     - 1 cell removed (rebuffer1540, an inverter that drives nothing), 0 spares; 777 unused spares left; the run with a loose spare failed, as it must

``signoff run signoff/ssl_chip.toml -j 8 --release`` then ran from 03:40 and ended SIGNOFF FAIL (checks that passed with nothing to add are left out)::

    PASS  bench        16 of 16 items passed        the runs took 143 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        60 of 60 items passed
    PASS  rtl          7 of 7 items passed          204 of 28422 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed          the kit's extra rules were not run: a release of over 10,000 cells
    PASS  lvs          28 of 28 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed, 5988 s
    PASS  mutants      2 of 2 items passed          survivors 13 (all); 92, 97, 102, 109 (control)
    PASS  goals        6 of 6 items passed
    FAIL  faults       12 of 13 items passed, 1092 s
            fail clock_branch_delay_cell: the command exited with 0 and did not print 'clock_tree: fast FAIL skew'
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL ssl_chip (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

Its figures: power 100.66 mW, core 33.50 mW, pads 67.16 mW; cell area 939,845 um2; wire 3,401,805 um; setup +0.229 ns (func and mbist at slow), hold +0.109 ns at fast and +0.293 ns at slow; hop latency 505,560 cycles; 38,581 synthesized cells; IR drop 0.265% at 1 x the workload; coverage 99.06% of lines and 97.51% of branches; mutants 29 of 30 and 16 of 20. The record check found them within its tolerance of runs/signoff.csv.

The failed item is one of the project's planted faults: tests/cases/faults/clock_delay_cell.py made clkbuf_0__00828_ (sg13g2_buf_8, the root of a gated branch with 6 sinks) a sg13g2_dlygate4sd3_1, and the fast clock check then read skew 0.580 ns (0.449 late alone, 0.401 early alone), under the 0.6 ns limit, so it passed where it had to fail. On release 2.0.1's layout the same fault failed the check. The clock check itself did not change; the fault is too weak on this tree, whose fast skew is 0.266 ns. ``make release`` goes on to the hand-off whatever the sign-off gave; that step was still running when the run was stopped, and its result is not recorded.

The branch clock fault
----------------------

Of the depth-0 buffers of the gated branches, only two take a delay cell over their routed pins on this layout: clkbuf_0__00828_, the one above, and clkbuf_0__00882_, whose branch has the longest wire of the two (668 um) but feeds no clk_in register in the func mode; with the cell there, ``make clock_insertion_fast`` read skew 0.266 ns, unchanged. One delay cell on a leaf or at the root of a gated branch can thus stay inside the limit at fast, where the tree's own skew is 0.266 ns. The fault now puts two delay cells in series on one branch (d863211): the highest branch buffer that takes the cell and drives a clock buffer that takes one too, and that buffer, the one of most loads. On the first release run's DEF it made clkbuf_7_4_0__00815_ (2 sinks) and clkbuf_8_6_0__00815_ (4 sinks) sg13g2_dlygate4sd3_1, and the fast clock check failed as it must::

    clock_tree: fast latest 1.975 ns at u_core.u_sh2.u_collar.macro_addr[1]$_DFF_PP0_/CLK
    clock_tree: fast earliest 1.010 ns at u_core.u_cordic.polar_index[2]$_DFF_PP0_/CLK
    clock_tree: fast FAIL skew 0.965 ns over 0.600 ns

The leaf fault picks the same buffer as before (the DEF it writes is byte for byte the old script's). ``signoff run signoff/ssl_chip.toml -j 4 --only faults`` on the first release run's build, with the new fault, passed 9 of 9 faults in 520 s (the four faults planted only at a release left out). The design, the layout and the clock check did not change.

The sign-off's time-outs were doubled (patience = 2, 42e62c7), for the extra rules' drc run below.

Second release run
------------------

The second release run cloned 42e62c7 beside the locked limits and bench into a fresh folder (the lock's files equal to the clone's), with its build folder linked to an empty one, and ran ``make release`` from 06:22. The flow to GDS took 20 minutes. Its final DEF and netlist are byte for byte the first release run's; its GDS differs only in the dates of its library and structure header records (read record by record: 18,010,634 records, the same types and lengths, 1 BGNLIB and 537 BGNSTR records apart), so that the two GDS files hold the same geometry. The own checks ran from 06:42 to 09:47, beside a CI run and the drc run below, and each passed with the same figures as in the first release run (the table above), final equivalence EQUIVALENT again.

``signoff run signoff/ssl_chip.toml -j 8 --release`` then ran from 09:48 and ended SIGNOFF PASS (checks that passed with nothing to add are left out)::

    PASS  bench        16 of 16 items passed        the runs took 158 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        60 of 60 items passed
    PASS  drc          3 of 3 items passed          the kit's extra rules were not run: a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed          170 of 28422 compare points rest on 20000 random cycles
    PASS  lvs          28 of 28 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed, 4717 s
    PASS  mutants      2 of 2 items passed          survivors 13 (all); 92, 97, 102, 109 (control)
    PASS  goals        6 of 6 items passed
    PASS  faults       13 of 13 items passed, 896 s
    PASS  record       18 of 18 items passed
    SIGNOFF PASS ssl_chip: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal the first release run's: power 100.66 mW, core 33.50 mW, pads 67.16 mW; cell area 939,845 um2; wire 3,401,805 um; setup +0.229 ns (func and mbist at slow), hold +0.109 ns at fast and +0.293 ns at slow; hop latency 505,560 cycles; 38,581 synthesized cells; IR drop 0.265% at 1 x the workload; coverage 99.06% of lines and 97.51% of branches; mutants 29 of 30 and 16 of 20. The rtl check rested 170 of 28,422 compare points on random cycles, against 204 in the first run on the same netlist (its random cycles differ from run to run), none in the sample store. The faults check planted all 13 faults and each failed its check; clock_branch_delay_cell made clock_insertion_fast fail as above. The hand-off step (``make handoff``) then wrote the views of the three corners and every hand-off report with no failure, and ``make release`` ended at 11:30 with no failed step, 5 hours 8 minutes after it began.


Extra DRC rules on the released GDS
-----------------------------------

In the release run's clone, once its GDS was written, ``signoff run signoff/ssl_chip.toml -j 2 --only drc --out build/signoff/drc_extra`` ran beside the release run's own checks and sign-off, from 01:03. It failed after 11,303 s::

    ERROR drc          2 of 3 items passed, 11303 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)

The kit's maximal deck, with the 272 extra rules, had not ended after 180 minutes, where release 2.0.1's run of it on the same size of GDS took 6,934 s in all. On two threads the sign-off ran the deck as one job on one thread over the whole die. The GDS's SHA-256 (39e89cc8...) was the same at the run's start and end.

The same command with ``-j 8`` and the doubled time-outs, at 42e62c7 in the same clone and on the same GDS (SHA-256 39e89cc8... at its start), ran from 06:22 to 08:06 beside the second release run. The sign-off split the maximal deck into six parts that ran side by side, and the check passed::

    PASS  drc          3 of 3 items passed, 6228 s
            note: not counted: 934 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
      gds/wires  0 shapes of the database are missing from the GDS
      gds/cells  0 cells differ between the GDS and the database
      deck       ran 863 KLayout rules, density; markers in build/signoff/drc_extra2/drc
      drc_violations 0

The second release run's GDS holds the same geometry (above), so the extra rules pass on the released layout.

Before and after
----------------

Release 2.0.1's figures are those of its release run of eabc3da (runs/r17_release_2_0_1.rst); release 2.0.2's come from the second release run, of 42e62c7, whose figures equal the first's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 2.0.2
     - From
   * - core power on the workload run (bar 33.84 mW)
     - 33.72 mW
     - 33.50 mW
     - sign-off goals
   * - power on the workload run, typical corner
     - 100.87 mW
     - 100.66 mW
     - sign-off power
   * - routed logic cell area
     - 951,687 um2
     - 939,845 um2
     - sign-off goals
   * - spare cells and islands
     - 1,026 cells in 38 islands, 13,031 um2
     - 999 cells in 37 islands, 12,688 um2
     - placement stage, floorplan check
   * - utilization over the L, macros included
     - 52.7%
     - 52.5%
     - floorplan check
   * - worst setup slack, slow corner, every mode
     - +0.342 ns
     - +0.229 ns
     - sign-off slack
   * - worst hold slack, fast and slow
     - +0.107 and +0.307 ns
     - +0.109 and +0.293 ns
     - sign-off slack
   * - hop latency
     - 505,560 cycles
     - 505,560 cycles
     - sign-off bench test=workload
   * - core power of the search window and of memory BIST group 0
     - 39.62 and 60.82 mW
     - 39.34 and 60.48 mW
     - search_window_power, bist_window_power
   * - static IR drop at 1.25 x, search window, VDD and VSS
     - 0.361% and 0.365%
     - 0.414% and 0.364%
     - ir_search
   * - static IR drop at 1.25 x, memory BIST window, VDD and VSS
     - 0.481% and 0.406%
     - 0.535% and 0.459%
     - ir_bist
   * - insertion delay and skew of clk_in at slow
     - 2.610 and 0.521 ns
     - 3.091 and 0.561 ns
     - clock_insertion_slow
   * - insertion delay and skew of clk_in at fast
     - 1.082 and 0.232 ns
     - 1.276 and 0.266 ns
     - clock_insertion_fast
   * - reserved clock leaves
     - 38 of 38 islands, 0 to 6 sinks, 4 to 77 um
     - 37 of 37 islands, 0 to 6 sinks, 6 to 125 um
     - spare_islands
   * - rtl check: compare points on random cycles
     - 168 of 28,416, the whole sample store freed by its waiver
     - 204 of 28,422, none in the sample store
     - sign-off rtl
   * - bench coverage
     - 99.06% of lines, 97.51% of branches
     - 99.06% of lines and 97.51% of branches
     - sign-off coverage
   * - mutants
     - 28 of 30, 16 of 20 (main bench)
     - 29 of 30 and 16 of 20
     - sign-off mutants

The insertion delay at slow rose by 0.48 ns, measured from the pad with the constraints' derates, and skew by 0.04 ns; both stay inside their limits. The tree is the flow's own on a new placement, and no trial of the tree stage was run for this release.

Not run or open
---------------

- The first release run's hand-off step was still running when that run was stopped; its result is not recorded.
- ``make signoff`` was not run on its own from a clean checkout; the release run's step stands for it.
- Mutants: 13 survives the main bench, which alone counts at a release; 92, 97, 102 and 109 survive among the control mutants. The draw differs from release 2.0.1's, since the RTL changed.
- The bench's runs took 158 s against the advised 40 s, on this machine and beside other runs.
- The rtl check rested 170 of 28,422 compare points on random cycles in the second release run (139 in the FFT, 26 in the FIR, 5 in the detector) and 204 in the first, none in the sample store; its RTL reader's numbering of one-bit unpacked arrays is worked with by the three listed arrays.
- A write of TDM_EN = 1 taken one cycle before capture cycle 0 gives a first tdm_bclk high phase of four cycles, which the interface states and which is not changed.
- 121 of the 222 tie nets also run on Metal3, where the plan asks for Metal1 and Metal2.
- The island count (37) and size (27 cells, 342.9 um2) exceed the plan's estimates (about 32 and about 23 cells).
- Five islands' reserved leaves drive no sink; their arrivals are estimates with the spare flip-flops' clock pins as load and no wire.
- Skew at slow is 0.561 ns of 0.6 and insertion delay 3.091 ns of 3.5, each closer to its limit than in release 2.0.1; no tree trial was run.
- The ECO sweep trial removes, in memory, one inverter of the routed layout that drives nothing (rebuffer1540); the layout keeps it.
- The memory BIST window draws 60.48 mW of core power against the search window's 39.34 mW.
- The extra rules ran on the first release run's GDS file, whose geometry the second's equals record by record; they were not run on the second's file itself.
