Partial sign-off of the routed layout
=====================================

The first routed layout from ``make`` (run 5e) was checked with::

   signoff run signoff/polaris_das.toml --only slack,clocks,electrical,antenna,routing

Routing, antennas and clocks passed, and three faults came to light that the
flow's own reports did not show. Runs 5g to 5i were checked the same way
after each fix. Run 5i passed all five groups and the macros check.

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

Run 5i was checked with a copy of the configuration whose two ``[[macro]]``
entries add ``lef = "build/polaris_das/views/NAME_open.lef"``. With that,
the antenna check also covers the SRAM inputs and passed, and the macros
check passed against the opened LEFs.

Not checked
-----------

The runs before 5i could not have their SRAM inputs checked for antennas,
because the configuration names no LEF for the macros. Power, IR drop, DRC,
LVS and the logic checks were not run on these layouts.
