Make targets and folders
========================

Every layout of Polaris-DAS is built, checked and signed off by make from a
clean checkout. Build output goes to ``build/``, with the sign-off reports
in ``build/signoff/`` and the hand-off folders in ``build/handoff/``. You
run every target from the top folder of the repository, and *Tools* in
``tools/`` names the tools behind each one.

Continuous integration
----------------------

On every change CI runs ``.ci/run``, which installs any missing system
packages and calls ``make --no-print-directory ci``. That target runs each
step below in turn, names the failed steps at the end and fails if any
step failed.

* the sign-off command's lock, design, bench, coverage and mutant checks
* the failing case of the design's bench (``make bench-case``): a copy of
  the RTL whose busy comes from the compressor alone must fail the commit
  case of the reconfig run
* the flow through placement, which stops on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro or an unconnected
  supply
* the equivalence proof of the placed netlist against the RTL, and the
  early sign-off of the placed design in both modes
* the floorplan and scan check, the four-state reset check and the scan
  shift on the placed netlist
* the checks that hold the ECO's SDC to the revised budgets and the grade's
  SDC to the base's, each with its failing case
* the ``ALERTS`` bench on the metal-only revision's RTL with its failing
  case
* the compact derivative's floorplan check, failing case and early sign-off
  on its placement
* for the low-power revision, the locked testbench on its RTL, its
  floorplan check, failing case and early sign-off on its placement

Sign-off and hand-off
---------------------

``make signoff`` rebuilds the base and ECO revisions, the metal-only
revision, the 90 MHz grade, the compact derivative and the low-power
revision from a clean checkout to GDS. It runs the whole sign-off of each
with ``--record`` and every own check of each, the spare check and the
base-layer fingerprints included, and lists the failures at the end. It
fails unless each final layout's base layers equal the fingerprint
committed in ``runs/fingerprints``. The reports go under
``build/signoff/``. It ends with ``make handoff``, which collects the views
and spare lists of all six, and the metal-only revision's changed mask
layers, in ``build/handoff/``.

Synthesis and every layout stage run with the 8 threads that the flow
settings pin, so the layouts come out the same whatever ``THREADS`` says.
The simulator, the sign-off command and the checks run with ``THREADS``
threads (4 unless given on make's command line).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make sim``
     - every testbench run in the simulator
   * - ``make bench-case``
     - the bench's failing case: each patch of ``BENCH_CASES`` applied to a
       copy of ``rtl/`` must fail its named bench case, and that case alone
   * - ``make synth``, ``make taps``
     - netlist and cell counts
   * - ``make place``, ``cts``, ``route``, ``finish``, ``gds``
     - the base's layout stages, each saved as ``build/polaris_das/N_stage.odb`` and ``.def``
   * - ``make views``, ``pins``
     - LEF abstract, Liberty at ss_100C_1v60 and ff_n40C_1v95 with the OCV
       derates in their delay arcs, SPEF, and the pin table
   * - ``make eco``
     - the ECO revision's rounds, GDS, views and pin table in
       ``build/polaris_das/eco/``
   * - ``make equiv``
     - netlists proved equal to the RTL
   * - ``make check-floorplan``, ``check-clock-tree``, ``scan-shift``,
       ``reset-x``, ``check-views``, ``sram-slew``
     - the base's own checks (each has a ``-case`` target that must fail)
   * - ``make check-eco-sdc``, ``check-eco-frozen``, ``check-eco-views``,
       ``scan-shift-eco``, ``reset-x-eco``, ``eco-port-slack``
     - the ECO's own checks and port slack report
   * - ``make check-spares``, ``check-spares-eco``
     - the spare cells of the base's and the ECO's final layouts, by master
       and cluster, with ties, loads, placement, clocks and the worst
       distance to a complete cluster (``check-spares-case`` must fail)
   * - ``make check-fingerprint``, ``check-fingerprint-eco``,
       ``record-fingerprints``
     - each final layout's base layers against ``runs/fingerprints``
       (``check-fingerprint-case`` must fail), and the fingerprints of the
       built layouts written there
   * - ``make metal``, ``metal-layout``
     - the metal-only revision's RTL copy (``metal-rtl``), its synthesis
       (``metal-synth``), its four layout steps after the start check, GDS,
       views, pin table and hand-off SDCs in ``build/polaris_das/metal/``
   * - ``make alerts-sim``, ``alerts-sim-metal``
     - the ``ALERTS`` bench on the new RTL and on the final netlist
   * - ``make check-metal-clock-tree``, ``scan-shift-metal``,
       ``reset-x-metal``, ``sram-slew-metal``, ``metal-port-slack``,
       ``check-metal-views``, ``mask-diff-case``
     - the metal-only revision's own checks, run by ``make signoff`` after
       its sign-off, and the mask comparison's failing case
   * - ``make metal-image``
     - ``runs/metal_route.png`` and ``runs/metal_change.svg``
   * - ``make grade90``, ``grade90-checks``
     - the 90 MHz grade's stages in ``build/polaris_das_90mhz`` (up to
       ``GRADE90_TARGET``, ``cts`` unless given), the base's own checks on
       its final layout, and the grade's own (``check-grade90-sdc`` and its
       case, ``grade90-port-slack``)
   * - ``make compact``, ``compact-checks``, ``compact-early``
     - the compact derivative's stages in ``build/polaris_das_compact`` (up
       to ``COMPACT_TARGET``, ``place`` unless given), the base's own checks
       on its final layout with its port slack, and its floorplan check,
       failing case and early sign-off
   * - ``make lowpower``, ``lowpower-checks``, ``lowpower-early``
     - the low-power revision's RTL copy (``lowpower-rtl``), synthesis and
       stages in ``build/polaris_das_lowpower`` (up to ``LOWPOWER_TARGET``,
       ``place`` unless given), the base's own checks on its final layout
       and its own: port slack, ``lowpower-edges`` (macro clock edges),
       ``lowpower-gate-test-enable``, ``lowpower-bench``, the ``ALERTS``
       bench, each with its failing case; and its CI steps
   * - ``make handoff``
     - the hand-off folders of the four revisions, the 90 MHz grade and the compact, with the
       stand-alone SDC of each mode and corner, the spare cell list and the
       ECO's touched-cell list, then
       ``check-handoff-sdc`` and ``touched-cells-case``, and
       ``check-handoff-sdc-case``

Folders
-------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - the RTL, one module per file
   * - ``model/``
     - the bit-accurate reference model
   * - ``tb/``
     - the testbench, the own check benches and the simulation models of
       the SRAMs and the clock gate cell
   * - ``doc/``
     - the specification, the interface, the plan review, the integration
       notes, the release history and this document
   * - ``constraints/``
     - SDC for the ``func`` and ``shift`` modes, and the views' reading of
       ``func``
   * - ``eco/``
     - the ECO revision's SDC, pin order and rounds
   * - ``metal/``
     - the metal-only revision's RTL patch, design description, layout
       steps and make rules
   * - ``grade90/``
     - the 90 MHz grade's settings, SDC script, design description and
       check rules
   * - ``compact/``
     - the compact derivative's settings and pin order
   * - ``lowpower/``
     - the low-power revision's RTL patch, design description, settings
       and make rules
   * - ``flow/``
     - the layout stages
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``
     - sign-off configuration, the locked limits and the open items
   * - ``tools/``
     - everything that names a particular tool
   * - ``tests/cases/``
     - inputs that the own checks must fail on
   * - ``runs/``
     - run records, pictures, sign-off excerpts and the base-layer
       fingerprints of the released layouts

The run records in ``runs/`` are listed under *Records* in the layout runs.
Among them, ``closure.rst`` and ``eco.rst`` hold the sign-off of the base
and ECO revisions, ``grade90.rst`` the 90 MHz grade, ``spares.rst`` the
spare cells with maps of their clusters (``spares_base.svg``,
``spares_eco.svg``, ``spares_grade90.svg``, ``spares_compact.svg``),
``metal.rst`` the metal-only revision with its changed wiring
(``metal_change.svg``), ``compact.rst`` the compact derivative with its
congestion map (``compact_congestion.png``) and ``lowpower.rst`` the
low-power revision with its spare clusters (``spares_lowpower.svg``).
``eco_route.png``, ``compact_route.png`` and ``lowpower_route.png`` show
those layouts.
