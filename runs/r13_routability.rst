===================================================
Run r13: routability placement of the new RTL
===================================================

Run
===

``make signoff THREADS=8`` in the working checkout at commit ``61c0687``. The
build folder held synthesis, floorplan and power grid of run r12, whose inputs
this commit does not change. Placement and every later stage ran anew. The
only change from r12 is global placement in routability mode (run r12 gives
the cause). The detailed route was stopped after five hours and run again
from the same global route with an iteration cap (commit ``0791345``), and the
post-route stage ran at commits ``c36b9c4`` and ``c0433a5``, whose changes
this record gives.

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

Detailed route
==============

The first attempt of the detailed route ran for five hours without an
iteration cap and was stopped at its 25th iteration, still at 116 markers.
Iterations 12, 13, 18, 19, 22 and 23 took 25 to 45 minutes each on a few
stubborn tiles, against one to three minutes for the others:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45642.       (iteration 0)
   [INFO DRT-0199]   Number of violations = 6257.        (iteration 3)
   [INFO DRT-0199]   Number of violations = 130.         (iteration 11)
   [INFO DRT-0199]   Number of violations = 120.         (iteration 12, 35 minutes)
   [INFO DRT-0199]   Number of violations = 116.         (iterations 20 to 24)

The stage now stops after iteration 12 and writes a marker report every four
iterations (commit 0791345). The stage was run again with that cap on the same
global route, at 8 threads. It repeated the first run's counts iteration for
iteration and ended at 120 markers after two hours:

.. table:: Table 2. Markers of the detailed route by kind

   ===================== ======= ============ ============
   Kind                  Layer   Iteration 4  Iteration 12
   ===================== ======= ============ ============
   Short                 met1    390          3
   Metal spacing         met1    335          0
   NS metal              met4    104          104
   Metal spacing         met2    39           2
   Short                 met2    33           1
   Metal spacing         met4    11           10
   Other                         7            0
   Total                         919          120
   ===================== ======= ============ ============

.. figure:: r13_droute.png

   Figure 1. Run r13 after the detailed route (make image IMAGE_STAGE=droute)

The 104 NS-metal markers stand at x 427.19 to 427.34 um, one at each east pin
of the two sample banks. The banks' east edge is at x 427.34 um, exactly on a
met4 track (the third attempt on these pins), so the router runs the access
wire on that track and overlaps each pin by only 0.15 um, half the met4
minimum width. In r11 the track lay 0.12 um inside the edge and the wire
came 0.35 um from the obstructions (spacing markers), so neither position of
the track gives the router a legal access. The ten met4 spacing markers are
at the banks' west edges (x 11.2 um), where the tie nets of the unused
port-1 pins run along the macro 0.23 um from its obstructions. The met1 and
met2 markers that cost the long iterations lie in one spot at the east core
edge (x 2,069 to 2,074 um, y 531 to 537 um), among the cells of the first
derotator lane's gain multiplier.

Clock tree after routing
========================

The own clock report ran on the detailed route's database with the post-route
stage's extraction of it. The tree is frozen from here on, apart from flops
that the post-route repair may resize.

.. code-block:: text

   clock      corner     sinks   min (ns)   max (ns)  skew (ns)     result
   clk_core   slow        6135      2.863      3.432      0.569       pass
   clk_reg    slow          58      1.979      2.199      0.220       pass
   clk_core   fast        6135      1.112      1.350      0.238       pass
   clk_reg    fast          58      0.766      0.853      0.087       pass
   clock transition at the sinks: worst 0.214 ns at u_fft.bank_write_data[109]$_DFF_P_/CLK, 0 sinks over 0.9 ns

Table 3 compares the routed tree with that of r11.

.. table:: Table 3. Clock tree at ss after detailed routing

   ================== ============ ============ =========
   Figure             r11 (final)  r13          Target
   ================== ============ ============ =========
   Insertion delay    3.685 ns     3.432 ns     3.5 ns
   Skew               0.812 ns     0.569 ns     0.7 ns
   Earliest sink      2.873 ns     2.863 ns
   ================== ============ ============ =========

Both targets are met at ss with routed parasitics, 68 ps inside the insertion
delay and 131 ps inside the skew. The latest sink is still in the sample
intake and the earliest is a soft bank's clock pin.

Macro pin patches
=================

Each NS-metal marker of the detailed route is a wire on the met4 track at the
sample banks' east edge (x 427.34 um) that ends inside a 0.38 um pin and
overlaps it by 0.15 um in x, half the layer's width. A trial on the detailed
route's database added to one such wire a met4 patch of one width from the
pin's outer edge to the wire's far side, over the pin's height, and ran the
router's own check on the bank's east edge in a fresh session:

.. table:: Table 4. Router check along the sample banks' east edge, trial patches

   ==================================== ======= ===========================
   Patch                                Markers Kinds
   ==================================== ======= ===========================
   None                                 14      14 NS metal
   Pin height, x 427.04 to 427.49 um    8       8 NS metal, unpatched pins
   As above, 0.15 um longer each way    15      7 NS metal, 5 spacing, 2 shorts
   ==================================== ======= ===========================

The first kind of patch cleared every pin that it covered and added no other
marker, and the longer one met the neighbouring pin's wire. The final stage
now adds it for every NS-metal marker of the router's check along each macro
edge (commit 8d1d38b). On the whole detailed route it patched all 104 pins,
and a fresh check of the patched database along every macro edge found only
the 10 met4 spacing markers of the port-1 tie nets at the banks' west edges:

.. code-block:: text

   final: 114 router markers along the macro edges, 104 pins patched
   AFTER 10 {Metal Spacing met4} 10

In DEF the patch is a ``RECT`` on the net's routing, for example
``NEW met4 ( 427265 80580 ) RECT ( -225 -190 225 190 )`` on ``net7075``. Its
GDS and the sign-off's DRC and routing checks on it have not run yet.

Post-route legalization
=======================

The post-route repair resized 377 cells and added 93 buffers and 12 hold
buffers. Legalizing them among locked cells failed twice:

.. code-block:: text

   [INFO DPL-0035]  _113813_
   [ERROR DPL-0036] Detailed placement failed.
   ...
   [INFO DPL-0035]  wire7607
   [ERROR DPL-0036] Detailed placement failed.

Both cells stand at the same east-edge spot: ``wire7607`` is a ``buf_12`` for
a 57-load net at (2,082.42, 527.68) um. Freeing the logic cells within 10, 20
and 40 um of every changed cell did not find it a site within the 50 um
limit, so a last pass now allows 150 um (commit c36b9c4). It placed the buffer
79.2 um away, and 60 unchanged cells moved.

The incremental route of the post-route stage then went from 14,408 markers
to 117 at iteration 6 and stayed between 112 and 124 up to iteration 53,
an hour later, when it was stopped. The incremental routes of the stage now
also stop after iteration 12 (commit ``c0433a5``), and the stage was run
again.

In the second attempt the incremental route again ended near the first
route's count (112 markers at iteration 12). The first antenna round found
137 nets and inserted 677 diodes. Its route then stopped on a sample bank's
pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin g_sample_bank\[1\].u_ram.u_macro/dout0[4] does not have access point
   post_route: no access point on g_sample_bank\[1\].u_ram.u_macro, its nets rerouted: 60

Routed again with the bank's 60 nets cleared, the round fell from 6,888
markers to 751 at iteration 10 and stayed there, against 112 before the
round. The round's report gives 307 NS-metal markers on met4 at the sample
banks' east pins (104 before), 334 met1 and 74 met2 shorts and spacing
markers, most of them in two 100 um tiles of the spine at x 700 to 900 um,
y 700 to 800 um (215) and at the east-edge spot (106), and 33 met4 spacing
markers. The second round then found 24 antenna nets. The diodes that the
first round placed beside the sample banks' east pins and in the dense spine
tiles have not yet been traced marker by marker.

Post-route stage to the end
===========================

The stage was stopped at the end of the previous session and run again at
commit 45cf1d8, where a pin without an access point on a macro reroutes only
that pin's net. The repair and the first route repeated those of the second
attempt (483 cells changed, 60 moved, 2,503 nets rerouted, 112 markers). The
first antenna round found 138 nets and inserted 669 diodes, and its route
stopped once more on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin g_sample_bank\[1\].u_ram.u_macro/dout0[4] does not have access point
   post_route: no access point on g_sample_bank\[1\].u_ram.u_macro/dout0[4], net g_sample_bank\[1\].u_ram.macro_read_data\[4\] rerouted

With that one net rerouted, the round ended at 585 markers instead of 751.
Table 5 gives the four rounds.

.. table:: Table 5. Antenna rounds of the post-route stage, r13

   ===== ============ ======= =============== =====================
   Round Antenna nets Diodes  First iteration Markers at the end
   ===== ============ ======= =============== =====================
   1     138          669     6,742 (1)       585
   2     24           214     1,893           698
   3     11           101     1,391           811
   4     4            53      1,229           924
   ===== ============ ======= =============== =====================

(1) 6,801 in the restart after DRT-1231.

Four nets stay over the antenna ratio, all on SRAM inputs (for example a
sample bank's ``web0`` at 14,830 against 10,607 on met3). Each round traded
a few antenna nets for hundreds of routing markers: the diodes and the cells
that the repair's legalization moves for them land in the densest rows, and
the route of the changed nets then stalls. Of the 924 markers at the end, 615
are NS-metal markers at the sample banks' east pins (x 427.19 um, several to
a pin), which the final stage's patches address. The other 309 are in the
east-edge spot (114 in the tile at x 2,000 um, y 500 um), along the banks'
west edges from the port-1 tie nets (60), in the spine at x 700 to 900 um,
y 500 to 800 um (79), and scattered.

.. code-block:: text

   post_route: after  hold slow worst   0.000 ns,     0 endpoints below zero
   post_route: after  hold fast worst   0.000 ns,     0 endpoints below zero
   post_route: after  setup slow worst   0.125 ns
   post_route: after  max transition over 1.2 ns: 2 pins

The stage took 2 h 25 min at 8 threads, most of it in the antenna rounds.

Final stage and sign-off
========================

``make final`` at commit 8d1d38b patched the sample banks' east pins, placed
fill and wrote the GDS:

.. code-block:: text

   final: 113 router markers along the macro edges, 103 pins patched

``signoff run signoff/capoeira_cr.toml -j 7 --record`` then ran on the final
database (41 minutes) and ended:

.. code-block:: text

   SIGNOFF FAIL capoeira_cr (not signed off): 23 passed; failed: rtl, slack, clocks; open: routing, antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

Table 6 compares it with the sign-off of r11.

.. table:: Table 6. Sign-off of r13 against r11

   ============================ ======================= ==========================
   Check                        r11                     r13
   ============================ ======================= ==========================
   Setup at ss, func            +0.098 ns               -0.919 ns (7 endpoints)
   Setup at ss, shift           +1.960 ns               -0.504 ns (5 endpoints)
   Hold at ff                   +0.064 ns               +0.053 ns
   Clock pins at tt (150 ps)    pass                    3 pins, worst 168.65 ps
   Pins over 1.2 ns at ss       38                      186, worst 2.86 ns
   Pins over their load         1                       6
   Routing faults               30 met4 spacing         10 met4 spacing
   Antenna nets                 11                      4
   DRC, LVS                     pass                    pass
   rtl check                    46 registers            pass (1)
   IR drop, VDD                 0.30%                   0.30% (5.45 mV)
   Power, busy window           84.1 mW                 83.6 mW
   Mutants, all and control     pass                    96.7% and 80.0%, pass
   ============================ ======================= ==========================

(1) Every register matches. The check fails only because the pending row of
r11's 46 registers no longer matches a miss, and the row has been removed.

The routing check finds no fault at the sample banks' east edges, where r11
had its 30, so the pin patches hold in the sign-off's own read-back and in the
GDS, whose DRC passed. The 10 faults left are the port-1 tie nets along the
banks' west edges.

The worst setup path runs from ``u_sequencer.burst_length[1]`` to the twiddle
table's output register through a chain of small cells at 1.0 to 1.4 ns of
transition (``a21oi_1`` at 41 fF, ``o2111ai_2`` at 51 fF), and the worst slews
are at clusters of up to eleven antenna diodes on one net
(``ANTENNA_1262`` to ``ANTENNA_1272`` at 2.86 ns). The post-route stage
reported +0.125 ns and 2 pins over 1.2 ns before its antenna rounds, and no
repair follows them. Its legalization also let freed neighbours move off
keep-outs a second time (2, 7, 27 and 27 cells), and the setup path's small
cells may be among them; the moves were not traced. Commit ba3b00b removes
those passes.

The own checks on the final database:

.. code-block:: text

   clock      corner     sinks   min (ns)   max (ns)  skew (ns)     result
   clk_core   slow        6135      2.905      3.480      0.575       pass
   clk_reg    slow          58      2.018      2.244      0.226       pass
   clk_core   fast        6135      1.128      1.368      0.240       pass
   clk_reg    fast          58      0.779      0.872      0.094       pass
   HOLD_BUFFER_AREA PASS     (265.3 um2 of 577,257.4 um2)
   FLIGHT_REPORT PASS        (no hold endpoint within 20 ps, 134 nets over 0.9 ns)
   SCAN_SHIFT PASS           (16 chains)
   IDLE_POWER PASS           (idle/busy 10.2%, limit 15%)
   FOUR_STATE PASS

Second post-route pass (trial)
==============================

Because the sign-off's misses came after the antenna rounds, a second pass
of the post-route stage was tried on r13's post-route database, outside
make, in a build folder of its own: flow/extract.tcl and flow/post_route.tcl
of commit ba3b00b read that database in place of the detailed route's, and
flow/final.tcl followed (without the GDS). It took 1 h 16 min and 7 min at 8
threads.

.. code-block:: text

   post_route: before hold fast worst   0.000 ns,     0 endpoints below zero
   post_route: before setup slow worst  -0.451 ns
   post_route: before max transition over 1.2 ns: 175 pins
   post_route: repair setup slow worst   0.220 ns
   post_route: repair max transition over 1.2 ns: 2 pins
   post_route: 113 cells added or resized
   post_route: 5 unchanged cells moved by legalization
   post_route: 544 nets rerouted

.. table:: Table 7. Second post-route pass, trial on r13

   ===================== ============ ======= =============== ==================
   Route                 Antenna nets Diodes  First iteration Markers at the end
   ===================== ============ ======= =============== ==================
   After the repair      n/a          n/a     3,746           113
   Round 1               8            53      943             226
   Round 2               2            25      697             339
   Round 3               2            23      647             452
   ===================== ============ ======= =============== ==================

No antenna net was left after the third round. Of the 452 markers, 412 are
NS-metal markers at the sample banks' east pins and 40 are met4 spacing
markers at the banks' west edges, and no met1 or met2 marker is left, the
east-edge spot included. The final stage patched 103 pins and its own
report on its extraction gave:

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack min 0.06

with 15 pins over 1.2 ns (worst 2.17 ns at ``u_fft.u_butterfly.out_bottom_q[1]``)
and one over its load, against -0.45 ns, 175 pins and 4 in the same report of
the first pass.
So a repair after the antenna rounds, on parasitics extracted from them,
recovers most of what the rounds cost, and its own rounds are small.

The sign-off command then ran on the trial's final database with
``--only slack,electrical,clocks,antenna,routing`` (checkout of commit
07ca96f, a build folder of its own, 13 minutes). Table 8 gives
the result beside the first pass.

.. table:: Table 8. Sign-off checks of the second pass, trial on r13

   ========================== ====================== ======================
   Check                      First pass (r13)       Second pass (trial)
   ========================== ====================== ======================
   Setup at ss, func          -0.919 ns, 7 endpoints -0.359 ns, 2 endpoints
   Setup at ss, shift         -0.504 ns, 5 endpoints -0.079 ns, 1 endpoint
   Pins over 1.2 ns at ss     186                    31, worst 2.358 ns
   Pins over their load       6                      2
   Clock pins at tt (150 ps)  3, worst 168.65 ps     3, worst 168.21 ps
   Antenna nets               4                      0
   Routing faults             10                     10
   ========================== ====================== ======================

The worst setup path is still the twiddle table's output register, and the
routing faults are the same tie nets. DRC, LVS and the other checks were not
run on the trial. The stage structure that makes this pass part of ``make``
has not been written.

Figure 2 shows the final layout.

.. figure:: r13_final.png

   Figure 2. Final layout of r13

