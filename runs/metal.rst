Metal-only revision
===================

The metal-only revision adds the ``ALERTS`` register (*Drop alert* in
``doc/interface.rst`` and ``doc/plan.rst``) to release 1.3's ECO revision
with new wiring alone. ``make metal`` builds it in four steps (scripts in
``metal/``) and ``signoff/polaris_das_metal.toml`` signs it off with the ECO
revision's limits and SDC. ``metal_change.svg`` in this folder maps the
rerouted nets and the used spares, and ``metal_route.png`` is the whole
layout (``make metal-image``).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - start
     - fingerprints the ECO revision that ``make`` rebuilt and stops unless
       it equals ``runs/fingerprints/eco.txt``, release 1.3's ECO revision
   * - 1, patch (``1_patch.tcl``)
     - connects 26 spares to the new logic, renames the seven spare flops
       to the registers of the synthesized new RTL, moves the D pins of
       ``apb_prdata[0]`` and ``apb_pslverr`` to the new logic, lists every
       net whose pins changed and cuts its wires
   * - 2, route (``2_route.tcl``)
     - reads the patched DEF in a session of its own, turns the wiring of
       every other net into special wiring so that the router can neither
       move nor reroute it, and routes the changed nets on met1 to met4,
       curing antennas with metal alone
   * - 3, splice (``splice.py``, ``3_load.tcl``)
     - puts the changed nets' new wiring into the patched DEF, whose other
       wiring is the ECO revision's, and loads it
   * - 4, final (``4_final.tcl``)
     - checks wiring, routing rules, antennas and slew and load, and times
       the extracted layout

Mapping
-------

The new RTL was synthesized (``make metal-synth``) and its seven new
registers and their fan-in cones are mapped onto spares near where they are
needed by the explicit patch table in ``metal/1_patch.tcl``. The address match reuses the base's own decode, whose nets
``_00757_`` (word bits 5:0 equal to 12) and ``net2178`` (bits 9:6 equal to 0)
together give 0x030, and ``net2064``, the inverted access phase. The sign-off's
``equiv`` and ``rtl`` checks prove the result against the synthesized and the
written RTL.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (cluster)
   * - ``presetn`` synchronizer in ``clk``, with its ``test_mode`` bypass
     - ``dff_1``, ``dff_2``, ``mux2_1`` (c04); ``buf4_1`` (c15) carries
       ``presetn`` from its port buffer
   * - drop event to the toggle
     - ``buf4_1`` (c13, beside the phase stream), ``buf4_1`` (c33)
   * - toggle
     - ``dff_1``, ``xor2_1`` (c32)
   * - synchronizer
     - ``dff_1``, ``dff_2`` (c27)
   * - edge flop, ``DROPPED``, edge, set and clear
     - ``dff_1``, ``dff_2``, ``xnor2_1``, ``o21ai_1``, ``buf4_1``,
       ``buf2_1`` (c03); ``nand2_1`` (c27)
   * - address match, write and read terms
     - ``a21oi_1``, ``nor2_1``, ``mux2_1``, ``nand2_1``, ``xor2_1`` (c03)
   * - read data bit 0, refusal
     - ``nor2_1``, ``mux2_1``, ``inv_1``, ``a21oi_1`` (c27)

The flops' clock pins join the leaf nets ``clknet_leaf_107_clk`` (c04),
``clknet_leaf_271_clk`` (c32), ``clknet_leaf_25_pclk`` (c27) and
``clknet_leaf_41_pclk`` (c03). 26 of the 588 spare gates and flops are used
(seven ``dfrtp_1``, four ``buf_4``, three ``mux2_1``, two each of ``a21oi_1``,
``nand2_1``, ``nor2_1`` and ``xor2_1``, one each of ``buf_2``, ``o21ai_1``,
``xnor2_1`` and ``inv_2``) in seven clusters, and the ties of c03, c04 and
c27 also drive their HI output. 562 are left (91 flops among them). The
hand-off's ``spare_cells.csv`` lists every spare with its status, its
instance name now and the net it drives.

Results
-------

Run M2 is the sign-off of the layout built at commit 0426da4 (the same
layout as run 10a's, below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO revision (run 9d)
     - Metal-only revision (run M2)
   * - setup at ss_100C_1v60, hold at ff_n40C_1v95
     - +0.701 ns, +0.084 ns
     - +0.700 ns, +0.086 ns
   * - clk insertion and skew at ss, sinks
     - 3.421 ns, 0.271 ns, 7,478
     - 3.422 ns, 0.271 ns, 7,481
   * - pclk insertion and skew at ss, sinks
     - not checked
     - 2.504 ns, 0.061 ns, 842
   * - cells added, removed, resized, moved (sign-off frozen)
     - (start)
     - 7, 7, 0, 0: the seven renamed spare flops
   * - nets rerouted
     - (start)
     - 51: 26 new nets, the HI outputs of 3 ties, the LO ties of the 7
       clusters used, 4 clock leaf nets and 11 tapped signals
   * - new wire
     - (start)
     - 8,477 um: met1 1,299, met2 1,598, met3 3,584, met4 1,995
   * - routing violations, antenna faults, slew and load violations
     - 0
     - 0
   * - mask layers changed (``make handoff``, ``mask_layers.csv``)
     - (start)
     - mcon, met1, via, met2, via2, met3, via3, met4; li1 and every layer
       below it, via4 and met5 unchanged

The new paths have room: drop event to toggle +9.88 ns, the read path to
``apb_prdata[0]`` +7.00 ns, ``DROPPED``'s set and clear +10.57 ns at ss; the
least hold slack among them is +0.43 ns at ff (the toggle's own loop). The
new clock sinks arrive at 3.317 to 3.320 ns (``clk``) and 2.478 to 2.504 ns
(``pclk``) at ss, inside each tree's spread.

Cause and fix
-------------

The first route left one spacing violation at the pin of an ``a32o`` that
the tap ``_00899_`` (the inverted access phase) reaches: the rerouted tap
had to enter a pin that the held wiring of ``net2466`` walls in. The patch
now takes ``net2064``, a copy of the same signal beside cluster c03, and the
route is clean.

Run M1 (sign-off of the first layout) failed ``electrical``: the
``xnor2_1`` that drove the edge to the next cluster reached 1.74 ns of slew
against 1.49 ns, and the base's hold buffer ``hold3488`` on ``presetn``,
loaded with the 600 um branch to c04, reached 89 fF against 81.5 fF and
1.63 ns. The presetn synchronizer now takes ``presetn`` from its port
buffer through the spare ``buf_4`` of c15, and the two nets that cross from
c03 to c27 leave through c03's ``buf_4`` and ``buf_2``. The final step now
fails on any slew or load violation, and caught a 50 fF load on the
``o21ai_1`` that drove the hold term before the ``buf_2`` went in. Run M2
passed every check.

Release run
-----------

Run 10a is ``make signoff`` from an empty build folder in a fresh clone at
commit 0426da4 (92 minutes on 8 threads). It rebuilt the ECO revision to
release 1.3's fingerprint, built this revision to the same layout as run M2,
and ended with ``signoff: the three revisions, the 90 MHz grade, their
hand-off and every own check passed``. ``signoff run --release`` on its
build then ended with:

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF PASS polaris_das_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` was not applicable because the clone has no lock folder beside it.

Not covered
-----------

* The seven new flops are not scan flops and are in no chain, so scan does
  not test the new logic.
* A drop in the two ``clk`` cycles after ``presetn`` ends is not recorded,
  as the specification states, and the bench does not test that window.
* The ``ALERTS`` bench finds the drop edge with a queue of exactly eight
  places and the output register, which the interface gives only as at
  least eight. A deeper queue would fail the bench, not pass it.
* At ``signoff run --release`` only the design's own bench counts for
  coverage and mutants, and it does not access ``ALERTS``. The extra bench
  kills the new logic's mutants in the ordinary run (run M2: one survivor,
  ``lp_valid``'s reset, as in release 1.3).
