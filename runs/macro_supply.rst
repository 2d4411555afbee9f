SRAM supply hook-up
===================

Each SRAM has its supply as a ring inside its outline: VSS on met3 and met4
1.36 um in from every edge, VDD 4.76 um in. The LEF fences the ring with a
0.14 um obstruction on every side, and met5, the layer the macro expects to
be fed from, is above the block's top supply layer (met4). The first grid of
met1 rails and met4 straps therefore stopped at the macro edges, and the
grid's own connectivity check found all eight macros cut off from both nets.
A first hook-up that stopped its VDD columns short of the VDD pin left VSS
whole and VDD open:

.. code-block:: text

   [ERROR PSM-0069] Check connectivity failed on VDD.
   [INFO PSM-0040] All shapes on net VSS are connected.

The fix carries each met4 column of the ring out across the macro edge on
the side that faces the rows, where it lands on a met3 bar. The bar runs the
width of the macro and is joined by via3 arrays to every core strap of its
net that it crosses. An extension that would come within 0.5 um of a core
strap of the other net is left out, and the floorplan stops if a macro ends
up with no hook on either net.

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

The router's own checker (``detailed_route -check_only`` on the placed
design) then found two kinds of fault. The first bars lay just beyond the
halo, over the rails, where they met the rails' via stacks, and the
extensions crossed the LEF fence:

.. code-block:: text

   violation type: Short
     srcs: net:VDD net:VSS
     bbox = (23.8500, 426.8750) - (25.4300, 427.2050) on Layer met3
   violation type: Short
     srcs: net:VSS inst:u_diff_phase.u_bin_delay.u_sram.u_macro
     bbox = (12.4000, 407.6200) - (14.1400, 407.7600) on Layer met4

The core straps run on through the halo up to the macro edge, while the
rails stop at the rows, so the bars now lie inside the halo, 5 um (VSS) and
10 um (VDD) from the edge. A strap that lies over a ring column no longer
gets a second via array. The fence is cut open in run-time copies of the
two SRAM LEFs, 0.6 um clear of each column, and the GDS shows no met4 of
another net along any of the 16 column paths.

.. list-table::
   :header-rows: 1

   * - Marker on the supply wires
     - First hook-up
     - Bars in the halo
     - One array a crossing, opened LEF
   * - Short
     - 203
     - 34
     - 0
   * - Cut Short
     - 360
     - 18
     - 0
   * - Cut Spacing
     - 354
     - 12
     - 0
   * - Metal Spacing
     - 25
     - 32
     - 0
   * - Min Area
     - 8
     - 12
     - 0

The sign-off must read the same opened LEFs, so each ``[[macro]]`` entry of
the sign-off configuration needs the copy that the floorplan writes as
``build/polaris_das/views/NAME_open.lef``. The copies also give every SRAM
input an antenna gate area of 0.06 um2. That entry has not been added, and
the full sign-off has not been run.

At first D2, D3, U1 and U3 were reached by one column of one net only,
because a core strap of the other net stood in front of the second column.
The grid now tries every strap offset on the site pitch and takes the one
that blocks the fewest columns. With the TAPS = 80 netlist that is 6.14 um,
which blocks none, and every macro has two or four columns of each net.
