Whole sign-off of the routed layout
===================================

The routed layout of run 5k, with the RTL at commit 39c9643 and the
testbench's corrected reset_clk case, was checked by the whole sign-off in
both modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95::

   make gds THREADS=8
   signoff run signoff/polaris_das.toml --record -j 10

make found every stage up to date, so the run read the GDS, DEF and netlist
that ``make gds`` leaves. It ended with:

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS polaris_das: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The earlier whole run on the layout of run 5h failed structure, equiv, rtl,
gatesim, power and ir, because each buffered output port had been moved off
its net while the old net kept the port's name, which joined the two nets
when the DEF was read. It also failed the rtl check on the differential
phase's stage flags, which the two readers numbered differently, and the
bench on the reset_clk case. The ports now keep their own nets, the stage
flags are a packed vector, and the testbench expects the commit to stay
pending through rst_n as the specification states.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5h
     - Run 5k
   * - verdict
     - FAIL (11 checks)
     - PASS
   * - setup slack, ss_100C_1v60 (ns)
     - +0.721
     - +0.849
   * - hold slack, ff_n40C_1v95 (ns)
     - +0.100
     - +0.078
   * - static IR drop
     - not run (workload failed on the netlist)
     - 1.43% (25.7 mV)
   * - lines, branches covered
     - not run
     - 98.6%, 98.2%
   * - mutants caught, all and control
     - not run
     - 86.7%, 85.0%
   * - power (workload)
     - not run
     - 128.5 mW, of which 77.5 mW is the SRAMs' 6 mW each plus Liberty

What the sign-off reports as estimates: every figure through the SRAMs,
whose timing views are typical only (10% derate), and their power, which is
the 6 mW that the specification counts for each. The mutant draw left three
survivors that no test has yet been written for (``rd_pending`` of an
unwrap bank wrapper inverted, ``lp_valid`` losing its reset, and
``commit_pending`` stuck at 0 in the APB write check). Glitch power is not
counted.

The project's own checks ran on the same build and passed: the clock check
(3.185 ns insertion and 0.170 ns skew at the slow corner on placement
estimates, 3.139 ns and 0.321 ns on the routed SPEF in run 5k), the scan
shift through all eight chains (7 x 1,066 and 838 flops), the four-state
reset check on the RTL and the synthesized netlist, and the floorplan and
scan check.
