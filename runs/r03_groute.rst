====================================
Run r03: trial global route
====================================

Run
===

``make groute`` on the repaired placement of r02 (commit ``db6c8ac``). Layer
adjustments 0.45, 0.35, 0.10 and 0.10 on met1 to met4, signals on met1 to met4,
clock nets (no tree yet, over 250 sinks) left out, ``-allow_congestion``,
global-route parasitics, 8 threads.

.. image:: r03_congestion.png

The picture was drawn by ``make image IMAGE_STAGE=groute IMAGE_CONGESTION=1``.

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

Total usage was 53%, with met1 and met2 at 63% and 62% and met4 at only 30%.
With global-route parasitics the worst setup slack fell from +0.11 ns (placement
parasitics, r02) to -3.02 ns, with a TNS of -215 ns. Table 2 gives the worst
endpoints of ``clk_core``.

.. table:: Table 2. Worst clk_core endpoints with global-route parasitics

   ================================================================ ==========
   Endpoint                                                         Slack (ns)
   ================================================================ ==========
   ``g_lane[0].u_derotator.g_stage[2].u_stage.y_out[5]``            -3.02
   ``g_lane[0].u_derotator.g_stage[7].u_stage.y_out[17]``           -1.36
   ``g_lane[0].u_derotator.g_stage[7].u_stage.y_out[5]``            -0.62
   ``u_peak.u_wide0.sum_row_reg[22]``                               -0.57
   ``u_soft_intake.soft_error``                                     -0.50
   ================================================================ ==========

The scan-enable paths into the spectrum read flops also miss by up to 0.90 ns,
which the flow times with scan_en at the clock edge.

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
