Interface
=========

ssl_chip is seen by the board through 34 signal pads: four PDM data inputs and two PDM clock outputs toward the microphones, a SPI mode-0 register port with one interrupt, a TDM8 audio output, and a JTAG port that reaches scan and memory BIST. This document gives what is seen at those pads and in the registers, fully enough to verify the chip from it. Cycle counts are in periods of clk_in (122.88 MHz, 8.138 ns) unless stated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Pad cell
     - Edge
     - Function
   * - clk_in
     - in
     - IOPadIn
     - S
     - 122.88 MHz system clock
   * - rst_n
     - in
     - IOPadIn
     - S
     - asynchronous core reset, active low
   * - pdm_clk0, pdm_clk1
     - out
     - IOPadOut16mA
     - W
     - PDM clock, clk_in / 40 (3.072 MHz); pdm_clk0 serves pdm_data[1:0], pdm_clk1 serves pdm_data[3:2]
   * - pdm_data[3:0]
     - in
     - IOPadIn
     - W
     - two microphones a pad
   * - spi_sck, spi_cs_n, spi_mosi
     - in
     - IOPadIn
     - S
     - SPI mode 0, at most 20 MHz
   * - spi_miso
     - out
     - IOPadTriOut16mA
     - S
     - high impedance while spi_cs_n is high
   * - irq
     - out
     - IOPadOut16mA
     - S
     - interrupt, active high level
   * - tdm_bclk, tdm_fsync, tdm_sdata
     - out
     - IOPadOut16mA
     - S
     - TDM8 output, 12.288 MHz bit clock
   * - jtag_tck, jtag_tms, jtag_tdi, jtag_trst_n
     - in
     - IOPadIn
     - E
     - IEEE 1149.1 test access port, TCK at most 20 MHz
   * - jtag_tdo
     - out
     - IOPadTriOut16mA
     - E
     - driven only in Shift-IR and Shift-DR
   * - scan_in[5:0], scan_en
     - in
     - IOPadIn
     - E
     - scan chains, used only in scan mode
   * - scan_out[5:0]
     - out
     - IOPadOut16mA
     - E
     - scan chains, low outside scan mode
   * - ana[7:0]
     - inout
     - IOPadAnalog
     - N, E
     - reserved for the next revision, not connected in the core

Board loads are not part of the requirements. The timing of the chip is specified with 5 pF on every output, 10 pF on each PDM clock output (four microphones and the harness) and a 1 ns transition at every input. jtag_trst_n must be held low by a board pull-down when no tester is attached, so that the TAP, and with it scan mode and memory BIST, starts in reset at power-up. scan_en also takes a board pull-down. It is ignored outside test mode, and the pull-down keeps the open pad quiet.

Reset and start-up
------------------

rst_n low resets the core asynchronously. Its release is synchronized to clk_in by two flip-flops. After the release, the init sequence writes zero to the sample history, the FIR history and the correlation plane for 512 cycles. Capture then starts: the cycle after the init sequence ends is capture cycle 0, and every capture-relative time below counts from it. The PDM clocks are held low from reset until capture starts.

Each of the three resets acts alone as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Leaves alone
   * - rst_n low
     - every clk_in register, the registers and results, the PDM and TDM outputs (held low), irq (low), the SPI request toggle, held address, direction and data, the SPI acknowledge synchronizer, the SPI bit counter, shift register and MISO enable
     - the TAP, so scan mode and the BIST control register keep their values
   * - spi_cs_n high
     - the SPI bit counter, shift register and MISO enable
     - everything else; a request completed at the last rising edge of SCK is not lost
   * - jtag_trst_n low (or five TCK cycles with TMS high)
     - the TAP controller (Test-Logic-Reset), the instruction register (IDCODE), scan mode and the BIST control register
     - every clk_in and SPI register; a memory BIST in progress stops when its run level falls (see Memory BIST)

No port accepts a transfer while the logic behind it is in reset. A SPI transfer that is under way when rst_n is released is ignored, reads and writes alike, until spi_cs_n has been seen high by the core. A register access may start in the first SCK cycle after spi_cs_n falls once rst_n and spi_cs_n have both been high for at least 50 ns.

PDM interface
-------------

The PDM clocks run at clk_in / 40 once capture starts. Within each period of 40 cycles the divider count runs from 0 to 39, and the PDM clock is high while the count is 0 to 19. The rising edge is launched at the clk_in edge that starts count 0 and the falling edge at the one that starts count 20. Capture cycle 0 has count 0.

Each data pad carries two microphones. Microphone A drives its data after the falling edge and is sampled by the chip before the rising edge; microphone B drives after the rising edge and is sampled before the falling edge. The data is valid from 85 ns after its launching edge until 10 ns after the following edge. The chip samples each microphone at a fixed phase, at the clk_in edge 19 cycles after its launching edge (microphone B at the edge that starts count 19, microphone A at the edge that starts count 39, 154.6 ns after the launching edge). Pad i carries microphone 2i (A) and microphone 2i+1 (B).

A sampled bit of 1 counts as +1 and a bit of 0 as -1. PDM frame n is the pair of samples of every microphone taken in divider period n (microphone B at count 19, then microphone A at count 39 of the same period).

TDM output
----------

The TDM output runs when CTRL.TDM_EN is 1. Its bit clock is clk_in / 10, and its frames are aligned to capture: bit-clock period j starts at capture cycle 10j, where tdm_bclk rises, and tdm_bclk falls at capture cycle 10j + 5. tdm_fsync and tdm_sdata change at the falling edge of tdm_bclk and are sampled by the host at its next rising edge.

A frame has 8 slots of 32 bits, 256 bit-clock periods, 2,560 cycles. Frame f occupies periods 256f to 256f + 255. Bit b of the frame (0 to 255) is launched at the falling edge in period 256f + b and sampled by the host at the rising edge that starts period 256f + b + 1. tdm_fsync is high during bit 0 of each frame only. Slot s (bits 32s to 32s + 31) carries microphone s, most significant bit first: its 16-bit sample in bits 31 to 16 of the slot word and zero in bits 15 to 0.

Frame f carries sample f - 2 of every microphone (the decimated 48 kHz samples counted from capture start, see the specification's Decimation section); frames 0 and 1 carry zero. When TDM_EN is written to 1, output starts with the first frame that begins at least six cycles after the edge that takes the write, and tdm_bclk, tdm_fsync and tdm_sdata stay low until then. When TDM_EN is written to 0, tdm_bclk, tdm_fsync and tdm_sdata are low from the edge after the one that takes the write (cycle 1, counted from that edge), and tdm_bclk does not rise again until output restarts. A high phase of tdm_bclk in progress then ends early, after as little as one cycle. They are low during reset, the init sequence and memory BIST. A write of 1 taken before capture cycle 0 (in the init sequence or memory BIST) starts output with frame 0. If it is taken one cycle before capture cycle 0 begins, tdm_bclk first rises at capture cycle 1 and is high for four cycles.

SPI register port
-----------------

The port is SPI mode 0: SCK idles low, the chip samples MOSI on the rising edge of SCK and changes MISO on the falling edge. A frame starts when spi_cs_n falls, and spi_cs_n stays high for at least 50 ns between frames. Bits are sent most significant first. MISO is high impedance while spi_cs_n is high and driven (low outside read data) while it is low.

.. list-table::
   :header-rows: 1

   * - Byte or word
     - Write frame
     - Read frame
   * - command byte
     - bit 7 = 0, bits 6 to 0 = address A
     - bit 7 = 1, bits 6 to 0 = address A
   * - next byte
     - first 16-bit data word for A
     - turnaround, MOSI ignored, MISO low
   * - following words
     - 16-bit words for A + 1, A + 2, ...
     - 16-bit words read from A, A + 1, ...

Registers are 16 bits wide. The address increments after each word and wraps from 127 to 0. A write takes effect when the rising edge of SCK that carries its sixteenth bit has been received. spi_cs_n may rise half an SCK period after that edge without losing the write or creating a second request. A word cut short by spi_cs_n rising is discarded. A word starts at the first rising edge of SCK of its sixteen bits. In a read frame, that edge requests the next word and, when the starting word is PLANE_DATA, advances the lag of PLANE_INDEX. A read samples the register between the end of the command byte (for the first word) or the start of the previous word (for each later word) and the first bit of the word, so the value returned is the register's value at one point in that interval. A read has no side effect.

SPI accesses go on during memory BIST and the init sequence; they are refused only while rst_n holds the core in reset.

Host timing
-----------

The SPI and TDM pins are timed against the host as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Timing
   * - spi_mosi, spi_cs_n
     - change at most 20 ns after the falling edge of SCK
   * - spi_miso
     - valid 10 ns before the rising edge of SCK
   * - tdm_fsync, tdm_sdata
     - valid 35 ns before the rising edge of tdm_bclk

Interrupt
---------

irq is CTRL.IRQ_EN and the report flag that CTRL.IRQ_VOICE selects: STATUS.HOP_DONE when IRQ_VOICE is 0, STATUS.VOICE_DONE when it is 1. HOP_DONE is set once for every hop that is processed, at the moment its results are complete (see Hop timing), whatever IRQ_VOICE is. VOICE_DONE is set in the same cycle when the hop's detector fired, VAD_FORCE included. A host that needs only talker positions can therefore be interrupted for voiced hops alone. Both flags are sticky, and the host clears each by writing 1 to it, so irq falls only after a host write or rst_n.

irq is a flip-flop loaded from the next values of the flags and of CTRL, so it changes at the same clk_in edge as they do. It rises at the edge that sets the selected flag, and it follows a host clear or a write of IRQ_EN or IRQ_VOICE at the edge that takes the write.

IRQ_VOICE (CTRL bit 7) and VOICE_DONE (STATUS bit 4) are new in release 1.1. Release 1.0 reads zero at both bits and ignores writes there. A host written for release 1.0 that writes 0 to CTRL bit 7 keeps irq on HOP_DONE, and a VOICE_DONE that it never clears has no effect.

Where requests meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the hardware sets HOP_DONE or VOICE_DONE in the cycle in which a host write of 1 clears it
     - the set wins, so no hop is lost, and irq stays high or rises as for a report alone
   * - a CTRL write changes IRQ_VOICE, IRQ_EN or both while either flag is set or clear
     - irq takes the new selection at the edge that takes the write, the same edge at which a change of IRQ_EN alone acts, and falls or rises only if the selected value changes
   * - RUN is cleared with a hop in flight
     - the hop is finished and reported: HOP_DONE is set, and VOICE_DONE only if its detector fired
   * - rst_n falls in the middle of SPI transfers and hops
     - IRQ_VOICE, VOICE_DONE and irq are cleared with every other register, and irq is low from the falling edge of rst_n
   * - memory BIST drops the hop in flight
     - neither flag is set for that hop, and flags set earlier keep their values

Registers
---------

Unlisted addresses read as zero and ignore writes. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - R
     - 0x551C
     - chip identifier
   * - 0x01
     - CTRL
     - RW
     - 0x0020
     - bit 0 RUN, bit 1 VAD_FORCE, bit 2 TDM_EN, bit 3 IRQ_EN, bits 6 to 4 SMOOTH, bit 7 IRQ_VOICE (release 1.1)
   * - 0x02
     - STATUS
     - R, W1C
     - 0x0000
     - bit 0 HOP_DONE (W1C), bit 1 VAD (read only, last decision), bit 2 FRESH (W1C), bit 3 BUSY (read only), bit 4 VOICE_DONE (W1C, release 1.1)
   * - 0x03
     - HOP_COUNT
     - R
     - 0x0000
     - number of hops ended since capture start, modulo 65,536
   * - 0x04
     - HOP_LATENCY_LO
     - R
     - 0x0000
     - bits 15 to 0 of the last reported hop's latency in cycles
   * - 0x05
     - HOP_LATENCY_HI
     - R
     - 0x0000
     - bits 19 to 16 of that latency in bits 3 to 0
   * - 0x06
     - VAD_ENERGY_TH
     - RW
     - 0x2000
     - detector energy threshold, unsigned
   * - 0x07
     - VAD_SPREAD_TH
     - RW
     - 0x1000
     - detector spectral spread threshold, unsigned
   * - 0x08
     - VAD_ENERGY
     - R
     - 0x0000
     - energy of the last processed hop
   * - 0x09
     - VAD_SPREAD
     - R
     - 0x0000
     - spectral spread of the last processed hop
   * - 0x0C
     - PLANE_INDEX
     - RW
     - 0x0000
     - bits 12 to 8 pair (0 to 27), bits 7 to 0 lag; values of pair above 27 read back as written and select pair 27
   * - 0x0D
     - PLANE_DATA
     - R
     - 
     - the correlation plane at PLANE_INDEX (signed); each PLANE_DATA word that starts (see SPI register port) advances the lag of PLANE_INDEX by one, wrapping from 255 to 0 with no carry into the pair, even if the word is cut short; a word that is fetched ahead but never starts does not advance it
   * - 0x10 to 0x2B
     - PEAK_LAG[0..27]
     - R
     - 0x0000
     - lag index of pair p's peak in bits 7 to 0
   * - 0x30 to 0x4B
     - PEAK_HEIGHT[0..27]
     - R
     - 0x0000
     - height of pair p's peak, signed

Bits that a row does not name read as zero.

CTRL fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - RUN
     - 1: every hop that ends is transformed, detected, searched when the detector fires, and reported. 0: hops end and are counted but not processed. A hop in flight when RUN is cleared is finished and reported.
   * - VAD_FORCE
     - 1: the detector fires on every hop whatever its figures
   * - TDM_EN
     - TDM output on
   * - IRQ_EN
     - irq follows the flag that IRQ_VOICE selects
   * - SMOOTH
     - smoothing shift s of the correlation plane fold, 0 to 7 (reset 2)
   * - IRQ_VOICE
     - release 1.1. 0: irq follows HOP_DONE, as in release 1.0. 1: irq follows VOICE_DONE (reset 0)

VAD_FORCE and the two thresholds are sampled once per hop, in the cycle before the detector decision, 46,017 cycles after the hop's end. SMOOTH is sampled in the cycle of the decision, in which an unfired hop is reported (HOP_LATENCY 46,018). RUN is sampled at each hop's end (see Hop timing).

STATUS fields: HOP_DONE is set when a processed hop is reported. VAD is the last processed hop's decision. VOICE_DONE (release 1.1) is set in the cycle in which HOP_DONE is set, for a processed hop whose detector fired (VAD_FORCE included), and stays set until the host clears it. FRESH is set when the init sequence ends after a memory BIST, to tell the host that the next results come from a fresh start. It is not set by rst_n, even when rst_n ends a memory BIST. BUSY is 1 from a processed hop's end until it is reported or memory BIST drops it.

A hop's results (PEAK_LAG, PEAK_HEIGHT, VAD_ENERGY, VAD_SPREAD, STATUS.VAD, HOP_LATENCY) are all updated at the edge that sets HOP_DONE (and VOICE_DONE, for a hop whose detector fired). When the detector does not fire, the plane is left unchanged, PEAK_LAG and PEAK_HEIGHT keep their previous values, and the other results are updated.

PLANE_DATA reads the plane as last folded. A read that meets a fold of the same word returns the value either before or after that fold; the order is free. During the init sequence and memory BIST it reads zero. The pair index selects the pair in the order (0,1), (0,2), ..., (0,7), (1,2), ..., (6,7). Lag index l stands for a delay of (l - 128) / 8 samples of microphone j relative to microphone i.

Hop timing
----------

A hop ends in the cycle in which the 48 kHz sample 256h + 255 of microphone 7 is written to the sample history (h = 0, 1, ... from capture start), capture cycle 655,360 (h + 1) + 158. RUN is sampled in that cycle, and HOP_COUNT shows the new count from the next cycle. If RUN is 1, the hop is processed and reported at most 600,000 cycles later. HOP_LATENCY counts the cycles from the hop's end to its report, and HOP_DONE and irq rise at the edge that ends cycle (hop end + HOP_LATENCY).

JTAG
----

The TAP follows IEEE 1149.1: controller, 4-bit instruction register, BYPASS and IDCODE. TDI and TMS are sampled on the rising edge of TCK. TDO changes on the falling edge of TCK and is driven only in Shift-IR and Shift-DR. Departing from the usual rising-edge strobe, the tester samples TDO on the next falling edge of TCK, one full TCK period after it was launched, because the output pad alone takes most of a half period. Capture-IR loads 0001. The part has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not offered.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE (selected in Test-Logic-Reset)
     - 32 bits, 0x0551C001 (version 0, part 0x551C, manufacturer field zero)
   * - 0100
     - SCAN_MODE
     - BYPASS; test mode is on while this instruction is in the instruction register
   * - 1000
     - MBIST_CTRL
     - 14 bits: bit 13 RUN, bits 12 to 0 macro select; Capture-DR loads the values last updated
   * - 1001
     - MBIST_STATUS
     - 14 bits, read only: bit 13 DONE, bits 12 to 0 FAIL
   * - 1111 and all other codes
     - BYPASS
     - 1 bit, captures 0

Macro bits, in select and FAIL alike: 0 to 3 SH0 to SH3, 4 FFT0, 5 FFT1, 6 FIRH, 7 PH0, 8 PH1, 9 to 12 PL0 to PL3.

Scan mode
---------

Test mode is on from the Update-IR that loads SCAN_MODE until another instruction is updated or the TAP is reset. In test mode the SPI flip-flops are clocked by clk_in, the reset synchronizers are bypassed so that rst_n drives the resets directly, and the BIST ports of the macros are held off. With scan_en high, each clk_in edge shifts the six chains from scan_in[5:0] to scan_out[5:0] (scan shift at up to 25 MHz). TCK must stay idle while scan runs. Outside test mode scan_out[5:0] are low and scan_in and scan_en are ignored. The state of the core is undefined after test mode, since the SPI logic runs on clk_in and scan shifts every chain, so rst_n must be applied before functional use.

Memory BIST
-----------

An Update-DR of MBIST_CTRL loads its RUN and select bits. RUN is carried to clk_in as a synchronized level. A rising edge of that level starts the test at clk_in speed on the selected macros, one group at a time in the order {SH0, SH1}, {SH2, SH3}, {PH0, PH1}, {PL0, PL1}, {PL2, PL3}, {FFT0, FFT1}, {FIRH}; a group with no selected macro is skipped. The select bits are taken at the start, so a select updated while RUN stays 1 is used from the next start. Each group runs March C- with every bit of a word alike, then a masked-write pass, then March C- with the odd bits inverted, as the specification's Test section gives. The FAIL bit of a macro is set when any read returns a wrong bit and is cleared when BIST starts. DONE is set when the last group ends and cleared when BIST starts. RUN falling to 0 before DONE ends BIST early. rst_n low during BIST also ends it, and BIST does not start again after the reset even if RUN is still 1. A RUN that rises while rst_n is low does not start BIST after the release either. To start BIST then, or to run it again, load RUN = 0 and then RUN = 1. FAIL and DONE are held until the next start or rst_n, which clears both, so they read 0 after rst_n until a BIST completes. FAIL reads as zero while DONE is 0.

Starting BIST stops the datapath. The hop in flight, if any, is dropped with no interrupt, and neither HOP_DONE nor VOICE_DONE is set for it. HOP_COUNT reads 0 from the start of BIST. The PDM clocks and the TDM output are low from the clk_in edge after the one at which BIST starts, and neither clock rises again until capture restarts. A high phase of a PDM clock or of tdm_bclk in progress then ends early, after as little as one cycle. When BIST ends (DONE, or RUN falling), the init sequence runs again, capture restarts at a new capture cycle 0 with every decimator and hop counter cleared, HOP_COUNT restarts from 0, and STATUS.FRESH is set when the init sequence ends. The registers other than HOP_COUNT, STATUS.BUSY and STATUS.FRESH keep their values.
