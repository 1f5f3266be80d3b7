First synthesis and the lane count
==================================

The full RTL, with all 13 macros and the pad ring, was synthesized at the slow corner (1.08 V, 125 C) against the func constraints, once with six lanes and once with four. The counts are from the synthesis report (``make synth``, build/synth/counts.txt and units/units.txt).

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - Without buffers and ties
     - Registers
     - Cell area (mm2)
   * - 6
     - 42,348
     - 40,060
     - 8,153
     - 0.718
   * - 4
     - 41,584
     - 39,247
     - 8,007
     - 0.704

The lane count moves the total by only about 380 cells a lane, so four lanes come nearest the estimate of 32,000 cells and were chosen. Four lanes still meet the hop deadline: the bench measured 504,790 cycles from a hop's end to its interrupt, against 600,000 (run test=workload of the bench check).

The count stays about 30% above the estimate. It is spread over the units as follows (four lanes).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Reason
   * - fft_engine
     - 9,281
     - four 25 x 8 partial-product multipliers a twiddle product, pipelined for the slow corner
   * - cordic_polar
     - 6,200
     - seven pipelined double rotations on 27-bit vectors, one bin a cycle
   * - peak_search
     - 4,819
     - running and reported peaks of 28 pairs (two 672-bit arrays)
   * - regs
     - 3,778
     - registers, results latched at the report, hop latency counter
   * - cic_decim
     - 3,372
     - six 17-bit states for each of eight microphones
   * - corr_engine
     - 2,584
     - pair select and four lanes
   * - sample_store
     - 2,576
     - ring addressing, staging and window port
   * - hb_fir
     - 1,968
     - shared multiplier and accumulator
   * - others
     - 7,000
     - memory wrappers and collars, plane update, TDM, detector, SPI, TAP, BIST

No function was cut or padded to move the count. The results are held twice, once in peak_search and once in regs, which is the clearest saving left (about 672 flip-flops).

Synthesis timing, with ideal clocks and wires estimated by fan-out before any repair, missed the period by 1.74 ns (total -312 ns) with six lanes and by 1.66 ns (total -248 ns) with four. The worst paths were the window multiply and the twiddle products in fft_engine, the FIR accumulator and the CORDIC double rotation; placed timing is the measure that counts and is recorded separately.
