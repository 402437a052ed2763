=====================================================
Run r14: flight ECO trial on the r11 base
=====================================================

Run
===

The flight ECO of commit 27ce375 (eco/flight_eco.tcl) ran on the final
database of run r11 and on r11's sign-off parasitics, at 6 threads, with the
build folder of r11. It took 2 h 26 min. The flight sign-off then ran from a
checkout of commit 0222950, the commit of r11, whose RTL, constraints and
sign-off configuration the base was built from, with
``signoff run signoff/capoeira_cr_flight.toml -j 6 --record``. The change
count is scripts/eco_changes.tcl of commit 27ce375. No views were written.

Repair
======

At the flight limits the base has no hold miss at 60 ps of uncertainty and
2,357 pins over 0.9 ns at ss. The finding R3 report on the same database counts
338 data nets over 0.9 ns and no hold endpoint within 20 ps.

.. code-block:: text

   flight_eco: before hold slow worst   0.000 ns,     0 endpoints below zero
   flight_eco: before hold fast worst   0.000 ns,     0 endpoints below zero
   flight_eco: before setup slow worst   0.098 ns
   flight_eco: before max transition over 0.9 ns: 2357 pins
   [INFO RSZ-0039] Resized 537 instances.
   [INFO RSZ-0038] Inserted 289 buffers in 552 nets.
   [INFO RSZ-0033] No hold violations found.
   flight_eco: repair max transition over 0.9 ns: 18 pins
   flight_eco: 826 cells added or resized

Legalizing the 826 cells among locked neighbours failed on one cell, so the
script freed 31,580 logic cells within 10 um of a changed cell and legalized
again. Only 42 unchanged cells moved, but the second pass also moved the
freed cells off keep-outs, and twelve repeaters that the base had left in a
macro halo went 443 to 454 um north, across a macro row (see Table 2).

Route and antennas
==================

The ECO rerouted 3,691 nets. The route went from 18,501 markers to 18 at
iteration 16. The first antenna round found 57 nets and inserted 347 diodes,
after which the route ended at 36 markers; the second found 8 nets, inserted
80 diodes and ended at 50 markers. Five nets stay over the antenna ratio, all
on SRAM address and select inputs.

After extraction the ECO's own report already showed what the diodes and the
far moves did:

.. code-block:: text

   flight_eco: after  hold slow worst   0.000 ns,     0 endpoints below zero
   flight_eco: after  hold fast worst   0.000 ns,     0 endpoints below zero
   flight_eco: after  setup slow worst  -0.505 ns
   flight_eco: after  max transition over 0.9 ns: 436 pins

Change count
============

.. code-block:: text

   kind            added  removed  resized    moved
   logic               0        0      298        1
   buffer            289        0      210        3
   inverter            0        0       29        0
   diode             427        0        0       38
   flop                0        0        0        0
   clock_gate          0        0        0        0
   macro               0        0        0        0
   eco_changes: 1295 changed instances, allowance 2674 (3% of the base)
   eco_changes: not local: place5802 moved 12.42 um in x and 448.80 um in y
   ...
   ECO_CHANGES FAIL

Table 1 compares the finding R3 report with what the ECO changed.

.. table:: Table 1. Flight report of the base against the ECO, r11 base

   ========================================= ================== ====================
   Figure                                    Flight report      ECO
   ========================================= ================== ====================
   Hold endpoints within 20 ps at ff         0                  0 repaired
   Nets over 0.9 ns at ss                    338                552 nets repaired
   Cells added                               not estimated      289 buffers, 427 diodes
   Cells resized                             not estimated      537
   Changed instances against 3%              338 of 2,675       1,295 of 2,674
   Largest local move                        within 50 x 20 um  454.24 um (12 over)
   ========================================= ================== ====================

The count stays within 3%, and no flop, clock gate, tree cell or macro was
touched, but the check fails on the twelve far moves.

.. table:: Table 2. Cells moved beyond 50 x 20 um

   ================ ================
   Cells            Move (x, y) um
   ================ ================
   place5802        12.42, 448.80
   place5804        5.06, 446.08
   place5806        0.92, 448.80
   place5808        0.00, 443.36
   place5817        8.74, 446.08
   place5819        9.20, 448.80
   place5822        7.36, 446.08
   place5826        5.06, 451.52
   place5829        5.52, 454.24
   place5831        20.24, 448.80
   place5905        25.76, 448.80
   wire7408         0.92, 448.80
   ================ ================

Flight sign-off
===============

The flight sign-off ran for 25 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL capoeira_cr_flight (not signed off): 24 passed; failed: rtl, frozen, routing, antenna, slack, electrical; not applicable: rebuilt, levels, faults, record

Table 3 gives the checks that failed. The other 24 passed, among them
equivalence with the base RTL, DRC, LVS, IR (0.30%, 5.47 mV), the clocks
check at the flight limits (135 ps worst at tt), hold at 60 ps of
uncertainty (+0.037 ns at ff, +0.272 ns at ss) and the gate-level
simulations. Its figures went to the run list of the checkout of commit
0222950 and are given here only.

.. table:: Table 3. Failed checks of the flight sign-off, r14

   =========== ==========================================================================
   Check       Result
   =========== ==========================================================================
   frozen      one cell outside the except patterns moved 4.6 um
               (``u_fft.bank_write_data[0][28]$_DFFE_PP__6774``), and two except
               patterns (``load_slew*``, ``rebuffer*``) match no change

   slack       setup -1.089 ns at ss in both modes, ``u_reg_port`` read-data path

   electrical  519 pins over 0.9 ns at ss, worst 7.01 ns behind ``_131449_``, an
               ``xor2_2`` at 385 fF; 18 pins over their load

   routing     14 met4 spacing faults at the sample banks' east pins

   antenna     5 nets at SRAM inputs, ratio up to 17,175 against 11,320

   rtl         the 46 registers of the freeze RTL that r11 already showed
   =========== ==========================================================================

Diagnosis and changes
=====================

Two faults of the script cost the trial its setup and most of its slew
figures. First, the second legalization pass moved the freed cells off
keep-outs, which the base had left there on purpose, so repeaters crossed a
macro row. Commit ba3b00b drops that pass in both the ECO and the
post-route stage, whose later passes in run r13 moved 2, 7, 27 and 27
cells off keep-outs, by distances that were not measured. Second, each
antenna round places up to eleven diodes on one SRAM input net, and the
legalizer moves them up to 500 sites from the pin, so the nets' wire and
load grow after the slew repair has run. The post-route stage of r13 showed
the same (Table 5 of its record). Neither ECO nor post-route stage repairs
slew after the antenna rounds yet.

The frozen list allows only the names of synthesised gates and repair
buffers, while the ECO frees every non-sequential neighbour, so a cell named
after a flop (a scan or tie cell of the synthesis) can move. The except list
must follow the changes that the ECO in hand makes.

Not run
=======

The views of the flight revision and the flight sign-off's own checks other
than the change count were not run on this trial.
