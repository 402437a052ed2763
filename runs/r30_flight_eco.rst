=========================================================
Run r30: flight ECO with moves measured from the base
=========================================================

Run
===

``make eco THREADS=8`` on the r28 base (RTL of commit d55211e) and its
sign-off parasitics, in the kept build folder of r28, with the files of
commit b58a824. Every stage up to the final one found its inputs unchanged,
so only the eco stage ran. It took 1 hour 50 minutes: the first pass about
38 minutes, the second 20 and the third 45, with the extractions between
them. This is the first run of the ECO in which the last try of each
legalization counts a cell beyond 50 x 20 um from its base place as failed
(r29 record, section "After the run").

.. image:: r30_flight_eco.png
   :width: 600

Passes
======

Table 1 gives the three passes from the ECO's own reports, with transition
against 0.9 ns and hold with 60 ps of uncertainty, as in the r29 record.
The antenna row gives the nets found in each repair round, and after the
semicolon those left at the pass's last check.

.. table:: Table 1. Passes of r30

   ===================================== ============ ============ ============
   Figure                                Pass 1       Pass 2       Pass 3
   ===================================== ============ ============ ============
   Setup at ss before repair             +0.202 ns    +0.186 ns    +0.185 ns
   Pins over 0.9 ns before repair        39           9            0
   Buffers from repair                   152          12           193
   Cells added or resized                429          51           898
   Cells kept or given back to the base  379          0            83
   Cells found beyond the local move     1, 1         none         none
   Unchanged cells moved                 121          0            307
   Nets routed anew                      1,672        129          2,917
   Antenna nets by round, left           24, 4; 1     2, 1; 1      26, 4; 0
   Diodes                                124          30           154
   ===================================== ============ ============ ============

The first pass found one cell beyond the local move after each of two last
tries, and gave its neighbourhood's changes up:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 108 sites horizontally, +/- 7 rows vertically.
   [ERROR DPL-0036] Detailed placement failed.
   flight_eco: 1 cells beyond the local move from their base place
   [INFO DPL-0005] Max displacement: +/- 108 sites horizontally, +/- 7 rows vertically.
   flight_eco: 379 cells kept or taken back to the base for legalization
   flight_eco: 121 unchanged cells moved by legalization

After the last pass the ECO read, on the kit's max rules with cut
resistances:

.. code-block:: text

   flight_eco: after  hold fast worst   0.000 ns,     0 endpoints below zero
   flight_eco: after  setup slow worst   0.189 ns
   flight_eco: after  max transition over 0.9 ns: 0 pins

Compared with r29, whose first pass also added or resized 429 cells and
moved 190 unchanged ones, the first pass gave 379 of its cells back to the
base and moved 121. The second pass then found 9 pins over 0.9 ns instead
of 13, and the third pass found none before its repair, as in r29.

Sign-off
========

The flight sign-off (``signoff run signoff/capoeira_cr_flight.toml -j 8
--record``, 21 minutes) gave **SIGNOFF PASS** for ``capoeira_cr_flight``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 184 s
   PASS  frozen       8 of 8 items passed, 295 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  lvs          12 of 12 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1228 s
   SIGNOFF PASS capoeira_cr_flight: 30 passed; not applicable: rebuilt, levels, faults, record

Table 2 compares its figures with those of r29 and of the r28 base.

.. table:: Table 2. Sign-off figures

   ================================= ============ ============ ============
   Figure                            r28 base     r29 flight   r30 flight
   ================================= ============ ============ ============
   Setup, func, ss                   +0.202 ns    +0.270 ns    +0.188 ns
   Setup, shift, ss                  +0.783 ns    +0.906 ns    +0.902 ns
   Hold at ff (40 / 60 ps)           +0.066 ns    +0.049 ns    +0.046 ns
   Hold at ss (40 / 60 ps)           +0.406 ns    +0.387 ns    +0.383 ns
   Clock pins at tt                  131.3 ps     131.3 ps     130.7 ps
   Placed cells                      90,706       91,370       91,372
   Cell area                         574,821 um2  583,089 um2  583,069 um2
   Added, resized, moved (frozen)    n/a          360, 1,024,  358, 1,017,
                                                  1,011        946
   Power                             n/a          83.44 mW     83.43 mW
   IR drop                           0.30%        0.30%        0.30%
   Coverage, lines and branches      99.7, 99.7%  99.7, 99.7%  99.7, 99.7%
   Mutants, all and control          96.7, 85.0%  96.7, 85.0%  96.7, 85.0%
   ================================= ============ ============ ============

The worst setup path is the base's own, from ``dec_out_ready`` to
``u_sequencer.beats_left[0]``. Its data arrive at 14.443 ns against
14.441 ns in the base, and its capture clock 11 ps earlier (15.658 ns
against 15.670 ns), so it ends 14 ps below the base's slack. The clock
cells are unchanged (frozen check), but the load of ``clock_core_trunk``
reads 198.6 fF against 207.8 fF in the base, which makes the trunk 8 ps
faster and every later stage of the branch slightly faster. Whether the
ECO's route changed the trunk net's wires or only the wires beside them
was not checked. The worst hold path at ff runs from
``u_peak.maximum_power[12]`` to ``u_fft.bank_write_data[55]`` (+0.046 ns).

Own checks
==========

Table 3 gives the own checks of the flight revision (``make -k
clock-report hold-buffer-area idle-power eco-changes scan-sim
REPORT_STAGE=eco``, run beside the sign-off).

.. table:: Table 3. Own checks on the r30 flight database

   ============================== ========================================= ======
   Check                          Figure                                    Result
   ============================== ========================================= ======
   Clock report at ss             clk_core 2.937 to 3.415 ns, skew 0.478 ns pass
   Clock report at ff             clk_core skew 0.194 ns                    pass
   Clock-net transition           0.209 ns worst at the sinks               pass
   Hold-buffer area               0.010%, no hold buffer added              pass
   Idle power                     9.8% (3.019 of 30.775 mW)                 pass
   Changed instances              2,104 against 2,721                       pass
   Scan shift, flight netlist     16 chains, 6,165 flops                    pass
   ============================== ========================================= ======

The change count lists the changes by kind:

.. code-block:: text

   kind            added  removed  resized    moved
   logic               0        0      597      321
   buffer            358        0      378       14
   inverter            0        0       42       86
   diode             308        0        0        0
   flop                0        0        0        0
   clock_gate          0        0        0        0
   macro               0        0        0        0
   eco_changes: 2104 changed instances, allowance 2721 (3% of the base)
   ECO_CHANGES PASS

A comparison of the base with the database of each pass (``getLocation``
of every instance) gives the largest move from the base place:

.. code-block:: text

   database   largest x          largest y          beyond 50 x 20 um
   eco1       21.16 _137799_      8.16 _133188_      0
   eco2       21.16 _137799_      8.16 _133188_      0
   eco        35.42 _142522_     13.60 _131008_      0

The pending row of the nine long moves of r29 is removed.

Not run
=======

The flight revision was not built from a clean checkout, and neither was
its base (r28 record). The legalizer's results still vary between runs from the same
inputs (r29 record), so a rerun may not give these figures exactly.

Hand-off views
==============

``make views-flight THREADS=4`` then wrote every view of this revision in
build/views/flight/ in about 4 minutes, each Liberty model in a session of
its own corner. The clock-to-output of ``dec_out_valid`` (first table entry)
reads 4.165 ns at ss, 2.231 ns at tt and 1.438 ns at ff. The views were not
read by a top-level run.
