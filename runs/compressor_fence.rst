Compressor region
=================

The compressor region first covered the whole core west of the corridor.
A region is a fence for the cells outside its group as well, so every other
cell was pushed east of the corridor, D1's and the delay lines' logic
included. The buffers on their long nets piled up at the nearest free rows
above U3, and tracing them back gave the SRAM outputs as the usual source:

.. code-block:: text

   PILE 152 sky130_sram_2kbyte_1rw1r_32x512_8 u_phase_unwrap.g_bank
   PILE 137 sky130_sram_1kbyte_1rw1r_32x256_8 u_diff_phase.u_bin_delay.u_sram.u_macro
   PILE 17 port:presetn

Run 3e gives the compressor a box sized for half density (711 x 324 um for
113,819 um2) between D1's east channel and the corridor. Each read capture
flop is also set in front of the SRAM output pin that feeds it and held
there through global placement, since an SRAM output may drive only
0.028 pF and its data arrive after the falling edge. Bands for the capture
flops were tried as regions first and failed legalization on 232 cells,
because they lay inside the compressor's box.

.. list-table::
   :header-rows: 1

   * - Run
     - Compressor region
     - WNS (ns)
     - Overflow (tracks)
     - Tightest gcell
   * - 3d
     - west half, 1,401 x 1,754 um
     - +0.296
     - 86
     - 116%
   * - 3e
     - 711 x 324 um box
     - +0.846
     - 0
     - 101%

With the tighter adjustment that the router stage may use (0.45, 0.35, 0.1
and 0.1 on met1 to met4) run 3e leaves 1 track of overflow, and its
tightest gcell is at 96%.
