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

Congestion and wire (run C4, read again)
----------------------------------------

Run C4's layout was rebuilt with ``make compact COMPACT_TARGET=route`` at
commit 3a0233e. The rebuild gave C4's figures again, 3,083 tracks of
overflow on 1,737 gcell edges, none short of tracks, and 2,213 mm of routed
wire. The base's routed stage, already built in ``build/polaris_das``, was
read beside it, and it gave the base's 28 tracks on 21 edges and 2,078 mm. A
separate router session then repeated the route stage's first global route
on each layout's ``3_cts.odb``, with the stage's padding, its layer
adjustments (0.45, 0.35, 0.10 and 0.10) and both modes read, since the
router weighs nets by their slack. It ended on the same totals, 3,083 tracks
for the compact and 28 for the base. The router's report for the compact:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            329473         77816           23.62%             8 /  0 / 272
   met2            365249        116911           32.01%             0 /  4 / 2731
   met3            345795         86528           25.02%             1 /  0 / 69
   met4            250246         40038           16.00%             0 /  1 / 11
   Total          1290763        321293           24.89%             9 /  5 / 3083

The session's per-gcell usage adds up to these totals layer by layer, and
``scripts/congestion_summary.py`` sorts it by region. A gcell counts where
its centre lies, and one that straddles a macro's edge counts with the
place beside the macro. The entry corridor runs between U2 and U3, and the
middle band between the south and north macro rows (427.42 to 1,112.10 um
in the compact).

.. list-table:: Overflow in tracks by region and layer, global route of run C4's ``3_cts.odb``
   :header-rows: 1

   * - Region
     - met1 (H)
     - met2 (V)
     - met3 (H)
     - met4 (V)
     - Compact (edges)
     - Base (edges)
   * - entry corridor, U2 to U3
     - 2
     - 2,722
     - 0
     - 10
     - 2,734 (1,473)
     - 9 (9)
   * - corridor in the middle band
     - 95
     - 9
     - 21
     - 1
     - 126 (78)
     - 7 (4)
   * - 50 um either side of the corridor, middle band
     - 99
     - 0
     - 22
     - 0
     - 121 (91)
     - 9 (5)
   * - middle band between U3 and U4's west end
     - 45
     - 0
     - 19
     - 0
     - 64 (62)
     - 0
   * - compressor region
     - 27
     - 0
     - 7
     - 0
     - 34 (29)
     - 3 (3)
   * - rows east of U1 and U3
     - 4
     - 0
     - 0
     - 0
     - 4 (4)
     - 0
   * - exit corridor, pin channels, the rest of the middle band
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 272
     - 2,731
     - 69
     - 11
     - 3,083 (1,737)
     - 28 (21)

``compact_congestion.png`` is the compact's map, drawn over its macros from
the same session's gcell usage. Each gcell shows the fuller of its two
directions, with the two layers of a direction taken together, from 100%
of their tracks (purple) to 130% (red). The macros read 100%, because their
blockages take every track.

.. image:: compact_congestion.png

Overflow. Nearly nine tenths of the overflow (2,722 of 3,083 tracks) is met2
in the entry corridor. The tree stage buffers the bus's input ports, and its
legalizer keeps cells without a group out of the corridor region, so all 129
input buffers stand above the south macro row, at a mean y of 452 um, some
450 um from their pins. Each input bit thus climbs the entry corridor to its
buffer and comes back down to its stage-1 flop, and the flop's output climbs
it once more toward stage 2. The plan sized the corridor for 129 wires, but
the entry corridor carries each bit three times. Across it at y 214 um the
global routes hold 266 nets on met2 and 147 on met4 (261 and 161 in the
base). The usage, which counts the tracks that the 35% adjustment holds
back, is 423 met2 tracks of 375 in the compact's 170 um and 435 of 435 in
the base's 200 um, and met4 is at 187 of 188 against 202 of 218. So each
gcell row of the entry corridor is about 48 tracks over. The tracks
held back are real tracks, so detailed routing still finishes clean. The
base has the same detour with 9 tracks of overflow there, and it adds no
wire to the compact (123.9 mm from the input pins to the stage-1 flops,
against 124.5 mm).

The rest, 349 tracks, is mostly met1 and met3 in the middle band, where
nets cross the corridor, and under U4's west end among the phase unwrap,
SRAM read data and APB write data nets. On the overflowing horizontal edges
in and beside the corridor in the middle band, 29% of the nets carry
coefficient words, 33% are the bus's input nets around their buffers and
36% are other signal nets. The pin channels have no overflow, so the 60.26
um channel holds.

Wire. The routed wire was measured per net and layer on each
``4_route.odb`` (``scripts/net_wire.tcl``), with the nets sorted into clock
nets, through-bus nets (the thru ports, the stage flops' D and Q and the
buffers and inverters along them) and signal nets. For each net the script
also follows the driver back through repeaters to the cell that starts it.

.. list-table:: Routed wire by layer in mm, run C4's ``4_route.odb`` against the base's
   :header-rows: 1

   * - Layer
     - Base
     - Compact
     - Change
   * - met1
     - 557.1
     - 693.3
     - +136.2 (+24.5%)
   * - met2
     - 778.7
     - 735.8
     - -42.9 (-5.5%)
   * - met3
     - 378.9
     - 454.9
     - +76.0 (+20.1%)
   * - met4
     - 363.8
     - 329.4
     - -34.4 (-9.5%)
   * - all
     - 2,078.4
     - 2,213.3
     - +134.9 (+6.5%)

.. list-table:: Routed wire by part in mm
   :header-rows: 1

   * - Part
     - Base
     - Compact
     - Change
   * - coefficient words, from ``u_apb_regs.g_coef`` and
       ``u_config_sync.act_coef`` through their repeaters (1,284 and 1,363 nets)
     - 107.0
     - 213.9
     - +106.8
   * - other signal nets whose pins span the corridor (173 and 313 nets)
     - 117.8
     - 179.6
     - +61.8
   * - other signal nets
     - 1,313.0
     - 1,315.6
     - +2.6
   * - clock nets (1,376 and 1,937)
     - 131.0
     - 141.2
     - +10.2
   * - through-bus nets (1,244 and 1,005)
     - 409.6
     - 363.1
     - -46.5

Cause. The wire grew where nets cross the corridor. In the base every cell
of the APB registers (776) and of the configuration synchronizer (898)
stands west of the corridor, beside the compressor that reads the
coefficients. In the compact 681 and 712 of them stand east of it, toward
the APB pins, which the plan moved to the south edge east of U3. The
compressor stays west, so 604 coefficient nets now cross the corridor with
177.4 mm of wire, mostly on met1 and met3. The coefficient words alone grew
by 106.8 mm, four fifths of the growth. Their met1 went from 20.6 to 119.7
mm and their met3 from 10.6 to 62.0 mm, seven tenths of the growth of each
layer. The two register files hold 46,575 um2 of cells, and the middle band
west of the corridor, outside the compressor region, holds 112,190 um2 of
cells on 419,171 um2 of rows (26.8%), so room was not what sent them east.
More logic went east with them. The east half of the middle band holds
141,082 um2 of cells against 36,944 um2 in the base, and 313 other signal
nets span the corridor against 173, among them the unwrap banks' read
data, the differential CORDIC and the scan enable tree. The longest single
growths are coefficient words (``act_coef[560]``, 22.5 to 745.9 um) and
``scan_out[6]``'s chain end, which now runs to its pin east of U3 (27.1 to
708.8 um).

The other causes are small. The trial tree's 1,937 clock nets take 10.2 mm
more than the base's 1,376. Detours around the overflowing edges cost
little. The signal nets' pin boxes grew from 1,430.5 to 1,584.0 mm of
half-perimeter, and their wire over that went only from 1.075 to 1.079,
about 6 mm, so the wire follows the placement. The rest of the signal wire
did not shrink with the die (1,313.0 mm in the base, 1,315.6 mm here), and
only the through-bus got shorter, with the die's 236 um less height.

Fix. A next compact revision would change the following, in this order.

* Keep both coefficient register files west of the corridor, in a region
  of their own between D1's east channel and the corridor or with the
  compressor's, so that the APB bus (32 write data, 32 read data, address
  and controls) crosses the corridor in place of 604 coefficient nets. The
  coefficient words took 107.0 mm in the base, and the west half of the
  middle band would hold the two files at no more than 38%. Moving the APB
  pins to the west edge would do the same, at the cost of a pin change for
  the integrator.
* Let the tree stage's buffers on the thru_in ports join the corridor's
  group before it legalizes them, as the placement stage's repeaters do, so
  that they stand at their pins above the stage-1 rows. The climb to the
  buffers and back is 2 of the 3 wires per bit across the entry corridor
  (about 258 of the 413 nets at y 214 um), so the 375 met2 and 188 met4
  tracks would then hold the rest with room to spare. The base would gain
  the same.
* Pick the trial tree by its clock wire among the trials under the stop,
  rather than by the least insertion delay alone, since the kept tree takes
  10.2 mm of wire and, in the power table above, 1.3 mW more than the
  base's.

Not checked. None of the three changes was tried, and the savings above are
read from this layout, not measured on a new one. The congestion was read
on the first global route of the route stage, before its repairs and its
incremental route, which ended at 3,021 tracks on 1,746 edges. Why the
placer put the register files east was not traced beyond the pin move, and
no placement with the APB pins elsewhere was run. Regions are judged by
gcell centres and nets by their pin boxes, and the pin-box half-perimeter
understates a net of many pins. Timing, power and sign-off were not run
again for this reading. The map takes the two layers of a direction
together, so an edge over on met2 can hide behind free met4 tracks, and only
the table counts each layer apart.

The figures came from these commands, with ``$(PNR_FLOW)`` and
``$(PICTURE)`` the router and picture commands of ``tools/tools.mk`` at 8
threads, and the PDK and flow paths as the Makefile exports them. Each
router session writes into ``build/<layout>/congestion`` the router's
congestion report (``congestion.rpt``), its route guides (``route.guide``),
every gcell's capacity and usage by layer, the macros, and each net's
routed wire, pin box and origin.

.. code-block:: text

   make compact COMPACT_TARGET=route
   BUILD=build/polaris_das_compact CONGESTION_DIR=build/polaris_das_compact/congestion \
     SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc FLOW_THREADS=8 \
     $(PNR_FLOW) scripts/route_congestion.tcl
   BUILD=build/polaris_das_compact CONGESTION_DIR=build/polaris_das_compact/congestion THREADS=8 \
     $(PNR_FLOW) scripts/net_wire.tcl
   (the same two with build/polaris_das for the base)
   python3 scripts/congestion_summary.py build/polaris_das build/polaris_das_compact
   DEF=build/polaris_das_compact/3_cts.def GCELLS=build/polaris_das_compact/congestion/gcells.csv \
     IMAGE=runs/compact_congestion.png IMAGE_WIDTH=800 $(PICTURE) scripts/congestion_image.tcl
