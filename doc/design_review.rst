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
     - ECO SDC check, ECO sign-off run (not built yet)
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
