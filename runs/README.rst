Layout runs
===========

These runs take the synthesized netlist through the floorplan, the power
grid, scan insertion and placement. Each row of the table is one run of the
floorplan and placement stages, timed at ss_100C_1v60 in the ``func`` mode
with placement parasitics, 5% OCV and 0.4 ns setup uncertainty. Hold is
given at ff_n40C_1v95 with ideal clocks, so it is only a guide until the
clock tree is built. The setup target after placement is -0.67 ns.

The released layouts are rebuilt and signed off by ``make signoff`` (runs
6c and 6d below), and a placement alone by ``make place``, checked with
``make check-floorplan`` and ``make early``. The tools behind each make
target are listed in ``tools/README.rst``. The picture of the routed layout
is ``route.png`` in this folder (``make route-image``), and ``place.png``
shows an earlier placement (``make image``).

Floorplan
---------

The core is sized from the netlist for 46% utilization, counting every flop
at the area of its scan twin, the taps at 1.6% of the free core and the
eight SRAMs at 1,994,830 um2:

.. list-table::
   :header-rows: 1

   * - Quantity
     - TAPS = 80 netlist (floorplan log of run 7a)
   * - standard cells at scan size
     - 356,879 um2 (8,300 flops)
   * - core area, (cells + macros x 0.984) / (0.46 - 0.016)
     - 5,224,755 um2
   * - core after snapping to sites and rows, fixed at RTL freeze
     - 2980.34 x 1754.40 um (1.70:1)
   * - utilization with the taps placed
     - 45.96%

The die adds 11.04 um (24 sites) on each side and 10.88 um (4 rows) at the
top and bottom, so that wires can reach the few SRAM pins that lie on an
edge flush with the core.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Row
     - Orientation
     - Pin edges in use face
   * - D3
     - ``u_diff_phase.u_bin_laser_delay.u_sram.u_macro``
     - north, west end
     - MY
     - data south, address east
   * - U0
     - ``u_phase_unwrap.g_bank[0].u_sram.u_macro``
     - north, west of the corridor
     - R0
     - data south, address west
   * - U1
     - ``u_phase_unwrap.g_bank[1].u_sram.u_macro``
     - north, east of the corridor
     - MY
     - data south, address east
   * - D2
     - ``u_diff_phase.u_bin_delay.u_sram.u_macro``
     - south, west end
     - R180
     - data north, address east
   * - U2
     - ``u_phase_unwrap.g_bank[2].u_sram.u_macro``
     - south, west of the corridor
     - MX
     - data north, address west
   * - U3
     - ``u_phase_unwrap.g_bank[3].u_sram.u_macro``
     - south, east of the corridor
     - R180
     - data north, address east
   * - D1
     - ``u_laser_delay.u_sram.u_macro``
     - middle band, 120 um from the west edge
     - R0
     - every edge (both ports)
   * - U4
     - ``u_phase_unwrap.g_bank[4].u_sram.u_macro``
     - middle band, 120 um from the east edge
     - R0
     - data south, address west

The through-bus corridor is 200 um wide at the centre of the core and is a
region of the bus's own. Stage 1 is set in seven rows above the entry pins
and stage 2 in seven rows under the north macros. The free stretch east of
U1 is 696 um wide. The compressor region is a box for half density between
D1's east channel and the corridor, and each SRAM read capture flop starts
in front of the output pin that feeds it.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area (um2)
   * - 1
     - early RTL, compressor stand-in, 20,590 cells
     - placed
     - -0.846
     - -5.457
     - +0.085
     - not run
     - not run
     - 2,411,832
   * - 2a
     - TAPS = 64, 21,449 cells
     - placed
     - -10.739
     - -224.303
     - +0.083
     - not run
     - not run
     - 2,393,509
   * - 2b
     - TAPS = 64
     - placed
     - -0.573
     - -2.535
     - +0.087
     - not run
     - not run
     - 2,386,323
   * - 2c
     - TAPS = 64
     - placed, early sign-off partial
     - -0.217
     - -0.610
     - +0.091
     - not run
     - not run
     - 2,386,195
   * - 3a
     - TAPS = 80, 24,026 cells
     - placed
     - -0.310
     - -0.925
     - +0.090
     - 191
     - not run
     - 2,425,681
   * - 3b
     - TAPS = 80
     - placed
     - -0.733
     - -3.433
     - -0.002
     - 70
     - not run
     - 2,429,658
   * - 3c
     - TAPS = 80
     - placed
     - +0.224
     - 0.000
     - -0.002
     - 66
     - not run
     - 2,430,512
   * - 3d
     - TAPS = 80
     - placed, early sign-off partial
     - +0.296
     - 0.000
     - -0.003
     - 86
     - not run
     - 2,429,594
   * - 3e
     - TAPS = 80
     - placed, early sign-off partial
     - +0.846
     - 0.000
     - -0.003
     - 0
     - not run
     - 2,421,088
   * - 3f
     - TAPS = 80
     - placed, grid clean in the router's check
     - +0.533
     - 0.000
     - -0.002
     - 0
     - 0 on the grid
     - 2,423,151
   * - 4
     - TAPS = 80, ``make place``
     - placed, early sign-off partial, placed netlist equivalent
     - +0.806
     - 0.000
     - -0.003
     - 0
     - 0 on the grid
     - 2,422,597
   * - 5a
     - placement of run 3c
     - clock tree of clock buffers, regions kept, 3.63 ns
     - +0.260
     - 0.000
     - +0.076
     - not run
     - not run
     - 2,442,568
   * - 5b
     - placement of run 3c
     - clock tree of inverters, regions dropped, 2.64 ns
     - +0.252
     - 0.000
     - +0.096
     - not run
     - not run
     - 2,440,573
   * - 5c
     - placement of run 3c
     - routed
     - +0.654
     - 0.000
     - +0.116
     - 0
     - 950 on the grid
     - not kept
   * - 5d
     - placement of run 3f
     - routed
     - +0.591
     - 0.000
     - +0.043
     - 0
     - 0
     - 2,436,804
   * - 5e
     - ``make``, hold margin 0.1 ns
     - routed, GDS, sign-off partial
     - +0.589
     - 0.000
     - +0.091
     - 0
     - 0
     - not kept
   * - 5f
     - placement of run 4
     - routed, clock tree 3.51 ns
     - +0.577
     - 0.000
     - +0.086
     - 0
     - 0
     - not kept
   * - 5g
     - placement of run 4, both modes
     - routed, GDS, sign-off partial
     - +0.583
     - 0.000
     - +0.103
     - 0
     - 0
     - not kept
   * - 5h
     - placement of run 4, repair margin
     - routed, GDS, sign-off partial
     - +0.592
     - 0.000
     - +0.100
     - 0
     - 0
     - 2,438,249
   * - 5i
     - placement of run 4, scan enable repaired
     - routed, GDS, views, sign-off partial
     - +0.581
     - 0.000
     - +0.104
     - 0
     - 0
     - 2,438,278
   * - 5j
     - placement of run 4, output ports on their own nets
     - routed, GDS, views, sign-off partial
     - +0.581
     - 0.000
     - +0.104
     - 0
     - 0
     - 2,438,278
   * - 5k
     - new RTL and placement, and2_0 padded
     - routed, GDS, views
     - +0.755
     - 0.000
     - +0.088
     - 0
     - 0
     - 2,436,335
   * - 6a
     - scan chains ending on reset flops, a trial SRAM slew limit
     - routed, whole sign-off FAIL (clock slew at tt)
     - +0.833
     - 0.000
     - +0.113
     - 0
     - 0
     - not kept
   * - 6b
     - sink clusters of at most 60 um
     - routed, whole sign-off PASS
     - +0.891
     - 0.000
     - +0.097
     - 0
     - 0
     - 2,444,569
   * - 6c
     - ``make signoff`` from an empty build, commit 3eb2b4a
     - routed, whole sign-off PASS, both revisions
     - +0.891
     - 0.000
     - +0.097
     - 0
     - 0
     - 2,444,569
   * - 6d
     - ``make signoff`` from an empty build, commit 5604be9 (release 1.0)
     - routed, whole sign-off and release runs PASS, both revisions
     - +0.891
     - 0.000
     - +0.097
     - 0
     - 0
     - 2,444,569
   * - 7a
     - ``make signoff`` from an empty build, commit 6342648 (release 1.1)
     - routed, whole sign-off, own checks and hand-off PASS, both revisions
     - +0.891
     - 0.000
     - +0.097
     - 0
     - 0
     - 2,444,569
   * - 8a
     - ``make signoff`` from an empty build, commit aaa2d07 (release 1.2)
     - routed, whole sign-off, own checks and hand-off PASS, both revisions
       and the 90 MHz grade (``grade90.rst``)
     - +0.891
     - 0.000
     - +0.097
     - 0
     - 0
     - 2,444,569
   * - 9a
     - ``make signoff`` on a development build, commit bd036af (spares)
     - base sign-off PASS; ECO revision stopped (``frozen``: its final
       layout was the base's, overwritten by ``check-spares-eco``)
     - +0.659
     - 0.000
     - +0.084
     - 0
     - 0
     - not kept
   * - 9b
     - ``make signoff`` from an empty build, commit 533a0b1
     - base sign-off PASS, stopped after ``check-clock-tree-final`` failed
       (3.922 ns, ``spares.rst``)
     - +0.714
     - 0.000
     - +0.026
     - 0
     - 0
     - not kept
   * - 9c
     - ``make signoff`` from an empty build, commit e71e907
     - base and ECO sign-off PASS, own checks PASS but
       ``check-eco-frozen-case``, whose moved flop was a fixed spare;
       stopped before the grade
     - +0.701
     - 0.000
     - +0.084
     - 0
     - 0
     - 2,448,488
   * - 9d
     - ``make signoff`` from an empty build, commit f72a8fd (release 1.3)
     - routed, whole sign-off, own checks and hand-off PASS, both revisions and the 90 MHz grade, with spares
     - +0.701
     - 0.000
     - +0.084
     - 0
     - 0
     - 2,448,488
   * - E3
     - ECO revision of run 6c
     - routed, whole sign-off PASS
     - +0.892
     - 0.000
     - +0.097
     - 0
     - 0
     - 2,446,040

Overflow is the global router's, on met1 to met4 with the platform's
uniform 0.2 adjustment, run on the placed design as an experiment. For runs
3a, 3e, 3f and 4 it is the total of the final congestion report. For 3b to 3d
it is the count that the router printed last, which can stand above the
final total. Area is
the design area with the macros, about 46% of the core in every run. Runs 1
to 4 stop at placement. The DRC entries of runs 3f and 4 are the
router's check of the supply wires on the placed design, without signal
wires.

Runs 5a to 5h take a placement on through the clock tree stage and, from
5c on, through routing. Their setup and hold figures are timed with the
clock tree built: at the tree stage on placement estimates, on the global
routes for run 5c, and on the router's extraction for the routed runs. Hold
is the worst of ff_n40C_1v95 in the functional mode. Overflow is that of
the routing stage's own global route, with its layer adjustments, and DRC is
the count of the router's markers. Area is the design area after the tree
stage. Runs 6a to 8a and E3 give the setup and hold of the whole sign-off at
ss_100C_1v60 and ff_n40C_1v95 and the design area after the tree stage (for
E3, the base's plus the ECO's cells). Run 7a rebuilt both revisions of run
6c exactly, now with the derated views, the stand-alone hand-off SDCs and
the touched-cell list. Its sign-off figures equal run 6c's to the last
digit that ``runs/signoff.csv`` records, and ``--record`` left that file
unchanged. Run 8a, which adds the 90 MHz grade, rebuilt both revisions'
layouts again DEF for DEF. Runs 9a to 9d put spare cells into every layout
(``spares.rst``), and run 9d is the current state of both revisions, the
grade and their hand-off (release 1.3).

The worst setup paths of the released layouts at ss_100C_1v60 lie in the
compressor's multipliers and accumulators. These are the five worst clk
paths of the sign-off's report of run 7a (``timing/func/ss_100C_1v60/setup.rpt``
in the sign-off's folder). The ECO revision's five in the same run are
the same paths within 1 ps, from +0.892 ns.

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``u_pulse_compressor.window_phase[2]``
     - ``u_pulse_compressor.product_qq[6][12]``
     - +0.891
   * - ``u_pulse_compressor.product_ii[1][0]``
     - ``u_pulse_compressor.acc_re[1][17]``
     - +0.908
   * - ``u_pulse_compressor.window_phase[2]``
     - ``u_pulse_compressor.product_qq[6][13]``
     - +0.909
   * - ``u_pulse_compressor.window_phase[2]``
     - ``u_pulse_compressor.product_qq[8][12]``
     - +0.946
   * - ``u_pulse_compressor.product_ii[4][0]``
     - ``u_pulse_compressor.acc_re[4][17]``
     - +0.946

The other path groups keep far more: the reset paths (``rst_n``,
``presetn``) +3.90 ns against their 6 ns bound, pclk +7.33 ns and the
recovery checks +8.46 ns.

Records
-------

* ``macro_supply.rst``: how the grid reaches the SRAM rings (runs 1 and
  3f).
* ``corridor_blockage.rst``: the compressor's carry chain in the corridor
  (runs 2a and 2b).
* ``corridor_taps.rst``: rows without taps under the corridor (runs 2b,
  2c and 3d).
* ``corridor_region.rst``: repair buffers piled at the corridor's edge, and
  the setup repair after legalization (runs 3a to 3c).
* ``compressor_fence.rst``: the compressor region that fenced out the west
  half (runs 3d and 3e).
* ``power_grid.rst``: the strap pitch and the drop at the SRAMs.
* ``place_refusals.rst``: the faults on which the placement stage stops.
* ``clock_tree.rst``: the clk tree's insertion delay and skew, the placement
  regions and the slew aim (runs 5a, 5b, 5f and 5g).
* ``route.rst``: global and detailed routing, antennas, the hold margin and
  the final layout and views (runs 5c to 5k).
* ``signoff_partial.rst``: the shift-mode removal, the bare ports, the
  slew and the npc spacing that sign-off found (runs 5e and 5g to 5k).
* ``signoff.rst``: the first whole sign-off pass (run 5k).
* ``closure.rst``: the closure of the base revision from an empty build
  (runs 6a to 6c), against run 5k.
* ``eco.rst``: the ECO's rounds, touched cells and port slack (runs E1 and
  E3).
* ``grade90.rst``: the 90 MHz grade, from the released layout timed at
  11.111 ns to its sign-off (runs G0 to G4), with its own table of runs.
* ``spares.rst`` (last section): the rise of the base's ``clk`` insertion
  delay in release 1.3, traced on rebuilds of releases 1.2 and 1.3 (runs
  R12, R13 and R13x).
* ``compact.rst``: the compact derivative from its first floorplan to its
  sign-off (runs C1 to C4), with its area and power against the base's.
  ``compact_route.png`` shows run C4's layout and ``spares_compact.svg``
  its spare clusters.
* ``compact.rst`` (last section): where the compact's global-route overflow
  stands and why its wire grew, read on its released layout, with
  ``compact_congestion.png``.
* ``lowpower.rst``: the low-power revision, from the base's power by unit
  and group (run P0) through its clock-tree runs (L1 to L8) to its sign-off
  and power (run P1). ``lowpower_route.png`` shows run L8's layout.
