=======================
Capoeira-CR test plan
=======================

1 Testbench
===========

The top-level testbench ``capoeira_cr_tb`` (``tb/capoeira_cr_tb.sv``) drives
one ``capoeira_cr`` at ``LANES`` = 2 through its ports alone. It is written
from the specification and reads its expected traffic from the case files in
``tests/cases``, which the reference model writes. It runs in Verilator with
``--binary --timing`` and prints ``BENCH PASS`` as its last line when every
check has held.

``clk_core`` runs at the period given by ``+period_ns`` and ``clk_reg`` at
50 ns, started 3.117 ns late so that the two clocks drift against each other.
Inputs change and outputs are sampled at the falling edge of their own clock,
so that every transfer is known half a cycle before the rising edge that makes
it. The SRAM macros are replaced by quiet models in ``tb/`` with the timing of
the PDK's OpenRAM models.

The bench contains these parts:

- a west driver that sends the sample words of each record and a model of the
  intake rules that decides where each burst closes;
- a decoder model that sends the soft symbols of iteration *i* once the last
  beat of iteration *i* - 1 has been taken, and none after a final iteration;
- an east scoreboard that compares every field of every output beat;
- a four-phase register master and a poller that reads the registers in
  rotation while traffic runs;
- a register expectation model, described in section 3, against which every
  read is checked.

2 Runs
======

Every run is selected by ``+test``. ``+seed`` sets the random stalls,
``+case`` replaces the default case file and ``+test_mode=1`` holds
``test_mode`` high. The runs that ``design.json`` lists are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 26 12 36 26

   * - Plusargs
     - Case
     - Coverage
     - Rule checked
   * - ``+test=workload``
     - workload
     - Three full bursts with C = 2 back to back, neighbours always ready,
       then 22 us with the clocks running and no traffic.
     - One iteration of a full burst takes at most 8,000 cycles.
   * - ``+test=backpressure +seed=1``
     - lengths
     - Random valid and ready stalls on the west, east input and east output
       handshakes, long output stalls and random gaps in the register
       handshake.
     - Output fields hold while ``dec_out_ready`` is low. Data is ignored
       while valid is low.
   * - ``+test=backpressure +seed=2 +case=errors``
     - errors
     - The error records under random stalls.
     - As above, with the error rules.
   * - ``+test=lengths``
     - lengths
     - L = 1, 2, 3, 17, 511 and 1,023 with C = 1.
     - ``dec_out_count``, zero lanes past the count and ``dec_out_last`` on
       partial beats.
   * - ``+test=edges``
     - edges
     - Noise-free bursts at the ends of the frequency range and half a bin
       from a bin.
     - Bit-exact frequency, phase, peak bin and block exponent.
   * - ``+test=zero_soft``
     - zero_soft
     - All soft symbols zero.
     - A zero refinement denominator gives a zero offset.
   * - ``+test=zero_soft +test_mode=1``
     - zero_soft
     - The same burst with the clock gates forced open and the reset
       synchronizers bypassed.
     - Function is unchanged while ``scan_en`` is low.
   * - ``+test=errors``
     - errors, and one short burst of reset
     - A stray sample, a restart, an overlong burst, a short and a long soft
       set, each followed by a read and a clear of ``IRQ_STATUS``. Then the
       close sweep of section 3.
     - ``SAMPLE_ERROR`` and ``SOFT_ERROR`` are set, ``reg_irq`` follows the
       enabled bits, R different from L is handled. A burst close, a
       ``CONTROL`` write and an error each act at a single ``clk_core`` edge.
   * - ``+test=straddle``
     - straddle
     - ``FREQ`` and ``PHASE`` read as pairs around every estimate write.
       ``CONTROL`` is set to 15 and back while a burst with C = 3 runs.
     - Equal tags mean that ``FREQ`` and ``PHASE`` belong together.
       ``CONTROL.ITERATIONS`` applies from the next burst close.
   * - ``+test=reset_core``
     - reset
     - ``rst_core_n`` during intake, a soft phase and an output pass, then in
       each core cycle of a register write and of a register read.
     - Core reset outcome of section 4.
   * - ``+test=reset_reg``
     - reset
     - ``rst_reg_n`` during intake, a soft phase and an output pass, then in
       each register cycle of a write and of a read.
     - Register-side reset outcome of section 4.
   * - ``+test=reset_both +seed=1``
     - reset
     - Both resets together from four random states under stalls, then in
       each register cycle of a write and of a read.
     - Both domains return to their power-up state.

The workload run prints ``FIGURE iteration_cycles``, counted in ``clk_core``
edges from the edge that accepts the first soft symbol of an iteration to the
edge that takes its last beat, both included, as the largest over the six
iterations. It also prints ``busy_start_ns`` and ``busy_end_ns`` around both
iterations of the second burst, and ``idle_start_ns`` and ``idle_end_ns``
around the idle window, for the power analysis.

3 Checks
========

Every output beat is compared with the case file in all of its fields. The
port checks and their limits are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Limit
   * - ``smp_ready`` low while a burst is stored
     - from the cycle after the closing sample
   * - ``smp_ready`` high while no burst is stored
     - within 32 cycles
   * - ``dec_in_ready`` low with no soft phase open
     - from the cycle after ``dec_in_last`` is taken
   * - soft symbols of iteration *i* taken only after the first beat of
       iteration *i* - 1
     - every symbol
   * - ``reg_ack`` rises only on a request and falls only after it
     - every transfer
   * - ``reg_rdata`` changes only when a read is acknowledged
     - every register cycle
   * - every transfer acknowledged
     - 40 register cycles, not counting core reset time
   * - ``smp_ready`` and ``reg_ack`` after a reset release
     - not before the edges that the interface specification gives for the
       first transfer after reset
   * - ``reg_irq`` follows ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - 6 register cycles
   * - no transfer while work is outstanding
     - 30,000 cycles
   * - whole run
     - 3 ms of simulated time

Register reads are checked against a history of the values that each field
has been given. A change becomes possible at the port event that causes it
and certain either 16 core cycles later or at a later port event that proves
it. An estimate, for example, becomes possible when ``dec_in_last`` is taken
and certain at the first beat of the same iteration. A read may return any
value from the one certain when ``reg_req`` rose to the newest one possible
when ``reg_ack`` was seen. ``IRQ_STATUS`` is tracked bit by bit in the same
way. ``SOFT_ERROR`` becomes possible when the ``dec_in_last`` of a soft phase
with R different from L is taken and certain 16 cycles later. A clear that
meets a set, or that completes while a set is still only possible, leaves the
bit open to either value until the next clear.

The errors run ends with a close sweep, which checks the Interface
Specification, sections 2.2, 3 and 6, at exact ``clk_core`` edges. Each trial
starts at a ``clk_reg`` edge whose next ``clk_core`` edge follows 4 to 5 ns
later, so the core carries out the register access of every trial at the same
edge. The event of a trial is placed at 15 offsets, from 8 cycles before that
edge to 6 cycles after it. At each offset the closing sample of a burst meets a
write of 0 to ``CONTROL``, which holds 1. The closing sample of the next burst
meets a ``STATUS`` read, and then a stray sample meets an ``IRQ_STATUS`` read.
Last, the closing sample of a burst of 32 samples, taken from the reset case,
meets a ``BURST`` read. This burst follows one of 64 samples, so both L and the
burst number change at its close.

The ``STATUS`` read must return the whole word of either the open or the closed
burst, and the closed one only at offsets below the first that returns the open
one. The write must be taken as C exactly at the offsets above that first
offset, and ``SAMPLE_ERROR`` must read as set exactly at the offsets below it.
Where the write is kept, the burst with C = 1 leaves ``STATUS.COUNT`` and
``STATUS.ITERATION`` at 1, so every field of the next ``STATUS`` word changes at
its close. That burst also receives a short soft set whose last symbol is
placed three offsets higher than the close, and ``SOFT_ERROR`` must read as set
by the same rule as ``SAMPLE_ERROR``. The ``BURST`` read must return the whole
word of either the previous burst or the closing one, and the closing one
exactly at the offsets below the first at which ``STATUS`` reads the open
burst. Each of the five checks must see both of its outcomes.

4 Reset outcomes
================

Every reset is held for 400 ns, which is 8 ``clk_reg`` cycles. After a reset
in mid-traffic, a sample with ``smp_first`` and the first soft symbol of the
next burst are offered from the first core cycle, ``dec_out_ready`` is high
and a register read is requested in the first register cycle. The soft symbol
must wait for the soft phase of a burst stored after the reset. The burst
number starts again at 1 and every register reads its reset value.

The outcomes expected of a register transfer that a reset meets are given in
the following table. The time of the acknowledge is the ``clk_reg`` edge at
which ``reg_ack`` rose.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Reset
     - Acknowledge
     - Outcome
   * - ``rst_core_n``
     - before the reset
     - A write is lost to the reset. A read returns the old value.
   * - ``rst_core_n``
     - within 100 ns after the reset starts
     - Either outcome.
   * - ``rst_core_n``
     - later
     - The transfer has been carried out after the reset.
   * - ``rst_reg_n``
     - not seen by the master
     - The master lowers ``reg_req`` and repeats the transfer after the
       reset. A write has taken effect once or twice.
   * - both
     - not seen by the master
     - The transfer is repeated after the reset and acts on reset registers.

5 Mutants
=========

A surviving mutant is answered with a test that catches it. The register-side
reset synchronizer whose first stage is never reset releases its domain one
edge early, so ``reg_ack`` rises at edge 6 after ``rst_reg_n`` rises. The reset
release check of section 3 fails on it.

The survivors in the following table stay on the list of misses, each for the
reason given. The first two change no state that a port or register shows.
They only add clock edges to a group that has nothing to load, and the bench
sees the block at its ports alone. The last two change no state that a bench
can reach.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Mutant
     - Change
     - Reason
   * - 17
     - ``clock_gate``: test pin inverted at the phase estimator gate
     - The phase estimator clock runs while the group is idle. On an edge
       without a command or valid input every register of the group keeps its
       value, so the extra edges change nothing.
   * - 104
     - ``sequencer``: intake clock enable stuck at 1
     - The sample bank clock runs while no sample arrives. The extra edges
       only refresh the read capture of the deselected banks, which the lanes
       use only after a read that they issued.
   * - 94
     - ``peak_search``: the square-step load of ``wide_b0`` stuck off
     - The cross step has already loaded ``wide_b0`` with ``denominator_i``,
       which does not change before the square step, so the register holds
       the value that the square step would load.
   * - 96
     - ``peak_search``: the centre-step load of ``outer_i`` inverted
     - ``below_i`` and ``above_i`` are loaded before the compute state and
       hold through it, and ``outer_i`` is read only at the denominator step,
       so it has the same value there whichever cycles load it.
