=====================================================
Run r19: flight ECO on the r18 base, stopped
=====================================================

Run
===

``make eco`` at 7 threads with the files of commit dd39290, on the final
database of r18 and the parasitics of its sign-off, started while that
sign-off ran. The first pass, the extraction of its database and the second
pass's repair completed. The run was stopped at the end of the session in
the second pass's route, so no flight database, change count, flight
sign-off or flight views were made. It ran for just under two hours: 88
minutes for the first pass, 2 minutes for the extraction and 30 minutes of
the second pass.

Changes
=======

Trial r17 had left 44 pins over 0.9 ns after the first pass's repair on the
sign-off parasitics, on nets that repair sizes and buffers by their Steiner
estimate although the router had led them far longer. The ECO now takes
flow/stuck_nets.tcl from the base's third pass: after the slew repair, each
net still over the limit gets a buffer at its driver, or beside each failing
load when the driver's own pin is within the limit, and a second slew repair
sizes the new buffers. The buffers of the base's third pass and of the ECO
are among the cells that legalization may free.

Passes
======

Table 1 gives the two passes from the ECO's own reports. The first pass
repairs on the sign-off parasitics of r18, the second on the kit's max and
min rules extracted from the first pass's database. Hold is timed with
60 ps of uncertainty and transition against 0.9 ns.

.. table:: Table 1. Passes of r19

   ================================= ========================= =========================
   Figure                            First pass                Second pass
   ================================= ========================= =========================
   Setup at ss before repair         +0.260 ns                 +0.138 ns
   Pins over 0.9 ns before repair    147                       233
   Hold at 60 ps, ff and ss          met                       met
   Buffers on nets repair left over  36                        52
   Setup at ss after repair          +0.278 ns                 +0.269 ns
   Pins over 0.9 ns after repair     0                         0
   Cells added or resized            481                       131
   Cells given back for legalization 142                       0
   Unchanged cells moved             59                        95
   Nets rerouted                     2,512                     590
   Router markers after the route    13                        21 at iteration 16, stopped
   Antenna nets by round             21, 4 (2 left)            not reached
   Diodes                            186                       not reached
   Router markers at the end         52 (46 NS metal, 6        not reached
                                     recheck)
   ================================= ========================= =========================

.. code-block:: text

   flight_eco: before setup slow worst   0.260 ns
   flight_eco: before max transition over 0.9 ns: 147 pins
   flight_eco: 36 buffers on nets that repair left over the limit
   flight_eco: repair max transition over 0.9 ns: 0 pins
   flight_eco: 481 cells added or resized
   flight_eco: 142 cells kept or taken back to the base for legalization
   ...
   flight_eco: before setup slow worst   0.138 ns
   flight_eco: before max transition over 0.9 ns: 233 pins

Diagnosis
=========

On the r18 base, hold already meets 60 ps at ff and ss, so the flight work is
transition alone. The new buffers took every pin under 0.9 ns on each pass's
own estimate, and the legalization of the first pass fitted all but 142 of
its 481 changes. The first pass's route and its 186 diodes then left more
pins over 0.9 ns (233) than the pass had started from (147), on parasitics
extracted with the kit's rules. The ECO's passes therefore do not yet
converge. Of the 233 pins, 111 are pins of antenna diodes that the base
already had, and the worst, 3.66 ns at the data pin of a derotator stage flop
(``g_lane[0].u_derotator.g_stage[3].u_stage.x_out[4]``), was under 1.2 ns in
the base sign-off. This is the same loss that the base's second post-route
pass showed, where rerouted nets ran far longer than their estimate. That
flop's net (``net3784``, a ``buf_4`` 300 um away and ten diodes) carried
106 fF in the base sign-off and 577 fF after the first pass:

.. code-block:: text

   *D_NET *82049 0.105529    (r18 sign-off, ss)
   *D_NET *82049 0.577001    (after the first pass, kit max rules)

Whether every one of the 233 pins lies on a net that the first pass rerouted,
and why the incremental route led that net so far, was not checked.

What was not run
================

The second pass's route, its antenna rounds, the flight database and views,
the change count against 3% of instances, the flight sign-off and the
flight's own checks were not reached.
