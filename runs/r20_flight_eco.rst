=====================================================
Run r20: flight ECO on the r18 base and its sign-off
=====================================================

Run
===

``make eco`` at 8 threads with the files of commit 4d3aab8, on the final
database of r18 and the parasitics of its sign-off. Both passes ran to the
end in 2 hours 38 minutes: 82 minutes for the first, 2 minutes for the
extraction and 73 minutes for the second with fill, extraction and GDS. The
flight sign-off (``signoff run signoff/capoeira_cr_flight.toml --record``)
and the own checks of the flight revision followed on a copy of the result
in a build folder of its own, with the except list of the frozen table
taken to the kinds that the ECO changed.

.. image:: r20_flight_eco.png
   :width: 600

Change
======

Run r19 had shown that the ECO's incremental route leads some nets far
longer than before. The cause was the order of the route's steps. When
``global_route -start_incremental`` opens a routed database, the global
router counts every detailed wire as used capacity, and the ECO then removed
the wires of about 2,500 nets by hand before the incremental route ended.
The router is not told of such a removal, so the nets that it routed anew
went round their own old wires and those of their neighbours. The ECO now
removes the wires of the nets on abutting cells after ``global_route
-end_incremental``, and the router removes the wires of the nets that it
takes anew itself. Trial r21 gives the same cause in the base's post-route
stage.

Passes
======

Table 1 gives both passes from the ECO's own reports, with transition
against 0.9 ns and hold with 60 ps of uncertainty. The first pass repairs on
the sign-off parasitics of r18, the second on the kit's max and min rules
extracted from the first pass's database.

.. table:: Table 1. Passes of r20, with r19 for comparison

   ================================= ============== ============== ==============
   Figure                            r19, pass 2    r20, pass 1    r20, pass 2
   ================================= ============== ============== ==============
   Setup at ss before repair         +0.138 ns      +0.260 ns      +0.305 ns
   Pins over 0.9 ns before repair    233            147            24
   Hold at 60 ps, ff and ss          met            met            met
   Buffers on nets repair left over  52             36             0
   Cells added or resized            131            481            54
   Cells given back for legalization 0              142            114
   Unchanged cells moved             95             59             24
   Nets taken anew by the router     590 in all     1,451          344
   Nets on abutting cells rerouted                  1,267          149
   Antenna nets by round             not reached    24, 5 (1 left) 4, 2 (4 left)
   Diodes                            not reached    189            57
   Router markers at the end         not reached    39             45, all NS
                                                                   metal
   Setup at ss after the pass                       --             +0.377 ns
   Pins over 0.9 ns after the pass                  --             8
   ================================= ============== ============== ==============

.. code-block:: text

   flight_eco: before setup slow worst   0.305 ns
   flight_eco: before max transition over 0.9 ns: 24 pins
   ...
   flight_eco: after  setup slow worst   0.377 ns
   flight_eco: after  max transition over 0.9 ns: 8 pins

The second pass's legalization found no site for some changes of the first
derotator lane near the east core edge within the local move and gave 114
cells back, which left some of its 24 pins to the base.

Sign-off
========

The flight sign-off gave **SIGNOFF FAIL** for ``capoeira_cr_flight``: 26
checks passed and routing, antenna, DRC and electrical failed. Setup held at
+0.284 ns at ss (+0.260 ns in the base), hold met 60 ps with +0.027 ns at
ff and +0.195 ns at ss, the frozen check passed with 256 placement changes
under its except list, the ECO netlist was equivalent to the base RTL, and
LVS, IR (0.30%), the bench, the gate-level simulations, coverage and
mutants passed.

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail rules/NS_Metal/met4: 15 ... g_sample_bank[0].u_ram.macro_read_data[6]
         at 427.265 479.835 um, net4889 at 427.265 895.125 um, ...
   FAIL  antenna      0 of 1 items passed
         fail nets: 4 nets break an antenna rule: net7710 on met4 at
         u_soft_q_ram.u_macro/din0[1] (ratio 8192.40, at most 5322.72), ...
   FAIL  drc          3 of 4 items passed
         fail rule/m4.1: 30 of 'm4.1 : min. m4 width : 0.3um' at (427.26, 971.48) ...
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 9 pins over; worst wire7918/A 1.204 ns
         (at most 0.9), u_fft.spectrum_bank[2].u_ram.read_data[23]$_DFF_P_/SCD
         1.183 ns (at most 0.9)
   PASS  slack        42 of 42 items passed
   PASS  frozen       8 of 8 items passed
   SIGNOFF FAIL capoeira_cr_flight (not signed off): 26 passed; failed: routing,
   antenna, drc, electrical

The routing and DRC faults lie at the sample banks' east pins at
x = 427.26 um, where the base's final stage had patched the router's wires.
The ECO rerouted 15 of those nets and did not patch them again. The slew
misses are nets that the second pass did not repair and its route
lengthened. The sign-off names only its worst two. The 8 pins of the ECO's
own extraction lie on the scan connections of spectrum bank 2's read
registers, three repeaters of one long wire (wire7916 to wire7918), an
antenna diode and an east output buffer. The four antenna
nets are SRAM inputs, which need several diodes each. Two rounds took the
second pass from 4 nets to 2, and the second round's reroute broke two more.

Own checks
==========

Table 2 gives the own checks of the flight revision.

.. table:: Table 2. Own checks on the r20 flight database

   ============================== ========================================= ======
   Check                          Figure                                    Result
   ============================== ========================================= ======
   Clock report at ss             clk_core 2.862 to 3.451 ns, skew 0.589 ns pass
   Clock report at ff             clk_core skew 0.243 ns                    pass
   Clock-net transition           0.222 ns worst at the sinks               pass
   Hold-buffer area               0.043%, no hold buffer added              pass
   Idle power                     10.1% (3.121 of 30.869 mW)                pass
   Changed instances              857 against 2,706; place6162 and          fail
                                  place6173 moved 443 and 446 um
   ============================== ========================================= ======

.. code-block:: text

   kind            added  removed  resized    moved
   logic               0        0      220       60
   buffer            183        0      118        8
   inverter            0        0       11       11
   diode             246        0        0        0
   eco_changes: 857 changed instances, allowance 2706 (3% of the base)
   eco_changes: not local: place6162 moved 16.10 um in x and 443.36 um in y
   eco_changes: not local: place6173 moved 1.38 um in x and 446.08 um in y
   ECO_CHANGES FAIL

The two far moves came from the blockage clearing before legalization. The
two placement buffers stand in a macro halo in the base, the first pass
resized them from buf_4 to buf_6, and the clearing then moved them across
the macro. Apart from them, the largest move was 14.3 x 8.2 um
(``load_slew7643``).

Against finding R3
==================

The report of finding R3 on the r18 base counted 27 nets between 0.9 and
1.2 ns or over on the flow's own extraction and no fast-corner endpoint
within 20 ps of its hold requirement. The ECO, on the sign-off's
parasitics, found 147 pins over 0.9 ns and no hold endpoint to mend, and
it changed 857 instances: 183 buffers and 246 diodes added, 349 cells
resized and 79 moved. The report thus gave the hold work exactly and
understated the transition work, because it counts nets where the ECO
counts pins, and because each reroute lengthened more nets.

Fixes
=====

Commit 9d205c1 changes the ECO as follows. None of it has been run.

* A third pass, on the kit's max and min rules extracted from the second
  pass's database, because the passes went from 147 to 24 to 8 pins.
* Four antenna rounds in the last pass instead of two.
* Resized cells keep their base place while repeaters are moved off
  blockages and macros.
* After the last pass's route, the tie-net relays and the sample-bank pin
  patches of the final stage are made again (flow/pin_patches.tcl, now
  shared with the final stage). A trial of the patch procedure on the r20
  database found and patched the 15 NS-metal markers.

What was not run
================

``flow/views.sh flight`` wrote the twelve flight views from this database
in about ten minutes (its SDC carries the 60 ps hold uncertainty), and
``flow/views.sh base`` those of the r18 base. The views were checked only
for being present and not empty, as the script does. The scan shift and
four-state simulations of the flight netlist and the three-pass ECO were
not run. The r18 base was built with
the post-route stage before the change of trial r21, so this ECO is not on
the database that the current flow builds.
