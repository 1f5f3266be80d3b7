Runs
====

Each row is one run of the flow on the full design, with the figure of the stage it reached. Slack is at the slow corner (1.08 V, 125 C) in the func mode unless stated. A record of each run that decided something is beside this table, and the last column names the commit that landed it, or the commit that the release run judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
     - Landed in
   * - synthesis, LANES = 6
     - synthesis
     - -1.74
     - -312
     - 
     - 
     - 
     - 0.718
     - r01_first_synthesis
     - cbe7a45
   * - synthesis, LANES = 4
     - synthesis
     - -1.66
     - -248
     - 
     - 
     - 
     - 0.704
     - r01_first_synthesis
     - cbe7a45
   * - first placement, LANES = 4
     - detailed placement
     - -0.965 (clk_in +0.091)
     - -1.881
     - 
     - 
     - 
     - 0.870
     - r02_first_placement
     - 2590f55
   * - first route, plan's outline
     - GDS
     - +0.204 (sign-off +0.345)
     - 0
     - +0.057 (sign-off +0.076)
     - 0
     - 162 (supply only)
     - 0.916
     - r04_first_route
     - 5bff2e4
   * - frozen outline, 52% over the L
     - GDS
     - +0.493
     - 0
     - +0.003 (mbist, fast)
     - 0
     - 0
     - 0.918
     - r06_frozen_outline
     - 966e6c9
   * - scan enable gate trial
     - detailed placement
     - -3.012
     - -44.3
     - 
     - 
     - 
     - 0.871
     - r07_scan_enable_gate_trial
     - 014c883
   * - second whole sign-off, frozen outline
     - sign-off
     - +0.586
     - 0
     - +0.034
     - 0
     - 0 router; 4,825 fill DRC
     - 0.918
     - r08_second_signoff
     - 975cb17
   * - scan enable gate in the RTL, wider memory BIST
     - detailed placement
     - -0.941
     - -1.873
     - 
     - 
     - 
     - 0.874
     - r09_scan_enable_gate_and_eco
     - 596c923
   * - same, routed with the ECO stage
     - GDS
     - +0.546
     - 0
     - +0.100 (fast)
     - 0
     - 0
     - 0.917
     - r09_scan_enable_gate_and_eco
     - 596c923
   * - third whole sign-off
     - sign-off
     - +0.556
     - 0
     - +0.104
     - 0
     - 0 router; 0 DRC
     - 0.917
     - r10_third_signoff
     - 596c923
   * - whole sign-off after the recording, SIGNOFF PASS
     - sign-off
     - +0.556
     - 0
     - +0.104
     - 0
     - 0 router; 0 DRC
     - 0.917
     - r10_third_signoff
     - e680261
   * - release run, fresh clone, make release
     - sign-off at the release bars, SIGNOFF PASS
     - +0.556
     - 0
     - +0.104
     - 0
     - 0 router; 0 DRC
     - 0.917
     - r11_release
     - judged 22c8a6b
   * - release 1.0.1 run, fresh clone beside the locked limits, make release; drc with the extra rules on the same GDS
     - sign-off at the release bars, SIGNOFF PASS
     - +0.556
     - 0
     - +0.104
     - 0
     - 0 router; 0 DRC, extra rules included
     - 0.917
     - r12_release_1_0_1
     - judged f0280e9
   * - ECO trial, new cells beside the target registers, both new flops on the IRQ_EN flop's clock leaf
     - ECO finish, failed on a clock leaf's fanout
     - +0.546
     - 0
     - +0.100 (fast)
     - 0
     - 0 router
     - 0.917
     - r13_release_1_1
     - trial, not kept
   * - ECO trial, second flop on the nearest ungated leaf of any depth
     - ECO finish
     - +0.546
     - 0
     - -0.247 (slow); -0.133 (fast)
     - 0
     - 0 router
     - 0.917
     - r13_release_1_1
     - trial, not kept
   * - ECO trial, leaves at the CTRL leaves' depth, new cells beside the target registers
     - ECO finish; 159 endpoints moved over 50 ps
     - +0.546
     - 0
     - +0.100 (fast)
     - 0
     - 0 router
     - 0.917
     - r13_release_1_1
     - trial, not kept
   * - ECO with each new cell placed by its nets; whole ECO sign-off with --record, drc left to its own run
     - sign-off, 30 checks passed
     - +0.556
     - 0
     - +0.104
     - 0
     - 0 router
     - 0.917
     - r13_release_1_1
     - 53ae424
   * - drc with the extra rules on the ECO's GDS
     - drc, 863 rules
     - 
     - 
     - 
     - 
     - 0 DRC, extra rules included
     - 
     - r13_release_1_1
     - judged the ECO layout of 69b5a91 (same DEF)
   * - release 1.1 run, fresh clone beside the locked limits, make release: frozen layout and ECO, both configurations side by side
     - sign-off at the release bars, SIGNOFF PASS for ssl_chip and ssl_chip_eco1
     - +0.556
     - 0
     - +0.104
     - 0
     - 0 router; 0 DRC
     - 0.917
     - r13_release_1_1
     - judged 69b5a91
   * - merged sources, first layout (release 1.1 function, new layout), make gds and sign-off power
     - GDS; power 119.71 mW, core 52.55 mW
     - +0.235
     - 0
     - +0.063 (fast)
     - 0
     - 0 router
     - 0.932 (design area less macros)
     - r14_power_breakdown
     - 
   * - release 1.1 layout rebuilt from 69b5a91 (make eco_gds), sign-off power for the breakdown
     - power, 119.10 mW, core 51.94 mW
     - 
     - 
     - 
     - 
     - 
     - 0.917
     - r14_power_breakdown
     - judged 69b5a91
   * - i1: phase-row reuse at four slots and 62 new clock gates, release 1.1's tree settings, make gds and sign-off power
     - GDS; power core 34.18 mW
     - +0.287
     - 0
     - +0.053 (fast)
     - 0
     - 0 router
     - 
     - r15_release_2_0_layout
     - 29813e7
   * - i2: the same with the clock tree for power (sg13g2_buf_2 leaves, slew aim 0.15 ns), make gds and sign-off power
     - GDS; power 100.33 mW, core 33.18 mW
     - +0.435
     - 0
     - +0.063 (fast)
     - 0
     - 0 router
     - 0.934
     - r15_release_2_0_layout
     - 29813e7
   * - i2 rebuilt from a clone of 552e79e, recording run (signoff --only with --record) and own checks
     - eleven checks passed; own checks passed but the clock trunk
     - +0.496
     - 0
     - +0.069 (fast)
     - 0
     - 0 router
     - 0.934
     - r16_release_2_0
     - judged 552e79e
   * - the same GDS, drc with the kit's extra rules
     - drc passed, 863 rules
     - 
     - 
     - 
     - 
     - 0 DRC, extra rules included
     - 
     - r16_release_2_0
     - judged 552e79e
   * - release run from a fresh clone, make release
     - sign-off at the release bars, SIGNOFF FAIL on faults alone (7 of 10)
     - +0.496
     - 0
     - +0.069 (fast)
     - 0
     - 0 router; 0 DRC
     - 0.934
     - r16_release_2_0
     - judged 61c6637
   * - the released GDS, drc with the kit's extra rules
     - drc passed, 863 rules
     - 
     - 
     - 
     - 
     - 0 DRC, extra rules included
     - 
     - r16_release_2_0
     - judged 61c6637
   * - whole sign-off at the release bars after the faults' mend, same layout
     - SIGNOFF PASS, 31 checks passed
     - +0.496
     - 0
     - +0.069 (fast)
     - 0
     - 0 router; 0 DRC
     - 0.934
     - r16_release_2_0
     - judged b2c0f4d
   * - release run from a fresh clone, make release
     - SIGNOFF PASS at the release bars, 31 checks passed; hand-off written
     - +0.496
     - 0
     - +0.069 (fast)
     - 0
     - 0 router; 0 DRC
     - 0.934
     - r16_release_2_0
     - judged 027f4df
   * - the released GDS, drc with the kit's extra rules
     - drc passed, 863 rules, 7,292 s
     - 
     - 
     - 
     - 
     - 0 DRC, extra rules included
     - 
     - r16_release_2_0
     - judged 027f4df
   * - release 2.0.1 layout: spare islands in placement, spare flops as tree sinks, gate move removed
     - GDS; own clock check FAIL, skew 0.632 ns at slow
     - +0.395
     - 0
     - +0.097 (fast)
     - 0
     - 0 router
     - 0.952
     - r17_release_2_0_1
     - 
   * - the same, tree built with a skew limit of 0.3 ns, trial
     - final; routed skew 0.372 ns mid
     - +0.306
     - 0
     - +0.060 (fast)
     - 0
     - 0 router
     - 
     - r17_release_2_0_1
     - 
   * - the same, spare flops not joined to the tree, trial
     - final; routed skew 0.324 ns mid
     - +0.245
     - 0
     - +0.060 (fast)
     - 0
     - 0 router
     - 
     - r17_release_2_0_1
     - 
   * - the same, gate move restored, trial
     - final; own clock check skew 0.599 ns at slow; 2 islands without a reserved leaf
     - +0.477
     - 0
     - +0.106 (fast)
     - 0
     - 0 router
     - 
     - r17_release_2_0_1
     - 
   * - release 2.0.1 layout with the router's clock tree repair in the ECO stage; recording run (signoff --only with --record)
     - 11 sign-off checks passed; own clock check skew 0.521 ns at slow
     - +0.342
     - 0
     - +0.107 (fast)
     - 0
     - 0 router
     - 0.952
     - r17_release_2_0_1
     - ff2430c
   * - CI (.ci/run) on a clean clone, empty HOME
     - passed, 10 min 52 s
     - 
     - 
     - 
     - 
     - 
     - 
     - r17_release_2_0_1
     - judged 5187618
   * - release run from a fresh clone, make release
     - SIGNOFF PASS at the release bars, 31 checks passed; hand-off written
     - +0.342
     - 0
     - +0.107 (fast)
     - 0
     - 0 router; 0 DRC
     - 0.952
     - r17_release_2_0_1
     - judged eabc3da
   * - the released GDS, drc with the kit's extra rules
     - drc passed, 863 rules, 6,934 s
     - 
     - 
     - 
     - 
     - 0 DRC, extra rules included
     - 
     - r17_release_2_0_1
     - judged eabc3da
   * - clean clone of d2d579a, make gds; CI (.ci/run) on a clean clone
     - final DEF and netlist equal to the release run's; CI passed, 11 min 3 s
     - 
     - 
     - 
     - 
     - 
     - 0.952
     - r17_release_2_0_1
     - judged d2d579a
   * - recording run on the head of 54b4ea7's sources, make gds and signoff run --record over the layout checks
     - 11 checks passed; runs/signoff.csv written
     - +0.229
     - 0
     - +0.109 (fast)
     - 0
     - 0 router
     - 0.940
     - r18_release_2_0_2
     - e674e4d
   * - release run from a fresh clone, make release
     - SIGNOFF FAIL, 30 checks passed, faults 12 of 13 (clock_branch_delay_cell)
     - +0.229
     - 0
     - +0.109 (fast)
     - 0
     - 0 router; 0 DRC, main and density rules
     - 0.940
     - r18_release_2_0_2
     - judged e674e4d
   * - the released GDS, drc with the kit's extra rules, -j 2 beside the release run
     - drc stopped at its time-out of 180 minutes, not passed
     - 
     - 
     - 
     - 
     - not judged
     - 
     - r18_release_2_0_2
     - judged e674e4d
   * - the branch clock fault on the first release run's build: make clock_insertion_fast, then signoff run --only faults
     - fast skew 0.965 ns with the two delay cells, clock check FAIL as it must; faults 9 of 9 passed
     - 
     - 
     - 
     - 
     - 
     - 
     - r18_release_2_0_2
     - d863211
   * - CI (.ci/run) on a clean clone with an empty HOME
     - passed, 22 min 25 s
     - 
     - 
     - 
     - 
     - 
     - 
     - r18_release_2_0_2
     - judged 42e62c7
   * - the released GDS, drc with the kit's extra rules, -j 8
     - drc passed, 863 rules, 6,228 s
     - 
     - 
     - 
     - 
     - 0 DRC, extra rules included
     - 
     - r18_release_2_0_2
     - judged 42e62c7
   * - second release run from a fresh clone, make release
     - SIGNOFF PASS, 31 checks passed, faults 13 of 13
     - +0.229
     - 0
     - +0.109 (fast)
     - 0
     - 0 router; 0 DRC, main and density rules
     - 0.940
     - r18_release_2_0_2
     - judged 42e62c7
