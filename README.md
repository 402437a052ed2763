# Capoeira-CR

Capoeira-CR is the code-aided frequency and phase estimator of a satellite
return-link burst demodulator. It stores a burst of up to 1,024 samples, and for
each decoder iteration multiplies the samples by the decoder's conjugate soft
symbols, finds the residual carrier frequency with a 1,024-point FFT and a
three-point refinement, measures the phase with a vectoring CORDIC and sends the
burst back derotated. It is hardened as one sky130hd block (`capoeira_cr`) with
eight OpenRAM SRAMs, at 79 MHz.

![Layout after the clock tree, run r04](runs/r04_cts.png)

The design is **not signed off**. Run r04 took the full-size design through the
clock tree, global and detailed routing, fill and GDS, and ran the whole
sign-off in both modes. It fails, mainly because the global route overflows
across the north SRAM row: the detailed route keeps 1,721 violations, setup
misses by 3.58 ns at ss, and the clock tree misses its skew and insertion
targets. Every miss stands in signoff/pending with its figure.

## Targets and results

Each figure names the run that gave it (runs/runs.rst). Figures of r04 come
from the final database of that run, with the flow of commit 290b5a8.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration, full burst, LANES = 2 | at most 8,000 cycles | 7,358 cycles | bench workload |
| Size | about 38,000 instances (planned) | 79,520 cells at LANES = 2 (482,369 um2); 84,836 placed with scan, tree and repair | r01, r04 |
| LANES | 1 to 3 | 2 (1 misses the iteration bound: 8,382 cycles) | r01, unit bench |
| Core clock, setup at ss 100 C | 79 MHz, no negative slack | -3.58 ns, 80 endpoints (derotator lane 0 and peak search) | r04 |
| Hold at ff, 40 ps uncertainty | no negative slack | -0.248 ns, 30 endpoints | r04 |
| Max transition, core nets | 1.2 ns | 1,060 pins over at ss, worst 5.73 ns | r04 |
| Clock-net transition (finding R3) | 0.9 ns at ss | 1.30 ns at ss, 23 sinks over (clock report); 1.60 ns in the sign-off's slew report; 1,119 ps at tt against the sign-off's 150 ps | r04 |
| Clock skew at ss | 0.7 ns | 1.94 ns (latency 4.25 to 6.18 ns); 0.82 ns at ff | r04, clock report |
| Insertion delay at ss | 3.5 ns | 6.18 ns | r04, clock report |
| Hold buffers | under 8% of cell area | 0.23% (138 buffers) | r04 |
| Flight ECO workload (finding R3) | within 3% of instances (2,545) | 904: 61 hold endpoints at ff (21 within 20 ps, 40 failing), 575 nets from 0.9 to 1.2 ns, 268 over 1.2 ns | r04 |
| Idle standard-cell power | at most 15% of full load | 12.0% at tt (4.54 of 37.93 mW, extracted parasitics) | r04 |
| Static IR drop, met5 edge feeds | 2% in the block (3% with the top) | 0.31% (5.6 mV), 5 mW for each SRAM | r04 |
| Routing | no violation | 1,721 router markers, 1,051 DRC markers, 813 antenna nets | r04 |
| Region density, final database | about 55% | spine 56.0%, east gap 59.7%, others 35.4 to 53.3% | r04 |
| Outline (45% rule, aspect 1.4) | fixed at RTL freeze | core 2,091.62 x 1,493.28 um (3.123 mm2), die 2,111.86 x 1,515.04 um (3.200 mm2) | r02 |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches | r04 sign-off |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | r04 sign-off |

## RTL freeze

The RTL is frozen at commit db6c8ac, the last commit that changed rtl/. No run
since then has shown a fault that an RTL change would mend: the misses of r04
come from the floorplan, the clock tree and the route. The sign-off rtl check's
46 differing product bits are not explained yet (see Open items). The freeze netlist has 79,520 cells and
482,369 um2 of standard cells, and the outline rule of the plan gives a core of
2,091.62 x 1,493.28 um (3,123,374 um2, aspect 1.4007) and a die of
2,111.86 x 1,515.04 um (3,199,552 um2). Later RTL changes need a reason from a
report, a review or a failing test.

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
| `make final` | repair, clock tree, global and detailed route, fill, extraction and GDS in build/final/ |
| `make signoff` | the final stage, `signoff run` in both modes, the own checks and a summary in build/checks/ |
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
| flow/ | synthesis settings and the Tcl stages |
| scripts/ | floorplan check, layout picture, twiddle table generator |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes, test plan |
| runs/ | run table and run records |

## Open items

Open items stand in signoff/pending. Known weaknesses that no check covers yet:

- The global route of r04 overflows 3,184 edges, 2,759 of the markers in the
  north SRAM row, where nets join the register port, the SRAM read flops and
  part of the peak search in the north read channel to the spine. The
  detailed route follows those guides over the SRAMs. Capping the channel
  densities (r05) and a region for the peak search (r06) made it worse and
  were dropped. The next floorplan must give the north row's traffic its own
  channel capacity before routing is tried again.
- Antenna repair and repair on route parasitics are not in the flow yet: both
  were stopped after 20 to 25 minutes of rerouting in the overflowing channels.
- The clock tree misses skew (1.94 ns) and insertion delay (6.18 ns) at ss.
  Balancing delay buffers overshoot, and each clock buffer level costs 0.4 to
  0.5 ns at ss. The clk_reg leaves, routed across the north SRAM row, reach
  1.60 ns of transition at ss in the sign-off's report (1.30 ns with the
  flow's own extraction). That report holds register clock pins to the
  design's 1.2 ns rather than the SDC's 0.9 ns clock-path limit, so the clock
  report checks 0.9 ns at the sinks itself.
- The sign-off rtl check finds 46 registers whose next state differs from the
  RTL, all top bits of multiplier products (for example
  `g_lane[0].u_product.u_ii.product[19]`), while equiv between the synthesized
  and final netlists passes. The cause is not found yet.
- `make signoff` has not yet run from a clean checkout: r04 ran the sign-off
  command on stages built step by step during the session, as its record says.
- Six of the fifty drawn mutants survive (both bars are met). Two change only
  power and are invisible at the ports: the test pin of one clock gate inverted
  and the intake clock enable stuck at 1. One leaves the first stage of the
  register-side reset synchronizer without reset, which releases that domain
  one edge early, within what the specification allows. Three change nothing
  that can be reached: the squaring step of the peak search reloads a register
  with the value that it already holds, the sums of the outer bins are formed
  from registers that no longer change, and the sequencer's load offset is
  recomputed from a burst length that stays constant while a burst is stored. No
  test can catch these as the specification stands, and the design is not
  changed to remove them.
- The cell count is about twice the plan's 38,000, because the derotator lanes
  (rotation CORDIC, 16 iterations) and the peak search came out larger than
  planned. LANES = 1 would come nearer but misses the 8,000-cycle bound.
