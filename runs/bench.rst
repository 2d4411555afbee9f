Design bench of release 2.1
===========================

At a release only the design's own bench, ``tb/polaris_das_tb.sv`` with the
locked model, counts in the mutation check. Release 2.0's bench caught 23
of the low-power revision's 30 mutants against the bar of 26. Release 2.1
adds cases to it, written from the interface, and leaves ``rtl/``, both
patches, the netlists and the six layouts as released. The bench is meant
to be locked as it stands, so it binds every later revision.

What was added
--------------

Every run and every case of release 2.0 stays, with its name, and so do the
workload run's stimulus and FIGURE lines. The new cases sit in existing
runs, so the bench still has twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - ``+test=limits``
     - *CHANNELS 2560* (was one pulse, now three)
     - Three pulses at ``CHANNELS`` 2,560, the first after ``ENABLE``. The
       second and third unwrap each channel against the word its bank kept,
       so U0 to U4 are each selected, written and read back, and every
       result is compared with the model. Each bank must also have results
       of the third pulse beyond the first turn (164 to 183 of 511 or 512
       in run 13a's bench check of the base and the low-power revision), without which a bank that returns a wrong word could pass.
   * - ``+test=reset_apb``
     - *presetn during a snapshot*
     - ``presetn`` falls 0 to 7 ``pclk`` cycles after a ``SNAPSHOT`` write,
       for two ``pclk`` edges with ``test_mode`` at 0 and for 4 ns with
       ``test_mode`` at 1, which bypasses the reset synchronizers. After
       each, ``DROPS`` and ``PULSES`` must read 0, and a snapshot after all
       sixteen must give the counts.
   * - ``+test=reconfig``
     - *commit loads after the last bins, datapath disabled*
     - Fourteen pulses of 12 channels, each with a commit made inside it
       and ``ENABLE`` cleared so that the stop lands 3 to 16 cycles after
       the pulse's last sample (probe of the run at 75 MHz), while the last
       bins pass the compressor. Each set moves ``SHIFT`` between 1 and 13,
       so a bin scaled by the new set streams a different phase.
   * - both ``+test=backpressure`` runs, with ``+alerts``
     - *ALERTS set by drops and cleared by a write of 1*, *ALERTS set again
       by later drops, cleared by presetn*, *ALERTS through rst_n*
     - After the run's drops ``ALERTS`` reads 1, twice; writes of 0 and of
       bits 31:1 leave it; a write of 1 clears it. Later drops set it
       again, ``presetn`` clears it (with ``DROPS`` and ``PULSES`` at 0),
       it is answered while ``STATUS.CLK_IN_RESET`` is 1, and ``rst_n``
       neither sets nor clears it.
   * - both ``+test=backpressure`` runs, without ``+alerts``
     - *ALERTS address refused*
     - A read and a write of 0x030 are refused.

The metal-only and low-power design descriptions add ``+alerts`` to both
backpressure runs; the base, ECO, grade and compact keep the refusal. The
watchdog is now 10 ms of simulated time, since the limits run lasts 3.5 ms.

Each new case seen failing
--------------------------

Each case failed on the mutant it answers in the mutation check, whose
last run of each mutant has its own command file under ``mutants/runs`` of
the report (the low-power revision's report of run 13a and the metal-only
revision's of run 13b), and passed on the design in the same check's runs
with no mutant on. The commit case has no
mutant to answer, and ``make bench-case`` shows it failing on a copy of
the RTL whose ``busy`` comes from the compressor alone.

.. list-table::
   :header-rows: 1

   * - Mutant (report, number)
     - Run that fails
     - First failure in the mutant's log
   * - ``alert_dropped`` loads 1 where it should load 0 (low-power 1,
       metal-only 1)
     - ``+test=backpressure +alerts``
     - *read again*: ``ALERTS`` 0x00000000, 0x00000001 expected
   * - drop toggle stuck at 1 (low-power 18, metal-only 17)
     - ``+test=backpressure +alerts``
     - *drops after a clear*: ``ALERTS`` 0x00000000, 0x00000001 expected
   * - U2's port 0 never selected (low-power 25)
     - ``+test=limits``
     - pulse 21, channel 1,024: ``phase_data`` 0xffff8406, model 0x00008406
   * - bit 28 of U3's read data inverted (low-power 29)
     - ``+test=limits``
     - pulse 21, channel 1,536: ``phase_data`` 0xefff8832, model 0xffff8832
   * - snapshot gate's state term inverted (low-power control 106)
     - ``+test=reset_apb``
     - ``PULSES`` after ``presetn`` 0 cycles into a snapshot, ``test_mode``
       1: 0x00000009, 0 expected
   * - ``busy`` from the compressor alone (``make bench-case``, not a
       mutant)
     - ``+test=reconfig``
     - *commit loads after the last bins, datapath disabled* alone fails:
       pulse 30, channel 11 streams 0xffffcd0e, model 0xffff8336

The bench's own guards (no result beyond the first turn in a bank, no
result dropped before the ``ALERTS`` cases, a commit too late in its pulse)
report a bench fault, not a design failure. The last was seen failing on
the 90 MHz grade during development, before the pulses of the commit case
were lengthened from 8 to 12 channels; the other two were not seen failing.

Mutants and coverage at a release
---------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Lines, branches (bar 90%)
     - Gate-level runs
     - Survivors
   * - base, ECO, 90 MHz grade, compact
     - 29 of 30 (96.7%)
     - 20 of 20
     - 98.6%, 98.5%
     - 24 of 24 on each
     - ``lp_valid`` never reset
   * - metal-only
     - 29 of 30 (96.7%)
     - 20 of 20
     - 98.6%, 98.6%
     - 24 of 24
     - ``lp_valid`` never reset
   * - low-power
     - 28 of 30 (93.3%)
     - 20 of 20
     - 98.4%, 98.1%
     - 24 of 24
     - ``lp_valid`` never reset, ``clk_reset_active`` inverted; the check
       proved ``level[3].load`` stuck at 0 in ``level_busy`` equivalent,
       where run 13a's and the development runs' proofs stayed undecided
       on a loaded machine and counted it as a survivor (27 of 30)

Release 2.0's design bench gave the low-power draw 23 of 30 and 19 of 20,
and the metal-only draw 27 of 30 (``alert_dropped`` and the drop toggle
survived). The base's 96.7% is unchanged.

The figures come from ``signoff run --release`` on run 13a's build (run
13b), where only the design's bench counts. The base, ECO and compact share
one RTL and one draw, and so give the same survivors.

One more draw, ``--seed 2``, with the design's bench alone and no bar (runs
S2, on the released RTL with the bench of commit d0039cd):

.. list-table::
   :header-rows: 1

   * - Configuration
     - All
     - Control
     - Survivors
   * - base (the draw of the ECO, grade and compact too)
     - 26 of 30 (86.7%)
     - 19 of 20
     - ``lp_start`` never reset; ``u_phase_unwrap.busy`` stuck at 0 in the
       datapath's ``busy``; a coefficient gate's clock inverted at one
       cell; ``test_mode`` stuck at 1 in the ``pclk`` reset synchronizer;
       control: ``!ack`` stuck at 1 in ``flush_ack``
   * - low-power
     - 25 of 30 (83.3%)
     - 17 of 20
     - ``lp_start`` never reset; ``u_phase_unwrap.busy`` stuck at 0 in the
       datapath's ``busy``; ``test_mode`` stuck at 1 in the ``pclk`` reset
       synchronizer; ``pwrite_q`` stuck at 1 in ``coef_select``; ``!snap_ack``
       stuck at 1 in ``snap_take``; control: ``!ack`` stuck at 1 in
       ``flush_ack``, ``ld_stop`` never reset, ``hit_ctrl || hit_gauge``
       stuck at 1 in ``hit_field``

These survivors were not answered in this release.

Run time
--------

Run B1 ran the twelve runs in turn, one start each (seed 1 of the
sign-off's gate-level runs), from the command files of run 13a's gate-level
check on each final netlist, after or beside the other runs of the release
(machine load given, 15 cores):

===================  ==========  ================  ==============
Final netlist        All twelve  ``+test=limits``  Load
===================  ==========  ================  ==============
base                 15.9 s      7.8 s             about 10
ECO revision         18.3 s                        about 19
metal-only revision  22.1 s                        about 19
90 MHz grade         18.5 s                        about 19
compact derivative   15.2 s                        about 11
low-power revision   53.1 s      25.4 s            about 11 to 20
===================  ==========  ================  ==============

The low-power netlist is the slowest, about 3.4 times the base's per cycle
on the same runs. It holds 852 gate copies and 95 gates, each a latch;
why the simulator is that much slower on it was not traced. Release 2.0's bench took
36.6 s on the same netlist (idle machine, during development).

Not done
--------

* The twelve runs together take 53.1 s on the low-power revision's
  final netlist, over the 40 s that the design descriptions give. The
  three 2,560-channel pulses, 81,920 samples each, are a run of their own
  at a fixed cost per cycle. Stopping ``pclk`` during them, which a chip
  may do with an idle APB clock, cut the limits run from 27.4 s to 19.7 s
  in a trial on the low-power netlist during development (with an earlier
  version of the commit case), not enough to reach 40 s; it was not
  adopted.
* No proof was run for the ``level_busy`` survivor; the reasoning and the
  probe that back it are in the plan review, *Mutation survivors*.

Sign-off excerpts
-----------------

Verdict lines copied from the logs of runs 13a (``make signoff``), 13d
(``make handoff``), 13b and 13c (``signoff run --release``).

.. code-block:: text

   run 13a  SIGNOFF PASS polaris_das: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   run 13a  SIGNOFF PASS polaris_das_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   run 13a  SIGNOFF PASS polaris_das_metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   run 13a  SIGNOFF PASS polaris_das_90mhz: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   run 13a  SIGNOFF PASS polaris_das_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   run 13a  SIGNOFF PASS polaris_das_lowpower: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   run 13a  lowpower-checks: every check passed
   run 13d  make handoff exit 0 after 505 s
   run 13b  SIGNOFF PASS polaris_das: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   run 13b  SIGNOFF PASS polaris_das_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   run 13b  SIGNOFF PASS polaris_das_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   run 13b  SIGNOFF PASS polaris_das_90mhz: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   run 13b  SIGNOFF PASS polaris_das_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   run 13b  SIGNOFF PASS polaris_das_lowpower: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   run 13c  SIGNOFF PASS polaris_das: 30 passed; not applicable: frozen, rebuilt, levels, faults
