Corridor blockage and the compressor carry chain
================================================

The first placement of the real netlist (run 2a) missed setup by 10.74 ns
on the compressor's output stage:

.. code-block:: text

   u_pulse_compressor.round_re$_DFF_P_/Q  u_pulse_compressor.bin_i[14]$_DFF_P_/D  -10.74
     2    0.06    0.91    1.13   10.24 v _22249_/Y (sky130_fd_sc_hd__clkinv_1)
     2    0.06    0.91    1.12   11.36 ^ _22250_/Y (sky130_fd_sc_hd__nand2_1)

Every stage of the carry chain drove 0.05 to 0.06 pF. Its nand gates stood
inside the corridor at x = 1410 to 1440 um, and its inverters 230 um further
east. The corridor then carried a soft blockage, which the global placer
ignored, so logic was spread into it and legalization split the chain. The compressor region also held only the registers, since only they
keep their unit's name in the flat netlist.

The fix makes the corridor a hard blockage (later its own region, see
``corridor_region.rst``) and adds to the compressor region every gate whose
outputs feed only compressor cells, which took it from 2,142 to 7,742 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Corridor
     - Compressor region
     - WNS (ns)
     - TNS (ns)
   * - 2a
     - soft blockage
     - 2,142 registers
     - -10.739
     - -224.303
   * - 2b
     - hard blockage
     - 7,742 cells
     - -0.573
     - -2.535

After the fix the worst paths are the CORDIC iterations of the laser phase
and the differential phase (``u_laser_phase.u_cordic.z[13]`` to ``z[14]``),
which are logic, not wire.
