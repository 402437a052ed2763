====================================
Run r03: trial global route
====================================

Run
===

``make groute`` on the repaired placement of the working tree before commit
``db6c8ac``. That commit changed only the output buffer depth, the style of one
state assignment and comments, and r02 placed it with the same region densities
and the same worst slack. Layer
adjustments 0.45, 0.35, 0.10 and 0.10 on met1 to met4, signals on met1 to met4,
clock nets (no tree yet, over 250 sinks) left out, ``-allow_congestion``,
global-route parasitics, 8 threads.

.. image:: r03_congestion.png

Result
======

The router ended with overflow on every signal layer, as Table 1 gives.

.. table:: Table 1. Global-route overflow

   ======= ========
   Layer   Overflow
   ======= ========
   met1    353
   met2    1,188
   met3    80
   met4    194
   Total   1,815
   ======= ========

Total usage was 53%. With global-route parasitics the worst setup slack fell from
+0.11 ns (placement parasitics, r02) to -3.02 ns, in derotator lane 0, with a TNS
of -215 ns.

Diagnosis
=========

About 78% of the overflow markers lie over the SRAMs, whose obstructions take all
of met1 to met4, so the routes that cross the block from the spine to the read
channels must pass the 80 um vertical channels between the macro columns, which
the map shows full. The placer also split the peak search between the north read
channel and the spine, which adds long nets through those channels. A scan chain
crosses a macro row about four times because the chains are stitched by bands.

Next
====

The fixes to try together in the next run: fence the east-gap units and the peak
search so that they stay in the spine and east gap, order the scan chains within
regions, widen the vertical channels where the map is hottest, and judge the
result at global route before any detailed routing.
