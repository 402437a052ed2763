=====================================================
Run r26: base rebuilt with the read-channel fixes
=====================================================

Run
===

``make final`` at 8 threads in the kept build folder of r25. The stages
from the floorplan to the first post-route pass ran with the files of
commit ac00b7d (the synthesis of r25 was kept, since its inputs had not
changed), the second pass with those of commit 4cdb30c, and the third pass
and the final stage with those of commit b9214ed. The run carries the two
fixes that r25's sign-off called for: capture flops recognized by their
read net in the keep-out rule (commit 9bc360b), and the read nets that run
straight to a capture flop kept from the global-route repair (commit
ac00b7d). Commits 4cdb30c and b9214ed followed from what this run showed.
The base sign-off (``signoff run signoff/capoeira_cr.toml -j 8 --record``)
and the own checks ran on its final database.

Placement and global route
==========================

Placement is that of r25 (55 cells moved off the keep-out areas, the
floorplan check passes with the spine at 55.0% and the east gap at 61.5%
open). The global route kept 151 read nets from its repair, which then
inserted 9 buffers in 18 nets, against 33 in 28 nets in r25.

.. code-block:: text

   groute: 151 read nets kept from repair
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 9 buffers in 18 nets.
   Total           891847        378314           42.42%             0 /  0 /  0

Setup on the global-route parasitics stood at -0.23 ns before the repair
and met after it. The read nets still show up to 70 fF on those
parasitics, which the repair no longer acts on. Whether their routed load
stays under the SRAM view's 27.56 fF is left to the post-route extraction
and the sign-off.

Detailed route
==============

The detailed route took 47 minutes and ended with 115 markers: 103
NS-metal markers at macro pins, which the final stage patches, 10 metal
spacing markers and 2 shorts, which the post-route passes reroute.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 115.
   [INFO DRT-0267] cpu time = 04:30:57, elapsed time = 00:46:55, memory = 4406.15 (MB)

First post-route pass
=====================

The first pass started from 182 pins over 1.2 ns and setup at +0.239 ns on
its extraction, resized or added 404 cells and rerouted 1,038 nets. After
its repair, ``dout1[3]`` of spectrum bank 1 still drove 0.04 pF against
0.03 pF, although no repeater stood on its read net any more.

.. code-block:: text

   post_route: before setup slow worst   0.239 ns
   post_route: before max transition over 1.2 ns: 182 pins
   u_fft.spectrum_bank[1].u_ram.u_macro/dout1[3]    0.03    0.04   -0.01 (VIOLATED)

Read nets led round a full column
=================================

The routed net of ``dout1[3]`` was 320 um long for a capture flop 30 um
east and 23 um north of the pin. Its global-route guide ran on met3 along
the macro's top edge to x 1552 um, up on met2 and back west on met1,
because the met4 column above the pin was full: ``dout1[4]`` had jogged
onto the met4 track 0.09 um beside the pin's access point. The repair does
not see this, because it judges a read net by its Steiner estimate, the
short hop to the flop. A scan of every SRAM output net of the detailed
route for routed length against the span of its pins found one more,
``dout0[4]`` of soft_i_ram (121 um for 59 um). Commit 4cdb30c relays such a
net at the end of the second and third passes: it loses its wire and
guides, gets guides over its pins' box and one gcell round it, and the
detailed router lays it again. A trial on the detailed-route database
relaid the two nets at 77.1 and 59.4 um. The second pass of the run did the
same:

.. code-block:: text

   read_detours: u_fft.spectrum_bank\[1\].u_ram.u_macro/dout1[3] routed 320.3 um for pins 77.5 um apart
   read_detours: u_soft_i_ram.u_macro/dout0[4] routed 121.3 um for pins 59.1 um apart
   read_detours: u_fft.spectrum_bank\[1\].u_ram.macro_read_data\[3\] now 77.1 um
   read_detours: u_soft_i_ram.macro_p0_data\[4\] now 59.4 um

The second pass started at -0.004 ns on the kit's max rules with 6 pins
over 1.2 ns, resized two clock leaves, and ended its repair at +0.225 ns.
The third pass started at +0.175 ns with no pin over 1.2 ns and no load
over its limit, found no detour and needed no stuck-net buffer, and ended
at +0.247 ns on its estimate.

Met4 notch at an SRAM pin
=========================

The met4 spacing fault of r25 is a notch of one net: the route to
``addr1[5]`` jogs with its top edge 0.05 um below the pin, and the pin
overhangs the vertical wire by 0.04 um. Commit b9214ed lets the final
stage's macro-edge patch step fill such a single-net spacing marker on a
pin's top or bottom edge. On r25's third-pass database it patched all 102
markers instead of 101, and the router's check of the area, run in a new
session on the written database, found the marker before and none after.
This run's route left no such notch (103 NS-metal markers, all patched).

Sign-off
========

The sign-off gave **SIGNOFF FAIL** only because the pending rows for the
electrical and routing misses of r25 no longer matched a fault. Every other
check passed: setup +0.202 ns (func) and +0.783 ns (shift) at ss, hold
+0.066 ns at ff and +0.406 ns at ss, no slew or load over its limit, no
routing fault, DRC and LVS clean, antennas, equivalence, the rtl check,
IR 0.30%, the gate-level runs, coverage and mutants. Every own check passed
(clock skew 0.475 ns and insertion 3.338 ns at ss, hold buffers 60.1 um2,
scan shift, four-state, idle power 9.9%, floorplan and route budget).

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 164 s
           fail pending/*: nothing fails under the pending row capoeira_cr:electrical: remove the row
   FAIL  routing      6 of 7 items passed, 458 s
           fail pending/*: nothing fails under the pending row capoeira_cr:routing: remove the row
   PASS  drc          3 of 3 items passed, 1331 s

The timing report of the sign-off still listed one fanout of 5 against the
SRAM view's default limit of 4 on ``dout0[4]`` of soft_i_ram: the four
antenna diodes that the global route's antenna repair had given the
detoured guide stayed on the relaid net. The electrical check passed on it.
Commit 44cfa46 removes such diodes in the third pass and lets antenna
rounds add back what the new wire needs, and run r27 rebuilt the third
pass and the final stage with it.

Table 1 gives the figures against r25.

.. table:: Table 1. Base sign-off figures of r25 and r26

   ================================== ================= =================
   Figure                             r25               r26
   ================================== ================= =================
   Setup at ss, func and shift (ns)   +0.227, +0.967    +0.202, +0.783
   Hold at ff and ss (ns)             +0.062, +0.337    +0.066, +0.406
   Pins over 1.2 ns at ss             3                 0
   SRAM outputs over 27.56 fF         2                 0
   Routing faults, DRC markers        1, 1              0, 0
   Placed cells, area (um2)           90,405, 574,001   90,710, 574,831
   Clock pins at tt (ps)              126.8             131.3
   ================================== ================= =================
