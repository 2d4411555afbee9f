Plan review
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later
against the plan alone. Each finding below was worked as a concrete case.
The table gives the failing case, its severity, the fix (or the reason for
none) and the testbench run or flow run that covers it. Runs named
``+test=...`` are runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A registered ``phase_ready`` pops a result that the framer refused
       for one cycle, or repeats one.
     - high
     - ``phase_ready`` drives the queue's read pointer and the output
       load enable through a few gates (about 1.5 ns of 6.93 ns), the only
       port without a pin register.
     - ``+test=backpressure`` (ready toggling every cycle and at random)
   * - R2
     - Adding the wrapped difference integrates a constant phase instead of
       holding it.
     - medium
     - ``P = P + sext16(ψ - P[15:0])``, first write ``P = sext16(ψ)``, in
       the RTL and the model alike.
     - ``+test=unwrap`` (constant phase, steps through ±π)
   * - R3
     - After a commit from GAUGE 255 to 4, channels 1 to 63 lie below a
       stale mark and read words never written.
     - medium
     - Every load clears the high-water mark, in order with the pipeline.
     - ``+test=reconfig``
   * - R4
     - ``phase_last`` lost by a full queue, by a cut pulse whose last result
       has gone, or by a pulse with no channel.
     - high
     - The newest result of the open pulse is held until a later result is
       queued or the pulse ends; a commit with
       ``CHANNELS <= ceil(GAUGE/4)`` is refused.
     - ``+test=backpressure``, ``+test=cut``, ``+test=limits``
   * - R5
     - A shadow loaded per write waits a pulse per write, mixes sets and
       hangs without pulses.
     - high
     - Writes go to ``pclk`` registers, one ``COMMIT`` transfers the set,
       writes during a pending commit are refused.
     - ``+test=reconfig``
   * - R6
     - A reset of one domain alone leaves the registers and the active copy
       disagreeing, or loads a half-reset set.
     - medium
     - The ``clk`` reset is signalled to ``pclk`` by a held flag with a
       handshake; ``presetn`` keeps the fields and flushes the commit
       control.
     - ``+test=reset_clk``, ``+test=reset_apb``
   * - R7
     - The locked limits bind the base budgets, so an ECO SDC left at
       5.3 ns would pass.
     - high, partly rejected
     - The ECO's SDC carries the after-ECO budgets, and a script of the
       project's own holds it to the after-ECO table.
     - ``make check-eco-sdc`` (fails on the ADC bus left at 5.3 ns and on
       the base's SDC), whole ECO sign-off (``runs/README.rst``)
   * - R8
     - ``cells = 72000`` admits three times the planned size.
     - high, rejected
     - The locked value is a ceiling against runaway synthesis; the
       specification records the measured count.
     - first synthesis at ``TAPS`` = 64 and at the chosen value
   * - R9
     - Clock insertion delay and skew are in no locked file.
     - medium, rejected for the lock
     - A script of the project's own measures every ``clk`` sink, the
       macros' clock pins included, at both corners.
     - clock check script (``make check-clock-tree``) at every clock-tree run
   * - R10
     - The south row left U4's west-edge pins no channel.
     - medium
     - U4 moves to the middle band; every pin edge in use gets a channel of
       at least 60 um.
     - floorplan check script, global route at the macro edges

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - A load at a pulse start that follows the last channel's sample at
       once lets that channel finish on the new set and move the cleared
       mark.
     - high
     - The load travels with the pulse-start sample; each unit takes its
       settings when it arrives, and the mark is cleared by a slot in
       order with the results. A load while inactive waits for an empty
       pipeline.
     - ``+test=reconfig`` (back-to-back pulses with a load)
   * - S2
     - ``presetn`` during a pending commit frees the fields while the
       ``clk`` side can still load them.
     - high
     - After ``presetn`` the commit stays pending, and writes are refused,
       until a flush handshake confirms that the ``clk`` side holds no
       request.
     - ``+test=reset_apb``
   * - S3
     - A dropped result released the held entry, so a short pulse after it
       ended with no ``phase_last``.
     - high
     - A dropped result never releases the held entry.
     - ``+test=backpressure``
   * - S4
     - Disabling in mid-pulse held the last result and left the packet
       open.
     - medium
     - Leaving the active state ends the pulse: complete channels are
       streamed and the last is marked.
     - ``+test=cut``
   * - S5
     - After a re-enable without a commit, channels above a short first
       pulse kept stale unwrap state.
     - medium
     - The mark is also cleared at the first pulse after every activation.
     - ``+test=reconfig``

Closure and ECO
---------------

These cases came from the first whole sign-off, its closing notes and the
ECO. Each changed the design's tests, scan order, flow or checks, never the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - Three mutants of the sign-off's draw survived: ``rd_pending``
       inverted in unwrap bank 1, ``lp_valid`` without its reset, and
       ``commit_pending`` stuck at 0 in the APB write check.
     - medium
     - New testbench cases kill the first and the last. The second is
       equivalent at the ports (see *Mutation survivors* below).
     - ``+test=unwrap`` (phase stepping in bank 1), ``+test=reconfig``
       (refused writes while a commit is pending), ``+test=reset_clk``
       (earliest pulse after ``rst_n``), mutation check
   * - C2
     - Six of the eight chains ended on flops without reset, so
       ``scan_out`` was unknown after reset in the functional mode.
     - medium
     - Each chain ends on the reset flop nearest its end, never on a
       synchronizer stage.
     - floorplan check (last flop of each chain), four-state reset check on
       the layout netlist; both fail on the old order
   * - C3
     - The SRAM address and data pins reached 0.96 ns of slew, where the
       views' tables end at 0.04 ns and the extrapolated setup is about
       0.38 ns out.
     - medium
     - Every SRAM input is held to 0.2 ns (*SRAM input slew* in the
       specification), with a buffer beside each pin that placement puts
       past 0.18 ns.
     - ``make sram-slew`` and its failing case
   * - C4
     - The pin orders, a hand-off view, were lists inside the floorplan
       script.
     - low
     - Pin order files of each revision, read by the floorplan and the ECO,
       and a pin table written from the final layout.
     - floorplan (refuses a missing or doubled port), views check
   * - C5
     - The LEF and Liberty views were written but never read back.
     - medium
     - A check reads them as an integrator would: ports, edges, clock pins,
       arcs and each port budget at ss.
     - ``make check-views`` and its two failing cases
   * - C6
     - The coefficient words behind their clock gates were each one sink
       cluster of 32 flops, 140 um across, and reached 162.5 ps of clock
       slew at tt against the limit of 150 ps.
     - high
     - Sink clusters span at most 60 um.
     - sign-off clocks check
   * - C7
     - After the exit pins move, stage 2 must reach pins 800 um to 1,500 um
       away from flops that stay put.
     - high
     - The exit port buffers move under the new pins in the free stretch
       east of U1, and design repair buffers the wires from stage 2, with
       every base cell locked.
     - ``make check-eco-frozen`` and its failing cases, ECO sign-off
       (frozen, slack and touched-cell goal)

   * - C8
     - Three control mutants survived: one stage of each CORDIC's flag
       chain, and the event registers of ``laser_delay``, left out of
       ``busy``. Each lets a commit made before ``ENABLE`` falls load while
       the pulse end still travels alone through the pipeline, so
       ``STATUS.PENDING`` falls and writes are accepted too early.
     - medium
     - New testbench cases leave a pulse open with no samples until the
       pipeline is empty, commit, and clear ``ENABLE``. Until the pulse's
       ``phase_last`` leaves, every STATUS read must show the commit pending
       and every configuration write must be refused. With ``ENABLE`` set
       again before the pulse end leaves, the commit must wait for the next
       pulse start.
     - ``+test=cut`` (commit held while the pulse end drains, enable again
       while the pulse end drains), mutation check
   * - C9
     - The model writer derates the setup and hold checks of the Liberty
       views but not their delay arcs, so the slow view's clock-to-output
       arcs were 4.7% (up to 0.27 ns) shorter than the block's derated
       paths, and the fast view's early arcs 5.3% longer.
     - medium
     - The views step scales each clock-to-output and clock tree path table
       by the derated over the underated delay of its own pin, edge and
       clock, late on the latest arc and early on the earliest. The setup
       and hold arcs are kept as written, since they matched the timer's
       late data less early clock plus library setup (and the reverse for
       hold) at ``phase_ready``. Each view is read back and timed through a
       wrapper.
     - ``make check-views`` and ``check-eco-views`` (each arc within 2% of
       the derated path measured on the view's SPEF), and the failing case
       of ``make check-views-case`` with the slow view's arcs scaled back
       by 1/1.05
   * - C10
     - The hand-off SDCs sourced the sign-off's procedures and took every
       port delay from ``at_mean_arrival``, which an integrator's timer
       lacks, so no port budget could be read outside the sign-off machine.
     - high
     - ``make handoff`` writes one SDC per revision, mode and corner with
       each port delay resolved against that corner's arrivals on the
       hand-off netlist and SPEF (*Hand-off SDC* in :doc:`integration`),
       and checks that every port slack matches the mode SDC's. The views
       no longer copy the mode SDC.
     - ``make check-handoff-sdc`` and its two failing cases (the ``source``
       line left in, one ADC input 1 ns looser)
   * - C11
     - The ECO rounds counted 141 cells added and the sign-off's frozen
       check 135, and the hand-off gave only the four totals, so no one
       could say which cells the ECO touched.
     - medium
     - The router's antenna repair in round 3 added 12 diodes, which the
       sign-off leaves out like fill, and 6 antenna load buffers, which it
       counts. ``make handoff`` writes ``touched_cells.txt`` with every
       touched logic cell by name, master, place and class, and the diodes
       apart.
     - ``scripts/touched_cells.py`` in ``make handoff`` (fails unless each
       class equals the sign-off's figure: 135 added, 0 removed, 0 resized,
       129 moved in run 7a) and ``make touched-cells-case`` (the base
       standing in for the ECO revision)
   * - C12
     - The run records called run 4 the current state of the flow and gave
       its placement paths, and the floorplan sizing, the die area in the
       specification and the views' figures had drifted from the released
       layout.
     - low
     - The run records give the worst setup paths of the released layouts
       from the sign-off's report of run 7a, and the sizing table, the die
       area and the integration notes' figures were brought to run 7a.
     - Run 7a's setup, hold, clock tree, IR drop, power, die area, SRAM
       slew, port slack and touched-cell figures, from ``runs/signoff.csv``
       and its logs, searched for in the README, ``runs/``, the
       specification and the integration notes and compared
   * - C13
     - The released netlist, synthesized for 13.333 ns with ripple carries,
       misses 11.111 ns by 1.331 ns at 639 endpoints (run G0): the
       compressor's multipliers and accumulators, the CORDIC iterations and
       the differential phase's sums.
     - high
     - The 90 MHz grade synthesizes for its own period with the speed
       profile (longer search on sized cells, a 10% late derate that only
       synthesis sees). The RTL, its latency and the outline stay as
       released, and the released netlist is unchanged at the default
       profile.
     - Runs G1 and G3 in ``runs/grade90.rst`` (0 failing endpoints at the
       tree stage and at sign-off), and the released synthesis rerun with
       the change, byte for byte the released netlist
   * - C14
     - Below a ``clk`` period of about 13 ns the tree builder fills each
       leaf cluster to the 60 um span and pads the slower leaves higher up,
       which took the grade's ``clk`` insertion to 3.559 ns against the
       3.5 ns limit (run G1).
     - medium
     - The grade's tree stage limits a leaf cluster to 40 um
       (``CTS_CLUSTER_DIAMETER``); the release keeps 60 um.
     - ``check-clock-tree-final`` on the grade (run G3: 2.994 ns and
       0.371 ns at ss), and the released tree stage rebuilt byte for byte
   * - C15
     - The tree stage's setup repair put a small buffer of its own in front
       of an SRAM address pin after the SRAM inputs had been buffered, and
       the pin reached 0.283 ns on the routed grade (run G1) against the
       0.2 ns bound.
     - medium
     - The grade checks the SRAM inputs again after that repair
       (``CTS_SRAM_RECHECK``).
     - ``sram-slew`` on the grade (run G3: 0.104 ns on the address pins)
   * - C16
     - On the grade's placement one scan stripe lay wholly across the
       compressor, whose flops have no reset, so its chain had no flop with
       a reset to end on and the placement stage stopped.
     - medium
     - The scan stitch lends such a chain the nearest flop with a reset
       from a chain that keeps at least one of its own. It does nothing on
       the release, where every stripe has one.
     - ``check-floorplan`` on the grade (every chain ends on a flop with a
       reset), the four-state reset check, and the released placement
       rebuilt byte for byte

Release 1.3
-----------

Release 1.3 puts spare cells into the base layers of every layout and
settles what release 1.2 left open. The plan's later review raised R11 and
R14 against it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R11
     - The layouts repeated only at the ``THREADS`` they were built with, so
       a rebuild at another count placed cells elsewhere, and a metal-only
       change would start from base layers that are not on the masks.
     - high
     - The flow settings pin the thread count of synthesis and every layout
       stage at 8. Each final layout's base layers (every cell's name,
       master, place and orientation, fill included, and each GDS layer up
       to li1) have a fingerprint in ``runs/fingerprints``, which ``make
       signoff`` checks.
     - ``make check-fingerprint`` on all three layouts and its case (one
       cell moved by a site)
   * - R14
     - No spare cluster can stand in the through-bus corridor, and a bar
       of 150 um around the macros needs more clusters than the spare
       budget allows.
     - medium
     - The corridor is left out of the bar and holds no spares, and the bar
       is 200 um, which 49 clusters of 13 cells (637 cells) meet within
       450 to 650 cells (*Spare cells* in the specification).
     - ``make check-spares`` on all three layouts (worst distance printed)
       and its cases (one cluster removed, one input floating)
   * - C17
     - A layout had no spare cells, so any functional fix after tape-out
       needed a new full mask set.
     - high
     - Spare clusters are inserted after global placement and fixed before
       legalization, every input tied to their cluster's tie cell, gates
       ``dont_touch``. The ECO revision keeps the base's, and the hand-off
       lists them.
     - ``make check-spares``, ``check-spares-eco`` and the grade's
       ``check-spares``, ``check-eco-frozen`` (spares unmoved)
   * - C18
     - Spares placed only on the logic that global placement left covered
       neither the SRAM input buffers and port buffers that the tree stage
       adds, nor the ties that legalization moves off the macros (one tie
       stood 377 um from any cluster), nor the ECO revision's buffers at
       its moved exit pins (591 um).
     - medium
     - The cover also counts the SRAM inputs and ports, every side on
       which a cell over a macro may land, the stretch of every pin group
       that the ECO's pin order moves, and free rows within 60 um of
       logic.
     - ``make check-spares`` and ``check-spares-eco`` on the final layouts
   * - C25
     - With the spare flops on the balanced clock trees, the base's ``clk``
       insertion delay reached 3.922 ns at sign-off, over the 3.5 ns limit,
       since the tree had to reach clusters in empty corners.
     - high
     - The spare flops' clock pins are tied low like their other inputs,
       and a fix joins one to a leaf net. The hand-off lists each spare
       flop's nearest leaf driver of both clocks.
     - ``make check-clock-tree-final`` on all three layouts, ``make
       check-spares``
   * - C24
     - ``check-spares-eco`` and ``check-fingerprint-eco`` ran the base's
       targets with the ECO's folder as the build folder, whose stage rules
       rebuilt the base's layout there over the ECO's final layout.
     - high
     - Both name the ECO's layout outright and depend on the ECO's rules
       only.
     - the ECO's sign-off (``frozen`` failed on the overwritten layout) and
       ``check-eco-frozen``
   * - C19
     - The grade's functional SDC was a hand copy of the base's and could
       drift.
     - low
     - make writes it from ``constraints/func.sdc`` at the grade's period.
     - ``make check-grade90-sdc`` in CI and its case (ADC budget changed)
   * - C20
     - A grade setting given on make's command line did not rebuild a
       stage that was built.
     - low
     - Each stage key hashes the values of the settings its scripts read.
     - on a copy of the grade's build, ``GRADE90_CLUSTER_DIAMETER=41``
       changed the tree stage's key alone and ``GRADE90_PLACE_TARGET=-0.5``
       the placement's alone
   * - C21
     - The hand-off SDC check passed a port delay much tighter than its
       budget.
     - medium
     - Every port group is held to its budget within 5 ps either way.
     - ``make check-handoff-sdc`` and its case (one delay 1 ns tighter)
   * - C22
     - The grade's setup slack fell from +1.033 ns (G1) to +0.577 ns (G3)
       on the compressor's ``acc_re`` paths.
     - medium
     - The last gasp of setup repair after the tree and on the global
       routes took five adder carries from ``fa_2`` to ``fa_1`` with no
       violation to mend. The grade leaves it out at both stages.
     - stage-by-stage comparison in ``runs/grade90.rst`` (runs G1r to
       G3c), the grade's sign-off
   * - C23
     - The grade's port slacks came from a script run by hand.
     - low
     - ``make grade90-port-slack`` gives them from the grade's sign-off
       parasitics.
     - ``grade90-checks`` in ``make signoff``

Release 1.4
-----------

Release 1.4 adds the metal-only revision, which builds the ``ALERTS``
register of the ECO revision from its spare cells with new wiring alone.
The plan's review raised R11, R12, R13 and R15 against it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R11
     - The metal-only change would be judged against a rebuilt ECO
       revision whose cells stand elsewhere than on the masks, and the
       record check would not see it.
     - high
     - Every layout stage runs at 8 threads, and the metal-only build
       stops unless the ECO revision's base layers equal the fingerprint
       committed in release 1.3. Its sign-off starts ``[frozen]`` from that
       revision's final layout and keeps ``base_layers``.
     - the start check of ``make metal`` (``fingerprint: PASS, equal to
       runs/fingerprints/eco.txt``), ``make check-fingerprint-case``, the
       metal-only sign-off's ``frozen`` (``base_layers``: 0 changes)
   * - R12
     - A spare's pins are on li1 and routing starts at met1, so the first
       spare connected needs a new mcon, on a layer the plan kept frozen.
     - high
     - The change may use mcon, met1 to met4 and their vias. The router
       drops its contacts inside the spares' li1 pins, the frozen
       ``layers`` list holds only met5 and via4, since a DEF via spans the
       layers on both sides of it, and the hand-off compares the two GDS
       layer by layer.
     - ``mask_layers.csv`` of ``make handoff`` (li1 and below unchanged,
       mcon and met1 to met4 changed), ``make mask-diff-case`` (one cell
       moved), the sign-off's ``frozen``
   * - R13
     - After an odd number of drops the toggle stands at 1. A toggle reset
       by ``rst_n``, or a synchronizer cleared by ``presetn`` alone, then
       shows a change and sets ``DROPPED`` with no drop.
     - high
     - The crossing belongs wholly to ``presetn``: the toggle is reset by
       ``presetn`` released in ``clk`` by a synchronizer of its own, the
       synchronizer and the edge flop by ``presetn`` in ``pclk``, and
       ``rst_n`` by neither (*Drop alert* in the specification).
     - ``tb/alerts_tb.sv`` ``+test=rules`` (a cleared bit through ``rst_n``
       alone and through ``presetn`` alone, the toggle at 1), which fails on
       a copy with the toggle on ``rst_n`` and on one with the synchronizer
       left unreset
   * - R15
     - The metal-only configuration would read the one design description,
       so its RTL comparison would fail on the new registers and the benches
       would never see them.
     - medium
     - ``rtl/`` stays as released, make applies ``metal/alerts.patch`` to a
       copy, ``metal/design.json`` names the copy, and the ``ALERTS`` bench
       is an extra bench of the metal-only configuration.
     - the metal-only sign-off's ``rtl``, ``equiv``, ``bench``,
       ``gatesim`` and ``mutants``, ``make alerts-sim`` in CI and
       ``alerts-sim-metal`` on the final netlist
   * - C26
     - The router could not enter a pin that the tap ``_00899_`` reaches,
       because the held wiring of its neighbour walled it in once the tap
       was rerouted.
     - medium
     - The patch takes ``net2064``, a copy of the same signal beside the
       cluster.
     - ``make metal`` (0 routing violations) and the sign-off's ``routing``
   * - C27
     - A weak spare gate driving the next cluster broke the slew limit
       (1.74 ns), and the base's hold buffer on ``presetn`` was overloaded by
       the new branch.
     - medium
     - ``presetn`` reaches the new synchronizer through a spare ``buf_4``,
       and nets that cross clusters leave through the cluster's buffers.
       The final step fails on any slew or load violation.
     - the metal-only sign-off's ``electrical`` (run M1 failed, run M2
       passed), ``make metal``
   * - C28
     - The spare flops that the change uses join the clock trees as new
       sinks, which the clock-tree check of ``clk`` alone would not show
       for ``pclk``.
     - medium
     - ``make check-metal-clock-tree`` judges both trees and prints each
       new sink's arrival. The sign-off's frozen ``clock_tree`` lists the
       renamed flops under ``except`` with the reason.
     - ``make check-metal-clock-tree``, the sign-off's ``frozen``

Release 1.5
-----------

Release 1.5 adds the compact derivative, the base's netlist at 60%
utilization in a 4.06 mm2 die, traces the rise of the base's ``clk``
insertion delay in release 1.3, and settles four items of release 1.4. The
plan's review raised R16 and R17 against the compact.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R16
     - With ``clk`` moved to the south edge east of U3, the longest branch
       to the ADC capture flops would grow by 0.3 to 0.5 mm, 0.08 to
       0.27 ns, where the base had 78 ps of the limit left.
     - serious
     - ``clk`` and ``rst_n`` stay beside the entry pins at the centre, and
       only the APB and scan pins move east. The first tree run of the
       compact was judged at the tree stage (3.398 ns, run C1) and after
       sign-off (3.729 ns, failed), which led to the trial trees and the
       stage's stop at 3.2 ns.
     - the compact's ``check-floorplan`` (clock and reset pins 3.2 and
       8.3 um from the entry), the tree stage's stop,
       ``check-clock-tree-final`` in ``compact-checks``
   * - R17
     - The base's locked outline and the floorplan check's targets (46%, a
       200 um corridor, APB and scan west of the entry) would fail the
       compact.
     - high
     - The compact has its own locked limits (a die area of at most
       4,110,000 um2), and the floorplan check takes its utilization, free
       east stretch and APB side from the settings, with no default.
     - the compact sign-off's ``goals`` (4,061,592 um2), ``make
       compact-early`` in CI (floorplan check, its failing case and the
       early sign-off)
   * - C29
     - The tree builder draws a different tree for a small change of the
       placement, so release 1.3's clusters took the base from 2.899 to
       3.422 ns with no setting changed.
     - medium
     - The tree stage builds the trees that ``CTS_TRIALS`` names, keeps the
       shortest, and stops above ``CTS_INSERTION_STOP``. The released
       layouts keep one tree, since their base layers are fingerprinted.
     - runs R12, R13 and R13x in ``runs/spares.rst``; the base and grade
       fingerprints after the change
   * - C30
     - The compact's first tree read 3.398 ns at the tree stage but
       3.729 ns on the sign-off's parasitics, 0.21 ns above the stage's
       own estimate.
     - high
     - Six trial trees; the one kept (60 um leaves of at most 6 sinks) has
       10 to 12 levels and read 2.932 ns at sign-off (run C2).
     - ``check-clock-tree-final`` in ``compact-checks``
   * - C31
     - The tree stage's setup repair shielded two SRAM data inputs behind
       ``clkbuf_1`` cells, 0.288 and 0.296 ns of slew against the 0.2 ns
       bound.
     - medium
     - The compact checks the SRAM inputs again after that repair, as the
       90 MHz grade does.
     - ``sram-slew`` in ``compact-checks`` (run C2 failed, run C3 passed)
   * - C32
     - The scan shift check stopped at a ``bufbuf_8`` on chain 1's input,
       and would have counted the compact's idle spare scan flops as
       missing from the chains.
     - medium
     - The check follows ``bufbuf`` cells and counts spare scan flops that
       no chain holds apart. The floorplan check's chain coverage does the
       same.
     - ``scan-shift`` in ``compact-checks`` (run C2 failed, run C3 passed)
   * - C33
     - The spare flops were no scan flops, so a register built from them
       was not tested by scan.
     - medium
     - The compact's spare flops are ``sdfrtp_1`` with ``SCD`` and ``SCE``
       tied, and the specification says how a metal fix joins one to a
       chain (*Compact derivative*).
     - ``make check-spares`` on the compact (72 ``sdfrtp_1``)
   * - C34
     - The ``ALERTS`` bench found the drop edge with a queue of exactly
       eight places and the output register, where the interface says at
       least eight.
     - medium
     - The interface gives the lower bound once and how to measure the
       places at the ports. The bench measures them and sizes its pulse
       from that.
     - ``make alerts-sim``; a copy with a 16-place queue fails the old bench
       and passes the new one
   * - C35
     - A drop in the two ``clk`` cycles after ``presetn`` ends was not
       tested.
     - medium
     - The latency run drops a result at the last edge with ``presetn``
       low and the first edge after it (not recorded) and at the second
       edge (recorded).
     - ``make alerts-sim`` and ``alerts-sim-metal``; copies with the
       toggle released one edge early or late each fail one case
   * - C36
     - The metal-only configuration called its start the ECO revision "as
       taped out", and its run record said the logic was mapped by hand.
     - low
     - The start is release 1.3's ECO revision as rebuilt by make, and the
       mapping is the patch table in ``metal/1_patch.tcl``.
     - reading
   * - C37
     - The hand-off SDC check read the base, ECO and grade folders only.
     - low
     - It reads the compact's SDCs against the base revision's budgets too.
     - ``check-handoff-sdc`` in ``make handoff``

Release 2.0
-----------

Release 2.0 adds the low-power revision, the base with clock gating in new
RTL, a new netlist and a new layout in the base's outline, signed off
against a workload-power goal of 105 mW. It also settles four items of
release 1.5. The plan's review raised R18 to R22 against the revision.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R18
     - APB register gates enabled from ``clk`` flops through a
       synchronizer would open 26.7 to 40 ns late, unrelated to ``pclk``,
       and miss the access edge, take the next transfer's data or leave
       the gate's latch metastable. The sticky bits that set without an
       access have the same problem.
     - medium
     - Every enable is formed from flops of the gate's own domain. A write
       is decoded in its setup phase from the pin registers into a ``pclk``
       flop, which enables the gate for exactly the access phase. The
       sticky bits stay on the free ``pclk``.
     - the locked testbench on the revision's RTL and final netlist (the
       sign-off's ``bench`` and ``gatesim``), its ``crossings`` (no new
       crossing), the write after ``presetn`` case of the ``ALERTS`` bench
       and its failing copy (``lowpower-alerts-case``)
   * - R19
     - A gate stuck open, or a tied port on the free clock, changes no
       output, so no function test and no mutant run sees it.
     - medium
     - The specification gives the rising edges at every macro clock pin
       over the workload. An own check counts them in the workload run
       and compares them with the table, on the RTL and the final netlist.
     - ``make lowpower-edges`` and ``lowpower-edges-netlist``; its failing
       cases (one gate held open, one tied port on the free clock)
   * - R20
     - With ``test_mode`` on the gates' test enable, every gate is open in
       capture too, so a stuck enable decode cannot be seen by a scan
       pattern.
     - medium
     - Every gate, the release's 23 included, takes ``scan_en`` on its test
       enable, and ``test_mode`` only bypasses the reset synchronizers.
     - ``lowpower-gate-test-enable`` on the final netlist (all 852 gate
       copies of run L8, the released layout, reach ``scan_en``) and its
       failing case
   * - R21
     - A gate ahead of the far sinks adds its delay to the tree, which
       already reached 3.422 ns in the base.
     - medium
     - Twelve trial trees with the gates copied to the leaves, and of those
       under the stop the one with the least clock-network capacitance.
       No trial came under 3.2 ns, since the builder balances the whole
       tree to the gated branches (runs L1 to L5), so the stop is 3.4 ns
       and the miss stands open.
     - the tree stage's stop and trial record, ``check-clock-tree-final``
       in ``lowpower-checks``
   * - R22
     - A tied port's clock held low never registers its tied chip select,
       so the port keeps its power-up state.
     - low
     - Each tied port's gate is open while the ``clk`` domain is in reset,
       enabled from the reset synchronizer's flop.
     - ``make lowpower-edges`` (at least one edge in reset and none after
       it at each tied pin) and its failing case with a tied pin held low
   * - C38
     - The sign-off's RTL reader took the CORDIC stages, the bin queue and
       the output queue for memories with several write clocks, since
       each element of one array was written behind its own gate, and
       stopped (run L6).
     - high
     - Each stage's or entry's register sits in a scope of its own, and
       the arrays are wires. The function is unchanged.
     - the sign-off's ``rtl`` and ``equiv``; the locked testbench on the
       revision's RTL
   * - C39
     - The tree builder sized the gates alone on a macro clock pin as
       ``sdlclkp_1``, 0.21 to 0.23 ns of slew at ss at six SRAM clock pins
       against the 0.2 ns bound (run L7).
     - medium
     - The tree stage sets every gate on an SRAM clock pin to
       ``sdlclkp_4`` and keeps it (0.165 ns worst, run L8).
     - ``sram-slew`` in ``lowpower-checks``
   * - C40
     - A write whose setup phase falls at the first ``pclk`` edge after
       ``presetn`` would be answered without an error and not stored if
       the synchronized ``psel`` were in the setup decode. The locked
       testbench only reads in that cycle.
     - medium
     - The setup decode leaves the synchronized ``psel`` out, and the
       ``ALERTS`` bench writes ``CTRL`` in that cycle and reads it back.
     - ``make lowpower-alerts-sim`` and ``alerts-sim``; a copy with
       ``psel`` in the decode fails (``lowpower-alerts-case``)
   * - C41
     - Three mutants of the revision survived the locked testbench: U2
       never selected, one read-data bit of U3 inverted, and the counter
       snapshot's gate enabled in the wrong state. No bench reads back
       unwrap state held in U2 or U3, or checks a snapshot against a known
       count.
     - medium
     - An own bench streams three pulses at ``CHANNELS`` 2,560 and checks
       each channel's phase against the word its bank kept from the pulse
       before, and checks ``PULSES`` and ``DROPS`` after snapshots. Release
       2.0 gave its reach as channels up to 2,047; it reaches 2,559, and a
       run of ``+test=unwrap_banks`` on the revision's RTL at release 2.1
       compared all 512 channels of U4 over three pulses. Since release
       2.1 the design's bench covers the same banks (C45).
     - ``make lowpower-bench``, ``lowpower-bench-netlist`` and
       ``lowpower-bench-case`` (the three mutants fail it); the sign-off's
       ``mutants``
   * - C42
     - The compact's global routing ended with 3,083 overflowing tracks,
       and its wire was 6.5% longer than the base's, unexplained.
     - low
     - The congestion map and the routed wire were read: 2,734 tracks on
       met2 in the entry corridor from the through-bus port buffers, and
       four fifths of the growth from coefficient nets crossing the
       corridor. The released layout is unchanged.
     - run record *Compact derivative*, section on the overflow
   * - C43
     - The hand-off SDC check did not read the metal-only revision's
       folder.
     - low
     - It reads it against the ECO revision's budgets, and the low-power
       revision's against the base's.
     - ``check-handoff-sdc`` and its case on a metal SDC with the base's
       ADC budget
   * - C44
     - The ``ALERTS`` cases at ``presetn``'s release ran at one phase
       against ``pclk``.
     - medium
     - They run at eight phases across one ``pclk`` period. A copy with one
       more ``pclk``-side synchronizer stage fails the case in which a drop
       and a clearing write meet, but no phase case, since it only adds a
       cycle of latency.
     - ``make alerts-sim`` and ``alerts-sim-case``
   * - C45
     - At a release only the design's bench counts, and it caught 23 of 30
       of the low-power revision's mutants against the bar of 26. It never
       read back an unwrap bank above U1 over several pulses, never
       disturbed a snapshot with ``presetn``, never checked ``ALERTS`` and
       never checked that 0x030 is refused.
     - high
     - The design's bench gains cases written from the interface, in its
       existing runs: *CHANNELS 2560* streams three pulses so that U0 to U4
       are each written and read back (every result against the model, and
       results beyond the first turn in each bank); *presetn during a
       snapshot* drops ``presetn`` at eight points of a snapshot, with
       ``test_mode`` at 0 and at 1, and expects ``DROPS`` and ``PULSES`` at
       0; *commit loads after the last bins, datapath disabled* sweeps the
       ``ENABLE`` clear over the last bins with a commit waiting; and under
       ``+alerts``, which the metal-only and low-power design descriptions
       give their backpressure runs, three ``ALERTS`` cases (set by drops,
       write 0 and bits 31:1 ignored, write 1 clears, set again by later
       drops, cleared by ``presetn``, kept through ``rst_n`` and answered in
       it). Without ``+alerts`` the run checks that 0x030 is refused.
     - the sign-off's ``bench``, ``gatesim`` and ``mutants`` on all six
       configurations and ``--release`` (release history, *Release 2.1*);
       each case seen failing on the mutant it answers (table in *Mutation
       survivors*) and the commit case on ``make bench-case``
   * - C46
     - The low-power revision's global route ended with 95 overflow tracks
       on 84 gcell edges against the base's 28 on 21, and its congestion
       map was not drawn.
     - low
     - The map of run L8 was drawn and read: 67 tracks across the
       compressor region's south edge, where the coefficient words cross
       more densely since the placement put both register files further
       west; the gate copies add 14 nets there and the SRAM pin buffers
       none. The released layout is unchanged.
     - run record *Low-power revision*, *Congestion of run L8*

Mutation survivors
------------------

The mutant in which ``lp_valid`` of ``laser_phase`` loses its reset cannot be
told apart from the design at the ports, so it has no failing test. The
register loads the CORDIC's valid flag on every ``clk`` edge, and that flag
chain is reset by the same internal reset. The mutant therefore differs only
from the moment the reset takes effect until the next edge, where it loads
0. In the functional mode that edge always comes, because the synchronizer
holds the internal reset for at least two edges after ``rst_n`` rises. This
holds from any start state, since the first edge with ``rst_n`` low asserts
the internal reset.

In that one cycle the write pointer and event registers of ``laser_delay``
are held in reset, and the commit logic that reads ``busy`` is held too.
The only lasting effect is on D1, which has no reset: word 0 is written with
the reset laser phase 0 and read into the read-data register. Neither
reaches a port. The write pointer restarts at 0 and moves only with accepted
samples, and a read addresses the write pointer less ``LASER_DELAY`` (1 to
255), which is never word 0 before that many samples are written. So the
first accepted sample rewrites word 0 before anything reads it. With
``test_mode`` at 1, a ``rst_n`` pulse between two edges can keep
``lp_valid`` at 1 through the reset. That adds one write-pointer step, which
moves all D1 addresses together, and one ``ld_valid`` with no pulse open,
which ``diff_phase`` ignores. The mutation check cannot prove this because
it cuts out the SRAM instances. ``+test=reset_clk`` starts a pulse right
after a reset in a stream of samples, so that bin 0 takes its laser phase
from word 0, and it passes on both the design and the mutant.

Release 2.0's low-power revision had seven survivors of 30 at a release,
where the design's bench alone counts (23 of 30), and its sign-off run P1,
with the project's own benches, 26 of 30. This section listed three of P1's
four survivors, and the fourth was not recorded. Since release 2.1 the
design's bench catches five of the seven (C45), and the release runs of
each configuration give the figures in the release history under *Release
2.1*. The table gives the bench that catches each of the seven and the
mutation run in which it was seen caught, each mutant's own command file
under the report's ``mutants/runs``.

.. list-table::
   :header-rows: 1

   * - Mutant of the 2.0 draw on the low-power RTL
     - Caught by
     - Failing case in the design's bench
   * - ``alert_dropped`` loads 1 where it should load 0 (``apb_regs.sv``)
     - design's bench (``+test=backpressure +alerts``); the ``ALERTS``
       bench
     - *ALERTS set by drops and cleared by a write of 1*: ``ALERTS`` reads
       0 on the second read after drops
   * - the drop toggle stuck at 1 (``alert_sync.sv``)
     - design's bench (``+test=backpressure +alerts``); the ``ALERTS``
       bench
     - *ALERTS set again by later drops, cleared by presetn*: drops after
       a clear leave ``ALERTS`` at 0
   * - U2's port 0 never selected (``sram_512x32.sv``)
     - design's bench (``+test=limits``); ``tb/lowpower_tb.sv``
     - *CHANNELS 2560*: channel 1,024 onwards streams a phase one turn off
       the model's in the second pulse
   * - bit 28 of U3's read data inverted (``sram_512x32.sv``)
     - design's bench (``+test=limits``); ``tb/lowpower_tb.sv``
     - *CHANNELS 2560*: channel 1,536 onwards off by 2^28 in the second
       pulse
   * - the snapshot gate's state term inverted (``config_sync.sv``, control
       draw)
     - design's bench (``+test=reset_apb``); ``tb/lowpower_tb.sv``
     - *presetn during a snapshot*: ``PULSES`` reads the old count after a
       ``presetn`` with ``test_mode`` at 1
   * - ``clk_reset_active`` inverted (``polaris_das.sv``)
     - ``make lowpower-edges`` alone
     - none: a gate held open changes no output
   * - ``lp_valid`` never reset (``laser_phase.sv``)
     - none
     - none: equivalent at the ports, as above
   * - ``level[3].load`` stuck at 0 in ``level_busy``
       (``pulse_compressor.sv``)
     - none; proved equivalent in run 13b's mutation check
     - none: no input sequence reaches it, as below

The ``level_busy`` survivor cannot change an output. ``busy`` is read in
one place, the direct load of a waiting commit, and that load also needs
``loading`` low. ``loading`` rises the cycle after a pulse start that loads
a set and falls at ``load_done``, which ``diff_phase`` raises when the
start reaches it along the laser path. A simulation probe of the
``+test=reconfig`` run on the revision's RTL (four such starts) showed the
load flag in the last adder level 6 cycles after the start and
``load_done`` 19 cycles after it, the same at each start, since both paths
advance on every edge without a stall. So while ``level[3].load`` is 1,
``loading`` is 1 and no direct load can happen, whatever ``busy`` reads.
The bench's case *commit loads after the last bins, datapath disabled*
(C45) clears ``ENABLE`` so that the stop lands 3 to 16 cycles after a
pulse's last sample (the same probe, at 75 MHz), while the last bin reaches
the last adder level 6 cycles after it, and it passes on the mutant. It
fails, as it should, on a copy whose ``busy`` comes from the compressor
alone (``make bench-case``). It passes on copies that drop the adder levels
from the compressor's ``busy``, or keep only ``diff_phase`` and
``phase_unwrap`` in the datapath's: in the probe of the latter the direct
load came 52 cycles after the last sample, when the last channel had left.
The compressor's terms of ``busy`` are therefore covered by the later
stages. The mutation check's own proof found the mutant equivalent in run
13b, on an otherwise idle machine; in run 13a and in the development runs
it stayed undecided after about a minute and counted as a survivor.

The mutant in which ``clk_reset_active`` is inverted opens the tied ports'
gates outside reset and closes them in reset. It is a gate held open, so
no output changes. ``make lowpower-edges`` catches it, since each tied pin
must take at least one edge in reset and none after it.
