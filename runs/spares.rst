Spare cells
===========

The spare clusters are inserted by ``flow/spares.tcl`` in the placement
stage, after global placement and the scan stitch, and checked on the final
layouts by ``make check-spares`` (*Spare cells* in the specification). The
placement stage saves ``2_gplace.odb`` before the insertion, and the runs
below repeated the insertion on it alone (about 2 s) before each build.

Cover of the placed logic (runs S1 to S3)
-----------------------------------------

The first cover took the logic cells where global placement left them,
binned at 20 um, and aimed at 190 um from each bin. It placed 42 clusters
of 14 cells (588 cells, the mix then held two inverters), and its worst
distance on the cells of the global placement was 179.8 um (run S1). On the routed layout, ``check-spares`` failed:

.. code-block:: text

   spares: worst distance 568.7 um, from u_diff_phase.u_bin_laser_delay.u_sram.u_macro_3123 at 506.7 1763.9 to all of spare_c13, over 28459 logic cells
   spares: FAIL u_diff_phase.u_bin_laser_delay.u_sram.u_macro_3123 at 506.7 1763.9 has no complete cluster within 200 um

Some 85 cells stood beyond 190 um, in four kinds of places that global
placement leaves empty: the SRAM input buffers that the tree stage puts at
the pins (the channel between D3 and U0, east of U1 and U3), the port
buffers of the same stage, the clock and repair buffers above U4, and the
ties of SRAM pins on the core's edge, which lie over their macro after
global placement and which legalization and the design repair move to a
free row, here 413 um from D3's ``addr1[0]``.

Counting the SRAM input pins 10 um off their macro (run S2) needed 55
clusters at 190 um, over the budget. The mix then lost its second inverter
(13 cells, so the budget allows 50 clusters), the ports were counted too,
and a pin on the core's edge was counted on every side of its macro within
50 um of the nearest, since the legalizer may take either. Cells over a
macro count on every side of it that lies on the core. Free rows within
60 um of any of these points count as well, for the tree's buffers (run
S3).

The ECO revision then failed ``check-spares-eco``: its rounds buffer the
through-bus exit at the moved pins on the east third of the north edge,
where the base has no logic, and the farthest buffer stood 591 um from a
cluster (run S4):

.. code-block:: text

   spares: worst distance 591.4 um, from rebuffer796 at 2805.1 1761.2 to all of spare_c23, over 28589 logic cells

The placement now also counts the stretch of every pin group that the
ECO's pin order moves, 10 and 50 um in from its edge, which added three
clusters in the north-east (run S5).

.. list-table::
   :header-rows: 1

   * - Run
     - Counted
     - Clusters
     - Spare cells
     - Worst on the final layouts
   * - S1
     - placed logic
     - 42
     - 588
     - 568.7 um (SRAM tie, base)
   * - S2
     - placed logic, SRAM inputs
     - 55 (not built)
     - 770
     - not routed
   * - S3
     - as S2 with ports, cells over macros, rows within 60 um
     - 46
     - 598
     - 192.3 um base, 192.2 um grade
   * - S4
     - as S3
     - 46
     - 598
     - 591.4 um ECO (exit buffers)
   * - S5
     - as S3 with the ECO's moved pins
     - 49
     - 637
     - 192.3 um base and ECO, 192.2 um grade
   * - S6
     - as S5, spare flops' clocks tied
     - 49
     - 637
     - 192.3 um base and ECO, 192.2 um grade

The figures of the released layouts are those of run 9d in ``README.rst``.

Clocks of the spare flops (runs S5 and S6)
------------------------------------------

In S5 the spare flops hung on the tree of their domain, with both flops on
``pclk`` where 50 or more ``pclk`` flops stood within 150 um and one where
10 or more did. The base passed every sign-off check, but the own clock
tree check failed on the sign-off's parasitics:

.. code-block:: text

   check: slow corner, earliest 3.551 ns at spare_c19_dff_2/CLK
   check: slow corner, latest 3.922 ns at u_pulse_compressor.product_qq[1][8]$_DFF_P_/CLK
   check: FAIL slow insertion delay: 3.922 ns, limit 3.5 ns

The tree stage's own estimate after repair showed the cause. On the same
placement it read 3.381 to 3.907 ns with every spare flop a sink, 3.137 to
3.640 ns with the three flops farthest from the ``clk`` port (north-east
corner) tied, and 2.935 to 3.406 ns with every spare flop's clock tied. The
balanced tree reaches out to every sink, and the spares stand where the
tree otherwise has none. In S6 every spare flop's clock pin is tied low, and
``check-clock-tree-final`` on the sign-off's parasitics gave:

.. code-block:: text

   check: PASS slow insertion delay: 3.422 ns, limit 3.5 ns
   check: PASS slow skew: 0.271 ns, limit 0.6 ns

The insertion delay of release 1.2 was 2.899 ns, and a first build with
46 clusters and the spare flops on the trees (S3) gave 3.250 ns. No spare
is a sink in S6, so the rest of the rise comes with the placement around
the fixed clusters; it was not traced further, and it leaves 78 ps of the
limit. ``spare_cells.csv``
gives each spare flop's nearest ``clk`` and ``pclk`` leaf driver; the
farthest spare flop is 1,152 um from a ``clk`` leaf and 2,623 um from a
``pclk`` leaf along x and y, both in the north-east corner.

Rise of the insertion delay in release 1.3 (runs R12 and R13)
-------------------------------------------------------------

Release 1.3 took the base's ``clk`` insertion delay at ss in sign-off from
2.899 ns (release 1.2) to 3.422 ns, and its setup slack from +0.891 ns to
+0.701 ns. Both releases were rebuilt one after the other in scratch build
folders up to the routed stage: R12 is commit aaa2d07 at 8 threads, as run
8a built release 1.2, and R13 is commit f72a8fd, whose stages run at the 8
threads that the flow settings pin. Every stage log of both reads 8
threads. The netlists (23,973 cells) and the floorplans are identical, and
the tree stage runs with the same settings in both (``-max_skew 0.3``,
``-max_slew 0.18``, leaf spans of at most 60 um, a ``clkbuf_16`` root and
``clkinv_4/8/16``). The trees were read with ``scripts/tree_compare.tcl``
and the insertion delay with ``make check-clock-tree`` at ss over all
7,478 sinks. R13x names the test runs, each a tree stage on a copy of a
build folder.

Cause. The tree builder gives a different tree for a small change of the
placement, and the spare clusters were such a change. R12 and R13 differ
only around the clusters: legalization moved 222 cells (84 of them flops)
by at most 13.7 um, and all but one of them stand within 20 um of a
cluster. On that placement the builder filled its leaves to 9 to 12 sinks
over about 54 um, against 5 to 6 over 37 to 41 um, needed 783 leaf buffers
against 1,208, and then padded the branches to balance the slower leaves.
The tree grew from 9 to 11 levels to 14 to 18. On R13's longest branch a
chain of six single-fanout inverters (levels 3 to 8, near x = 1,034 to
1,087 um, y = 755 to 768 um) adds 0.675 ns to every branch below it, and
the three clock gates moved from level 6 to levels 9 and 11.

.. code-block:: text

   tree: R13 3     clkbuf_2_1_0_clk    clkinv_4     1033.85    757.52    1      7.5    0.946
   tree: R13 4     clkbuf_3_1_0_clk    clkinv_4     1035.23    760.24    1      4.1    1.019
   tree: R13 5     clkbuf_4_1_0_clk    clkinv_4     1034.77    765.68    1      5.9    1.105
   tree: R13 6     clkbuf_5_2_0_clk    clkinv_4     1048.11    754.80    1     24.2    1.193
   tree: R13 7     clkbuf_6_2_0_clk    clkinv_4     1075.25    754.80    1     27.1    1.354
   tree: R13 8     clkbuf_7_2_0_clk    clkinv_16    1087.44    768.40    1     25.8    1.526
   tree: R13 longest branch 16 cells, 3667.2 um from the port along x and y, 3.406 ns

The test runs rule out the other suspects. R13's tree stage on R12's
placement (R13x-c) wrote R12's ``3_cts.def`` byte for byte, so the scripts,
settings and thread count are not the cause. No spare is a ``clk`` sink in
either tree (7,478 sinks in both), and R13 with every spare cell removed
before the tree (R13x-a) still gave 3.197 ns. The root buffer stands at the
pin in both, and the latest sinks, the ``act_coef`` words behind the active
clock gate, stand at the same places. Moving 20 random flops of R12's
placement by one site, with no spares at all (R13x-n1 to n3), gave 3.244,
3.418 and 3.013 ns, so release 1.2's 2.778 ns at the tree stage was a low
draw, not a floor.

The setup loss follows the clock. R13's worst routed path
(``product_ii[4][0]`` to ``acc_re[4][17]``) has +0.689 ns, and the same path
in R12 +0.948 ns. Of the 0.259 ns, 0.175 ns is the wider gap between the
launch and capture clocks, 0.029 ns the smaller common-path credit of the
deeper tree and 0.061 ns a smaller launch flop (``sdfxtp_1`` for
``sdfxtp_2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
     - R13x-trials
   * - insertion, skew at ss, tree stage
     - 2.778, 0.206 ns
     - 3.304, 0.200 ns
     - 3.082, 0.165 ns
   * - insertion, skew at ss, routed (router's extraction)
     - 2.733, 0.366 ns
     - 3.296, 0.315 ns
     - 3.056, 0.326 ns
   * - insertion at ss, sign-off (as released)
     - 2.899 ns
     - 3.422 ns
     - not run
   * - tree cells, clock gates included
     - 1,384
     - 1,008
     - 1,548
   * - leaf buffers
     - 1,208
     - 783
     - not read
   * - sink depth in tree cells
     - 9, 11
     - 14, 16, 18
     - 10, 12
   * - longest branch
     - 9 cells, 2,937 um
     - 16 cells, 3,667 um
     - 10 cells, 3,643 um
   * - routed setup WNS, flow's extraction
     - +0.948 ns on R13's worst path
     - +0.689 ns
     - +0.786 ns

.. list-table:: Tree-stage test runs
   :header-rows: 1

   * - Run
     - Placement and change
     - Depth
     - Insertion at ss
   * - R13x-a
     - R13, every spare cell removed before the tree
     - 12 to 14
     - 3.197 ns
   * - R13x-c
     - R12, with R13's tree stage
     - 9 to 11
     - 2.778 ns
   * - R13x-n1 to n3
     - R12, 20 flops one site east (three seeds)
     - 14 to 16, 10 to 12, 7 to 9
     - 3.244, 3.418, 3.013 ns
   * - R13x-d50, d40, d34
     - R13, leaf span 50, 40, 34 um
     - 12 to 14, 12 to 18, 12 to 14
     - 3.369, 3.193, 3.707 ns
   * - R13x-s6
     - R13, at most 6 sinks a leaf
     - 10 to 12
     - 3.082 ns
   * - R13x-c6
     - R12, at most 6 sinks a leaf
     - 12 to 14
     - 3.345 ns

Fix. No single leaf setting is a fix, since each only draws another tree:
a 6-sink limit helped R13 and hurt R12. The tree stage now builds trial
trees when ``CTS_TRIALS`` names them, times each at the slow corner, takes
it back and rebuilds the shortest, which gives the same tree again. It
stops when the finished tree's estimate passes ``CTS_INSERTION_STOP``. On
R13's placement six trials (spans of 60, 50 and 40 um, each with an open
leaf size and with 6 sinks) chose 60 um with 6 sinks. The compact
derivative carries both (``runs/compact.rst``), with its stop at 3.2 ns.
The released layouts keep their single tree, because their base layers are
fingerprinted, and their stop stands at the 3.5 ns limit (the base's tree
reads 3.41 ns on the stage's own estimate).

A next full-mask revision of the base can keep its spare clusters and
placement and set ``CTS_TRIALS`` as the compact does. On R13's placement
that tree reads 3.056 ns routed on the router's extraction against
3.296 ns, and the routed setup WNS rises from +0.689 to +0.786 ns. The base
steps 0.12 ns from the router's extraction to sign-off's, so sign-off
should read about 3.2 ns; that was not run. The trial tree's hold, SRAM
input slew and clock slew at tt were not checked on the base's placement,
and ``pclk``, which also went deeper in R13 (10 levels against 8), was not
followed up.
