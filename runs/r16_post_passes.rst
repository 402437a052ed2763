=====================================================
Run r16: two post-route passes as stages of the flow
=====================================================

Run
===

``make signoff-base`` at 8 threads, from the detailed route of run r13 (the
stages up to ``droute`` had unchanged inputs and were not run again). The
post-route stage ran with the files of commit f835068, and the second pass
(``post2``), the final stage and the sign-off with those of commit e3f2d5c.
Later commits up to d0b51a2, at which the sign-off started, changed only
the flight ECO. It took 4 h 50 min: 2 h 13 min for the first pass, 1 h 47 min
for the second, 13 min for the final stage and about 40 min for the
sign-off. The RTL is that of commit cc10aed, as in r13.

Changes
=======

Run r13 ended with setup at -0.919 ns, 186 pins over 1.2 ns and 4 antenna
nets, all after the post-route stage's antenna rounds, and with three
register clock pins over 150 ps at tt. Trial r15 had shown that a second pass
of the same stage on parasitics extracted after the rounds takes most of
that back. This run makes that pass a stage of the flow and adds three
things to it:

* The post-route stage takes its input and output stages from the
  environment, and ``post2`` runs it on the first pass's database with a
  file of its own (flow/post_route2.tcl).
* The second pass repairs on parasitics extracted with the kit's corner
  rules and cut resistances, max rules for the slow corner and min rules for
  the fast one, as the sign-off extracts (flow/extract_corner.tcl). In r15 the
  final stage's extraction with the platform's rules gave +0.04 ns on the
  path that the sign-off found at -0.359 ns. Its setup margin is 0.2 ns.
* Clock leaves whose register pins pass 0.21 ns at ss take the smallest
  clkbuf that brings them to 0.20 ns without passing the earliest clk_core
  sink.

Passes
======

Table 1 gives the two passes from their own reports. The figures before and
after each repair are on the pass's extracted parasitics, those after the
repair on placement estimates for the nets that it changed.

.. table:: Table 1. Post-route passes of r16

   ============================== ======================== ========================
   Figure                         First pass (post)        Second pass (post2)
   ============================== ======================== ========================
   Parasitics                     platform rules, one      kit max and min rules
                                  extraction
   Setup at ss before repair      -0.418 ns                -0.555 ns
   Pins over 1.2 ns before        475                      284
   Hold at ff before repair       -0.046 ns, 5 endpoints   met
   Setup at ss after repair       +0.125 ns                +0.222 ns
   Cells added or resized         483 (12 hold buffers)    197
   Nets rerouted                  2,477                    1,007
   Antenna nets by round          131, 26, 7, 2 (2 left)   17, 3, 1, 1 (0 left)
   Diodes                         979                      154
   Router markers at the end      562                      560 (510 NS metal)
   ============================== ======================== ========================

The clock-leaf step changed three leaves:

.. code-block:: text

   post_route: clock leaf clock_fft_leaf_34 sky130_fd_sc_hd__clkdlybuf4s18_1 -> sky130_fd_sc_hd__clkbuf_2, sinks 0.215 -> 0.136 ns, arrival 3.492 -> 3.274 ns (earliest sink 2.990)
   post_route: clock leaf clock_intake_leaf_6 sky130_fd_sc_hd__clkbuf_4 -> sky130_fd_sc_hd__clkbuf_8, sinks 0.248 -> 0.155 ns, arrival 3.388 -> 3.302 ns (earliest sink 2.990)
   post_route: clock leaf clock_intake_leaf_7 sky130_fd_sc_hd__clkdlybuf4s18_2 -> sky130_fd_sc_hd__clkbuf_4, sinks 0.268 -> 0.180 ns, arrival 3.492 -> 3.340 ns (earliest sink 2.990)

The final stage patched 102 of the 112 router markers along the macro edges
(the sample banks' east pins), as in r13.

Sign-off
========

The sign-off ended SIGNOFF FAIL on slack alone, with electrical and routing
open under their pending rows and the antenna check failing only because its
pending row had nothing left to cover (the row is removed). Table 2 compares
it with r13. runs/r16_signoff.txt has the summary lines.

.. table:: Table 2. Sign-off of r16 against r13

   ================================= =================================== ===================================
   Check                             r13                                 r16
   ================================= =================================== ===================================
   Setup at ss, func                 -0.919 ns, 7 endpoints              -0.585 ns, 1 endpoint
   Setup at ss, shift                -0.504 ns                           -0.585 ns, 1 endpoint
   Clock pins at tt                  3 over 150 ps, 168.65 ps            pass
   Pins over 1.2 ns at ss            186, worst 2.86 ns                  38, worst 2.538 ns
   Pins over their load              6                                   5, worst 329.6 fF against 198.7 fF
   Antenna nets                      4                                   0
   Routing faults                    10 (tie nets)                       10 (the same tie nets)
   DRC, LVS, equiv, rtl, IR, power   pass                                pass
   ================================= =================================== ===================================

The one setup miss is the register-port read path from
``u_reg_port.u_bridge.access_address[11]`` (clk_reg) to
``u_reg_port.u_file.access_read_data[24]`` (clk_core), held by the
10 ns crossing bound. Its last gate, ``_110374_`` (``o221ai_4``), drives
96.8 fF at 1.18 ns of transition. The second pass's own estimate put that
endpoint at +0.222 ns, so the miss comes from the wire that the route gave
to a net the pass had changed. The slew and load misses sit on nets of the
placement buffers ``place4955``, ``place4960`` and ``place4962`` and on
others with diodes from the second pass's antenna rounds
(``ANTENNA_1317``, ``ANTENNA_2573``, ``ANTENNA_6785``): the rounds come after
the repair, as in r13, but now add 154 diodes instead of 979.

Die-side tie nets (trial)
=========================

The ten routing faults are the tie nets of the sample banks' unused port-1
pins (clk1, addr1[0], addr1[1]) on the banks' die-side edges. The pins are
met4, 1.06 um deep and 0.38 um tall, and the router reaches each on the met4
track inside the bank's edge, 0.23 um from the bank's met4 obstruction. On
the r13 first-pass database, with r15's parasitics, the six nets were
rerouted past routing blockages over the strip between the edge and the
pins' depth. With met4 blocked except along each pin's row, the router moved
the last stretch to met3 and kept a via onto each pin, 0.19 um from the met3
obstruction (115 markers, twelve on those nets). With met2 and met3 blocked
as well, it kept that via through the blockage (127 markers, 24 on those
nets). The step was not kept. The faults stay open.

Own checks
==========

Table 3 gives the own checks that ``make signoff-base`` ran on the final
database after the sign-off.

.. table:: Table 3. Own checks of r16

   ============================== ===================================================== ========
   Check                          Figure                                                Result
   ============================== ===================================================== ========
   Clock report, ss               clk_core 2.879 to 3.468 ns, skew 0.589 ns; clk_reg    pass
                                  skew 0.232 ns; sinks at most 0.219 ns of transition
   Clock report, ff               clk_core 1.124 to 1.363 ns, skew 0.240 ns             pass
   Hold buffers                   250.2 um2 of 578,905.2 um2                            pass
   Flight report (finding R3)     no hold endpoint within 20 ps at ff; 34 data nets     pass
                                  from 0.9 to 1.2 ns and 11 over 1.2 ns at ss, on the
                                  final stage's extraction; 45 items against 2,706
   Scan shift                     16 chains, 6,179 flops, 1,227 cycles                  pass
   Idle power                     3.125 mW idle against 30.738 mW busy, 10.2%           pass
   Floorplan check                14 tie cells behind the macro rows (the sample        fail
                                  banks' port-1 ties); west gap 55.3%, spine 59.3%,
                                  east gap 64.5% on the final database
   Four-state simulation (RTL)    decoder outputs known at all 467 clk_core edges and   pass
                                  ``reg_rdata`` at all 118 clk_reg edges after reset
   ============================== ===================================================== ========

The clock report lists the sample banks' clk1 pins as pins without a clock,
since port 1 of those banks is tied off.

What was not run
================

The flight ECO did not run on this base. No third post-route pass was
tried. The integration notes keep the tables of r11.
