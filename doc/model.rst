Reference model
===============

The reference model in model/ computes what ssl_chip computes, bit for bit, from the PDM frames to the register-visible results of every processed hop. It is plain Python 3.11 with numpy and uses integer arithmetic only. It also holds the PDM source that makes the testbench's input and the generator of the case files in tests/cases.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Function
     - File
     - Specification section
   * - cic, half_band, decimate
     - ssl_model.py
     - Decimation
   * - hop_window, SampleStore
     - ssl_model.py
     - Sample history and hops
   * - apply_window, fft512, real_split, spectrum
     - ssl_model.py
     - Transform
   * - cordic
     - ssl_model.py
     - Polar conversion
   * - detector
     - ssl_model.py
     - Voice detector
   * - correlate, lane_theta
     - ssl_model.py
     - Correlation
   * - fold, peaks
     - ssl_model.py
     - Fold and peak
   * - Chip, run, register_view, tdm_frame
     - ssl_model.py
     - the registers and the TDM output of the interface document
   * - Interrupt (release 1.1)
     - ssl_model.py
     - HOP_DONE, VOICE_DONE and irq, one step a clk_in cycle, from reports, host clears and CTRL writes
   * - sigma_delta, talker_signals, tone_signals, silence_signals
     - pdm.py
     - PDM source
   * - build, main
     - cases.py
     - case files
   * - test_*
     - test_model.py
     - self-checks

Release 1.1 added the interrupt flags to the model. register_view reads STATUS with VOICE_DONE beside HOP_DONE, and cases.py adds the voice case (the workload's signal with VAD_ENERGY_TH at 0xFFFF, so that only VAD_FORCE fires the detector), which writes hops_voice.hex.

hop_window returns x[w0 + t] with zeros before capture start. SampleStore keeps the four SH macros and the staging rows word by word, and a self-check shows that its window equals hop_window when 20 newer samples have overwritten the oldest ones before the read. The CIC wraps running sums, which equals wrapping after every frame because wrap_17 is arithmetic modulo 2^17. fft512 and real_split work on all butterflies of a stage at once with int64, and correlate evaluates the 28 pairs, 256 bins and 256 lags in one array, so that a hop takes about a tenth of a second.

With the butterfly and the split as the specification writes them, X[k] is the real transform of y scaled by 128 / 512 = 1/4, and the self-check compares with that scale. A windowed sample is at most 32,767 in magnitude, so the largest part the FFT can hold is 128 x 32,767 = 4,194,176, which is 2^22 - 128. The stages never exceed the input's largest magnitude, and the largest part of X measured on the cases is 2,263,465.

PDM source
----------

Every microphone has its own second-order sigma-delta modulator. The input u[n] is the signal rounded to integers with full scale F = 2^20 and clipped to [-F, F]. The two integrators v1 and v2 start at zero, and each frame runs

    b[n] = 1 if v2 >= 0 else 0,  q = F (2 b[n] - 1)

    v2 = clamp(v2 + v1 - 2 q, -4F, 4F),  v1 = clamp(v1 + u[n] - q, -4F, 4F)

where v2 takes the old v1. The signal transfer is two frames of delay and the noise transfer is (1 - 1/z)^2. Being integer, the bits repeat exactly on any machine once the signal is rounded. Decimated by the chip, the workload signal comes back 65 dB above the modulator's noise.

The signals are made at 48 kHz on a periodic grid of twice the case's length, delayed by a linear phase in the frequency domain, and brought to the PDM rate by zero padding the spectrum, so a fractional delay is exact for the band-limited source.

.. list-table::
   :header-rows: 1

   * - Signal
     - Content
   * - talker
     - one Gaussian source, flat from 100 Hz to 16 kHz, -15 dBFS, delayed at each microphone by its distance to the talker, plus independent noise from 20 Hz to 20 kHz at -44 dBFS (seed 1)
   * - tone
     - 250 Hz at four times full scale, clipped to full scale, delayed like the talker, with its undelayed trough at sample 248
   * - silence
     - independent noise from 20 Hz to 20 kHz at -50 dBFS at every microphone (seed 3)

The microphones sit on a circle of 4 cm radius in the plane z = 0, microphone m at angle 2 pi m / 8, and the talker at (0.55, 0.35, -0.45) m. With 343 m/s the delays of microphones 0 to 7 are 0.634, 0, 2.088, 5.580, 8.402, 8.990, 7.029 and 3.583 samples, and the true lag of pair (i, j) is 128 + 8 (D_j - D_i).

Cases
-----

``python3 model/cases.py`` writes the case files in about 5 seconds and gives the same bytes on every run. tests/cases/README.rst gives their layout. The restart case reuses the workload files, because after a memory BIST the chip starts from cleared state and capture cycle 0 just as after reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Hop
     - Fires
     - E
     - F
   * - workload (VAD_FORCE = 1)
     - 0, 1, 2
     - yes
     - 6,816, 10,707, 11,850
     - 3,424, 3,629, 2,486
   * - tone (VAD_FORCE = 1)
     - 0, 1, 2
     - yes
     - 8,235, 10,535, 8,884
     - 10,197, 11,993, 15,692
   * - silence (VAD_FORCE = 0)
     - 0, 1
     - no
     - 0, 83
     - 0, 1,965

With the reset thresholds and VAD_FORCE = 0, the broadband workload would not fire, because its flat spectrum gives a spread below 4,096. The tone would fire on every hop.

The tone drives the decimator to its limits. 6,459 CIC outputs are clamped to 32,767, 489 FIR outputs are clamped, and x[256] is -32,768 at every microphone. Hop 2 puts that sample at the window's centre, where the FFT input reaches its largest part, 4,194,176.

In the workload, every pair's peak after hop 2 is the lag next to the truth, at most 0.49 lag from it. After hops 0 and 1 the largest distances are 0.86 and 0.78.

.. list-table::
   :header-rows: 1

   * - Pair
     - Microphones
     - True lag
     - Peak lag
     - Height
   * - 0
     - 0, 1
     - 122.93
     - 123
     - 18665
   * - 1
     - 0, 2
     - 139.63
     - 140
     - 18679
   * - 2
     - 0, 3
     - 167.56
     - 168
     - 17923
   * - 3
     - 0, 4
     - 190.14
     - 190
     - 17484
   * - 4
     - 0, 5
     - 194.85
     - 195
     - 17478
   * - 5
     - 0, 6
     - 179.16
     - 179
     - 17696
   * - 6
     - 0, 7
     - 151.59
     - 152
     - 18582
   * - 7
     - 1, 2
     - 144.70
     - 145
     - 18482
   * - 8
     - 1, 3
     - 172.64
     - 173
     - 17889
   * - 9
     - 1, 4
     - 195.22
     - 195
     - 17541
   * - 10
     - 1, 5
     - 199.92
     - 200
     - 17401
   * - 11
     - 1, 6
     - 184.23
     - 184
     - 17698
   * - 12
     - 1, 7
     - 156.67
     - 157
     - 18476
   * - 13
     - 2, 3
     - 155.93
     - 156
     - 18031
   * - 14
     - 2, 4
     - 178.51
     - 179
     - 17590
   * - 15
     - 2, 5
     - 183.22
     - 183
     - 17634
   * - 16
     - 2, 6
     - 167.53
     - 168
     - 17804
   * - 17
     - 2, 7
     - 139.96
     - 140
     - 18666
   * - 18
     - 3, 4
     - 150.58
     - 151
     - 17835
   * - 19
     - 3, 5
     - 155.28
     - 155
     - 17802
   * - 20
     - 3, 6
     - 139.60
     - 140
     - 17989
   * - 21
     - 3, 7
     - 112.03
     - 112
     - 18084
   * - 22
     - 4, 5
     - 132.70
     - 133
     - 18514
   * - 23
     - 4, 6
     - 117.02
     - 117
     - 18683
   * - 24
     - 4, 7
     - 89.45
     - 89
     - 17611
   * - 25
     - 5, 6
     - 112.31
     - 112
     - 18478
   * - 26
     - 5, 7
     - 84.75
     - 85
     - 17647
   * - 27
     - 6, 7
     - 100.43
     - 100
     - 17783

The tone's peaks sit at lags 128 and 129 in hops 0 to 2, because the step at capture start is inside those windows and is the same at every microphone. In hop 3, whose window lies wholly after capture start, the correlation peaks measured within 3 lags of the truth.

Self-checks
-----------

``python3 model/test_model.py`` runs 22 checks in about 6 seconds, prints each result and the count passed and failed, and exits non-zero on any failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Reference and tolerance
   * - FIR taps
     - sum 32,768, symmetric, odd taps zero but 15, within 0.22 dB to 19 kHz and 32 dB down from 29 kHz
   * - tables
     - the CORDIC angles, cos1024, sin1024, Hann and COS8 recomputed from their formulas
   * - CIC
     - the frames convolved with three 32-frame boxcars, exact
   * - FIR
     - numpy convolution of the CIC output, exact
   * - PDM source
     - the signal through an ideal decimator, at least 60 dB signal to noise
   * - sample store
     - the ring and staging rows against hop_window, exact
   * - FFT
     - numpy.fft.rfft of the windowed samples scaled by 1/4, within 8 LSB plus 2^-12 of the largest bin
   * - FFT scalar
     - a butterfly-by-butterfly transform written from the specification, exact
   * - FFT range
     - every part below 2^23, the input within 2^22.5, no stage above the previous one's largest magnitude
   * - CORDIC
     - numpy.angle within 2 LSB for magnitudes from 2^12, and the class from 1.6468 times the magnitude
   * - correlation
     - synthetic phases of known delay give 32,512 at exactly that lag, and the workload within 2.1 a term of the sum in floating point
   * - address maps
     - the sample history, phase rows and plane fields cover their macros without overlap
   * - lane accumulator, fold and peak
     - the accumulated theta, fold values, lowest lag on a tie
   * - workload peaks
     - within 1 lag of the geometric truth after the last hop
   * - silence
     - no hop fires, E below the threshold, the plane stays zero
   * - tone
     - x at both clamps, CIC and FIR clamps used, largest FFT part 4,194,176
   * - hop records
     - the committed hops files against the model
