Integration notes
=================

These notes are for you if you place ``polaris_das`` on the interrogator
chip. Two instances are expected, one per fiber, between the acquisition
front end and the packet framer. The ports and registers are specified in
:doc:`interface`.

The block ships in two revisions with the same RTL and the same ports. The
base revision fits the current top-level budgets. The ECO revision fits the
top-level revision that moves the trace buffer controller, which still
awaits its owner's approval, so you take the one that matches your top
level. A metal-only revision of the ECO revision adds the ``ALERTS``
register on new metal masks alone (see *Metal-only revision*).
A compact derivative of the base revision has the same function, ports and
budgets in a smaller outline (see *Compact derivative*).

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - ECO revision
   * - ADC bus in, phase stream out, through-bus out (budgets outside the block)
     - 5.3 ns, 5.3 ns, 5.3 ns
     - 6.7 ns, 6.7 ns, 7.3 ns
   * - ``phase_ready`` in, through-bus in, APB
     - 6.0 ns, 6.0 ns, 8 ns of 20 ns
     - the same
   * - through-bus exit pins
     - north edge, centred (1,411 to 1,591 um)
     - north edge, east third (2,320 to 2,960 um)
   * - functional SDC
     - ``constraints/func.sdc``
     - ``eco/func.sdc``
   * - pin order
     - ``flow/pin_order.txt``
     - ``eco/pin_order.txt``
   * - layout
     - built by ``make`` from the stage scripts
     - built by ``make eco`` from the base's final database
   * - cells touched against the base
     - none
     - ``build/handoff/eco/touched_cells.txt``, from the sign-off's frozen
       check (figures in ``runs/README.rst``)

Everything else is shared: the outline, the clock trees, every flop and
clock buffer, the other pins and the scan chains. The ECO revision adds
buffers on the wires from through-bus stage 2 to the new exit pins and moves
the exit port buffers under those pins.

Metal-only revision
-------------------

The metal-only revision is the ECO revision with the ``ALERTS`` register
added (*Drop alert* in :doc:`interface`). It is built from the ECO
revision's spare cells with new wiring alone, so it goes to the foundry as
new masks for these layers only:

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Mask
   * - 67/44
     - mcon
   * - 68/20, 68/44
     - met1, via
   * - 69/20, 69/44
     - met2, via2
   * - 70/20, 70/44
     - met3, via3
   * - 71/20
     - met4

li1 and every layer below it, via4 and met5 are the ECO revision's. Its
ports, pins, pin order, outline, budgets, SDC and clock trees are the ECO
revision's too, and ``build/handoff/metal`` holds the same views as
``build/handoff/eco`` with its own timing. The 26 spares that it uses are
no longer spares, and the seven flops among them carry the names of the new
registers. They are not scan flops and are in no chain. The base revision
and the 90 MHz grade have no ``ALERTS`` register and refuse 0x030.

90 MHz grade
------------

The 90 MHz grade is the same block built for a ``clk`` period of 11.111 ns.
Its RTL, ports, pin order, outline, floorplan and macros are the base
revision's, and so are its port budgets in ns and its centred through-bus
exit pins. The ECO revision was not redone at 90 MHz, so the grade fits the
current top level only. Its hand-off folder is ``build/handoff/grade90``,
with the same files as the base's, and its views and SDCs are written for
11.111 ns.

Its netlist differs from the base revision's, because synthesis maps the
datapath for the shorter period (faster carries, more and larger cells),
and so do its placement, clock tree and routing. Take these figures from
the grade's own views and not from the base's:

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - 90 MHz grade
   * - ``clk`` period
     - 13.333 ns
     - 11.111 ns
   * - mean ``clk`` arrival at the registers at ss, undriven pin (views)
     - 2.52 ns
     - 2.64 ns
   * - mean ``clk`` arrival at ss with the SDC's buf_4 (sign-off, hand-off SDC)
     - 2.60 ns
     - 2.72 ns
   * - ``clk`` insertion delay and skew at ss over every sink
     - 2.899 ns, 0.359 ns
     - 2.994 ns, 0.371 ns
   * - power on the workload (estimate)
     - 129.8 mW
     - 147.3 mW
   * - synthesized cells
     - 23,965
     - 26,660

The figures of the grade come from run 8a (commit aaa2d07). The pin table of the grade
(``pin_table.csv``) gives each pin's place, which follows the same pin
order as the base revision.

Compact derivative
------------------

The compact derivative is the base revision in an outline 23.8% smaller,
for chips where two instances make area count twice. Its netlist, ports,
port budgets, SDCs, macros and centred through-bus exit are the base
revision's, and it is built at 60% utilization (*Compact derivative* in
:doc:`plan`). Its hand-off folder is ``build/handoff/compact``, with the
same files as the base's, a LEF with the new outline and its own pin order
and pin table. Take its views and SDCs in place of the base's, since its
tree and wires differ:

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Compact derivative
   * - die
     - 3,002.42 by 1,776.16 um, 5,332,778 um2
     - 2,638.22 by 1,539.52 um, 4,061,592 um2
   * - ADC bus (west edge, met3)
     - 788.08 to 988.08 um
     - 669.76 to 869.76 um
   * - phase stream (east edge, met3)
     - 768.08 to 1,008.08 um
     - 649.76 to 889.76 um
   * - APB and scan (south edge, met2)
     - 505.82 to 703.34 um, between D2 and U2
     - 2,110.00 to 2,307.52 um, east of U3
   * - ``rst_n`` and ``clk`` (south edge, met2)
     - 1,401.44 to 1,411.44 um
     - 1,234.28 to 1,244.28 um
   * - through-bus entry and exit (south and north edges, met2)
     - 1,411.44 to 1,591.44 um
     - 1,244.28 to 1,394.28 um
   * - mean ``clk`` arrival at the registers at ss, undriven pin (views)
     - 3.07 ns
     - 2.59 ns
   * - mean ``pclk`` arrival at the registers at ss, undriven pin (views)
     - 2.27 ns
     - 2.29 ns
   * - spare flops
     - ``dfrtp_1``, in no chain
     - ``sdfrtp_1`` with the scan inputs tied, in no chain until a fix
       joins one

Pin positions are in die coordinates, and ``pin_table.csv`` gives each
pin. The APB and scan pins stand east of the corridor, so route the APB
and tester wires to the south-east. ``clk`` stays at the centre beside the
through-bus entry. The figures come from run C4 of ``runs/compact.rst``.

Low-power revision
------------------

The low-power revision is the next full-mask revision of the base: the
same pins, pin places, outline, port budgets, SDCs and centred
through-bus exit, with clock gating in new RTL, a new netlist and a new
layout. Its hand-off folder is ``build/handoff/lowpower``, with the same
files as the base's. Take its views and SDCs in place of the base's, since
its tree differs:

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Low-power revision
   * - workload power at tt, the eight SRAMs at 6 mW each
     - 129.43 mW
     - 95.98 mW
   * - mean ``clk`` arrival at the registers at ss, undriven pin (views)
     - 3.07 ns
     - 2.84 ns
   * - mean ``pclk`` arrival at the registers at ss, undriven pin (views)
     - 2.27 ns
     - 1.89 ns
   * - ``ALERTS`` at 0x030
     - no
     - yes, as in the metal-only revision
   * - spare flops
     - ``dfrtp_1``, in no chain
     - ``sdfrtp_1`` with the scan inputs tied, in no chain until a fix
       joins one

Budget the chip's supply and heat with the revision's figure, which rests
on the SRAMs' typical view and the 6 mW counted for each. The register map
is the metal-only revision's, so firmware written for ``ALERTS`` runs
unchanged. Port 1 of D2, D3 and U0 to U4 is clocked only while the ``clk``
domain is in reset, which needs nothing from the chip. In scan, ``scan_en``
opens every clock gate, and capture patterns test the gates' enables. The
figures come from runs L8 and P1 of ``runs/lowpower.rst``.

Views
-----

``make handoff`` builds every revision and collects their views in
``build/handoff/base``, ``build/handoff/eco`` and ``build/handoff/metal``,
and in the grade's, the compact's and the low-power revision's folders:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``polaris_das.gds``
   * - LEF abstract
     - ``polaris_das.lef``
   * - Liberty, slow and fast
     - ``polaris_das_ss_100C_1v60.lib``, ``polaris_das_ff_n40C_1v95.lib``
   * - netlist
     - ``polaris_das.v``
   * - parasitics
     - ``polaris_das_ss_100C_1v60.spef``, ``polaris_das_ff_n40C_1v95.spef``
   * - constraints
     - ``polaris_das_MODE_CORNER.sdc`` for the modes ``func`` and ``shift``
       at each corner (see *Hand-off SDC*)
   * - pin order and pin table
     - ``pin_order.txt``, ``pin_table.csv`` (each pin's edge, layer and
       position in um)
   * - spare cells
     - ``spare_cells.csv`` (each spare's name, master, position in um,
       orientation, cluster and nearest clock leaves, see *Spare cells*)
   * - ECO only
     - ``touched_cells.txt``
   * - metal-only only
     - ``mask_layers.csv`` (each GDS layer against the ECO revision's:
       changed or not, and the area that differs); ``spare_cells.csv``
       gives each spare's status (used or left), its instance name now and
       the net it drives

Each Liberty view is written in a session with only its own corner loaded,
from the functional SDC with its driving cells held off, so that the fast
view keeps the fast clock-to-output delays and no arc counts a driver of the
block's own. ``make check-views`` reads the LEF and both views back as you
would and checks the ports, their edges, the clock pins, the arcs and each
budget at ss_100C_1v60.

Both views carry the block's OCV derates (late 1.05 and early 0.95 on cells
and wires, 1.10 and 0.90 on the SRAMs), so you need no margin of your own
for them. The timer's model writer derates the setup, hold and pulse width
checks itself, each with the late and early side that the check takes
(setup is late data less early clock plus the library setup, hold is late
clock less early data plus the library hold). It leaves the delay arcs
underated, so the views step scales them afterwards:

.. list-table::
   :header-rows: 1

   * - Arc
     - Derate in both views
   * - ``setup_rising``, ``hold_rising``, ``min_pulse_width``, ``minimum_period``
     - as the model writer wrote them
   * - ``rising_edge`` (clock to output), the group without ``sdf_cond``
     - late, the latest path
   * - ``rising_edge``, the group with ``sdf_cond`` (the writer's early arc)
     - early, the earliest path
   * - ``max_clock_tree_path``, ``min_clock_tree_path``
     - late and early

Each delay table is multiplied by a factor of its own pin, edge, clock and
side: the derated delay over the underated one, both measured by the timer in
the session that writes the view, at the view's conditions (clock pins
undriven, 0.020 pF on each output). The slew tables are kept, because the
timer derates delays and not slews, as are every index and attribute. The
factor is exact at that point. It is exact at every other point of a table
too where all cells and wires of the path carry one derate, and only
approximate where a path mixes the SRAMs' 10% with the cells' 5%. No output
path of either revision passes through an SRAM, and every factor came out at
1.0500 late and 0.9500 early.

``make check-views`` and ``make check-eco-views`` hold each late clock-to-output
arc of the slow view, and each early one of the fast view, within 2% of the
block's own derated path from the clock pin to the port. The paths are
measured in a separate timer session on the final layout with the view's
SPEF, which fails if an output has no clocked path. In run 7a (release 1.1)
every arc of both revisions was within 0.3% of its path:

.. list-table::
   :header-rows: 1

   * - Port, edge
     - Slow view, release 1.0
     - Slow view, run 7a
     - Derated path at ss
     - Fast view, run 7a (early)
     - Derated path at ff
   * - ``phase_valid``, fall
     - 4.151 ns
     - 4.650 ns
     - 4.649 ns
     - 1.534 ns
     - 1.533 ns
   * - ``phase_data[0]``, fall
     - 4.599 ns
     - 5.098 ns
     - 5.098 ns
     - 1.673 ns
     - 1.673 ns
   * - ``thru_out_data[0]``, rise
     - 3.905 ns
     - 4.423 ns
     - 4.422 ns
     - 1.480 ns
     - 1.480 ns
   * - ``apb_prdata[0]``, rise
     - 3.955 ns
     - 4.368 ns
     - 4.366 ns
     - 1.406 ns
     - 1.406 ns

The figures are those of the base revision, read at a clock slew of 0 and
0.020 pF plus the pin's own capacitance. The views of release 1.0 were short
at ss for two reasons. They carried no derate on their delay arcs (4.7%),
and they were written on the flow's own extraction, whose nominal rules put
the clk arrival at ss 0.167 ns below the sign-off's maximum RC (2.437
against 2.604 ns with the SDC's drivers, on the layout of run 6c). Their
early arcs were also 5.3% long at ff, which was optimistic for hold at your
side.

Both the views and the hand-off SPEF files now come from the sign-off's own
extraction of the final layout (maximum RC at ss_100C_1v60, minimum at
ff_n40C_1v95), so the views count the same wires that the sign-off timed.

Hand-off SDC
------------

Each revision's folder holds four SDC files, one for each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - ss_100C_1v60 (setup and hold)
     - ff_n40C_1v95 (hold)
   * - ``func``
     - ``polaris_das_func_ss_100C_1v60.sdc``
     - ``polaris_das_func_ff_n40C_1v95.sdc``
   * - ``shift``
     - ``polaris_das_shift_ss_100C_1v60.sdc``
     - ``polaris_das_shift_ff_n40C_1v95.sdc``

Read each file with the SPEF of its own corner. The clocks, uncertainty,
derates, case analysis, driving cells, load and exceptions are those of the
mode's SDC in the repository, and every port delay is a plain number counted
from the clock's port edge with the clocks propagated. The files source
nothing and call no procedure beyond the standard SDC queries, so any
OpenSTA-compatible timer reads them.

The port budgets count from the mean clock arrival at the block's
registers: the rising-edge flops, without the macros and clock gates, each
taken midway between its early and late arrival. That arrival is about
2.4 ns at ss and 1.0 ns at ff, so one number can't serve setup at ss and hold
at ff, and each corner has a file of its own. For a budget ``B`` outside the
block, a mean arrival ``A``, and the late and early arrival ``A_late`` and
``A_early`` at the register nearest the mean, the delays are:

.. list-table::
   :header-rows: 1

   * - Delay
     - Input
     - Output
   * - ``-max``
     - ``B + A_late``
     - ``B - A``
   * - ``-min``
     - ``A_early``
     - ``-A``

The sign-off times its port delays against that register, at its late
arrival for ``-max`` and its early arrival for ``-min``. On inputs that is
tighter than the mean, so the inputs keep it and their slacks equal the
sign-off's. On outputs it is looser than the mean by half the register's
OCV spread, so the outputs count from the mean, and their slacks are lower
than the sign-off's by ``A_late - A`` in setup and ``A - A_early`` in hold.

The arrivals were measured on the hand-off netlist and SPEF by ``make
handoff`` in run 7a, with the mode SDC read as the sign-off reads it. They
include the buf_4 that the SDC puts on every input, ``clk`` and ``pclk``
included, and so lie about 0.08 ns above the undriven figures under *Clocks
and resets*. They equal the sign-off's own figures. Both modes and both
revisions gave the same figures, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean
     - ``clk`` early, late
     - ``pclk`` mean
     - ``pclk`` early, late
   * - ss_100C_1v60
     - 2.604
     - 2.474, 2.734
     - 2.178
     - 2.069, 2.287
   * - ff_n40C_1v95
     - 1.029
     - 0.977, 1.080
     - 0.823
     - 0.782, 0.864

A comment above each group of delays names the netlist, the SPEF, the
corner and the arrival it counts from. ``make handoff`` times each resolved
SDC again on the same netlist and SPEF and compares every port slack with
the mode SDC's. In run 7a they agreed within 0.5 ps, once each output's
offset from the mean was taken off (0.130 ns for ``clk`` and 0.109 ns for
``pclk`` at ss, 0.051 ns and 0.041 ns at ff). ``make check-handoff-sdc``
then reads every file in a timer with no sign-off procedure loaded,
measures the mean arrival itself and holds each port group to its budget on
``-max`` and ``-min``, within 3 ps. The functional budgets are those of the
table in *ECO revision* of :doc:`plan`, and the shift mode holds every port
but the clocks to the tester's 10 ns. The check fails on a ``source``
command, on any line that it can't read, and on any port of a group without
a delay.

Estimates
---------

The SRAMs have a typical Liberty view only, so every figure that rests on
them is an estimate: setup, hold and clock-to-output at the SRAM pins carry a
10% derate, and their power is the sign-off's 6 mW a macro plus the view's
own. The views' tables also end at 0.04 ns of input slew. Every SRAM input
is held to 0.2 ns at ss_100C_1v60, where the extrapolation is estimated to
be out by at most 0.06 ns (*SRAM input slew* in :doc:`plan`).

Pins and floorplan
------------------

The block is a rectangle of 3,002.42 by 1,776.16 um, long side west to east.
Signals use met1 to met4, and the block has no metal on met5, so the chip's
met5 straps can cross it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order from west to east or from south to north
   * - west
     - ``adc_valid``, ``adc_pulse``, ``adc_sig_i[0..9]``, ``adc_sig_q[0..9]``,
       ``adc_ref_i[0..9]``, ``adc_ref_q[0..9]``, centred on the middle band
   * - east
     - ``phase_ready``, ``phase_valid``, ``phase_last``,
       ``phase_channel[0..11]``, ``phase_data[0..31]``, centred on the middle
       band
   * - south
     - APB (``pclk``, ``presetn``, ``apb_*``) and scan (``scan_en``,
       ``test_mode``, ``scan_in[0..7]``, ``scan_out[0..7]``) in the gap west
       of U2, then ``rst_n`` and ``clk``, then the through-bus entry
       ``thru_in_valid``, ``thru_in_data[0..127]`` in the centre
   * - north
     - the through-bus exit ``thru_out_valid``, ``thru_out_data[0..127]``, in
       the centre (base) or in the east third (ECO)

The pin order files give each group's layer and stretch, and the pin table
of each revision gives each pin's exact position.

Clocks and resets
-----------------

``clk`` (75 MHz) and ``pclk`` (50 MHz) are unrelated. The port budgets count
from the mean clock arrival at the block's registers, so balance the chip's
clock to that arrival at the block's pins. At ss_100C_1v60 the block's
registers see ``clk`` a mean 2.52 ns and ``pclk`` 2.10 ns after its pins,
with the pins undriven (the views' session of run 7a, which ``make views``
prints), and you add your own driver on top. The sign-off, which drives
the pins with a buf_4, measures 2.60 ns and 2.18 ns, as do the hand-off
SDCs. Over every
``clk`` sink, the 16 SRAM clock pins included, the insertion delay is at
most 3.5 ns and the skew at most 0.6 ns at both corners (the figures of the
final run are in ``runs/README.rst``). The two revisions share the tree.

``rst_n`` and ``presetn`` may be asserted at any time, each alone, and are
released through the block's own synchronizers. After reset every control
output is known, ``scan_out`` included, because each chain ends on a flop
with a reset. In the shift mode ``test_mode`` bypasses the reset
synchronizers, so the tester drives the resets onto the flops directly.

Through-bus
-----------

The 128-bit raw-capture bus and its valid pass through exactly two ``clk``
stages. The trace buffer controller must count them. Stage 1 stands at the
entry pins and stage 2 on the north side of the middle band, under the
corridor between U0 and U1, in both revisions. Their flops join scan chains
0 to 6.

Power
-----

The supply pins are the block's met4 straps (``VDD`` and ``VSS``). The chip
is expected to run met5 straps west to east across the block at a 150 um
pitch, 1.6 um wide, and to connect them to the met4 straps where they cross.
The block's static IR drop is held to 3% of the supply on each rail with
each SRAM counted at 6 mW, fed at those crossings only. That is the block's
share of the chip's drop budget, since the drops of the two levels add.

Scan
----

There are eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 run
on ``clk`` and chain 7 on ``pclk``, so no chain crosses a clock domain, and
no chain ends on a synchronizer stage. Shift with ``scan_en`` and
``test_mode`` at 1 and both clocks at 40 ns. In the functional mode
``scan_out`` carries the last flop of each chain, which the resets clear.
The spare flops are in no chain (see *Spare cells*).

Spare cells
-----------

Each layout carries 49 clusters of 13 spare cells in its base layers
for a metal-only fix: two ``dfrtp_1`` flops, an inverter, NAND2, NOR2,
``a21oi``, ``o21ai``, a 2:1 mux, XOR2, XNOR2, buffers of two strengths and
the cluster's ``conb_1`` tie. Every logic cell outside the through-bus
corridor has a complete cluster within 200 um. ``spare_cells.csv`` in each
hand-off folder lists every spare by name (``spare_cNN_KIND_K``, the tie
``spare_cNN_tie``), master, position of its origin in um, orientation and
cluster.

Every spare input is tied to the LO output of its cluster's tie cell, the
flops' clock pins included, and no output drives anything, so no spare is
a sink of either clock tree. A fix that uses a spare flop joins its clock
pin to a leaf net of the clock it needs, and the list gives the nearest
``clk`` and ``pclk`` leaf driver of each spare flop and its distance along
x and y. The spare flops are not scan flops and are in no chain, so a
register built from them is not covered by scan. The spares are placed and fixed, and the gates are ``dont_touch``.
Their pins are on li1, so a fix needs new mcon contacts as well as metal.
