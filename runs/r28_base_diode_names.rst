=====================================================
Run r28: base with closed diode numbers, signed off
=====================================================

Run
===

``make final`` at 8 threads in the build folder of r27, with the files of
commit 965b33e. Every stage up to the third post-route pass kept its r27
result, since its inputs had not changed, and the final stage ran again.
The base sign-off (``signoff run signoff/capoeira_cr.toml -j 8 --record``)
and the own checks ran side by side on its final database, as in r27. The
layout is that of r27 (runs/r27_final.png).

Final stage
===========

The final stage now starts by giving the numbers of the four diodes that
r27's third pass removed to the four highest-numbered diodes, so that the
next antenna repair, in the flight ECO, makes a name that is free.

.. code-block:: text

   final: 7588 diodes, 4 renamed to close the gaps in their numbers
   final: 6 tie nets relaid at the sample banks' west pins
   final: 103 router markers along the macro edges, 103 pins patched

Sign-off
========

The sign-off gave **SIGNOFF PASS** for ``capoeira_cr`` with the figures of
r27: setup +0.202 ns (func) and +0.783 ns (shift) at ss, hold +0.066 ns at
ff and +0.406 ns at ss, clock pins 131.3 ps at tt, 90,706 cells
(574,821 um2), 83.14 mW, IR 0.30%, no routing fault, DRC and LVS clean.
Every own check passed with r27's figures (clock skew 0.475 ns and
insertion 3.338 ns at ss, hold buffers 60.1 um2, 12 flight items against
2,721, idle power 9.9%, scan shift, four-state, floorplan with the spine
and east gap open at 58.8% and 63.8%, route budget).

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 824 s
   PASS  drc          3 of 3 items passed, 1256 s
   SIGNOFF PASS capoeira_cr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Not run
=======

This run was not built from a clean checkout (see r27). The flight ECO of
this base was started after the base sign-off had written its parasitics.
Its first pass (39 pins over 0.9 ns and +0.202 ns before repair, 429
cells added or resized) reached its first antenna round 25 minutes in,
where the ECO on r27 had stopped, found 26 violations and inserted their
diodes without a fault. The pass was laying the new diodes' wires when this
record was written, so no flight figure of this base exists yet.

.. code-block:: text

   [INFO ANT-0002] Found 22 net violations.
   [INFO GRT-0012] Found 26 antenna violations.
   [INFO DRT-0082]   Complete 30000 groups.
