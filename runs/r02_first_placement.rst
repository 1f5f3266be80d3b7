First placement
===============

The four-lane netlist went through the floorplan, power grid, scan swap, global placement, stitching by location, design repair and detailed placement (``make place``, about 40 s on four threads). Slack is from the placement stage's own report at the slow corner (1.08 V, 125 C), func mode, with 3% setup uncertainty, 5% derates and placement-estimated wires, and with ideal clocks, since no tree exists yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells
     - 48,411 (14,391 buffers and inverters)
   * - cell area
     - 0.870 mm2
   * - utilization over the L
     - 54.6%
   * - scan chains
     - 6, of 1,323 to 1,324 flip-flops
   * - WNS, clk_in
     - +0.091 ns
   * - WNS, all groups
     - -0.965 ns (tdm_bclk)
   * - TNS, all groups
     - -1.881 ns

The clk_in paths meet the period. The worst are the CORDIC's double rotations (``y_q[0]`` to ``x_q[1]``, 33 to 39 cells of logic), and the next are the SRAM read data into the wrappers' first flip-flops (+0.27 ns).

The two failing endpoints are tdm_fsync and tdm_sdata. Each path is the flip-flop, four inverters and the output pad, which alone takes 3.56 ns into the 5 pF board load. The capture clock tdm_bclk is forwarded through an identical pad from a flip-flop on the same clk_in tree, but with ideal clocks its latency is counted as zero. With the tree built and clocks propagated, the bit clock's own pad and flip-flop delay (about 3.9 ns) add to the required time, so the path is expected to pass by about 3 ns. This is an estimate that the clock-tree stage must confirm.

The stage checks that nothing is unconstrained. Its first run stopped on scan_out, which the stitched chains drive and the func and mbist constraints did not bound. They are now bounded by the shift period with a written reason. The early sign-off run on this DEF passed lock, sdc, constrained and exceptions in every mode and corner, and the floorplan check passed every item.
