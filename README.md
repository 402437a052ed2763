# Capoeira-CR

Capoeira-CR is the code-aided frequency and phase estimator of a satellite
return-link burst demodulator. It stores a burst of up to 1,024 samples, and for
each decoder iteration multiplies the samples by the decoder's conjugate soft
symbols, finds the residual carrier frequency with a 1,024-point FFT and a
three-point refinement, measures the phase with a vectoring CORDIC and sends the
burst back derotated. It is hardened as one sky130hd block (`capoeira_cr`) with
eight OpenRAM SRAMs, at 79 MHz.

![Final layout, run r11](runs/r11_final.png)

The design is **not signed off**. The last run through the whole sign-off, r11,
built commit 0222950 from a clean clone to GDS. Setup and hold passed at every
corner in both modes, and so did the clocks, grid, IR, LVS, DRC, equivalence and
gate-level checks. It missed on 30 met4 spacing faults at the turned sample
banks' east pins, 11 antenna nets at SRAM inputs, 38 pins over 1.2 ns and one
SRAM output over its load, the rtl check's 46 registers of the freeze RTL, and
the own clock report's insertion delay (3.685 ns) and skew (0.812 ns) at ss.

Runs r12 and r13 build the RTL of commit cc10aed, which mends the rtl check,
with the sample banks' east edges on a met4 track, a clock tree of three levels
with a delay trim of early branches, and wider post-route repair margins. The
first placement of that RTL overflowed at the east end (r12), so placement now
runs in routability mode. Run r13 reached global route with no overflow and
with the tree at 2.985 to 3.380 ns at ss on placement parasitics. Its detailed
route ended at 120 markers, 104 of them at the sample banks' east pins, where
the third placement of the banks' edge against the met4 tracks also leaves the
router no legal access. Its post-route stage reached 751 markers after the
first antenna round (112 before it) and had not ended when this was written;
its sign-off, flight revision and views have not run. Every miss stands in
signoff/pending with its figure and cause, and runs/ has the records.

## Targets and results

Each figure names the run that gave it (runs/runs.rst). Figures of r11 come
from the clean build of commit 0222950 and the sign-off command on it, those
of r10 from commit 1f63fee, and those of r13 from commit 61c0687 before
detailed routing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration, full burst, LANES = 2 | at most 8,000 cycles | 7,358 cycles | r10 bench workload |
| Size | about 38,000 instances (planned) | 79,520 cells at LANES = 2 (482,369 um2); 89,158 placed with scan, tree, diodes and repair (574,147 um2) | r01, r11 |
| Core clock, setup at ss 100 C | 79 MHz, no negative slack | +0.098 ns | r11 |
| Shift mode, setup at ss | no negative slack | +1.960 ns | r11 |
| Hold, 40 ps uncertainty | no negative slack at ff and ss | +0.064 ns at ff, +0.291 ns at ss | r11 |
| Max transition, core nets | 1.2 ns | 38 pins over at ss, worst 1.473 ns; one SRAM output at 31.13 fF against 27.56 fF | r11 |
| Clock pins at tt (sign-off clocks check) | 150 ps | pass | r11 |
| Clock skew at ss | 0.7 ns | 0.812 ns (final database, r11); 0.569 ns after detailed routing (r13) | r11, r13 |
| Insertion delay at ss | 3.5 ns | 3.685 ns (final database, r11); 3.432 ns after detailed routing (r13) | r11, r13 |
| Clock-net transition (finding R3) | 0.9 ns at ss | 0.213 ns worst at the sinks | r11 |
| Hold buffers | under 8% of cell area | 0.093% (535.5 um2) | r11 |
| Flight ECO workload (finding R3) | within 3% of instances | 338 of 2,675 | r11 |
| Idle standard-cell power | at most 15% of full load | 12.0% | r04 (not counted since) |
| Static IR drop, met5 edge feeds | 2% in the block | 0.30% on VDD, 0.29% on VSS | r11 |
| Global-route overflow | none | 0 (r11, r13); 3,114 edges in r12 | r11, r12, r13 |
| Routing | no violation | 30 met4 spacing faults at the sample banks' east pins; LVS clean; 11 antenna nets | r11 |
| Region density after placement | about 55% | spine 55.7%, east gap 61.9% | r13 |
| Outline | die area at most 3,200,000 um2 | die 2,111.86 x 1,515.04 um (3,199,552 um2) | r11 |
| Scan shift through every chain | every chain flushed | pass | r11 |
| Coverage | 90% lines and branches | pass | r11 sign-off |
| Mutants | 85% all, 70% control | pass | r11 sign-off |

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
the freeze RTL, so its layout still shows the 46.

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
| `make final` | repair, clock tree, global and detailed route, post-route repair on extracted parasitics, fill, extraction and GDS in build/final/ |
| `make signoff` | the final stage, `signoff run --record` in both modes, the own checks and a summary in build/checks/, then the flight ECO, its sign-off and checks in build/checks_flight/ and the hand-off views |
| `make route-budget` | nets across each gap of the macro rows against its free tracks, on `CHECK_DB` |
| `make eco`, `make eco-changes`, `make views` | the flight revision, its change count against 3% of instances, the hand-off views of both revisions (`make views-base`, `make views-flight` for one) |
| `make check-floorplan` | floorplan and scan targets of the placed database |
| `make clock-report hold-buffer-area flight-report scan-sim four-state idle-power` | own checks of the targets that the sign-off command does not measure, on `REPORT_STAGE` (default final) |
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
one clock buffer resized from clkbuf_8 to clkbuf_4. The ECO ran on the r04
database (1,529 changes against an allowance of 2,545) and, in part, on r11;
it has not run on a database of the current RTL, and no flight sign-off has
run yet.

## Open items

Open items stand in signoff/pending. Known weaknesses:

- The turned sample banks' east pins are reached on a met4 track beside the
  macro's obstructions. Three placements of the banks' east edge against the
  met4 tracks have left markers there: pin centres on met3 tracks (r10, 175),
  the edge 0.12 um east of a track (r11, 98; 30 faults in the sign-off) and
  the edge on a track (r13, 104 NS-metal markers, where the wire overlaps
  each pin by 0.15 um). The router reaches these pins only along the edge.
- The tie nets of the sample banks' unused port-1 pins run along the banks'
  west edges, 0.23 um from the obstructions (10 met4 spacing markers in r13).
- One spot at the east core edge (x 2,069 to 2,074 um, y 531 to 537 um), in the
  first derotator lane's gain multiplier, holds the router's last met1 and
  met2 markers and took 25 to 45 minutes an iteration in r13. The post-route
  repair could place a buffer there only 79 um from its site.
- The sample banks' capture flops of port 0 are placed by the placer beside
  their loads, not beside the SRAM pins, so each SRAM output drives a string
  of repeaters. A floorplan that fixes them beside the pins stopped at the
  repair stage's legalization (r11 trial) and was not kept.
- The clock tree misses 3.5 ns of insertion or 0.7 ns of skew in every routed
  run so far: four levels reached 3.685 ns and 0.812 ns after routing (r11).
  The tree of r13, three levels and a trim of early branches by single slower
  cells, spans 2.985 to 3.380 ns with placement parasitics, and has not been
  routed to the end yet.
- The post-route stage's antenna rounds each reroute the whole design's
  stubborn tiles, which took most of the r11 post-route time.
- The spine and the east gap reach 57 to 62% after placement, over the
  planned 55%, because the read channels and the row gaps hold no logic. The
  routability mode of the placer, which the RTL of commit cc10aed needs to
  route the east end (r12), trades spine density for east-gap density.
- The RTL change of commit cc10aed for the rtl check has been placed and
  routed globally (r12, r13) but not yet through the sign-off.
- Two surviving mutants (a clock gate's test pin inverted, the intake clock
  enable stuck at 1) only add clock edges to idle groups. The sign-off bench
  may not look inside the design, and the mutants are drawn on the RTL without
  its assertions, so no test catches them; three more change no reachable
  state. doc/test_plan.rst gives the reasons.
- The cell count is about twice the plan's 38,000, because the derotator lanes
  and the peak search came out larger than planned.
