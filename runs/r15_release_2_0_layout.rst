Release 2.0 layout
==================

Release 2.0 takes the core's power on the workload run from release 1.1's 51.94 mW to 33.18 mW, against a goal of at most 41.5 mW, with the pads at 67.15 mW as before. The RTL changes are the two that the breakdown (runs/r14_power_breakdown.rst) planned: phase-row reuse at four slots in the correlation engine, and 53 clock gates on register banks that load seldom, with 9 more in the engine. The flow builds a clock tree of smaller leaf buffers at a slew aim of 0.15 ns. Outline, pads, pin order, macro places and the supply grid are release 1.1's.

Runs
----

Three layouts of the full design were built with ``make gds``, each on four threads, and judged by ``signoff run signoff/ssl_chip.toml --only power`` on its own folder.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sources
     - Core power (mW)
     - Clock network (mW)
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
   * - release 1.1 (rebuilt from 69b5a91)
     - release 1.1
     - 51.94
     - 11.92
     - +0.556
     - +0.104
   * - merged sources, first layout
     - release 1.1 merged
     - 52.55
     - 12.54
     - +0.235
     - +0.063
   * - i1: reuse and bank gates, release 1.1's tree settings
     - 598174b's RTL
     - 34.18
     - 9.14
     - +0.287
     - +0.053
   * - i2: the same, power tree
     - 598174b
     - 33.18
     - 8.23
     - +0.435
     - +0.063

Slack figures are the flow's own at its finish stage, except release 1.1's, which are its sign-off's. Both new layouts routed with no overflow and no violation left by the router.

Power against the estimate
--------------------------

``make power_breakdown`` on the i2 run, against the same sum on release 1.1:

.. list-table::
   :header-rows: 1

   * - Change
     - Units
     - Release 1.1 (mW)
     - i2 (mW)
     - Saved
     - Estimate
   * - phase-row reuse
     - u_ph0, u_ph1, u_corr
     - 12.01
     - 5.65
     - 6.36
     - 6.8
   * - CIC gates
     - u_cic
     - 4.01
     - 0.88
     - 3.13
     - 3.5
   * - peak search gates
     - u_peak
     - 6.30
     - 3.27
     - 3.04
     - 3.0
   * - sample store gates
     - u_samples
     - 2.35
     - 1.13
     - 1.23
     - 1.2
   * - TDM gates
     - u_tdm
     - 1.18
     - 0.19
     - 0.99
     - 1.1
   * - detector gate
     - u_vad
     - 0.55
     - 0.42
     - 0.13
     - 0.1
   * - clock tree
     - clock buffers and inverters
     - 11.91
     - 8.09
     - 3.81
     - 2.0

The clock tree gave more than its estimate. Of its 3.81 mW, the gates stopped about 2.8 (i1 against release 1.1) and the power tree settings about 1.0 (i2 against i1). The breakdown's estimate for the tree left the tree settings out.

Clock tree
----------

The leaves are sg13g2_buf_2 with a slew aim of 0.15 ns at the slow corner, the upper levels sg13g2_buf_1 to sg13g2_buf_16, and the root sg13g2_buf_8 over the trunk. A first trial without sg13g2_buf_16 brought the clock to the CORDIC gate 0.38 ns later than the other branches and missed the routed skew at slow (0.609 ns against 0.6), so that cell stayed in the tree. Leaves of sg13g2_buf_1 needed 2,635 leaf buffers and drew more than sg13g2_buf_2. ``repair_timing -recover_power`` after the tree saved 0.007 mW for 0.19 ns of setup slack and was dropped. The floorplan document gives the alternatives.

Mutants in the new logic
------------------------

A mutants run on the RTL of the bank gates (``signoff run --only coverage,mutants``) counted 28 of 30 and 17 of 20 by the main bench alone. Four of the drawn mutants lay in the new gates' logic:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict
   * - 12
     - stage3_q inverted in the sample store's staging gate enable
     - caught
   * - 103
     - not bist_active stuck at 0 in the CIC's active term
     - caught
   * - 13
     - clock pin of u_tdm.g_latest[4]'s gate inverted
     - survives the main bench, caught by the clock gate monitor's bench. That bank is read only at the frame's end, so a load half a cycle early looks the same at the ports.
   * - 16
     - u_tdm.active_q loses its reset
     - survives. Its only effect is a one-cycle clear pulse right after reset into banks that rst_n has already cleared, so no test can see it at the ports, and the mutation check did not prove that within its time.

An earlier draw found a survivor in a gate on microphone 7's buffer entry and latest sample. Microphone 7 comes last in every burst, so a gate stuck open there still ends on microphone 7's value, which is the case design review P4 excludes from gating. Those two banks were returned to the ungated tree with their load enables.

Sign-off
--------

The whole sign-off, the own checks and the release run of the i2 layout are in runs/r16_release_2_0.rst. Mutant numbers differ from draw to draw: the release run's draw names the TDM gate's inverted clock pin 12 and the unreset active_q 15.
