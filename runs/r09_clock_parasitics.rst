=====================================================
Run r09: run r08 again with the clock nets extracted
=====================================================

Run
===

The placement of run r08, taken again from the clock tree on with commit
``7e33690``, in which every clock-tree net has a name of its own. The tree,
global route, detailed route and final stage were run one by one with 8
threads in a build folder of their own, and the sign-off command ran by hand
on the result, ``signoff run signoff/capoeira_cr.toml -j 11``, from a clone of
that commit outside the workspace, so that the lock was not compared and the
run was not recorded in runs/signoff.csv. The own scripts were not run.

The tree was the same as in run r08 buffer for buffer (the same 227 resized
buffers and latest sink of 3.484 ns), and the detailed route again ended with
206 markers.

What the names changed
======================

With the nets named apart, the SPEF reads in full and the netlist tools read
the final netlist. The structure, equivalence, crossings, parasitics, power,
IR and final gate-level checks, which could not run on run r08, passed. The
workload power is 84.0 mW and the static drop 0.30%.

The clocks check now sees the wires of the clock tree, and it failed:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 837.23 ps (at most 150),
        u_fft.u_butterfly.u_product_iq.sum_row_reg[13]$_DFF_P_/CLK; 682 of 6179 pins over

Run r08 passed the same check only because 423 clock nets had no parasitics.
Table 1 gives the transition at tt over the register clock pins.

.. table:: Table 1. Transition at the register clock pins at tt, run r09

   ================= ======
   Transition (ps)   Pins
   ================= ======
   below 100         80
   100 to 140        4,819
   140 to 160        994
   160 to 300        260
   300 and over      26
   ================= ======

Two causes were found in the tree. Most pins lie just over the bar, because
the leaves were built to 0.23 ns at ss and the routed transition at tt is
0.64 of that at ss (median over the register clock pins), which is 147 ps
with no margin. The worst pins hang on leaves whose sinks spread over 450 to
500 um: the leaves were cut by load alone, so a leaf of ten flops in two
distant groups passed the 130 fF estimate. The worst leaf,
``clock_fft_leaf_30_out``, carried 380 fF of routed wire. Of the 297 leaf nets,
28 had more than 100 fF of wire.

Other misses
============

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.077102 ns, dec_out_ready to u_east_output.dec_out_i[17]$_DFFE_PN0P_/D
   fail hold/func/ff_n40C_1v95:  -0.096614 ns, u_fft.u_butterfly.u_product_iq.carry_row_reg[13]$_DFF_P_/Q
                                 to u_fft.u_butterfly.u_product_iq.sum_row_reg[14]$_DFF_P_/SCD
   fail capacitance/func/tt_025C_1v80: 29 pins over; worst u_fft.spectrum_bank[0].u_ram.u_macro/dout1[25]
                                 153.4 fF (at most 27.56)
   fail registers: 46 of 6304 registers' next states differ from the RTL

The one hold miss is a scan path between two flops of that worst leaf. The
slew, load, antenna, router, DRC and LVS misses are those of run r08. The flow's
own timing of this database gave +0.029 ns of setup slack at ss where the
sign-off gave -0.077 ns.

The router markers were traced to the turned sample banks. Their east and west
pins are short met4 stubs 0.68 um apart in whole met3 track pitches, but every
pin centre lay 0.17 um (bank 0) or 0.21 um (bank 1) off the met3 tracks. The
router reached each pin on a met3 track beside it through a met4 jog, as in
this net of ``din0[8]``:

.. code-block:: text

   NEW met4 ( 426420 977030 0 ) ( * 977500 )      pin centre at y 977.03 um
   NEW met4 ( 426420 977500 ) ( 427340 * )        met3 track at y 977.50 um

The jog stands within 0.3 um of the macro's own met4, which gives the spacing
markers and, where two jogs meet, the shorts. The tied-off port-1 pins on the
west edge, flush with the core edge, got met4 pieces under the minimum area.

Trial of a post-route stage
===========================

A post-route stage (``flow/post_route.tcl``) was tried on this database before
it went into the flow. It repairs slew, load, setup and hold on the routed
parasitics, legalizes the new and resized cells among locked ones, removes the
wires of the nets that they touch and routes those nets again.

The first try stopped in setup repair on GRT-0703 ("No segment was found in the
routing that connects to the pin position") when a buffer was removed, so setup
repair runs with ``-skip_buffer_removal``. The second stopped in the detailed
route with 57 DRT-1010 errors ("Unsupported non-orthogonal wire") on nets all
over the block, clock nets among them, which the stage had not touched. The
flow extracted the database in the same session, and extraction reorders the
routed wires. The extraction therefore moved to a session of its own
(``flow/extract.tcl``), which writes the SPEF that the repair reads.

Changes that followed
=====================

Table 2 lists the changes that went into the next run.

.. table:: Table 2. Changes after run r09

   ================================ ============================================================
   Change                           Reason
   ================================ ============================================================
   Sample banks moved onto the      Every east and west pin centre on a met3 track; the
   met3 tracks                      floorplan check fails on the r08 and r09 databases

   Leaves cut at 100 fF and 150 um  Register clock pins at 0.18 ns at ss, about 115 ps at tt;
   half perimeter, balanced to      on this placement the estimate gave 552 leaves, a worst
   0.18 ns                          register pin of 0.21 ns, skew 0.43 ns and insertion 3.46 ns

   Post-route stage                 Slew, load, setup (margin 0.1 ns, for the difference
                                    against the sign-off) and hold on routed parasitics,
                                    incremental route, antenna rounds
   ================================ ============================================================
