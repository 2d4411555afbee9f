Corridor region and the setup repair
====================================

With the corridor hard-blocked (run 3a), global routing overflowed by 191
tracks, and its most crowded gcell, at 118% of capacity, lay just east of the
corridor above U3 (1614.6, 469.2 um):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          2659525        396825           14.92%             5 /  3 / 191

That gcell held 150 buf_2, 104 buf_4 and 72 buf_6 repair buffers. Buffers
that the placer wanted inside the blocked corridor were pushed to its
nearest legal rows. Run 3b therefore turns the whole corridor into an
exclusive region for the bus. The two stages are set in rows at their pins,
join the region after global placement, and every buffer or inverter that
they drive joins it too, before each legalization. Overflow fell to 70
tracks, and the corridor then held 258 stage flops and 540 repeaters.

Run 3b also missed the setup target, by logic alone. The z update of a
CORDIC iteration is a ripple of full adders:

.. code-block:: text

   u_laser_phase.u_cordic.y[10][19]$_DFF_P_/Q  u_laser_phase.u_cordic.z[11][15]$_DFF_P_/D  -0.73
     1    0.01    0.17    0.94    6.15 v _24872_/COUT (sky130_fd_sc_hd__fa_1)
     1    0.01    0.20    1.04   12.87 v _24879_/COUT (sky130_fd_sc_hd__fa_1)

Fourteen fa_1 cells take 13.2 ns at ss_100C_1v60, so this RTL stage uses the
whole period, and the placer seed alone moved it by 0.46 ns. One pass of
``repair_timing -setup`` after legalization now sizes these paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Corridor
     - Setup repair
     - Seed
     - WNS (ns)
     - Overflow (tracks)
   * - 3a
     - hard blockage
     - no
     - 1
     - -0.310
     - 191
   * - 3b
     - exclusive region
     - no
     - 1
     - -0.733
     - 70
   * - 3b
     - exclusive region
     - no
     - 2
     - -0.269
     - not run
   * - 3b
     - exclusive region
     - no
     - 3
     - -0.362
     - not run
   * - 3c
     - exclusive region
     - yes
     - 1
     - +0.224
     - 66

The 16-bit ripple adders of both CORDICs (``u_laser_phase.u_cordic`` and
``u_diff_phase.u_cordic``) remain the longest RTL stages. Synthesis could
build them as faster adders, or each iteration could be split, if the tree
and routing take more than the 0.85 ns that run 3e leaves.
