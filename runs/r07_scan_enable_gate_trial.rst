Trial: scan enable gated by test mode
=====================================

The second whole sign-off failed one gate-level run, test=reset_jtag on the final netlist, from every start: "spi_miso is not low outside read data" at 3,669 ns. That run toggles scan_en and scan_in with the TAP in reset, the case of design review R10, and the interface says that both are ignored outside test mode. In the RTL scan_en reaches only the clock gates' test enables, so the RTL and the synthesized netlist pass. After the scan swap, scan_en drives every scan flip-flop's SCE from its pad, so in functional operation a high scan_en shifts the chains.

The fix tried was an and gate between the scan_en pad and the scan flops' enable tree, with the TAP's test mode flop as its other input, made in the scan swap stage; the clock gates kept the pad's net. Placement passed its checks, but its worst slack at slow went from -0.90 ns (the TDM outputs, with ideal clocks) to -3.01 ns on the CORDIC's double rotation (``x_q[0][0]`` to ``x_q[1][25]``, 10.6 ns of logic and rebuffering against 7.6 ns before).

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Buffers and inverters
   * - frozen outline
     - -0.904 (tdm_bclk)
     - -1.751
     - 14,391
   * - with the gate
     - -3.012 (clk_in)
     - -44.285
     - 14,602

The gate adds one cell on a net that is constant in func mode, so the loss cannot come from its delay; the timing-driven placement and repair took another course. The cause was not found in the time left, and the change was taken back. The miss stands in the open items.
