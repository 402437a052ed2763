====================================
Capoeira-CR Design Specification
====================================

.. sectnum::
   :suffix: .

Design
======

Capoeira-CR is the code-aided frequency and phase estimator of a return-link
burst demodulator. A burst of up to 1,024 samples enters on the west edge and is
held in the sample store. For each decoder iteration the decoder returns one soft
symbol for each sample on the east edge. The block multiplies each sample by its
conjugate soft symbol, which strips the modulation and leaves the residual
carrier, and finds the carrier's frequency and phase from those products. It then
sends the whole burst back east, derotated by the new estimates. The register
port on the north edge sets the number of iterations and reads the estimates.
What is seen at the ports and registers is given in the Capoeira-CR Interface
Specification.

The block is hardened as one flat level in sky130hd, with the top module
``capoeira_cr`` and eight OpenRAM macros, and the chip top places it four times.
It is planned at about 38,000 instances. The parameter ``LANES`` sets the number
of product lanes and of derotator lanes. It is 2, and 1 is also legal. A third
lane is not built, because the sample store gives two samples a cycle and a third
lane would shorten no pass.

Each iteration after the first makes four passes over the stored burst, which
Table 1 lists in order.

.. table:: Table 1. Passes of an iteration

   ========== ================================ ============================ ======================================
   Pass       Reads                            Writes                       Units
   ========== ================================ ============================ ======================================
   Arrival    soft symbols from the east port, soft store, spectrum store   ``soft_intake``, ``product_lane``
              samples

   Transform  spectrum store                   spectrum store, then F       ``fft_engine``, ``peak_search``

   Phase      samples, soft store              phase sums, then P           ``product_lane``, ``derotator_lane``,
                                                                            ``phase_estimator``

   Output     samples                          east port                    ``derotator_lane``, ``east_output``
   ========== ================================ ============================ ======================================

Iteration 0 is the output pass alone, with the derotators bypassed. The
``sequencer`` runs the passes and the ``reg_port`` holds the registers.

Clocks, resets and modes
========================

The block has two clocks, each named after its port, and two modes, which Table 2
gives.

.. table:: Table 2. Modes

   ======= ================== ============================ ============= =========== ================
   Mode    ``clk_core``       ``clk_reg``                  ``test_mode`` ``scan_en`` Resets
   ======= ================== ============================ ============= =========== ================
   func    12.658 ns (79 MHz) 50 ns (20 MHz), asynchronous 0             0           as applied
                              to ``clk_core``

   shift   40 ns (25 MHz)     40 ns (25 MHz)               1             1           held inactive
   ======= ================== ============================ ============= =========== ================

Setup is timed at ss, 1.60 V, 100 C, and hold at ss and at ff, 1.95 V, -40 C, with
extracted parasitics. All clocks carry 0.38 ns of setup uncertainty and 40 ps
of hold uncertainty in both modes. On-chip variation is 5% early and late on cells
and nets, and 10% on the SRAMs, because their only timing view is typical. Every
timing figure of an SRAM path is therefore an estimate.

The clocks meet only in the register port and in the interrupt. Each crossing has
a ``set_max_delay -ignore_clock_latency`` of 10 ns and a false path for hold. The
crossings are the request and acknowledge of the register port, each through a
two-flop synchronizer, the interrupt through a two-flop synchronizer, and the held
address, write data, write flag and read data. The held fields cross as qualified
data, because they are steady while the request or acknowledge that qualifies
them is high. The reset pins are asynchronous inputs and carry the same 10 ns
bound.

Each domain has its own reset, asserted asynchronously and released by a two-flop
synchronizer in that domain. With ``test_mode`` = 1 the synchronizer is bypassed.
The rules that the ports show, including each reset's minimum length, are in the
Interface Specification, section 7.

Memories
========

The stores use eight OpenRAM macros, each with one read-write port (port 0) and
one read port (port 1). Table 3 gives them.

.. table:: Table 3. Memory macros

   ========= ===================================== ============== ====== ============================= ========================================
   Store     Macro                                 Size (um)      Count  Word                          Use of the ports
   ========= ===================================== ============== ====== ============================= ========================================
   Sample    ``sky130_sram_2kbyte_1rw1r_32x512_8`` 683.1 x 416.5  2      ``{8'h00, q[11:0], i[11:0]}`` Port 0 writes from the west and reads
                                                                                                       for the passes. Port 1 faces the west
                                                                                                       edge and is tied off.

   Soft      ``sky130_sram_1kbyte_1rw1r_8x1024_8`` 455.3 x 446.5  2      I in one bank, Q in the other Port 0 writes from the east and reads.
                                                                                                       Port 1 reads, so two symbols can be read
                                                                                                       a cycle.

   Spectrum  ``sky130_sram_1kbyte_1rw1r_32x256_8`` 479.8 x 397.5  4      ``{q[15:0], i[15:0]}``        Port 0 writes and port 1 reads.
   ========= ===================================== ============== ====== ============================= ========================================

Sample n of a burst is stored in sample bank n[0] at row n[9:1], so two
consecutive samples are read in one cycle. Soft symbol j is stored at row j of
both soft banks. Spectrum address a is stored in bank 2*a[9] + parity(a[9:0]) at
row a[8:1]. The two operands of a radix-2 butterfly differ in one address
bit, so they differ in parity and always lie in different banks, and so do the
pair of bins that the peak search reads in a cycle.

An OpenRAM macro puts read data out half a cycle after the rising edge that takes
the request. The data is registered at the next rising edge, behind at most a
bank select, by a flop placed beside the macro's pins. In the wrapper a request
that is stable before rising edge E1 gives its read data after E2, and a write
takes effect at E1. The typical view puts the data out less than 0.5 ns after the
falling edge, which leaves most of the half cycle. That figure is an estimate.

Units
=====

Table 4 gives the units with their planned sizes at LANES = 2 and the clock group
of each. The sizes are planned and will be replaced by the synthesized figures.

.. table:: Table 4. Units

   ====================== ================================================== ============= =========
   Unit                   Function                                           Cells         Group
   ====================== ================================================== ============= =========
   ``sample_intake``      West handshake, burst length, sample-store writes  600           intake

   ``soft_intake``        East input handshake, soft-store writes            400           soft

   ``product_lane``       Sample times conjugate soft symbol, rounded to 16  2 x 2,200     lanes
                          bits, one for each lane

   ``fft_engine``         Stage and address generation, bank crossbar, block 2,000         fft
                          floating point

   ``fft_butterfly``      16 x 16 complex multiply, add and subtract,        7,500         fft
                          scaling

   ``twiddle_rom``        Quarter-wave table, 256 x 2 x 16 bits              2,500         fft

   ``peak_search``        Two bin-power units, running maximum, three-point  4,000         peak
                          refinement and divider

   ``phase_estimator``    Sums of the rotated products, vectoring CORDIC     2,500         phase

   ``derotator_lane``     NCO and rotation CORDIC, one for each lane, used   2 x 4,500     lanes
                          in the phase and output passes

   ``east_output``        Beat packing and side band                         800           output

   ``sequencer``          Burst and iteration control                        1,200         free

   ``reg_port``           North handshake, synchronizers, register file      2,500         free

   Total                                                                     about 37,500
   ====================== ================================================== ============= =========

SRAMs, clock gates and synchronizers sit behind the wrappers ``sample_ram``,
``soft_ram``, ``spectrum_ram``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``.
Datapath units do not stall. Each has a fixed latency and passes a valid bit, and
the control units handle back-pressure from the east port by credits.

The multipliers are column-compression trees with a parallel-prefix final adder
("Arithmetic Arrays for Reconfigurable Fabrics", sections 3.1.5 and 3.2.4), each
split into a compression stage and a final-adder stage (section 6).
Two loops must close in one cycle: the running maximum of bin power and the NCO
phase step. Each is one compare or one 24-bit add that feeds its register,
and nothing else sits in the loop.

Iteration schedule
==================

An iteration is counted from the first soft symbol accepted to the last corrected
beat sent, with a full burst and both neighbours always ready. Table 5 derives its
length at LANES = 2.

.. table:: Table 5. Iteration cycles, full burst

   +--------------------------------------------------------+-------------------+------------+
   | Step                                                   | Cycles            | Total      |
   +========================================================+===================+============+
   | Soft symbols arrive one a cycle, products are written  | 1,024 + 8         | 1,032      |
   | as they arrive, then the product pipeline drains       |                   |            |
   +--------------------------------------------------------+-------------------+------------+
   | FFT, 10 stages of 512 butterflies, pipeline drained    | 10 x (512 + 12)   | 5,240      |
   | between stages because each stage reads what the last  |                   |            |
   | one wrote                                              |                   |            |
   +--------------------------------------------------------+-------------------+------------+
   | Peak search on the last stage's outputs, two bins a    | drain of 6        | 6          |
   | cycle, overlapped with that stage                      |                   |            |
   +--------------------------------------------------------+-------------------+------------+
   | Refinement, three bin reads and one division           | 40                | 40         |
   +--------------------------------------------------------+-------------------+------------+
   | Phase pass, two products a cycle, rotated and summed   | 512 + 16          | 528        |
   +--------------------------------------------------------+-------------------+------------+
   | Vectoring CORDIC, 18 steps                             | 20                | 20         |
   +--------------------------------------------------------+-------------------+------------+
   | Output pass, two samples a beat                        | 512 + 16          | 528        |
   +--------------------------------------------------------+-------------------+------------+
   | Iteration                                              |                   | 7,394      |
   +--------------------------------------------------------+-------------------+------------+

The iteration takes 7,394 cycles against the budget of 8,000, a margin of 7.6%.
At LANES = 1 the phase and output passes take 1,024 + 16 cycles each and the
iteration 8,418 cycles against a budget of 9,500 at LANES = 1.

Timing budgets
==============

Logic per stage
---------------

A register-to-register stage at 79 MHz at the slow corner leaves the logic time
of Table 6. The flop figures are those of ``sky130_fd_sc_hd__dfxtp`` in the ss
Liberty view.

.. table:: Table 6. Logic budget of one stage

   ================================================ ==========
   Item                                             ns
   ================================================ ==========
   Period                                           12.658
   Setup uncertainty                                -0.380
   On-chip variation, 5% of about 12.3 ns           -0.615
   Clock to output                                  -0.900
   Setup                                            -0.300
   Logic                                            about 10.5
   ================================================ ==========

A full adder takes about 1.2 ns at ss, so a stage holds at most eight adder
levels (9.6 ns) and keeps about 0.9 ns for wires and fanout. Every multiplier is
therefore split into a compression stage and a final-adder stage, and SRAM read
data is registered before any logic but a bank select. The register between the
two stages holds only the bits of the two rows that can change. The bits that
the sign corrections, or an operand bit that the caller fixes, hold constant go
straight to the final adder, because synthesis removes a register of a constant
and the netlist would then no longer match the RTL register for register.

Ports
-----

The port delays of the Capoeira-CR Integration Notes, section 4, count from the
mean clock arrival at the port flops. Table 7 gives the time left inside the
block after the outside delay and the setup uncertainty.

.. table:: Table 7. Time inside the block at the ports

   ====================== ============== ========== ============ ========================================
   Ports                  Clock          Outside    Inside       Use of the inside time
   ====================== ============== ========== ============ ========================================
   ``smp_*``              12.658 ns      4.4 ns     7.88 ns      Pin to first flop, through the handshake
                                                                 logic

   ``dec_*`` inputs       12.658 ns      6.3 ns     5.98 ns      Pin to first flop, through the handshake
                                                                 logic

   ``dec_*`` outputs      12.658 ns      6.3 ns     5.98 ns      Clock to output (0.9 ns), output buffer
                                                                 and the wire to a 30 fF load

   ``reg_*``              50 ns          20 ns      29.62 ns     Pin to the edge flop, or edge flop to
                                                                 pin

   All, shift mode        40 ns          10 ns      29.62 ns     Scan ports
   ====================== ============== ========== ============ ========================================

Every output leaves from a flop, and the east ports have the least time, so the
east port flops are placed in the east gap beside their pins.

Register port
-------------

The north inputs are taken by ``clk_reg`` flops at the edge and the north outputs
leave ``clk_reg`` flops, so every path across the clocks runs flop to flop and is
bound only by its 10 ns maximum delay.

Number formats
==============

Table 8 gives the formats. Signed quantities are two's complement.

.. table:: Table 8. Number formats

   ======================== ======================================================================
   Quantity                 Format
   ======================== ======================================================================
   Sample I, Q              12-bit signed

   Soft symbol I, Q         8-bit signed

   Product and bin I, Q     16-bit signed, with one block exponent E (0 to 20) for the transform

   Twiddle                  16-bit signed, scaled by 2^14

   Bin power                33-bit unsigned

   Frequency F              20-bit signed, cycles per symbol times 2^20

   Phase P                  16-bit unsigned, turns times 2^16

   NCO phase and step       24-bit unsigned, turns times 2^24

   Rotated product          18-bit signed

   Phase sums               28-bit signed

   Corrected sample I, Q    12-bit signed, rounded and saturated

   Estimate registers       the estimate with the 4-bit iteration and the 8-bit burst number that
                            made it, in one 32-bit word
   ======================== ======================================================================

Arithmetic
==========

The reference model and the RTL both compute what this section gives,
bit for bit. In the formulas, ``>>>`` is an arithmetic shift right (it rounds
toward minus infinity), ``round(x)`` is ``floor(x + 0.5)``, ``x mod m`` lies in 0
to m-1, and quantities are signed unless it is called unsigned. L is the burst
length, s_n = (si, sq) the stored samples and d_j = (di, dq) the soft symbols of
the iteration, with d_j = 0 for a symbol that did not arrive.

Product
-------

The product of a sample and the conjugate of its soft symbol is rounded to 16
bits::

    pi = (si*di + sq*dq + 16) >>> 5
    pq = (sq*di - si*dq + 16) >>> 5

Spectrum load
-------------

Product p_j is written to spectrum address ``a = (j - S) mod 1024`` with the load
offset ``S = (L - 1) >> 1``, for j = 0 to 1023. The products for j >= L are 0, so
the load always writes all 1,024 words. The offset centres the burst on address 0
and removes most of the rectangular window's linear phase, which the refinement
needs.

Range and block exponent
------------------------

The range r of a set of words is 2 if any component has ``|w| >= 16384``, else 1
if any has ``|w| >= 8192``, else 0. r_0 is the range of the 1,024 loaded words.
Stage t (t = 0 to 9) shifts each input component by r_t and computes r_(t+1)
over its 1,024 outputs::

    shift(w, 0)  = w
    shift(w, sh) = (w + (1 << (sh - 1))) >>> sh      for sh > 0

The block exponent is ``E = r_0 + r_1 + ... + r_9`` (0 to 20, 5 bits). The
outputs of stage 9 are not shifted.

Twiddles
--------

A quarter-wave table holds, for k = 0 to 255::

    C[k]  = round(16384 * cos(2*pi*k / 1024))
    Sn[k] = round(16384 * sin(2*pi*k / 1024))

The twiddle W(k) for k = 0 to 511 is ``(C[k], -Sn[k])`` for k < 256 and
``(-Sn[k-256], -C[k-256])`` for k >= 256, which is 16384 * exp(-j*2*pi*k/1024)
rounded.

FFT
---

The transform is radix-2, decimation in frequency, in place, with natural order
in and bit-reversed order out. Stage t = 0 to 9 has span ``h = 512 >> t`` and
runs butterflies b = 0 to 511 in that order, with::

    top address     a = ((b >> (9 - t)) << (10 - t)) | (b & (h - 1))
    bottom address  a + h
    twiddle index   k = (b & (h - 1)) << t

With A and B the shifted inputs from the top and bottom addresses::

    A'  = A + B
    D   = A - B
    B'i = (Di*Wi - Dq*Wq + 8192) >>> 14
    B'q = (Di*Wq + Dq*Wi + 8192) >>> 14

A' is written to the top address and B' to the bottom address. The shifted
inputs lie in [-8192, 8192], so no result needs saturation.

Peak search
-----------

The search runs over the outputs of stage 9 in butterfly order, each butterfly
giving the words at addresses 2b and 2b + 1. The power of a word is
``i*i + q*q`` (33 bits, unsigned). The candidate of a butterfly is the top word if
its power is at least that of the bottom word, else the bottom word. The running
maximum starts at power 0 and address 0 and takes a candidate only if its power
is strictly greater. The peak bin k is the bit reverse of the 10-bit address of
the maximum. Equal powers therefore keep the first bin in scan order, and an
all-zero spectrum gives k = 0.

Refinement
----------

The refinement finds the offset delta of the tone from bin k, in 1/1024 of a
bin::

    X-, X0, X+ = words at bitreverse((k-1) mod 1024), bitreverse(k),
                 bitreverse((k+1) mod 1024)
    t  = L >> 1                                  (0 to 512)
    c  = -16384 if t == 512, else the real part of W(t)
    C0 = (c*X0 + 4096) >>> 13                    per component, 18 bits
    N  = X- - X+                                 per component, 17 bits
    D  = C0 - X- - X+                            per component, 19 bits
    Pn = Ni*Di + Nq*Dq                           signed
    Q  = Di*Di + Dq*Dq                           unsigned

    if Q == 0:              delta = 0
    else if 2*|Pn| >= Q:    |delta| = 512
    else:                   |delta| = floor(|Pn| * 1024 / Q)
    delta takes the sign of Pn

    F = (k*1024 + delta) mod 2^20

Here c equals ``round(16384 * cos(pi * 2t / 1024))``. A burst of L samples in a
1,024-point transform is a tone under a rectangular window, whose bins, once the
load offset has removed the linear phase, are ``a_m = sin(u(delta-m)) /
(u(delta-m))`` with ``u = pi*L/1024``. For these three bins
``delta = (a_-1 - a_+1) / (2 a_0 cos u - a_-1 - a_+1)`` holds exactly, so the
formula is exact for a noise-free tone at any L, to within the phase left by the
offset (pi/1024 for each bin at even L). For odd L the table gives cos u at the
even length 2t = L - 1. A parabola through the three bin powers
assumes another window shape and is off by up to a quarter of a bin for a full
burst. In fixed point, F is within 0.01 bin of the tone and P within 0.5 degree
of its phase at sample 0 for noise-free QPSK bursts of 256 to 1,024 samples, and
within 0.06 bin and 1 degree for 64 to 255 samples, at magnitude 1,900 with soft
symbols of +-90 in each component.

Derotation
----------

``derotate(x, y, phi)`` rotates a 16-bit (x, y) by ``-2*pi*phi/2^24``, phi being
24 bits unsigned, with a rotation CORDIC::

    psi = (-phi) mod 2^24
    q   = psi[23:22]
    r   = psi[21:0]
    if r >= 2^21:  q = (q + 1) mod 4,  r = r - 2^22      (r signed, in [-2^21, 2^21))

    (x', y') by q, 17 bits:  0: (x, y)   1: (-y, x)   2: (-x, -y)   3: (y, -x)
    X = x' << 2,  Y = y' << 2,  z = r                     (X, Y 20 bits, z 24 bits)

    for i = 0 to 15:
        if z >= 0:  X, Y, z = X - (Y >>> i), Y + (X >>> i), z - A[i]
        else:       X, Y, z = X + (Y >>> i), Y - (X >>> i), z + A[i]

    out_x = (X * 19898 + 65536) >>> 17                    (18 bits)
    out_y = (Y * 19898 + 65536) >>> 17

``A[i] = round(atan(2^-i) / (2*pi) * 2^24)``, and 19898 is
``round(2^15 / 1.6467602581)``, the inverse gain of the 16 steps. Table 9 gives
the angles.

.. table:: Table 9. Rotation angles A[i]

   === ========= === ========= === ========= === =========
   i   A[i]      i   A[i]      i   A[i]      i   A[i]
   === ========= === ========= === ========= === =========
   0   2097152   4   166669    8   10430     12  652
   1   1238021   5   83416     9   5215      13  326
   2   654136    6   41718     10  2608      14  163
   3   332050    7   20860     11  1304      15  81
   === ========= === ========= === ========= === =========

NCO
---

The NCO step is ``f_step = (F << 4) mod 2^24``. Sample or product n is rotated by
``phi_n = (n * f_step + offset) mod 2^24``, where the offset is 0 in the phase
pass and ``P << 8`` in the output pass. Lane l of beat m takes n = LANES*m + l.
Each lane's accumulator loads ``l * f_step + offset`` and adds
``LANES * f_step`` for each beat.

Phase
-----

The rotated products ``r_n = derotate(p_n, phi_n)`` for n = 0 to L-1, with p_n
the product of section 8.1 and 0 for a missing symbol, are summed into 28-bit
accumulators Sx and Sy. A vectoring CORDIC with 30-bit X and Y and a 20-bit angle
z (turns times 2^20) takes the angle of the sum::

    if Sx == 0 and Sy == 0:  P = 0
    else:
        if Sx < 0:  X, Y, z = -Sx, -Sy, 2^19
        else:       X, Y, z =  Sx,  Sy, 0
        for i = 0 to 17:
            if Y >= 0:  X, Y, z = X + (Y >>> i), Y - (X >>> i), z + B[i]
            else:       X, Y, z = X - (Y >>> i), Y + (X >>> i), z - B[i]
        P = (((z mod 2^20) + 8) >> 4) mod 2^16

``B[i] = round(atan(2^-i) / (2*pi) * 2^20)``, as Table 10 gives.

.. table:: Table 10. Vectoring angles B[i]

   === ======= === ======= === ======= === ======= === ======= === =======
   i   B[i]    i   B[i]    i   B[i]    i   B[i]    i   B[i]    i   B[i]
   === ======= === ======= === ======= === ======= === ======= === =======
   0   131072  3   20753   6   2607    9   326     12  41      15  5
   1   77376   4   10417   7   1304    10  163     13  20      16  3
   2   40884   5   5213    8   652     11  81      14  10      17  1
   === ======= === ======= === ======= === ======= === ======= === =======

Output
------

Iteration 0 sends y_n = s_n. Iteration i from 1 to C sends, for each component::

    (vx, vy) = derotate(si << 4, sq << 4, (n * f_step + (P << 8)) mod 2^24)
    y        = clamp((v + 8) >>> 4, -2048, 2047)

Floorplan
=========

Outline
-------

The core is a rectangle 1.4 times as wide as it is tall. Its area is the sum of
the macro footprints, each with a 20 um keep-out halo on every side, and the
synthesized standard-cell area divided by 0.45, so that cells fill 45% of the
area where they can be placed. The die is 10 um larger than the core on each
side, rounded to whole sites and rows. The outline was fixed at RTL freeze from
the freeze netlist and is written into the floorplan stage as fixed figures.
Table 11 derives it.

.. table:: Table 11. Outline from the freeze netlist

   ======================================== ====================================
   Item                                     Figure
   ======================================== ====================================
   Sample bank with halo                    456.5 x 723.1 um, 2 x 0.330 mm2
   Soft bank with halo                      495.3 x 486.5 um, 2 x 0.241 mm2
   Spectrum bank with halo                  519.8 x 437.5 um, 4 x 0.227 mm2
   Macros with halos                        2,051,750 um2
   Freeze netlist cells                     482,369 um2, divided by 0.45: 1,071,931 um2
   Core target                              3,123,681 um2
   Core, 549 rows of 2.72 um, 4,547 sites   2,091.62 x 1,493.28 um (3,123,374 um2)
   Die, core offset 10.12 x 10.88 um        2,111.86 x 1,515.04 um (3,199,552 um2)
   ======================================== ====================================

The die area stays within the 3,200,000 um2 of the sign-off limits.

Regions
-------

Data flows from west to east along a spine across the middle of the core, and
the macros stand in the quarters around it. Table 12 gives the regions as
placed, in die coordinates, with macro extents without their halos.

.. table:: Table 12. Regions

   ==================== ==================== ========================= ==========================================================
   Region               x (um)               y (um)                    Contents
   ==================== ==================== ========================= ==========================================================
   West column          10.9 to 427.5        14.4 to 697.5 and         Sample banks 0 (south) and 1 (north), turned a quarter so
                                             814.8 to 1,497.9          that port 0 faces east

   West gap             10.1 to 427.5        697.5 to 814.8            ``smp_*`` pins and the sample intake

   North row            506.9 to 2,082.8     1,017.1 to 1,463.6        Spectrum banks 0 and 1 and soft bank Q, port 0 toward the
                                                                       spine

   North read channel   446.7 to 2,101.7     1,483.6 to 1,504.2        Capture flops of the port-1 read data of the north row

   Spine                446.7 to 1,567.0     469.3 to 1,046.1          Sample intake, lanes, butterfly, crossbar, twiddle table,
                                                                       the register port at the foot of the middle north gap

   East gap             1,607.5 to 2,101.7   517.6 to 997.1            Soft intake, east output, peak search, phase estimator,
                                                                       sequencer, beside the ``dec_*`` pins

   South row            506.9 to 2,082.8     51.1 to 497.6             Spectrum banks 2 and 3 and soft bank I, port 0 toward the
                                                                       spine

   South read channel   446.7 to 2,101.7     10.9 to 31.8              Capture flops of the port-1 read data of the south row
   ==================== ==================== ========================= ==========================================================

The quarter turn lays the sample banks' met4 pins on their east and west edges
across the met3 tracks. The pins stand in whole steps of the met3 track pitch
(0.68 um), so each bank is moved down by less than half a track (0.17 um for
bank 0 and 0.21 um for bank 1) to put every pin centre on a track. That alone
left 175 of the 206 router markers of run r08 (run r10). The router reaches
each pin on the met4 track that crosses it and runs along the bank's edge from
there, and the macro's met4 obstructions, some of them wide enough for the
0.4 um spacing, stop 0.62 um inside the edge beside every pin. The banks
therefore stand 0.80 um east of the core edge, which puts a met4 track 0.12 um
inside the outer end of every east pin and 0.50 um from those obstructions. On
the routed database of run r10, moving the banks by that much and routing
their nets again left 25 markers, all at east pins. No full run has used that
position yet.

Read channels
-------------

Behind a macro row stand only the flops that capture the read data of the
ports facing away from the spine, because every other net there would have to
cross the row through its gaps. Each read channel is the halo plus seven rows
(about 20 um) deep, and the height that this frees from the first cut goes to
the spine. The floorplan stage places each capture flop on the channel row
nearest its ``dout1`` pin, clear of the taps, and fixes it. Placement blockages
cover every other site of the channel rows. The address and control pins of
port 1 face the gaps and the spine, and their drivers stand there.

The gaps between the macros of a row carry the nets that cross it. Cells
placed in a gap crowd those wires, and on the first try of this floorplan the
global router sent the nets of such cells on detours of up to 1,000 um, so
placement blockages cover every site of the gaps too. The register port
therefore stands in the spine at the foot of the middle gap of the north row,
with the ``reg_*`` pins over that gap, so that only the 80 pin nets cross the
row. Cells that placement or repair leave in a keep-out area, over a macro or
in its halo are moved out by the shortest way before each legalization. The
cells of a capture flop's net or of a macro pin's net and the clock tree's
buffers may stay in a read channel, so that a leaf buffer, a hold buffer or a
repeater stands beside the flop or pin that it serves. From the first
legalization on the blockages are soft, and these cells keep their sites.

Gaps and route budget
---------------------

Each gap of a macro row is sized from the nets that cross it. A net crosses a
row when it has pins on both sides, and it is counted in the gap nearest its
pins on the far side. Times 1.5, the count must fit the vertical met2 and met4
tracks of the gap, less those under the supply straps. The columns take 2,071
um of the 2,092 um core width. Facing pins need 60 um between macros, which
leaves about 80 um for each of the three gaps of a row and 19 um for the strip
between the soft banks and the east core edge, where ``addr1``, ``csb1`` and
``clk1`` of the soft banks face. Table 13 gives the budget of the placement of
run r08 from ``scripts/route_budget.tcl``.

.. table:: Table 13. Route budget of the gaps, run r08 after placement

   ============ ================== ========== ==== ============= =============== ======
   Gap          x (um)             Width (um) Nets Tracks needed Free met2, met4 Result
   ============ ================== ========== ==== ============= =============== ======
   North west   426.7 to 506.9     80.3       15   23            174, 69         within
   North middle 986.7 to 1,067.2   80.5       90   135           175, 63         within
   North east   1,547.0 to 1,627.5 80.5       29   44            175, 69         within
   North strip  2,082.8 to 2,101.7 19.0       14   21            41, 14          within
   South west   426.7 to 506.9     80.3       14   21            174, 69         within
   South middle 986.7 to 1,067.2   80.5       65   98            175, 63         within
   South east   1,547.0 to 1,627.5 80.5       29   44            175, 69         within
   South strip  2,082.8 to 2,101.7 19.0       14   21            41, 14          within
   ============ ================== ========== ==== ============= =============== ======

Every gap is within its budget, the strip included, so the widths of the first
cut stand. The SRAM abstracts leave narrow gaps in their met3 and met4
obstructions that the global router would count as capacity and the detailed
router cannot use, so the power-grid stage blocks both layers over each bank,
8 um in from its edges, clear of its pins and of its met4 supply ring.

Region densities
----------------

No region may be placed above about 55%, which keeps room for the flight ECO.
Table 14 gives the densities of run r08 from ``scripts/check_floorplan.tcl``. The
column channels are the full-height strips beside the sample and soft banks,
whose parts within the macro rows are blocked, so their free area is counted
high and their density low.

.. table:: Table 14. Region densities, run r08 after placement

   =================== ======= ===============
   Region              Density Free area (um2)
   =================== ======= ===============
   West gap            43.0%   32,199
   West column channel 26.1%   74,031
   Spine               57.2%   601,527
   North read channel  6.0%    34,409
   South read channel  6.0%    34,657
   East column channel 32.3%   78,305
   East gap            58.3%   227,427
   North pair channel  0.0%    16,099
   South pair channel  0.0%    16,099
   =================== ======= ===============

The spine and the east gap stand above 55%, because the read channels and the
gaps of the rows hold no logic and the cells need about 60% of the remaining
free area on average. The final database of run r08 has the spine at 60.3%
and the east gap at 60.2%.

Pins
----

Each port stands on the edge that its prefix names. Table 15 gives the pins at
LANES = 2.

.. table:: Table 15. Pins by edge

   ====== ==================================== ====== ======================================================
   Edge   Ports                                Pins   Position
   ====== ==================================== ====== ======================================================
   West   ``smp_*``                            28     Between the two sample banks

   East   ``dec_*``                            113    Beside the east gap

   North  ``reg_*``                            80     Within 60 um of the middle of the north row's middle gap

   South  clocks, resets, ``test_mode``,       38     Within 60 um of the middle of the south row's middle gap
          ``scan_en``, ``scan_in``,
          ``scan_out``
   ====== ==================================== ====== ======================================================

The only used macro pins that face the core boundary are the port-1 address and
control pins of the soft banks, across the east strip. Macros stand at least
60 um apart where their pins face each other. The mouths of the gaps get soft placement
blockages. Signals route on met1 to met4, and met5 carries only the power straps.


Power grid
==========

The grid has met1 rails along the cell rows, met4 straps over the channels, and
met5 straps across the whole block, over the macros too, where they join the
macros' met4 supply rings. The met5 straps run to the west and east die edges,
and their ends are the block's supply pins and the feed points for IR analysis.
The block uses no other met5. The supply nets are VDD and VSS, and the SRAMs'
``vccd1`` and ``vssd1`` pins join them.

The static drop of the block and that of the chip top add, so the limit of 3% of
the supply on each rail is shared. The block takes 2% from its edge feeds and the
top 1% up to the block edge. The block's drop is analysed at the workload's power
with 5 mW added for each SRAM at 79 MHz, which is 40 mW for the eight. That SRAM
figure is an estimate, because the macros have typical-only models. The current
at each feed point will be measured by the IR run and given in the Integration
Notes.

Clock tree and clock gating
===========================

Each unit group has its own clock gate, a ``clock_gate`` wrapper around
``sky130_fd_sc_hd__sdlclkp_4`` with its test enable on ``test_mode``, driven by a
registered enable from the sequencer and placed near the root of the tree. The
SRAM clock pins of a group are gated with it. Table 16 gives the groups.

.. table:: Table 16. Clock groups

   ======== ================================================== ==================================
   Group    Contents                                           Enabled
   ======== ================================================== ==================================
   intake   ``sample_intake``, sample banks                    Burst intake and every pass that
                                                               reads samples

   soft     ``soft_intake``, soft banks                        Soft phase and phase pass

   lanes    ``product_lane`` and ``derotator_lane``            Arrival, phase and output passes

   fft      ``fft_engine`` and the spectrum banks              Load, transform and refinement
                                                               reads

   peak     ``peak_search``                                    Last stage and refinement

   phase    ``phase_estimator``                                Phase pass and CORDIC

   output   ``east_output``                                    Output passes

   free     ``sequencer``, ``reg_port``, port handshakes       Always
   ======== ================================================== ==================================

With no burst stored, only the free group toggles, which keeps idle standard-cell
power within 15% of full load.

The tree is built to a 0.9 ns transition at ss on every clock net in the base
revision already, because the flight ECO may not touch it. Skew must stay under
0.7 ns and insertion delay under 3.5 ns. The SRAM clock pins are balanced with
the flops that capture their read data.

Clock tree budget
-----------------

Each clock enters through a ``sky130_fd_sc_hd__clkbuf_16`` beside its south pin.
That buffer drives a trunk on met3 and met4, at double spacing, north through the
gap between spectrum banks 2 and 3 to the middle of the spine. There, one feed
buffer for each group drives the wire out to the group's clock gate. Each gate
stands at the root of its own tree, near the centre of its sinks, and drives a
single root buffer beside it. The free group has a buffer in the gate's place, so
that every group has the same depth. Below the root every group has two more
levels, the last of which are the leaves. The leaves are clustered by load and
each level above them by count. Branch buffers are drawn toward their drivers so
that the wire is shared among the levels.

The sign-off holds the register clock pins to 150 ps at tt, and on the routed
tree the transition at tt is about 0.64 of that at ss. A leaf is therefore built
to 0.18 ns at ss, a ``clkbuf_16`` with at most 100 fF of load (about 20 flops with
their wire) whose sinks lie within a box of 150 um half perimeter. The first
designed tree built leaves to 130 fF and 0.23 ns at ss without a bound on their
spread, and with the routed parasitics of run r09 682 of its 6,179 register
clock pins were over 150 ps at tt, up to 837 ps on a leaf whose sinks spread over
470 um. A stage of the upper levels takes about 0.42 ns at ss. Table 17 derives
the insertion delay at ss from those stage delays.

.. table:: Table 17. Insertion delay budget at ss

   ============================ ========================================= ==========
   Stage                        Load                                      Delay (ns)
   ============================ ========================================= ==========
   Pin buffer                   Trunk of about 760 um and 8 feed buffers  0.50

   Feed buffer                  Wire to the gate, up to 950 um            0.50

   Clock gate                   Root buffer beside it                     0.40

   Levels 1 and 2               Branch nets                               0.84

   Leaf                         100 fF within 150 um                      0.38

   Total                                                                  2.62
   ============================ ========================================= ==========

The total leaves about two stages under the 3.5 ns limit, and the tree uses
part of that room. The groups whose sinks spread over most of the die (lanes,
fft, peak and free) load their branch nets beyond 130 fF, and those stages take
0.5 to 0.6 ns. A fourth level, as in runs r10 and r11, put the latest sink at
3.54 ns with placement parasitics, which routing took to 3.69 ns.

The groups arrive apart, because their gates stand at different distances from
the spine centre and their spreads differ. They are balanced to the latest sink
of the block in two passes, and no delay chains are used. First, working down
from the roots one level at a time, each buffer takes the smallest of
``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4`` and ``clkbuf_2`` that keeps its sinks
no later than that sink. Then, working down from the feed buffers, each cell
whose sinks all still arrive ahead of it takes whichever single cell brings them
latest without passing it: a clock gate one of the smaller ``sdlclkp`` sizes, a
buffer a smaller ``clkbuf`` or one of the ``clkdlybuf4s`` cells. The trim adds no
stage. In both passes leaf nets are held to 0.18 ns of transition at ss and the
other clock nets to 0.6 ns. The ``clk_reg`` tree is left out of the trim,
because its skew counts only within its own clock.

Table 18 gives the tree of each group as the stage built it on the repaired
placement of run r13. The buffers include the group's feed buffer, and for the
free group the buffer in the gate's place.

.. table:: Table 18. Tree levels by group, run r13

   ============== ======= ======== ======== ====== =========
   Group          Sinks   Level 1  Level 2  Leaves Buffers
   ============== ======= ======== ======== ====== =========
   intake         50      1        4        19     25

   soft           156     1        6        33     41

   lanes          1,963   1        11       132    145

   fft            1,285   1        12       147    161

   peak           1,038   1        8        72     82

   phase          161     1        3        11     16

   output         1,091   1        7        56     65

   free           391     1        6        38     47

   ``clk_reg``    58      1        4        17     24
   ============== ======= ======== ======== ====== =========

The sinks include the SRAM clock pins of each group. The ``clk_reg`` tree has its
own pin buffer and a feed buffer at the spine centre, which its 24 buffers
include. The ``clk_core`` pin buffer is the one buffer not counted in the table,
which makes 607 clock buffers in all. The trim gave 116 of them a
``clkdlybuf4s`` cell and three clock gates the ``sdlclkp_1`` size. The intake and
soft groups spread thinly over the spine and the east gap, so the 150 um bound
rather than the load cuts most of their leaves.

With placement parasitics in run r13, after the stage's setup and hold repair,
the ``clk_core`` sinks arrive at ss between 2.99 and 3.38 ns, a skew of
0.39 ns. The run record gives the figures after routing.

Scan
====

Every flop is a scan flop, and the chains are stitched by placement. There are 16
chains, so that no chain crosses a clock. Chains 0 to 14 are in ``clk_core`` and
are balanced within 10% of each other. Chain 15 is in ``clk_reg`` and holds only
that domain's few flops. No chain ends on the first stage of a synchronizer.
Chain c runs from ``scan_in[c]`` to ``scan_out[c]``. The scan ports stand in the
RTL with ``scan_out`` tied low, and the flow connects them.

In shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 25 MHz and
both resets are held inactive. ``test_mode`` opens all clock gates and bypasses
the reset synchronizers.

Flight-stepping ECO
===================

The engineering-model revision is the base. The flight revision tightens two
limits, which Table 19 gives with the rest of its terms.

.. table:: Table 19. Flight revision

   ================================== ================ ==================================================
   Item                               Base             Flight
   ================================== ================ ==================================================
   Hold uncertainty                   40 ps            60 ps

   Max transition on core nets        1.2 ns           0.9 ns

   Setup slack at 79 MHz              not negative     not negative

   Frozen                                              macros, flops, clock tree and clock gates

   Allowed changes                                     cells added, resized or moved locally, at most 3%
                                                       of instances
   ================================== ================ ==================================================

The allowance is about 1,140 instances for the planned 38,000, and is recomputed
from the base's instance count. The ECO is a script on the routed base database, which
the base RTL and scripts rebuild unchanged. It has its own sign-off
configuration, ``capoeira_cr_flight``, with the same locked limits, the flight
targets and a ``[frozen]`` table. The result is proved equivalent to the base
RTL.

Before the base closes, a report counts the fast-corner endpoints whose hold
slack lies between the base and flight requirements and the data nets with a
transition between 0.9 and 1.2 ns. The base hold margin is set so that this work
stays under two thirds of the allowance. The base keeps all regions at or below
55% density so that the added cells can be placed near their paths.

Targets
=======

Table 20 gives the targets and where each is checked.

.. table:: Table 20. Targets

   ====================================== ==================================== ========================================
   Target                                 Value                                Checked by
   ====================================== ==================================== ========================================
   Core clock                             79 MHz (12.658 ns)                   Sign-off timing

   Register-port clock                    20 MHz (50 ns)                       Sign-off timing

   Scan shift                             25 MHz, 16 chains                    Sign-off timing, scan shift simulation

   Setup uncertainty                      0.38 ns                              Sign-off constraints

   Hold uncertainty                       40 ps base, 60 ps flight             Sign-off constraints

   Max transition on core nets            1.2 ns base, 0.9 ns flight           Sign-off electrical

   Clock skew                             under 0.7 ns                         Project script

   Insertion delay                        under 3.5 ns                         Project script

   Hold buffers                           under 8% of cell area                Project script

   Idle standard-cell power               at most 15% of full load             Project script on the workload's idle
                                                                               window

   Static IR drop                         2% in the block, 3% with the top     Sign-off IR

   Iteration                              at most 8,000 cycles at LANES = 2    Testbench workload run

   Size                                   about 38,000 instances (planned)     Sign-off size

   Outline                                aspect 1.4, 45% starting utilization Project floorplan script

   Signal routing                         met1 to met4                         Project floorplan script
   ====================================== ==================================== ========================================

Verification and sign-off
=========================

The bit-exact reference model implements section 8 and writes the test vectors
into ``tests/cases/``. The top-level testbench is self-checking and is written
from the Interface Specification. It compares all output beats and register
values with the vectors, checks the port rules, and runs each reset alone and both
together at minimum length, in every cycle of a register transfer. One run is a
sustained workload of full bursts, which prints ``FIGURE iteration_cycles N`` and
ends with an idle window that gives the activity for the idle power figure.

A case file ``tests/cases/NAME.mem`` holds 32-bit words, one in hexadecimal on
each line, read with ``$readmemh``. Its first line is a comment that starts with
``//`` and names the generator. Table 21 gives the words of one burst.

.. table:: Table 21. Test vector record

   ================================= ============================================================
   Words                             Content
   ================================= ============================================================
   ``0xCA5E0001``                    Start of a record

   L                                 Samples in the burst proper

   C                                 Iterations

   NS                                Sample words that follow

   NS sample words                   i in [11:0], q in [23:12], ``smp_first`` in [24],
                                     ``smp_last`` in [25], error cases included

   NR, for each i = 1 to C           Soft symbols sent in iteration i, ``dec_in_last`` on the
                                     last

   NR soft words, after each NR      i in [7:0], q in [15:8]

   Four words, for each i = 0 to C   F, P, k and E of iteration i, all 0 for iteration 0

   L output words, after each four   Output samples of iteration i, i in [11:0], q in [23:12]

   ``0xCA5EFFFF``                    End of the file, after the last record
   ================================= ============================================================

A case of several bursts holds their records back to back. The expected register
values follow from the Interface Specification, section 4.

Sign-off is the installed ``signoff`` command with the locked limits in
``signoff/capoeira_cr.limits.toml``. Short scripts of the project cover the
targets that the command does not measure: utilization and outline, skew,
insertion delay, hold-buffer area, idle power, the scan shift simulation and a
four-state reset simulation in Icarus, in which no control output is unknown
after reset. Cell count, slack, utilization, power and IR drop are measured by
those runs and recorded in ``runs/``. This document gives only planned figures.
