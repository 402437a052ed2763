=====================================================
Run r25: base of the RTL with the close-edge latch
=====================================================

Run
===

``make final`` at 8 threads from an empty build folder, with the RTL of
commit d55211e and the flow of commit e50dd0e, then the base sign-off. The RTL latches the burst
fields, C and the error bits at the edge of their own transfer, so the
layouts r18 to r24 no longer match it. This record holds the stages that
had finished when it was written. Synthesis to global route took about
50 minutes.

.. image:: r25_groute.png
   :width: 600

Synthesis
=========

The netlist has 80,306 cells (80,327 for the RTL of commit cc10aed) and
6,165 flops, 14 fewer. The registered close length, the sample and soft
error flops and the overflow flag are gone, and no flop was added.

.. code-block:: text

   80306 2.22E+06 cells
   scan_replace: 6165 flops swapped for scan flops

Keep-out areas
==============

A first build at commit d55211e, stopped in its detailed route, failed the
floorplan check on the placed database:

.. code-block:: text

   MISS keep-outs: 212 cells behind the macro rows, 5 of them neither capture flops,
        buffers, diodes nor macro tie cells: {u_fft.bank_read_row\[24\]$_DFF_P_}
        {u_reg_port.u_bridge.access_address\[10\]$_DFFE_PP_} ... (floorplan_keep_outs)

The four register-port flops stood in the north read channel under the
``reg_addr`` pins, and the spectrum row-address flop in the south channel
under the ``addr1`` pins of bank 3. The legalization step lets a cell stay
in a keep-out area when a net of it reaches a macro or a fixed capture
flop. Every flop's scan-enable and clock nets reach capture flops, so which
stray flops stayed depended on their scan-enable buffer, and a flop that
drives a macro input stayed as well. Commit e50dd0e skips the clock and
scan pins and keeps a logic cell only on a macro output or capture-flop
net. The same global placement, legalized again, moved 55 cells instead of
47 and passed the check, and the build was started again from the
floorplan.

.. code-block:: text

   clear_blockages: 55 cells moved off blockages and macros
   check_floorplan: 0 misses and 2 open items in /work/main/build/place/place.odb
   CHECK_FLOORPLAN PASS

The early sign-off (``signoff run --early``) passed on that placement, and
the gate-level simulation of every bench run, the close sweep included,
passed on the synthesized netlist and on the placed netlist with its scan
chains (24 of 24 items), in a build folder of its own.

Global route
============

The global route has no overflow. Setup on the global-route parasitics
stood at -0.26 ns before the stage's repair and met after it, with the
worst path from ``dec_out_ready`` to the sequencer's beat counter at
+0.12 ns. The new paths from the west and east input pins to the burst
and interrupt registers keep at least 1.1 ns.

.. code-block:: text

   Total           891847        378250           42.41%             0 /  0 /  0
   wns max -0.26   (before repair)
   wns max 0.00    (after repair)

   smp_valid      -> u_sequencer.burst_number[7]/D          slack 1.138
   smp_first      -> u_sequencer.burst_number[7]/D          slack 1.416
   smp_last       -> u_sequencer.burst_number[7]/D          slack 2.383
   smp_valid      -> u_sequencer.burst_length[8]/D          slack 2.035
   dec_in_valid   -> u_reg_port.u_file.irq_status[3]/D      slack 3.444

Detailed route
==============

The detailed route took 46 minutes at 8 threads, against 2 to 3 hours in
r11 and r13, and ended its 12 iterations with 114 router markers: 103
NS-metal markers, which the final stage patches, and 11 metal spacing
markers, which the post-route passes reroute.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 114.
   Total wire length = 2733383 um.
   Total number of vias = 570571.
   [INFO DRT-0267] cpu time = 04:32:49, elapsed time = 00:45:59, memory = 4492.39 (MB)

Post-route passes and final stage
=================================

The three passes took 1 hour 4 minutes, 38 minutes and 25 minutes after
their extractions, against 2 hours 35 minutes, 1 hour 11 minutes and 50
minutes in r23, because they started from fewer faults. The second and
third passes each resized one clock leaf before their repair, and the third
laid one net that its buffering had left without a wire. The final stage
took 4 minutes, relaid the six tie nets and patched 101 of the 102 router
markers along the macro edges.

.. table:: Table 1. Post-route passes

   ====== ==================== ================ =========== ======== =========== =========
   Pass   Pins over 1.2 ns     Setup at ss      Cells       Nets     Antenna     Router
          before, after        after (ns)       changed     rerouted nets left   markers
   ====== ==================== ================ =========== ======== =========== =========
   first  166, 0               +0.318           406         1,071    3           566
   second 39, 0                +0.224           140         300      0           449
   third  9, 0                 +0.230           17          54       0           224
   ====== ==================== ================ =========== ======== =========== =========

The setup figures are the flow's own, on its extraction with the kit's
max rules for the second and third passes. The floorplan check passed on
the final database with the spine at 58.7% and the east gap at 63.9%, both
open against about 55%, and the west gap at 53.0%. The route budget found
no gap over its tracks.

.. image:: r25_final.png
   :width: 600

Sign-off
========

The base sign-off (``signoff run --record``) and the own checks of ``make
signoff-base`` ran side by side on the final database. The verdict is
**SIGNOFF FAIL** for ``capoeira_cr`` on three checks, and every other check
passed, among them setup and hold in both modes, clocks, antennas, LVS,
equivalence, the rtl check, IR, the gate-level runs, coverage and mutants.

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst place6334/A 1.353 ns (at most 1.2),
              u_fft.spectrum_bank[2].u_ram.read_data[21]$_DFF_P_/SCD 1.327 ns (at most 1.2)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_fft.spectrum_bank[1].u_ram.u_macro/dout1[3]
              38.64 fF (at most 27.56), u_fft.spectrum_bank[1].u_ram.u_macro/dout1[2] 35.84 fF (at most 27.56)
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/met4: 1 in .../routing/violations.txt: net7577 at 1133.370 1066.075 um
   FAIL  drc          3 of 4 items passed
         fail rule/m4.2: 1 of 'm4.2 : min. m4 spacing : 0.3um' at (1133.67, 1066.07) in capoeira_cr
   SIGNOFF FAIL capoeira_cr (not signed off): 26 passed; failed: routing, drc, electrical

The slew misses sit on one net. The third pass resized ``place6334``, which
stood beside the capture flop that drives it in the south read channel, and
the legalization step moved it 450 um across spectrum bank 2, because the
keep-out rule of commit e50dd0e kept repeaters only beside fixed capture
flops and repair unfixes the capture flops that it resizes (115 of 176).
Commit 9bc360b recognizes capture flops by their read net.

The load misses sit on two read nets of spectrum bank 1, whose capture
flops stand 27 um from their pins. The global route of such a net leaves
the macro's edge gcell by a detour, its repair saw 60 to 90 fF on ten read
nets and buffered them, and the repeaters found room only at x 1463 um and
1534 um in the full north read channel, so the routed net ran out and back.
Commit ac00b7d keeps the read nets that run straight to a capture flop from
that repair.

The routing and DRC fault is one met4 wire of net7577, which ends 0.05 um
below the ``addr1[5]`` pin at the bottom edge of spectrum bank 1. The final
stage patches only NS-metal markers at the macro edges (101 of 102 here), so
this spacing marker stays. A trial of the final stage on r25's third-pass
database laid the met4 of such a net again from its via, with the jog 0.5 um
outside the edge. It relaid net7577, but the new jog met the met4 of
``u_fft.bank_read_row[15]`` at y 1065.42 um (3 spacing faults in the
sign-off's routing check), so a relay at a fixed offset was not kept. A
relay must find a free track among the neighbouring wires, and no fix has
been made yet.

Table 2 gives the figures against r24, the last base of the RTL of commit
cc10aed.

.. table:: Table 2. Base sign-off and own-check figures

   ================================== ================= =================
   Figure                             r24               r25
   ================================== ================= =================
   Setup at ss, func and shift (ns)   +0.322, +0.512    +0.227, +0.967
   Hold at ff and ss (ns)             +0.064, +0.231    +0.062, +0.337
   Clock pins at tt (ps)              128.1             126.8
   Clock skew and insertion, ss (ns)  0.597, 3.455      0.479, 3.337
   Clock skew at ff (ns)              0.245             0.246
   Slew pins over 1.2 ns at ss        0                 3
   Load pins over limit               0                 2
   Routing and DRC faults             0, 0              1, 1
   IR drop                            0.30%             0.30%
   Power, workload at tt (mW)         not recorded here 83.15
   Hold buffers                       0.045%            0.010%
   Idle power                         not run           9.9%
   Scan shift, 16 chains              not run           pass
   ================================== ================= =================

The idle-power check gave 2.979 mW idle against 29.964 mW busy. The finding
R3 report counts 22 items against the 2,712 changes that the flight ECO may
make. The rebuild with commits 9bc360b and ac00b7d started from the
floorplan stage when this record was written.

Not yet run
===========

The flight ECO of this RTL and its sign-off have not run. A trial of the
ECO on this base was stopped in its first pass when the base was found to
need the two fixes; it had started from 37 pins over 0.9 ns.
