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

The design is not signed off. It is placed on its designed floorplan with a
clock tree; its first detailed route did not converge (route-1), so no
signed GDS exists and no full sign-off run has been made.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| func setup at placement, slow corner | WNS -0.43 ns or better | +0.026 ns, TNS 0 | placement-1, 11644d7 |
| hold at placement, slow corner (before repair) | no target yet | +0.230 ns | placement-1, 11644d7 |
| throughput (bench_line_cycles) | at most 2,560 | 2,560 | bench workload run, 29f3152 |
| cells at synthesis (CANDIDATES 8) | 32,000 planned, corrected to about 21,800 | 22,135 by unit, 26,622 flat | synthesis-1, 29f3152 |
| utilization outside the macros | 56% | 53.2%, core set by utilization | placement-1, 11644d7 |
| die | square, 88 pads | 2,461 um | placement-1, 11644d7 |
| scan | 16 chains within 2% in shift cycles | 16 chains of 338 to 339 shift cycles (339 to 340 cells), 1 lockup latch | placement-1 counted in cells, recounted by the shift simulation and CI at 624b55d |
| MBIST | under 50,000 cycles | 20,492 cycles (unit bench), about 21,300 through the TAP | bench mbist run, 29f3152 |
| testbench | all runs pass, under 40 s | 11 runs pass | CI, defd831 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | CI, defd831 |
| coverage | 90% of lines and branches | 99.1% lines, 98.6% branches | signoff --only coverage, defd831 |
| func setup after the tree, slow corner | met | +0.007 ns (placement estimate) | route-1, 624b55d |
| hold after the tree, fast corner | met | +0.096 ns (placement estimate) | route-1, 624b55d |
| host clock insertion, fast corner | at most 0.9 ns | 1.27 ns at the tree's estimate | route-1, 624b55d |
| host capture spread, fast corner | 0.5 ns | 0.40 ns | route-1, 624b55d |
| routing | no violation | 9,338 router markers, overflow 452 | route-1, 624b55d |
| static IR at the workload | 1.6% per rail | not run | |
| DRC with density, LVS, routed timing in four modes | clean, met | not run | |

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
8 minutes on 15 cores. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds everything to GDS (`make cts`, `make route`,
`make gds`), runs `signoff run signoff/fbc_chip.toml` and then the project's
own checks (`make own-checks`: scan chain definition and test-mode pin map,
shift and MBIST simulations on the netlist, the four-state reset check,
TopMetal2 spacing and utilization). Routing does not converge yet, so
`make signoff` has not completed. Other targets: `make synth`, `make place`,
`make early`, and the unit benches under `tests/unit/*/Makefile`.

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
- Coverage in CI, and a better test for each survivor of the default mutant
  draw. The project's own checks, each seen to fail once
  (runs/own-checks.rst), passed on the placed netlist.

Open:

- Routing: route-1 ended with 9,338 router markers, a global-route overflow
  of 452 and 626 antenna nets; runs/route-1.rst has the diagnosis. The GDS
  with seal ring and fill, the density rules (Activ and GatPoly fill falls
  short), the full sign-off run in every mode, IR at the workload and at the
  MBIST activity (DR-9), and the own checks on a final netlist all wait for
  a clean route.
- Utilization after the tree and repair is 58.9% of the core outside the
  macros, above the 56% the core was sized for.
- The host clock insertion at the fast corner was 1.27 ns at the tree's
  estimate, over the 0.9 ns budget of DR-12.
- RTL freeze is not declared.
- Timing-driven global placement crashes OpenSTA and is off.
- A board must assert jtag_trst_n at power-up, or a start pulse left in the
  TAP could start an MBIST run after the core reset (see the interface
  document, Resets).
