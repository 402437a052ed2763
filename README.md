# Capoeira-CR

Capoeira-CR is the code-aided frequency and phase estimator of a satellite
return-link burst demodulator. It stores a burst of up to 1,024 samples, and for
each decoder iteration multiplies the samples by the decoder's conjugate soft
symbols, finds the residual carrier frequency with a 1,024-point FFT and a
three-point refinement, measures the phase with a vectoring CORDIC and sends the
burst back derotated. It is hardened as one sky130hd block (`capoeira_cr`) with
eight OpenRAM SRAMs, at 79 MHz.

![Placed and repaired layout, run r02](runs/r02_place.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow up
to a repaired placement exist; clock tree, routing, GDS and the whole sign-off
run have not been done yet.

## Targets and results

Each figure names the run that gave it (runs/runs.rst). Figures come from
commit db6c8ac unless the run says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration, full burst, LANES = 2 | at most 8,000 cycles | 7,358 cycles | bench workload |
| Size | about 38,000 instances (planned) | 79,528 cells at LANES = 2 (482,369 um2) | r01 |
| LANES | 1 to 3 | 2 (1 misses the iteration bound: 8,382 cycles) | r01, unit bench |
| Core clock, setup at ss 100 C, placed, ideal clocks | 79 MHz, WNS within 5% of the period | +0.11 ns, TNS 0 after repair (-1.44 ns after global placement) | r02 |
| Region density at placement | about 55% | east gap 56.9%, spine 54.0% | r02 |
| Outline (45% rule, aspect 1.4) | core from macros with halos and cells / 0.45 | core 2,091.6 x 1,493.3 um (3.12 mm2), aspect 1.4007; die 2,111.9 x 1,515.0 um; utilization 74% after repair (cells, taps and macros) | r02 |
| Setup uncertainty | 0.38 ns | in the SDC of both modes | - |
| Hold uncertainty | 40 ps | in the SDC; hold not yet timed (no clock tree) | - |
| Max transition | 1.2 ns | not yet measured | - |
| Clock skew, insertion delay | 0.7 ns, 3.5 ns | not yet measured (no clock tree) | - |
| Hold buffers | under 8% of cell area | not yet measured | - |
| Idle standard-cell power | at most 15% of full load | not yet measured | - |
| Static IR drop | 2% in the block (3% with the top) | not yet measured | - |
| Coverage | 90% lines and branches | 99.3% lines, 99.2% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 16 of 20 | signoff mutants (CI) |

## Tools

The project needs the installed `signoff` command (the sign-off of every check in
signoff/capoeira_cr.toml), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with its slang frontend, Verilator, Python 3 and the sky130A PDK with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `python3 -m unittest discover -s model` | reference model self-checks, including the estimator accuracy test |
| `python3 model/make_cases.py` | writes tests/cases/*.mem from the model (`--check` compares) |
| `signoff run signoff/capoeira_cr.toml --only lock,design,bench` | testbench, 12 runs |
| `make place` | synthesis, floorplan, power grid, scan, global placement |
| `make repair` | timing and design repair at the slow corner |
| `make check-floorplan` | floorplan and scan targets of the placed database |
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

- Trial global routing of run r03 overflows (1,815 edges, mostly in the vertical
  channels between SRAMs), and setup with global-route parasitics falls to
  -3.02 ns. Congestion is the next floorplan work.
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
