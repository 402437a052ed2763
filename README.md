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
section 2.2 and Tables 4 and 7, requires. Both revisions of it give
SIGNOFF PASS, each built in a kept build folder:

| Revision | Run | Sign-off | Own checks |
|---|---|---|---|
| Engineering model, `capoeira_cr` | r28, flow of commit 965b33e (runs/r28_base_diode_names.rst) | **SIGNOFF PASS** in both modes | all pass, with two density items of the floorplan check open |
| Flight, `capoeira_cr_flight` | r30, ECO of commit b58a824 on r28 (runs/r30_flight_eco.rst) | **SIGNOFF PASS** in both modes | all pass; placement densities as its base |

The base layout of r28 is that of r27, pictured above. It was built stage
by stage in one build folder: r25 synthesized from an empty folder, r26 ran
the floorplan to the second post-route pass, r27 the third pass and r28 the
final stage, each from the files of the commit that its record names. The
flight revision r30 is the three-pass ECO on that database, with 2,104
changed instances against 2,721 allowed and every move within 50 um in x
and 20 um in y of its base place.

The design is signed off only when one `make signoff` from a clean
checkout gives SIGNOFF PASS for both revisions with every own script
passing. That run takes longer than a working session (see Open items) and
has not been made, so the design is not yet signed off and Release 1.0 has
not been made. One target of the plan is not met: the spine and the east
gap are placed above the planned 55% (58.8% and 63.8% on the final
database of r28), after three floorplans (r11 to r13) that could not bring
them down inside the frozen outline.

## Targets and results

The figures come from the sign-off command and the own checks of run r28
(base: RTL of commit d55211e, flow of commit 965b33e) and run r30 (flight:
ECO of commit b58a824 on the r28 base), unless another run is named.
runs/runs.rst lists every run and its figures.

| Target | Specification | Base (r28) | Flight (r30) |
|---|---|---|---|
| Iteration, full burst, LANES = 2 | at most 8,000 cycles | 7,358 cycles (bench) | same RTL as its base; 7,358 cycles on its netlist |
| Size | about 38,000 instances (planned) | 80,306 synthesized cells; 90,706 placed with scan, tree, diodes and repair (574,821 um2) | r28 base plus 358 buffers and 308 diodes, 1,017 cells resized; 91,372 placed (583,069 um2) |
| Core clock, setup at ss 100 C | 79 MHz, no negative slack | +0.202 ns | +0.188 ns |
| Shift mode, setup at ss | no negative slack | +0.783 ns | +0.902 ns |
| Hold | no negative slack at ff and ss, 40 ps base, 60 ps flight | +0.066 ns at ff, +0.406 ns at ss | +0.046 ns at ff, +0.383 ns at ss, with 60 ps |
| Max transition, core nets | 1.2 ns base, 0.9 ns flight | 0 pins over at ss, no load or fanout over its limit | 0 pins over 0.9 ns at ss, no load or fanout over its limit |
| Clock pins at tt (sign-off clocks check) | 150 ps | pass, worst 131.3 ps | pass, 130.7 ps |
| Clock skew at ss, own report | 0.7 ns | 0.475 ns | 0.478 ns |
| Insertion delay at ss, own report | 3.5 ns | 3.338 ns | 3.415 ns |
| Clock-net transition (finding R3) | 0.9 ns at ss | 0.206 ns worst at the sinks | 0.209 ns worst at the sinks |
| Hold buffers | under 8% of cell area | 0.010% (60.1 um2) | 0.010%, no hold buffer added |
| Flight ECO workload (finding R3) | within 3% of instances | 12 nets over 0.9 ns on the flow's extraction, no hold endpoint within 20 ps, against 2,721 | 2,104 changed of 2,721 allowed, every move within 50 um in x and 20 um in y (largest 35.42 um, 13.60 um) |
| Idle standard-cell power | at most 15% of full load | 9.9% (2.978 of 29.989 mW) | 9.8% (3.019 of 30.775 mW) |
| Static IR drop, met5 edge feeds | 2% in the block | 0.30% (5.45 mV) | 0.30% (5.45 mV) |
| Global-route overflow | none | 0 (r26, whose global route r28 kept) | no global route of its own |
| Routing | no violation | 0 faults, DRC and LVS clean | 0 faults, DRC and LVS clean |
| Antenna | no violation | 0 nets | 0 nets |
| rtl check | every register matches | pass | pass |
| Region density | about 55% | spine 58.8%, east gap 63.8%, west gap 52.4% on the final database; spine 55.0%, east gap 61.5% after placement (r26): not met | as its base |
| Outline | die area at most 3,200,000 um2 | die 2,111.86 x 1,515.04 um (3,199,552 um2) | as its base |
| Scan shift through every chain | every chain flushed | pass, 16 chains, 6,165 flops | pass, 16 chains, 6,165 flops |
| Four-state simulation of the RTL in Icarus (own check, reads no netlist) | no control output unknown after reset | pass on the RTL of commit d55211e | same RTL as the base |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches | 99.7% and 99.7% |
| Mutants | 85% all, 70% control | 96.7% and 85.0% | 96.7% and 85.0% |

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
count scripts/eco_changes.tcl. `make eco` builds it in three passes
(build/eco1/, build/eco2/ and build/eco/). The first pass repairs on the
base's sign-off parasitics and the later ones on the kit's max and min
rules extracted from the pass before, and the last repairs with a 20% slew
margin, since no later pass mends the nets that it makes. Each pass frees
only the kinds of cell that repair makes or sizes, keeps resized cells in
place when it clears blockages, gives a long net a strong driver or a
buffer halfway along it, reroutes the touched nets, repairs antennas and
makes the base's pin patches again. A cell that finds no site within the
local move, or lands more than 50 um in x or 20 um in y from its base
place, has the changes of its neighbourhood given up. On the r28 base (run r30, 8 threads) the passes
took about 38, 20 and 45 minutes and found 39, 9 and 0 pins over 0.9 ns
before repair, and the sign-off found none. The change count passes on a
database against itself and fails, as it must, on a copy with one flop
moved 4.6 um and one clock buffer resized (r11 trial).

`make views` writes, for each revision, the GDS, LEF abstract, Liberty at
ss, tt and ff (one corner a session), netlists with and without supply
pins, SPEF for each corner and the SDC of each mode in build/views/base/
and build/views/flight/. The views are built, never committed. The base
views of r28 were written in the run of r29 (about 10 minutes for both
revisions at 4 threads), and `make views-flight` wrote those of r30 in
about 4 minutes. No top-level run has read them.

## Open items

Open items stand in signoff/pending. Known weaknesses:

- The router reaches the turned sample banks' east pins on the met4 track
  at the banks' edge, and its wire overlaps each pin by half a width. The
  final stage and the flight ECO add a patch over each such pin (r28 and
  r30: no fault there).
- The router reaches the sample banks' unused port-1 pins on a met4 track
  0.23 um from the banks' obstructions. The final stage relays the met4 of
  those six tie nets along each pin's centre line. This is a wire edit
  after the router, so the router's own marker report still lists them,
  and a net that ends in a router patch rectangle cannot be relaid (r23:
  two faults).
- One spot at the east core edge (x 2,069 to 2,074 um, y 531 to 537 um), in
  the first derotator lane's gain multiplier, held the router's last met1
  and met2 markers and took 25 to 45 minutes an iteration in r13. The
  flight ECO cannot place every change of the full patch around it (x 2,067
  to 2,100 um, y 525 to 541 um) within the local move and gives them up,
  which leaves those nets to the base.
- The sample banks' capture flops of port 0 are placed beside their loads,
  not beside the SRAM pins, so each SRAM output drives a string of
  repeaters. A floorplan that fixed them beside the pins did not legalize
  (r11 trial).
- Each post-route pass repairs on placement estimates for the nets that it
  changes, and the route can lengthen them, so the base runs three passes
  and the flight ECO three. In r30 the ECO's last pass found no pin over
  0.9 ns before its repair.
- The global route can lead an SRAM read net round a met4 column above the
  macro edge that the neighbouring read nets fill, and repair does not see
  it, because it judges the net by its Steiner estimate. The second and
  third post-route passes relay such nets after the fact. The cause, the
  capacity of the gcell row at the macro edge, is not changed.
- The third pass removes the antenna diodes of a read net over the SRAM
  fanout limit, and the final stage closes the gap in the diode numbers.
  An antenna repair within the third pass after such a removal would name
  a diode that exists and stop, because the router of that session keeps
  the names that it read.
- The repair and patch steps of the post-route passes and the final stage
  act only on what a route leaves. In r27 they changed nothing. They stay
  in the flow, since routes vary and earlier ones needed them.
- Clock leaves are sized on placement estimates, and a route can take one
  past 150 ps at tt, so the second post-route pass resizes such leaves and
  the third checks them again.
- The routability mode of the placer, which the east end needs to route,
  moves cells from the spine into the east gap, and the read channels and
  row gaps hold no logic, so both regions stay above 55%.
- Two surviving mutants (a clock gate's test pin inverted, the intake clock
  enable stuck at 1) only add clock edges to idle groups. The sign-off bench
  may not look inside the design, and the mutants are drawn on the RTL
  without its assertions, so no test catches them. Two more change no
  reachable state. doc/test_plan.rst gives the reasons.
- A `make signoff` from an empty build folder runs longer than a working
  session: about four hours to GDS at 8 threads (r25), 21 to 35 minutes of
  base sign-off and own checks, 1 hour 50 minutes to 2 hours 20 minutes of
  flight ECO on the r28 base (r30, r29) and 21 minutes of flight sign-off.
  The stages restart from the first whose inputs changed in content, so
  such a run can go on from a kept build folder. A clean checkout of
  commit ac6ee32 rebuilt the r26 databases exactly through the detailed
  route, and its first post-route pass differed in route detail with the
  same figures (r31, ended in the second pass).
- A failed legalizer call leaves the cells where it put them, and the
  legalizer's results vary between runs from the same inputs at the same thread count,
  for a cause not found. A rerun of the ECO may therefore not repeat its
  result exactly (r29: a rerun of the third pass gave 83 cells back where
  the first run gave none).
- The finding R3 report counts nets over 0.9 ns on the flow's own
  extraction, while the ECO counts pins on the sign-off's parasitics, and
  a net with antenna diodes has many pins, so the report understates the
  ECO's work (r18: 27 nets against 147 pins).
- The cell count is about twice the plan's 38,000, because the derotator
  lanes and the peak search came out larger than planned.
