Release history
===============

Polaris-DAS is released as a set of layouts of one RTL, which is frozen at
commit 39c9643, and since release 2.0 the low-power revision, whose RTL is
that RTL with two patches that make applies. A release is a commit at which one ``make signoff`` from an
empty build folder rebuilds every layout, signs each off and passes every
own check, and ``signoff run --release`` then passes on each layout of that
build. The figures of the current release are given under *Targets and
results* in the README. Each section below gives what a release added, the
runs that built it and the weaknesses it left.

Release 2.1
-----------

Release 2.1 is commit 921bf8e, with the records in the commits after it.
It strengthens the design's bench (run record *Design bench of release
2.1*) and reads the low-power revision's congestion, and changes nothing
in ``rtl/``, the two patches, the netlists or the six layouts.

* Run 13a, one ``make signoff THREADS=8`` from an empty build folder in a
  fresh clone at 921bf8e, rebuilt the base, ECO, metal-only, 90 MHz,
  compact and low-power layouts to their committed fingerprints, gave
  SIGNOFF PASS with ``--record`` on each (base 28 checks passed, ECO 29,
  metal-only 29, grade 28, compact 28, low-power 28; the lock check is N/A
  in a clone), passed every own check of the six with its failing case,
  the new ``bench-case`` included, in about three hours on a machine
  shared with other runs. It was stopped in its last step, ``make
  handoff``, when every process on the machine was ended. Run 13d, ``make
  handoff THREADS=8`` in the same clone on the same build, then wrote and
  checked the hand-off of all six: its first attempt timed out at 600 s on
  one of the grade's hand-off SDCs while four sign-off runs loaded the
  machine (exit 2), and its second passed in 505 s. So the six layouts
  and their hand-off come from one build folder filled from empty, but
  not from one uninterrupted ``make signoff``. The rows of ``runs/signoff.csv`` came
  out unchanged: the figures that a row records (cells, areas, wire,
  power, slack, endpoints) do not depend on the bench.
* Run 13b, ``signoff run --release`` on run 13a's build: SIGNOFF PASS on
  all six (base 29 passed, ECO 30, metal-only 30, grade 29, compact 29,
  low-power 29; every layout passes). The first attempts on the compact and the
  low-power revision, beside four other sign-off runs, ran out of time in
  the routing check and the gate-level runs or were ended with the
  machine's other processes; the runs given here ran on a machine with at
  most three sign-off runs. Run 13c repeated the base's from the project's
  own checkout with the lock beside it, on the same build: SIGNOFF PASS,
  30 passed, the lock included. It was not repeated there for the other
  five: two low-power runs side by side ran the machine out of memory, and
  the session's time ran out.
* Mutants at a release, the design's bench alone (run 13b): base, ECO,
  grade and compact 29 of 30 (96.7%, as before) and 20 of 20 control;
  metal-only 29 of 30 and 20 of 20 (27 of 30 in release 2.0's draw by the
  design's bench); low-power 28 of 30 (93.3%) and 20 of 20, against 23 of
  30 and 19 of 20 in release 2.0; its ``level_busy`` mutant was proved
  equivalent in run 13b, and stayed undecided, so a survivor, in run 13a. Coverage by the design's bench: lines
  98.6% and branches 98.5% on the base's RTL, 98.6% and 98.6% on the
  metal-only, 98.4% and 98.1% on the low-power. Gate-level runs pass on
  every synthesized and final netlist (24 of 24 each).
* One more draw, ``--seed 2`` (runs S2): base 26 of 30 (86.7%) and 19 of
  20; low-power 25 of 30 (83.3%) and 17 of 20. No bar applies.
* Run B1 timed the twelve runs, one start each, on each final netlist of
  run 13a: 15.2 to 22.1 s on the base, ECO, metal-only, grade and
  compact, and 53.1 s on the low-power revision, over the 40 s of the design
  descriptions (run record *Design bench of release 2.1*, *Run time*).
* The low-power revision's congestion map of run L8 was drawn and read
  (runs C-L8 and C-B, run record *Low-power revision*, *Congestion of run
  L8*).
* The README is cut to about 200 lines, and the make targets and folders
  have a document of their own.
* CI (``.ci/run``) passed in 446 s at 921bf8e in a fresh clone with an
  empty home folder and an empty environment apart from ``PATH``. A first
  CI run at the same commit passed in 2,907 s, over the 20 minutes, while
  six sign-off runs and a hand-off loaded the machine.

Release 2.0 was not a release by this history's own definition: no single
``make signoff`` built all six layouts, and ``signoff run --release``
failed on the low-power revision. Release 2.1 meets it with runs 13a, 13d
and 13b, except that its ``make signoff`` was stopped in the hand-off and
the hand-off was run again on its own (run 13d).

Known weaknesses
~~~~~~~~~~~~~~~~

* The design's bench takes 53.1 s on the low-power revision's final
  netlist, over the 40 s of the design descriptions.
* No single uninterrupted ``make signoff`` has yet run from an empty build
  to the end of the hand-off: run 13a was stopped in it, and run 13d
  finished it on the same build.
* Two low-power mutants survive the design's bench at a release:
  ``lp_valid`` and ``clk_reset_active`` (seen by ``make lowpower-edges``).
  The ``level_busy`` mutant is proved equivalent only when the check's
  proof finishes in time (run 13b, not run 13a).
* Release 2.0's other weaknesses stand: the tree stop of 3.4 ns instead of
  3.2 ns, the clock network's 2.0 mW over the base, and the SRAM figures
  from their typical view.

Release 2.0
-----------

Release 2.0 is commit 82a0e86 with the make fix of b89c2fc, and the records
in the commits after them. It adds the low-power revision beside the five
layouts of release 1.5, whose fingerprints and rows of
``runs/signoff.csv`` are unchanged.

* Run 12a, one ``make signoff THREADS=8`` from an empty build folder in a
  fresh clone at 82a0e86, rebuilt the base, ECO, metal-only, 90 MHz and
  compact layouts to their committed fingerprints, gave SIGNOFF PASS on
  each with ``--record`` and rows equal to the committed ones, and passed
  every own check of the five with their failing cases. It stopped at the
  low-power revision's synthesis, because the synthesis key hashed the
  revision's RTL before make had copied it, and was stopped in the
  hand-off. ``signoff run --release`` then passed on the five on run 12a's
  build (base 29, ECO 30, metal-only 30, grade 29, compact 29; the lock
  check is N/A in a clone, and passes on the project's own builds).
* Run 12b, at b89c2fc in the same clone, built the low-power revision from
  an empty folder of its own to its committed fingerprint, gave SIGNOFF
  PASS with ``--record`` (28 passed, the lock check N/A in a clone) with a
  row equal to the committed one, passed ``make lowpower-checks`` and ran
  ``make handoff`` for all six layouts. No single run from an empty build
  folder has yet built all six.
* CI (``.ci/run``) passed in 572 s at 82a0e86, in a fresh clone with an
  empty home folder, and in 640 s at b89c2fc.

* The low-power revision is the next full-mask revision of the base, with
  its own RTL: ``rtl/`` with ``metal/alerts.patch`` and
  ``lowpower/lowpower.patch`` applied to a copy by ``make lowpower-rtl``,
  named by ``lowpower/design.json``. It carries the metal-only revision's
  ``ALERTS`` register. 95 clock gates, all on ``scan_en``, put the SRAM
  ports and the bin-rate, channel-rate, queue, configuration and APB banks
  behind gates, and the tied port 1 of D2, D3 and U0 to U4 is clocked only
  in reset. The specification's *Low-power revision* section gives the
  gates, the budget and the expected edges at every macro clock pin.
* ``make lowpower`` lays it out in the base's outline, floorplan, pin
  order, corridor, grid and budgets with the settings of
  ``lowpower/lowpower.mk``: twelve trial trees with the gates copied to the
  leaf clusters, the trial with the least clock-network capacitance under
  a 3.4 ns stop, and ``sdfrtp_1`` spare flops with the cluster count of the
  cover alone.
* Its workload power is 95.98 mW against the goal of at most 105 mW and
  129.43 mW in the base (run P1 of the run record *Low-power revision*):
  25.7 mW less in the SRAMs' clock pins and 9.5 mW less in the registers,
  2.0 mW more in the clock network.
* Its own checks are the base's and ``lowpower-edges`` (the rising edges
  at all 16 macro clock pins against the plan's table, on the RTL and the
  final netlist), ``lowpower-gate-test-enable`` (every gate copy on
  ``scan_en``), an own bench of the unwrap banks and the counter snapshot
  (``lowpower-bench``), the ``ALERTS`` bench with a write right after
  ``presetn``, and a failing case for each. ``make lowpower-checks`` runs
  them, ``make handoff`` writes ``build/handoff/lowpower``, and CI runs the
  locked testbench on its RTL, its floorplan check and the early sign-off
  on its placement (``make lowpower-early``).
* Release 1.5's open items are settled: the compact's overflow and wire
  are read in its run record, the README keeps only the current release,
  the hand-off SDC check reads the metal-only folder, and the ``ALERTS``
  cases at ``presetn``'s release run at eight ``pclk`` phases with a
  ``pclk``-side stage case.

Known weaknesses
~~~~~~~~~~~~~~~~

* The low-power revision's tree stage stops at 3.4 ns, not the planned
  3.2 ns. In runs L1 to L5 no trial tree of the gated netlist came under
  3.2 ns: the builder roots a tree of its own behind each gate and
  balances the whole tree to those branches, copies of the gates brought
  the best trial only from 3.372 to 3.328 ns, and marking gates as leaves
  or leaving the gated nets out made the tree slower or unbalanced. The
  kept tree reads 3.268 ns at the stage and 3.253 ns at sign-off, under
  the 3.5 ns limit, with 0.377 ns of skew.
* The revision's clock network draws 14.89 mW against the base's
  12.88 mW, in 852 gate copies and 1,766 tree cells, and its clock nets
  hold 80.96 pF at the tree stage against 67.2 pF.
* ``signoff run --release`` fails on the revision, on mutants alone (29
  other checks pass). The locked testbench, which alone counts at a
  release, catches 23 of 30 (76.7%) against the 85% bar. It does not reach
  the unwrap banks above channel 1,023 over several pulses, the snapshot
  gate or the ``ALERTS`` register, and a gate held open changes no output.
  The project's own benches bring the figure to 86.7% in the sign-off. The
  compressor's ``level_busy`` mutant survives both and has no test.
* The snapshot case of ``tb/lowpower_tb.sv`` catches the snapshot gate's
  mutant only with a short ``presetn`` while ``test_mode`` is 1.
* The SRAM figures of the power goal rest on their typical view.

Release 1.5
-----------

Release 1.5 is commit df4c594, with the records in the commits after it. It
adds the compact derivative beside the four layouts of release 1.4. The
base, ECO and metal-only revisions and the grade are release 1.4's. Their
fingerprints equal those committed in release 1.3, and their rows of
``runs/signoff.csv`` are unchanged.

* The compact derivative (``make compact``, settings in
  ``compact/compact.mk``) runs the base's flow scripts with its own
  outline, corridor width, pin order, spare flop and tree settings, found
  from the settings and not from copies of the scripts. The floorplan check
  takes the compact's own targets (60% utilization, 170 um corridor, 500 um
  east of U1, APB and scan east of U3) and checks that ``clk`` and
  ``rst_n`` stand beside the entry pins. Its die is 2,638.22 by 1,539.52 um,
  23.8% smaller than the base's 3,002.42 by 1,776.16 um, with the base's
  ports, budgets and centred exit pins.
* Its layout passes sign-off and every own check of the base.
  ``make compact-checks`` runs the floorplan check, the clock tree over
  every sink (2.949 ns, 0.238 ns at ss), scan shift, four-state reset, the
  views with their failing cases, SRAM input slew (0.127 ns), the spares
  (36 clusters of 13, 468 cells, worst 178.2 um) and the fingerprint, then
  the port slack against the base's budgets. ``make handoff`` writes
  ``build/handoff/compact`` with the base's set of views and checks its
  SDCs. CI runs its floorplan check, the failing case and the early
  sign-off on its placement (``make compact-early``).
* The rise of the base's ``clk`` insertion delay in release 1.3 is traced
  in the run record *Spare cells* (runs R12, R13 and R13x). The tree
  builder drew a deeper tree from the placement around the clusters, with
  no setting changed. The tree stage can now build trial trees and keep
  the shortest, and it stops above a set estimate. The compact uses both.
* The ``ALERTS`` bench measures the output queue's places at the ports and
  takes the drop edge from that, and the interface gives the queue's lower
  bound once. New cases drop a result at the first ``clk`` edge after
  ``presetn`` ends (not recorded) and at the second (recorded), on the new
  RTL and the final netlist.
* The metal-only configuration names its start as release 1.3's ECO
  revision rebuilt by make, and the run record *Metal-only revision* names
  the patch table in ``metal/1_patch.tcl``.

One ``make signoff`` from an empty build folder (run 11a, commit df4c594,
135 minutes on 8 threads) rebuilt the four layouts of release 1.4 with their
committed fingerprints and built the compact to its fingerprint. It gave
SIGNOFF PASS on all five sign-off configurations in both modes at all three
corners with ``--record``, passed every own check of each and built the
hand-off of all five. ``--record`` left the rows of the four layouts of
release 1.4 unchanged and wrote the compact's row equal to the one that run
C4 committed.

``signoff run --release`` then passed on each of the five on run 11a's
build (``SIGNOFF PASS polaris_das: 29 passed``, ``polaris_das_eco: 30
passed``, ``polaris_das_metal: 30 passed``, ``polaris_das_90mhz: 29
passed`` and ``polaris_das_compact: 29 passed``). Run 11a and these runs
were made in a fresh clone that has no lock folder beside it, so their
``lock`` check was not applicable. ``signoff lock`` passes in the project,
and ``--release`` on the project's own builds of the compact and the grade,
which have the same fingerprints, passed with the lock check (30 passed
each). CI (``.ci/run`` in a fresh clone with an empty HOME) passed in 518 s
at commit df4c594. Nothing is open in a pending list.

Known weaknesses
~~~~~~~~~~~~~~~~

None of these fails a check.

* The timing and power of the SRAMs rest on their typical Liberty view and
  are estimates. Their tables end at 0.04 ns of input slew, and every SRAM
  input is held to 0.2 ns, where the extrapolation is estimated to be out by
  at most 0.06 ns (*SRAM input slew* in the specification).
* One mutant of the sign-off's draw survives, ``lp_valid`` losing its reset,
  which is equivalent at the ports (*Mutation survivors* in the plan
  review).
* The base's spare cells are 2.1% of the placed logic cells, a little above
  the 2% aimed at, and 637 of the 650 cells that the budget allows.
* The spare flops' clock pins are tied low, so a fix that uses one also
  joins its clock pin to a leaf net of the tree. The metal-only revision
  joins seven, and its frozen clock-tree check lists them with the reason.
* The spare flops of the base, ECO and grade layouts are no scan flops, so
  the metal-only revision's seven new registers are not tested by scan.
  The compact's spare flops are ``sdfrtp_1`` with tied scan inputs, and a
  fix must join one to a chain by metal (*Compact derivative* in the
  specification).
* The ``ALERTS`` crossing needs seven flops, two more than the spare plan's
  five. The bench's ``presetn`` window cases run at one phase of
  ``presetn`` against ``pclk``, and the claim that the ``pclk`` side adds no
  cycle to the window rests on the RTL, with no ``pclk``-side mutant run.
  At ``signoff run --release`` only the design's own bench counts for
  coverage and mutants, and it does not touch ``ALERTS``. The release run
  of the metal-only revision counts 90.0% of mutants caught, against 96.7%
  with the ``ALERTS`` bench.
* The base's ``clk`` insertion delay at ss is 3.422 ns, against the 3.5 ns
  limit, and its setup slack +0.701 ns. The rise from release 1.2 is traced
  to the tree builder's answer to the placement around the spare clusters
  (run record *Spare cells*). The released layouts keep that tree, because
  their base layers are fingerprinted. The compact builds trial trees and
  keeps the shortest (2.949 ns).
* The compact's wire is 6.5% longer than the base's and its workload power
  0.8 mW higher, against the plan's expectation of less, mostly for its
  larger trial clock tree. Its global routing ends with 3,083 tracks of
  overflow on 1,737 gcell edges, none short, against 28 in the base, and
  its congestion map was not read (run record *Compact derivative*).
* The hand-off SDC check reads the base, ECO, grade and compact folders, not
  the metal-only revision's, whose SDCs are the ECO revision's.

Release 1.4
-----------

Release 1.4 is commit 0426da4, with the records in the commits after it. It
adds the metal-only revision. The base revision, the ECO revision and the
grade are release 1.3's. Their fingerprints, which cover every cell's name,
master, place and orientation and each GDS layer up to li1, equal those
committed in release 1.3, and their rows of ``runs/signoff.csv`` are
unchanged.

* The interface and the specification give ``ALERTS`` at 0x030. Bit 0
  (``DROPPED``) is set by the drop that ``DROPS`` counts, cleared by a write
  of 1 or by ``presetn``, kept by a drop that meets a clear, and untouched
  by ``rst_n``. A drop at a ``clk`` edge is seen by every read that starts
  three ``pclk`` cycles (60 ns) after it and by none that starts within one
  ``clk`` cycle, which the specification derives from the crossing (*Drop
  alert* in the specification). 0x030 is always accepted, and 0x02C is
  still refused.
* ``rtl/`` stays as released. make applies ``metal/alerts.patch`` to a copy,
  which ``metal/design.json`` names, so that the metal-only sign-off, its
  equivalence and the benches see the new RTL.
* ``make metal`` starts from the ECO revision only if its fingerprint equals
  release 1.3's, maps the new logic onto 26 spares of seven clusters,
  routes the 51 changed nets on met1 to met4 with every other net held, and
  splices their wiring into the ECO revision's layout. The run record
  *Metal-only revision* lists the spares used, by name, master and cluster,
  and those left.
* ``tb/alerts_tb.sv`` tests ``ALERTS`` from the interface on the new RTL
  (``make alerts-sim``, also in CI) and on the final netlist (``make
  alerts-sim-metal``), and is an extra bench of the metal-only sign-off.
* The hand-off's ``build/handoff/metal`` holds the same views as the ECO
  revision's, the spare list with each spare's status, and
  ``mask_layers.csv``, which names the changed mask layers (mcon, met1,
  via, met2, via2, met3, via3 and met4). li1 and every layer below it, via4
  and met5 are the ECO revision's, and the comparison fails on a layout
  with one cell moved (``make mask-diff-case``).

``signoff run --release`` then passed on each of the four on run 10a's
build (``SIGNOFF PASS polaris_das: 29 passed``, ``SIGNOFF PASS
polaris_das_eco: 30 passed``, ``SIGNOFF PASS polaris_das_metal: 30
passed`` and ``SIGNOFF PASS polaris_das_90mhz: 29 passed``). Run 10a and
these runs were made in a fresh clone that has no lock folder beside it, so
their ``lock`` check was not applicable. ``signoff lock`` passes in the
project. CI (``.ci/run`` in a fresh clone with an empty HOME) passed in
347 s at commit 65e9155. Nothing is open in a pending list.

Release 1.3
-----------

Release 1.3 is commit f72a8fd. It supersedes the layouts of release 1.2,
which ``make signoff`` at commit aaa2d07 rebuilds (its figures are under
*Release 1.2* below and in ``runs/signoff.csv`` at that commit).

* Every layout carries 49 clusters of 13 spare cells (637 cells): two
  ``dfrtp_1``, ``inv_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``,
  ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``buf_2``, ``buf_4``
  and a ``conb_1`` tie. They are inserted after global placement and fixed
  before the rest is legalized, with every input on its cluster's tie, the
  flops' clock pins included (*Spare cells* in the specification). The ECO
  revision keeps the base's spares, and the grade places its own.
* ``make check-spares`` passes on all three final layouts. The worst
  distance from a logic cell outside the through-bus corridor to all of a
  complete cluster is 192.3 um on the base, 192.3 um on the ECO revision and
  192.2 um on the grade, against 200 um. It fails on a layout with one
  cluster removed and on one floating spare input.
* Each hand-off folder lists the spares in ``spare_cells.csv``.
* Synthesis and every layout stage run at 8 threads whatever ``THREADS``
  says, and ``runs/fingerprints`` holds a fingerprint of each final
  layout's base layers (every cell's name, master, place and orientation,
  fill included, and each GDS layer up to li1), which ``make signoff``
  checks. Run 9d's layouts equalled the fingerprints written from a
  development build, and the check fails on a layout with one cell moved.
* The grade's SDC is written by make from the base's, and CI holds it to
  the base's but for the ``clk`` period and the ``pclk`` to ``clk`` bound.
  ``make grade90-port-slack`` reports the grade's port slacks. A setting
  given on make's command line rebuilds the stages that read it. The
  hand-off SDC check holds every port delay to its budget within 5 ps
  either way.
* The grade's slack loss of release 1.2 (+1.033 ns in run G1, +0.577 ns in
  run G3) was the last gasp of setup repair, which took five adder carries
  of the compressor down a size with no violation to mend. The grade's tree
  and route stages now leave it out (run record *90 MHz speed grade*), and
  the grade signs off at +1.011 ns at ss_100C_1v60 and +0.092 ns of hold at
  ff_n40C_1v95.

``signoff run --release`` then passed on each, on run 9d's build
(``SIGNOFF PASS polaris_das: 30 passed``, ``SIGNOFF PASS polaris_das_eco:
31 passed`` and ``SIGNOFF PASS polaris_das_90mhz: 30 passed``). CI
(``.ci/run`` in a fresh clone with an empty HOME) passed in 484 s on the
same commit. Nothing is open in a pending list.

Release 1.2
-----------

Release 1.2 is commit aaa2d07. It adds the 90 MHz grade beside the two
revisions of release 1.1, which stay exactly as released.

* The grade is synthesized for 11.111 ns with the speed profile of the
  synthesis script, and laid out by the same flow with smaller clock
  clusters (40 um) and a second buffering of the SRAM inputs after the
  tree stage's repair. The RTL, its latency, the ports, the outline and the
  floorplan are the release's (*90 MHz grade* in the specification). It
  keeps the base revision's budgets and centred exit pins, because the ECO
  revision was not redone at 90 MHz.
* The released layout misses 11.111 ns by 1.331 ns at 639 endpoints (run
  G0). The grade meets it with +0.577 ns at ss_100C_1v60 and +0.074 ns of
  hold at ff_n40C_1v95 (run record *90 MHz speed grade*).
* ``make grade90`` builds it in ``build/polaris_das_90mhz``, ``make
  grade90-checks`` runs the base's own checks on it, ``make signoff`` signs
  it off after both revisions, and ``make handoff`` writes its views to
  ``build/handoff/grade90``.

One ``make signoff`` from an empty build folder at that commit (run 8a,
70 minutes on 8 threads) rebuilt both revisions DEF for DEF as in release
1.1 and built the grade. It gave SIGNOFF PASS on all three configurations,
passed every own check of each and built the hand-off of all three. The
grade's rows in ``runs/signoff.csv`` were written by ``--record`` on the
same layout and left unchanged by run 8a. ``signoff run --release`` then
passed on each (``SIGNOFF PASS polaris_das: 30 passed``, ``SIGNOFF PASS
polaris_das_eco: 31 passed`` and ``SIGNOFF PASS polaris_das_90mhz: 30
passed``). CI (``.ci/run`` in a fresh clone with an empty HOME) passed in
371 s on the same commit. Nothing is open in a pending list.

Release 1.1
-----------

Release 1.1 is commit 6342648. It mends what a chip team would send back
from the hand-off of release 1.0, and the layouts of both revisions are
those of release 1.0, unchanged.

* Each revision hands off a stand-alone SDC for each mode and corner, with
  every port delay a plain number counted from the mean clock arrival and
  no procedure of the sign-off's. ``make check-handoff-sdc`` reads each in a
  plain timer and holds every port group to its budget (*Hand-off SDC* in
  the integration notes).
* The Liberty views carry the OCV derates in their delay arcs (late in the
  slow view, early in the fast view), and they and the hand-off SPEF are
  written on the sign-off's own extraction. ``make check-views`` holds
  every clock-to-output arc within 2% of the block's derated path. The
  views of release 1.0 were about 0.5 ns short at ss on
  ``phase_valid`` (4.151 against 4.650 ns).
* The ECO's hand-off lists every touched cell by name and class, with
  totals equal to the sign-off's (135 added, 129 moved). The gap to the
  rounds' former count of 141 was the router's 12 antenna diodes, which
  the sign-off does not count, and its 6 antenna load buffers, which it
  does (run record *ECO revision*).
* The run records give the released layouts' worst paths and agree with
  the README, the specification and the integration notes.

One ``make signoff`` from an empty build folder at that commit (run 7a,
44 minutes on 8 threads) rebuilt both revisions, gave SIGNOFF PASS on both
configurations, passed every own check, the new ones included, and built
the hand-off of both. Its figures equal run 6c's, and ``--record`` left
``runs/signoff.csv`` unchanged. ``signoff run --release`` then passed on
each revision (``SIGNOFF PASS polaris_das: 30 passed`` and ``SIGNOFF PASS
polaris_das_eco: 31 passed``). Nothing is open in a pending list. The SRAM
figures remain estimates.

Release 1.0 was commit 5604be9 (run 6d), with the same layouts.
