=======================================================
Run r11: keep-out moves, diode supplies and antennas
=======================================================

Run
===

``make signoff THREADS=8`` in a clean clone with an empty build folder. The
first start stopped at placement on a Tcl error of the new keep-out procedure.
After the fix, every stage from the floorplan on ran again with the content of
commit ``0222950``, and synthesis, whose inputs that commit does not change,
was kept. The database is therefore the one that a clean run of ``0222950``
builds. It is the first full run with the sample banks 0.80 um east of the
core edge.

Changes before the run
======================

Run r10 lost its setup and its clock-pin slopes to one procedure. Before each
legalization, cells left in a keep-out area, over a macro or in a halo were
moved vertically toward the spine. A repeater on a sample bank's ``dout0``,
which repair drops in the bank's east halo, was carried through the turned
bank into the west gap, up to 170 um away. The leaf buffers and hold buffers
of the read-channel capture flops were carried across the macro rows.

.. table:: Table 1. Changes of commit 0222950

   ============================== ==============================================================
   Change                         Reason
   ============================== ==============================================================
   Cells leave a keep-out by the  A repeater in a sample bank's east halo now moves at most
   shortest of four ways          20 um east, into the spine's first rows

   Cells on a macro pin's net, on Leaf buffers, hold buffers and repeaters of the read channels
   a capture flop's net and tree  stay beside the flops that they serve; the blockages turn
   buffers may stay in a read     soft, so that the legalizer keeps them there
   channel

   ``global_connect`` after the   The diodes of the global-route repair had no supplies until
   global-route antenna repair    the final stage, and the post-route stage made those on clock
                                  nets dont_touch, so that stage's ``global_connect`` passed
                                  over them (96 in r10)

   Antenna repair after detailed  Without ``-allow_congestion``, the repair's own global route
   routing with                   marks the guides of the nets it changes as congested, and
   ``-allow_congestion``, two     the router refuses them (DRT-0352 in r10)
   rounds

   Flops may be resized in the    The read-channel capture flops drive their loads across the
   post-route stage               macro rows (31 pins over 1.2 ns in r10); the flight ECO still
                                  holds every flop
   ============================== ==============================================================

Placement and clock tree
========================

The placement is that of r10 in its regions. ``make check-floorplan`` on the
placed database gave the spine 57.1% and the east gap 58.4%, the other regions
from 0.1% to 43.3%, and no cell in a halo.

The tree stage built 552 leaves and 734 clock buffers, with four levels in
every group, and sized them for a latest sink of 3.532 ns at ss on placement
parasitics. The clock report on the tree stage's database (own script, placement
parasitics) gave:

.. code-block:: text

   clock      corner     sinks   min (ns)   max (ns)  skew (ns)     result
   clk_core   slow        6135      2.841      3.541      0.700       FAIL
       earliest g_sample_bank[0].u_ram.read_data[10]$_DFF_P_/CLK
       latest   u_east_output.dec_out_phase[0]$_DFFE_PN0P_/CLK

In r10 the same script read 3.102 to 3.441 ns. The read-channel leaves now stay
in the channels, where their feeding nets cross the macro rows, and the whole
tree arrives about 0.1 ns later. The earliest sinks are small leaves of one or
two flops (a sample bank's capture flops, the reset synchronizers), which the
sizing cannot slow enough, because the smallest buffer that keeps the leaf
slope still arrives early.

Trial of three levels
---------------------

On the repaired placement of this run, the tree stage was run again outside
the flow with three levels in every group instead of four (4 threads, build
folder of its own). The latest sink came to 3.326 ns, within 3.5 ns, but the
earliest, a reset synchronizer on a leaf of one flop, to 2.570 ns, a skew of
0.756 ns. Adding ``clkbuf_1`` to the sizes gave 2.537 to 3.325 ns. Three levels
meet the insertion budget, and the skew then needs single-sink leaves merged
into their neighbours or a longer leaf wire. Neither is in this run.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            236285        119074           50.39%             0 /  0 /  0
   met2            239459        115083           48.06%             0 /  0 /  0
   met3            255352        102429           40.11%             0 /  0 /  0
   met4            160143         40116           25.05%             0 /  0 /  0
   Total           891239        376702           42.27%             0 /  0 /  0

There is no overflow. Setup at ss on the route parasitics was -0.55 ns before
repair and -0.16 ns after (r10: -0.54 and -0.07 ns). The antenna repair placed
5,913 diodes and 151 jumpers in five rounds and left 3 nets. Every diode now
has its supply pins connected in the stored database, 124 of them on clock
nets.

Detailed route
==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45011.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 7061.       (iteration 3)
   [INFO DRT-0199]   Number of violations = 1629.       (iteration 4)
   [INFO DRT-0199]   Number of violations = 98.         (iteration 54, then 55 to 64 skipped)
   Viol/Layer        met4
   Metal Spacing       81
   Short               17

The route took 2 h 51 min at 8 threads, against about an hour in r10, mostly
in iterations that reroute whole tiles while the count stood between 36 and
120. All 98 markers stand at the east edge of the sample banks (x 427 um),
against 175 in r10. Standing the banks 0.80 um east, which left 25 markers in
the trial on the r10 database, is therefore not enough on a full route: the
router still runs met4 along the bank's edge beside the obstructions. That is
the second attempt on these markers that has missed.

Sample-bank read paths
======================

On the tree stage's database the path from a sample bank's ``dout0`` to its
``read_data`` flop ran through seven repeaters (``wire7311`` to ``wire7317``,
2.4 ns), because placement had put the flop beside its loads in the spine, not
beside the pin as section 4 of the plan asks. It met setup there with 2.8 ns,
and it is the path that post-route repair turned into the 3.93 ns miss of
r10.

A trial floorplan placed the 24 capture flops of each sample bank on the rows
level with their ``dout0`` pins, just outside the halo, and fixed them. It was
built with the RTL of commit ``cc10aed`` in a build folder of its own at 4
threads, and stopped in the repair stage when the legalizer failed on 61 cells
in the east gap and the spine (DPL-0036), none of them near the sample banks.
The cause was not traced, so the change was not kept.

Post-route stage
================

The stage read the extracted parasitics of the routed database and repaired
it. The flops were free to resize, the clock gates were not.

.. code-block:: text

   post_route: before hold fast worst  -0.070 ns,     7 endpoints below zero
   post_route: before setup slow worst   0.051 ns
   post_route: before max transition over 1.2 ns: 70 pins
   post_route: repair hold fast worst   0.000 ns,     0 endpoints below zero
   post_route: repair setup slow worst   0.312 ns
   post_route: repair max transition over 1.2 ns: 13 pins
   post_route: 112 cells added or resized
   post_route: 13 unchanged cells moved by legalization

Table 2 compares the stage with r10.

.. table:: Table 2. Post-route stage, r10 and r11

   ================================ ============ ============
   Figure (stage's own report)      r10          r11
   ================================ ============ ============
   Setup at ss before repair        +0.295 ns    +0.051 ns
   Setup at ss after repair         +0.069 ns    +0.312 ns
   Pins over 1.2 ns before repair   378          70
   Pins over 1.2 ns after repair    31           13
   Cells added or resized           284          112
   Unchanged cells moved            509          13
   ================================ ============ ============

One repeater (``wire7426``) found no site among its locked neighbours, so the
stage freed 5,202 neighbouring logic cells, as it is written to, and the
legalizer then moved only 13 of them. The incremental route of the 513 nets
touched ended with 18 to 41 markers. The first antenna check found 100 nets,
and ``repair_antennas -allow_congestion`` placed 609 diodes without the
router refusing its guides, so DRT-0352 is gone. The route after that repair
went from 4,641 markers to 89 in six iterations and ended at 34 after its 24
iterations, about 55 minutes in all. The second antenna check found 25 nets,
and the second round placed 258 diodes and routed again, which ended at 83
markers: 80 met4 spacing markers at the sample banks' east edge and 3 at a
tied-off pin of their west edge. The stage's last antenna check found 11 nets.

.. code-block:: text

   [INFO ANT-0002] Found 11 net violations.
   post_route: after  hold fast worst   0.000 ns,     0 endpoints below zero
   post_route: after  setup slow worst   0.312 ns
   post_route: after  max transition over 1.2 ns: 13 pins

The whole stage took 2 h 3 min, three quarters of it in the three routes.

.. figure:: r11_final.png

   Final layout of run r11 (``make image IMAGE_STAGE=final``).

Sign-off
========

``signoff run signoff/capoeira_cr.toml -j 8 --record``, from ``make signoff``.
Table 3 gives the checks that had ended when this record was written, and the
figures read from the check's own reports (``timing/*/setup.rpt``,
``hold.rpt`` and ``ir/*.log``).

.. table:: Table 3. Sign-off of r11 against r10

   ============== ============================================= ============================================
   Check          r10                                           r11
   ============== ============================================= ============================================
   slack          setup -3.934 ns at ss, -0.561 ns at tt        pass: setup +0.098 ns at ss (func),
                                                                +1.960 ns (shift); hold +0.064 ns at ff,
                                                                +0.291 ns at ss
   clocks         144 register clock pins over 150 ps at tt     pass
   grid           96 diodes without supplies                    pass
   ir             not run                                       pass: 0.30% on VDD, 0.29% on VSS, 84.1 mW
   lvs            2 shorts at the sample banks' east pins       pass
   routing        175 router markers                            30 met4 spacing faults at the sample banks'
                                                                east edge
   antenna        159 nets                                      11 nets at SRAM inputs
   electrical     215 pins over 1.2 ns, 41 over their load      38 pins over 1.2 ns (worst 1.473 ns), one
                                                                SRAM output at 31.13 fF against 27.56 fF
   rtl            46 registers (freeze RTL)                     46 registers (freeze RTL)
   ============== ============================================= ============================================

DRC passed as well. The verdict was ``SIGNOFF FAIL``: grid, ir, drc, lvs,
slack and clocks failed only on their pending rows from r10, whose items now
pass, and rtl, routing, antenna and electrical stayed open. ``--record``
wrote runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL capoeira_cr (not signed off): 19 passed; failed: grid, ir, drc, lvs, slack,
   clocks; open: rtl, routing, antenna, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Lock, size, structure, design, crossings, equiv, placement, macros,
parasitics, corners, coverage, constrained, exceptions, sdc, bench, gatesim,
power and mutants passed. The checks that passed in r11 had pending rows from
r10, which the command reported as rows to remove; they are removed.

Own checks
==========

The own checks ran on the final database from ``make signoff``:

.. table:: Table 4. Own checks of r11

   ================== ====== ==========================================================
   Check              Result Figures
   ================== ====== ==========================================================
   clock report, ss   FAIL   clk_core 2.873 to 3.685 ns, skew 0.812 ns; clk_reg pass;
                             worst sink slope 0.213 ns
   clock report, ff   pass   clk_core 1.073 to 1.426 ns, skew 0.354 ns
   hold buffers       pass   535.5 um2, 0.093% of 574,147 um2 of standard cells
   flight report      pass   338 items against 2,675 (3% of 89,166 instances): 328 data
                             nets between 0.9 and 1.2 ns, 10 over 1.2 ns
   scan shift         pass   6,179 scan flops on 16 chains, every chain flushed
   four-state         pass   no control output unknown after reset
   ================== ====== ==========================================================

The clock tree reads 0.14 ns later on the extracted database than after the
tree stage, and the small leaves of the sample banks' capture flops stay
early, so both clock targets are missed. Keeping the read-channel leaves in
the channels cured the clock-pin slopes of r10, but it did not bring the
insertion delay down.

Not run
=======

The idle-power check of ``make signoff`` was still building its simulation
when this record was written, and the flight ECO, its sign-off and the
hand-off views come after it, so none of their figures are given here for
r11. The next full run builds the RTL of commit ``cc10aed``.
