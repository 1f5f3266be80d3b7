Unit interfaces
===============

ssl_core instantiates the units and the 13 memory wrappers and holds no logic of its own. Every unit runs on clk_in (port ``clk``) with the synchronized core reset ``rst_n`` (asynchronous assertion, low active), except where stated. A pulse is high for exactly one cycle. A stream carries one item in each cycle in which its ``valid`` is high and never stalls. Signal names below are the ports; ssl_core connects like names.

Common control
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - init_busy
     - clk_rst
     - high for the 512 cycles of the init sequence, after reset and after every memory BIST
   * - init_addr[8:0]
     - clk_rst
     - word address to clear in this cycle of the init sequence (0 to 511)
   * - capture_run
     - clk_rst
     - high from capture cycle 0 until reset or BIST; every decimator, counter and hop state is cleared synchronously while it is low
   * - bist_active
     - mbist_ctrl
     - high while memory BIST owns the macros; every datapath unit returns to idle and drops its work at once while it is high
   * - test_mode
     - jtag_tap (scan_mode_q)
     - scan mode
   * - scan_enable
     - scan_enable_gate (scan_en and test_mode)
     - scan shift; test enable of every clock gate and scan enable of every scan flip-flop; port scan_en of fft_engine, cordic_polar, corr_engine and mbist_ctrl, and of the units with bank gates: cic_decim, sample_store, tdm_tx, vad and peak_search

Memory wrapper ports
--------------------

Every wrapper (sram_512x64, sram_256x48, sram_64x64) has the functional port below, with widths of its macro, and a BIST port driven by mbist_ctrl.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - clk
     - in
     - clk_in
   * - rst_n
     - in
     - core reset (read register and collar)
   * - enable
     - in
     - access in this cycle
   * - write
     - in
     - 1 write, 0 read
   * - addr
     - in
     - word address
   * - wdata
     - in
     - write data
   * - wmask
     - in
     - 1 writes the bit
   * - rdata
     - out
     - data of a read presented in cycle t, valid in cycle t + 2 and held until the next read returns
   * - bist_mode
     - in
     - A_BIST_EN, static while BIST runs, from a register in mbist_ctrl
   * - bist_select, bist_write, bist_read, bist_addr[8:0], bist_data_even, bist_data_odd, bist_mask_even, bist_mask_odd, bist_check, bist_expect_even, bist_expect_odd, bist_clear
     - in
     - BIST command broadcast, see mbist_ctrl
   * - bist_fail
     - out
     - sticky fail flag of this macro

Decimation path
---------------

clk_rst gives pdm_clk (the divider flip-flop, high for counts 0 to 19), pdm_strobe_b (high in the cycle with count 18, so a register enabled by it loads at the edge that starts count 19) and pdm_strobe_a (count 38). It gives tdm_bclk (the divider flip-flop, high for bit-clock counts 0 to 4 of capture cycle mod 10) and tdm_launch (high in cycles with capture cycle mod 10 = 4, so registers enabled by it change at the falling edge of tdm_bclk). All are low while capture_run is low.

.. list-table::
   :header-rows: 1

   * - Stream
     - From, to
     - Content
   * - pdm_bits[7:0], pdm_valid
     - pdm_rx, cic_decim
     - one PDM frame, bit m for microphone m, valid once per 40 cycles after the microphone A capture
   * - cic_data[15:0], cic_mic[2:0], cic_valid
     - cic_decim, hb_fir
     - c[r] of microphones 0 to 7 in order, once per 32 PDM frames
   * - sample_data[15:0], sample_mic[2:0], sample_valid
     - hb_fir, sample_store and tdm_tx
     - x[n] of microphones 0 to 7 in order, once per 2,560 cycles

hb_fir owns FIRH and clears it during init_busy.

Hop control
-----------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - run
     - regs, sample_store
     - CTRL.RUN
   * - hop_end
     - sample_store, regs
     - pulse in the cycle the hop's last sample is written
   * - hop_count[15:0]
     - sample_store, regs
     - hops ended since capture start
   * - hop_process
     - sample_store, regs
     - pulse with hop_end when RUN is set: this hop is processed
   * - hop_start, hop_half
     - sample_store, fft_engine and vad and corr_engine
     - pulse when staging is done; hop_half = h mod 2, held until the next hop_start
   * - window_valid, window_mic[2:0], window_index[9:0]
     - fft_engine, sample_store
     - read sample t = window_index of microphone window_mic
   * - window_data[15:0], window_data_valid
     - sample_store, fft_engine
     - the sample, exactly 4 cycles after its request
   * - bin_valid, bin_re[24:0], bin_im[24:0], bin_index[8:0], bin_mic[2:0]
     - fft_engine, cordic_polar
     - X[k] for k = bin_index (1 to 256)
   * - polar_valid, polar_phase[11:0], polar_class[3:0], polar_index[8:0], polar_mic[2:0]
     - cordic_polar, phase_store and vad
     - phi and class of that bin, a fixed latency later
   * - decision_valid, vad_fire, vad_energy[15:0], vad_spread[15:0]
     - vad, regs and corr_engine
     - pulse after the last of the hop's 2,048 polar items; vad_fire includes VAD_FORCE
   * - search_done
     - peak_search, regs
     - pulse when every pair's result is final
   * - peak_lag[28][7:0], peak_height[28][15:0]
     - peak_search, regs
     - results, valid at search_done and held

sample_store owns SH0 to SH3. It defers its own writes while the window port reads, which it can because a window read ends long before the next sample.

Phase store ports
-----------------

phase_store owns PH0 and PH1. Its four clients never use it in the same cycle, and it asserts so.

.. list-table::
   :header-rows: 1

   * - Port
     - Client
     - Meaning
   * - stage_write, stage_row[8:0], stage_data[127:0]
     - sample_store
     - write one staged row, all eight fields
   * - stage_read, stage_read_row[8:0], stage_rdata[127:0]
     - sample_store
     - read a staged row, data 2 cycles later
   * - polar inputs
     - cordic_polar
     - write field polar_mic of row 256 hop_half + polar_index - 1
   * - row_read, row_addr[8:0], row_data[127:0]
     - corr_engine
     - read a bin row, data 2 cycles later

Correlation
-----------

corr_engine starts on decision_valid with vad_fire, reads rows of half hop_half, and hands each finished lag group to plane_update. It reads one bin row every SLOTS cycles (row_read high for one cycle a round) and serves SLOTS lag groups from it, and the groups still come out one at a time in pair-major, ascending-lag order (see the specification, section Correlation):

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - group_valid, group_pair[4:0], group_base[7:0], group_sums[LANES][15:0], group_lane_valid[LANES-1:0]
     - corr_engine, plane_update
     - pulse with the sums of lags group_base + lane; a lane is valid when its lag is below 256
   * - group_last
     - corr_engine, plane_update
     - with group_valid, the search's last group
   * - smooth[2:0]
     - regs, plane_update
     - CTRL.SMOOTH as sampled at the decision
   * - fold_valid, fold_pair[4:0], fold_lag[7:0], fold_value[15:0], fold_last
     - plane_update, peak_search
     - P' of each valid lag in increasing lag order within a pair; fold_last with the search's last lag
   * - plane_read, plane_pair[4:0], plane_lag[7:0]
     - regs, plane_update
     - host read of the plane
   * - plane_rdata[15:0], plane_rdata_valid
     - plane_update, regs
     - its value, at most 24 cycles later

plane_update owns PL0 to PL3 and clears them during init_busy. A group's folds take at most 2 LANES + 8 cycles and groups come 256 - SLOTS to 256 + SLOTS cycles apart, so the host read waits for a free cycle.

Register port
-------------

spi_slave delivers each register access to regs in clk_in as a pulse reg_request with reg_write, reg_addr[6:0] and reg_wdata[15:0] held. regs answers every request, read or write, with a pulse reg_ack within 32 cycles, and with reg_rdata[15:0] for a read, held until the next reg_ack. A request that arrives while the core has not yet seen spi_cs_n high after reset is acknowledged with no effect.

JTAG and BIST
-------------

jtag_tap runs on jtag_tck with jtag_trst_n. It gives scan_mode_q (test_mode), mbist_run and mbist_select[12:0] as static levels and takes mbist_done and mbist_fail[12:0] from mbist_ctrl, which it synchronizes (done) and qualifies (fail) itself. mbist_ctrl synchronizes mbist_run, drives bist_active and the wrappers' BIST ports, and collects their bist_fail.
