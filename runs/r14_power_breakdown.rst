Power breakdown of release 1.1
==============================

Release 2.0 must take the core's power on the workload run from release 1.1's 51.94 mW to at most 41.5 mW, so 10.44 mW must go. This record shares release 1.1's power out by unit and by kind, and estimates each planned change from it, before any RTL change.

The run
-------

The first layout of the merged sources (commit 3873644, ``make gds``) gave 52.55 mW of core power in ``signoff run signoff/ssl_chip.toml --only power``, 1.2% above release 1.1's, so the breakdown was taken on the release 1.1 layout itself. A clone of commit 69b5a91 rebuilt it with ``make eco_gds``, and ``signoff run signoff/ssl_chip_eco1.toml --only power`` judged it there::

    PASS  power        4 of 4 items passed, 674 s
    figures: power_mw=119.1

The figures equal the release run's: 119.104 mW in all, 67.159 mW in the pads and 51.945 mW in the core. The merged layout differs mainly in its clock tree (12.53 mW against 11.91 mW), since the tree builder saw a slightly different netlist.

``make power_breakdown`` (checks/power_breakdown.py) sums the check's power/instances.tsv. It traces the clock network from the clk_in pad through buffers, inverters, muxes and gates to the register clock pins, calls a flip-flop gated when a clock gate lies on that path, traces the bin row forward from the read data of PH0 and PH1 through the row, pair select, phase and difference registers to the lanes, and gives unnamed logic the unit of the first named cell that it drives. Its totals equal the check's own: sequential 29.27 mW, clock network 11.92 mW and macros 9.77 mW.

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - mW
     - Share of the core
   * - flip-flops on the ungated clk_in tree (5,952)
     - 27.42
     - 52.8%
   * - clock tree buffers and inverters (1,321 cells)
     - 11.91
     - 22.9%
   * - macros, of which PH0 and PH1
     - 9.77, 8.36
     - 18.8%
   * - flip-flops behind the four clock gates (2,051)
     - 1.85
     - 3.6%
   * - combinational logic
     - 0.85
     - 1.6%
   * - fill, decap, taps and the gates themselves
     - 0.14
     - 0.3%
   * - the bin row's registers and select logic (927 cells), counted within the rows above
     - 1.73
     - 3.3%

The workload run lasts 15.27 ms. Its two searches take 2 x 459,000 cycles, 49% of it, which is when PH0 and PH1 are read, so their 8.36 mW is about 17 mW while a search runs.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Flip-flops
     - Note
   * - clock tree
     - 11.91
     - 
     - every sink clocked every cycle except the 2,051 behind the four gates
   * - u_ph0, u_ph1
     - 9.61
     - 168
     - macros read every cycle of a search, and their read data registers
   * - u_peak
     - 6.30
     - 1,370
     - each pair's running result and the reported peaks, all ungated
   * - u_regs
     - 4.02
     - 859
     - configuration, results, latency counter
   * - u_cic
     - 4.01
     - 885
     - integrators load once in 5 cycles, combs once in 160
   * - u_corr
     - 2.40
     - 563
     - lanes behind the lane gate
   * - u_samples
     - 2.35
     - 506
     - buffer entries, staged halves, hop count
   * - u_plane, u_fft, u_tdm, u_fir
     - 1.23, 1.21, 1.18, 1.05
     - 272, 1,041, 268, 212
     - 
   * - the other eleven macro wrappers
     - 5.57
     - 887
     - read data registers and BIST collars
   * - the rest
     - 1.10
     - 
     - 

An idle flip-flop on the ungated tree costs about 4.5 uW (u_regs: 4.02 mW over 859 flip-flops, most of which hold), and the clock tree about 1.5 uW per sink.

Estimates
---------

Each change is estimated on the workload run as measured, from the table above. A gate saves the clock-pin power of its flip-flops in the cycles in which it stays closed, and, placed at the root of its bank's subtree, most of that subtree's clock power too. The open shares are those of the bench's workload run with the gates in the RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Basis
     - Estimate (mW)
   * - phase-row reuse, SLOTS = 4
     - PH0 and PH1 read once a round: 8.36 x 3/4 = 6.27; the read data and held-row registers switch a quarter as often, about 0.5 of their 1.73; the per-slot registers each load once a round, so the lanes clock no more flip-flops a cycle than before
     - 6.8
   * - CIC integrators and combs, 3 + 3 gates
     - 408 flip-flops open 20% and 458 open 0.6%: 782 idle flip-flops x 4.5 uW
     - 3.5
   * - peak search, each pair's running result, 28 gates
     - 672 flip-flops open one cycle a search
     - 3.0
   * - sample store entries, staged halves and hop count, 11 gates
     - 272 flip-flops, nearly always closed
     - 1.2
   * - TDM latest samples and frame register, 9 gates
     - 128 flip-flops nearly always closed and 128 open 5%
     - 1.1
   * - detector sums, 1 gate
     - 27 flip-flops
     - 0.1
   * - clock tree below the new gates
     - about 1,990 sinks idle x 1.5 uW, of which about 70% lies at and below the gates
     - 2.0
   * - total
     - 
     - 17.7

The estimates add up to 17.7 mW against the 10.44 mW needed, so the bank gates and the reuse carry the target with room, and clock-tree sizing and downsizing in the flow are left as margin. The figures rest on the typical corner's Liberty and on activity without glitches, as the sign-off power check does. The largest uncertainties are the clock tree's share, which depends on where the tree builder puts the gates, and the cost of the 55 new gates and the lanes' per-slot registers, which this table does not see. The sign-off power check on the release 2.0 layout judges the result.

Left out
--------

The remaining ungated banks stay so: the reported peaks and the register block's results equal their source whenever the host can read them, so a gate stuck open there would not be seen at the pins (design review P4), and the FIR's and the macro wrappers' registers are read in the cycle after they load. Macro enables already follow accesses (design review P3), and pads stay as they are (67.16 mW).
