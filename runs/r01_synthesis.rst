=====================================
Run r01: first synthesis of the block
=====================================

Run
===

ORFS synthesis of the whole RTL with the eight SRAMs as black boxes, mapped to
sky130_fd_sc_hd at ss 100 C 1.60 V, ``ABC_AREA = 1``, an empty adder map and
``SYNTH_ARGS = -noabc``. The RTL was the working tree while the units were
being integrated, before commit ``db6c8ac``, and the chosen setting was run again
at that commit in r02. Timing is OpenSTA on the synthesized netlist, no wires.

Cause
=====

With every module kept as its own level, the first synthesis gave 109,998 cells
and missed the clock by 2.04 ns. Constants did not cross module boundaries, so
the constant inverse-gain multiplies of the derotators were built as full
20 by 16 multipliers (2,755 cells each, four of them), and the prefix adders with
a constant carry kept their carry logic. Each derotator lane came to about 26,000
cells.

Fix
===

Flat synthesis. Table 1 compares the settings tried on the same RTL.

.. table:: Table 1. Synthesis settings

   ============================================== ======== ============ ============ ============
   Setting                                        Cells    Area (um2)   WNS (ns)     TNS (ns)
   ============================================== ======== ============ ============ ============
   Every module kept, ABC area script             109,998  644,561      -2.04        -209
   Modules over 20,000 gate equivalents kept      82,705   497,000      -0.58        n/a
   Flat, ABC area script (chosen)                 79,608   483,127      -0.54        -35
   Every module kept, ABC speed script            58,822   531,813      -9.88        -3,511
   Stock adder map with ABC                       49,856   504,334      -14.88       -6,747
   ============================================== ======== ============ ============ ============

The Makefile run that followed gave 79,520 standard cells (6,179 flops, 1,894
buffers) and 482,369 um2 of cell area. Its worst unplaced path runs in the peak
search, from its step counter to the refinement operand register.

Size and LANES
==============

The plan estimated about 38,000 instances at ``LANES`` = 2. The block is about
twice that, mainly because of the two derotator lanes (a 16-iteration rotation
CORDIC with inverse-gain multiply, about 11,000 cells each in unit synthesis) and
the peak search with its refinement (about 9,400 cells). ``LANES`` = 1 would bring
the count nearest to 38,000 (about 65,000, estimated by taking one lane out of this netlist, not synthesized), but the iteration then takes 8,382
cycles against the bound of 8,000, so ``LANES`` stays at 2. No function was cut
and nothing was added to reach a size.

Not checked
===========

The unit-level timing figures carry no wire delay, and the SRAM arcs come from
typical-only views, so every SRAM path figure is an estimate.
