=====================================================
Run r04: first full pass to GDS and the whole sign-off
=====================================================

Run
===

The repaired placement of r02 (commit ``db6c8ac``) was taken through the new
stages of commit ``290b5a8``: clock trees with setup and hold repair, global
route, detailed route, fill, extraction and GDS. The clock-tree stage ran with
the constraints as they stood before the scan_en change of that commit, and the
later stages with the committed ones. Detailed routing was capped at 10
iterations and ran on 14 threads, the other stages on 6 to 8. Then
``signoff run signoff/capoeira_cr.toml`` ran every check in both modes, and the
project's own checks ran on the final database.

.. image:: r04_cts.png

The picture shows the placement after the clock tree, drawn by
``make image IMAGE_STAGE=cts``.

Clock tree
==========

The tree builder's defaults with sink clustering were kept after six trials on
the repaired placement. Table 1 gives the trials at the slow corner with
placement parasitics, from ``scripts/clock_report.tcl``.

.. table:: Table 1. Clock tree trials, clk_core at ss

   ======================================================== ============= ========= ==========
   Trial                                                    Latency (ns)  Skew (ns) Kept
   ======================================================== ============= ========= ==========
   Defaults, sink clustering                                4.50 to 5.50  1.00      yes
   Only clkbuf_8 and clkbuf_16                              4.50 to 5.50  1.00      no change
   No insertion-delay balancing                             2.54 to 6.06  3.52      no
   Buffer beside the clock pin before the tree              3.88 to 14.90 11.03     no
   The same, clusters of 30 within 100 um                   3.65 to 14.17 10.52     no
   The same, buffers every 150 um                           4.15 to 15.56 11.41     no
   ======================================================== ============= ========= ==========

With a buffer at the pin before the tree, the builder no longer balanced the
sample-intake gate and strung 20 delay buffers ahead of it. In the kept tree
the port's own driver gave the 750 um wire from the south pin to the root
buffer a 1.16 ns slope, over the 0.9 ns clock limit, so the stage puts a
``clkbuf_16`` beside each clock pin after the tree is built. Table 2 gives the
result.

.. table:: Table 2. Clock tree after the stage

   ========= ======== ======= ============= ========= ===================
   Clock     Corner   Sinks   Latency (ns)  Skew (ns) Target
   ========= ======== ======= ============= ========= ===================
   clk_core  ss       6,135   3.95 to 4.95  1.00      0.7 ns and 3.5 ns
   clk_core  ff       6,135   1.57 to 1.97  0.41
   clk_reg   ss       58      1.80 to 2.04  0.24
   clk_reg   ff       58      0.75 to 0.86  0.11
   ========= ======== ======= ============= ========= ===================

The latest sinks are in the peak search, whose branch got four delay buffers
(1.15 ns) ahead of its gate to match the FFT branch, and overshot it by
0.5 ns. Each clkbuf_16 level costs 0.4 to 0.5 ns at ss, and the deepest
branch has nine levels from the pin. Skew and insertion delay miss their
targets at ss and stand in signoff/pending.

Setup and hold repair on the built tree left a WNS of +0.075 ns at ss and a
hold slack of +0.051 ns at ff with placement parasitics, after 138 hold buffers
(1,381 um2, 0.23% of the cell area). The global router first gave up the
clock nets' wider rules one net at a time, each after a round of 50
congestion iterations, so the tree is now built without them.

Global route
============

.. image:: r04_congestion.png

The congestion map was drawn by ``make image IMAGE_STAGE=groute
IMAGE_CONGESTION=1``.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            234026        151900           64.91%             2 /  1 / 377
   met2            238907        156069           65.33%             1 /  2 / 1957
   met3            255629        142495           55.74%             2 /  1 / 192
   met4            159620         54104           33.90%             1 /  2 / 658
   Total           888182        504568           56.81%             6 /  6 / 3184

Of the 3,088 overflow markers, 2,759 lie in the north macro row: 2,301 over
the SRAMs, where no signal layer has capacity, and 458 in the three channels
between them. The south row has none. The nets that cross the north row join
cells in the north read channel (the register port, the spectrum and soft-bank
read flops and part of the peak search) to the spine. With global-route
parasitics the WNS was -2.97 ns, in stage 2 of derotator lane 0, whose nets
run from the south read channel into the spine, and 1,023 pins on 846 nets
broke the antenna rules.

Two repairs at this stage were stopped and left out of the flow: an
incremental ``repair_design`` had not finished its first pass over the 85,000
nets after 20 minutes, and rerouting the 4,032 nets of the first antenna pass
(4,507 diodes) had not ended after 25 minutes.

Detailed route
==============

The router ran 10 iterations on the guides of the global route, overflow
included. Table 3 gives its violation count after each.

.. table:: Table 3. Detailed-route violations by iteration

   ========= ====== ====== ====== ====== ===== ===== ===== ===== ===== =====
   Iteration 0      1      2      3      4     5     6     7     8     9
   ========= ====== ====== ====== ====== ===== ===== ===== ===== ===== =====
   Markers   57,496 33,713 32,169 10,540 4,261 2,631 2,277 2,110 1,947 1,801
   ========= ====== ====== ====== ====== ===== ===== ===== ===== ===== =====

After post-processing 1,721 markers were left: 1,247 shorts (438 on met2, 360
on met3, 346 on met1, 103 on met4) and 474 spacing faults. Of them 1,314 lie in
the north macro row, most of them wires that follow a guide across an SRAM's
obstruction, so the count follows the global-route overflow and falls by
only about 5% an iteration at the end. Fill took 100,590 cells, and OpenRCX
extracted 84,744 nets.

Sign-off
========

``signoff run signoff/capoeira_cr.toml -j 12`` on the final database took
25 minutes and ended ``SIGNOFF FAIL``: 18 checks passed, 12 failed and
``record`` had no row yet. Table 4 gives each check that failed.

.. table:: Table 4. Failing checks of the first sign-off run

   ============ ==================================================================================
   Check        Tool's figure
   ============ ==================================================================================
   slack        setup -3.58 ns at ss (80 of 14,304 endpoints, derotator lane 0 stage 2 and the
                peak search); hold -0.248 ns at ff (30 endpoints, scan paths in the peak search);
                shift setup -0.77 ns (2 endpoints, register address into the read-data flops)
   electrical   1,060 pins over 1.2 ns at ss (worst 5.73 ns), 141 over their load limit
   clocks       clock-pin slew up to 1,119 ps at tt against 150 ps, 116 of 6,179 pins
   routing      1,810 router markers (shorts on met1 to met4, met3 and met4 spacing) and 112 shorts
   drc          1,051 markers, mostly m1.2 (410) and m2.2 (491) spacing
   lvs          13 shorts and wires that touch the SRAMs' inner met1 (3,549 places)
   antenna      813 nets over the ratio, worst 976.9 against 400
   rtl          46 registers whose next state differs from the RTL, all multiplier top bits
   gatesim      every run from a random start: the testbench judged the register port's
                outputs in the same instant as the reset assertion
   structure    28 unread write-data bits, not yet listed under [[allow]]
   crossings    623 crossings not yet listed under [[crossing]]
   ============ ==================================================================================

Bench, coverage (99.7% of lines and branches), mutants (28 of 30, 16 of 20),
equiv, power (92.3 mW, 53.0 mW of it in the SRAMs), IR drop (0.31%, 5.6 mV,
from the met5 ends on the west and east edges only), grid, placement, macros,
timing constraints and size passed. The own checks on the final database gave
SCAN_SHIFT PASS (16 chains), HOLD_BUFFER_AREA PASS (0.23%), FOUR_STATE PASS,
IDLE_POWER PASS (standard cells at tt with the final SPEF: 4.54 mW idle against
37.93 mW in the busy window, 12.0%), FLIGHT_REPORT PASS (904 items against an allowance of 2,545: 21 hold endpoints
at ff within 20 ps of failing and 40 failing, 575 data nets from 0.9 to 1.2 ns
and 268 over 1.2 ns), and CLOCK_REPORT FAIL with extracted parasitics:
clk_core at ss from 4.25 to 6.18 ns, a skew of 1.94 ns, and at ff from 1.69 to
2.51 ns, a skew of 0.82 ns. runs/r04_signoff.txt holds the summary of the
second run and the own checks.

The testbench's reset checks now start 1 ns after each assertion, and the
configuration lists the crossings and the reserved write-data bits. A second
run, with ``--record``, wrote runs/signoff.csv and ended ``SIGNOFF FAIL`` with
20 checks passed. Structure and crossings passed, and gatesim passed 22 of its
24 items: every run passes on the synthesized and final netlists from three
random starts, and one run (``backpressure``, seed 2, the errors case) fails
from the all-ones start on both netlists. The RTL fails the same way under
Verilator's all-ones start. Traced on the RTL, the design set SOFT_ERROR at
353,886 ns after a short soft phase, the testbench cleared it at 364,114 ns,
and the design set it again at 442,201 ns when the next, too long, soft phase
ended; the testbench's read at 438,103 ns expected it already set. Moving the
testbench's expectation for a long phase to dec_in_last did not change this,
so the fault is not found yet, and the testbench's interrupt model is the
first suspect. The other failing checks kept the figures of Table 4.

``scripts/check_floorplan.tcl`` on the final database, with fill and taps left
out, gave the spine 56.0% and the east gap 59.7%, both over about 55%, and the
other regions from 35.4% to 53.3%.

Not checked
===========

SRAM timing and power figures rest on typical-only views and are estimates.
The antenna repair, the repair on route parasitics and any ECO after
detailed routing were not run.
