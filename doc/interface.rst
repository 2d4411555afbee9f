Polaris-DAS interface
=====================

This page gives what you see at the ports and registers of ``polaris_das``,
fully enough to drive and check the block. The datapath behind it is
specified in :doc:`plan`.

Ports
-----

Every input is taken into a register at the pin, and every output leaves from
a register, with one exception: ``phase_ready`` drives the output queue's
read pointer and the output registers' load enable through a few gates, since
a registered ready would lose or repeat a transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - sample clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - ``clk`` domain reset, active low
   * - ``adc_valid``
     - in
     - 1
     - clk
     - the ADC bus holds a sample
   * - ``adc_pulse``
     - in
     - 1
     - clk
     - first sample of a pulse (round-trip time 0); counts only with
       ``adc_valid``
   * - ``adc_sig_i``, ``adc_sig_q``
     - in
     - 10 each
     - clk
     - signal baseband, signed
   * - ``adc_ref_i``, ``adc_ref_q``
     - in
     - 10 each
     - clk
     - reference-tap baseband, signed
   * - ``phase_valid``
     - out
     - 1
     - clk
     - the phase stream holds a result
   * - ``phase_ready``
     - in
     - 1
     - clk
     - the framer takes the result
   * - ``phase_data``
     - out
     - 32
     - clk
     - unwrapped phase ``P`` (2π = 2^16)
   * - ``phase_channel``
     - out
     - 12
     - clk
     - channel index ``c``
   * - ``phase_last``
     - out
     - 1
     - clk
     - last streamed channel of the pulse
   * - ``thru_in_valid``, ``thru_in_data``
     - in
     - 1, 128
     - clk
     - through-bus entry
   * - ``thru_out_valid``, ``thru_out_data``
     - out
     - 1, 128
     - clk
     - through-bus exit
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     -
     - ``pclk`` domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - pclk
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - transfer done, transfer refused
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable; test mode: bypasses the reset synchronizers and,
       except in the low-power revision, opens the clock gates, so only the
       low-power revision keeps its function with ``test_mode`` at 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk, pclk
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

ADC bus
-------

A sample is taken on every ``clk`` edge with ``adc_valid`` at 1. It is
accepted only while the datapath is active. ``adc_pulse`` without
``adc_valid`` is ignored. The first result of a pulse can leave no earlier
than the channel's 32nd sample plus the pipeline latency. The bus is ignored
while ``rst_n`` is asserted and for two cycles after it ends.

Phase stream
------------

A result is transferred on each ``clk`` edge at which ``phase_valid`` and
``phase_ready`` are both 1. ``phase_valid``, ``phase_data``,
``phase_channel`` and ``phase_last`` hold until the transfer. ``phase_ready``
may change in any cycle, and a cycle with ``phase_ready`` at 0 stalls the
stream with no loss or repeat. Within a pulse the channels leave in
increasing order, each at most once. When the queue is full a new result is
dropped and counted in ``DROPS``, and its unwrapped phase is still written,
so that later pulses unwrap correctly. ``phase_last`` follows the rules of
the specification's *Output stream* section. ``phase_valid`` is 0 while
``rst_n`` is asserted.

The queue holds at least eight results, and the output registers hold one
more. No exact depth is given, and a testbench must not assume one. With
``phase_ready`` at 0 from the start of a pulse, the block keeps the first
results of the pulse up to its number of places and drops the rest. You can
therefore measure the places at the ports, as the results of such a pulse
less the drops that ``DROPS`` gains from it. A result is dropped at the
``clk`` edge at which it reaches the full queue. A transfer at an earlier
edge makes room for it, and a transfer at that edge or later does not.

Through-bus
-----------

``thru_out_valid`` and ``thru_out_data`` repeat ``thru_in_valid`` and
``thru_in_data`` exactly two ``clk`` cycles later, on every cycle, whatever
the datapath does. ``thru_in_valid`` is ignored while ``rst_n`` is asserted
and at the first two ``clk`` edges after it ends (at none, with
``test_mode`` at 1), so ``thru_out_valid`` is 0 until the fifth cycle after
``rst_n`` ends (the third, with ``test_mode`` at 1). ``thru_out_data``
repeats ``thru_in_data`` on every cycle, ``rst_n`` included.

APB
---

The slave follows APB3. Its inputs are registered at the pins, so a
transfer takes two wait states: ``apb_pready`` is 1 in the third cycle of
the access phase, for that cycle only, together with ``apb_prdata`` and
``apb_pslverr``. A transfer whose setup phase is first sampled at the first
``pclk`` edge after ``presetn`` ends takes three wait states, because the
reset synchronizer holds the pin registers for that edge and the next. A
write loads, and a read takes its data, at the ``pclk`` edge that raises
``apb_pready``, one edge before the transfer completes: with two wait
states, the third edge after the one that begins the setup phase. A refused
transfer completes in the same time with ``apb_pslverr`` at 1 and no
effect. Reads have no side effect.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``; not reset by ``presetn``, undefined until written
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - bit 0 ``PENDING`` (commit pending or flush in progress), bit 1
       ``CLK_RESET`` (sticky, set when a ``clk`` domain reset is seen; write
       1 to clear; cleared by ``presetn``; after a reset of both domains it
       may read either value), bit 2 ``CLK_IN_RESET`` (live), bit 3
       ``SNAP_BUSY``
   * - 0x008
     - ``COMMIT``
     - WO
     - any write starts a commit
   * - 0x00C
     - ``INFO``
     - RO
     - bits 7:0 ``TAPS``
   * - 0x010
     - ``GAUGE``
     - RW
     - bits 7:0, 1 to 255
   * - 0x014
     - ``LASER_DELAY``
     - RW
     - bits 7:0, 1 to 255
   * - 0x018
     - ``CHANNELS``
     - RW
     - bits 11:0, 1 to 2,560
   * - 0x01C
     - ``SHIFT``
     - RW
     - bits 3:0, 0 to 15
   * - 0x020
     - ``SNAPSHOT``
     - WO
     - any write copies the counters into ``DROPS`` and ``PULSES``
   * - 0x024
     - ``DROPS``
     - RO
     - results dropped by a full queue, at the last snapshot; 0 after
       ``presetn``, kept through ``rst_n`` alone
   * - 0x028
     - ``PULSES``
     - RO
     - pulses started, at the last snapshot; 0 after ``presetn``, kept
       through ``rst_n`` alone
   * - 0x030
     - ``ALERTS``
     - RW1C
     - metal-only and low-power revisions only: bit 0 ``DROPPED`` (sticky, set when a
       result is dropped; write 1 to clear); see *Drop alert*. The base and
       ECO revisions, the 90 MHz grade and the compact derivative refuse
       this address.
   * - 0x100 + 4m
     - ``COEF[m]``
     - RW
     - coefficients ``4m`` to ``4m+3``, one a byte: bits ``8i+3 .. 8i`` hold
       ``ci[4m+i]`` and bits ``8i+7 .. 8i+4`` hold ``cq[4m+i]``;
       ``m`` from 0 to ``TAPS/4 - 1``

Reserved bits read 0 and ignore writes. ``GAUGE``, ``LASER_DELAY``,
``CHANNELS``, ``SHIFT``, ``COEF`` and ``CTRL`` are not reset by either reset
and are undefined until written. The counters behind ``DROPS`` and
``PULSES`` are 32 bits, cleared by ``rst_n``, and wrap.

A ``CTRL`` write and a ``COMMIT`` write reach the ``clk`` domain through
synchronizers. Counting ``clk`` edges at the pins from 1 ns before the
``pclk`` edge at which the write loads, which allows for the two clock
trees' delays:

* ``ENABLE`` governs the samples taken from the third edge on. Those taken
  up to the first edge follow its old value, and one taken at the second
  edge either value.
* A ``COMMIT`` accepted while the datapath is active loads the set at a
  pulse start: never at one taken at the second edge or earlier, surely at
  the first taken at the fourth edge or later, and at one taken at the
  third edge or not.

Refused transfers
-----------------

A transfer is refused, with ``apb_pslverr`` and no effect, when:

* its address is not in the table, or it writes a read-only register or
  reads a write-only one (``COMMIT`` and ``SNAPSHOT`` read as refused),
* it writes ``GAUGE``, ``LASER_DELAY``, ``CHANNELS``, ``SHIFT`` or a
  ``COEF`` word while ``STATUS.PENDING`` is 1,
* it writes a value outside the field's range (``GAUGE`` or ``LASER_DELAY``
  of 0, ``CHANNELS`` of 0 or above 2,560, any bit set above the field),
* it writes ``COMMIT`` while ``STATUS.PENDING`` is 1, or with
  ``CHANNELS <= ceil(GAUGE / 4)``,
* it accesses ``COMMIT``, ``SNAPSHOT``, ``DROPS`` or ``PULSES``, which live
  in the ``clk`` domain, while ``STATUS.CLK_IN_RESET`` is 1, or writes
  ``SNAPSHOT`` while ``SNAP_BUSY`` is 1.

``CTRL`` and ``STATUS`` are always accepted, and so is ``ALERTS`` in the
metal-only and low-power revisions. Every other address, 0x02C included, is refused as
above in every revision.

Drop alert
----------

The metal-only revision adds ``ALERTS`` at 0x030, so that the framer's
firmware can learn with one read whether any result was dropped since it
last cleared the bit, without the snapshot handshake of ``DROPS``.

* Bit 0, ``DROPPED``, is set when the output queue drops a result: the event
  that ``DROPS`` counts. It stays set until a write with bit 0 at 1 clears it,
  or ``presetn``. A write with bit 0 at 0 leaves it as it is. Bits 31:1 read 0
  and ignore writes. Reads have no side effect.
* Where a drop and a clearing write meet in one ``pclk`` cycle, the bit stays
  1. A drop before that cycle is cleared with the bit, and ``DROPS`` still
  counts it.
* ``rst_n`` neither sets nor clears it. A reset of either domain alone,
  ``rst_n`` or ``presetn``, never reads as a drop, whatever the number of
  drops before it.
* ``ALERTS`` is always accepted, also while ``STATUS.CLK_IN_RESET`` is 1.
* A drop at a ``clk`` edge *t* is not recorded if ``presetn`` is asserted at
  any time from the ``clk`` edge before *t* to the one after it. A drop at
  the first ``clk`` edge after ``presetn`` ends is therefore lost, and a drop
  at the second edge is recorded. The release of ``presetn`` in ``pclk``
  does not widen this window. ``DROPS`` counts every drop, recorded or not.

A transfer starts at the ``pclk`` edge that begins its setup phase, after
which ``apb_psel`` is 1 and ``apb_penable`` 0. A drop at a ``clk`` edge *t*
is then seen:

* by every read that starts three ``pclk`` cycles (60 ns) or more after *t*,
* by no read that starts at most one ``clk`` cycle (13.333 ns) after *t*,
* by a read that starts in between or not, as the two clocks' phases fall.

The bound comes from the crossing, as the specification's *Drop alert*
section derives it.

Low-power revision
------------------

The low-power revision has the base revision's ports, pin places and port
budgets, and the ``ALERTS`` register exactly as the metal-only revision
has it (see *Drop alert* above), so that the next chip keeps the alert.
Nothing that you can see at the ports changes with the clock gates:

* Every register reads and writes as in the base revision, with the same
  wait states. A write loads at the same ``pclk`` edge.
* A reset of either domain, the datapath's disable and a commit act as in
  the base revision. The gates take their enables from registers of their
  own domain that these events already reset or load.
* ``scan_en`` at 1 opens every clock gate, so the chains shift as in the
  base revision. In capture, with ``scan_en`` at 0, the gates follow their
  functional enables. ``test_mode`` only bypasses the reset synchronizers.
* Port 1 of D2, D3 and U0 to U4 is clocked only while the ``clk`` domain
  is in reset. That lasts until the second ``clk`` edge after ``rst_n``
  ends, so these ports register their tied chip select at every reset,
  however short the ``rst_n`` pulse, and ``rst_n`` keeps its base-revision
  rules.

The specification's *Low-power revision* section lists the gates and their
enables.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - D1
     - write of sample ``n`` and read of ``n - LASER_DELAY`` in one cycle
     - different words, since ``LASER_DELAY`` is 1 to 255
   * - D2, D3
     - write of bin ``b`` and read of ``b - GAUGE``
     - in different cycles of the bin; the read returns the partner's value
   * - unwrap bank
     - read-modify-write of channel ``c``
     - one channel at a time, every 32 cycles at most; no other access
   * - configuration fields
     - APB write while a commit is pending
     - refused with ``apb_pslverr``; the field keeps its value
   * - ``COMMIT``
     - write while a commit is pending
     - refused with ``apb_pslverr``; the pending commit goes on
   * - ``clk`` domain registers
     - access while ``rst_n`` is asserted
     - refused with ``apb_pslverr``
   * - output queue
     - result while the queue is full
     - result dropped, ``DROPS`` incremented, unwrap state written
   * - active copy
     - commit load and a pulse start in the same cycle
     - the pulse runs on the new set
   * - ``ENABLE``
     - cleared in mid-pulse
     - the pulse ends, complete channels are streamed, the last is marked
