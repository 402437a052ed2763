==========================================================
Run r12: first layout of the new RTL, east-end overflow
==========================================================

Run
===

``make signoff THREADS=8`` in the working checkout with an empty build folder.
It is the first layout of the RTL of commit ``cc10aed``, with the floorplan of
commit ``b2f4828``, the post-route margins of ``5b04db4`` and the clock tree of
``8164e03``. The tree stage was then changed (commit ``50307e4``), the run was
stopped at global route and started again from the tree stage. The second
global route overflowed on 3,114 edges, so the run was stopped before detailed
routing, as the acceptance rule of the plan asks. Detailed route, the
post-route stage and the sign-off did not run.

Changes before the run
======================

.. table:: Table 1. Changes of the run

   ============================== ==============================================================
   Change                         Reason
   ============================== ==============================================================
   Sample banks moved east until  The r11 markers are wide-metal spacing faults of 0.35 um
   their east edge stands on a    between the met4 access wire on the track 0.12 um inside the
   met4 track (0.68 um)           edge and the macro's obstructions 0.62 um inside it; on the
                                  track at the edge the gap is 0.47 um against 0.4 um

   Post-route repair with 25%     In r11 the reroute and the diodes took 13 pins just over
   slew and 20% load margin       1.2 ns to 38 in the sign-off, up to 1.47 ns

   Up to four antenna rounds      Two rounds left 11 SRAM input nets that need more than one
   after detailed routing         diode

   Three tree levels below each   Four levels put the latest sink at 3.54 ns with placement
   gate, and a delay trim         parasitics in r11; early groups are slowed by single cells
   ============================== ==============================================================

Placement
=========

``make check-floorplan`` on the placed database passed with no miss. The spine
stood at 57.2% and the east gap at 58.7% (r11: 57.1% and 58.4%), and no cell
was in a halo. ``signoff run --early`` on it passed its five checks.

Clock tree
==========

Three levels below each gate bring the latest sink of the block to 3.35 ns with
placement parasitics. The first tree stage trimmed only the buffers below the
gates, and the peak search group stayed early: its gate stands beside the spine
centre, and its leaves drive 8 to 16 flops each, so no slower cell keeps their
slope within 0.18 ns. The second trims from the feed buffers down and gives
the clock gates the smaller ``sdlclkp`` sizes. The own probe of the tree
stage's database (every ``clk_core`` register and SRAM clock pin, ss, placement
parasitics) read:

.. table:: Table 2. Clock trees with placement parasitics at ss

   ========================================= ============ ============ ==========
   Tree                                      Earliest     Latest       Skew
   ========================================= ============ ============ ==========
   r11, four levels                          2.841 ns     3.541 ns     0.700 ns
   r12 first, three levels, trim below gates 2.704 ns     3.373 ns     0.669 ns
   r12 second, trim from the feed buffers    2.983 ns     3.418 ns     0.435 ns
   ========================================= ============ ============ ==========

.. code-block:: text

   clock balance: 493 tree buffers resized, latest sink 3.348 ns
   clock trim: 523 cells trimmed, clk_core sinks from 2.983 ns

The latest sink of the second tree moved from 3.348 to 3.418 ns in the
stage's own setup and hold repair, which resizes and moves cells beside the
leaves. The tree has 621 buffers, 123 of them ``clkdlybuf4s`` cells, and two of
the seven gates are ``sdlclkp_1``.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            236917        132478           55.92%             8 /  1 / 532
   met2            239459        143193           59.80%             1 /  8 / 1102
   met3            255344        122223           47.87%             8 /  1 / 905
   met4            160019         53569           33.48%             1 /  8 / 575
   Total           891739        451463           50.63%            18 / 18 / 3114
   [INFO GRT-0018] Total wirelength: 4344743 um

r11 routed 3.71 m of wire with no overflow and 42.3% usage. Every overflowing
edge of r12 lies at the east end of the east gap, between the soft banks and
within 200 um of the east edge (x 1,800 to 2,090 um, y 400 to 1,000 um). The
nets there are the output unit's storage and its select lines, buffered
high-fanout nets of 20 to 40 loads that span 300 to 450 um of the strip, and
the soft banks' port-1 address drivers. Setup at ss on those routes was
-19.17 ns before repair, and the stage was stopped in its repair.

.. figure:: r12_congestion.png

   Overflowing global-route cells of r12 (``scripts/congestion_map.py``), east
   at the right.

.. figure:: r12_cts.png

   Placement after the tree stage of r12 (``scripts/layout_image.tcl``).

Cause
=====

A global route of the placed databases alone, with the flow's layer
adjustments and no tree, separates the placement from the tree:

.. table:: Table 3. Global route of the placement alone

   ====================================================== ================
   Placement                                              Overflow
   ====================================================== ================
   r11 (freeze RTL)                                       10 edges
   r12 (RTL of ``cc10aed``)                               2,536 edges
   r12 netlist, routability mode (trial, 4 threads)       0
   ====================================================== ================

The cell content of the east end is the same in both placements (about
89,000 um2 east of x 1,800 um between the soft banks), but the nets that touch
it are 39% longer in r12 (323,516 against 233,174 um of half-perimeter), with
239 nets over 300 um against 132. In r11 the placer diverged near its end and
went back to an iteration at 15% overflow, and in r12 it finished at 9.9%. The
new netlist therefore ends in a different, more spread placement, whose long
nets cross the east end where the pins and the soft banks leave few
horizontal tracks.

Fix
===

Commit ``61c0687`` runs global placement in routability mode, which inflates
cells where the placer's own route estimate overflows. The trial placement of
the same netlist routed globally with no overflow, with the spine at 55.7%
and the east gap at 61.9%, and passed the floorplan check. Run r13 builds it.

Not run
=======

Detailed route, the post-route stage, fill, GDS, the sign-off command and the
own checks did not run on r12.
