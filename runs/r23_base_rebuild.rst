=====================================================
Run r23: base from the first post-route pass again
=====================================================

Run
===

``make signoff`` at 8 threads with the files of commit ff5de96, in the kept
build folder. The stages up to the detailed route were unchanged since run
r16 and were not run again. The three post-route passes ran with the late
wire removal of trial r21 (commit 1cf578f), and the final stage with the
shared pin patches (commit 9d205c1). The first pass took 2 hours 35
minutes, the second 1 hour 11 minutes, the third 50 minutes and the final
stage 4 minutes. The base sign-off followed, and the flight ECO on this
database was still running when this record was written.

.. image:: r23_final.png
   :width: 600

Passes
======

Table 1 gives the three passes from their own reports, each after the
extraction of the pass before. The first pass extracts with the kit's
nominal rules, the later ones with its max and min rules.

.. table:: Table 1. Post-route passes of r23, with r16 where it ran the same step

   ================================== =================== ===================
   Figure                             r16                 r23
   ================================== =================== ===================
   Pass 1: setup at ss before repair  -0.418 ns           -0.418 ns
   Pass 1: pins over 1.2 ns before    475                 475
   Pass 1: antenna nets by round      131, 26, 7, 2       135, 30, 10, 4
   Pass 2: setup at ss before repair  -0.555 ns           -0.352 ns
   Pass 2: pins over 1.2 ns before    284                 36
   Pass 3: setup at ss before repair  not run             -0.027 ns
   Pass 3: pins over 1.2 ns before    not run             6
   Cells added or resized, by pass    483, not recorded   483, 159, 18
   Setup at ss after pass 3           not run             +0.278 ns (own
                                                          report)
   ================================== =================== ===================

The late removal thus did what trial r21 showed: the second and third
passes started from far fewer violations.

Sign-off
========

The base sign-off gave **SIGNOFF FAIL** for ``capoeira_cr`` on two checks.
Setup, hold, slew, load, antennas, DRC, LVS, equivalence, the rtl check,
IR, power, the gate-level simulations, coverage and mutants passed. Table 2
compares it with r18.

.. table:: Table 2. Sign-off figures of r23 against r18

   ============================= =============== ===============
   Figure                        r18             r23
   ============================= =============== ===============
   Setup at ss, func             +0.260 ns       +0.320 ns
   Setup at ss, shift            +0.260 ns       +0.512 ns
   Hold at ff                    +0.052 ns       +0.064 ns
   Hold at ss                    +0.234 ns       +0.231 ns
   Placed cells                  90,212          90,080
   Cell area                     579,168 um2     578,517 um2
   Worst clock pin at tt         128.8 ps        167.2 ps
   Routing faults                0               2
   IR drop                       0.30%           0.30%
   ============================= =============== ===============

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 167.24 ps (at most 150),
         g_sample_bank[1].u_ram.read_data[14]$_DFF_P_/CLK; 3 of 6179 pins over
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/met4: 2 ... inst:g_sample_bank[1].u_ram.u_macro
         and net7094 at 11.305 1470.290 um, ... at 11.305 1470.500 um
   SIGNOFF FAIL capoeira_cr (not signed off): 27 passed; failed: routing, clocks

Clock pins
----------

The three pins are the sample bank 1 read registers on the leaf
``clock_intake_leaf_19``, a clkdlybuf4s18_1. The second pass's repair
resized ``read_data[14]`` from sdfxtp_2 to sdfxtp_4 and legalization moved
it 23 um west, so that the leaf's wire grew from 5 to 13 fF and its slew at
ss from 0.169 ns (r18) to 0.276 ns. The pass checks clock leaves before its
repair, so it did not see the change, and the third pass does not check
them.

.. code-block:: text

   leaf net clock_intake_leaf_19_out at ss, sign-off parasitics
                     r18                   r23
   read_data[14]     sdfxtp_2 1153,993 um  sdfxtp_4 1130,985 um
   wire              5 fF                  13 fF
   sink slew         0.169 ns              0.276 ns

The third pass now checks the clock leaves again with the same procedure
before its repair (commit e17c1c7), so that a leaf that the second pass's
repair lengthened is resized.

Tie net
-------

The final stage relays the met4 of the tie nets at the sample banks' west
pins, and five of six were relaid. Net7094 kept the router's route, because
its wire ends with a patch rectangle on met3, which the relay cannot read
back through the database's wire decoder (``dbWireDecoder getRect`` takes
output arguments that the Tcl interface does not offer). The net's met4
then stays 0.23 um from the bank's obstruction, as in r16. The relay now
reads such rectangles from the wire's raw data (opcode 14 and three
operands) and lays them again (commit ff21384). On the third pass's
database of r23 it relaid all six tie nets and kept net7094's met3 patch.

.. code-block:: text

   final: net7094 keeps its route, which holds more than paths and tech vias
   final: 5 tie nets relaid at the sample banks' west pins

What was not run
================

The two fixes have not run in the flow: the third pass, the final stage
and the sign-off are to be run again from the second pass of r23. The clock
report, the hold-buffer area, the finding R3 report and the floorplan check
ran on r23 (Table 3). The scan shift, four-state and idle-power simulations
were not run on it. The r18 base, built before the late
removal, remains the signed-off base.

.. table:: Table 3. Own checks on the r23 final database

   ============================== ========================================= ======
   Check                          Figure                                    Result
   ============================== ========================================= ======
   Clock report at ss             clk_core 2.858 to 3.455 ns, skew 0.597 ns pass
   Clock report at ff             clk_core skew 0.245 ns                    pass
   Clock-net transition           0.272 ns worst at the sinks               pass
   Hold-buffer area               0.045% of cell area                       pass
   Finding R3 report              22 items against 2,702                    pass
   Floorplan check                west gap 56.0%, spine 59.3%, east gap     pass,
                                  64.5% against about 55%                   three
                                                                            open
   ============================== ========================================= ======
