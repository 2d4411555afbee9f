SRAM supply hook-up
===================

Each SRAM has its supply as a ring inside its outline: VSS on met3 and met4
1.36 um in from every edge, VDD 4.76 um in. The LEF fences the ring with a
0.14 um obstruction on every side, and met5, the layer the macro expects to
be fed from, is above the block's top supply layer (met4). The first grid of
met1 rails and met4 straps therefore stopped at the halos and left all eight
macros floating:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_phase_unwrap.g_bank\[4\].u_sram.u_macro/vccd1 ...
   [ERROR PSM-0069] Check connectivity failed on VDD.
   [INFO PSM-0040] All shapes on net VSS are connected.

The fix carries each met4 column of the ring out across the macro edge into
the channel that faces the rows, where it lands on a met3 bar just beyond
the 15 um halo. The bar runs the width of the macro and is joined by via3
arrays to every core strap of its net that it crosses. An extension that
would come within 0.5 um of a core strap of the other net is left out, and
the floorplan stops if a macro ends up with no hook on either net.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - check_power_grid VDD
     - failed, 8 macros cut off
     - all shapes connected
   * - check_power_grid VSS
     - failed, 8 macros cut off
     - all shapes connected
   * - hooks per macro and net
     - none
     - 1 to 4 columns

The GDS of both macros has no metal between the edge and the ring, so the
extensions meet only the LEF fence. The router's own checker reads that
fence as an obstruction and is likely to mark each crossing. Two ways
remain open and neither has been tried: a run-time copy of each SRAM LEF
with the outer fence trimmed where the columns cross (named under
``[[macro]]`` in the sign-off configuration), or an exception to the met4
supply limit for via4 landings on the rings. D2 and D3 are reached by one
VDD column only, because a VSS core strap lies in front of the other.
