======================================
Capoeira-CR Interface Specification
======================================

.. sectnum::
   :suffix: .

Capoeira-CR stores a burst of up to 1,024 samples that arrives on its west port.
For each decoder iteration it takes one soft symbol for each sample on the east
port, estimates the residual carrier frequency and phase from the products of
samples and symbols, and sends the whole burst back on the east port, corrected
by those estimates. A register port on the north edge sets the number of
iterations, reads the estimates and carries the interrupt. The parameter
``LANES`` (1 or 2, default 2) sets how many corrected samples an output beat
carries.

This document gives everything that can be seen at the ports and registers. The
values of the estimates and of the corrected samples follow bit for bit from the
arithmetic in the Capoeira-CR Design Specification, section 8.

Ports
=====

Port list
---------

Each port belongs to one edge of the block. Table 1 lists them.

.. table:: Table 1. Ports

   ===== ============================ ==== =============== ========= ====================================================
   Edge  Port                         Dir  Width           Clock     Description
   ===== ============================ ==== =============== ========= ====================================================
   West  ``smp_valid``                in   1               clk_core  Sample offered

   West  ``smp_ready``                out  1               clk_core  Sample store can take a sample

   West  ``smp_i``, ``smp_q``         in   12 each         clk_core  Sample, two's complement

   West  ``smp_first``                in   1               clk_core  First sample of a burst

   West  ``smp_last``                 in   1               clk_core  Last sample of a burst

   East  ``dec_in_valid``             in   1               clk_core  Soft symbol offered

   East  ``dec_in_ready``             out  1               clk_core  Soft symbol can be taken

   East  ``dec_in_i``, ``dec_in_q``   in   8 each          clk_core  Soft symbol, two's complement

   East  ``dec_in_last``              in   1               clk_core  Last soft symbol of an iteration

   East  ``dec_out_valid``            out  1               clk_core  Output beat offered

   East  ``dec_out_ready``            in   1               clk_core  Output beat can be taken

   East  ``dec_out_i``, ``dec_out_q`` out  12 x LANES each clk_core  Corrected samples, lane l in bits [12l+11:12l],
                                                                     two's complement

   East  ``dec_out_count``            out  2               clk_core  Valid samples in the beat, 1 to LANES

   East  ``dec_out_last``             out  1               clk_core  Last beat of the iteration

   East  ``dec_out_iteration``        out  4               clk_core  Iteration number, 0 for the uncorrected pass

   East  ``dec_out_final``            out  1               clk_core  This iteration is the last of the burst

   East  ``dec_out_freq``             out  20              clk_core  Frequency estimate used by this iteration

   East  ``dec_out_phase``            out  16              clk_core  Phase estimate used by this iteration

   North ``reg_req``                  in   1               clk_reg   Request, four-phase

   North ``reg_ack``                  out  1               clk_reg   Acknowledge, four-phase

   North ``reg_write``                in   1               clk_reg   1 for a write, 0 for a read

   North ``reg_addr``                 in   12              clk_reg   Word address

   North ``reg_wdata``                in   32              clk_reg   Write data

   North ``reg_rdata``                out  32              clk_reg   Read data

   North ``reg_irq``                  out  1               clk_reg   Interrupt, active high level

   South ``clk_core``                 in   1                         Core clock, 79 MHz (12.658 ns)

   South ``clk_reg``                  in   1                         Register-port clock, 20 MHz (50 ns), asynchronous to
                                                                     clk_core

   South ``rst_core_n``               in   1                         Core-domain reset, active low

   South ``rst_reg_n``                in   1                         Register-domain reset, active low

   South ``test_mode``                in   1                         0 in functional mode

   South ``scan_en``                  in   1                         0 in functional mode

   South ``scan_in``                  in   16                        Scan chain inputs

   South ``scan_out``                 out  16                        Scan chain outputs, 0 in the RTL
   ===== ============================ ==== =============== ========= ====================================================

Every output leaves from a flop, the east and west outputs from ``clk_core`` flops
and the north outputs from ``clk_reg`` flops. The north inputs are registered in
``clk_reg`` at the edge of the block. In a beat with fewer than ``LANES`` valid
samples, the unused lanes of ``dec_out_i`` and ``dec_out_q`` are 0. While
``dec_out_valid`` is low, the other ``dec_out_*`` outputs have no defined value.

Handshakes
----------

The west sample port, the east soft-symbol port and the east output port follow
the same valid and ready rules:

* A transfer takes place at a rising edge of ``clk_core`` at which valid and
  ready are both high.
* Once the sender has raised valid, it must keep valid high and its data steady
  until the transfer. The block keeps this rule on ``dec_out_*`` and expects it
  of its neighbours on ``smp_*`` and ``dec_in_*``.
* Ready may rise and fall in any cycle, whether valid is high or not. A sender
  must not wait for ready before raising valid.

The block drops no sample, symbol or beat that it has accepted or offered,
except in the error cases of section 3 and in reset.

Operation
=========

Burst intake
------------

A burst begins with a sample that has ``smp_first`` set and ends with the sample
that has ``smp_last`` set. A sample can carry both flags, which gives a burst of
one sample. The burst length L is 1 to 1,024. Sample n of the burst (n = 0 for
the first) is referred to below as s_n.

``smp_ready`` is high while no burst is stored and the core domain is out of
reset. Samples are accepted one a cycle while it is high.

Burst close
-----------

A burst closes at the edge that accepts its last sample. At that edge:

* L is latched and can be read in BURST.
* CONTROL.ITERATIONS is latched as the iteration count C (0 to 15) of this
  burst.
* The burst number is incremented. It counts modulo 256 from 0 at reset, so the
  first burst after reset is number 1 and burst 256 is number 0.
* ``smp_ready`` falls, so no sample is accepted in the next cycle.

The burst then stays stored until its last iteration has been sent.

Iterations
----------

A stored burst runs iterations 0 to C in order. Each iteration ends with an
output pass that sends all L samples on the east port.

Iteration 0 sends the stored samples unchanged. Iterations 1 to C each run
these steps:

#. Soft phase. ``dec_in_ready`` is high until the symbol with ``dec_in_last`` has
   been accepted, and low afterwards (section 2.4).
#. Estimation. The block forms the products of samples and symbols, transforms
   them and finds the frequency F and the phase P (Design Specification, section
   8).
#. Register update. FREQ, PHASE and PEAK are written in one ``clk_core`` cycle,
   each tagged with i and the burst number, and IRQ_STATUS.ESTIMATE is set in the
   same cycle. This happens before ``dec_out_valid`` rises for the first beat of
   the output pass.
#. Output pass. The burst is sent corrected by F and P.

The soft phase of iteration i begins only after the last beat of iteration i-1
has been transferred. After the last beat of iteration C, IRQ_STATUS.BURST_DONE
is set, the burst is released and ``smp_ready`` rises. With C = 0 the burst is
released after iteration 0.

The number of cycles between these steps is not part of the interface. A
testbench must follow the handshakes and must not count on a fixed gap.

Soft symbols
------------

Soft symbols are accepted only in a soft phase. Outside it ``dec_in_ready`` is
low and an offered symbol waits. In particular, no soft symbols are taken for an
iteration that was sent with ``dec_out_final`` set. The next symbols accepted
belong to iteration 1 of the next stored burst.

Symbol j of a soft phase (j = 0 for the first accepted) pairs with sample j. The
soft phase ends only with a symbol that has ``dec_in_last`` set, however many
symbols come before it. Let R be the number of symbols accepted in the soft
phase, the one with ``dec_in_last`` included. Table 2 gives the three cases.

.. table:: Table 2. Soft-symbol count

   ======== ================================================== ============
   Count    Handling                                           IRQ bit
   ======== ================================================== ============
   R = L    Every sample has its symbol.                       none

   R < L    Symbols R to L-1 count as 0 in the estimation.     SOFT_ERROR

   R > L    Symbols L to R-1 are accepted and dropped. Any R   SOFT_ERROR
            above L counts, however large.
   ======== ================================================== ============

Output beats
------------

An output pass sends the L samples in order, ``LANES`` to a beat. Beat m carries
samples LANES*m + l in lane l, and every beat is full except the last, which
carries the remaining L - LANES*(ceil(L/LANES) - 1) samples. ``dec_out_count``
gives the number of valid samples and ``dec_out_last`` marks the last beat. The
side-band outputs stay constant for the whole pass, with the values of Table 3.

.. table:: Table 3. Output side band by iteration

   ===================== ========================= ========================================
   Output                Iteration 0               Iteration i, 1 to C
   ===================== ========================= ========================================
   ``dec_out_iteration`` 0                         i

   ``dec_out_freq``      0                         F of iteration i

   ``dec_out_phase``     0                         P of iteration i

   ``dec_out_final``     1 when C = 0, else 0      1 when i = C, else 0

   samples               s_n unchanged             s_n corrected (Design Specification,
                                                   section 8.11)
   ===================== ========================= ========================================

A decoder uses ``dec_out_final`` to know that it must not send soft symbols after
this pass.

Iteration cycle budget
----------------------

One iteration of a full burst (L = 1,024) must take at most 8,000 ``clk_core``
cycles at LANES = 2, which is 101 us at 79 MHz, and at most 9,500 at LANES = 1.
The figure is measured with
``dec_in_valid`` high from the first symbol of the soft phase to the last and
``dec_out_ready`` always high. It is the number of rising edges of ``clk_core``
from the edge that accepts the first soft symbol of iteration i to the edge that
transfers the last beat of iteration i, both edges counted. The workload run
of the testbench prints the largest value over its full-burst iterations as
``FIGURE iteration_cycles N``. The planned figure is derived in the Design
Specification, section 5.

Errors
======

Table 4 gives the errors that the block detects and what it does. Where the
table names an IRQ bit, the bit is set in IRQ_STATUS at the edge of the offending
transfer. The block carries on in every case.

.. table:: Table 4. Error cases

   +----------------------------------+------------------------------------------------+----------------+
   | Case                             | Outcome                                        | IRQ bit        |
   +==================================+================================================+================+
   | Sample without ``smp_first``     | The sample is accepted and dropped.            | SAMPLE_ERROR   |
   | while no burst is open           |                                                |                |
   +----------------------------------+------------------------------------------------+----------------+
   | Sample with ``smp_first`` while  | The open burst is discarded and a new burst    | SAMPLE_ERROR   |
   | a burst is open                  | starts with this sample.                       |                |
   +----------------------------------+------------------------------------------------+----------------+
   | 1,024th sample of a burst        | The burst closes with L = 1,024 as if          | SAMPLE_ERROR   |
   | without ``smp_last``             | ``smp_last`` were set. The rest of the         |                |
   |                                  | source's burst arrives after the release as    |                |
   |                                  | samples without ``smp_first``, which are       |                |
   |                                  | dropped as above.                              |                |
   +----------------------------------+------------------------------------------------+----------------+
   | Soft phase with R < L or R > L   | As in Table 2. The offending transfer is the   | SOFT_ERROR     |
   |                                  | symbol with ``dec_in_last``.                   |                |
   +----------------------------------+------------------------------------------------+----------------+
   | Read of an unmapped address      | Returns 0 and is acknowledged.                 | none           |
   +----------------------------------+------------------------------------------------+----------------+
   | Write to an unmapped address, a  | Has no effect and is acknowledged.             | none           |
   | read-only register or reserved   |                                                |                |
   | bits                             |                                                |                |
   +----------------------------------+------------------------------------------------+----------------+

A discarded burst does not count as a burst and does not change the burst
number.

Registers
=========

Register map
------------

The registers sit in the ``clk_core`` domain and are reached through the north
port. ``reg_addr`` is a word address and is decoded in full, so every address not
in Table 5 is unmapped. Reserved bits read 0 and ignore writes. All accesses are
acknowledged.

.. table:: Table 5. Register map

   ======= =========== ====== ========================
   Address Name        Access Reset value
   ======= =========== ====== ========================
   0x000   ID          RO     0x4352_01LL (LL = LANES)
   0x001   CONTROL     RW     0x0000_0001
   0x002   STATUS      RO     0x0000_0000
   0x003   IRQ_STATUS  RW1C   0x0000_0000
   0x004   IRQ_ENABLE  RW     0x0000_0000
   0x005   BURST       RO     0x0000_0000
   0x010   FREQ        RO     0x0000_0000
   0x011   PHASE       RO     0x0000_0000
   0x012   PEAK        RO     0x0000_0000
   ======= =========== ====== ========================

Register fields
---------------

Table 6 gives the fields. Bits not listed are reserved.

.. table:: Table 6. Register fields

   =========== ======== ============= ======= ====== ============================================
   Register    Bits     Field         Access  Reset  Description
   =========== ======== ============= ======= ====== ============================================
   ID          [31:16]  DESIGN        RO      0x4352 Design code

   ID          [15:8]   VERSION       RO      0x01   Design version

   ID          [1:0]    LANES         RO      LANES  Lanes built

   CONTROL     [3:0]    ITERATIONS    RW      1      Iterations after iteration 0, latched as C
                                                     when a burst closes

   STATUS      [0]      BUSY          RO      0      A burst is stored, from its close to its
                                                     release

   STATUS      [1]      OPEN          RO      0      A burst is being received, from its first
                                                     sample until it closes or is discarded

   STATUS      [7:4]    ITERATION     RO      0      Set to 0 when a burst closes and to i at
                                                     the edge that transfers the last beat of
                                                     iteration i-1

   STATUS      [11:8]   COUNT         RO      0      C of the stored burst

   STATUS      [31:24]  BURST         RO      0      Burst number of the stored burst

   IRQ_STATUS  [0]      ESTIMATE      RW1C    0      FREQ, PHASE and PEAK were written

   IRQ_STATUS  [1]      BURST_DONE    RW1C    0      A burst was released after its last
                                                     iteration

   IRQ_STATUS  [2]      SAMPLE_ERROR  RW1C    0      A west error of Table 4

   IRQ_STATUS  [3]      SOFT_ERROR    RW1C    0      A soft phase ended with R not equal to L

   IRQ_ENABLE  [3:0]    ENABLE        RW      0      One enable for each IRQ_STATUS bit, in the
                                                     same positions

   BURST       [10:0]   LENGTH        RO      0      L of the stored burst

   BURST       [31:24]  NUMBER        RO      0      Burst number of the stored burst

   FREQ        [19:0]   F             RO      0      Frequency estimate (Design Specification,
                                                     section 7)

   FREQ        [23:20]  ITERATION     RO      0      Iteration that made the estimate

   FREQ        [31:24]  BURST         RO      0      Burst number of that iteration

   PHASE       [15:0]   P             RO      0      Phase estimate (Design Specification,
                                                     section 7)

   PHASE       [23:20]  ITERATION     RO      0      Iteration that made the estimate

   PHASE       [31:24]  BURST         RO      0      Burst number of that iteration

   PEAK        [9:0]    BIN           RO      0      Peak bin k

   PEAK        [15:11]  EXPONENT      RO      0      Block exponent E of the transform

   PEAK        [23:20]  ITERATION     RO      0      Iteration that made the estimate

   PEAK        [31:24]  BURST         RO      0      Burst number of that iteration
   =========== ======== ============= ======= ====== ============================================

STATUS.COUNT, STATUS.BURST, STATUS.ITERATION and the BURST register keep their
values after a burst is released, until the next burst closes. Writing 1 to an
IRQ_STATUS bit clears it, and writing 0 leaves it. The estimate registers keep
their values until the next estimate. A tag of iteration 0 in the reset value
does not match a real estimate, because estimates come only from iterations 1 to
15.

Interrupt
---------

``reg_irq`` is high while any IRQ_STATUS bit is set together with its enable.
The OR is formed in ``clk_core``, passed through a two-flop synchronizer into
``clk_reg`` and sent from a ``clk_reg`` flop. It follows a change of IRQ_STATUS
or IRQ_ENABLE at the second to fourth rising edge of ``clk_reg`` after the
change, or after the ``clk_reg`` side leaves reset.

Register port handshake
=======================

The north port runs a four-phase handshake on ``clk_reg``:

#. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises
   ``reg_req``. It may change them in the same cycle in which it raises
   ``reg_req``. It holds all four steady while ``reg_req`` is high.
#. The block carries out the access in ``clk_core`` and raises ``reg_ack``. After
   a read, ``reg_rdata`` is valid from the same edge.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``.

The master raises ``reg_req`` again only after it has seen ``reg_ack`` low. The
block serves one access at a time, in the order the master issues them.
``reg_rdata`` is valid while ``reg_ack`` is high after a read and holds its value
until the next read completes. A write leaves it unchanged. The time from
``reg_req`` to ``reg_ack`` is set by the synchronizers in both directions and is
not fixed.

Inside the block, the ``clk_reg`` side captures address, write data and the write
flag into held registers and raises an internal request, which reaches
``clk_core`` through a two-flop synchronizer. The core carries out the access in
one ``clk_core`` cycle, places read data in a held register and raises an
internal acknowledge, which returns through a two-flop synchronizer. The
``clk_reg`` side then copies the held read data to ``reg_rdata``, raises
``reg_ack`` and lowers its request. It starts the next transfer only after its
synchronized acknowledge has fallen. The held registers have no reset, so a reset
of one side does not hand cleared fields to the other.

Requests that meet
==================

Table 7 gives the outcome wherever two requests meet on one register, store or
port.

.. table:: Table 7. Requests that meet

   +------------------------------------+--------------------------------------------------------------+
   | Case                               | Outcome                                                      |
   +====================================+==============================================================+
   | Any register read while the        | The read samples the whole word in one ``clk_core`` cycle    |
   | register changes                   | and returns either the old or the new value, never a mix.    |
   |                                    | The STATUS fields all come from one cycle.                   |
   +------------------------------------+--------------------------------------------------------------+
   | Write to CONTROL while a burst is  | The register takes the new value at once and reads it back.  |
   | open, stored or iterating          | The stored burst keeps its C. The value is used by the next  |
   |                                    | burst to close.                                              |
   +------------------------------------+--------------------------------------------------------------+
   | Write to CONTROL in the            | The burst latches the old value. The new value applies to    |
   | ``clk_core`` cycle in which a      | the next burst.                                              |
   | burst closes                       |                                                              |
   +------------------------------------+--------------------------------------------------------------+
   | Reads of FREQ, PHASE and PEAK      | The three registers change in one ``clk_core`` cycle, but    |
   | across the end of an estimate      | each read is its own transfer, so two reads can straddle the |
   |                                    | change. Software must pair estimates only when their bits    |
   |                                    | [31:20] are equal and read again otherwise.                  |
   +------------------------------------+--------------------------------------------------------------+
   | Clearing write to an IRQ_STATUS    | The set wins and the bit stays 1. Other bits are cleared as  |
   | bit in the cycle of a set event on | written.                                                     |
   | that bit                           |                                                              |
   +------------------------------------+--------------------------------------------------------------+
   | Write to IRQ_ENABLE while          | The order is free. ``reg_irq`` follows the new OR of both    |
   | IRQ_STATUS changes                 | as section 4.3 gives.                                        |
   +------------------------------------+--------------------------------------------------------------+
   | Sample offered while a burst is    | ``smp_ready`` stays low and the sample waits until the       |
   | stored                             | stored burst is released after its last iteration.           |
   +------------------------------------+--------------------------------------------------------------+
   | Soft symbol offered outside a soft | ``dec_in_ready`` stays low and the symbol waits. It is taken |
   | phase                              | as symbol 0 of the next soft phase, which comes only with a  |
   |                                    | later iteration of the same burst or iteration 1 of the next |
   |                                    | burst.                                                       |
   +------------------------------------+--------------------------------------------------------------+
   | ``dec_out_ready`` low during an    | The block holds the beat. Estimation and the schedule wait,  |
   | output pass                        | and the iteration takes longer than its budget.              |
   +------------------------------------+--------------------------------------------------------------+
   | Two register accesses              | The port serves one at a time in the order issued, so their  |
   |                                    | order is that of the master.                                 |
   +------------------------------------+--------------------------------------------------------------+

Resets
======

Assertion and release
---------------------

Each clock domain has a separate reset. ``rst_core_n`` clears the ``clk_core``
domain and ``rst_reg_n`` the ``clk_reg`` side of the register port. Each reset is
asserted asynchronously and released through a two-flop synchronizer clocked in
that domain, so the domain leaves reset at the second rising edge of its clock
after the pin rises. With ``test_mode`` = 1 the synchronizer is bypassed and the
pin acts directly. Both clocks must keep running while either reset is asserted.
In functional mode the block is specified with both clocks at the frequencies
of Table 1, at any phase to each other. Out of reset, ``clk_reg`` may stop
between register transfers.

No port accepts a transfer while the logic behind it is in reset. ``smp_ready``,
``dec_in_ready`` and ``dec_out_valid`` are 0 while the ``clk_core`` domain is in
reset, and ``reg_ack`` is 0 while the ``clk_reg`` side is in reset. A transfer
offered in reset waits under the handshake rules. A register access requested in
the first ``clk_reg`` cycle after either reset ends is carried out normally once
both sides are out of reset.

Table 8 gives the earliest edges at which the west and north ports act after
their reset pin rises. Edge n is the n-th rising edge of the port's clock after
the pin rises. The synchronizer takes edges 1 and 2, so the logic behind the port
runs from edge 3. No port acts at an earlier edge. The ``test_mode`` = 1 column
holds in scan test. Functional operation needs ``test_mode`` = 0.

.. table:: Table 8. Earliest port activity after reset release

   ======================== ============== ========== ================= =================
   Event                    Reset          Clock      ``test_mode`` = 0 ``test_mode`` = 1
   ======================== ============== ========== ================= =================
   ``smp_ready`` rises      ``rst_core_n`` clk_core   edge 3            edge 1

   First sample accepted    ``rst_core_n`` clk_core   edge 4            edge 2

   ``reg_req`` first taken  ``rst_reg_n``  clk_reg    edge 3            edge 1

   ``reg_ack`` rises        ``rst_reg_n``  clk_reg    edge 7            edge 5
   ======================== ============== ========== ================= =================

``reg_ack`` rises at least four ``clk_reg`` edges after the edge that takes
``reg_req``. One edge raises the internal request and three return the
acknowledge through its synchronizer. The core's request synchronizer and its
access take three ``clk_core`` cycles, which is less than one ``clk_reg`` cycle.
The east ports act only on a burst stored after the reset, so they act later
than the first sample.

Minimum length
--------------

Each reset must be asserted for at least 8 ``clk_reg`` cycles (400 ns). The
length is set by the crossings of the register port, because every other flop of
the block is cleared at once by the asynchronous assertion. Table 9 gives the
longest chain that each reset must outlast.

.. table:: Table 9. Reset length

   ============== ======================================================== =================
   Reset          Chain that must finish while the reset is asserted       Length
   ============== ======================================================== =================
   ``rst_core_n`` An acknowledge already taken by the ``clk_reg``          3 clk_reg cycles
                  synchronizer reaches the ``clk_reg`` side (two edges),
                  which lowers its request at the next edge. The request
                  must be low before the core leaves reset, or the core
                  would carry out the completed access again. The cleared
                  acknowledge and interrupt return through the same
                  synchronizers in the same time.

   ``rst_reg_n``  The core sees the request fall through its two-flop      4 clk_core cycles
                  synchronizer and lowers its acknowledge. The acknowledge
                  must be low before the ``clk_reg`` side leaves reset, or
                  its cleared synchronizer would take a stale acknowledge
                  as the answer to the next request.
   ============== ======================================================== =================

With one more ``clk_reg`` cycle for the unknown phase of an asynchronous
assertion, the longest chain is 4 ``clk_reg`` cycles. The minimum of 8 ``clk_reg``
cycles is twice that and applies to both resets. It equals about 32 ``clk_core``
cycles. Both resets can be asserted together with the same minimum.

Each reset alone
----------------

Table 10 gives what each reset does when it is asserted alone.

.. table:: Table 10. Effect of each reset

   +------------------+--------------------------------------+--------------------------------------+
   | Item             | ``rst_core_n`` alone                 | ``rst_reg_n`` alone                  |
   +==================+======================================+======================================+
   | Core state       | Returns to idle. A stored or open    | Unchanged. Bursts and iterations     |
   |                  | burst and any iteration in progress  | carry on.                            |
   |                  | are discarded. The burst number      |                                      |
   |                  | returns to 0.                        |                                      |
   +------------------+--------------------------------------+--------------------------------------+
   | Registers        | All return to the reset values of    | Unchanged.                           |
   |                  | Table 5, IRQ_STATUS included.        |                                      |
   +------------------+--------------------------------------+--------------------------------------+
   | West and east    | ``smp_ready``, ``dec_in_ready`` and  | Unchanged.                           |
   | ports            | ``dec_out_valid`` are 0 during       |                                      |
   |                  | reset. An output pass stops without  |                                      |
   |                  | ``dec_out_last``.                    |                                      |
   +------------------+--------------------------------------+--------------------------------------+
   | North port       | ``reg_rdata`` holds its value. A     | ``reg_ack``, ``reg_rdata`` and       |
   |                  | transfer in flight ends as in Table  | ``reg_irq`` are 0 during reset.      |
   |                  | 11. ``reg_irq`` falls as section 4.3 | After release ``reg_irq`` shows the  |
   |                  | gives after the assertion, because   | core's interrupt again as section    |
   |                  | IRQ_STATUS is cleared.               | 4.3 gives. A transfer in flight ends |
   |                  |                                      | as in Table 11.                      |
   +------------------+--------------------------------------+--------------------------------------+

After ``rst_core_n``, a west source that carries on with an open burst delivers
samples without ``smp_first``, which are dropped with SAMPLE_ERROR (Table 4).

Register transfers and resets
-----------------------------

A reset of one side can meet a register transfer in any cycle. Table 11 gives
the outcome in every case. It depends only on whether the far side's synchronizer
had taken the handshake signal at a rising edge of its clock before the reset was
asserted.

.. table:: Table 11. Register transfer met by a reset of one side

   ============== ================================== ==================================================
   Reset          State when the reset is asserted   Outcome
   ============== ================================== ==================================================
   ``rst_core_n`` The core's acknowledge has been    The transfer completes with its own fields.
                  high at a rising edge of           ``reg_ack`` can rise up to two ``clk_reg`` cycles
                  ``clk_reg``, and ``reg_ack`` has   after ``rst_core_n`` is asserted, and a read
                  not yet risen                      returns the data read before the reset. The effect
                                                     of a write is then cleared by the reset.

   ``rst_core_n`` Any earlier state, from a request  The transfer is carried out again after the core
                  not yet seen by the core to an     leaves reset, on the reset register values, and
                  acknowledge raised but not yet     then completes normally. A read returns data read
                  taken                              after the reset.

   ``rst_core_n`` ``reg_ack`` already high, or the   The transfer is complete. The next one starts
                  return phase under way             after the acknowledge has been seen low.

   ``rst_reg_n``  The core's request synchronizer    The core carries out the access, so a write takes
                  has taken the request at a rising  effect. Its acknowledge is dropped and ``reg_ack``
                  edge of ``clk_core``               stays low.

   ``rst_reg_n``  The request has not been taken by  The access does not take place.
                  the core
   ============== ================================== ==================================================

After ``rst_reg_n`` the master must make any access that it saw no ``reg_ack``
for again. It may keep ``reg_req`` high through the reset or lower it and raise it
again. The access then runs once more, so a write can take effect twice. For all
registers a repeated write leaves the same state as a single write at the later
time.

Decoder rule
------------

When ``rst_core_n`` is asserted, the decoder of the carrier must discard the soft
symbols that it has not yet delivered and any output pass that it has received in
part. Otherwise a leftover symbol would wait at ``dec_in_*`` and be taken as
symbol 0 of the next burst. The block itself accepts soft symbols only in a soft
phase of a burst stored after the reset.
