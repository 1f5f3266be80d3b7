First routed layout
===================

The four-lane design went from placement through the clock tree, routing, finish and GDS stages on the plan's first outline (``make gds``; about 4 minutes for the tree, 3 for routing and 5 for the GDS on four threads). This layout was saved as the snapshot that the first whole sign-off run judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's own extraction
     - Sign-off (slack, electrical)
   * - func setup, slow
     - +0.204 ns
     - +0.345 ns
   * - func hold, fast
     - +0.057 ns
     - +0.076 ns
   * - func hold, slow
     - +0.227 ns
     - +0.266 ns
   * - shift and mbist
     - met
     - met
   * - global route overflow
     - 0
     - 
   * - antenna violations
     - 0
     - 
   * - router markers
     - 162, all between VDD and VSS
     - 
   * - clk_in insertion at slow
     - 1.84 to 2.06 ns (limit 3.5)
     - 
   * - clk_in skew, slow and fast
     - 0.22 and 0.10 ns (limit 0.6)
     - 
   * - standard cells
     - 52,855, of which about 1,850 hold buffers
     - 

The worst setup path is still a CORDIC double rotation, from ``y_q[0][23]`` to ``y_q[1][26]``; its source flop drives 0.27 pF over four loads. Hold repair put most of its buffers ahead of the SRAM data pins, as the plan's review foresaw (R11).

The 162 router markers were already in the placed database. About 35 come from the back-to-back macro pairs, whose Metal4 supply pins touch because the macros abut; about 125 are overlapping TopVia2 arrays at the core ring's corners; two are Metal4 spacing. The fill also covered the north-east notch, which must stay empty. All three are fixed in the floorplan, grid and GDS stages for the next layout, together with the outline that 52% utilization over the L gives.

spi_sck and jtag_tck show about 1.0 ns between their rising- and falling-edge registers. The cause is the input pad, whose falling output comes about 1.1 ns after its rising one; the trees are balanced. At 50 ns periods it costs nothing.
