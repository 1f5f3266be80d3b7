Specification
=============

ssl_chip localizes a talker in a car cabin from eight PDM microphones. It decimates every microphone to 48 kHz, transforms each microphone's last 1,024 samples every hop of 256 samples, and keeps the phase of bins 1 to 256 with a 4-bit magnitude class. A voice detector judges every hop from the classes. When it fires, the phase-transform correlation of all 28 microphone pairs is evaluated on 256 lags, folded into a smoothed correlation plane, and the peak of every pair is reported over SPI with one interrupt. The estimator is the phase transform of "Robust Sound Localization in 0.18 um CMOS", section III, equation (8), extended to 28 pairs and to fractional lags.

The chip is one flat level, ssl_chip, with its pad ring and the core ssl_core, in IHP SG13G2 at 122.88 MHz. What is seen at the pads and registers is given in the interface document. This document gives the function bit-exactly, the units and their pipeline, the memories, clocking and test. The reference model (model/) implements the same arithmetic and generates the testbench's expected values.

Notation
--------

All arithmetic is on two's-complement integers. ``a >> n`` is an arithmetic shift right (floor division by 2^n). ``rnd(v)`` is floor(v + 1/2) of a real v. ``clamp(v, lo, hi)`` limits v to the range. ``wrap_n(v)`` keeps the n low bits of v as a signed n-bit value.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - clocking and reset
     - clk_rst
     - reset synchronizer, init sequencer, PDM and TDM dividers and phase strobes
   * - PDM capture
     - pdm_rx
     - samples each data pad at fixed clk_in phases
   * - CIC
     - cic_decim
     - third-order CIC, decimation 32, eight microphones
   * - half-band FIR
     - hb_fir
     - 31 taps, decimation 2, one shared multiplier, history in FIRH
   * - sample store
     - sample_store
     - sample history ring, hop count, staging of each hop's oldest samples, window read port
   * - window and FFT
     - fft_engine
     - Hann window, 512-point complex FFT in place, real split to bins 1 to 256
   * - CORDIC
     - cordic_polar
     - vectoring, two rotations a cycle, phase and magnitude class
   * - voice detector
     - vad
     - energy and spectral spread of the classes, decision per hop
   * - phase store
     - phase_store
     - phase spectra and staged samples in PH0 and PH1, one 128-bit bin row a cycle
   * - correlation
     - corr_engine, corr_lane
     - pair select and LANES lanes, one pair-bin-lag term per lane per cycle
   * - plane update
     - plane_update
     - smoothing fold into the correlation plane, host read of the plane
   * - peak search
     - peak_search
     - running maximum per pair, results
   * - registers
     - regs
     - configuration, status, results, interrupt, hop latency
   * - SPI
     - spi_slave
     - mode-0 shifter on spi_sck, request and acknowledge toggles into clk_in
   * - TDM
     - tdm_tx
     - eight 32-bit slots at 48 kHz
   * - JTAG
     - jtag_tap
     - 1149.1 controller, IDCODE, BYPASS, SCAN_MODE, MBIST_CTRL, MBIST_STATUS
   * - memory BIST
     - mbist_ctrl, mbist_collar
     - March C- at speed with solid and checkerboard backgrounds, masked-write pass, macros in groups
   * - wrappers
     - sram_512x64, sram_256x48, sram_64x64, clock_gate, clock_mux, sync_bit, pad_*
     - the only places where kit cells and macros are instantiated

LANES, a parameter of ssl_core, is 4. The plan allowed 4 to 8. Each lane adds only about 380 cells, so four lanes give the smallest design that meets the hop deadline.

Size
----

The planned size is the measured one. The first synthesis at four lanes gave 41,584 standard cells (39,247 without buffers and ties, 8,007 registers, 0.704 mm2), about 30% above the plan's early estimate of 32,000. Release 1.1's RTL synthesized to 41,927 cells (39,426 without buffers and ties, 0.711 mm2). Release 2.0's synthesizes to 38,576 cells (36,757 without buffers and ties), fewer than before, because the bank gates take the place of load-enable multiplexers. The first synthesis divides among the units as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Main content
   * - fft_engine
     - 9,281
     - four 25 x 8 partial-product multipliers a twiddle product, pipelined for the slow corner
   * - cordic_polar
     - 6,200
     - seven pipelined double rotations on 27-bit vectors, one bin a cycle
   * - peak_search
     - 4,819
     - running and reported peaks of 28 pairs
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

Decimation
----------

PDM capture
~~~~~~~~~~~

PDM frame n (n = 0, 1, ... from capture start) holds one bit of every microphone, taken as the interface document states. A bit b gives the input u = 2b - 1 (+1 or -1).

CIC
~~~

Each microphone has three integrators, I1 += u, I2 += I1, I3 += I2, updated once per PDM frame in that order (I2 takes the new I1, I3 the new I2). All state is wrap_17. After frames 32r + 31 (r = 0, 1, ...) the combs run once: C1 = I3 - D1, D1 = I3; C2 = C1 - D2, D2 = C1; C3 = C2 - D3, D3 = C2, all wrap_17. The CIC output is c[r] = clamp(C3, -32768, 32767). Every state starts at zero at capture start. The gain is 32^3 = 2^15, so a constant density d of ones gives c near 32768 (2d - 1).

Half-band FIR
~~~~~~~~~~~~~

The FIR runs on c at 96 kHz and keeps every second output. Its 48 kHz output is

    x[n] = clamp((sum over t = 0..30 of h[t] c[2n + 1 - t] + 2^14) >> 15, -32768, 32767)

with c[r] = 0 for r < 0. The coefficients are symmetric, h[t] = h[30 - t], and zero for odd t other than 15:

.. list-table::
   :header-rows: 1

   * - t
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14
     - 15
   * - h[t]
     - -4
     - 35
     - -124
     - 321
     - -708
     - 1441
     - -3050
     - 10281
     - 16384

They sum to 32,768 (unity gain at DC). They are a Kaiser-windowed (beta 7) half-band design rounded to 2^-15. The response is within 0.22 dB up to 19 kHz and at least 32 dB down above 29 kHz.

x[n] of every microphone is sample n. Sample n is complete about 2,560 (n + 1) cycles after capture start plus the pipeline's latency, which is below 1,000 cycles.

Sample history and hops
-----------------------

Sample n of microphone m is written into macro SH(m / 2), word 256 (m mod 2) + ((n / 4) mod 256), bits 16 (n mod 4) to 16 (n mod 4) + 15, by a masked write. The ring holds 1,024 samples a microphone. It is zero after the init sequence.

Hop h ends in the cycle in which sample 256h + 255 of microphone 7 is written. Its window holds samples w0 + t, t = 0 to 1,023, with w0 = 256h - 768. Samples before capture start read as zero, which the cleared ring gives.

When a hop ends with CTRL.RUN set, the sample store copies the 32 oldest window samples of every microphone (t = 0 to 31) into the half of the phase store that this hop does not write: rows 256 (1 - h mod 2) + t, field m. This takes about 130 cycles. The window then reads t = 0 to 31 from these rows and t = 32 to 1,023 from the ring. The copy is needed because every new sample overwrites the oldest of the window, and the last microphone's window is read up to about 50,000 cycles after the hop ends, when up to 20 of those oldest samples are gone. It holds while the last window read ends within 32 x 2,560 = 81,920 cycles. The staged half is free, because the previous hop's search ends long before.

Transform
---------

Window
~~~~~~

A quarter-wave table gives Q(j) = rnd(32767 cos(2 pi j / 1024)) for j = 0 to 256. For any j, cos1024(j) is taken with j mod 1024 = i as Q(i) for i up to 256, -Q(512 - i) for i up to 512, -Q(i - 512) for i up to 768, and Q(1024 - i) above. sin1024(j) = cos1024(j - 256).

The Hann window is w[t] = (32767 - cos1024(t)) >> 1, and the windowed sample is y[t] = (x[w0 + t] w[t] + 2^14) >> 15.

FFT
~~~

The real 1,024-point transform is computed as a 512-point complex one. The input z[k] = 128 y[2k] + j 128 y[2k + 1], k = 0 to 511, is loaded in bit-reversed order (9-bit reversal). Nine radix-2 decimation-in-time stages follow, s = 0 to 8, span 2^s. Butterfly pairs are (a, b) at positions i and i + 2^s for every i whose bit s is 0. Its twiddle is W = C - jS with C = cos1024(2 e), S = sin1024(2 e), e = (i mod 2^s) 2^(8 - s). With T = b W computed in full precision,

    Tr = br C + bi S,  Ti = bi C - br S
    a' = ((a << 15) + T + 2^15) >> 16,  b' = ((a << 15) - T + 2^15) >> 16

for real and imaginary parts alike. Each stage therefore scales by one half with rounding. The input is at most 128 x 32,767 = 4,194,176 in each part and its magnitude at most 2^22.5, and the half-scaled butterfly never increases the largest magnitude, so no part of any stage exceeds the 24-bit store. A windowed full-scale tone therefore transforms without overflow (design review R9).

After stage 8, Z[k] holds the transform in natural order, scaled by 1/512.

Real split
~~~~~~~~~~

For each bin k = 1 to 256, with P = Z[k] and R = Z[(512 - k) mod 512]:

    Er = Pr + Rr,  Ei = Pi - Ri,  Dr = Pr - Rr,  Di = Pi + Ri
    C = cos1024(k),  S = sin1024(k)
    Xr = ((Er << 15) + C Di - S Dr + 2^15) >> 16
    Xi = ((Ei << 15) - C Dr - S Di + 2^15) >> 16

X[k] is the real transform of y scaled by 128 / 512 = 1/4. Xr and Xi fit in 25 bits.

Polar conversion
~~~~~~~~~~~~~~~~

The CORDIC works on x0 = Xr, y0 = Xi in 27-bit registers. If x0 < 0, the vector is turned by half a turn (x = -x0, y = -y0, z = 32768), else z = 0; z counts 65,536 to the turn. Fourteen rotations follow, i = 0 to 13, two a cycle: if y >= 0, then x' = x + (y >> i), y' = y - (x >> i), z' = z + A[i]; else x' = x - (y >> i), y' = y + (x >> i), z' = z - A[i]. The second rotation of a cycle uses the first one's results. A[i] = rnd(65536 atan(2^-i) / (2 pi)):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - A[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

The phase is phi = ((z + 8) >> 4) mod 4096, in units of 2 pi / 4096. The magnitude r = x after the last rotation (about 1.647 |X|) gives the class: 0 for r < 1,024, else min(15, floor(log2 r) - 9).

Voice detector
--------------

For each microphone m of a hop, the detector sums the classes of bins 1 to 256 (E_m) and takes their maximum (M_m). The hop's energy is E = sum of E_m and its spectral spread F = sum of (256 M_m - E_m), over the eight microphones; both lie between 0 and 30,720. A flat spectrum gives a small spread and a voiced, harmonic one a large spread. The detector fires when VAD_FORCE is set, or when E >= VAD_ENERGY_TH and F >= VAD_SPREAD_TH.

Phase store
-----------

PH0 holds microphones 0 to 3 and PH1 microphones 4 to 7, side by side, so that row r of both is one 128-bit bin row. Field m of a row is bits 16 (m mod 4) to 16 (m mod 4) + 15 of the microphone's macro: the class in bits 15 to 12 and phi in bits 11 to 0. Hop h writes bin k of microphone m into row 256 (h mod 2) + k - 1. Staged samples use rows 256 (1 - h mod 2) to that plus 31, with the sample's 16 bits in the field.

Correlation
-----------

Pairs are numbered p = 0 to 27 in the order (0,1), (0,2), ..., (0,7), (1,2), ..., (6,7), with i < j. Lag index l = 0 to 255 stands for tau = (l - 128) / 8 samples. At bin k its phase is theta(k, l) = k (l - 128) mod 8192, in units of 2 pi / 8192.

The term of pair p, bin k and lag l uses d = (2 phi_i - 2 phi_j - theta) mod 8192 and a 256-entry cosine table COS8[q] = rnd(127 cos(2 pi q / 256)):

    term = COS8[((d + 16) >> 5) mod 256]

The correlation of pair p at lag l is C(p, l) = sum of term over k = 1 to 256, between -32,512 and 32,512. It is the sum of equation (8) of the reference with N = 1,024, N/4 = 256 bins, and beta = tau. Because C(p, l) is an integer sum, its value does not depend on the order in which the bins are taken.

Search order
~~~~~~~~~~~~

Each pair's lags are split into NG = ceil(256 / LANES) lag groups of LANES lags, and a search takes the G = 28 NG groups in the order pair, then lag group. Group g has pair p = g / NG and lag base b = LANES (g mod NG), and lane n (0 to LANES - 1) computes lag l = b + n. Where LANES does not divide 256 (5, 6, 7), the last group's upper lanes would compute lags 256 and above. Each lane result carries a valid bit, set only for a lag below 256, that gates its fold write and its peak compare, so that no lag outside the grid reaches the plane or the results (design review R2). Such a lane computes its sum with theta(k, l - 256), as release 1.1 does, and the sum is never used.

Phase-row reuse
~~~~~~~~~~~~~~~

One bin row of PH0 and PH1 serves SLOTS = K lag groups, so the phase macros are read, and the bin row's nets switch, once every K cycles. SLOTS is a parameter of ssl_core and corr_engine. It is 4 in the chip, and 1 to 5 are allowed. SLOTS = 1 gives the search of release 1.1, cycle for cycle at every output of corr_engine.

The search runs in rounds of K cycles, counted from t = 0 in the cycle after the decision. Round t reads row r = t mod 256 of the hop's half (bin k = r + 1) in its first cycle, and the row is held for the whole round. Cycle j of the round (cycle t K + j) serves slot j with that row. No row is read after the round that holds the last group's last bin.

Slot j takes groups j, j + K, j + 2 K and so on, across pair boundaries, so that group g = q K + j is the q-th group of slot j. Its first group begins in round s_j = j floor(256 / K), and every group spans 256 consecutive rounds. The q-th group of slot j therefore takes rounds s_j + 256 q to s_j + 256 q + 255 and sees the rows s_j to 255 and then 0 to s_j - 1, that is the bins in wrapped order. A slot is idle before round s_j and after its last group.

.. list-table:: Slot start rows at SLOTS = 4
   :header-rows: 1

   * - Slot j
     - Groups
     - Start row s_j
     - Bins of each group, in order
   * - 0
     - 0, 4, 8, ...
     - 0
     - 1 to 256
   * - 1
     - 1, 5, 9, ...
     - 64
     - 65 to 256, then 1 to 64
   * - 2
     - 2, 6, 10, ...
     - 128
     - 129 to 256, then 1 to 128
   * - 3
     - 3, 7, 11, ...
     - 192
     - 193 to 256, then 1 to 192

Lag phase
~~~~~~~~~

Each slot keeps one 13-bit lag-phase accumulator, Phi = k (b - 128) mod 8192 for the base b of its present group, and lane n of the slot uses theta(k, b + n) = Phi + n k mod 8192. Phi is preset at the group's first row s_j to (s_j + 1)(b - 128) mod 8192 and stepped by b - 128 every round. At the wrap from row 255 (bin 256) to row 0 (bin 1), it is set to b - 128, so that 256 (b - 128) is taken off. The accumulator, like the table index, runs 16 below these values, so that the index needs no rounding add.

Every lane keeps a 16-bit sum for each slot and shares its pipeline (pair select, phase difference, table index, term) among the slots, one slot a cycle.

Completion
~~~~~~~~~~

A group's result is one group_valid pulse with group_pair, group_base, group_sums and group_lane_valid, and group_last is set with the search's last group, g = G - 1. The pulse of group g = q K + j comes 8 cycles after the cycle (s_j + 256 q + 255) K + j, which serves that group's last bin. Groups therefore complete in increasing g, pair-major and in ascending lag, as plane_update and peak_search take them. With s = floor(256 / K), the spacing from slot j to slot j + 1 is s K + 1 cycles, and from slot K - 1 to slot 0 of the next q it is 256 K - (K - 1)(s K + 1).

.. list-table:: Completion spacing
   :header-rows: 1

   * - SLOTS
     - Cycles between group_valid pulses
   * - 1, 3, 5
     - 256
   * - 2
     - 257, 255
   * - 4
     - 257, 257, 257, 253

Every spacing lies between 256 - K and 256 + K cycles, far above the 2 LANES + 8 cycles that plane_update needs for a group.

The last group's last bin is served in cycle (s_j + 256 q + 255) K + j for g = G - 1, against 256 G - 1 at SLOTS = 1, which is 255 (K - 1) + j (s K - 255) cycles later. G = 28 NG is a multiple of 4, so at SLOTS = 4 the last group falls to slot 3 and every search is 768 cycles longer at any lane count. At LANES = 4 and SLOTS = 4 the last bin is served in cycle 459,519, and its group_valid pulse follows in cycle 459,527.

bist_active, or capture_run low, stops a search at once: no further group_valid, no further read, and the lane clock gate closes. A start after a stop begins again at round 0 with every slot reset.

Clock gates
~~~~~~~~~~~

The lane clock gate is open from the start of a search until its last group's sums are taken. Behind it, every bank that loads once per round or once per slot cycle has a gate of its own, whose enable is the bank's whole load condition. No bank behind these gates has a hold multiplexer.

.. list-table::
   :header-rows: 1

   * - Gate in corr_engine
     - Registers
     - Enable
   * - u_lane_clock_gate
     - the lane pipeline, the slot gates below
     - search under way (search_busy_q)
   * - u_row_clock_gate
     - held bin row, 128 bits
     - pipeline stage 2 of a row read (once per round)
   * - g_slot[j].u_phase_clock_gate
     - lag-phase accumulator of slot j, 13 bits
     - pipeline stage 3 holds an active cycle of slot j
   * - g_slot[j].u_sum_clock_gate
     - the 16-bit sum of slot j in every lane
     - pipeline stage 7 holds an active cycle of slot j

The lag phase and the sums load in different cycles of a slot (stages 3 and 7 after the read), so each has its own gate. The test enable of every gate is scan_en.

Fold and peak
-------------

The correlation plane P(p, l) is 16-bit signed and zero after the init sequence. When the detector fires, each C(p, l) is folded in as

    P'(p, l) = P(p, l) + ((C(p, l) - P(p, l)) >> s)

with s = CTRL.SMOOTH sampled in the cycle of the decision. P' lies between P and C, so it fits 16 bits. Pair p lives in macro PL(p / 8), word 64 (p mod 8) + l / 4, bits 16 (l mod 4) to 16 (l mod 4) + 15, written by a masked read-modify-write.

The peak of pair p is the lag with the largest P' over l = 0 to 255; of equal values the lowest lag wins. Its lag and P' are the pair's results. When the detector does not fire, the plane and the peaks are unchanged.

Hop schedule
------------

Cycles count from the hop's end. The figures are for LANES = 4 and SLOTS = 4, as measured in the bench's workload run.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Ends near
   * - stage the oldest 32 samples of each microphone
     - 69
     - 69
   * - window, FFT, split and CORDIC, eight microphones in turn, and the detector decision
     - about 46,000
     - 46,000
   * - search, with fold and running peak overlapped
     - 459,542
     - 505,600
   * - results and interrupt
     - a few
     - 505,560 (measured)

The deadline is 600,000 cycles. A search takes 28 x ceil(256 / LANES) x 256 cycles at SLOTS = 1, plus its pipeline's fill, and phase-row reuse at SLOTS = 4 adds 768 cycles to it (see Correlation). At SLOTS = 4 a hop would therefore end near 355,000 at six lanes and near 277,000 at eight. The hop period is 655,360 cycles, so a hop is always reported before the next one ends.

Interrupt
---------

The register block keeps two report flags, HOP_DONE and VOICE_DONE (STATUS bits 0 and 4), and drives irq from a flip-flop. Let report be true in the cycle in which a processed hop is reported, fired the hop's detector decision (VAD_FORCE included), clear the word of a host write to STATUS in that cycle (zero without one), and N(v) the value that v takes at the next clk_in edge. Then

    N(HOP_DONE) = report or (HOP_DONE and not clear[0])
    N(VOICE_DONE) = (report and fired) or (VOICE_DONE and not clear[4])
    N(irq) = N(IRQ_EN) and (N(IRQ_VOICE) ? N(VOICE_DONE) : N(HOP_DONE))

with IRQ_EN and IRQ_VOICE the CTRL bits 3 and 7. A set wins over a host clear in the same cycle, and a CTRL write acts on irq at the same edge as a report or a clear. rst_n clears both flags, IRQ_VOICE and irq. The interface document gives the outcome wherever requests meet.

IRQ_VOICE and VOICE_DONE are new in release 1.1. Release 1.0 has neither, reads zero at both bits and ignores writes there. The two bits are loaded into the read data register beside the read multiplexer, which still returns zero at them, so that the functional ECO leaves the multiplexer's cones of about 68 inputs alone (design review E2).

Memories
--------

All 13 macros are the kit's single-port macros with BIST ports, each behind a wrapper that registers the read data in the first flip-flop at the macro's pins and holds the memory's BIST collar. A read presented in cycle t returns its data in cycle t + 2. A_DLY is tied to 1. The write mask A_BM selects bits (1 writes).

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Content
   * - SH0 to SH3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - sample history, two microphones a macro, four samples a word
   * - FFT0, FFT1
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - one 512-point complex transform, 24-bit real part in bits 47 to 24, imaginary in 23 to 0; point k is in FFT(parity of k's bits), word k >> 1, so the two points of every butterfly lie in different macros
   * - FIRH
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - FIR history, 32 CIC outputs a microphone, four a word, word 8m + ((r / 4) mod 8)
   * - PH0, PH1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - phase spectra of two hops and staged samples
   * - PL0 to PL3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - correlation plane, 28 pairs x 256 lags x 16 bits, eight pairs a macro

The init sequence writes zero to every word of SH0 to SH3, FIRH and PL0 to PL3 in 512 cycles (FIRH on its 64 words), after rst_n and after every memory BIST.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - clk_in
     - pad clk_in
     - 8.138 ns (40 ns in scan shift)
     - all datapath, registers, BIST; SPI flip-flops in test mode
   * - pdm_clk0, pdm_clk1
     - clk_in / 40, forwarded from one divider flip-flop
     - 325.52 ns
     - none inside; the board's microphones
   * - tdm_bclk
     - clk_in / 10, forwarded
     - 81.38 ns
     - none inside; the host
   * - spi_sck
     - pad spi_sck
     - 50 ns
     - SPI shifter, through a clock mux that selects clk_in in test mode
   * - jtag_tck
     - pad jtag_tck
     - 50 ns
     - TAP

The PDM and TDM units run on clk_in and get the divided clocks' phases as one-cycle strobes from clk_rst.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - rst_n
     - pad, clk_in
     - two-flop reset synchronizer, asynchronous assertion, synchronous release; bypassed in test mode
   * - SPI request
     - spi_sck, clk_in
     - request toggle through a two-flop synchronizer; address, direction and data held stable from the toggle until the next request
   * - SPI acknowledge
     - clk_in, spi_sck
     - acknowledge toggle through a two-flop synchronizer; read data held stable and loaded only after the synchronized acknowledge
   * - spi_cs_n seen high
     - pad, clk_in
     - two-flop synchronizer
   * - MBIST run
     - jtag_tck, clk_in
     - static level through a two-flop synchronizer; the select bits are held while it is high
   * - MBIST done and fail
     - clk_in, jtag_tck
     - done through a two-flop synchronizer; fail bits captured only while the synchronized done is high
   * - test mode
     - jtag_tck, all
     - static, straight from the TAP's instruction flip-flop, which does not move during scan shift or capture; never through a synchronizer on a scan chain (design review R3)

Clock gates (the kit's latch gate with a test enable, behind clock_gate) stop the FFT engine, the CORDIC, the lanes and the BIST controller while they are idle. Their test enable is scan_en gated by test mode (scan_enable_gate), the same net that drives the scan enable of every scan flip-flop, so that scan_en has no effect outside test mode.

Register banks that load seldom have gates of their own, 53 in all, listed below with the share of cycles in which each opens in the bench's run test=workload. They hold 2,061 of the 8,070 flip-flops and keep about 1,970 clock-pin toggles a cycle off the clock tree on that run, about a quarter of all flip-flops' toggles. A bank gate's enable is the bank's whole load condition, its clear included, and the bank has no hold multiplexer behind it, so that a gate stuck open changes what the bank holds and is seen at the pins (design review P4 and P5). Every enable comes from registers through at most a few gates. The latch of the gate closes at the rising edge of clk_in, so the enable has the whole cycle.

Where a bank was cleared in every cycle with capture_run low or BIST active, the unit now clears it once, in the first such cycle, with a pulse (clear) from a register that holds the previous cycle's state (active_q). The bank then stays unclocked and zero until capture restarts, as before. Two banks lose a clear that no later read could see: the staged halves, which are both loaded before their row is written, and the detector's item count and energy, which every hop's hop_start clears before its first item.

.. list-table::
   :header-rows: 1

   * - Gate
     - Bank
     - Flip-flops
     - Enable
     - Open (workload)
   * - u_cic.u_integrator1_gate, 2, 3
     - integrator ring of each stage
     - 3 x 136
     - stage1_q (stage2_q, stage3_q) or clear
     - 20%
   * - u_cic.u_comb1_gate, 2
     - comb delay ring and comb output
     - 2 x 153
     - comb1_q (comb2_q) or clear
     - 0.62%
   * - u_cic.u_comb3_gate
     - comb delay ring and cic_data
     - 152
     - comb3_q or clear
     - 0.62%
   * - u_samples.g_pending[m].u_clock_gate, m = 0 to 6
     - sample buffer entry of microphone m
     - 7 x 16
     - sample_valid and sample_mic = m
     - 0.039%
   * - u_samples.u_stage_even_gate, u_stage_odd_gate
     - staged row, even or odd microphones
     - 2 x 64
     - stage3_q and not stage_odd3_q (stage_odd3_q)
     - 0.003%
   * - u_samples.u_hop_count_gate
     - hop_count
     - 16
     - hop_end or clear
     - one cycle a hop
   * - u_tdm.g_latest[m].u_clock_gate, m = 0 to 6
     - latest sample of microphone m
     - 7 x 16
     - sample_valid and sample_mic = m, or clear
     - 0.039%
   * - u_tdm.u_frame_gate
     - frame shift register
     - 128
     - tdm_launch and (frame_end_q or bit_q[4] low), or clear
     - 5.0%
   * - u_vad.u_sums_gate
     - item count and energy
     - 27
     - polar_valid or hop_start
     - 0.22%
   * - u_peak.g_pair[p].u_clock_gate
     - running result of pair p
     - 28 x 24
     - fold_valid and fold_lag = 255 and fold_pair = p
     - one cycle a search

Other banks stay on the ungated tree because a gate stuck open there would not be seen at the pins: the reported peaks in peak_search and the results in the register block equal their source whenever the host can read them, and the FIR's operand, product, accumulator and output registers, like the sample store's SH write data, are only read in the cycle after they load. Microphone 7's sample buffer entry and latest sample keep their load enables, because microphone 7 is the last of every burst of samples, so a gate that opened for every sample would leave them holding the right value. The frame register's gate leaves TDM_EN out. With TDM_EN clear nothing is sent, and the register loads a whole new frame before the output resumes, so a gate on TDM_EN would save nothing on the workload run, where TDM is on, and a fault in it could not be seen at the pins. The PDM capture flops (eight, loaded once in 40 cycles) are too few to pay for a gate.

Test
----

All clk_in and SPI flip-flops are on six balanced scan chains between scan_in[5:0] and scan_out[5:0]; the TAP's flip-flops are not. Flip-flops are replaced by scan flip-flops after the floorplan and stitched by location after global placement. No chain ends on a synchronizer's first stage. Negative-edge flip-flops sit at the start of their chain or behind a lockup latch.

Memory BIST runs at 122.88 MHz through the macros' BIST ports. The controller broadcasts address, control, two pattern bits, two mask bits and two expected bits through pipeline registers to a collar in every memory wrapper. The collar registers the pattern and mask bits once more at the macro, and the wrapper fans each of them out to the even or the odd bits of A_BIST_DIN or A_BIST_BM, so hold delay is added once per register ahead of the fan-out. The collar compares the registered read data with the expected even and odd bits and keeps a sticky fail flag.

Each group runs the three passes below in turn. The solid pass writes the two bits of every adjacent pair alike and cannot see a short between them, so the checkerboard pass repeats it with the odd bits inverted. The masked-write pass starts from the zeros that the solid pass leaves. There a mask bit that is stuck enabled overwrites a bit that should have been kept, and a mask bit that is stuck disabled is caught by the march writes. Values are given as (even bits, odd bits).

.. list-table::
   :header-rows: 1

   * - Pass
     - Elements
     - Accesses a word
   * - March C-, solid
     - up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
     - 10
   * - masked write
     - up w(1, 1) with the even mask bits alone, r(1, 0); up w(0, 1) with the odd mask bits alone, r(1, 1)
     - 4
   * - March C-, checkerboard
     - the solid pass with the odd bits inverted
     - 10

The macros are tested in seven groups of at most two 512x64 macros, so that the SRAM power stays near the load for which the grid was sized (design review R7). From the kit's Liberty access energies, two 512x64 macros accessed every cycle draw about 18 mW, against about 17 mW for the two phase macros when release 1.1 read them every cycle of the search; all 13 at once would draw about 108 mW. With phase-row reuse the search reads them once in four cycles, so each BIST group now draws more SRAM power than the search, and the supply checks judge a window inside memory BIST beside the search window (design review P6). The grid keeps release 1.1's sizing. The masked-write pass accesses one word a cycle like the marches, so the grouping holds for all three passes. At 24 accesses a word the groups take 5 x 12,288 + 6,144 + 1,536 = 69,120 cycles, plus about 80 cycles to start, change groups and release the macros, about 0.56 ms. The init sequence's 512 cycles follow before capture restarts.

Each macro of a running group takes one access a cycle, 12 writes and 12 reads a word, so it draws the mean of its write and read energy on the clock pin at 122.88 MHz. The table gives each group's SRAM power from the typical Liberty. The data and mask pins add the same small share to each of the five 512x64 groups and are left out.

.. list-table:: SRAM power of the memory BIST groups, typical corner
   :header-rows: 1

   * - Group
     - Macros
     - Cycles
     - Write and read energy a macro
     - SRAM power
   * - 0
     - SH0, SH1
     - 12,288
     - 80.02 and 68.90 pJ
     - 18.30 mW
   * - 1
     - SH2, SH3
     - 12,288
     - 80.02 and 68.90 pJ
     - 18.30 mW
   * - 2
     - PH0, PH1
     - 12,288
     - 80.02 and 68.90 pJ
     - 18.30 mW
   * - 3
     - PL0, PL1
     - 12,288
     - 80.02 and 68.90 pJ
     - 18.30 mW
   * - 4
     - PL2, PL3
     - 12,288
     - 80.02 and 68.90 pJ
     - 18.30 mW
   * - 5
     - FFT0, FFT1
     - 6,144
     - 48.44 and 37.82 pJ
     - 10.60 mW
   * - 6
     - FIRH
     - 1,536
     - 50.50 and 39.05 pJ
     - 5.50 mW

Groups 0 to 4 draw the same power, so the supply checks take the group whose macros load the grid where it is weakest. The floorplan document (section Current density) finds it from static solves of the grid with each group's macros active.

Floorplan, power grid and clock tree
------------------------------------

The floorplan document derives the outline and lists the pads and macros. The die is 3,127 um square with a 2,378.40 x 2,404.08 um core, whose north-east notch (35% of each side) holds no rows, cells, straps or routes. The PDM pads stand on the west edge, the host pads and clk_in on the south, and JTAG and scan on the east below the notch. The phase macros stand end to end under the notch facing the lane channel, the four plane macros form a back-to-back block below it, and the sample history, FFT and FIR history macros line the west and north edges beside the logic that uses them.

The grid runs a TopMetal1 and TopMetal2 ring along the L, TopMetal1 and TopMetal2 straps over the core, Metal5 straps over each SRAM down to its Metal4 supply pins, and Metal1 rails on the rows. Each of the twelve core supply pads joins the ring through three or four 10 um wires.

The clk_in trunk runs from its pad to a root buffer at the centre of the register mass on Metal4 and Metal5, at twice the minimum width and spacing, and the tree below it reaches every register and SRAM clock pin with a fan-out of eight at most. spi_sck and jtag_tck have trees of their own.

RTL freeze
----------

The RTL is frozen. The outline above was set from it at 52% utilization over the L, from the cell area of its routed layout, and die_area_um2 is 9,778,129. A later change to the RTL needs a reason from a sign-off report, a review finding or a failing test.

Changes after the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - scan_en gated by test mode in scan_enable_gate ahead of the clock gates and the scan flip-flops
     - design review R14, and the gate-level run test=reset_jtag on the final netlist, which failed from every start
   * - memory BIST with two pattern bits, two mask bits, a checkerboard pass and a masked-write pass
     - design review R13
   * - the sample store's staged-row write with two fixed offsets in place of one variable offset, same behaviour
     - the sign-off's mutation check read the variable offset as microphone 0 alone and failed the bench case loud on the unmutated RTL
   * - release 1.1: IRQ_VOICE and VOICE_DONE in the register block (see Interrupt), as a functional ECO on the routed release 1.0.1 database
     - the head unit wakes its processor on every interrupt, and a host that needs only talker positions wants one only for hops in which the detector fired
   * - release 2.0: phase-row reuse in corr_engine and corr_lane with SLOTS = 4, one bin row read a round of four cycles for four lag groups, per-slot lag phase and sums behind their own clock gates (see Correlation)
     - the power breakdown of release 1.1 on the workload run: PH0 and PH1, read in every cycle of a search, drew 8.36 mW of the core's 51.94 mW, and the bin row's registers another 1.73 mW
   * - release 2.0: clock gates on register banks that load seldom, in the CIC, sample store, TDM, detector and peak search (see Clocks and resets)
     - the same breakdown: flip-flops on the ungated clk_in tree drew 27.42 mW, 53% of the core's power, most of them holding their value, and the clock tree another 11.91 mW
   * - release 2.0.1: the layout alone, with islands of spare cells, a reserved clk_in leaf for each island, the tree stage's clock gate move removed and a pass of the ECO stage over the routed clock tree (the floorplan document, sections Clock tree and Spare cells). The RTL, ports, registers and function are those of release 2.0.
     - a change found after the base masks are made must be done in the metal and via masks alone, and release 2.0 has no cells for it.
   * - release 2.0.2: the bit-clock enable that the clock divider reads is the TDM transmitter's armed flag and CTRL.TDM_EN together, so that tdm_bclk stops at the same edge as tdm_fsync and tdm_sdata
     - the unit bench of the TDM transmitter and the clock divider failed with 15 errors: a write of TDM_EN = 0 taken in the last cycle of a bit-clock period gave one more rising edge of tdm_bclk, at which tdm_fsync and tdm_sdata changed

Release 1.1 was built as a functional ECO on the routed release 1.0.1 database, and release 2.0 merges its change into the sources. The outline stays at the frozen size. The synthesized cell area grew from 704,242 um2 to 710,721 um2, and the routed layout fills 52.0% of the L.
