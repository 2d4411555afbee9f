Partial sign-off of the routed layout
=====================================

The first routed layout from ``make`` (run 5e) was checked with::

   signoff run signoff/polaris_das.toml --only slack,clocks,electrical,antenna,routing

Routing, antennas and clocks passed, and three faults came to light that the
flow's own reports did not show. Runs 5g to 5j were checked the same way
after each fix.

Removal in the shift mode
-------------------------

The flow timed only the functional SDC, which drops the removal check on
``presetn`` and ``rst_n``. In the shift mode the tester releases ``presetn``
against the mean pclk arrival, and the two reset synchronizer flops beside
the pin, with a removal time of 0.61 ns at ss_100C_1v60, missed:

.. code-block:: text

   fail removal/shift/ss_100C_1v60: -0.81878 ns (at least 0), presetn to u_reset_apb.stage1$_DFF_PN0_/RESET_B; 8 of 557 endpoints miss

The tree and routing stages now read ``constraints/shift.sdc`` as a second
mode, with scenes ``shift_slow`` and ``shift_fast``, and repair both modes
together. Hold repair added 14 buffers for it, and the functional slack
did not move.

Ports without a buffer
----------------------

Seven ports met logic directly (``adc_sig_q[7]``, ``adc_sig_q[8]``,
``apb_pready``, ``phase_ready``, ``presetn`` and two more). Hold buffers
covered most inputs by chance, and setup repair takes buffers out where it
gains. The tree stage now puts a buf_2 at the pin of every port other than
the clocks whose net holds more than buffers, 325 of them on the run 4
placement, and setup repair keeps its buffers (``-skip_buffer_removal``).

The first version moved each output port onto a new net and left the old
net with the port's name. The DEF was right, but the netlist writer joins a
net of a port's name to that port, and a whole sign-off of run 5h read the
final netlist with every output buffer looped on itself:

.. code-block:: text

   fail loop: 100 combinational loops not listed under [[allow]] what = "loop": (antbuf3822, port_buffer_55), ...
   fail outputs: 100 of 209 outputs differ from the synthesised netlist: apb_pready, phase_last, phase_valid, ...

The port now keeps its own net with only the buffer on it, and the logic
moves to the new net (run 5j). The structure, equivalence and RTL checks
then passed on the final netlist.

Slew
----

Without a slew limit in the functional SDC, the SRAM address pins reached
3.23 ns. Once the SDC set 1.5 ns, 27 pins of the scan enable trees still
stood up to 0.026 ns over it in sign-off's reading (run 5g). A 10% margin
in design repair did not help (run 5h, 1.623 ns), because both modes hold
``scan_en`` constant and the timer then gives its nets no slew at all. On
the tree stage's layout it read 0 ns at ``rebuffer15/A`` with the case
analysis in place and 1.97 ns without it. Design repair now runs with ``scan_en`` and ``test_mode`` free in the
functional mode and sets their case analysis again afterwards (run 5i).

.. list-table::
   :header-rows: 1

   * - Item
     - Run 5e
     - Run 5g
     - Run 5h
     - Run 5i
   * - removal, shift, ss_100C_1v60 (ns)
     - -0.819
     - +0.399
     - +0.400
     - +0.409
   * - ports without a buffer
     - 7
     - 0
     - 0
     - 0
   * - slew over the limit, ss_100C_1v60
     - 137 pins, 3.234 ns at ``u_phase_unwrap.g_bank[0]`` ``addr0[6]``
     - 27 pins, 1.526 ns at ``rebuffer15/A``
     - 27 pins, 1.623 ns at ``rebuffer15/A``
     - 0
   * - setup, func, ss_100C_1v60 (ns)
     - +0.716
     - +0.712
     - +0.721
     - +0.710
   * - hold, func, ff_n40C_1v95 (ns)
     - +0.059
     - +0.100
     - +0.100
     - +0.102
   * - clock pin slew, tt_025C_1v80 (ps)
     - 100.1
     - 102.4
     - 103.0
     - 103.0
   * - mean clk arrival, ss_100C_1v60 (ns)
     - 2.649
     - 3.007
     - 3.039
     - 3.002

In run 5e the configuration did not yet list the SRAM address and mask
pins, so sign-off held them to their 0.04 ns table edge.

Npc spacing
-----------

Run 5j was also checked with ``drc`` and ``lvs`` added. LVS passed, and the
kit's deck found two markers:

.. code-block:: text

   fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (236.06, 534.72) in polaris_das, (27.22, 638.04) in polaris_das

In the GDS, an and2_0 abutted an o21ai_1 at the first place and an o21ai_0
at the second, and the npc of the two cells stood 0.16 um apart. Note that
another make of new RTL had rewritten the DEF and database while this run
read them, so that only its drc and lvs items, which read the GDS streamed
from run 5j, are sure to belong to run 5j. The tree and routing stages now
pad and2_0 by a site on each side, as they do conb_1 (run 5k). No and2_0
then abuts another cell, and a spacing check of the merged npc
(95/20) in the run 5k GDS finds no pair under 0.27 um. The deck itself was
not run again on run 5k.

Run 5i was checked with a copy of the configuration whose two ``[[macro]]``
entries add ``lef = "build/polaris_das/views/NAME_open.lef"``. With that,
the antenna check also covers the SRAM inputs and passed, and the macros
check passed against the opened LEFs.

Not checked
-----------

The runs before 5i could not have their SRAM inputs checked for antennas,
because the configuration named no LEF for the macros. Run 5k, the current
layout, has had no sign-off run of its own: its routing, timing and clock
figures come from the flow and the clock check only. Power, IR drop and the
simulations of the final netlist were not run on any of these layouts.
