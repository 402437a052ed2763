===================================================
Run r13: routability placement of the new RTL
===================================================

Run
===

``make signoff THREADS=8`` in the working checkout at commit ``61c0687``. The
build folder held synthesis, floorplan and power grid of run r12, whose inputs
this commit does not change. Placement and every later stage ran anew. The
only change from r12 is global placement in routability mode (run r12 gives
the cause). This record gives the run up to the start of detailed routing;
the later stages had not ended when it was written.

Placement
=========

.. code-block:: text

   [INFO GPL-0056] Minimum observed routing congestion: 1.1175
   [INFO GPL-0057] Target density at minimum routing congestion: 0.7228
   [INFO GPL-1001] Global placement finished at iteration 1587
   legalized HPWL        2313823.1 u

The placement is the one of the 4-thread trial of r12, cell for cell, with the
same densities. ``make check-floorplan`` passed with no miss and two open
items, and ``signoff run --early`` on the placed database passed its five
checks.

.. table:: Table 1. Region densities after placement

   ====================== ======== ======== ========
   Region                 r11      r12      r13
   ====================== ======== ======== ========
   Spine                  57.1%    57.2%    55.7%
   East gap               58.4%    58.7%    61.9%
   ====================== ======== ======== ========

The other regions of r13 stand at 48.9% (west gap), 33.5% (east column
channel), 26.7% (west column channel) and under 7% in the read and pair
channels.

The routability mode takes cells out of the spine and packs the east gap
tighter, where its estimate sees room. The east gap stays open in
signoff/pending.

Clock tree
==========

.. code-block:: text

   clock balance: 477 tree buffers resized, latest sink 3.300 ns
   clock trim: 494 cells trimmed, clk_core sinks from 2.985 ns

The own probe of the tree stage's database, after the stage's setup and hold
repair, read 2.985 to 3.380 ns for the 6,135 ``clk_core`` sinks at ss with
placement parasitics, a skew of 0.395 ns (r11: 2.841 to 3.541 ns, 0.700 ns).
The tree has 607 buffers, 116 of them ``clkdlybuf4s`` cells, and three of the
seven clock gates are ``sdlclkp_1``. Table 18 of the plan gives it by group.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            236968        122216           51.57%             0 /  0 /  0
   met2            239459        116901           48.82%             0 /  0 /  0
   met3            255344        110392           43.23%             0 /  0 /  0
   met4            160019         41216           25.76%             0 /  0 /  0
   Total           891790        390725           43.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3814533 um

There is no overflow, against 3,114 edges in r12 on the same netlist. Setup
at ss on the route parasitics was -0.69 ns before repair and -0.08 ns after
(r11: -0.55 and -0.16 ns). The remaining misses after repair are two
``set_max_delay`` paths of the register-port crossing into
``u_reg_port.u_file.access_read_data``, -0.08 and -0.01 ns against their
bound; every ``clk_core`` endpoint met setup, the worst at +0.06 ns. The
antenna repair placed 5,797 diodes and 164 jumpers in five rounds and left 3
nets. The floorplan was therefore accepted at global route, and the detailed
route started.

Detailed route, first iterations
================================

The detailed route had run these iterations in its first hour at 8 threads,
at a pace close to that of r11 (45,011, then 7,061 at iteration 3):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45642.       (iteration 0)
   [INFO DRT-0199]   Number of violations = 27311.       (iteration 1)
   [INFO DRT-0199]   Number of violations = 27425.       (iteration 2)
   [INFO DRT-0199]   Number of violations = 6257.       (iteration 3)

Not yet run
===========

Detailed route, the post-route stage, fill, GDS, the sign-off command, the own
checks, the flight ECO and the views of r13 had not ended when this record was
written.
