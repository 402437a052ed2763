=====================================================
Run r18: third post-route pass and base sign-off
=====================================================

Run
===

``make signoff-base`` at 8 threads with the files of commit dd39290 (build
folder of r16, so the stages up to ``post2`` had unchanged inputs and were
not run again). The pending rows of slack, electrical, routing and the
keep-outs were removed before it, after the third trial below. The new ``post3`` stage took
40 minutes, the final stage 3 minutes and the sign-off 36 minutes. The RTL
is that of commit cc10aed, as in r13 and r16. The sign-off gave
**SIGNOFF PASS** for ``capoeira_cr`` in both modes.

Cause
=====

Run r16 ended with one setup miss of -0.585 ns, 38 pins over 1.2 ns, 5
pins over their load and 10 routing faults. The first two came from the
second post-route pass's own reroute. Its repair had estimated the nets that
it changed from placement, and the router then led some of them far round
congested parts of the spine. Three placement buffers' nets went from about
75 fF before the pass to up to 307 fF after it:

.. code-block:: text

   *D_NET *19032 0.0744442   net4962   (second pass input)
   *D_NET *19032 0.307086    net4962   (sign-off, r16)

Repair could not mend some of the remaining pins in either pass, because it
sizes and buffers on a Steiner estimate of the wire. An ``o21ai_4`` that
drove 150 fF over a 220 um span, two sample-bank address pins on one net and
an SRAM data pin kept their slew through both passes. The routing faults were
all on the tie nets of the sample banks' unused port-1 pins, which the
router reaches on a met4 track 0.23 um from the bank's obstruction.

Fixes
=====

* A third pass (``post3``, flow/post_route3.tcl) runs the post-route stage
  again on parasitics extracted from the second pass with the kit's max and
  min rules. It repairs setup with a 0.2 ns margin and holds the clock
  crossings to 9.4 ns instead of 10 ns in the repair, because the crossing
  path of r16 lost 0.81 ns to its reroute.
* After a first slew repair, every net still over 1.2 ns gets a buffer
  (flow/stuck_nets.tcl). Where the driver's own pin is over the limit the
  buffer goes at the driver, otherwise beside each failing load, 30 um out
  from a macro edge.
* The pass gives guides to any net left without a wire and routes it. In a
  first trial the net from a placement buffer to its new buffer in the next
  row got no guide and stayed open, because the buffer was made before the
  incremental global route started and nothing touched it later.
* The final stage relays the six tie nets at the sample banks' west pins. The
  met4 of each runs from its via down the track outside the bank to the pin's
  centre line and along it to the router's access point, with a rectangle of
  the pin's height from the track into the pin. A first version without the
  wire to the access point left the six nets open to the extraction.

Trials
======

Table 1 gives the trials of the pass, each checked with the sign-off's
parasitics, electrical, slack, routing, antenna and clocks checks only
(``signoff run --only``).

.. table:: Table 1. Trials of the third pass

   ======= =================================== ================================================
   Trial   Change                              Result
   ======= =================================== ================================================
   1       pass as in r16, crossings at 9.4 ns 9 pins over 1.2 ns left after the repair on the
                                               pass's own estimate; stopped in the route
   2       buffers at the drivers of the nets  setup +0.239 ns, 1 pin over (an SRAM data net
           left over 1.2 ns                    led 1.6 mm round spectrum bank 3), 1 net open
                                               (the new buffer's input), 7 nets with partial
                                               parasitics (the open net and the six relaid
                                               tie nets), 0 routing faults
   3       buffers beside the loads of         all six checks passed but for the pending rows
           wire-bound nets, guides for nets    of slack, electrical and routing, which the
           without a wire, relaid tie nets     sign-off asked to remove
           reach the access point
   ======= =================================== ================================================

The third pass of the record run, from its own log:

.. code-block:: text

   post_route: before setup slow worst  -0.585 ns
   post_route: before max transition over 1.2 ns: 38 pins
   buffer_stuck_nets: buffer at the driver _110010_/Y of _038312_, 1142.7 917.6 um
   buffer_stuck_nets: buffer at the load u_fft.spectrum_bank[3].u_ram.u_macro/din0[25] of net7579, 1293.2 479.3 um
   post_route: 6 buffers on nets that repair left over 1.2 ns
   post_route: repair setup slow worst   0.282 ns
   post_route: repair max transition over 1.2 ns: 0 pins
   post_route: 33 cells added or resized
   post_route: 160 nets rerouted
   [INFO GRT-0015] Inserted 18 diodes.
   post_route: 0 nets without a wire:

The repair's setup figure holds the crossings to 9.4 ns. One antenna round
added 18 diodes on one net, and the second round found none. The router's
last count was 224 markers, 204 of them NS-metal markers at the sample banks'
east pins and 20 on the tie nets, which the final stage patches (102 pins)
and relays (6 nets).

Results
=======

Table 2 compares the sign-off of r16 with that of this run.

.. table:: Table 2. Sign-off before and after the third pass

   ================================ ============================ ============================
   Figure                           r16                          r18
   ================================ ============================ ============================
   Setup at ss, func and shift      -0.585 ns, 1 endpoint        +0.260 ns (the same path)
   Hold at ff, ss                   +0.053 ns, +0.234 ns         +0.052 ns, +0.234 ns
   Pins over 1.2 ns at ss           38, worst 2.538 ns           0, worst 1.131 ns
   Pins over their load             5                            0
   Routing faults                   10 met4 spacing              0
   Antenna nets                     0                            0
   DRC, LVS, equivalence            pass                         pass
   Clocks check at tt               pass                         pass, worst 128.8 ps
   IR drop                          0.30%                        0.30% (5.45 mV)
   Power, workload at tt            83.7 mW                      83.7 mW
   Cells, area                      90,184, 578,905 um2          90,212, 579,168 um2
   Verdict                          SIGNOFF FAIL                 SIGNOFF PASS
   ================================ ============================ ============================

The own checks on the final database all passed (clock report, hold-buffer
area, flight report, scan shift, four-state, idle power at 10.2%, floorplan
check with its three density items open, route budget):

.. code-block:: text

   clk_core   slow        6135      2.874      3.461      0.587       pass
   clk_core   fast        6135      1.121      1.361      0.240       pass
   clock transition at the sinks: worst 0.219 ns at u_fft.bank_write_data[109]$_DFF_P_/CLK
   hold share                      0.043 %
     transition over 0.9 up to 1.2 ns                 26
     transition over 1.2 ns                            1
   allowance, 3.0% of instances                   2706.6
   FLIGHT_REPORT PASS

The flight report reads the flow's own extraction with the platform's rules,
which puts one net over 1.2 ns where the sign-off's extraction found none.
The floorplan check now admits the tie cells of unused macro pins behind
the macro rows, as drivers of those pins under the plan's keep-out rule, and
its density items stay open (spine, east gap and west gap over about 55%).

What was not run
================

The route budget and the own checks ran on the final database only. The
third pass's estimate was not compared with a separate extraction before the
sign-off, which made the only extraction after it.
