Integration notes
=================

These notes are for you if you place ``polaris_das`` on the interrogator
chip. Two instances are expected, one per fiber, between the acquisition
front end and the packet framer. The ports and registers are specified in
:doc:`interface`.

Views
-----

``make views`` writes the hand-off views into ``build/polaris_das/views/``
from the routed database. ``make gds`` writes the merged GDS.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/polaris_das/6_final.gds``
   * - LEF abstract
     - ``views/polaris_das.lef``
   * - Liberty, slow and fast
     - ``views/polaris_das_ss_100C_1v60.lib``, ``views/polaris_das_ff_n40C_1v95.lib``
   * - netlist
     - ``build/polaris_das/6_final.v``
   * - parasitics
     - ``views/polaris_das_ss_100C_1v60.spef``, ``views/polaris_das_ff_n40C_1v95.spef``
   * - constraints
     - ``views/polaris_das.sdc`` (a copy of ``constraints/func.sdc``)

Each Liberty view is written in a session with only its own corner loaded,
from an SDC without driving cells, so that the fast view keeps the fast
clock-to-output delays. The SRAMs have a typical Liberty view only, so the
timing through them is an estimate that carries a 10% derate.

Pins and floorplan
------------------

The block is a rectangle of about 3.0 mm by 1.78 mm, long side west to east.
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
     - the through-bus exit ``thru_out_valid``, ``thru_out_data[0..127]`` in
       the centre (the ECO revision moves it to the east third)

The pin orders are written out as lists in ``flow/floorplan.tcl`` and placed
from there on the routing tracks.

Clocks and resets
-----------------

``clk`` (75 MHz) and ``pclk`` (50 MHz) are unrelated. Inside the block the
``clk`` tree has an insertion delay of at most 3.5 ns and a skew of at most
0.6 ns over every sink, the macros' clock pins included, so that the port
registers line up with the neighbours'. The port budgets (see
``signoff/polaris_das.limits.toml``) count from the mean clock arrival at
the registers. ``rst_n`` and ``presetn`` may be asserted at any time, each
alone. In the shift mode ``test_mode`` bypasses the reset synchronizers,
so the tester drives the resets onto the flops directly.

Through-bus
-----------

The 128-bit raw-capture bus and its valid pass through exactly two ``clk``
stages. The trace buffer controller must count them. Stage 1 stands at the
entry pins and stage 2 in the middle band on the north side of the
corridor. Their flops join scan chains 0 to 6.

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
on ``clk`` and chain 7 on ``pclk``, so no chain crosses a clock domain. Shift
with ``scan_en`` and ``test_mode`` at 1 and both clocks at 40 ns. In the
functional mode ``scan_out`` carries the last flop of each chain and is not
reset.
