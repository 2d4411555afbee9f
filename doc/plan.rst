Polaris-DAS specification
=========================

Polaris-DAS demodulates one fiber of a distributed acoustic sensing (DAS)
interrogator. It takes the signal and reference-tap baseband from the
acquisition front end, compresses each probe pulse with a matched filter,
forms the differential phase of every channel over a programmable gauge,
removes the laser phase noise measured on the reference tap, and unwraps each
channel's phase from pulse to pulse. The result leaves on a valid/ready stream
towards the packet framer. A 128-bit raw-capture bus from the front end passes
through the block on its way to the trace buffer controller.

The block is one flat level, ``polaris_das``, in sky130hd at 75 MHz, with
eight SRAM macros. Two instances sit on an interrogator chip, one per fiber.
The ports and registers are specified in :doc:`interface`, and the review
of this plan is kept in :doc:`design_review`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 13.333 ns (75 MHz)
     - sample clock: ADC bus, datapath, phase stream, through-bus
   * - ``pclk``
     - 20 ns (50 MHz)
     - APB registers and the commit control, asynchronous to ``clk``

The functional mode is ``func``. In the scan shift mode ``shift`` both clocks
run at 40 ns with ``scan_en`` and ``test_mode`` at 1. Setup is closed at
ss_100C_1v60 with 5% OCV and 0.4 ns uncertainty, hold there and at
ff_n40C_1v95 with 0.05 ns. The ``clk`` tree must have an insertion delay of at
most 3.5 ns and a skew of at most 0.6 ns over every ``clk`` sink, the macros'
clock pins included.

Number formats
--------------

Every value is two's complement unless stated otherwise. A phase angle is a
16-bit unsigned fraction of a turn (2π = 2^16), and an unwrapped phase is a
32-bit value in the same unit. ``sext16(v)`` sign-extends the 16-bit value
``v`` to 32 bits, ``a >>> s`` is an arithmetic shift (rounding towards minus
infinity), and all sums of phases wrap modulo 2^32 or 2^16 as stated.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ADC samples (``adc_sig_*``, ``adc_ref_*``)
     - 10-bit signed
   * - coefficient ``c[k]``, I and Q
     - 4-bit signed each
   * - compressed bin ``y(b)``, I and Q
     - 16-bit signed
   * - laser phase ``θ(n)``, delayed laser phase ``θd(n)``
     - 32-bit unwrapped phase
   * - channel product sum ``S(c)``
     - 35-bit signed, I and Q
   * - channel phase ``ψ(c)``
     - 16-bit angle
   * - streamed phase ``P(c)``
     - 32-bit unwrapped phase

Samples, pulses, bins and channels
----------------------------------

A sample is accepted when ``adc_valid`` is 1 while the datapath is active
(enabled and configured, see below). Accepted samples are numbered ``n`` in
order of arrival. Cycles without an accepted sample advance no counter.

A pulse starts at an accepted sample with ``adc_pulse`` at 1, whose number is
``s``. Its round-trip time ``r = n - s`` counts accepted samples from 0. Bin
``b`` holds the samples ``r = 8b`` to ``8b+7``, and channel ``c`` holds bins
``4c`` to ``4c+3`` (32 samples, 43.6 m). A pulse ends at the earliest of:

* the completion of channel ``CHANNELS - 1`` (its last sample is accepted),
* the next pulse start, which cuts it short,
* the datapath leaving the active state (disable), which also cuts it short.

A bin or channel that is not complete when its pulse is cut short is
discarded. Samples accepted while no pulse is open still enter the filter
window and the laser phase, but form no bin.

Bin ``b`` has a gauge partner only for ``b >= GAUGE``, so channel ``c`` is
computed only if ``4c >= GAUGE``. The first computed channel is therefore
``ceil(GAUGE / 4)``, and a pulse computes the channels ``ceil(GAUGE/4)`` to
``CHANNELS - 1`` unless it is cut short.

Laser phase
-----------

The reference tap is turned into an angle by a vectoring CORDIC, the same one
that the differential phase uses (see `CORDIC`_), with inputs
``x0 = adc_ref_i * 64`` and ``y0 = adc_ref_q * 64`` on 20-bit registers.
Its 16-bit angle ``z(n)`` is unwrapped over the accepted samples::

   θ(n) = θ(n-1) + sext16(z(n) - θ(n-1)[15:0])     (mod 2^32)

with ``θ = 0`` before the first sample accepted after ``rst_n``.

Delay line D1 returns the laser phase ``LASER_DELAY`` accepted samples back,
``θd(n) = θ(n - LASER_DELAY)``, with ``LASER_DELAY`` from 1 to 255. Its value
covers the compressor's group delay and the skew between the two arms.
``θd(n)`` is undefined while ``n - LASER_DELAY`` lies before the first sample
accepted after ``rst_n``, so a pulse should start no earlier than 255 accepted
samples after a reset. The
bin's laser phase is the delayed laser phase at the bin's last sample::

   θb(b) = θd(s + 8b + 7)

Pulse compressor
----------------

The compressor is a complex matched filter on the accepted samples
``x(n) = adc_sig_i + j adc_sig_q``. Its ``TAPS`` coefficients
``c[k] = ci[k] + j cq[k]`` are programmed as the conjugate time reverse of the
chirp. Bin ``b`` of a pulse is the filter output at its last sample::

   acc(b) = sum over k = 0 .. TAPS-1 of c[k] * x(s + 8b + 7 - k)
   y(b)   = sat16((acc(b) + round) >>> SHIFT),  round = 2^(SHIFT-1), or 0 for SHIFT = 0

The product is the plain complex product (``re = ci*xi - cq*xq``,
``im = ci*xq + cq*xi``), and ``sat16`` clamps each part to -32768 .. 32767.
``acc`` is exact (at most 21 bits for 80 taps). The samples
``x(s + 8b + 7 - k)`` may lie before the pulse start, and are then the
samples accepted just before it. Samples older than the first sample
accepted after ``rst_n`` are undefined, so the first ``TAPS`` samples after
a reset feed no valid bin.

``TAPS`` is a multiple of 8 from 48 to 80 and sets the area only. The
compressor is a polyphase decimator: the window is a shift register of
``TAPS - 7`` samples that shifts on each accepted sample, and each of the
``TAPS/8`` complex multiply-accumulates (CMACs) multiplies the fixed window
position ``8j`` by coefficient ``8j + 7 - r mod 8``, so that only the
coefficients rotate. Each CMAC accumulates eight products, and the
``TAPS/8`` partial sums are added in a registered tree once per bin.

Differential phase
------------------

Delay line D2 holds the compressed bins and D3 the bins' laser phases, each
addressed by the bin number modulo 256, so that the partner ``GAUGE`` bins
back (1 to 255) is read before it is overwritten. For each bin
``b >= GAUGE`` of channel ``c``::

   p(b)  = y(b) * conj(y(b - GAUGE))
   S(c)  = sum over b = 4c .. 4c+3 of p(b)                       (35-bit signed)
   d(b)  = θb(b) - θb(b - GAUGE)                                  (32-bit signed, wrapping)
   D(c)  = sum over b = 4c .. 4c+3 of d(b)                       (34-bit signed)
   λ(c)  = (D(c) >>> 2) mod 2^16

``p = (yi*gi + yq*gq) + j (yq*gi - yi*gq)`` where ``g = y(b - GAUGE)``. The
channel sum is normalized before its CORDIC: ``sh`` is the smallest shift
from 0 to 17 for which both ``S_re >>> sh`` and ``S_im >>> sh`` lie in
-2^17 .. 2^17 - 1, and the CORDIC takes ``x0 = S_re >>> sh`` and
``y0 = S_im >>> sh``. Its angle ``φ(c)`` gives the channel phase::

   ψ(c) = (φ(c) - λ(c)) mod 2^16

CORDIC
------

Both CORDICs are the same vectoring algorithm on 20-bit ``x`` and ``y`` and a
16-bit angle ``z``. Pre-rotation: if ``x0 < 0`` then ``x = -x0``,
``y = -y0``, ``z = 32768``, else ``x = x0``, ``y = y0``, ``z = 0``. Then for
``i = 0 .. 13``::

   if y >= 0:  x' = x + (y >>> i);  y' = y - (x >>> i);  z' = z + A[i]
   else:       x' = x - (y >>> i);  y' = y + (x >>> i);  z' = z - A[i]

with ``z`` modulo 2^16 and the angle table
``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``
(``round(atan(2^-i) * 2^16 / 2π)``). The result is the final ``z``. An input
of (0, 0) gives the angle that these steps give, with no special case.

Unwrap
------

Each channel has a 32-bit unwrapped phase ``P`` in the unwrap bank (five
512x32 macros, macro ``c[11:9]``, word ``c[8:0]``). A high-water mark tracks
the channels written since it was last cleared. The mark is cleared at the
start of the first pulse after the datapath becomes active, and at the start
of every pulse that loads a new configuration. Both clears act in order with
the results, after the last result of the earlier pulse. When channel ``c``
arrives with phase ``ψ``::

   if the mark is set and c <= mark:   P = P + sext16(ψ - P[15:0])   (mod 2^32)
   else:                               P = sext16(ψ), mark = c

``P`` is written back and passed to the output queue. The written channels
therefore always form one run from ``ceil(GAUGE/4)`` up to the mark, and a
channel above the mark is never read.

Output stream
-------------

Results leave on the phase stream (see :doc:`interface`). The queue holds at
least eight results. A result that arrives while the queue is full is dropped
and counted, and its unwrapped phase is still written. ``phase_last`` marks
the last streamed channel of each pulse by these rules:

* The newest queued result of the pulse that is still open is held back from
  the output until a later result of the same pulse enters the queue, or the
  pulse ends. A dropped result does not release it.
* When the pulse ends, the held result is released with ``phase_last`` at 1.
* A pulse of which no result entered the queue streams nothing and no
  ``phase_last``.

Configuration and commit
------------------------

The configuration set is ``GAUGE``, ``LASER_DELAY``, ``CHANNELS``, ``SHIFT``
and the ``TAPS`` coefficients. Software writes it into the ``pclk``
registers, which the datapath does not read, and then writes ``COMMIT``. One
commit transfers the whole set into the active copy in ``clk``:

* at the next pulse start while the datapath is active, so that every pulse
  runs on one whole set (the interface's *Registers* gives the first pulse
  start that a commit can reach),
* at once when the datapath is not active, after the pipeline ahead of the
  output queue has emptied.

A load at a pulse start travels down the pipeline with the pulse-start
sample. Each unit takes its new settings when that sample reaches it, so the
previous pulse's tail finishes on the old settings. The commit completes
(``STATUS.PENDING`` falls) once the last unit has taken the set. While a
commit is pending, configuration writes complete at once with
``apb_pslverr`` and no effect. A commit with an illegal set is refused (see
:doc:`interface`).

The datapath is active when ``CTRL.ENABLE`` is 1 and a configuration has been
loaded since the last ``rst_n``. ``ENABLE`` is not part of the set and acts at
once, through a synchronizer, in the window that the interface's
*Registers* gives. When the datapath leaves the active state, the open pulse
ends: its complete channels still in the pipeline are computed and
streamed, the incomplete one is discarded, and the held result is released
with ``phase_last``. A later activation waits for the next ``adc_pulse``.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. ``test_mode`` bypasses both
synchronizers.

``rst_n`` alone resets the ``clk`` domain: the pipeline, the output queue
(``phase_valid`` falls), the high-water mark, the counters, the through-bus
valid flags and the loaded state, so that after ``rst_n`` the datapath stays
idle until the next commit. The ADC bus and the through-bus valid are
ignored during the reset. The ``pclk`` side learns of the reset through a
synchronized flag that the ``clk`` side holds until ``pclk`` acknowledges it,
so that a reset shorter than a ``pclk`` period is still seen. It then sets the
sticky ``STATUS.CLK_RESET`` bit, drops a pending commit or snapshot, and
answers accesses to registers that live in the ``clk`` domain with
``apb_pslverr`` until the acknowledgement has completed. The acknowledgement
is the same flush handshake that follows ``presetn``, and it can only
complete once ``rst_n`` has ended, so ``STATUS.PENDING`` reads 1 (and
configuration writes are refused) from the ``pclk`` cycle after the one in
which ``STATUS.CLK_IN_RESET`` first reads 1 until the handshake completes.
It falls at most 0.3 us after ``rst_n`` ends: the reset synchronizer
releases the ``clk`` domain, and the handshake's request and then its
release each cross to ``clk`` and back. The dropped commit never loads.

``presetn`` alone resets the bus interface and the commit and snapshot
control, but not the configuration fields or ``ENABLE``, so the datapath runs
on unchanged. A commit that was pending either loaded before the reset took
effect or is dropped. After ``presetn`` the commit control shows the commit
as pending, and refuses configuration writes, until a synchronized flush
handshake confirms that the ``clk`` side holds no load request. The active
copy is therefore always wholly old or wholly new. ``STATUS.PENDING`` falls
at most 0.25 us after ``presetn`` ends, or at most 0.5 us where a load begun
at a pulse start is under way when the flush request reaches ``clk``: the
flush waits until the load has reached the last unit, 19 ``clk`` cycles
after it began.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - ``rst_n``, ``presetn``
     - into own domain
     - reset synchronizer
   * - commit request, flush request, snapshot request
     - ``pclk`` to ``clk``
     - two-stage synchronizer, four-phase handshake
   * - commit acknowledge, flush acknowledge, snapshot acknowledge
     - ``clk`` to ``pclk``
     - two-stage synchronizer
   * - ``ENABLE``
     - ``pclk`` to ``clk``
     - two-stage synchronizer of a level
   * - ``clk`` reset flag and its acknowledge
     - both ways
     - two-stage synchronizer, four-phase handshake
   * - configuration fields into the active copy
     - ``pclk`` to ``clk``
     - held stable while the commit is pending, loaded by the ``clk`` side
   * - counter snapshot into the ``pclk`` copies
     - ``clk`` to ``pclk``
     - held stable until acknowledged, loaded by the ``pclk`` side
   * - ``presetn`` into ``clk``, metal-only revision
     - into ``clk``
     - reset synchronizer, for the drop toggle alone
   * - drop toggle, metal-only revision
     - ``clk`` to ``pclk``
     - two-stage synchronizer of a level, then an edge flop

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``adc_capture``
     - port registers for the ADC bus
   * - ``config_sync``
     - commit, flush, snapshot and reset-flag handshakes, enable
       synchronizer, active copy, sample events, counters
   * - ``apb_regs``
     - APB3 slave and the ``pclk`` registers
   * - ``laser_phase``
     - CORDIC and unwrap on the reference tap
   * - ``laser_delay``
     - D1, laser phase ``LASER_DELAY`` samples back
   * - ``pulse_compressor``
     - polyphase matched filter, one bin per 8 samples
   * - ``diff_phase``
     - bin and channel sequencing, D2 (``bin_delay``) and D3
       (``bin_laser_delay``), conjugate products, laser difference, CORDIC
   * - ``phase_unwrap``
     - unwrap bank and high-water mark
   * - ``phase_stream``
     - output queue and phase stream registers
   * - ``thru_bus``
     - two ``clk`` stages for the 129-bit through-bus
   * - wrappers
     - ``sram_256x32``, ``sram_512x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``

The sample events leave ``config_sync`` in the cycle in which the captured
sample is in ``adc_capture``'s registers: ``smp_valid`` (accepted sample),
``smp_start`` (pulse start, with ``smp_valid``), ``smp_load`` (the start
loads the active copy), ``smp_clear`` (the start clears the high-water mark)
and ``smp_stop`` (a one-cycle event with no sample, when the datapath leaves
the active state). The active copy changes at the clock edge that takes a
loading start sample into the compressor window. ``copy_now`` is a one-cycle
pulse, one cycle after a load outside a pulse start, on which every unit
copies its fields from the active copy at once.

The laser path carries the events down with each sample (``lp_*`` after the
CORDIC and unwrap, ``ld_*`` after D1), and the compressor delivers one
``bin_valid`` for each completed bin of an open pulse by the same rules, in
fewer cycles. ``diff_phase`` counts bins on the laser path's events and takes
the compressed bins from a four-entry queue in ``bin_delay``. It emits one
channel slot (``ch_*``) for each computed channel, with ``ch_end`` on the
slot of a pulse's last channel, and slots with no result for a pulse end
(``ch_end``) or a mark clear (``ch_clear``) otherwise, all in event order.
``phase_unwrap`` keeps that order into ``uw_*``, and ``phase_stream`` applies
the queue rules above. Each unit reports ``busy`` while any stage holds a
sample, bin, slot or event.

Floorplan
---------

Data flow west to east along the long side: the ADC bus enters on the west
edge, the laser CORDIC, D1 and the compressor sit in the west, D2, D3 and the
differential phase in the middle, and the unwrap bank and output queue in
the east, beside the phase stream pins on the east edge. The macros stand in
a north and a south row with their pin edges facing the middle band, which
holds the logic, and D1 and U4 stand in the middle band itself.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
   * - north
     - D3, U0, through-bus exit corridor, U1, about 700 um kept free for the
       ECO's exit pins
   * - middle band
     - D1, compressor region, corridor, U4
   * - south
     - D2, APB and scan pins, U2, through-bus entry corridor, U3

The through-bus corridor is 200 um wide at the centre and holds only the
bus's two stages: stage 1 at the entry pins and stage 2 under the north row,
within reach of both the centred exit and the east third of the north edge.
Every macro pin edge in use faces a channel of at least 60 um. The orientation
of each macro and the measured outline are recorded in ``runs/README.rst``.

The outline comes from 46% utilization (standard cells at their scan size,
taps and macros over the core) at about 1.7:1. With the 80-tap netlist
(356,879 um2 of standard cells at scan size, 1,994,830 um2 of macros) that
gives a core of 2,980.34 by 1,754.40 um, 45.96% used once the taps are
placed, inside a die 11.04 um wider on each side and 10.88 um taller at top
and bottom: 3,002.42 by 1,776.16 um, 5,332,778 um2. The floorplan keeps this
outline fixed and only reports the sizing.

The pin orders are the team's own hand-off view and stand in
``flow/pin_order.txt`` for the base revision and ``eco/pin_order.txt`` for
the ECO revision. Each line gives a group's edge, layer, stretch in die
coordinates and the pins in order. The floorplan reads the file, refuses a
port that is missing or listed twice, and spreads each group evenly over
its stretch on the routing tracks. ``make pins`` writes the pin table of the
final layout, with each pin's edge, layer and position.

Power grid
----------

The grid has met1 rails on every row and met4 straps, VDD and VSS 27.2 um
apart and repeating every 54.4 um, which reach the SRAMs' supply pins at the
macro edges. The met4 straps are the block's supply pins. The chip's met5
straps are taken to run west to east at a 150 um pitch, so the drop analysis
feeds the block only where they cross the met4 straps. The strap pitch is
derived in ``runs/power_grid.rst`` for the 3% limit with each SRAM at 6 mW.

Clocking
--------

The ``clk`` pin enters on the south edge beside the through-bus entry. The
tree reaches every ``clk`` sink, the 16 SRAM clock pins included, within
the 3.5 ns insertion delay and 0.6 ns skew that the neighbours' port
registers need, and is built from inverters, whose stages are shorter than
clock buffers' at the slow corner. ``pclk`` has its own tree. The design is
one flat level, so the sign-off's timing is already flat timing and no
separate flat analysis is needed.

Sizes and margins
-----------------

* Channels: 2,560 channels of 32 samples span 81,920 samples, 1.09 ms at
  75 MHz and 112 km at 10.9 m a bin.
* Throughput: one channel every 32 accepted samples, so a channel result
  every 32 cycles with ``adc_valid`` always 1. The unwrap bank sees one
  read-modify-write a channel.
* Compressor: ``TAPS/8`` CMACs, each four 10x4 multipliers; the window holds
  ``TAPS - 7`` samples of 20 bits (1,460 flops at 80 taps).
* Cell count: the first synthesis counted 21,449 cells at 64 taps, and each
  step of 8 taps adds about 1,200. No value from 48 to 80 reaches the
  36,000 cells first estimated, so ``TAPS`` is 80, the nearest, and the
  planned size is corrected to the measured 24,026 cells (8,300 registers)
  of the 80-tap synthesis, before scan, taps and repair.
* Delay lines: D1 needs ``LASER_DELAY + 1`` words of 256, D2 and D3
  ``GAUGE + 1`` words of 256.
* Macro read timing: read data appear after the falling edge, so a capture
  flop at the macro pins has half a period (6.67 ns) less the access time.
  The macros have a typical Liberty view only, so figures that rest on them
  carry a 10% derate and are estimates.

SRAM input slew
---------------

The SRAM views are characterized for input slews up to 0.04 ns only, and
within that range their timing does not move with slew. Setup is 0.103 ns
and hold -0.056 ns at every point of the 0.00125, 0.005 and 0.04 ns index,
on the clock pin and the data pins alike, and the clock-to-output time
depends on the load alone. The timer extrapolates from the last two index
points, so it reports the same figures at 0.2, 0.5 or 1.5 ns, and the error
of every SRAM figure past 0.04 ns is the whole slew dependence that the
views leave out. No sky130hd cell reaches 0.04 ns into a 6.9 fF SRAM pin at
the slow corner (buf_8 gives 0.047 ns into 8 fF with no wire).

The slew dependence is estimated from the sky130hd flip-flop (dfxtp_1) at
ss_100C_1v60, taken in place of the macros' input registers. Its shift from
the value at 0.04 ns is the error of the extrapolation:

.. list-table::
   :header-rows: 1

   * - Slew at the pin
     - Setup, data slew
     - Hold, clock slew
     - Clock to output, clock slew
   * - 0.2 ns
     - +0.066 ns
     - +0.038 ns
     - +0.074 ns
   * - 0.5 ns
     - +0.191 ns
     - +0.111 ns
     - +0.200 ns
   * - 1.5 ns
     - +0.607 ns
     - +0.351 ns
     - +0.505 ns

The setup column is for the falling data edge, the larger of the two. A
slow data edge lowers the hold time and a slow clock edge lowers the setup
time, so in those directions the flat tables err on the safe side.

Every SRAM input, the clock pins included, must stay at or below 0.2 ns at
ss_100C_1v60. At that slew the error stays under 0.1 ns, the margin that
hold repair also keeps, and the SRAM pins keep far more slack than that. A
buf_4 beside a pin drives it at about 0.1 ns, and the clock tree's 0.18 ns
slew aim leaves the SRAM clock pins at 0.12 to 0.16 ns. Note that the timer
compares the cells' 20-80% slews with the views' 10-90% index as they
stand, so 0.2 ns in the timer is about 0.27 ns in the views' own measure.

The clock tree stage gives every SRAM input that the placement puts past
0.18 ns (the bound less 10%) a buf_4 of its own beside the pin, marked
dont-touch so that later repairs keep it. ``make sram-slew`` extracts the
routed layout, times it at ss_100C_1v60 and fails if any SRAM input is past
0.2 ns. Its figures for each revision are in ``runs/README.rst``. Every slew
is still above 0.04 ns, so all SRAM setup, hold and clock-to-output figures
remain extrapolated estimates, with an estimated error of at most 0.06 ns at
the slews of the routed layout.

RTL freeze
----------

The RTL is frozen at commit 39c9643, once the whole sign-off of the routed
layout (run 5k) called for no further RTL change. The synthesized netlist
then holds 23,965 cells as the sign-off counts them (8,300 registers) and
2,299,777 um2 with the eight SRAMs, 356,879 um2 of it standard cells at
their scan size. At 46%
utilization and 1.7:1 that gives the core of 2,980.34 by 1,754.40 um given
under *Floorplan*, and the outline is fixed from here on. Later RTL changes
need a reason from a report, a review or a failing test.

ECO revision
------------

The chip's top-level revision moves the trace buffer controller and
lengthens the front-end and framer routes. That revision still awaits its
owner's approval, so the block ships in two revisions with the same RTL.
The ECO revision changes the functional mode's port budgets and moves the
through-bus exit pins. The shift mode is unchanged.

.. list-table::
   :header-rows: 1

   * - Ports
     - Base revision
     - ECO revision
   * - ADC bus in (``adc_*``)
     - 5.3 ns
     - 6.7 ns
   * - phase stream out (``phase_valid``, ``phase_data``, ``phase_channel``, ``phase_last``)
     - 5.3 ns
     - 6.7 ns
   * - ``phase_ready`` in
     - 6.0 ns
     - 6.0 ns
   * - through-bus in (``thru_in_*``)
     - 6.0 ns
     - 6.0 ns
   * - through-bus out (``thru_out_*``)
     - 5.3 ns
     - 7.3 ns
   * - APB in and out
     - 8 ns of 20 ns
     - 8 ns of 20 ns
   * - exit pins ``thru_out_valid``, ``thru_out_data[127:0]``
     - north edge, 1,411 to 1,591 um, centred
     - north edge, 2,320 to 2,960 um, east third

The ECO is a script in three rounds on the base's routed database
(``eco/``), and the clock tree, every flop and every clock buffer, the
outline and the port list stay as they are. Round 1 times the base against
the new budgets on the base's extraction, takes the fill out, moves the
exit pins and cuts their wires. Round 2 carries each exit port buffer to the
free stretch east of U1, under its new pin, and buffers the wire from stage
2 with every base cell locked and the flops and clock cells held. Round 3
routes the cut nets, repairs antennas, fills and checks the routing. At most
1,000 cells may be added, removed, resized or moved in all, as the
sign-off's frozen check counts them. ``constraints/func.sdc`` stays the
base's, and ``eco/func.sdc`` carries the new budgets.

90 MHz grade
------------

The interrogator family also samples at 90 MHz, so that eight samples make
a range bin of 9.1 m. The 90 MHz grade is a derivative of the released
block with the same function, RTL, ports, macros, outline and floorplan,
built to ``clk`` at 11.111 ns in ``func``. Every other limit stands: the
0.4 ns setup and 0.05 ns hold uncertainty, 5% OCV, ``pclk`` at 20 ns,
``shift`` at 40 ns, the throughput of 32 cycles a channel, the 3% drop,
met4 as the top layer and the outline. The port budgets stay in ns as at
75 MHz, because the neighbours' own delays do not shrink with the period.
The grade is built to the base revision's budgets and exit pins, and the
ECO revision is not redone for it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 75 MHz
     - 90 MHz grade
   * - ``clk`` period
     - 13.333 ns
     - 11.111 ns
   * - register to register at ss, after 0.4 ns uncertainty
     - 12.933 ns
     - 10.711 ns
   * - inside the block for ADC in and phase out (5.3 ns outside)
     - 7.633 ns
     - 5.411 ns
   * - inside the block for ``phase_ready`` and through-bus in (6.0 ns outside)
     - 6.933 ns
     - 4.711 ns
   * - SRAM read capture, half a period
     - 6.667 ns
     - 5.556 ns
   * - ``pclk`` to ``clk`` crossing bound
     - 13.333 ns
     - 11.111 ns

The budgets inside the block count from the mean clock arrival at the
registers, as the port budgets do, and every path also carries the 5% late
and early derates. A period 2.222 ns shorter leaves register paths 2.222 ns
and port paths and the SRAM read captures 1.111 ns less. The datapath of
the released netlist was synthesized for 13.333 ns with ripple carries in
the compressor's multipliers and accumulators, the CORDIC iterations and
the differential phase's partial-product sums, and its sign-off slack of
+0.891 ns at 75 MHz becomes -1.33 ns at 11.111 ns. The grade's synthesis
maps for the shorter period with a 10% late derate that synthesis alone
sees, so that repair and wires leave margin, and builds those sums with
faster carries. No stage is bound by logic depth at 11.111 ns, so the RTL
and the latency are the release's. The figures of each run are in
``runs/grade90.rst``.

Spare cells
-----------

Every layout carries spare cells in its base layers, so that a functional
fix after tape-out needs new metal masks only. The mix follows the two
fixes that the spares must serve:

* A few register bits with a two-flop crossing and their read decode. One
  sticky status bit set from ``clk`` and read on APB takes a toggle flop in
  ``clk`` with an XOR, two synchronizer flops and an edge flop in ``pclk``
  with an XOR, a set and clear term (``a21oi`` or ``o21ai``), an address
  match of two to four NAND and NOR gates, and a 2:1 mux or an AND-OR into
  the read data, with an inverter or a buffer where a net is long: five
  flops and about ten gates.
* A comparator of a configuration field against a fixed value, for example
  a 12-bit channel number: twelve XNOR2 or XOR2 gates with inverters for
  the constant bits, and a tree of NAND2 and NOR2 gates to one output,
  about 25 gates.

A cluster therefore holds 13 cells: two ``dfrtp_1`` (the reset flop of the
design's flop family), one ``inv_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``,
``o21ai_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``buf_2`` and ``buf_4``,
and the ``conb_1`` that ties the cluster's inputs. Either fix takes three
to six clusters close together. Every input of a spare is tied to the LO
output of its own cluster's tie cell, and no output drives anything.

The count comes from the spread. Every logic cell outside the through-bus
corridor must have a complete cluster within 200 um, measured to the
farthest corner of the cluster's outline. The corridor admits only the
through-bus stages and their buffers, which a fix does not reach, so it is
left out of the bar and holds no spares. The standard-cell rows around the
eight macros, with the stretch of the north edge where the ECO revision
moves the through-bus exit, need 49 clusters at 200 um. That gives 637
spare cells, about 2.1% of the placed logic cells, a little above the 2%
aimed at and inside the budget of 450 to 650 cells. The clusters are
denser where logic is dense, because the cover places each new cluster
where it reaches the most logic not yet reached, so the compressor, both
CORDICs, the differential phase, the phase stream, APB and the
configuration synchronizer come first.

The clusters are inserted in the placement stage, after global placement
and the scan stitch, and before the rest is legalized. The cover counts
the logic cells where global placement left them, the SRAM inputs and the
ports at which the tree stage adds buffers, the pins that the ECO
revision's pin order moves, and free rows within 60 um of logic, where
later buffers land. It aims at 190 um, and a cell that the placed clusters
leave beyond 195 um gets a cluster of its own. Gates and ties are
``dont_touch`` and every spare is fixed. The flops stay free for the tree
builder, which stops on a ``dont_touch`` flop, and are ``dont_touch`` once
the tree is built.

Every input of a spare flop is tied low, its clock pin included, so it is
no sink of either clock tree. A fix that uses it joins the clock pin to a
leaf net of the tree of the domain it needs, at a leaf buffer with fanout
to spare. The other choice, the flops clocked by the tree with D tied, was
built first and took the ``clk`` insertion delay at sign-off from 3.422 to
3.922 ns, over the 3.5 ns limit, because the balanced tree had to reach
clusters in the empty north-east corner and the macro channels. With the
clock pins tied, no spare is among the sinks that the tree is balanced to,
and a fix can take either clock. For the frozen clock tree of a metal-only
change this means that no clock cell is added, moved or resized, but the
leaf net that a spare flop joins gains a wire and a sink. The revision's
frozen clock-tree check must allow that sink, and the new flop's arrival
and the leaf's slew are judged by the revision's own sign-off. ``spare_cells.csv``
gives the nearest ``clk`` and ``pclk`` leaf driver of each spare flop.

Spare flops are not in the scan chains. They are inserted after the chains
are stitched and are not scan flops, so a register that a fix builds from
them is not tested by scan.

``make check-spares`` checks each final layout: the count by master and
cluster, every input on its own cluster's tie, no load on any output, every
spare fixed, and a complete cluster within 200 um of every logic cell
outside the corridor. It prints the worst distance and writes the list
that the hand-off carries. The figures of each layout are in ``README.rst``.

The ECO revision starts from the base revision's routed database and its
rounds leave every spare in place, and the 90 MHz grade inserts its own
through the same placement stage.

Drop alert
----------

The metal-only revision adds the ``ALERTS`` register of :doc:`interface` to
the ECO revision, built from the spare cells with new wiring alone. Its
``DROPPED`` bit lives in ``pclk`` and the drop event in ``clk``. ``clk`` is
the faster clock, so the one-cycle drop event can fall between two ``pclk``
edges: it is carried as a level.

* In ``clk``, a toggle flips at the edge after each drop event.
* In ``pclk``, a two-flop synchronizer takes the toggle, an edge flop holds
  the synchronized level of the cycle before, and a change between the two
  sets ``DROPPED``. A set wins over a clearing write in the same cycle.

Resets. The crossing belongs wholly to ``presetn``. The toggle is reset by
``presetn``, released in ``clk`` through a reset synchronizer of its own
(bypassed in ``test_mode`` like the others), and the synchronizer, the edge
flop and ``DROPPED`` by ``presetn`` released in ``pclk``. ``rst_n`` resets
none of them. So:

* ``rst_n`` alone leaves the toggle and the flops that have seen it alone,
  whatever level the toggle stands at, and no change crosses.
* ``presetn`` alone clears the toggle, the synchronizer and the edge flop
  together, while it is asserted, and they agree at 0 when it ends.

A toggle reset by ``rst_n`` would return to 0 after an odd number of drops,
and a synchronizer cleared by ``presetn`` while the toggle stood at 1 would
see a change on release; either would set ``DROPPED`` with no drop. The
price is that a drop at the first ``clk`` edge after ``presetn`` ends, while
the toggle is still held, is not recorded.

Latency. Let *t* be the ``clk`` edge that drops the result (the drop event
is 1 after it), ``Tc`` = 13.333 ns and ``Tp`` = 20 ns. The toggle changes just
after *t* + ``Tc``. The synchronizer's first stage takes it at the first
``pclk`` edge *p* after that, with *p* <= *t* + ``Tc`` + ``Tp`` + d, or one edge
later if that stage resolves to the old level; d, the toggle's clock to
output and wire and the first stage's setup, is about 1 ns. ``DROPPED`` is set
two edges after the first stage takes the level: at *p* + 2 ``Tp``, or *p* + 3
``Tp`` at worst. The APB slave registers its pins, so a read that starts at
edge *s* (the edge that begins its setup phase) takes the bit as it stands
after edge *s* + 2 ``Tp``. The read sees the drop:

* always, if *s* + 2 ``Tp`` >= *p* + 3 ``Tp``, that is *s* >= *p* + ``Tp``,
  which holds for every *s* >= *t* + ``Tc`` + 2 ``Tp`` + d. Since ``Tc`` + d
  < ``Tp``, every read that starts three ``pclk`` cycles (60 ns) after *t*
  sees it.
* never, if *s* + 2 ``Tp`` < *p* + 2 ``Tp``, that is *s* < *p*, which holds
  for every *s* <= *t* + ``Tc``, since *p* comes after *t* + ``Tc``. No read
  that starts within one ``clk`` cycle of *t* sees it.

The bound needs ``Tc`` + d < ``Tp``, 6.7 ns of margin at 75 MHz, and the
synchronizer's reach, which the sign-off's crossing check judges.

Implementation. The change is the RTL's ``ALERTS`` register with its
crossing, carried as a patch on a copy of the RTL, so that the released
layouts rebuild unchanged. It takes seven flops: the toggle, two for
``presetn``'s synchronizer in ``clk``, two synchronizer flops, the edge flop
and ``DROPPED``. That is two more than the spare plan's five, for the reset
synchronizer that the reset rule needs. The gates are an XOR for the toggle,
a mux for the reset bypass, an XOR for the edge, the set and clear term, the
address match, and an AND-OR into the read data and the refusal. The
metal-only revision maps them onto spare cells of the ECO revision's base
layers, with new wiring on mcon and met1 to met4 only, and every cell, the
fill, the outline, the pins, li1 and the layers below it as they are. The
spares used, the nets rerouted and the mask layers that change are in
``runs/metal.rst``.


Compact derivative
------------------

The compact derivative is the base revision in a smaller outline, for
chips that carry two instances of the block. It lays out the base's
synthesized netlist with the same eight macros, ports, pin sides, clocks,
modes, SDC files, port budgets (the base's, with the exit pins centred) and
spare plan, at 60% utilization in place of 46%. No ECO revision and no speed
grade of it are built. Its limits are the base's with the outline replaced
by a die area of at most 4,110,000 um2, and its settings stand in
``compact/compact.mk``, so that it runs the base's flow scripts.

Outline. Utilization is measured as for the base: standard cells at their
scan size, taps and macros over the core. At 60%, with taps at 1.6% of the
free core, the base's netlist needs a core of 3,972,245 um2. The north row
sets the width: D3 (479.78 um), a pin channel of 60 um and U0 (683.1 um)
must fit west of the corridor, whose half is 85 um, so the core is at least
2 x 1,307.88 = 2,615.76 um wide, 2,616.14 um on the site grid. The height
follows from the area, 1,517.76 um (558 rows), a ratio of 1.72:1. The die
adds the base's margins of 11.04 and 10.88 um a side: 2,638.22 by
1,539.52 um, 4,061,600 um2, 23.8% smaller than the base's 5,332,778 um2.
With its 24,000 taps the floorplan measures 59.98%.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
   * - north
     - D3 (MY), a 60 um channel, U0 (R0), through-bus exit corridor, U1 (MY),
       540 um of rows to the east edge
   * - middle band
     - D1 (R0), compressor region, corridor, U4 (R0) 120 um from the east
       edge
   * - south
     - D2 (R180), a 60 um channel, U2 (MX), through-bus entry corridor with
       ``clk`` and ``rst_n``, U3 (R180), the APB and scan pins on the rows
       east of U3

Macros. The macros keep the base's rows and orientations, so every pin edge
in use faces the middle band or a channel. The rows stand flush with the
core's north and south edges, and the middle band between them is
684.7 um high. D1 and U4 stand 120 um in from the west and east edges, as in
the base, for the ADC capture flops and the output queue.

Pin channels. The channels between D3 and U0 and between D2 and U2 take
the port-0 side edges of both macros, which carry 9 pins on the 1 kbyte
macro (``addr0[7:1]``, ``csb0``, ``web0``) and 10 on the 2 kbyte one. The
rest of the port-0 pins (72 to 74 a macro) stand on the data edges that
face the middle band. Nineteen pins need a few um of tracks, so the
channel is sized by the input buffers that the tree stage puts at the pins
and by the 15 um halos, and the plan's 60 um holds. The measured channel is
60.26 um.

Corridor. The corridor is 170 um wide at the centre. Each through-bus stage
is 129 flops, set in rows at a pitch of the flop and four sites, which fits
eight rows in 170 um against seven in the base's 200. The bus's 129 wires
cross the die on met2 and met4, which take 59 um and 118 um of tracks at
their 0.46 and 0.92 um pitches, and the entry and exit pins take 150 um of
each edge at a 1.16 um spacing. The corridor is a placement region of the
bus's own, as in the base.

Compressor region. The compressor's 9,889 cells (113,609 um2) are kept
between D1's east channel and the corridor, 20 um clear of it, at half
density: 543 by 419 um, against 711 by 324 um in the base.

Pin groups. The groups keep their edges and layers. The ADC bus and the
phase stream stay centred on the middle band (west 669.76 to 869.76 um,
east 649.76 to 889.76 um). The through-bus entry and exit take 1,244.28 to
1,394.28 um of the south and north edges, centred on the die, and ``rst_n``
and ``clk`` stand just west of the entry (1,234.28 to 1,244.28 um). The APB
and scan pins move from the channel between D2 and U2, which is now 60 um
wide, to the south edge east of U3 (2,110.00 to 2,307.52 um). ``clk`` stays
at the centre: from the south-east its longest branch to the ADC capture
flops would grow by 0.3 to 0.5 mm. The pin order is ``compact/pin_order.txt``.

Power grid. The grid, straps, feed points and drop rule are the base's on
the smaller outline. The feed points of the chip's met5 straps are written
by the compact's floorplan, as for the base.

Clock tree. The tree stage builds six trial trees (leaf spans of 60, 50
and 40 um, each with an open leaf size and with at most six sinks a leaf),
times each at the slow corner, takes it back and keeps the shortest. The
stage stops above 3.2 ns, since sign-off's extraction read the first
compact tree 0.21 ns later than the stage's estimate, against the 3.5 ns
limit. The cause is in ``runs/spares.rst`` and the runs in
``runs/compact.rst``.

Spare cells. The spare plan is the base's: the same mix, every logic cell
outside the corridor within 200 um of a complete cluster, tied inputs and a
fingerprint of the base layers. The count is the cover's alone, 36
clusters of 13 cells (468 cells), with no clusters added toward a target.
The two flops of a cluster are ``sdfrtp_1``, the reset flop of the scan
family, with ``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` on the
cluster's tie. A fix that builds a register from one joins it to a chain
by metal alone: it takes ``SCE`` to ``scan_en``, ``SCD`` to the ``Q`` of
the flop before it in a chain of the same clock, and the ``SCD`` of the
flop that followed to its own ``Q``, so the chain grows by one flop. The
scan shift check then finds the flop on the chain and shifts the chain at
its new length. It counts spare scan flops that no chain holds apart, so
the check passes either way, and a fix must also check that its chain
still ends on a flop with a reset and not on a synchronizer's first stage.

Low-power revision
------------------

The low-power revision is the next full-mask revision of the base. It has
new RTL with clock gating, a new netlist and a new layout in the base's
outline, floorplan, pin order, corridor, power grid and port budgets, with
the through-bus exit pins centred. Its limits are the base's with one goal
added: workload power at tt of at most 105.0 mW, the eight SRAMs counted at
6 mW each. The sign-off configuration is ``signoff/polaris_das_lowpower.toml``,
and its settings are in ``lowpower/lowpower.mk``. Its ECO revision is not
built.

Where the power goes. The base's sign-off power run on the design's own
workload (run P0 in ``runs/lowpower.rst``) gives 129.43 mW. 48.0 mW of it
are the eight SRAMs at 6 mW each, which no design change moves.

============================  ========  ==========================================
Group                          mW        Note
============================  ========  ==========================================
SRAMs, from their typical      29.48     2.080 a port of a 512x32 macro and 1.444
view                                     a port of a 256x32 macro, charged at
                                         every edge of ``clk0`` and ``clk1``
                                         whatever the chip selects say
Clock network                  12.88     1,351 cells of the ``clk`` and ``pclk``
                                         trees
Registers                      27.46     8,300 flops, all on the free clock but
                                         the coefficient words and accumulators
Combinational logic            11.61
SRAMs at 6 mW each             48.00     fixed
Total                          129.43
============================  ========  ==========================================

The two ports of a macro have the same clock-pin energy in the typical
view, so each port carries half of the macro's view power.

Budget. Each change below is estimated from run P0 and the duty of its
clock on the workload.

===========================================  ==========  ==========================
Change                                        Saves, mW   Basis
===========================================  ==========  ==========================
Port 1 of D2, D3 and U0 to U4 gated, open     13.29       2 x 1.444 + 5 x 2.080, no
only in reset                                             edge after reset
Port 0 of U0 to U4 gated to its selects       10.28       5 x 2.080, less U0's two
                                                          edges a channel
Port 0 of D2 and D3 gated to its selects      2.17        2 x 1.444 x 3/4, two
                                                          edges a bin of 8 cycles
Register banks behind gates                   3 to 6      clock-pin power of the
                                                          gated flops and their
                                                          leaf nets
Gate cells on the free clock                  -0.5        about 40 latch-based gates
===========================================  ==========  ==========================

The estimate is 129.43 - 25.7 - (3 to 6) + 0.5, about 98 to 101 mW, which
leaves 4 to 7 mW under the goal for what the estimate misses. The SRAM
figures rest on their typical view and are estimates.

Clock gates
~~~~~~~~~~~

Every gate is the ``clock_gate`` wrapper, a latch-based ``sdlclkp`` with
``scan_en`` on its test enable, so every gate is open in scan shift and
follows its functional enable in capture, where the enable logic is then
tested. The release's 23 gates move from ``test_mode`` to ``scan_en`` too,
and ``test_mode`` keeps only its job at the reset synchronizers. A gate's
enable is formed from flops of the gate's own clock domain, synchronizer
outputs included, never from the other domain, straight from a port or
from a macro output, and it covers every condition in which its flops
change. The gated flops load on every gated edge, so the load multiplexers
that the gates replace are removed (the netlist's enable flops fall from
1,072 to 75). The revision's RTL has 95 gates, and 6,060 of its 8,309
flops stand behind one.

Duty is the share of ``clk`` or ``pclk`` edges that the gate passes in the
workload run after its first reset (16,558 ``clk`` and 11,039 ``pclk``
cycles).

==================================================  ============================  ===========  ========================================  =============
Gate                                                Clocks                        Flops        Enable                                    Duty
==================================================  ============================  ===========  ========================================  =============
D2 and D3 ``g_port0_gated``                         macro ``clk0``                pin          ``mem_write | mem_read``, which drives    22.7%
                                                                                               ``csb0``
U0 to U4 ``u_port0_gate``                           macro ``clk0``                pin          the bank's read or write select, which    U0 5.0%, U1
                                                                                               drives ``csb0``                           to U4 0
D2, D3, U0 to U4 port 1 gates (7)                   macro ``clk1``, tied          pin          ``clk`` domain in reset (the reset        0 after reset
                                                                                               synchronizer's second flop)
D2 and D3 read capture                              ``rd_data``                   32, 18       ``rd0_pending``                           11.1%
U0 to U4 read capture (5)                           ``rd_data``                   32 each      ``rd_pending``                            U0 2.2%
Compressor window (release)                         window                        1,460        ``smp_valid``                             98.2%
Compressor accumulators (release)                   accumulators                  360          ``product_valid``                         98.2%
Compressor adder tree, levels 1 to 3                partial sums                  160, 88, 44  ``acc_done`` and each level's done        12.0%
Compressor shift and output                         ``shifted_*``, ``bin_i/q``    46, 32       ``total_done``, ``scaled_done``           12.0%
D2 bin queue entries (4)                            entry ``k``                   32 each      ``bin_valid`` and write pointer ``k``     3.0%
Differential phase configuration copy               ``gauge``, ``channels``       20           loading pulse start or ``copy_now``       1 edge
Differential phase bin stage                        ``bin_*``, ``channel_index``  71           ``bin_live``                              11.6%
Differential phase sums                             ``laser_sum``, ``sum_re/im``  18, 35, 35   compute stages 3, 6 and 7, 8 and 9        11.1 to 22.2%
Differential phase normalization and CORDIC input   ``norm_*``, ``cordic_x/y``    33, 40       slot stages 10 and 11                     2.8%
Differential phase CORDIC stages 0 to 14 (15)       stage registers               44 to 84     the stage's valid flag                    2.8%
Differential phase result                           ``ch_index``, ``ch_psi``      28           the CORDIC's valid flag                   2.8%
Unwrap stages 0 to 4 (5)                            issue to output stage         29 to 60     the stage's valid flag                    2.8%
Output queue entries (8)                            entry ``k``                   44 each      accepted result and write pointer ``k``   0.35%
Active configuration copy (release)                 active copy                   672          ``smp_load | load_direct``                1 edge
Pulse, drop and held counters                       counters                      32, 32, 64   ``smp_start``, ``drop_event``,            rare
                                                                                               ``snap_take``
Coefficient words (20, release)                     ``pclk``, word ``m``          32 each      write decoded in the setup phase          1 edge
APB configuration fields                            ``pclk``, five fields         33           write decoded in the setup phase          0.05%
APB read data                                       ``pclk``, ``apb_prdata``      32           access phase from the pin registers       0.33%
Counter snapshot                                    ``pclk``, ``snap_*``          64           synchronized acknowledge                  1 edge
==================================================  ============================  ===========  ========================================  =============

The instance names are in the RTL patch, and the synthesized netlist keeps
one ``sdlclkp`` for each gate. D1 is written and read every sample and
keeps the free clock on both ports. The laser CORDIC takes a sample every
cycle and keeps free stage clocks. The five APB configuration fields share
one gate, since no field reaches 16 flops, and keep their own address
enables under it. ``entry_last`` of the output queue, the output registers
(their load comes from ``phase_ready``), the sticky bits that set without
an access and every bank below 16 flops stay on the free clocks.

Tied ports. Port 1 of D2, D3 and U0 to U4 is tied deselected (``csb1`` high,
``addr1`` zero). Its gate is open from the assertion of ``rst_n`` until the
synchronizer releases the ``clk`` domain, so the macro registers its tied
chip select at every reset and then rests. The enable comes from the
synchronizer's flop, not from the ``test_mode`` bypass after it. It changes
asynchronously only when ``rst_n`` is asserted, and the gate's latch then
either keeps its 0 while the clock is high or passes the 1 while it is low,
so no short pulse is formed.

APB writes. The block registers ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr`` and ``apb_pwdata`` at the pins and decodes each access from
those copies. A write is decoded in its setup phase into ``field_select``
or ``coef_select``, which is high for exactly the access phase, and the gate
enable is that flop and the access's write strobe. The fields and words
load ``apb_pwdata`` at the same ``pclk`` edge as in the base revision, with
the same wait states, and a write refused in its access phase opens no
gate. ``psel_q`` stays out of the setup decode, because the synchronizer
holds it low for two edges after ``presetn`` and a write whose setup phase
falls there must still load.

Gated reads. A gated macro keeps its read data from the falling edge of its
last clock pulse until the capture flop takes it on the next rising edge.
Every capture register loads on the rising edge right after the selected
one, from a flop set on the selected edge.

Resets, disable, commit and test. The gates need nothing from the resets
beyond the flops that form their enables.

====================  ========================================================
Event                 Effect on the gates
====================  ========================================================
``rst_n`` asserted    The event flags, valid chains and memory selects reset,
                      so every ``clk`` gate built on them closes. The tied-port
                      gates open until the synchronizer releases the domain.
                      Counters and the differential phase's configuration copy
                      reset asynchronously and need no edge.
``presetn`` asserted  The setup decodes, pin registers and snapshot state
                      reset, so the ``pclk`` gates close. The configuration
                      fields keep their values, as in the base revision.
Datapath disabled     ``smp_valid`` falls and the window and accumulator gates
                      close. Each later gate opens only for the slots still in
                      flight.
``COMMIT``            The active-copy gate opens for one edge at the next
                      pulse start, or at once while the datapath is disabled.
                      The differential phase's copy gate opens when the
                      loading pulse start reaches it, or on ``copy_now``.
``scan_en`` at 1      Every gate is open for shift.
``test_mode`` at 1    No effect on a gate. It bypasses the reset synchronizers.
====================  ========================================================

Layout
~~~~~~

The layout is the base's: outline, floorplan, pin order with the exit pins
centred, corridor, power grid and feed points, and port budgets, taken
from ``flow/settings.mk`` with the revision's own settings in
``lowpower/lowpower.mk``. It lays out its own netlist, synthesized from its
own RTL in ``build/polaris_das_lowpower``. The spare plan is the base's,
with the compact's scan-family spare flop (``sdfrtp_1`` with its scan
inputs tied) and the cluster count of the cover alone.

Clock tree. The tree stage builds twelve trial trees (leaf spans of 70 to
40 um, with an open leaf size and with six or eight sinks a leaf), each
with the gates copied by the builder so that each copy drives a leaf
cluster in place of a leaf buffer. Of the trials under the stop it keeps
the one with the least clock-network capacitance, the pins' capacitance
and the nets' spanning length at the clock layer's capacitance. The stop
was meant to be 3.2 ns at ss, which keeps room for the growth from
routing and extraction against the 3.5 ns limit. No trial of the gated
netlist came under it, because the builder balances the whole tree to the
gated branches, so the revision's stop is 3.4 ns and the miss is listed as
open. The runs are in ``runs/lowpower.rst``.

Macro clock edges on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An open clock gate, or a tied port that is still clocked, changes no output,
so no function test can find it. The macro clock pins are judged instead by
the rising edges that they see over the testbench's workload run
(``+test=workload``). A gated port must see exactly the cycles in which its
chip select is active, a tied port at least one edge while the ``clk``
domain is in reset and none after it, and D1, which keeps a free clock on
both ports, every cycle. ``make lowpower-edges`` counts the edges at all 16
pins on the revision's RTL, ``make lowpower-edges-netlist`` does the same
on a netlist, and both read their expected figures from the table below, so
you change a figure here and nowhere else.

The count starts at the third rising edge of ``clk`` after ``rst_n`` is
released and ends with the run. The reset synchronizer releases the ``clk``
domain at the second edge, and a tied port's gate may still pass that edge.
The edges from the assertion of ``rst_n`` up to that point are counted
apart, and a tied port without one has never registered its chip select.
Beside the edges, the check counts the cycles in which each chip select is
active, sampled in mid-cycle, and a gated port must match the table in both.

The workload loads one set while the datapath is disabled and then streams:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``GAUGE``, ``CHANNELS``
     - 16, 96
   * - pulses *P*, back to back
     - 5, each of ``CHANNELS`` x 32 = 3,072 samples
   * - samples outside a pulse
     - 300 before the first pulse and 600 after the last

A sample outside a pulse forms no bin. Each pulse runs to the end of its
last channel, so it completes 4 x ``CHANNELS`` = 384 bins and computes the
channels ``ceil(GAUGE/4)`` = 4 to 95, that is *C* = ``CHANNELS`` -
``ceil(GAUGE/4)`` = 92 channels of 4 bins.

* D2 and D3 share one request. Every bin is written once, and every bin of
  a computed channel first reads its partner once, in the cycle after the
  bin completes, one cycle ahead of the write. Each macro is therefore
  selected in *P* (4 ``CHANNELS`` + 4 *C*) = 5 x (384 + 368) = 3,760
  cycles.
* The computed channels all lie in U0 (``c[11:9]`` = 0). Each is written
  once in every pulse and read once in every pulse but the first, because
  the first pulse after the datapath becomes active clears the high-water
  mark. U0 is selected in (2 *P* - 1) *C* = 9 x 92 = 828 cycles, and U1 to
  U4 in none.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Pin
     - Clock
     - Rising edges
   * - D1
     - ``u_laser_delay.u_sram.u_macro``
     - ``clk0``
     - free
     - every cycle
   * - D1
     - ``u_laser_delay.u_sram.u_macro``
     - ``clk1``
     - free
     - every cycle
   * - D2
     - ``u_diff_phase.u_bin_delay.u_sram.u_macro``
     - ``clk0``
     - gated
     - 3,760
   * - D2
     - ``u_diff_phase.u_bin_delay.u_sram.u_macro``
     - ``clk1``
     - tied
     - 0
   * - D3
     - ``u_diff_phase.u_bin_laser_delay.u_sram.u_macro``
     - ``clk0``
     - gated
     - 3,760
   * - D3
     - ``u_diff_phase.u_bin_laser_delay.u_sram.u_macro``
     - ``clk1``
     - tied
     - 0
   * - U0
     - ``u_phase_unwrap.g_bank[0].u_sram.u_macro``
     - ``clk0``
     - gated
     - 828
   * - U0
     - ``u_phase_unwrap.g_bank[0].u_sram.u_macro``
     - ``clk1``
     - tied
     - 0
   * - U1
     - ``u_phase_unwrap.g_bank[1].u_sram.u_macro``
     - ``clk0``
     - gated
     - 0
   * - U1
     - ``u_phase_unwrap.g_bank[1].u_sram.u_macro``
     - ``clk1``
     - tied
     - 0
   * - U2
     - ``u_phase_unwrap.g_bank[2].u_sram.u_macro``
     - ``clk0``
     - gated
     - 0
   * - U2
     - ``u_phase_unwrap.g_bank[2].u_sram.u_macro``
     - ``clk1``
     - tied
     - 0
   * - U3
     - ``u_phase_unwrap.g_bank[3].u_sram.u_macro``
     - ``clk0``
     - gated
     - 0
   * - U3
     - ``u_phase_unwrap.g_bank[3].u_sram.u_macro``
     - ``clk1``
     - tied
     - 0
   * - U4
     - ``u_phase_unwrap.g_bank[4].u_sram.u_macro``
     - ``clk0``
     - gated
     - 0
   * - U4
     - ``u_phase_unwrap.g_bank[4].u_sram.u_macro``
     - ``clk1``
     - tied
     - 0
