=====================================================
Run r31: make signoff from a clean checkout, partial
=====================================================

Run
===

``make signoff THREADS=8`` in a fresh clone of commit ac6ee32 with an empty
build folder, started at 12:15. The session ended it in the second
post-route pass, so it did not reach GDS or any sign-off. Its stages have
the same content keys as those of r25 to r28, so every database up to the
detailed route can be compared with the kept build folder of the r28 base.

.. table:: Table 1. Stages of r31

   ============= ======== =========================================
   Stage         Minutes  Database against the kept r26 one
   ============= ======== =========================================
   synthesis     2        netlist identical
   floorplan,    5        identical
   power grid
   placement     22       identical
   repair        1        identical
   clock tree    12       identical
   global route  4        identical
   detailed      49       identical, 115 router markers
   route
   first post-   68       differs in detail, same summary figures
   route pass
   ============= ======== =========================================

The log of the first post-route pass matches that of r26 through repair,
legalization (404 cells added or resized, 304 unchanged cells moved) and
the choice of 1,038 nets to reroute. The route guides then differ by a few
entries, and the pass ends with 571 router markers against 572,
at the same figures on the flow's extraction:

.. code-block:: text

   [INFO DRT-0036] met1 guide region query size = 153330.      (r26: 153329)
   [INFO DRT-0199]   Number of violations = 571.                (r26: 572)
   post_route: after  setup slow worst   0.239 ns
   post_route: after  max transition over 1.2 ns: 0 pins

So a clean checkout rebuilds the base exactly through the detailed route,
and from the first post-route pass on the result can differ in detail
between runs from the same inputs at the same thread count, as the flight
ECO's legalization does.

Not run
=======

The second and third post-route passes, the final stage, the base sign-off,
the flight ECO, its sign-off, the own checks and the views of this run did
not run. The stages kept in its build folder let a later run go on from the
second post-route pass.
