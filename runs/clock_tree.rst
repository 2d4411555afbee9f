Clock tree of clk
=================

The clk tree must stay within 3.5 ns of insertion delay and 0.6 ns of skew
over all 7,478 sinks, the 16 SRAM clock pins included. The clk pin sits on
the south edge beside the through-bus entry, and the farthest sinks (D2, D3
and the read capture flops in front of them) lie about 3.2 mm of wire away.

You can measure a tree with ``make check-clock-tree``, which reads
``build/polaris_das/3_cts.def`` in the open timer and times the late arrival
of the rising clk edge at every sink, at the slow and the fast corner. The
late derate of the SDC is applied to every sink alike. Give ``TREE_DEF``,
``SPEF_SLOW`` and ``SPEF_FAST`` to time the routed layout instead.
``make check-clock-tree-case`` strips the tree from the same layout with
``tests/cases/unbuffered_clk.tcl`` and passes only if the check then fails.

Placement regions
-----------------

The first tree (run 5a) was built from clock buffers with the placement
regions still in the database. It reached 3.63 ns:

.. code-block:: text

   check: slow corner, earliest 3.308 ns at u_phase_unwrap.g_bank[0].u_sram.rd_data[12]$_DFFE_PP_/CLK
   check: slow corner, latest 3.630 ns at u_phase_unwrap.g_bank[2].u_sram.u_macro/clk1
   check: FAIL slow insertion delay: 3.630 ns, limit 3.5 ns

Clock cells join no group, so the legalizer kept them out of the compressor
region, which covers the whole core west of the corridor. Every leaf of the
west half stood just east of the corridor at x = 1,600 um, and the SRAM clock
pins were driven from there over up to 1.6 mm of wire, with slews of 0.5 to
1.04 ns at the pins:

.. code-block:: text

   u_diff_phase.u_bin_delay.u_sram.u_macro R180 clk1 at 40.28 10.88 ... driver clkbuf_leaf_3_clk at 1657.84 459.68

The regions only guide global placement, so the tree stage now drops both
before it builds the tree. Hanging the SRAM pins on the register tree by
hand was tried first and failed for the same reason, since no ungated leaf
stood within 1.1 mm of D1, D2 or D3.

Cells and slew aim
------------------

With the regions gone, clock buffers still gave 3.49 ns, because each
clkbuf stage takes 0.3 to 0.45 ns at ss_100C_1v60. Inverters take 0.1 to
0.3 ns a stage, and the inverter tree (run 5b) came to 2.64 ns. The builder
bounds skew at 0.3 ns (``-max_skew``) so that it does not trade skew for
slack.

The placement of run 4 sets the read capture flops at the SRAM pins, and
the builder then padded every branch with single inverters to match the far
west sinks (run 5f):

.. code-block:: text

   [INFO CTS-0102]  Path depth 14 - 18
   check: FAIL slow insertion delay: 3.507 ns, limit 3.5 ns

A slew aim of 0.18 ns at the slow corner, against the builder's own
0.163 ns taken from the libraries, gives depth 8 to 12 and 3.12 ns (run 5g).
Sign-off read the clock pins of the routed run 5i at 103 ps at the typical
corner, against its limit of 150 ps, the mean clk arrival at 3.00 ns and its
own skew figure at 0.19 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree cells
     - Regions
     - Slew aim (ns)
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
   * - 5a
     - clkbuf_4/8/16
     - kept
     - 0.163
     - 3.630
     - 0.322
     - 1.573
   * - 5b
     - clkinv_4/8/16
     - dropped
     - 0.163
     - 2.644
     - 0.202
     - 1.106
   * - 5f
     - clkinv_4/8/16
     - dropped
     - 0.163
     - 3.507
     - 0.133
     - 1.463
   * - 5g
     - clkinv_4/8/16
     - dropped
     - 0.18
     - 3.124
     - 0.154
     - 1.316
   * - 5i, routed
     - clkinv_4/8/16
     - dropped
     - 0.18
     - 3.054
     - 0.221
     - 1.265
   * - 5k, routed
     - clkinv_4/8/16
     - dropped
     - 0.18
     - 3.139
     - 0.321
     - 1.275

Runs 5a, 5b, 5f and 5g are timed on placement estimates, and the routed
rows on the router's extraction. Run 5i has the same tree as run 5g, and
run 5k was built on new RTL and a new placement (3.185 ns and 0.170 ns on
its placement estimates). Note
that the builder's depth moved from 10 to 18 levels between two placements
with the same settings, so a new placement can bring the tree back near the
limit. Check every new placement with ``make check-clock-tree``.

Not checked
-----------

The SRAM clock pins are timed at their typical Liberty view at both
corners, with the SDC's 10% macro derate. The routed row uses the router's
extraction rules, not sign-off's.
