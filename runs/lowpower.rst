Low-power revision
==================

The low-power revision is the base with clock gating, built from its own
RTL (``rtl/`` with ``metal/alerts.patch`` and ``lowpower/lowpower.patch``
applied by ``make lowpower-rtl``) in ``build/polaris_das_lowpower`` with the
settings of ``lowpower/lowpower.mk``, and signed off with
``signoff/polaris_das_lowpower.toml`` against the base's limits and a
workload-power goal of 105.0 mW. The specification's *Low-power revision*
section gives the gates and the budget. The runs below were made at 8
threads, the flow's pinned count.

Where the power goes (run P0)
-----------------------------

Run P0 is the base's sign-off power check on release 1.5's base layout,
rebuilt by ``make finish`` at commit 3a0233e:

.. code-block:: text

   signoff run -j 4 --only power --out build/signoff/base_power signoff/polaris_das.toml
   PASS  power        4 of 4 items passed, 197 s
   figures: power_mw=129.43

``scripts/power_table.py`` sums its instance table (``power/instances.tsv``)
by unit and by group. The groups match the run's own figures (clock 12.88,
sequential 27.46, combinational 11.61 and macro 77.48 mW). Registers and
macros carry their instance names, so they go to their unit directly. The
logic between registers has lost its hierarchy in synthesis, so each such
cell, repair buffers included, goes to the unit of the cells it drives, as
the final netlist connects them. The clock tree stands apart.

=============================  ======  =========  =========  ===========  ========  ========
Unit                           Flops   Clock, mW  Registers  Logic, mW    SRAMs     Total
=============================  ======  =========  =========  ===========  ========  ========
``u_phase_unwrap`` (U0-U4)     379     0          1.27       0.04         50.80     52.12
``u_diff_phase`` (D2, D3)      1,893   0          6.43       0.79         17.78     25.00
``u_pulse_compressor``         2,778   0.01       12.42      5.64         0         18.06
Clock tree                     0       12.84      0          0            0         12.84
``u_laser_delay`` (D1)         45      0          0.20       0.03         8.90      9.13
``u_laser_phase``              832     0          3.22       0.84         0         4.05
``u_thru_bus``                 258     0          1.25       2.39         0         3.64
``u_phase_stream``             416     0          1.53       0.03         0         1.56
``u_config_sync``              897     0          0.71       0.21         0         0.92
``u_adc_capture``              42      0          0.17       0.23         0         0.40
``u_apb_regs``                 756     0.03       0.25       0            0         0.28
Top level and physical cells   4       0          0.01       1.42         0         1.43
Spare cells                    98      0          0          0            0         0
Total                          8,398   12.88      27.46      11.61        77.48     129.43
=============================  ======  =========  =========  ===========  ========  ========

The SRAM column holds each macro's typical-view power plus the 6 mW that
the limits add to each. The view charges the same energy at every edge of
``clk0`` and of ``clk1``, whatever the chip selects say, so each port
carries half: 2.080 mW a port of a 512x32 macro (U0 to U4) and 1.444 mW a
port of a 256x32 macro (D1 to D3). These figures rest on the typical view
and are estimates.

Each register bank's load rate on the workload is the duty of its gate in
the revision, since both revisions run the same workload and load the same
banks in the same cycles: 1 cycle in 8 to 9 for the compressor's adder
tree, shift and output registers (12.0%) and the differential phase's bin
stage (11.6%), 1 in 36 for the differential phase's CORDIC, result and
unwrap stages (2.8%), 1 in 33 for each bin-queue entry (3.0%), 1 in 290
for each output-queue entry (0.35%), and one load in the whole run for the
active configuration copy (672 flops) and the coefficient words. The
specification's *Clock gates* table gives every gate's duty, counted on the
revision's RTL by a monitor on every gate in the workload run. The
compressor's window and accumulators load on 98.2% of cycles.

The clock tree (runs L1 to L8)
------------------------------

The revision's RTL has 95 gates, 72 of them new, and the netlist places
and globally routes like the base's (placement at 46.5%, no change to the
floorplan). The tree was the hard part. Each run below built the tree
stage on the same placement, at 8 threads, and read the slow-corner ``clk``
arrival that the stage's own stop reads.

Run L1 built the six trials of the compact (leaf spans of 60, 50 and 40 um,
each with an open leaf size and with six sinks a leaf). Every trial came out
over the 3.2 ns stop, the best at 3.372 ns (50 um, six sinks, 82.75 pF of
clock nets), and the stage stopped as it should. The same placement with
the metal-only RTL, which has only the release's 23 gates, gave 2.996 ns.

Run L2 lifted the stop to read the trees. On the 60 um open tree (3.994 ns)
the latest sink was port 1 of D2:

.. code-block:: text

   clkbuf_leaf_186_clk                      clkinv_4     3.510 ns
   u_diff_phase.u_bin_delay.u_sram.g_port1_tied.u_gate.u_cell
                                            sdlclkp_1    3.905 ns
   clkbuf_0__00573_                         clkbuf_16    4.314 ns
   u_diff_phase.u_bin_delay.u_sram.u_macro/clk1          4.336 ns

The builder sizes each gate by its load (sdlclkp_1 on a macro pin), roots
a tree of its own behind it with a root buffer, and balances the rest of
the tree to these branches. On the 50 um tree with six sinks the latest
sinks were register banks behind gates (unwrap stage 0, CORDIC stage 0), a
gate of 0.62 ns and two inverters behind it, and every other branch was
padded to within 0.3 ns of them. So the depth comes from every gated
branch, not from one far gate, and leaving out one far gate would not bring
the tree under the stop.

Runs L3 to L5 tried what the builder offers against that.

================================================  ====================  ==========================================
Run                                               Best trial, ns        What happened
================================================  ====================  ==========================================
L3, gates copied by the tree builder              3.445 (40 um, 6)      copies drive leaf clusters, 68 to 80 pF
L4, small gates marked as leaves of the tree      3.17 to 3.85 spread   a gate driving up to 44 flops left 1.71 ns
                                                                        of slew at a register, and the 14 macro
                                                                        gates alone gave 4.42 to 4.89 ns
L4, gated nets left out of the build              6.26                  the gated branches are not balanced
L5, twelve trials                                 3.372 (50 um, 6)      leaf spans of 70 to 40 um, sizes open, 6
                                                                        and 8
L5, twelve trials with copies                     3.328 (45 um, 6)      80.09 pF
Skew limit 0.5 ns, or clock buffers in the list   3.84 or more          scratch sessions, same placement
================================================  ====================  ==========================================

No trial of the gated netlist came under 3.2 ns, so the stop was moved to
3.4 ns for this revision, and the miss stands in the open items. Run L6
built the layout with the twelve trials and gate copies (45 um with six
sinks, 3.328 ns, the only trial under 3.4 ns) and read 94.55 mW in the
sign-off's power check. Its sign-off stopped at ``rtl``: the reader found
memories with several write clocks, because the CORDIC stages, the bin
queue and the output queue wrote elements of one array behind different
gates. The RTL now keeps each stage's or entry's register in a scope of its
own and the arrays as wires, with no change of function (the locked
testbench and the ``ALERTS`` bench pass on it).

Run L7 is the released build, synthesized again from that RTL (24,302
cells, 8,309 flops) and placed again. Its trials reached 3.268 to 5.663 ns;
the one kept is 40 um with six sinks, 3.268 ns and 80.95 pF of clock nets,
the only trial under the stop (the same estimate gives 67.2 pF on the
base's tree). The builder reports 2.812 to 3.042 ns of ``clk`` latency
with 229.7 ps of skew, and 181.2 ps of slew at a register. The 95 gates
became 852 copies, each driving a leaf cluster in place of a leaf buffer
(411 ``sdlclkp_1``, 397 ``sdlclkp_2`` and 44 ``sdlclkp_4``), with 1,766
tree cells against the base's 1,351 and 23 gates. L7 routed with setup
+0.750 ns and hold +0.094 ns at the router's extraction and no violation
left. Rebuilding L6 from the tree stage gave the same tree, byte for byte.

Run L8 sets every gate on an SRAM clock pin to ``sdlclkp_4`` at the tree
stage, after ``sram-slew`` on L7 read 0.21 to 0.23 ns at six SRAM clock
pins against the 0.2 ns bound. The tree is L7's, at 3.268 ns and 80.96 pF
at the stage, and the worst SRAM input slew is now 0.165 ns (12 gates
changed). L8 is the released layout.

Global routing of run L8 ended with 95 overflowing tracks on 84 gcell
edges, none short of tracks (65 of them on met2), against 28 on 21 edges in
the base, and detailed routing left no violation. The setup and hold
checks of the clock gates are timed with the rest at every corner in the
sign-off's slack group, and the worst setup path at ss ends in the
compressor's product stage (+0.814 ns at sign-off). Where the overflow
stands is read in *Congestion of run L8* below.

Sign-off of run L8 (run P1)
---------------------------

.. code-block:: text

   signoff run -j 8 --out build/signoff/polaris_das_lowpower signoff/polaris_das_lowpower.toml
   PASS  slack        48 of 48 items passed, 330 s
   PASS  power        4 of 4 items passed, 375 s
   PASS  clocks       16 of 16 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  drc          3 of 3 items passed, 1151 s
   figures: ... power_mw=95.975 ... setup_slack_ns=0.81393 hold_slack_ns=0.090869 ...
   SIGNOFF FAIL polaris_das_lowpower (not signed off): 29 passed; failed: record

Every group passed. The record failed only because this run was made
without ``--record``, before ``runs/signoff.csv`` had the revision's row;
the release run records it. Setup is +0.814 ns at ss and hold +0.091 ns.

Run P2 repeated that sign-off with ``--record`` at commit 82a0e86 and gave
SIGNOFF PASS (29 passed), writing the revision's row of
``runs/signoff.csv``. The release's run 12b rebuilt L8 from an empty folder
at commit b89c2fc to the same fingerprint and sign-off row.

Power before and after. Run P0 is the base and run P1 the revision, on the
same workload at tt, summed by ``scripts/power_table.py``.

=============================  =========  =========  ========
Group                          P0, mW     P1, mW     Change
=============================  =========  =========  ========
SRAMs, from their typical      29.48      3.77       -25.71
view (estimates)
SRAMs at 6 mW each             48.00      48.00      0
Clock network                  12.88      14.89      +2.01
Registers                      27.46      17.96      -9.50
Combinational logic            11.61      11.36      -0.25
Total                          129.43     95.98      -33.45
=============================  =========  =========  ========

The clock network gains the 852 gate copies (about 1.7 mW, 95 gates in the
RTL) and 415 more tree cells, while the leaf buffers that the copies replace
and the SRAM clock pins no longer switch. Each SRAM now draws from its view
only in the cycles in which a port is selected: 0.34 mW each for D2 and D3,
0.12 mW for U0 and 0.02 mW for each of U1 to U4, while D1 stays at 2.90 mW.

=============================  ======  ============  ============
Unit                           Flops   P0 total, mW  P1 total, mW
=============================  ======  ============  ============
``u_phase_unwrap`` (U0-U4)     379     52.12         30.63
``u_diff_phase`` (D2, D3)      1,893   25.00         15.51
``u_pulse_compressor``         2,778   18.06         16.59
Clock tree                     0       12.84         13.18
``u_laser_delay`` (D1)         45      9.13          9.13
``u_laser_phase``              832     4.05          4.05
``u_thru_bus``                 258     3.64          3.30
``u_phase_stream``             416     1.56          0.54
``u_config_sync``              897     0.92          0.39
``u_apb_regs``                 756     0.28          0.44
Other                          -       1.84          2.21
Total                          -       129.43        95.98
=============================  ======  ============  ============

The unit figures carry the gate copies in their own clock share, so
``u_apb_regs`` rises with its 20 coefficient words' copies on the free
``pclk``. The compressor keeps most of its register power, since its window
and accumulators load on 98.2% of cycles.

=====================================  ================  ================
Figure                                 Base (P0)         Low-power (P1)
=====================================  ================  ================
Clock-network cells (tree, gates)      1,351, 23         1,766, 852
Clock nets at the tree stage, pF       67.2              80.96
Wire length, mm                        2,078             2,171
Placed cell area, um2                  409,273           418,340
Setup at ss, worst hold, ns            +0.701, +0.084    +0.814, +0.091
=====================================  ================  ================

The clock-net capacitance is the tree stage's estimate (pins, and each
net's spanning length at met3's capacitance); the base's figure comes from
the same estimate on its tree stage. The SRAM figures are estimates from
their typical view. What was not checked: glitch power, which the sign-off
leaves out, and the power at ss or ff.

Own checks of run L8
--------------------

``make lowpower-checks`` ran every check on run L8 with the parasitics of
run P1 and passed:

.. code-block:: text

   check: PASS utilization: 45.81% at the floorplan stage, target 46.0% +- 1.0
   check: PASS slow insertion delay: 3.253 ns, limit 3.5 ns
   check: PASS slow skew: 0.377 ns, limit 0.6 ns
   check: PASS fast insertion delay: 1.247 ns, limit 3.5 ns
   sram-slew: worst slew 0.165 ns at u_diff_phase.u_bin_laser_delay.u_sram.u_macro/clk1, bound 0.2 ns
   spares: 611 spare cells are 1.94% of 31459 placed logic cells
   spares: worst distance 193.0 um, from sram_pin_buffer_198 at 702.0 278.8 to all of spare_c27, over 29831 logic cells
   fingerprint: PASS, equal to runs/fingerprints/lowpower.txt
   ports: through-bus out, setup 4.166 ns at ss_100C_1v60, hold 0.176 ns at ff_n40C_1v95
   ports: phase stream out, setup 4.377 ns at ss_100C_1v60, hold 0.460 ns at ff_n40C_1v95
   ports: phase_ready in, setup 1.791 ns at ss_100C_1v60, hold 0.344 ns at ff_n40C_1v95
   ports: ADC bus in, setup 4.927 ns at ss_100C_1v60, hold 0.116 ns at ff_n40C_1v95
   edges: PASS, 16 pins
   gate-test-enable: PASS, all 852 gates take scan_en without inversion
   lowpower-checks: every check passed

Scan shift through the eight chains and the four-state reset check, with
every gate's latch unknown at the start, passed on the final netlist, and
so did the views with their failing cases, the edge check on the final
netlist, the ``ALERTS`` bench and the unwrap-bank bench on the RTL and the
final netlist, and every failing case. The spare cover needed 47 clusters
of 13 (611 cells), drawn in ``spares_lowpower.svg``.

Congestion of run L8 (runs C-L8 and C-B)
----------------------------------------

Run L8 was rebuilt at commit c0b4edd with ``make lowpower
LOWPOWER_TARGET="gds views pins"``, and ``scripts/fingerprint.py`` found its
final layout equal to ``runs/fingerprints/lowpower.txt``. The base was built
to the tree stage at the same commit. A separate router
run repeated the route stage's first global route on each ``3_cts.odb``,
with the stage's padding, layer adjustments and both modes, and listed the
nets and cells of the same database: run C-L8 for the revision and run C-B
for the base. They ended on the route stage's totals, 95 tracks on 84 gcell
edges for L8 (its congestion report, byte for byte) and 28 on 21 for the
base, every edge with free tracks.

==============================================  ====  ====  ====  ====  ============  ===========
Region (gcells by their centres)                met1  met2  met3  met4  C-L8 (edges)  C-B (edges)
==============================================  ====  ====  ====  ====  ============  ===========
middle band west of the corridor                3     27    1     6     37 (37)       0
compressor region                               4     25    0     1     30 (23)       3 (3)
entry corridor, U2 to U3                        1     12    0     1     14 (14)       9 (9)
50 um either side of the corridor, middle band  8     0     3     0     11 (7)        9 (5)
corridor in the middle band                     1     1     1     0     3 (3)         7 (4)
all                                             17    65    5     8     95 (84)       28 (21)
==============================================  ====  ====  ====  ====  ============  ===========

``lowpower_congestion.png`` is run C-L8's map over the macros, drawn as the
compact's, from 100% of a direction's tracks (purple) to 130% (red).

.. image:: lowpower_congestion.png

Overflow. Of the 95 tracks, 67 stand in one patch (x 886 to 1,135 um, y 631
to 742 um) across the compressor region's south edge at y 726.24 um, 52 of
them on met2, against 3 along the same edge in the base. The router rates
its tightest area, inside the patch, at 101% (the base's, at the patch's
east end, at 97%). The other 28
lie in and beside the entry corridor, against 25 in the base and for the
base's reason: all 129 thru_in port buffers stand above the south row, and
the corridor at y 214 um uses 435 of 435 met2 and 210 of 218 met4 tracks.

Below, a net counts once in each of the patch's 45 overflowing met2 gcells
that its global route runs through on met2, and the base on the same gcells.

======================================================  =====  =====
Nets on the patch's overflowing met2 gcells             C-B    C-L8
======================================================  =====  =====
met2 usage, tracks of 675                               602    727
coefficient words (``g_coef``, ``act_coef``)            246    347
other signal nets, mostly the compressor's              115    114
clock nets behind the gates and gate copies             16     19
tree clock nets and gate enables                        3      14
scan enable                                             21     15
SRAM clock-pin gates, SRAM pin buffers, port buffers    0      0
======================================================  =====  =====

Nets. The coefficient words make 101 of the 108 more nets, and the clock
nets and gate enables 14. The 265 by 130 um around the patch holds 78 clock
gates (66 of them copies) against the base's 8, in place of leaf buffers
(94 clock buffers against 150), and its cells fill 57% of it against 54%. No
net of the 14 SRAM clock-pin gates or the 324 SRAM pin buffers runs along an
overflowing gcell, and the port buffers' nets stand only in the corridor.

Cause. The coefficient words run north across the compressor region's south
edge to its products on met2 and met4. Run C-L8 counts 725 crossings over
the region's width against 706 in run C-B, but 249 of them fall between x
911 and 1,031 um, against 129. The revision's placement put both register
files further west and closer together. The 640 ``act_coef`` flops have a
median x of 1,013 um, 80% of them between 860 and 1,184 um, against 1,071
um and 874 to 1,231 um in the base, and ``g_coef`` moved alike (1,012
against 1,063 um). The tree stage moved 122 of these 1,280 flops by 5.1 um
at most, so the placement set them.

Fix. A next revision would change the following, in this order.

* Give ``u_config_sync.act_coef`` and ``u_apb_regs.g_coef`` a placement
  region below the compressor region over the base's span (about 870 to
  1,230 um), so that the words cross the edge as spread as in the base.
* Place the revision routability-driven, which pads the cells in gcells
  that the placer's route estimate finds full, and check the tree stage's
  3.4 ns stop on that placement.
* Leave the gates and their copies as they are, and take the compact's
  proposal for the thru_in port buffers in the entry corridor.

Not checked. No change was tried. The congestion was read on the first
global route, before the repairs and the incremental route (89 tracks on 77
edges in run L8). Nets were listed on ``3_cts.odb``, not on the routed
database as for the compact, since the base was built to the tree stage
only, so no routed wire was compared. Why the placer moved the files was not
traced, and timing, power and sign-off were not run again.

The commands, with ``$(PNR_FLOW)`` and ``$(PICTURE)`` of ``tools/tools.mk``
at 4 threads and the PDK and flow paths as the Makefile exports them. The
router run at the flow's 8 threads wrote the same gcells, guides and report.

.. code-block:: text

   make cts THREADS=4
   BUILD=build/polaris_das_lowpower CONGESTION_DIR=build/polaris_das_lowpower/congestion \
     SDC=constraints/func.sdc SHIFT_SDC=constraints/shift.sdc FLOW_THREADS=4 \
     $(PNR_FLOW) scripts/route_congestion.tcl
   BUILD=build/polaris_das_lowpower WIRE_DB=build/polaris_das_lowpower/3_cts.odb \
     CONGESTION_DIR=build/polaris_das_lowpower/congestion THREADS=4 FLOW_THREADS=4 \
     $(PNR_FLOW) scripts/net_wire.tcl
   (the same two with build/polaris_das for the base)
   python3 scripts/congestion_summary.py build/polaris_das build/polaris_das_lowpower --name low-power
   DEF=build/polaris_das_lowpower/3_cts.def GCELLS=build/polaris_das_lowpower/congestion/gcells.csv \
     IMAGE=runs/lowpower_congestion.png IMAGE_WIDTH=800 $(PICTURE) scripts/congestion_image.tcl
