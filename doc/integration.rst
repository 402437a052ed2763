================================
Capoeira-CR Integration Notes
================================

.. sectnum::
   :suffix: .

Block
=====

The demodulator chip places four instances of ``capoeira_cr``, one for each
carrier group. All four use the same hardened block and the same views. The block
is flat, with eight SRAMs inside, and has no inner level to integrate. Its
function, ports and registers are given in the Capoeira-CR Interface
Specification, and its floorplan and clocking in the Capoeira-CR Design
Specification.

Each revision is handed over with the views of Table 1.

.. table:: Table 1. Views for each revision

   ============ ========================================================
   View         Use at the top
   ============ ========================================================
   GDS          Final layout

   LEF          Abstract for floorplan and routing

   Liberty      Timing at the slow, typical and fast corners

   Netlist      Gate-level Verilog for simulation and equivalence

   SPEF         Parasitics of the block's nets

   SDC          The block's constraints, for reference when the top
                writes its own
   ============ ========================================================

The planned die is about 2,041 x 1,464 um. The outline is fixed at RTL freeze
and is given by the LEF.

Pins
====

Every port stands on the edge that its prefix names, so each neighbour meets the
block on one side. Table 2 gives what connects to each edge.

.. table:: Table 2. Pins by edge

   ====== ============================================== ====== ============================================
   Edge   Ports                                          Pins   Connects to
   ====== ============================================== ====== ============================================
   West   ``smp_*``                                      28     The burst detector, which abuts the block

   East   ``dec_*``                                      113    The decoder of the carrier, across a channel

   North  ``reg_*``                                      80     The register bus of the chip

   South  ``clk_*``, ``rst_*``, ``test_mode``,           38     Clock and reset distribution and the test
          ``scan_*``                                            controller
   ====== ============================================== ====== ============================================

The pin count of the east edge is that of LANES = 2. Pin positions and layers
are those of the LEF.

Clocks and resets
=================

``clk_core`` runs at 79 MHz and ``clk_reg`` at 20 MHz, asynchronous to each other.
In shift mode both run at 25 MHz. Inside the block the clock insertion delay is
held under 3.5 ns, and the Liberty view gives the actual latency, to which the top
balances its tree.

Each reset is asserted asynchronously, active low, and released through a
synchronizer inside the block, so the top needs no reset synchronizer. Each
reset must be asserted for at least 8 ``clk_reg`` cycles (400 ns), and both clocks
must run while either reset is asserted. The reasons and the effect of each reset
alone are in the Interface Specification, section 7. Both resets are held
inactive in shift mode. ``test_mode`` and ``scan_en`` must be 0 in functional
mode.

The decoder of each carrier must discard the soft symbols that it has not yet
delivered, and any output pass that it has received in part, when ``rst_core_n``
of its instance is asserted. A burst detector that carries on with an open burst
after that reset loses the rest of the burst, which the block drops and reports
as a sample error.

Port budgets
============

The top owns the time outside the block that Table 3 gives for each edge, both
as input and as output delay. The figures count from the mean clock arrival at
the block's port flops and must cover the neighbour's clock to output or
setup and the wires between. Minimum delays are 0. Every input is driven by a
``sky130_fd_sc_hd__buf_4``.

.. table:: Table 3. Port budgets

   ============ ========== ============ ========== ================================
   Ports        Clock      Delay        Load       Notes
   ============ ========== ============ ========== ================================
   ``smp_*``    clk_core   4.4 ns       15 fF      ``smp_ready`` included
   ``dec_*``    clk_core   6.3 ns       30 fF      Decoder across a channel
   ``reg_*``    clk_reg    20 ns        15 fF
   All ports    shift      10 ns        as above   Scan shift at 40 ns
   ============ ========== ============ ========== ================================

``scan_out`` sees 15 fF like the other outputs outside the east edge. The clock,
reset and test inputs have no budget in functional mode, because the resets are
asynchronous and ``test_mode`` and ``scan_en`` are held at 0.

Power
=====

Feed points
-----------

The block's grid is fed at the ends of its met5 straps on the west and east die
edges. The top must join every strap end on both edges. Table 4 gives the
current at the feed points, from the sign-off IR run of r04 at the typical
corner, over the busy window of the workload (92.3 mW in all, 53.0 mW of it in
the SRAMs). Each edge has 54 feed points for each net.

.. table:: Table 4. Current at the feed points, run r04

   ====== ====== ============ ==================
   Edge   Net    Total (mA)   Largest point (mA)
   ====== ====== ============ ==================
   West   VDD    24.7         2.45
   West   VSS    24.6         2.41
   East   VDD    26.6         1.52
   East   VSS    26.7         1.70
   ====== ====== ============ ==================

The block's drop from these points was 0.31% (5.6 mV) in that run. The figures
come from a layout that is not signed off and will move with it.

The block's power is measured on the testbench workload. The SRAMs are counted at
5 mW each, 40 mW for one instance, which is an estimate because their models are
typical-only.

IR drop
-------

The static drop on each rail may reach 3% of the supply from the chip's supply to
any cell. The block takes 2% from its feed points inward, so the top may drop at
most 1% of the supply from the chip's supply up to the block's edges.

Layers over the block
---------------------

The block routes its signals on met1 to met4 and uses met5 only for its power
straps. The rest of met5 over the block belongs to the top, which may route there
at met5 spacing from the straps. The top must not route on met1 to met4 over the
block.

Scan
====

The block has 16 scan chains. Chain c runs from ``scan_in[c]`` to
``scan_out[c]``. Table 5 gives the assignment.

.. table:: Table 5. Scan chains

   ========== ========== ==================================================
   Chains     Clock      Contents
   ========== ========== ==================================================
   0 to 14    clk_core   Every ``clk_core`` flop, balanced within 10%
   15         clk_reg    Every ``clk_reg`` flop
   ========== ========== ==================================================

In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz and
both resets are held high. The chain lengths will be given by the scan run of the
block. Chain 15 is clocked by ``clk_reg``, so the top must not join it to a
``clk_core`` chain without a lockup latch.

Flight revision
===============

The block has two revisions. The base is the engineering-model revision. The
flight revision is a timing ECO on the routed base with hold uncertainty raised
to 60 ps and the maximum transition on core nets lowered to 0.9 ns. Macros, flops,
the clock tree and clock gates are frozen, and only cells added, resized or moved
locally change, at most 3% of the instances. The outline, pins and power straps
therefore stay as in the base, and the top's floorplan serves both.

The flight revision is handed over with a full set of the views of Table 1 and
signs off under the configuration ``capoeira_cr_flight``. The top must be timed with
the flight views under the flight limits before a flight tape-out.
