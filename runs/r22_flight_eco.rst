=========================================================
Trial r22: flight ECO in three passes on the r18 base
=========================================================

Run
===

The eco stage of commit ff5de96 (three passes, four antenna rounds in the
last, resized cells kept in place during the blockage clearing, and the
base's pin patches made again) was run on a copy of the r18 final database
and its sign-off parasitics, in a build folder of its own at 7 threads. The
passes took 89, 86 and 69 minutes with the extractions between them. The
flight sign-off (``signoff run signoff/capoeira_cr_flight.toml --record``)
and the own checks of the flight revision followed on the same folder. The
r18 base was built with the post-route stage before the change of trial
r21, so this is a trial of the ECO and not the flight revision of the
current flow.

.. image:: r22_flight_eco.png
   :width: 600

Passes
======

Table 1 gives the three passes from the ECO's own reports, with transition
against 0.9 ns and hold with 60 ps of uncertainty. The first pass repairs on
the sign-off parasitics of r18, the later passes on the kit's max and min
rules extracted from the pass before.

.. table:: Table 1. Passes of r22, with the last pass of r20

   ================================= ========== ========== ========== ==========
   Figure                            r20 pass 2 r22 pass 1 r22 pass 2 r22 pass 3
   ================================= ========== ========== ========== ==========
   Setup at ss before repair         +0.305 ns  +0.260 ns  +0.272 ns  +0.267 ns
   Pins over 0.9 ns before repair    24         147        22         17
   Buffers on nets repair left over  0          36         3          3
   Cells added or resized            54         481        56         11
   Cells given back to the base      114        130        79         0
   Unchanged cells moved             24         60         21         9
   Nets taken anew by the router     344        1,434      315        36
   Nets on abutting cells rerouted   149        1,267      156        29
   Antenna nets by round             4, 2       24, 7      2, 1       3, 2, 0
   Diodes                            57         188        41         43
   Router markers before the patches 45         39         45         45
   Pin patches at the macro edges    none       none       none       15 of 15
   ================================= ========== ========== ========== ==========

The last pass reported +0.376 ns of setup and no pin over 0.9 ns after its
route, on the kit's nominal rules.

Sign-off
========

The flight sign-off gave **SIGNOFF FAIL** for ``capoeira_cr_flight``.
Antenna, routing and DRC now pass. They fail only because their pending
rows of r20 no longer match a fault, which the command reports as a
failure so that a stale row is removed. The frozen check passed with 264
placement changes under its except list, and setup, hold at 60 ps,
equivalence, LVS, IR, the bench, the gate-level simulations, coverage and
mutants passed.

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row capoeira_cr_flight:antenna: remove the row
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 4 pins over; worst flight3_load_buffer_17930/A 0.9794 ns
         (at most 0.9), flight3_load_buffer_27931/A 0.9779 ns (at most 0.9)
   PASS  frozen       8 of 8 items passed
         note: placement: frozen.except allows 264 changes
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row capoeira_cr_flight:routing: remove the row
   PASS  lvs          12 of 12 items passed
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row capoeira_cr_flight:drc: remove the row
   SIGNOFF FAIL capoeira_cr_flight (not signed off): 26 passed; failed: routing, antenna, drc;
   open: electrical

The four pins over 0.9 ns lie on two nets. Net6165 runs from ``place6182``
(buf_6) in the south read channel at y = 26 um through the gap of the south
spectrum pair to the butterfly's operand registers at y = 760 um, with
264 fF of wire. Its driver's own slew is 0.83 ns, so the slew at the far end
comes from the driver's load. Each pass had put a buffer beside its loads
(``flight1_load_buffer_297897``, then ``flight2_load_buffer_27924``, then
``flight3_load_buffer_27931``), and each buffer saw the same slew at its own
input. Net7848, from the long-wire buffer ``wire7925`` (buf_16) that the
last pass added on the scan enable of spectrum bank 1's read registers,
reaches ``load_slew1027`` 1,000 um away at 0.93 ns while its driver is at
0.44 ns, so there the wire's resistance is the cause.

.. code-block:: text

   Pin                              ECO (nominal rules)  Sign-off (max rules)
   flight3_load_buffer_17930/A      0.871 ns             0.979 ns
   place6182/X                      0.794 ns             0.828 ns
   load_slew1027/A                  0.772 ns             0.935 ns

The ECO's last report used the kit's nominal rules, which read these pins
0.1 to 0.16 ns lower than the sign-off's max rules with cut resistances, so
it reported no pin over.

Own checks
==========

Table 2 gives the own checks of the flight trial.

.. table:: Table 2. Own checks on the r22 flight database

   ============================== ========================================= ======
   Check                          Figure                                    Result
   ============================== ========================================= ======
   Clock report at ss             clk_core 2.847 to 3.448 ns, skew 0.602 ns pass
   Clock report at ff             clk_core skew 0.241 ns                    pass
   Clock-net transition           0.222 ns worst at the sinks               pass
   Hold-buffer area               0.043%, no hold buffer added              pass
   Idle power                     10.1% (3.122 of 30.887 mW)                pass
   Changed instances              904 against 2,706                         pass
   ============================== ========================================= ======

.. code-block:: text

   kind            added  removed  resized    moved
   logic               0        0      225       67
   buffer            189        0      119        9
   inverter            0        0       12       11
   diode             272        0        0        0
   eco_changes: 904 changed instances, allowance 2706 (3% of the base)
   ECO_CHANGES PASS

The largest move was 45.1 um in x and 2.7 um in y (``_112671_`` near the
east core edge), and the resized placement buffers of r20 kept their
places.

Fixes
=====

The ECO now handles long nets before it buffers loads (eco/long_nets.tcl).
Where a driver's own slew is above three quarters of the limit, a buf_12
beside the driver takes the whole net. Otherwise each standard-cell load over
the limit gets a buf_8 halfway along the straight line from the driver,
which splits the wire. The ECO's last report now extracts with the max rules
and cut resistances that the sign-off uses. The pending rows for antenna,
routing, DRC and the change count are removed.

A trial of the last pass alone with eco/long_nets.tcl, on the second
pass's database of r22 at 4 threads, gave net6165 a buf_12 beside its
driver, and the net left the list. Its last report, now on the sign-off's
rules, counted 5 pins over 0.9 ns, all on net7848: ``load_slew1027/A`` at
0.96 ns and four scan-enable pins at 0.90 to 0.91 ns. The pass's own repair
had made that net with ``wire7925`` at 0.81 ns on its placement estimate,
so the split found nothing to split. The last pass now repairs with a 20%
slew margin instead of 10% (commit 3ab2379), because no later pass mends
the nets that it makes. That version has not been run to the end.

.. code-block:: text

   split_long_nets: strong buffer at the driver place6182/X of net6165, 748.3 26.0 um
   flight_eco: 6 tie nets relaid at the sample banks' west pins
   flight_eco: 15 router markers along the macro edges, 15 pins patched
   flight_eco: after  setup slow worst   0.269 ns
   flight_eco: after  max transition over 0.9 ns: 5 pins

What was not run
================

The scan shift and four-state simulations of the flight netlist were not
run. The views were not written from this database.
