Compact derivative
==================

The compact derivative lays out the base's netlist in a core of 2,616.14 by
1,517.76 um, derived at 60% utilization in the specification's *Compact
derivative* section. It is built with ``make compact COMPACT_TARGET=gds``
in ``build/polaris_das_compact`` and signed off with
``signoff/polaris_das_compact.toml``. The runs below were made at the
commits of this release, each from the placement on, at the 8 threads
that the flow settings pin. Run C3 is the released layout.

Floorplan and placement (run C1)
--------------------------------

The first floorplan followed the plan with no change. It measured 59.98%
(24,000 taps, 1.52% of the free core), and the floorplan check passed with
the compact's targets. Placement met its target with +0.303 ns of setup
at ss, against +0.463 ns in the base, and the spare cover needed 36
clusters at 190 um. Global routing started with 20,802 overflowing tracks on
9,440 gcell edges and ended with 3,136 on 1,770 edges and none short of
tracks, against 28 on 21 edges in the base. Detailed routing left no
violation, and every sign-off group but the record passed (setup +0.817
ns, hold +0.081 ns). The narrowed channels and the compressor's wide muxes
did not stop the router, so no floorplan change was needed for routing.

The tree failed. The tree stage read 3.398 ns at ss, under the 3.5 ns limit,
but ``check-clock-tree-final`` on the sign-off's parasitics read:

.. code-block:: text

   check: slow corner, latest 3.729 ns at u_diff_phase.u_cordic.data[0][25]$_DFF_P_/CLK
   check: FAIL slow insertion delay: 3.729 ns, limit 3.5 ns

The tree had 16 levels on its longest branch, with single-fanout inverters
at levels 5 to 9, the padding that ``runs/spares.rst`` traces in release
1.3. On the router's extraction it read 3.457 ns, and sign-off's extraction
added 0.27 ns over 16 stages, each a few percent slower.

Trial trees (run C2)
--------------------

The tree stage built the six trial trees that ``runs/spares.rst`` proposes
and kept the shortest:

.. code-block:: text

   cts: trial span 60 um, size open: clk latest 3.522 ns
   cts: trial span 60 um, size 6: clk latest 2.823 ns
   cts: trial span 50 um, size open: clk latest 3.166 ns
   cts: trial span 50 um, size 6: clk latest 3.432 ns
   cts: trial span 40 um, size open: clk latest 3.520 ns
   cts: trial span 40 um, size 6: clk latest 3.431 ns
   cts: building the tree at span 60 um, size 6

The first trial is run C1's tree, which the stage's own estimate reads at
3.522 ns, 0.21 ns under sign-off's 3.729 ns. The stop is therefore set at
3.2 ns. The tree kept has 1,532 cells and 10 to 12 levels, and sign-off's
parasitics read 2.932 ns at ss with 0.209 ns of skew. Sign-off passed
again but for the record (setup +0.687 ns, hold +0.099 ns).

Two own checks failed. ``sram-slew`` read 0.288 and 0.296 ns at ``din0[6]``
of D2 and ``din0[10]`` of D1, each behind a ``clkbuf_1`` that the tree
stage's setup repair put in, as in the 90 MHz grade. ``scan-shift`` stopped
at a ``bufbuf_8`` on chain 1's input, a buffer that the check's cell list
lacked.

SRAM inputs checked again (run C3)
----------------------------------

The compact now checks the SRAM inputs again after the tree stage's setup
repair, which buffered four more, and the scan shift check follows
``bufbuf`` cells. The worst SRAM input slew is 0.127 ns, at a clock pin.

Sign-off then failed on one net. The hold repair on the global routes had
put a ``clkbuf_1`` on the net of a port buffer, and it drove 533 um of wire
to the router's antenna buffer:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf4239/A 1.904 ns (at most 1.5), hold3911/X 1.904 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold3911/X 103.6 fF (at most 81.49)

Slew and load repaired after the hold repair (run C4)
-----------------------------------------------------

The route stage now repairs slew and load once more after the hold repair
on the global routes, where ``ROUTE_REPAIR_AFTER_HOLD`` is set, as the
compact sets it. Run C4 is the released layout. Sign-off with ``--record``
passed every group:

.. code-block:: text

   SIGNOFF PASS polaris_das_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make compact-checks`` passed every check on its parasitics: the
floorplan check (59.99%, 1.72:1, clk 3.2 um and rst_n 8.3 um from the
entry), the clock tree (2.949 ns and 0.238 ns of skew at ss, 1.149 ns and
0.091 ns at ff), scan shift through all 8 chains with the 72 spare scan
flops off them, four-state reset, the views and their failing cases, SRAM
input slew, the spares (36 clusters, 468 cells, worst distance 178.2 um)
and the fingerprint. The port slack against the base's budgets is:

.. code-block:: text

   ports: through-bus out, setup 4.478 ns at ss_100C_1v60, hold 0.233 ns at ff_n40C_1v95
   ports: phase stream out, setup 3.946 ns at ss_100C_1v60, hold 0.379 ns at ff_n40C_1v95
   ports: phase_ready in, setup 1.926 ns at ss_100C_1v60, hold 0.316 ns at ff_n40C_1v95
   ports: ADC bus in, setup 4.989 ns at ss_100C_1v60, hold 0.140 ns at ff_n40C_1v95

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree at ss, stage / sign-off
     - Setup, hold (sign-off)
     - Failed
   * - C1
     - plan's floorplan, one tree
     - 3.398 / 3.729 ns
     - +0.817, +0.081 ns
     - own clock tree check
   * - C2
     - six trial trees
     - 2.823 / 2.932 ns
     - +0.687, +0.099 ns
     - SRAM input slew, scan shift
   * - C3
     - SRAM inputs checked after the tree stage's repair
     - 2.823 ns / not read
     - +0.694, +0.105 ns
     - sign-off electrical
   * - C4
     - slew and load repaired after the hold repair
     - 2.823 / 2.949 ns
     - +0.685, +0.101 ns
     - none

The stage's figures in this table are the tree stage's own estimate for
C2 to C4 and ``make check-clock-tree`` for C1, which reads the same tree
0.12 ns lower than the stage's estimate (3.522 ns).

Routing
-------

Global routing ends with 3,083 tracks of overflow on 1,737 gcell edges, none
of them short of tracks, against 28 on 21 edges in the base, and detailed
routing leaves no violation in every run. The congestion map and its
hot spots were not read, since the router and sign-off's ``drc`` and
``routing`` passed. ``runs/compact_route.png`` shows run C4's layout.

Area and power
--------------

The workload figures are sign-off's, from the design's own bench: the
base's are release 1.4's (run 10a), which run 11a repeats, and the
compact's are run C4's. The SRAM figures
are estimates from their typical view and ``power.macro_mw``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Compact derivative
   * - die
     - 5,332,778 um2 (3,002.42 by 1,776.16 um)
     - 4,061,592 um2 (2,638.22 by 1,539.52 um), 23.8% less
   * - core, utilization at the floorplan
     - 5,228,708 um2, 45.96%
     - 3,970,491 um2, 59.98%
   * - placed standard cells, area
     - 30,039 cells, 409,273 um2
     - 30,535 cells, 409,923 um2
   * - wire length (met1, met2, met3, met4)
     - 2,078 mm (557, 779, 379, 364)
     - 2,213 mm (693, 736, 455, 329)
   * - wire capacitance at ss
     - 342.8 pF
     - 389.0 pF
   * - ``clk`` insertion delay at ss (sign-off's mean arrival)
     - 3.147 ns
     - 2.664 ns
   * - power: clock network
     - 12.88 mW
     - 14.17 mW
   * - power: registers
     - 27.46 mW
     - 27.62 mW
   * - power: combinational logic
     - 11.61 mW
     - 10.98 mW
   * - power: SRAMs
     - 77.48 mW
     - 77.48 mW
   * - power: total (leakage 0.12 mW in both)
     - 129.43 mW
     - 130.25 mW
   * - static IR drop per rail
     - 1.43%
     - 1.31%

The plan expected the smaller die to shorten the wires and with them the
dynamic power. It did not. The wire is 6.5% longer, mostly on met1 (+24%)
and met3 (+20%), and the clock network takes 1.3 mW more. The trial tree
has 1,532 cells against the base's 1,008, with leaves of at most 6 sinks,
so its own wire and load grow even though its insertion delay falls by
0.48 ns. The combinational logic takes 0.6 mW less. Run C1's single tree
gave 128.98 mW in all, less than the base, but failed the tree limit. The
cause of the longer signal wire was not traced; the denser rows around the
60 um channels and the corridor's detours are likely, and were not measured.
