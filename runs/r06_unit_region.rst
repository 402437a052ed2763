==============================================================
Run r06: region for the peak search and register file, dropped
==============================================================

Run
===

``make place`` in a build folder of its own, with the flow of r04 plus one
region (``dbRegion`` of type INCLUSIVE) over the north half of the spine,
x 506.9 to 1,607.5 um and y 757.7 to 1,004.7 um. Its group held the named
flops of the peak search and of the register file and every gate whose loads
all lie in those units: 14,792 cells of the peak search and 469 of the
register file. 5 threads.

Result
======

The region held its members, but the placer kept the other cells out of it as
well, so they moved into the read channels and the east gap. Table 1 gives the
densities after global placement against r04, whose placement is that of r02.

.. table:: Table 1. Region densities after global placement

   ===================== ========= =========
   Region                r04       r06
   ===================== ========= =========
   Spine                 54.0%     48.5%
   North read channel    51.5%     58.6%
   South read channel    47.7%     56.2%
   East gap              56.9%     62.2%
   ===================== ========= =========

Diagnosis
=========

The north read channel became denser, not lighter, so more nets would cross
the north macro row than in r04. The run was stopped before the clock tree and
the region was not kept. The peak search alone is about 14,800 cells, half as
many again as the unit estimate of r01, so a region for it needs about
145,000 um2 at the placement density.
