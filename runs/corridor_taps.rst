Taps under the corridor
=======================

With the corridor blocked (run 2b), the 2,556 taps that tapcell had put in
its rows stood under the blockage and failed the placement check:

.. code-block:: text

   [ERROR DPL-0033] detailed placement checks failed during check placement.

Removing those taps let placement pass, but the early sign-off then counted
the empty rows as untapped:

.. code-block:: text

   fail tapped_rows: 6.1233 % (at most 2), of the rows lie over 15 um from a tap, as a row at (1387.52, 650.08)

Run 2c cuts the rows under the blocked part of the corridor instead, with
the blockage edges moved onto row boundaries, and the early sign-off passed
its placement check. The corridor later became a region with rows of its
own, and run 3d met the same fault in another form: stage 1 had been set in
place before tapcell ran, and tapcell skips the sites under fixed cells.

.. code-block:: text

   fail taps: 126 cells lie over 15 um from a tap: rebuffer1655 at (1450.61, 32.64), ...

The stages are now set after the taps, and the early sign-off passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Corridor rows
     - Early placement check
   * - 2b
     - taps removed
     - tapped_rows 6.12%, failed
   * - 2c
     - rows cut
     - passed
   * - 3d, first try
     - region, stages set before the taps
     - 126 cells beyond reach, failed
   * - 3d
     - region, stages set after the taps
     - passed
