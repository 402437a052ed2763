=====================================================
Run r17: flight ECO trials on the r15 base
=====================================================

Run
===

The flight ECO was rewritten after run r14 and tried on the final database of
trial r15 (the second post-route pass on r13) with the parasitics of r15's
partial sign-off, at 6 threads, from checkouts of the commits named below.
Four trials stopped in the first pass, at legalization or before it. The
fifth completed the first pass and the extraction and was stopped at the end
of the session in the second pass's route, so no flight database, sign-off
or change count was reached. The trials decided how the ECO legalizes.

Changes before the trials
=========================

Run r14 failed its frozen check on a tie cell that legalization had moved
(``u_fft.bank_write_data[0][28]$_DFFE_PP__6774``, a ``conb_1`` named after
the flop whose pin it ties) and on two except patterns that matched no
change, and its own extraction showed setup at -0.505 ns and 436 pins over
0.9 ns after the route. Commit 718fffb made the ECO two passes with an
extraction between them, as the base's post-route stage now does, added setup
repair, limited each pass to 25 x 10 um of movement where it can, and freed
only the kinds of cell that repair makes or sizes (``_*_``, ``place*``,
``wire*``, ``load_slew*``, ``hold*``, ``rebuffer*``, ``split*``), so that tie
cells, diodes and port buffers keep their places.

Trials
======

Table 1 lists the trials.

.. table:: Table 1. Flight ECO trials on the r15 base

   ======= ======== =====================================================================
   Trial   Commit   Result
   ======= ======== =====================================================================
   1       718fffb  the cells outside the except list were made dont_touch; repair
                    stopped on the first net with a dont_touch load
                    (``RSZ-3006 Failed to insert buffer before loads for net
                    net6981``, load ``output6999/A``)

   2       1bb2073  7 cells without a site within 25 x 10 um after freeing one bin
                    of neighbours (``DPL-0036``)

   3       bbbd779  freeing within one, two and four bins and a last try at
                    50 x 20 um: 2 cells without a site

   4       9c42cb6  up to six rounds in which the cells without a site go back to
                    their base size and place: 17 cells went back, one to four at a
                    time, and one was still without a site after the sixth round

   5       d0b51a2  each round gives up every changed or freed cell within two bins
                    of a cell without a site: legal after 147 cells went back;
                    first pass completed, stopped in the second pass's route
   ======= ======== =====================================================================

The repair itself behaved the same in trials 2 to 4. On the sign-off
parasitics the base stood at -0.359 ns of setup and 586 pins over 0.9 ns at
ss, with no hold endpoint below zero at 60 ps of uncertainty:

.. code-block:: text

   flight_eco: before setup slow worst  -0.359 ns
   flight_eco: before max transition over 0.9 ns: 586 pins
   [INFO RSZ-0039] Resized 382 instances.
   [INFO RSZ-0038] Inserted 175 buffers in 280 nets.
   [INFO RSZ-0033] No hold violations found.
   flight_eco: repair setup slow worst   0.074 ns
   flight_eco: repair max transition over 0.9 ns: 44 pins
   flight_eco: 558 cells added or resized

Diagnosis
=========

Every cell that found no site stood in one patch at the east core edge,
x 2,067 to 2,100 um and y 525 to 541 um, where the first derotator lane's
gain multiplier meets the edge and where the base's router also leaves its
last met1 and met2 markers. The patch is full after the base's two
post-route passes. When a failing cell went back to its base site, a freed
neighbour that had taken that site lost it in turn, so single give-ups moved
the shortage around the patch without ending it (trial 4). Trial 5 gives up
the whole neighbourhood of a failing cell at once.

Fifth trial
===========

Table 2 gives the fifth trial's two passes from its own reports. The first
pass repairs on the sign-off's parasitics of r15, the second on the kit's
max and min rules extracted from the first pass's database.

.. table:: Table 2. Fifth trial, commit d0b51a2

   ================================= ========================= =========================
   Figure                            First pass                Second pass
   ================================= ========================= =========================
   Setup at ss before repair         -0.359 ns                 -0.277 ns
   Pins over 0.9 ns before repair    586                       241
   Hold at 60 ps, ff and ss          met                       met
   Setup at ss after repair          +0.074 ns                 +0.051 ns
   Pins over 0.9 ns after repair     44                        47
   Cells added or resized            558                       89
   Cells given back for legalization 147                       65
   Unchanged cells moved             140                       35
   Nets rerouted                     3,131                     573
   Router markers at the end         79 (47 NS metal)          not reached
   Antenna nets by round             34, 10 (5 left)           not reached
   Diodes                            289                       not reached
   ================================= ========================= =========================

The first pass's route ended at 79 markers, and five antenna nets stayed
after its two rounds. The second pass started from -0.277 ns and 241 pins
over 0.9 ns, which the first pass's own estimate had put at +0.074 ns and
44 pins, so its new wires and diodes again cost what the base's first
post-route pass cost.

What was not run
================

The second pass was stopped in its detailed route at the end of the
session. No flight database, extraction of it, change count, flight
sign-off or flight views were made, and the ECO has not run on the r16 base.
