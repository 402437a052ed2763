=====================================================
Run r26: base rebuilt with the read-channel fixes
=====================================================

Run
===

``make final`` at 8 threads with the files of commit ac00b7d, from the
floorplan stage on (the synthesis of r25 was kept, since its inputs had
not changed). The run carries the two fixes that r25's sign-off called
for: capture flops recognized by their read net in the keep-out rule
(commit 9bc360b), and the read nets that run straight to a capture flop
kept from the global-route repair (commit ac00b7d). This record holds the
stages that had finished when it was written.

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
its extraction. After its repair, ``dout1[3]`` of spectrum bank 1 still
drove 0.04 pF against 0.03 pF, although its read net now runs straight to
its capture flop 27 um from the pin, with one antenna diode 21 um past the
flop. So the load comes from the routed net itself, and commit ac00b7d
removed only the repeaters, not the miss. The cause of the routed length
has not been found.

.. code-block:: text

   post_route: before setup slow worst   0.239 ns
   post_route: before max transition over 1.2 ns: 182 pins
   u_fft.spectrum_bank[1].u_ram.u_macro/dout1[3]    0.03    0.04   -0.01 (VIOLATED)

Not yet run
===========

The first post-route pass was rerouting when this record was written. The
final stage, the base sign-off, the flight ECO and its sign-off have not
run. The met4 spacing fault at a macro pin's edge that r25 showed has no
fix in this run.
