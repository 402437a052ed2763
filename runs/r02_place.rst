=============================================
Run r02: placement and repair, commit db6c8ac
=============================================

Run
===

``make repair`` at commit ``db6c8ac``: flat synthesis (79,528 cells, 482,369 um2 of
standard cells), floorplan by the outline rule, power grid, scan flops swapped in,
timing-driven global placement with 16 chains stitched by location, then port
buffers, ``repair_design`` and ``repair_timing`` at the slow corner
(ss 100 C 1.60 V), placement parasitics, ideal clocks, 8 threads. The same stages
ran again from an empty checkout in ``.ci/run`` and gave the same densities.

.. image:: r02_place.png

The picture was drawn by ``make image`` and reduced for the record.

Outline
=======

The outline rule gives 2,051,750 um2 of macros with their halos plus
482,369 / 0.45 um2 of cells, so the core is 2,091.62 x 1,493.28 um
(3,123,374 um2, aspect 1.4007) and the die 2,111.86 x 1,515.04 um. After repair, cells,
taps and macros cover 74% of the core.

Timing
======

After global placement the worst slack was -1.44 ns (TNS -155.13 ns), all of it on
``scan_en`` into the scan-enable pins of the east output flops, which the flow
times with zero input delay so that the enable's buffer tree is built. Repair
built that tree. Table 1 gives the worst endpoints after repair.

.. table:: Table 1. Worst setup endpoints after repair, slow corner

   ========================================================== ======== ======== ==========
   Endpoint                                                   Required Arrival  Slack (ns)
   ========================================================== ======== ======== ==========
   ``u_soft_intake.soft_error`` (from ``dec_in_valid``)       11.58    11.47    +0.11
   ``u_east_output.dec_out_valid`` (from ``dec_out_ready``)   11.57    11.42    +0.15
   ``u_east_output.dec_out_q[6]``                             11.94    11.72    +0.22
   ``u_east_output.dec_out_i[6]``                             11.89    11.64    +0.25
   ========================================================== ======== ======== ==========

WNS +0.11 ns and TNS 0 after repair, against a bound of -0.63 ns (5% of the
period). The worst paths are east-port inputs, which arrive 6.3 ns into the cycle.
The worst register-to-register path lies in derotator lane 0 (+0.36 ns at
placement).

Region densities
================

Table 2 gives the placed density of each region.

.. table:: Table 2. Region densities after global placement

   ===================== ======== ===============
   Region                Density  Free area (um2)
   ===================== ======== ===============
   East gap              56.9%    188,158
   Spine                 54.0%    515,410
   North read channel    51.5%    100,435
   South read channel    47.7%    100,683
   West gap              43.8%    32,199
   East column channel   41.8%    71,639
   West column channel   38.2%    74,031
   North pair channel    31.2%    16,099
   South pair channel    27.4%    16,099
   ===================== ======== ===============

The east gap is 1.9 points above the target of about 55%. It holds the peak
search, phase estimator, sequencer and east output, and the placer reported that
its own target of 0.55 was too low for the free area (GPL-0302) and worked at 0.58
to 0.61. The miss stands in signoff/pending.

Scan
====

16 chains: chains 0 to 14 on ``clk_core`` with 408 or 409 flops each, chain 15
on ``clk_reg``; all 6,179 scan flops are on a chain.

Not checked
===========

No clock tree, hold, global or detailed route. SRAM arcs are typical-only
estimates with a 10% derate.
