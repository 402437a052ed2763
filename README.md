# Capoeira-CR

Capoeira-CR is the code-aided frequency and phase estimator of a satellite
return-link burst demodulator. It stores a burst of up to 1,024 samples, and for
each decoder iteration multiplies the samples by the decoder's conjugate soft
symbols, finds the residual carrier frequency with a 1,024-point FFT and a
three-point refinement, measures the phase with a vectoring CORDIC and sends the
burst back derotated. It is hardened as one sky130hd block (`capoeira_cr`) with
eight OpenRAM SRAMs, at 79 MHz.

![Final layout, run r27](runs/r27_final.png)

The current RTL (commit d55211e) latches the burst fields, C and the error
bits at the edge of their own transfer, as the Interface Specification,
section 2.2 and Tables 4 and 7, requires. Its engineering-model revision,
run r28, gives **SIGNOFF PASS** for `capoeira_cr` in both modes: setup
+0.202 ns (func) and +0.783 ns (shift) at ss, hold +0.066 ns at ff, no slew,
load or fanout over its limit, no routing fault, DRC and LVS clean,
antennas, equivalence, the rtl check, IR 0.30%, the gate-level runs,
coverage and mutants (runs/r28_base_diode_names.rst). Every own check
passed on it. Its layout is that of r27, pictured above, which gave the
same figures and SIGNOFF PASS, with the diode numbers closed in the final
stage. It was not built from a clean checkout: run r25 built the synthesis
from an empty build folder, run r26 the floorplan to the second post-route
pass in that folder, r27 the third pass and r28 the final stage, each stage
from the files of the commit that the run record names. The figures in the
table below come from r28 unless another run is named. Its flight
revision, run r30, gives **SIGNOFF PASS** for `capoeira_cr_flight`
(runs/r30_flight_eco.rst), and every own check passed on it.

Runs r25 and r26 found faults of the flow that the current files mend. A
repeater that repair resized beside a capture flop was moved 450 um out of
its read channel (commit 9bc360b keeps it). Read nets that the global route led round a full met4 column above
an SRAM edge drove up to 38.6 fF against the SRAM's 27.56 fF, so the second
and third post-route passes relay any SRAM output net routed more than
40 um beyond its pins' span (commit 4cdb30c, 320 to 77 um on the worst
net). The antenna diodes of such a detour are removed with it, since they
took one SRAM output to five loads against a limit of four (commit
44cfa46). A met4 notch between a jog and an SRAM pin is filled in the final
stage (commit b9214ed, tried on r25, where it removed the last DRC marker).
The final stage closes the gaps that removed diodes leave in the diode
numbers, since the antenna repair names a new diode by their count and the
flight ECO of r27 stopped on a name that existed (commit 965b33e).
Runs r25 and r26 gave SIGNOFF FAIL, and r26 failed only on the pending rows
of r25 that no longer matched a fault.

No base meets one target of the plan: the spine and the east gap are placed
above the planned 55% (58.8% and 63.8% on the final database of r28), after
three floorplans (r11 to r13) that could not bring them down inside the
frozen outline.

The flight revision of the current RTL is run r30, the three-pass ECO of
commit b58a824 on the r28 base. It gives **SIGNOFF PASS** for
`capoeira_cr_flight`: setup +0.188 ns at ss, hold with 60 ps +0.046 ns at
ff, no pin over 0.9 ns, no routing fault, DRC and LVS clean, the frozen
check, equivalence with the base RTL, IR, the bench, coverage and mutants.
It changed 2,104 instances against 2,721 allowed, and every move stays
within 50 um in x and 20 um in y of the base place (largest 35.42 um and
13.60 um). The run before it, r29, passed the sign-off but moved nine gates
beyond that, because the ECO's legalization calls and passes each started
from the last one's result. The ECO now measures every move from the base
place (commit b58a824).

Both revisions of the current RTL are thus signed off, each from a kept
build folder (r25 to r28 for the base, r30 for the flight revision).
Release 1.0 has not been made, because no single `make signoff` has built
both from a clean checkout (see Open items).

## Targets and results

Each figure names the run that gave it (runs/runs.rst). Run r28 is the
signed-off base of the current RTL (commit d55211e, flow of commit 965b33e),
and r25 its first base; r24 and r18 are bases of the RTL of commit cc10aed.
Flight figures come from run r30, the flight ECO of commit b58a824 on the
r28 base, its sign-off and its own checks.

| Target | Specification | Base | Flight (r30) |
|---|---|---|---|
| Iteration, full burst, LANES = 2 | at most 8,000 cycles | 7,358 cycles (r28 bench, r18 bench) | same RTL as its base; 7,358 cycles on its netlist |
| Size | about 38,000 instances (planned) | 80,306 synthesized cells; 90,706 placed with scan, tree, diodes and repair (574,821 um2) (r28); 80,327 and 90,212 (r18) | r28 base plus 358 buffers and 308 diodes, 1,017 cells resized; 91,372 placed (583,069 um2) |
| Core clock, setup at ss 100 C | 79 MHz, no negative slack | +0.202 ns (r28); +0.227 ns (r25); +0.322 ns (r24); -0.585 ns (r16) | +0.188 ns |
| Shift mode, setup at ss | no negative slack | +0.783 ns (r28); +0.967 ns (r25); +0.512 ns (r24) | +0.902 ns |
| Hold | no negative slack at ff and ss, 40 ps base, 60 ps flight | +0.066 ns at ff, +0.406 ns at ss (r28); +0.062 ns at ff, +0.337 ns at ss (r25) | +0.046 ns at ff, +0.383 ns at ss, with 60 ps |
| Max transition, core nets | 1.2 ns base, 0.9 ns flight | 0 pins over at ss, no load or fanout over its limit (r28); 3 pins over, worst 1.353 ns, and 2 SRAM outputs at 38.6 and 35.8 fF against 27.56 fF (r25) | 0 pins over 0.9 ns at ss, no load or fanout over its limit |
| Clock pins at tt (sign-off clocks check) | 150 ps | pass, worst 131.3 ps (r28); 126.8 ps (r25); 167.2 ps in r23 | pass, 130.7 ps |
| Clock skew at ss, own report | 0.7 ns | 0.475 ns (r28); 0.479 ns (r25) | 0.478 ns |
| Insertion delay at ss, own report | 3.5 ns | 3.338 ns (r28); 3.337 ns (r25) | 3.415 ns |
| Clock-net transition (finding R3) | 0.9 ns at ss | 0.206 ns worst at the sinks (r28); 0.198 ns (r25) | 0.209 ns worst at the sinks |
| Hold buffers | under 8% of cell area | 0.010% (60.1 um2) (r28, r25); 0.045% (r24) | 0.010%, no hold buffer added |
| Flight ECO workload (finding R3) | within 3% of instances | 12 nets over 0.9 ns on the flow's extraction, no hold endpoint within 20 ps, against 2,721 (r28); 27 nets in r18, where the ECO counted 147 pins over 0.9 ns on the sign-off's parasitics | 2,104 changed of 2,721 allowed, every move within 50 um in x and 20 um in y (largest 35.42 um, 13.60 um) |
| Idle standard-cell power | at most 15% of full load | 9.9% (2.978 of 29.989 mW) (r28); 9.9% (r25) | 9.8% (3.019 of 30.775 mW) |
| Static IR drop, met5 edge feeds | 2% in the block | 0.30% (5.45 mV) (r28, r25, r24) | 0.30% (5.45 mV) |
| Global-route overflow | none | 0 (r26, whose global route r28 kept; r25); 3,114 edges in r12 | no global route of its own |
| Routing | no violation | 0 faults, DRC and LVS clean (r28); 1 met4 spacing fault at an SRAM pin, also the one DRC marker (r25) | 0 faults; DRC and LVS clean |
| Antenna | no violation | 0 nets (r28, r25, r24); 4 in r13 | 0 nets |
| rtl check | every register matches | pass (r28, r25, r13); 46 registers in r11 | pass |
| Region density | about 55% | on the final database spine 58.8%, east gap 63.8%, west gap 52.4% (r28), after placement 55.0% and 61.5% (r26); spine 59.3%, east gap 64.5% (r24): not met | as its base |
| Outline | die area at most 3,200,000 um2 | die 2,111.86 x 1,515.04 um (3,199,552 um2) | as its base |
| Scan shift through every chain | every chain flushed | pass, 16 chains, 6,165 flops (r28, r25); 6,179 flops (r18) | pass, 16 chains, 6,165 flops |
| Four-state simulation of the RTL in Icarus (own check, reads no netlist) | no control output unknown after reset | pass on the RTL of commit d55211e | same RTL as the base |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches (r28 sign-off, r18 sign-off) | pass, 99.7% and 99.7% |
| Mutants | 85% all, 70% control | 96.7% and 85.0% (r28 sign-off); 96.7% and 80.0% (r18 sign-off) | pass, 96.7% and 85.0% |

## RTL freeze

The RTL was frozen at commit db6c8ac. The freeze netlist has 79,520 cells and
482,369 um2 of standard cells, and the outline rule of the plan gives a core of
2,091.62 x 1,493.28 um (3,123,374 um2, aspect 1.4007) and a die of
2,111.86 x 1,515.04 um (3,199,552 um2). Later RTL changes need a reason from a
report, a review or a failing test.

One change followed, at commit cc10aed, for the sign-off rtl check's 46
registers without a match in the netlist (runs r04 to r10). The multipliers
now register only the bits of their final rows that can change, the twiddle
table registers its own output, and the FFT engine's bank registers are packed
arrays, so that a fresh synthesis keeps every register and its name. On a
fresh synthesis of that RTL the rtl check finds no differing register, and the
model tests, the bench, coverage and mutants pass on it. Run r11 was built from
the freeze RTL, so its layout still shows the 46. Run r13, the first sign-off
of a layout of this RTL, found every register matching.

The second change, at commit d55211e, follows a failing test. A `STATUS`
read whose core access fell in the cycle after a burst close returned BUSY
and OPEN of the closed burst with ITERATION, COUNT and BURST of the one
before, a CONTROL write at the close edge became the closing burst's C, and
SAMPLE_ERROR and SOFT_ERROR were set one edge after the offending transfer.
The sample intake now gives the close, its length and the sample error from
the transfer cycle, and the sequencer latches ITERATION, C, the burst number
and L at the close edge. The close sweep of the errors run (commit 57030cf)
fails on the earlier RTL and passes on this one. The model tests, the bench,
coverage (99.7% of lines and branches) and mutants (96.7% of all, 85.0% of
control) pass on it, and the four-state simulation passes on it. It has 80,306
synthesized cells against 80,327 before.

## Tools

The project needs the installed `signoff` command (the sign-off of every check in
signoff/capoeira_cr.toml), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its slang frontend, Verilator, Icarus Verilog 13 (the four-state
check), KLayout (GDS), Python 3 and the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `python3 -m unittest discover -s model` | reference model self-checks, including the estimator accuracy test |
| `python3 model/make_cases.py` | writes tests/cases/*.mem from the model (`--check` compares) |
| `signoff run signoff/capoeira_cr.toml --only lock,design,bench` | testbench, 12 runs |
| `make place` | synthesis, floorplan, power grid, scan, global placement |
| `make final` | repair, clock tree, global and detailed route, three post-route repair passes on extracted parasitics (the second and third on the kit's corner rules), the tie-net relay, fill, extraction and GDS in build/final/ |
| `make signoff-base` | the final stage, `signoff run --record` in both modes, the own checks and a summary in build/checks/ |
| `make signoff` | `signoff-base`, then the flight ECO, its sign-off and checks in build/checks_flight/ (`make signoff-flight`), and the hand-off views |
| `make route-budget` | nets across each gap of the macro rows against its free tracks, on `CHECK_DB` |
| `make eco`, `make eco-changes`, `make views` | the flight revision, its change count against 3% of instances, the hand-off views of both revisions (`make views-base`, `make views-flight` for one) |
| `make check-floorplan` | floorplan and scan targets of the placed database |
| `make clock-report hold-buffer-area flight-report scan-sim four-state idle-power` | own checks of the targets that the sign-off command does not measure, on `REPORT_STAGE` (default final); `four-state` simulates the RTL |
| `bash .ci/run` | what CI runs; the test command of the project |

`build/` is the output folder; the flow restarts from the first stage whose
inputs changed in content.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/ | self-checking testbench and simulation models of the SRAMs |
| model/ | bit-exact reference model and the vector generator |
| tests/cases/ | generated test vectors |
| constraints/ | SDC by mode (func, shift) |
| flow/ | synthesis settings, the Tcl stages and the view writer |
| eco/ | the flight-revision timing ECO |
| scripts/ | floorplan check, layout picture, twiddle table generator |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes, test plan |
| runs/ | run table and run records |

## Flight revision and hand-off views

The flight revision is the timing ECO eco/flight_eco.tcl on the routed base,
with its own configuration signoff/capoeira_cr_flight.toml and the change
count scripts/eco_changes.tcl. `make eco` builds it in build/eco/ and
`make views` writes, for each revision, the GDS, LEF abstract, Liberty at ss,
tt and ff (one corner a session), netlists with and without supply pins, SPEF
for each corner and the SDC of each mode in build/views/base/ and
build/views/flight/. The views are built, never committed.

The base views were written from the r11 final database as a trial, in about
six minutes. The change count passed on the r11 database against itself
(0 changes) and failed, as it must, on a copy with one flop moved 4.6 um and
one clock buffer resized from clkbuf_8 to clkbuf_4. The ECO ran to the end
on the r11 base (run r14) and on the r18 base (run r20). In r20 it found
hold already met at 60 ps, so the work was transition alone: 147 pins over
0.9 ns on the sign-off's parasitics of r18, against 27 nets that the
finding R3 report counts on the flow's own extraction (the report counts
nets and the ECO pins, and a net with antenna diodes has many pins). Its two passes took them to 24 and then 8 on
the kit's max rules, and the sign-off found 9. The ECO now runs three passes
(`make eco` builds build/eco1/, build/eco2/ and build/eco/), frees only the
kinds of cell that repair makes or sizes, keeps resized cells in place when
it clears blockages, gives up changes that find no site within the local
move, gives a long net a strong driver or a buffer halfway along it, and
makes the base's pin patches again. It measures every move from the
base's place, and a cell beyond the local move counts as one without a
site. On the r28 base (run r30, 8 threads) its passes took about 38, 20
and 45 minutes and found 39, 9 and 0 pins over 0.9 ns before repair, and
the sign-off found none.
`make views` wrote every view of the r28 base and of the r29 flight
revision in about 10 minutes at 4 threads (r29 record), and
`make views-flight` those of the r30 flight revision in about 4 minutes,
outside `make signoff` (r30 record).

## Open items

Open items stand in signoff/pending. Known weaknesses:

- The router reaches the turned sample banks' east pins on the met4 track at
  the banks' edge, and its wire overlaps each pin by half a width. Three
  placements of that edge missed (r10, r11, r13). The final stage now adds
  a patch over each such pin (commit 8d1d38b), which left no fault there in
  the r13, r16 and r18 sign-offs, and the GDS with the patches passed DRC.
  The flight ECO of r20 rerouted 15 of those nets and lost their patches
  (15 routing and 30 DRC faults). The ECO now patches them again, which
  left no fault there in trial r22.
- The router reaches the sample banks' unused port-1 pins on their die-side
  edge on a met4 track 0.23 um from the banks' obstructions, which gave all
  10 routing faults of r13 and r16. The final stage relays the met4 of those
  six tie nets along each pin's centre line (r18: 0 faults). This is a wire
  edit after the router, so the router's own marker report still lists them.
  In r23 one of them ended in a router patch rectangle, which the relay
  cannot decode, and kept its two faults.
- One spot at the east core edge (x 2,069 to 2,074 um, y 531 to 537 um), in the
  first derotator lane's gain multiplier, holds the router's last met1 and
  met2 markers and took 25 to 45 minutes an iteration in r13. The post-route
  repair could place a buffer there only 79 um from its site.
- The sample banks' capture flops of port 0 are placed by the placer beside
  their loads, not beside the SRAM pins, so each SRAM output drives a string
  of repeaters. A floorplan that fixes them beside the pins stopped at the
  repair stage's legalization (r11 trial) and was not kept.
- Each post-route pass repairs on placement estimates for the nets that it
  changes, and the router led some of them far round the spine (r16:
  placement buffers' nets from 75 fF to 307 fF, a setup path from
  +0.222 ns to -0.585 ns). The base therefore needed three passes (r18).
  Trial r21 found the main cause: the incremental global route counts every
  wire as used when it starts, and the stage then removed the wires of about
  2,500 nets by hand before it ended, so the new routes went round them. With the removal after that route, the
  first pass left 34 pins over 1.2 ns instead of 284 on the next extraction.
  Run r23 built the base through all three passes with that change.
- The flight ECO had the same fault (r19: a derotator flop's net from
  106 fF to 577 fF). With it mended, its second pass started from 24 pins
  over 0.9 ns instead of 233 and ended at 8 (r20). Nets that a pass does not
  repair can still lengthen in its route, so the ECO now runs a third pass
  (r22: 17 pins before it, 4 at sign-off; r29 and r30: none before it
  or at sign-off).
- The flight ECO cannot place every change in one full patch at the east
  core edge (x 2,067 to 2,100 um, y 525 to 541 um) within the local move.
  It now gives the changes of that neighbourhood up (run r17), which leaves
  those nets to the base. The finding R3 report counts 27 nets over 0.9 ns
  on the flow's own extraction of r18, while the ECO found 147 pins over
  0.9 ns on the sign-off's parasitics of r18, so the report understates the
  ECO's work.
- The three-level clock tree meets both tree targets on the final database
  (3.461 ns, 0.587 ns at ss in r18). Its delay trim had sized three leaves
  on placement estimates that routing took past 150 ps at tt; the second
  post-route pass resizes such leaves (r16, r18: clocks check passed). In
  r23 that pass's own repair moved a flop after the check and left one leaf
  at 167 ps at tt, so the third pass now checks the leaves again.
- The spine and the east gap reach 57 to 62% after placement, over the
  planned 55%, because the read channels and the row gaps hold no logic. The
  routability mode of the placer, which the RTL of commit cc10aed needs to
  route the east end (r12), trades spine density for east-gap density.
- Two surviving mutants (a clock gate's test pin inverted, the intake clock
  enable stuck at 1) only add clock edges to idle groups. The sign-off bench
  may not look inside the design, and the mutants are drawn on the RTL without
  its assertions, so no test catches them; two more change no reachable
  state. doc/test_plan.rst gives the reasons.
- A `make signoff` from an empty build folder may run longer than a working
  session. Run r25 reached GDS in about four hours at 8 threads (detailed
  route 46 minutes, the three post-route passes 2 hours 7 minutes), and its
  base sign-off and own checks, run side by side, took about 35 minutes.
  In r26 the first two passes took 71 and 74 minutes, and in r27 the third
  pass 17 minutes and the sign-off 21 minutes. The three-pass ECO took about
  4 hours on the r18 base (r22) and 1 hour 50 minutes to 2 hours
  20 minutes on the r28 base (r30, r29), and the flight sign-off
  21 minutes. The stages restart from the first whose
  inputs changed in content, so such a run can go on from a kept build
  folder.
- The global route can lead an SRAM read net round a met4 column above the
  macro edge that the neighbouring read nets fill, and repair does not see
  it, because it judges the net by its Steiner estimate. The second and
  third post-route passes relay such nets after the fact (r26: two nets).
  The cause, the capacity of the gcell row at the macro edge, is not
  changed, so a later route can show it on other nets.
- The third pass removes the antenna diodes of a read net over the SRAM
  fanout limit, and the final stage then closes the gap in the diode
  numbers. An antenna repair within the third pass after such a removal
  would still name a diode that exists and stop, because the router of
  that session keeps the names that it read, so the numbers cannot be
  closed there. In r27 the relaid net needed no diode and no repair ran.
- The repair and patch steps of the post-route passes and the final stage
  act only on what a route leaves. In r27 the third pass buffered no stuck
  net and found no read-net detour, and its route left no met4 notch at an
  SRAM pin, so those steps changed nothing there. They stay in the flow,
  since earlier routes needed them (r18, r26 and r25).
- The flight ECO calls the legalizer five or six times a pass, within
  25 x 10 um and last within 50 x 20 um, and a failed call leaves the
  cells where it put them, so moves add up over calls and passes. In r29
  nine gates ended more than 50 um in x or 20 um in y from their base
  place. The ECO now measures each move from the base place after its
  last try and gives a far cell's neighbourhood up (commit b58a824). In
  r30 that gave 379 cells back in the first pass, and the largest move
  was 35.42 um in x and 13.60 um in y.
- Run again by hand from the same inputs, the third pass of r29 gave 83
  cells back to the base in legalization where its first run gave none,
  and a trial of the first pass's legalization failed its last try where
  r29's succeeded. The legalizer's results vary between runs from the same
  inputs at the same thread count, for a cause not found, so a rerun of
  the ECO may not repeat its result exactly.
- The cell count is about twice the plan's 38,000, because the derotator lanes
  and the peak search came out larger than planned.
