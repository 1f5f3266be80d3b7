Layout on the frozen outline
============================

The outline was set at RTL freeze from 52% utilization over the L: a 2,378.40 x 2,404.08 um core in a 3,127 um square die (die_area_um2 9,778,129), derived in the floorplan document. The same run fixed the supply markers and the notch fill that the first routed layout and the first sign-off showed, and moved the signal ports to Metal5. ``make gds`` took 13 minutes 40 seconds on four threads (tree 3.2, route 2.1, GDS 5.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Frozen outline
   * - utilization over the L
     - 55.6%
     - 52.1%
   * - router markers
     - 162
     - 0
   * - global route overflow
     - 0
     - 0
   * - func setup at slow
     - +0.204 ns
     - +0.493 ns
   * - func hold at fast
     - +0.057 ns
     - +0.017 ns
   * - mbist hold at fast
     - +0.057 ns
     - +0.003 ns
   * - clk_in insertion at slow (earliest, latest)
     - 1.85, 2.05 ns
     - 2.08, 2.36 ns
   * - clk_in skew at slow, fast
     - 0.20, 0.10 ns
     - 0.29, 0.13 ns

All figures are the flow's own extraction and timing. The floorplan check passed every item on the routed DEF. Hold at the fast corner is met with little margin: the global route left 5 endpoints at -0.021 ns, which repair took to +0.150 ns, and detailed routing brought back to +0.017 ns in func and +0.003 ns in mbist. The sign-off's own extraction gave more margin on the first layout (+0.076 against the flow's +0.057), and its verdict on this one is in the next sign-off record.

The wider core leaves the phase macros an 88 um channel, because a 40 um channel that lay wholly under the notch overflowed the global route at the notch's corner. The notch now holds only the sparse Metal1 to Metal5 and Activ fill that the kit's 800 um window rules require; TopMetal and poly fill stay out of it.
