=======================================================
Run r24: base with the clock-leaf and tie-net fixes
=======================================================

Run
===

``make signoff`` at 8 threads with the files of commit ff21384, in the kept
build folder. The stages up to the second post-route pass were those of
r23, whose inputs had not changed. The third pass ran again with the
clock-leaf check of commit e17c1c7 (46 minutes), and the final stage with
the tie-net relay of commit ff21384 (4 minutes). The base sign-off
followed.

.. image:: r24_final.png
   :width: 600

Fixes at work
=============

The third pass resized two clock leaves before its repair, among them the
sample bank 1 leaf that r23 left at 167 ps at tt. The final stage relaid
all six tie nets, net7094 included, and patched 103 of 103 pin markers
along the macro edges.

.. code-block:: text

   post_route: clock leaf clock_fft_leaf_84 sky130_fd_sc_hd__clkbuf_4 -> sky130_fd_sc_hd__clkbuf_8,
               sinks 0.212 -> 0.138 ns, arrival 3.395 -> 3.317 ns (earliest sink 2.958)
   post_route: clock leaf clock_intake_leaf_19 sky130_fd_sc_hd__clkdlybuf4s18_1 -> sky130_fd_sc_hd__clkbuf_2,
               sinks 0.271 -> 0.160 ns, arrival 3.510 -> 3.266 ns (earliest sink 2.958)
   final: net7094 relaid from the via at 10.580 1497.700 um to clk1
   final: 6 tie nets relaid at the sample banks' west pins

Sign-off
========

The first sign-off run failed only on the two pending rows of r23, which
no longer matched a fault. Every other check passed, clocks and routing
included. The rows were removed and the sign-off was run again on the same
database, which gave **SIGNOFF PASS** for ``capoeira_cr`` in both modes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2738 s
   SIGNOFF PASS capoeira_cr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. code-block:: text

   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row capoeira_cr:clocks: remove the row
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row capoeira_cr:routing: remove the row
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL capoeira_cr (not signed off): 27 passed; failed: routing, clocks

Table 1 compares the sign-off figures with r18 and r23.

.. table:: Table 1. Base sign-off figures

   ============================= =============== =============== ===============
   Figure                        r18             r23             r24
   ============================= =============== =============== ===============
   Setup at ss, func             +0.260 ns       +0.320 ns       +0.322 ns
   Setup at ss, shift            +0.260 ns       +0.512 ns       +0.512 ns
   Hold at ff                    +0.052 ns       +0.064 ns       +0.064 ns
   Hold at ss                    +0.234 ns       +0.231 ns       +0.231 ns
   Placed cells                  90,212          90,080          90,080
   Cell area                     579,168 um2     578,517 um2     578,519 um2
   Worst clock pin at tt         128.8 ps        167.2 ps        128.1 ps
   Routing faults                0               2               0
   IR drop                       0.30%           0.30%           0.30%
   ============================= =============== =============== ===============

Own checks
==========

Table 2 gives the own checks that ran on the r24 final database.

.. table:: Table 2. Own checks on the r24 final database

   ============================== ========================================= ======
   Check                          Figure                                    Result
   ============================== ========================================= ======
   Clock report at ss             clk_core 2.858 to 3.455 ns, skew 0.597 ns pass
   Clock report at ff             clk_core skew 0.245 ns                    pass
   Clock-net transition           0.219 ns worst at the sinks               pass
   Hold-buffer area               0.045% (260.2 um2)                        pass
   Finding R3 report              22 items against 2,702                    pass
   Floorplan check                west gap 56.0%, spine 59.3%, east gap     pass,
                                  64.5% against about 55%                   three
                                                                            open
   ============================== ========================================= ======

What was not run
================

The scan shift, four-state and idle-power simulations were not run on this
database, nor the flight ECO or the views. The run did not start from an
empty build folder.
