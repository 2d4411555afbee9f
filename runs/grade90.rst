90 MHz speed grade
==================

The 90 MHz grade is the released block with the sample clock at 11.111 ns in
``func``. The function, the RTL, the ports, the macros, the outline and the
floorplan are those of the release, and the port budgets stay at their
75 MHz values in ns. The grade builds with ``make grade90`` into
``build/polaris_das_90mhz``, through the same stage rules as the base, with
the settings in ``grade90/grade.mk``: the constraints ``grade90/func.sdc``
(the base's ``func`` at 11.111 ns, with the ``pclk`` to ``clk`` crossing
bounded to one ``clk`` period), the speed synthesis profile, a placement
target of -0.56 ns, leaf clusters of the clock tree of at most 40 um and a
second pass of SRAM input buffers after the tree stage's setup repair.
``GRADE90_TARGET`` names the last stage (``cts`` unless given), or any
other target of the Makefile, which then runs on the grade's build. Its
sign-off configuration is ``signoff/polaris_das_90mhz.toml`` with the
locked 90 MHz limits. The released revisions are untouched, and the
released synthesis rerun with these changes gave the released netlist byte
for byte.

Released layout at 11.111 ns
----------------------------

Run G0 timed the released routed layout against the grade's constraints::

   signoff run -j 4 --only timing --out build/signoff_released90 \
     -D build=/var/cache/polaris_das/build/polaris_das signoff/polaris_das_90mhz.toml

It failed slack only, with setup at -1.331 ns at ss_100C_1v60 and hold
unchanged (+0.433 ns at ss, +0.097 ns at ff). The timer on the same
database and the sign-off's SPEF (``grade90/endpoints.tcl``) counted 639
failing endpoints and a TNS of -405.6 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - TNS
   * - compressor multipliers (``window_phase`` to ``product_*``)
     - 159
     - -1.332 ns
     - -115.9 ns
   * - compressor accumulators (``product_*`` to ``acc_*`` to ``level[*].sum_*``)
     - 164
     - -1.314 ns
     - -119.4 ns
   * - CORDIC iterations, laser and differential phase (``y``, ``x``, ``z``)
     - 231
     - -1.281 ns
     - -132.8 ns
   * - differential phase products and sums (``mul_part``, ``mul_low``, ``mul_high``, ``sum_*``)
     - 63
     - -1.203 ns
     - -33.8 ns
   * - ``phase_ready`` to ``phase_data``, ``phase_channel``
     - 16
     - -0.203 ns
     - -1.2 ns
   * - unwrap read to ``step_delta``, counters in ``config_sync``
     - 6
     - -0.714 ns
     - -2.5 ns

.. code-block:: text

   window_phase[2]  -> product_qq[6][12]   -1.33
   product_ii[1][0] -> acc_re[1][17]       -1.31
   u_laser_phase.u_cordic.y[13][19] -> u_laser_phase.u_cordic.z[14][14]   -1.28

The released netlist was built for 13.333 ns, and synthesis then reported
that a build for speed would have had 4.6 ns to spare. The misses are
therefore a matter of how the sums and products were built, not of the
number of stages.

Attempt 1, synthesis for speed
------------------------------

Synthesis has no switch for the adder or multiplier form: it chooses both
from the clock and the price of time. The speed profile (run G1) maps at
11.111 ns with the longer search on sized cells and an extra 5% late
derate that synthesis alone sees. A second build (run G1f) used the profile
that does not stop at the clock, in ``build/polaris_das_90mhz_fastest``::

   make grade90 THREADS=4
   make grade90 THREADS=4 ROUTE_THREADS=4 GRADE90_TARGET=finish
   make grade90 THREADS=4 GRADE90_BUILD=build/polaris_das_90mhz_fastest GRADE90_PROFILE=fastest

The first G1 placement stopped because scan chain 4 lay wholly across the
compressor, whose flops have no reset, and so had no flop to end on. The
scan stitch now lends such a chain the nearest flop with a reset from
another chain. In G1 chain 4 took ``u_config_sync.pulses[31]``, 28.5 um
outside its stripe, and every chain ends on an ``sdfrtp_1``. The lending
does nothing where each chain already has such a flop, as in the release.

Both builds met 11.111 ns with about 1 ns to spare at every stage. G1
routed with no violations and no antenna fault. Its layout then passed the
sign-off's timing groups (``--only timing --out build/signoff_grade90_speed``):
setup +1.033 ns at ss_100C_1v60, hold +0.408 ns at ss and +0.083 ns at
ff_n40C_1v95, shift setup +18.05 ns. Timing figures come from the flow's
reports and from ``grade90/endpoints.tcl`` on the same database. The cell
counts leave out the 40,970 taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release at 11.111 ns
     - G1, speed
     - G1f, fastest
   * - synthesized cells, cell area
     - 23,973, 304,947 um2
     - 26,668, 309,887 um2
     - 41,041, 404,085 um2
   * - setup WNS, TNS at ss, placement (flow)
     - (+0.463 ns at 13.333 ns)
     - +1.135 ns, 0
     - +1.840 ns, 0
   * - setup WNS, TNS, failing endpoints at ss, clock tree
     - -1.939 ns, -498.3 ns, 687
     - +1.025 ns, 0, 0
     - +1.346 ns, 0, 0
   * - setup WNS at ss, global routes, extracted (flow)
     - not rerun
     - +0.936 ns, +0.932 ns
     - not run
   * - setup WNS, TNS, failing endpoints at ss, sign-off
     - -1.331 ns, -405.6 ns, 639
     - +1.033 ns, 0, 0
     - not run
   * - cells after the clock tree, cell area with taps
     - 29,117, 449,739 um2
     - 31,502, 451,402 um2
     - 45,613, 502,583 um2
   * - utilization after the clock tree
     - 47%
     - 47%
     - 48%

After the clock tree the tightest G1 classes held these margins:

.. code-block:: text

   phase_ready -> phase_data[21]                           +1.03
   u_laser_phase.u_cordic.y[1][19] -> u_cordic.y[2][19]    +1.03
   compressor accumulators                                 +1.06
   compressor multipliers                                  +1.26
   differential phase products                             +1.41

On the routed G1 layout the SRAM read captures keep 3.61 ns
(``g_bank[3]`` ``dout0[24]`` to ``rd_data[24]``), as in the release.

No class is bound by logic depth. The CORDIC iterations, the differential
phase products, and the compressor's multipliers and accumulators all
close once synthesis builds their carries for 11.111 ns. ``phase_ready``
was a matter of sizing, which the clock tree stage's repair mends once the
clock asks for it. No RTL pipeline change is proposed. The top-level
testbench passed all twelve runs at ``+period_ns=11.111`` on the RTL
(``--only design,bench``), at 32 cycles a channel.

Clock tree depth (run G2)
-------------------------

On the routed G1 layout the ``clk`` insertion delay at ss reached 3.559 ns
on the sign-off's parasitics against the limit of 3.5 ns (3.385 ns at the
tree stage, 2.899 ns in the release). For the same command and the same
7,478 sinks, the tree stage built G1 a tree of 16 levels with 850 leaf
buffers, where the release has 11 levels and 1,208 leaf buffers. The G1
leaves drive a median of 9 sinks over 50 um, against 5 sinks over
34 um in the release, close to the 60 um span that the tree stage allows.
The latest sinks at the tree stage were the ``u_phase_stream`` flops at the
south-west corner of ``g_bank[4]``, with that macro's ``clk1`` and
``g_bank[1]`` ``clk0`` on the same branch. That branch carries seven
inverters of fanout 1 standing at one spot (``clkbuf_5_7_0_clk`` to
``clkbuf_11_13_0_clk``, near 2,220 um, 650 um), which the builder added as
padding and which made it the latest branch of the tree.

The tree stage alone takes about 20 s, so the tree was built again on both
placed designs with the constraints exchanged. The builder's own figures:

.. list-table::
   :header-rows: 1

   * - Placement
     - ``clk`` period
     - Levels
     - Leaf buffers
     - Latency
   * - release
     - 13.333 ns
     - 11
     - 1,208
     - 2.54 to 2.69 ns
   * - release
     - 13.0 ns
     - 13
     - 860
     - 2.80 to 2.87 ns
   * - release
     - 12.5 ns
     - 13
     - 860
     - 2.79 to 2.87 ns
   * - release
     - 11.111 ns
     - 18
     - 860
     - 3.36 to 3.43 ns
   * - G1
     - 13.333 ns
     - 12
     - 919
     - 2.96 to 3.16 ns
   * - G1
     - 11.111 ns
     - 16
     - 850
     - 3.14 to 3.28 ns

The clock period alone turns the tree over, since the ``pclk`` to ``clk``
bound made no difference when it was changed by itself. Below about 13 ns
the builder fills every leaf cluster up to the span limit, and the slower
leaves are balanced with padding higher up. The G1 placement, where the
phase stream and both CORDICs moved, adds some 0.3 ns to that. A tree built
without regard to the data paths was the same (16 levels, 3.26 ns). A limit of 6 sinks a cluster gave 9 levels but 3.16 ns and
343 ps of skew, over the 0.3 ns bound.

The tree stage now takes the span limit from ``CTS_CLUSTER_DIAMETER``
(60 um unless set), and the grade sets 40 um in ``grade90/grade.mk``. The
same stage on the G1 placement then built 9 levels and 1,619 leaf buffers,
with a latency of 2.61 to 2.74 ns (30 um gave 12 levels and 3.23 ns). The
flow's timer read 2.892 ns after repair, and ``check-clock-tree`` gave
2.788 ns with 0.189 ns of skew. The released tree stage, rebuilt with the
changed script into ``build/scratch/released_layout``, gave the released
``3_cts.def`` and ``3_cts.odb`` byte for byte.

SRAM input slew (run G3)
------------------------

D1's ``addr0[2]`` reached 0.283 ns of slew at ss on the routed G1 layout,
against the bound of 0.2 ns. The pin was under the 0.18 ns threshold when
the tree stage buffered the SRAM inputs, and the setup repair that follows
put a ``clkbuf_1`` of its own in front of it to unload a late net. Neither
routing nor a later resize was the cause, because the driver was already in
place after the tree stage:

.. code-block:: text

   3_cts    addr0[2] driver rebuffer2739 sky130_fd_sc_hd__clkbuf_1 from load_slew3109 sky130_fd_sc_hd__clkbuf_4, slew 0.303 ns (placement)
   4_route  addr0[2] driver rebuffer2739 sky130_fd_sc_hd__clkbuf_1, 24.6 um of wire

The SRAM input buffering is now a proc, and with ``CTS_SRAM_RECHECK`` set
(as the grade does) it runs a second time after the setup repair. In G3 it
buffered that one pin, and every other input was under 0.15 ns at the tree
stage. ``sram-slew`` on the routed G3 layout passed, with the address pins
at 0.104 ns at worst and D1's at 0.101 ns.

G3 was built to the end with ``make grade90 THREADS=4 ROUTE_THREADS=4
GRADE90_TARGET=finish``, then ``gds``, ``views`` and ``pins``. It routed
with no violations and no antenna fault. The setup WNS on the extracted
wires fell to +0.407 ns, from +0.932 ns in G1, on the compressor's
``acc_re`` to ``level[1].sum_re`` paths. Their launch flops hang behind a
clock gate about 0.45 ns later than the capture flops in both runs, so the
loss lies in the data path, whose cause was not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - G1
     - G2
     - G3
   * - setup WNS, TNS, failing endpoints at ss, clock tree (flow)
     - +1.028 ns, 0, 0
     - +0.966 ns, 0, 0
     - +0.966 ns, 0, 0
   * - setup WNS, TNS at ss, extracted (flow)
     - +0.932 ns, 0
     - not routed
     - +0.407 ns, 0
   * - setup WNS, TNS, failing endpoints at ss, sign-off
     - +1.033 ns, 0, 0
     - not run
     - +0.577 ns, 0, 0
   * - hold WNS at ff, sign-off
     - +0.083 ns
     - not run
     - +0.074 ns
   * - ``clk`` insertion, skew at ss, tree stage (``check-clock-tree``)
     - 3.385 ns
     - not run
     - 2.788 ns, 0.189 ns
   * - ``clk`` insertion, skew at ss, sign-off parasitics
     - 3.559 ns, 0.275 ns
     - not run
     - 2.994 ns, 0.371 ns
   * - worst SRAM input slew at ss (``sram-slew``)
     - 0.283 ns
     - not routed (0.303 ns at the tree stage)
     - 0.104 ns
   * - cells after the clock tree, cell area with taps
     - 31,494, 451,402 um2
     - 32,276, 455,243 um2
     - 32,277, 455,250 um2
   * - cells and area of the final layout
     - 32,077, 455,088 um2
     - not routed
     - 32,969, 458,854 um2

The cell counts leave out the taps and the fill, and count G1 the same way
(the table above gave 31,502 for it). G2 was rebuilt to the tree stage in
``build/scratch/grade90_g2`` for its figures.

Checks on G3
------------

``make grade90-checks THREADS=4`` runs the checks that ``make signoff``
runs on the base (``check-floorplan``, ``check-clock-tree-final``,
``scan-shift``, ``reset-x``, ``check-views``, ``check-views-case`` and
``sram-slew``) on the grade's final layout, and lists the failures at the
end. The settings that only the checks need stand in ``grade90/checks.mk``
(at G3 the layout stages hashed ``grade90/grade.mk`` whole; they now hash
the values of the settings they read): the clock tree check
reads the parasitics of the grade's sign-off run (``GRADE90_SIGNOFF``,
``build/signoff/polaris_das_90mhz`` unless given; for G3 it was
``build/signoff_grade90_whole``), and ``check-views`` takes the 11.111 ns period through ``--period``. Every
check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on G3
   * - ``check-floorplan``
     - pass, chains of 1,065 to 1,067 flops on ``clk`` and 838 on ``pclk``
   * - ``check-clock-tree-final``
     - pass, 2.994 ns and 0.371 ns at ss, 1.148 ns and 0.138 ns at ff
   * - ``scan-shift`` on ``6_final.v``
     - pass, 8 chains
   * - ``reset-x``
     - pass, RTL, synthesized and final netlists
   * - ``check-views``
     - pass, ``clk`` insertion 2.432 ns, ``phase_ready`` the tightest budget with 0.968 ns
   * - ``check-views-case``
     - fails on both cases, as it should
   * - ``sram-slew``
     - pass, 0.174 ns at worst (``g_bank[2]`` ``clk1``)

The ``-case`` targets of the floorplan, tree, scan, reset and SRAM slew
checks were also run through ``make grade90`` and failed as they should.

Sign-off of G3 and run 8a (G4)
------------------------------

The first whole sign-off of G3 ran without ``--record`` in about 20
minutes::

   signoff run -j 4 --out build/signoff_grade90_whole signoff/polaris_das_90mhz.toml

Every check group passed but one, and the verdict was a failure:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for polaris_das_90mhz: run once with --record, and commit it
   SIGNOFF FAIL polaris_das_90mhz (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The ``record`` check wants the grade's figures in ``runs/signoff.csv``, which
only a run with ``--record`` writes. The same layout, rebuilt in the build
folder in which the grade was brought into ``make signoff``, then passed
with ``--record`` (``SIGNOFF PASS polaris_das_90mhz: 29 passed``) and wrote
the grade's rows, and ``make grade90-checks`` passed on it.

Run 8a (G4) is ``make signoff`` from an empty build folder at commit
aaa2d07, which builds both revisions and then the grade. The grade's layout
came out as G3's, DEF for DEF, and so did the released revisions' layouts
as those of release 1.1. The sign-off passed in both modes at all three
corners, ``--record`` left the rows unchanged, and every own check passed
on the grade, with the hand-off:

.. code-block:: text

   SIGNOFF PASS polaris_das_90mhz: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   grade90-checks: every check passed

``signoff run -j 4 --release`` on the same build then ended with
``SIGNOFF PASS polaris_das_90mhz: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, the record check included.

The picture of the grade's routed layout, ``grade90_route.png`` in this
folder, was drawn by ``flow/image.tcl`` from the final DEF of run 9d
(release 1.3, with spares), as ``make route-image`` draws the base's. The macros and the through-bus corridor
stand as in the release.

The worst setup paths at ss_100C_1v60 lie in the compressor's accumulators
and the adder tree after them:

.. code-block:: text

   +0.577  u_pulse_compressor.acc_re[8][0]       -> u_pulse_compressor.level[1].sum_re[2][18]
   +0.618  u_pulse_compressor.acc_re[8][0]       -> u_pulse_compressor.level[1].sum_re[2][17]
   +0.636  u_pulse_compressor.product_restart    -> u_pulse_compressor.acc_re[2][17]
   +0.660  u_pulse_compressor.acc_re[8][0]       -> u_pulse_compressor.level[1].sum_re[2][19]
   +0.678  u_pulse_compressor.product_restart    -> u_pulse_compressor.acc_re[2][16]

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS at ss (sign-off)
     - TNS, failing endpoints
     - Hold at ff
     - Synthesized cells
     - Final cells, cell area
   * - G0 (released layout at 11.111 ns)
     - -1.331 ns
     - -405.6 ns, 639
     - +0.097 ns
     - 23,965
     - the release's
   * - G1
     - +1.033 ns
     - 0, 0
     - +0.083 ns
     - 26,668
     - 32,077, 455,088 um2
   * - G3
     - +0.577 ns
     - 0, 0
     - +0.074 ns
     - 26,660
     - 32,969, 458,854 um2
   * - G4 (run 8a)
     - +0.577 ns
     - 0, 0
     - +0.074 ns
     - 26,660
     - 32,969 placed cells, 407,592 um2 of standard cells

The sign-off's further figures for run 8a are an IR drop of 1.52%
(27.4 mV), 147.3 mW on the workload (estimate, against 129.8 mW for the
base revision), a mean ``clk`` arrival of 2.715 ns at ss and 1.047 ns at
ff, 96.7% and 100% of mutants caught, 98.6% of lines and 98.2% of branches
covered, and 32 cycles a channel in the locked testbench at 11.111 ns. Its
own checks gave 46.05% utilization at the floorplan, a ``clk`` insertion of
2.994 ns with 0.371 ns of skew at ss (1.148 ns and 0.138 ns at ff), the
worst SRAM input at 0.174 ns (a clock pin), and every chain ending on a flop
with a reset. Three attempts were not needed: the first attempt, the
netlist, closed the period, and the misses that followed were the
project's own targets, mended in G2 and G3.

Not run or not checked
----------------------

The released floorplan and placement, rebuilt with the earlier changes
into ``build/scratch/released_layout``, gave the released netlist and
DEFs, and its tree stage matched after the changes of G2 and G3. The
released routing and finishing stages, whose scripts are unchanged, were
not rebuilt. G2 was judged at the tree stage alone and was not routed. The cluster span
of 40 um was chosen from three values (30, 40 and 60 um) on one placement.
The stage keys hash ``grade90/grade.mk`` as a file, so a setting given on
the make command line in place of that file does not rebuild a stage that
is already built. The fastest profile (G1f) was not carried further.

Setup loss from G1 to G3 (runs G1r to G3c)
-------------------------------------------

G1 and G3 were built again to the routed stage at commit 7417415, each in a
build folder of its own, with the threads and settings that this record
gives them (G1r with ``GRADE90_CLUSTER_DIAMETER=60 GRADE90_SRAM_RECHECK=0``,
both with ``THREADS=4 ROUTE_THREADS=4``). Both repeat the flow's figures
above: G1r gives +1.028 ns after the tree, +0.936 ns on the global routes
and +0.932 ns extracted, and G3r +0.966, +0.491 and +0.407 ns. G3r's worst
path after routing is the one that sign-off named, ``acc_re[8][0]`` to
``level[1].sum_re[2][18]``. Both runs have the same netlist and the same
``2_place.def``, byte for byte. ``scripts/path_stages.tcl`` printed the
path's cells, sizes, fanout, wire lengths, placement and clock arrivals
from each stage database of both runs.

The runs part at the tree stage, whose clusters differ by design (60 um in
G1, 40 um in G3). The setup repair after the tree ends with a last gasp
that resizes cells for slack and area on paths that already meet. In G3r
the repair ended at the WNS it began with and stood only because of the
last gasp, which had taken the path's first carry (``_29866_``) and two
``window_phase`` multiplier carries from ``fa_2`` to ``fa_1``. On the
global routes the long ``window_phase`` nets came out about 30% longer than
their placement estimates and brought the multiplier paths to +0.473 ns,
while the traced path still stood at +1.132 ns in both runs. The route
stage's setup repair then had no violation to mend, and its last gasp took
the other four carries (``_29869_`` to ``_29875_``) to ``fa_1``, at 0.92 ns
each against 0.76 ns, and the path to +0.509 ns. In G1r the route stage's
repair was taken back whole. No cell of the path moved and no buffer was
added on it in any stage, and the clock is not the cause: on the flow's
extraction the launch flop is 0.416 ns later than the capture flop in G1r
and 0.310 ns in G3r. The data path is 0.787 ns longer in G3r, and the five
carries take 0.821 ns of it.

.. list-table:: ``acc_re[8][0]`` to ``level[1].sum_re[2][18]`` at ss, flow timing
   :header-rows: 1

   * - Stage, wires
     - Run
     - Slack
     - Launch, capture clock
     - Data path
     - Carries ``_29866_`` to ``_29875_``
   * - ``2_place``, estimate
     - G1r, G3r
     - +1.469 ns
     - ideal
     - 8.759 ns
     - all ``fa_2``
   * - ``3_cts``, estimate
     - G1r
     - +1.212 ns
     - 3.439, 3.070 ns
     - 8.799 ns
     - all ``fa_2``
   * - ``3_cts``, estimate
     - G3r
     - +1.112 ns
     - 2.847, 2.551 ns
     - 8.965 ns
     - first ``fa_1``, four ``fa_2``
   * - ``4_groute``, global routes
     - G1r
     - +1.128 ns
     - 3.656, 3.235 ns
     - 8.841 ns
     - all ``fa_2``
   * - ``4_groute``, global routes
     - G3r
     - +0.509 ns
     - 3.043, 2.774 ns
     - 9.603 ns
     - all ``fa_1``
   * - ``4_route``, extracted
     - G1r
     - +1.096 ns
     - 3.345, 2.929 ns
     - 8.859 ns
     - all ``fa_2``
   * - ``4_route``, extracted
     - G3r
     - +0.407 ns
     - 2.740, 2.430 ns
     - 9.646 ns
     - all ``fa_1``

The path has 20 cells at the same places (the launch flop at 957.26,
941.12 um, the carries between 966 and 991 um east and 916 and 941 um
north) with the same fanout in every stage and run. Besides the carries,
three AND-OR cells (``_29881_``, ``_29884_``, ``_29907_``) were downsized
in the tree stage of both runs.

The route stage replayed step by step on each tree database shows the last
gasp at work:

.. code-block:: text

   G3r  steps: global routes            WNS 0.473 ns, acc_re path 1.132 ns, carries fa_1 fa_2 fa_2 fa_2 fa_2
   G3r  steps: repair_timing -setup     WNS 0.491 ns, acc_re path 0.509 ns, carries fa_1 fa_1 fa_1 fa_1 fa_1
   G3r, repair with -skip_last_gasp
        steps: repair_timing -setup     WNS 0.473 ns, acc_re path 1.132 ns, carries fa_1 fa_2 fa_2 fa_2 fa_2

The cause lies in the flow, so the tree and route stages now leave out the
last gasp where ``CTS_SKIP_LAST_GASP`` and ``ROUTE_SKIP_LAST_GASP`` are set
(both 0 in ``flow/settings.mk``, so the revisions are built as before), and
``grade90/grade.mk`` sets both to 1. At commit 7417415 with G3's settings:

.. list-table:: Extracted setup WNS at ss by last gasp setting (flow timing)
   :header-rows: 1

   * - Run
     - Tree stage last gasp
     - Route stage last gasp
     - Extracted WNS
     - Worst end
     - Hold at ff
   * - G3r
     - kept
     - kept
     - +0.407 ns
     - ``acc_re[8][0]`` to ``level[1].sum_re[2][18]``
     - +0.073 ns
   * - G3n
     - kept
     - skipped
     - +0.650 ns
     - ``window_phase[2]`` to ``product_qq[3][12]``
     - +0.077 ns
   * - G3t
     - skipped
     - kept
     - +0.991 ns
     - laser CORDIC ``x[2][2]`` to ``y[3][18]``
     - +0.082 ns
   * - G3c
     - skipped
     - skipped
     - +0.991 ns
     - as G3t, the same layout
     - +0.082 ns
   * - G1c
     - skipped
     - skipped
     - +0.964 ns
     - ``level[1].sum_re[1][0]`` to ``level[2].sum_re[0][20]``
     - +0.073 ns

With its last gasp left out, the tree stage's setup repair on G3 ended
worse than it began and was taken back whole, so the route stage's sizing
pass did the work on the global routes (1,682 cells resized, +0.2% area).
The SRAM input check passed on G3c's routed layout at 0.172 ns. G3n to G1c
went no further than the routed stage and through no sign-off, so no
sign-off figure is given for them. A setup margin for the last gasp, in
place of leaving it out, was not tried. The grade's figures with both
settings and its spare cells are those of *Release 1.3* in the release history.
