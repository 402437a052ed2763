=====================================================
Run r05: capped channel densities, failed to legalize
=====================================================

Run
===

``make place`` in a build folder of its own, with the flow of commit ``df8cd4d``
plus two changes meant to cure the north overflow of r04: partial placement
blockages at 30% density over both read channels and over every channel
between facing macros, and ``global_placement -routability_driven``. 5 threads.

Result
======

Global placement ended, but legalization did not (``DPL-0036``). The placer's
own lines give the cause.

.. code-block:: text

   [INFO GPL-1003] Available Free Area         862527.2320
   [INFO GPL-1004] Minimum Feasible Density        0.6900 (cell_area / free_area)
   [INFO GPL-1014] Final placement area: 724489.87 (+21.93%)
   [ERROR DPL-0036] Detailed placement failed.

The blockages took 179,000 um2 of the 1,041,000 um2 in which cells can stand,
and the routability mode then inflated the cells by another 22%, so the rows
could not hold them.

Diagnosis
=========

Cells fill about 57% of the placeable area on average, so no region can be
held far below that without pushing the others above it. Capping the channels
only moves the density into the spine. Neither change was kept.
