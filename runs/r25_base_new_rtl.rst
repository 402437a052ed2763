=====================================================
Run r25: base of the RTL with the close-edge latch
=====================================================

Run
===

``make final`` at 8 threads from an empty build folder, with the RTL of
commit d55211e and the flow of commit e50dd0e. The RTL latches the burst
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

Not yet run
===========

The base sign-off and own checks were running when this record was
written. The flight ECO and its sign-off have not run.
