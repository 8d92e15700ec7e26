# Vuoksi-FBC

Vuoksi-FBC is a compressing line-buffer display bridge for OLED panels. It
takes 24-bit RGB from a host at 57.6 MHz, codes every 16-pixel segment into
192 bits, keeps 24 coded lines in twelve 512x64 SRAMs and decodes them to the
panel on a forwarded core_clk/2. The chip, `fbc_chip`, is one flat level in
IHP SG13G2 with 88 pads and a 115.2 MHz core clock. The design is described
in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/placed.png" width="320" alt="fbc_chip after detailed placement">

The design is not signed off. It is placed on its designed floorplan; the
clock tree, routing and GDS are not yet part of a committed run.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| func setup at placement, slow corner | WNS -0.43 ns or better | +0.026 ns, TNS 0 | placement-1, 11644d7 |
| hold at placement, slow corner (before repair) | no target yet | +0.230 ns | placement-1, 11644d7 |
| throughput (bench_line_cycles) | at most 2,560 | 2,560 | bench workload run, 29f3152 |
| cells at synthesis (CANDIDATES 8) | 32,000 planned, corrected to about 21,800 | 22,135 by unit, 26,622 flat | synthesis-1, 29f3152 |
| utilization outside the macros | 56% | 53.2%, core set by utilization | placement-1, 11644d7 |
| die | square, 88 pads | 2,461 um | placement-1, 11644d7 |
| scan | 16 chains within 2% | 16 chains of 339 to 340 cycles, 1 lockup latch | placement-1, 11644d7 |
| MBIST | under 50,000 cycles | 20,492 cycles (unit bench), about 21,300 through the TAP | bench mbist run, 29f3152 |
| testbench | all runs pass, under 40 s | 11 runs pass, 17 s | CI, 29f3152 |
| mutants | 26 of 30 and 14 of 20 | passed, 3 survivors listed below | CI, 29f3152 |
| static IR at the workload | 1.6% per rail | not run | |
| DRC, LVS, routed timing in four modes | clean, met | not run | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 needs only its standard library.

## Test command

    make ci

It runs the reference model's self-test, checks that `tests/cases` equals
its generator's output, runs
`signoff run signoff/fbc_chip.toml --only lock,design,bench,mutants`, runs the
flow through detailed placement with its checks (every endpoint constrained,
no SDC name that matches nothing, legal macros, a connected grid, and the
project's floorplan and scan check `scripts/check_floorplan.tcl`), and
finally `signoff run --early` on the placed database. It takes about
7 minutes on 15 cores. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make place`, `make early`, and the unit
benches under `tests/unit/*/Makefile`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the bench's SRAM model |
| model/ | bit-exact Python model and the generator of `tests/cases` |
| tests/ | generated cases, unit benches |
| constraints/ | one SDC per mode (func, bist, shift, capture) and the flow's own |
| flow/ | ORFS synthesis settings and the project's own OpenROAD stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, run records and pictures |

## Closed and open

Closed at this commit:

- Specification, interface and design review, with R-13 (panel drift) and
  R-14 (packets outside VSYNC) settled in the specification and the model.
- Reference model, the full RTL at CANDIDATES = 8, and a testbench of eleven
  runs that passes under `signoff run --only lock,design,bench,mutants`.
- Constraints for the four modes, and a placed design on the designed
  floorplan with 16 stitched scan chains, func WNS +0.026 ns at the slow corner.

Open:

- Mutant survivors without a better test yet: the test-mode scan-out mux in
  `fbc_scan_port` (no run drives test_mode), one bit of candidate 4's clamp
  in `fbc_candidate_loop`, and `record_first_lap` in `fbc_line_buffer`.
- Clock tree, routing, GDS with seal ring and fill, and the full sign-off
  run in every mode, with the project's own shift, MBIST and four-state
  simulations, TopMetal2 spacing and IR checks. None has run on a committed
  database yet.
- Timing-driven global placement crashes OpenSTA and is off.
- A board must assert jtag_trst_n at power-up, or a start pulse left in the
  TAP could start an MBIST run after the core reset (see the interface
  document, Resets).
