# Vuoksi-FBC

Vuoksi-FBC is a compressing line-buffer display bridge for OLED panels. It
takes 24-bit RGB from a host at 57.6 MHz, codes every 16-pixel segment into
192 bits, keeps 24 coded lines in twelve 512x64 SRAMs and decodes them to the
panel on a forwarded core_clk/2. The chip, `fbc_chip`, is one flat level in
IHP SG13G2 with 88 pads and a 115.2 MHz core clock. The design is described
in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/routed.png" width="320" alt="fbc_chip after routing (supply nets hidden)">

**The design is not signed off.** `make signoff` rebuilds from the checkout
a routed database with no router marker, a GDS with the kit's seal ring and
the flow's fill, and the hand-off views, then runs sign-off and the own
checks. The full sign-off run on that build (run release-2) ends in SIGNOFF
FAIL, with setup at the slow corner missed by 1.12 ns as the largest miss,
and DRC and LVS clean. Every miss is listed in
[signoff/pending](signoff/pending) with its figure and cause.

## Targets and results

Sign-off figures come from run release-2, the full `signoff run` on the
build of commits b22e472 and 37dad4a (RTL of 664748d), recorded in
[runs/signoff.csv](runs/signoff.csv). The own checks ran on the same
database, netlist and layout.

| Target | Specification | Measured | Run |
|---|---|---|---|
| func and bist setup, slow corner | met | -1.124 ns, 155 endpoints | release-2 |
| func and bist setup, typical corner | met | met | release-2 |
| hold, fast corner | met | -0.045 ns on 5 scan paths in func and bist, 6 in shift and capture | release-2 |
| shift and capture removal, host crossings | met | met | release-2 |
| throughput (bench_line_cycles) | at most 2,560 | 2,560 | release-2 and CI |
| cells | 32,000 planned, 64,000 ceiling | 43,994 placed, 790,841 um2 | release-2 |
| utilization outside the macros | 56% | 54.9% routed, core set by utilization | release-2, own check |
| die | square, 88 pads | 2,522 um | release-2 |
| scan | 16 chains within 2% in shift cycles | 338 to 339 shift cycles, 1 lockup latch; shift simulation passes on the final netlist | release-2, own checks |
| MBIST | under 50,000 cycles, passes on the final netlist | 21,987 core cycles through the TAP; passes, and fails on an injected fault in macro 7 | release-2, own check |
| routing | no router marker, no antenna violation | 0 router markers; 1 antenna net (ratio 318.6 against 200) | release-2 |
| DRC with density, LVS | clean | clean: LVS 22 of 22, DRC with density no counted marker (the kit's 1,175 Pad.fR markers of bond pad against I/O cell are not counted) | release-2 |
| static IR at the workload | 1.6% per rail | 0.42% VDD, 0.34% VSS | release-2 |
| static IR at the MBIST activity (DR-9) | 1.6% per rail | 0.74% VDD, 0.56% VSS at 102 mW | release-2, own check |
| TopMetal2 spacing (TM2.bR) | 5 um beside shapes over 5 um | met | release-2, own check |
| slew, capacitance | Liberty and SDC | 13 pins over slew at slow (A_BIST_ADDR[0] 0.723 ns against 0.595); jtag_tdo pad 10.25 pF against 10 | release-2 |
| clock-pin slew at typical | 150 ps | met | release-2 |
| port skew | 0.6 ns in capture, 0.521 ns for host_pclk | core_clk launch registers 1.278 ns in capture; host capture registers 0.587 ns | release-2 |
| testbench on RTL, gates and final netlist | all runs pass | 22 of 22 gate runs, 11 RTL runs | release-2 |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 30 of 30 and 20 of 20; 99.1% lines, 98.6% branches | release-2 and CI |
| four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | release-2, own check |
| clock-domain crossings | listed, verified where possible | one capture-mode crossing unlisted in the full run; after the entry was widened, a crossings-only run on the same database passes | release-2 and a crossings-only rerun |

## RTL freeze

The RTL is frozen at commit 664748d. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
last changes before the freeze, each with the report line that called for
it, are the read-data OR by channel (global-route overflow, runs/route-2.rst),
the channel groups as a plain mask (the four-state check's Icarus build), and
the registered EXTEST pad select (the crossings check).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 needs only its standard library.

## Test command

    make ci

It runs the reference model's self-test, checks that `tests/cases` equals
its generator's output, runs
`signoff run signoff/fbc_chip.toml --only lock,design,bench,coverage,mutants`,
runs the flow through detailed placement with its checks (every endpoint
constrained, no SDC name that matches nothing, legal macros, a connected
grid, and the project's floorplan and scan check `scripts/check_floorplan.tcl`),
and finally `signoff run --early` on the placed database. It took 9.7
minutes on 15 cores in a clean clone with an empty HOME. `.ci/run` installs what it needs and calls it.

## Sign-off

`make signoff` rebuilds every result from the checkout (synthesis, floorplan
and scan, placement, clock tree, global and detailed routing, the ECO stage,
GDS and the hand-off views in `build/fbc_chip/views`), runs
`signoff run signoff/fbc_chip.toml` and then the project's own checks
(`make own-checks`), which run whatever sign-off finds. It records the
figures in runs/signoff.csv. In run release-2, `make signoff` started from an
empty build folder at 8 threads and stopped in the ECO stage after 36
minutes (EST-0104). Once the stage was mended, a second `make signoff`
reran the ECO and everything after it in 126 minutes, 162 minutes in all.
Of that, detailed routing took 27 minutes, the ECO stage 87, the sign-off run
about 30 and the own checks about 4. No single invocation has yet gone
through from an empty folder.

The own checks cover what the command does not measure: the scan chain
definition and test-mode pin map written from the final database, the shift
simulation through every chain and the MBIST simulation through the TAP on
the final netlist (passing, and failing on an injected fault), a four-state
Icarus simulation of the RTL and the netlist in which no control output is
unknown after reset, the utilization outside the macros against 56%, chain
balance, the TopMetal2 spacing rule TM2.bR, and the static IR drop at the
MBIST activity (DR-9). runs/own-checks.rst gives the bad input on which each
was seen to fail. The design is one flat level, so there is no hierarchy for
flat timing to join, and sign-off's timing is already flat.

Other targets: `make synth`, `make place`, `make cts`, `make route`,
`make gds`, `make views`, `make early`, and the unit benches under
`tests/unit/*/Makefile`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the bench's SRAM model |
| model/ | bit-exact Python model and the generator of `tests/cases` |
| tests/ | generated cases, unit benches, the own checks' benches |
| constraints/ | one SDC per mode (func, bist, shift, capture) and the flow's own |
| flow/ | ORFS synthesis settings and the project's own OpenROAD and KLayout stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | table of runs, run records, pictures and the recorded sign-off figures |

## Closed and open

Closed:

- Specification, interface and design review (DR-1 to DR-12, R-13, R-14),
  the reference model, the RTL at CANDIDATES = 8 and an eleven-run
  testbench. Coverage and mutants run in CI.
- RTL freeze, with the die outline for 56% in the specification
  (Floorplan, Die outline at RTL freeze).
- Scan: 16 chains stitched in placement order, with lockup latches and
  falling-edge heads. Their definition and the test-mode pin map are
  written from the final database, and the shift simulation passes on the
  final netlist. The testbench's test-mode part runs on every netlist.
- Clock trees for core_clk, host_pclk and jtag_tck, a routed database with
  no router marker, fill cells, and a GDS with the kit's seal ring and the
  flow's Activ, GatPoly and metal fill.
- Typical-corner setup, removal and hold in the test modes, clock-pin slew
  at the typical corner and utilization, all missed in release-1 and met in
  release-2.
- The full sign-off run in every mode and level on that GDS (release-2),
  recorded in runs/signoff.csv. Grid, IR at the workload, routing, power,
  equivalence, gatesim on every netlist, DRC and LVS pass, and so do the own
  checks on the final netlist and layout.

Open (each with its figure in signoff/pending):

- Setup at the slow corner, -1.124 ns on 155 endpoints, in the decoder's
  unpacker and the encoder's candidate loops, whose cells the placer spreads
  across macro rows. Its regions could not hold them in the centre band
  (runs/route-3.rst).
- Hold at the fast corner, -0.045 ns on five or six scan paths, and one
  antenna net. A second ECO round was not run.
- The skew of the falling-edge launch registers (1.278 ns in capture) and
  of the host capture registers (0.587 ns).
- Slew at 13 SRAM BIST inputs and the jtag_tdo pad's 10.25 pF. The locked
  load of the jtag ports is 10 pF, which the requirements give for the
  panel bus only, and no tri-state pad of the kit has tables beyond 10 pF.
- The host clock's insertion to its capture registers is 0.73 to 1.23 ns at
  the fast corner in the flow's extracted report, over the 0.9 ns of DR-12.
- A board must assert jtag_trst_n at power-up, or a start pulse left in the
  TAP could start an MBIST run after the core reset (see the interface
  document, Resets).
