Mutants
=======

The mutants check (``signoff run --only mutants``, 30 mutants over all modules and 20 more in control logic, the tool's default draw) first stopped before drawing: with no mutant on, every run that timed a hop failed on the RTL as the check reads it. The failing line was "TDM outputs are not low while TDM is off", with tdm_bclk rising at a capture cycle that was not a multiple of 10.

The cause was in the bench. Two processes ran at the same falling edge of clk_in: the one that tracks the PDM clocks and sets the capture start, and the TDM receiver, which reads it. With TDM_EN written during the init sequence, tdm_bclk and pdm_clk rise at the same edge, capture cycle 0, so the outcome depended on the simulator's order of the two processes. The plain RTL build happened to order them the safe way. The receiver now samples from the tracking process, after it.

With that fixed, the check passes.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Proved equivalent
     - Bar
   * - all modules
     - 27 of 30 (90%)
     - 2
     - 85%
   * - control logic
     - 17 of 20 (85%)
     - 1
     - 70%

The survivors stand as weaknesses of the bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no run fails
   * - 8
     - sample_store, stage_odd2_q stuck at 1
     - not analysed yet
   * - 15
     - fft_engine, clock gate enable stuck at 1
     - only power changes; the check's proof did not finish
   * - 31
     - cordic_polar, rotation 3, bit 22 of x_mid stuck at 0
     - needs a magnitude above 2^22 at that rotation, which no case reaches; a case with a louder tone would
   * - 92
     - plane_update, fold_write inverted as the enable of fold_pair
     - not analysed yet
   * - 97
     - regs, decision_valid inverted as the enable of the latched spread
     - the detector holds its output after the decision, so latching it every other cycle gives the same value
   * - 105
     - fft_engine, a constant in the BIST branch of multiply_valid_q
     - not analysed yet

Later runs
----------

The bench case loud, listed with the other cases of the reference model, reaches hop 3, the first hop whose staged rows hold signal, and catches survivor 8 (its number is now 9). Its first run under the check failed on the unmutated RTL, because the check's reading of the sample store's staged-row write with a variable offset kept microphone 0 alone; the write now uses two fixed offsets with the same behaviour, and the netlist synthesized from it is the same file as before. Survivor 31 is no longer drawn. The scan enable gate brought survivor 28.

In the third whole sign-off the check caught 28 of 30 over all modules (2 others proved equivalent) and 17 of 20 in control logic (1 proved equivalent). The survivors and why no run fails:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no run fails
   * - 15
     - fft_engine, clock gate enable (busy) stuck at 1
     - only power changes: every register behind the gate is reloaded, or ignored until its valid bit shows fresh data
   * - 28
     - scan_enable_gate, scan_en input stuck at 1
     - the gate's output then follows test mode, which in the RTL only opens the clock gates in test mode; the scan flip-flops that it also drives exist only after the scan swap, where the scan shift check of the routed netlist runs
   * - 92
     - plane_update, fold_write inverted as the enable of fold_pair
     - the pair register changes only when a lag group starts, at least 256 cycles apart, so fold_pair holds the right pair whenever a fold is valid
   * - 97
     - regs, decision_valid inverted as the enable of the latched spread
     - the latched value is wrong only in the cycle after the detector's decision and is read only when a search ends, hundreds of thousands of cycles later
   * - 105
     - fft_engine, a constant in the BIST branch of multiply_valid_q
     - one extra valid pulse enters the idle FFT right after BIST, during the init sequence, and everything it touches is cleared or rewritten at the next hop start before it is read


Trials on survivors 92, 97 and 105
----------------------------------

Each of the three was tried with bench cases written for it, run on the check's own mutated design (all mutants behind one select) with the mutant off and on, and compared line by line: every word read over SPI and a running sum of all output pins in every cycle. A copy of the RTL with the three mutations typed in, run beside the real logic, counted the cycles in which the mutated register differed. No case made an output differ, and the bench is unchanged by them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Cases tried
     - What was seen
   * - 92
     - workload, tone, bist_mid_search, and a case that reads the plane and the detector registers over SPI all through two forced searches
     - in up to 14,336 valid folds a run, fold_pair never differed while a fold was valid; the shortest gap from a fold write to the next lag group's start was 244 cycles, with host plane reads stealing port cycles
   * - 97
     - the same register-reading case, which reads VAD_SPREAD every 900 cycles around the detector's decision
     - VAD_SPREAD shows the spread loaded at the search's report, so a read right after the decision shows the old hop's value with or without the mutant; the shortest gap from a decision to a report was 458,774 cycles
   * - 105
     - BIST started at five points of a hop's transform and once while the FFT was idle, each followed by a processed even or odd hop checked against the model
     - the extra pulse either changes nothing, or writes FFT address 0 or one phase-store field during the init sequence; the next hop overwrites both before any read

The reasons in the table above hold for all three, and they stay listed as survivors.

Clock gate monitor
------------------

Survivors 15 and 28 change nothing that the ports show, and the main bench may not reach inside the design. A monitor bound to the kit's latch clock-gate cell now checks the four functional gates (FFT, CORDIC, correlation lanes, BIST controller). Each gate's enable must be low and its gated clock quiet outside its unit's windows, which come from the specification's hop schedule and BIST lengths with a tenth of each step as margin. Outside scan shift the test enable must be low, and the gated clock may pulse only while the enable is high. A hop run in SCAN_MODE with scan_en low checks the same. A run fails if any of the four gates is missing or if another clock gate appears.

The monitor runs only in an extra bench of the sign-off configuration, on RTL, in the jtag run and in a one-hop tone run followed by the test-mode hop. There it counts for the coverage and mutants checks. It is not part of the main bench, the gate-level runs or a release's mutants check, which count the main bench alone.

With the extra bench (``signoff run --only design,bench,coverage,mutants``, 14 minutes at 6 jobs on commit 76e1a58's tree), the check caught 30 of 30 over all modules (2 others proved equivalent) and 17 of 20 in control logic. Coverage was unchanged at 99.0% of lines and 97.4% of branches.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing run
     - First failing line
   * - 15, FFT clock gate enable stuck at 1
     - extra bench, test=jtag
     - FFT clock gate: GATE is 1 while the unit is idle in cycle 1
   * - 28, scan_en input of the scan enable gate stuck at 1
     - extra bench, test=jtag
     - CORDIC clock gate: SCE is 1 with scan_en low or outside test mode in cycle 143076

By hand, RTL copies with each gate's enable tied high, with scan_en tied high, with the lane gate held open after the search, and with the CORDIC gate's instance renamed each failed one or both extra runs. The unchanged RTL passed both. The main bench alone still catches 28 of 30 and 17 of 20.
