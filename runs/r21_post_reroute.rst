============================================================
Trial r21: first post-route pass with the late wire removal
============================================================

Run
===

The first post-route pass (``flow/extract.tcl`` and ``flow/post_route.tcl``)
was run again on the detailed route of r16 and r18, in a build folder of its
own and at 7 threads, with one change: the wires of the nets on cells that
abut a changed or moved cell are removed after ``global_route
-end_incremental`` instead of before it. It ran for 2 hours 38 minutes beside
the flight ECO of r20, against 2 hours 12 minutes for the same pass of r16 at
8 threads. Its database was then extracted with the kit's max rules, as the
second pass does, and timed at ss.

Cause
=====

When ``global_route -start_incremental`` runs on a routed database, the
global router turns every detailed wire into used capacity of its gcells.
The post-route pass then removed the wires of about 2,500 nets by hand
(``odb::dbWire_destroy``) before the incremental route ended. The router is
not told of such a removal and keeps the capacity as used, so the nets that
it routes anew see their own old wires and those of their neighbours as
obstacles. A wire that the router removes itself, for a net whose pins
moved, gives its capacity back. This explains the nets of r16 that the
second pass led far round parts of the spine (net4962 from 75 fF to
307 fF) and the derotator net of r19 (net3784 from 106 fF to 577 fF).

A short probe on the r18 final database showed it: with the driver of
net3784 moved 2.7 um and 40 cells near it moved by one site, the net's
guides spanned 483 um when the 1,486 nets of the surrounding 120 um square
lost their wires before the route ended, and 338 um when they lost them
after it (427 um in the base).

Result
======

Table 1 compares the first pass of r16 with the trial. The repair is the
same in both. The figures after the pass come from the second pass's
extraction with the kit's max rules, timed at ss.

.. table:: Table 1. First post-route pass, r16 against trial r21

   ==================================== ================ ================
   Figure                               r16              r21
   ==================================== ================ ================
   Cells added or resized               483              483
   Unchanged cells moved                50               52
   Nets that lost their wires           2,477 (before    1,155 (after the
                                        the route)       route), besides
                                                         those the router
                                                         took anew
   Antenna nets by round                131, 26, 7, 2    119, 27, 10, 1
   Diodes                               979              944
   Router markers at the end            562              585
   Setup at ss on the next extraction   -0.555 ns        -0.350 ns
   Pins over 1.2 ns on that extraction  284              34
   Worst transition on that extraction  3.99 ns          1.55 ns
   ==================================== ================ ================

.. code-block:: text

   sta_count: setup slow worst  -0.555 ns        (r16 first pass)
   sta_count: max transition over 1.2 ns: 284 pins
   sta_count: setup slow worst  -0.350 ns        (trial r21)
   sta_count: max transition over 1.2 ns: 34 pins

Most router markers of both are NS-metal markers at the sample banks' east
pins, which the final stage patches.

Fix
===

The post-route stage and the flight ECO now remove those wires after the
incremental global route. This changes the base's flow after run r18, whose
database was built with the earlier order, so the base has to be built and
signed off again from the first post-route pass.

What was not run
================

The trial stopped after the first pass. The second and third passes, the
final stage and a sign-off of the changed flow were not run, and the trial
ran at 7 threads, so its routes differ from those of an 8-thread build in
detail.
