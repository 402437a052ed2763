=======================================================
Run r10: lighter clock leaves and post-route repair
=======================================================

Run
===

``make signoff THREADS=8`` from a clean clone of commit ``c9c3026`` with an
empty build folder. The new post-route stage stopped three times (Table 2).
Each time the fix was committed and ``make signoff`` was started again in the
same clone, last at commit ``1f63fee``. Synthesis and every stage up to the
detailed route kept their keys and were not run again, so the database is the
one that a clean run of ``1f63fee`` builds.

Clock tree
==========

The leaves are cut at 100 fF and 150 um half perimeter and balanced to
0.18 ns at ss, after the clocks check of run r09. The stage built 552 leaves
and 731 clock buffers in all (Design Specification, Table 18).

.. code-block:: text

   clock balance: 596 tree buffers resized, latest sink 3.442 ns
   clock      corner     sinks   min (ns)   max (ns)  skew (ns)     result
   clk_core   slow        6135      3.102      3.441      0.339       pass
   clk_reg    slow          58      2.346      2.483      0.137       pass
   clk_core   fast        6135      1.201      1.353      0.152       pass
   clock transition at the sinks: worst 0.252 ns at u_fft.spectrum_bank[2].u_ram.u_macro/clk1

With placement parasitics the insertion delay at ss is now within 3.5 ns,
against 3.515 ns in run r08.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            235063        119198           50.71%             0 /  0 /  0
   met2            239459        118682           49.56%             0 /  0 /  0
   met3            255345        104304           40.85%             0 /  0 /  0
   met4            160027         41338           25.83%             0 /  0 /  0
   Total           889894        383522           43.10%             0 /  0 /  0

There is no overflow, so no congestion map is drawn. Before repair the route
parasitics gave -0.54 ns at ss, and repair left -0.07 ns (TNS -0.16 ns). The
antenna repair placed 6,587 diodes in five rounds and left 10 nets.

Detailed route
==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46960.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 1609.       (iteration 4)
   [INFO DRT-0199]   Number of violations = 170.        (iteration 19)
   [INFO DRT-0199]   Number of violations = 175.        (iteration 64)

All 175 markers stand at the sample banks' pins again, 169 of them at the east
edge (x 426 um) and 6 pieces under the minimum area at tied-off pins of the
west edge. With every pin centre on a met3 track, the router still reaches
each east pin on the met4 track at x 426.42 um, 0.24 um inside the bank's
edge, and runs a short met4 piece along the edge from there:

.. code-block:: text

   NEW met4 ( 426420 266900 ) ( * 267580 0 )      pin centre at y 267.58 um
   NEW met4 ( 426420 266900 ) ( 427340 * )

The macro's met4 obstructions beside each pin stop 0.62 um inside the edge
(x 426.04 um), so that piece lies 0.23 um from them, against 0.3 um, and where
the obstruction is wide, 0.4 um. Moving the pins onto the met3 tracks removed
31 markers and not the cause.

Trial of the bank position
--------------------------

On the routed database of this run, both sample banks were moved east, the
wires of their 155 nets removed, and those nets routed again with 12
iterations on the old guides, with 4 threads. Table 1 gives the markers
left.

.. table:: Table 1. Router markers at the sample banks against their move east

   ========== ======== ============================================================
   Move (um)  Markers  Kind
   ========== ======== ============================================================
   0          175      met4 spacing and shorts at the east pins (this run)
   0.69       113      103 minimum-area pieces at the east pins, where the met4
                       track falls 0.01 um inside the pin's outer end; 10 spacing
                       at the west pins
   0.75       112      97 minimum-area pieces, 10 spacing at the west pins, 5 shorts
   0.80       25       met4 spacing at east pins, 0.35 um from wide obstructions
   ========== ======== ============================================================

The floorplan after this run stands the banks 0.80 um east of the core edge.
The trial ran on stale guides and an unchanged power grid, so the next full
run decides it.

Post-route stage
================

.. code-block:: text

   post_route: before hold fast worst  -0.001 ns,     1 endpoints below zero
   post_route: before setup slow worst   0.295 ns
   post_route: before max transition over 1.2 ns: 378 pins
   post_route: repair setup slow worst   0.069 ns
   post_route: repair max transition over 1.2 ns: 31 pins
   post_route: 284 cells added or resized
   post_route: 509 unchanged cells moved by legalization
   post_route: 1422 nets rerouted

The 31 pins left over 1.2 ns are mostly on the outputs of the capture flops
in the read channels (``read_data`` of spectrum banks 0 and 2, up to 1.32 ns),
which drive their loads across the macro row. The stage holds every flop at
its size, as the flight ECO must, so repair could only buffer those nets.
Resizing flops in the base's post-route stage is the next step for them.

The stage stopped three times before it ran through, each fix committed:

.. table:: Table 2. Stops of the post-route stage

   ============================== ==============================================================
   Stop                           Fix
   ============================== ==============================================================
   DPL-0036 on a repeater that    ``clear_blockages`` before each legalization, as in every
   repair put in a blocked gap    other stage (``f2c6978``)

   ODB-0373, a diode for a        The tree is released before antenna repair (``ec16564``)
   dont_touch clock leaf net

   DRT-0352, "Input route guides  Antenna repair after detailed routing left out of the stage
   are congested", after 777      and of the flight ECO; diodes are placed at the global route
   diodes of a first antenna      only, and the stages report the nets left (``1f63fee``)
   round
   ============================== ==============================================================

Sign-off
========

``signoff run signoff/capoeira_cr.toml -j 8 --record``, from ``make signoff``:

.. code-block:: text

   SIGNOFF FAIL capoeira_cr (not signed off): 13 passed; failed: gatesim, equiv, structure,
   crossings, grid, power, parasitics, slack, clocks; open: rtl, routing, antenna, ir, drc,
   lvs, electrical
   fail setup/func/ss_100C_1v60: -3.9345 ns, g_sample_bank[1].u_ram.u_macro/dout0[15] to
        g_sample_bank[1].u_ram.read_data[15]$_DFF_P_/D; 13 of 14435 endpoints miss
   fail slew/func/tt_025C_1v80: 384.67 ps (at most 150),
        u_fft.spectrum_bank[2].u_ram.read_data[27]$_DFF_P_/CLK; 144 of 6179 pins over
   fail pins: 384 supply pins are on no net of their kind: ANTENNA_1270/VGND ...

The gatesim, equiv, structure, crossings, power and parasitics checks failed
only on their pending rows, which no longer had anything to hold. Table 3
compares the main figures with run r09.

.. table:: Table 3. Sign-off figures, runs r09 and r10

   =============================== ================= =================
   Figure                          r09               r10
   =============================== ================= =================
   Setup at ss, func               -0.077 ns         -3.934 ns
   Setup at ss, shift              +1.412 ns         +1.297 ns
   Hold at ff                      -0.097 ns         +0.065 ns
   Pins over 1.2 ns at ss          308               215
   Register clock pins over        682               144
   150 ps at tt
   Router markers                  205               174
   DRC markers                     33                12
   LVS shorts                      4                 2
   Antenna nets                    115               159
   Workload power                  84.0 mW           85.4 mW
   =============================== ================= =================

Three new faults came with the stage and the tree, and each was traced on the
final database:

* The sample banks' ``dout0`` nets, over the SRAMs' 27.56 fF limit, were
  buffered by the post-route repair. The new buffers fell in the banks' halo,
  and ``clear_blockages``, which moves a cell north or south to the edge of
  the box it stands in, carried them into the west gap, up to 170 um from the
  pin (``wire7732`` at 399.3, 791.5 um drives ``dout0[15]`` of bank 1). The
  SRAM outputs then carry up to 379 fF, which gives the setup miss and most of
  the load misses. Cells beside the west column must move east instead.
* The leaves of the read-channel capture flops cannot stand in the blocked
  channel and are moved out of it across the macro row, so their nets cross
  the row (385 ps at tt). Their leaf buffers need sites kept free in the
  channel, as the capture flops have.
* 96 antenna diodes that the global-route repair put on clock nets
  (``ANTENNA_1270`` on ``clk_core`` among them) have no supply connection
  from the detailed route on, which fails the grid check and stops the IR
  count. The cause is not traced yet.

Own checks
==========

.. table:: Table 4. Own checks on the final database, run r10

   ====================== ======= ===================================================
   Check                  Result  Figure
   ====================== ======= ===================================================
   Clock report, ss       FAIL    clk_core 3.045 to 3.657 ns, skew 0.612 ns
   Clock report, ff       pass    clk_core 1.169 to 1.509 ns, skew 0.340 ns
   Hold-buffer area       pass    84 buffers, 845.8 um2 of 577,426 um2
   Flight report          pass    421 items against 2,678 (3% of 89,275 instances)
   Scan shift             pass    every chain flushed
   ====================== ======= ===================================================

``make signoff`` was stopped during the four-state check, so the four-state
and idle-power checks, the flight ECO, its sign-off and the hand-off views did
not run on r10.

.. image:: r10_final.png

The picture shows the final database, drawn by ``scripts/layout_image.tcl``.
