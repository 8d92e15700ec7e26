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

**Head: the line buffer repaired, not signed off.** The head mends four
faults of the line buffer and its panel start that lost, replaced or never
showed picture lines on legal host timing: a vertical back porch of 24
lines or more, host frames shorter than the old start threshold, and slots
that did not name their line. A panel frame is now due when the host starts
line offset + 1 of a frame, counted from host_vsync, so the panel trails the
host by offset + 1 to offset + 2 lines whatever v_start is. The test modes
now bound and cut host_pclk against jtag_tck, and capture times scan_en
(host_de) to every SE pin. [runs/panel-start.rst](runs/panel-start.rst)
records the repair, its tests and its layout. The layout of the repaired
RTL is not closed: its build rel22b (787d321) read -0.017 ns at the slow
corner at its second ECO extraction and was still in its ECO rounds when
this work stopped, so it reached neither the GDS nor sign-off. The misses
stand in signoff/pending. The head's flow adds a late-capture step to the
ECO round (3f30e3b) that has not yet run in a build.

**Release 1.2: not signed off.** Release 1.2 added 47 spare groups for
metal-only changes (doc/specification.rst, Floorplan, Spare cells, and
doc/integration.rst, Spare cells), their list in doc/handoff, an own check
of them, and an ECO stage that repeats its round until its own extraction
needs no repair. In its release build, rel20 (commit 9db3efc), that stage
ended at its bound with setup at the slow corner at -1.761 ns, so the
build reached neither the GDS nor sign-off (runs/release-1.2.rst). The
scripts of its trial w2c stay in runs/trials and run at 9db3efc.

Release 1.1 stays the signed-off release, and `git checkout 09e2a79`
followed by `make signoff` rebuilds it. It carries the line-buffer faults
that the head repairs.

**Release 1.1: SIGNOFF PASS.** Release 1.1 is commit 09e2a79. Its release
build, rel18, is one `make signoff` of that commit in a fresh clone beside
the lock, with an empty build folder, at 8 threads. It rebuilds a routed
database with no router marker and no antenna violation, a GDS of 2,484 um
with the kit's seal ring and the flow's fill, and the hand-off views, then
runs sign-off and the own checks. Sign-off passes every check with nothing
pending, the lock, the rebuilt hand-off files and the record included, and
every own check passes. `signoff run signoff/fbc_chip.toml --release` on the
same build also ends in SIGNOFF PASS, with eleven faults planted in copies of
the project and each caught by its own check. Setup at the slow corner is
met by 0.027 ns, hold at the fast corner by 0.048 ns, and capture-mode port
skew is 0.578 ns against 0.6 ns. Rel18's final DEF and netlist are identical
to those of rel17, the closing build of df2776e, and its GDS differs only in
the time stamps. [runs/release-1.1.rst](runs/release-1.1.rst) records the
release, and [runs/close-3.rst](runs/close-3.rst) the closure before it.
Release 1.0 (commit d22da8f, [runs/release-1.0.rst](runs/release-1.0.rst))
was not signed off: its build ended in SIGNOFF FAIL, with setup at the slow
corner, port skew, slew and capacitance missed and utilization at 52.4%.

## Targets and results

The table is release 1.1's. Sign-off figures come from run rel18, the full
`signoff run` on the release build of commit 09e2a79 (flow of 9eb3cef, RTL of
664748d), within 2% of
[runs/signoff.csv](runs/signoff.csv), which rel17 recorded and rel18 equals
in every figure. The own checks ran on the same database, netlist and
layout. Rel14's figures are in [runs/close-2.rst](runs/close-2.rst) and
release 1.0's in [runs/release-1.0.rst](runs/release-1.0.rst). The last four
rows are the head's: the bench from CI at f0307b6, the spares from rel22's
placement, and the ECO from rel22 and rel22b, which did not reach sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| func and bist setup, slow corner | met | met, +0.027 ns (rel14: -0.318 ns, 2 endpoints; release-1.0: -0.449 ns, 38 endpoints) | rel18 (09e2a79) |
| setup, typical corner | met | met | rel18 (09e2a79) |
| hold, fast corner | met | met, +0.048 ns | rel18 (09e2a79) |
| shift and capture removal, host crossings | met | met | rel18 (09e2a79) |
| throughput (bench_line_cycles) | at most 2,560 | 2,560 | rel18 (09e2a79) and CI |
| cells | 32,000 planned, 64,000 ceiling | 27,472 logic cells at synthesis; 42,250 placed, 749,413 um2 | rel18 (09e2a79) |
| die | at most 2,508 um (6,290,064 um2), 88 pads | 2,484 um | rel18 (09e2a79) |
| utilization outside the macros | 56% within 2 points | 57.4% routed | rel18 (09e2a79), own check |
| scan | 16 chains within 2% in shift cycles | 338 to 339 shift cycles, 1 lockup latch; shift simulation passes on the final netlist | rel18 (09e2a79), own checks |
| MBIST | under 50,000 cycles, passes on the final netlist | 21,987 core cycles through the TAP; passes, and names an injected fault in macro 7 | rel18 (09e2a79), own check |
| routing | no router marker, no antenna violation | none | rel18 (09e2a79) |
| DRC with density, LVS | clean | clean | rel18 (09e2a79) |
| static IR at the workload | 1.6% per rail | 0.480% VDD, 0.340% VSS | rel18 (09e2a79) |
| static IR at the MBIST activity (DR-9) | 1.6% per rail | 0.758% VDD, 0.558% VSS of 1.08 V at 100.0 mW | rel18 (09e2a79), own check |
| power at the workload | reported | 86.7 mW | rel18 (09e2a79) |
| TopMetal2 spacing (TM2.bR) | 5 um beside shapes over 5 um | met | rel18 (09e2a79), own check |
| slew, capacitance | Liberty and SDC | met in every mode and corner (rel14: 1 macro input at slow, 3 at fast; release-1.0: 49 slews and 20 capacitance misses at slow) | rel18 (09e2a79) |
| clock-pin slew at typical | 150 ps | met | rel18 (09e2a79) |
| port skew | 0.6 ns in capture, 0.521 ns for host_pclk | met in every mode and corner, worst 0.578 ns in capture at slow (release-1.0: 0.806 ns) | rel18 (09e2a79) |
| testbench on RTL, gates and final netlist | all runs pass | 22 of 22 gate runs, 16 of 16 bench items | rel18 (09e2a79) |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 100% of the mutants and of the control mutants; 99.1% lines, 98.6% branches | rel18 (09e2a79) and CI |
| four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | rel18 (09e2a79), own check |
| clock-domain crossings | listed, verified where possible | pass | rel18 (09e2a79) |
| boundary scan against the BSDL | EXTEST and SAMPLE/PRELOAD in BSDL order | passes on the RTL (CI) and the final netlist | rel18 (09e2a79), own check |
| hand-off views | built and readable | GDS, netlists, LEF, Liberty at 3 corners, SPEF at 3 RC corners, SDC per mode; read back | rel18 (09e2a79), own check |
| panel start and line slots (head) | every line shown on legal host timing | 17 of 17 bench items, the new run with a 30-line back porch, 6-line frames, frames of changing length and an offset drop | CI at f0307b6 |
| spare cells | every standard cell within 270 um of a spare of each kind | 45 groups, 6,369 um2; farthest cell 242.5 um from a NOR spare | rel22 (f0307b6), placed database, own check |
| ECO stage | converges within 5 rounds | not met in this work: rel22b at -0.017 ns at its second extraction, still in its rounds when stopped | rel22b (787d321), flow extraction |
| ECO stage, release 1.2 | converges within 5 rounds | not met: setup -1.761 ns at the slow corner when the bound stopped it | rel20 (9db3efc), flow extraction |

The cell counts differ in what they count. The per-unit synthesis report
gives 22,399 cells (21,812 in the CANDIDATES sweep of synthesis-1, before the
TAP controller was counted in), with wide multiplexers mapped as mux2 and
mux4. The flow's flat synthesis maps the same RTL into 29,917 standard cells,
and sign-off's synth_cells of 29,981 adds the 64 signal pads. Its logic_cells
of 27,472 leaves out the 2,429 buffers that the flow removes, the ties and
the pads. The final database of rel18 holds 42,250 placed cells (41,425 in release-1.0), which add tie cells,
repair buffers, the clock trees, hold and delay cells, antenna diodes and one
lockup latch (doc/integration.rst, Cell counts).

## RTL freeze

The RTL was frozen at commit 664748d. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
last changes before the freeze, each with the report line that called for
it, are the read-data OR by channel (global-route overflow, runs/route-2.rst),
the channel groups as a plain mask (the four-state check's Icarus build), and
the registered EXTEST pad select (the crossings check). Since the freeze the
line buffer, the panel start and the host line marks changed in cb733ff and
718a129, for lines lost, replaced or never shown on legal host timing, each
shown by a bench run that failed before the change (runs/panel-start.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only SIGNOFF PASS is signed off), and OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, GHDL (for the
BSDL's syntax), KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. Python 3 needs
only its standard library.

## Test command

    make ci

It runs the reference model's self-test, checks that `tests/cases` equals
its generator's output, runs
`signoff run signoff/fbc_chip.toml --only lock,design,bench,coverage,mutants`,
regenerates the BSDL and runs the boundary-scan testbench on the RTL, runs
the flow through detailed placement with its checks (every endpoint
constrained, no SDC name that matches nothing, legal macros, a connected
grid, and the project's floorplan and scan check `scripts/check_floorplan.tcl`),
and finally `signoff run --early` on the placed database. At f0307b6 it
passed in 14.1 minutes at NUM_CORES=4, in a clean clone with an empty HOME,
beside the rel22 build at 8 threads; at c84d934 it took 6.8 minutes alone
at its default of 8 threads.
`.ci/run` installs what it needs and calls it.

## Sign-off

`make signoff` rebuilds every result from the checkout (synthesis, floorplan
and scan, placement, clock tree, global route with its repair, detailed
route, the ECO rounds, GDS and the hand-off views in `build/fbc_chip/views`),
writes the scan chain definition, the test-mode pin map, the BSDL and the
spare list anew into `build/fbc_chip/deliverables`, runs
`signoff run signoff/fbc_chip.toml` and then the project's own checks
(`make own-checks`), which run whatever sign-off finds. Sign-off judges the
run's figures against runs/signoff.csv (the record check) and the four
hand-off files against their committed copies in doc/handoff (the rebuilt
check). At the head the ECO stage stops at its bound, and with it the
target. `make signoff SIGNOFF_FLAGS=--record`
renews the record instead. `make release` then runs
`signoff run signoff/fbc_chip.toml --release` on that build: every check
again, the lock beside the checkout, and the faults of the configuration,
each planted in a copy of the project to show that an own check fails on
it. Rel18, the release build of release 1.1, took 107.5 minutes at 8
threads from an empty build folder in one invocation: 36 minutes of detailed
routing, 22 of its three fixed ECO rounds and their extractions, and 31 of
the hand-off files, sign-off and own checks. `make release` then took 31.7
minutes.
Rel17, the same flow, took 168.8 minutes on a machine that ran slower.

The own checks cover what the command does not measure: the scan chain
definition and test-mode pin map written from the final database, the shift simulation through every chain
and the MBIST simulation through the TAP on the final netlist (passing, and
failing on an injected fault), a four-state Icarus simulation of the RTL and
the netlist in which no control output is unknown after reset, the
utilization outside the macros against 56% within 2 points, chain balance,
the TopMetal2 spacing rule TM2.bR, the static IR drop at the MBIST activity
(DR-9), the BSDL against the RTL table and the boundary-scan testbench on
the final netlist, the read-back of every hand-off view, and the spares
(`make spare-check`: each at its placed place, tied and unloaded, and every
standard cell within the reach).
runs/own-checks.rst gives the bad input on which each was seen to fail. The
design is one flat level, so there is no hierarchy for flat timing to join,
and sign-off's timing is already flat.

## Hand-off

`make views` (run by `make signoff`) writes into `build/fbc_chip/views`:

| View | File |
|---|---|
| GDS with seal ring and fill | fbc_chip.gds |
| netlist, without and with supply pins | fbc_chip.v, fbc_chip_pg.v |
| LEF abstract | fbc_chip.lef |
| Liberty at each corner | fbc_chip_slow_1p08V_125C.lib, fbc_chip_typ_1p20V_25C.lib, fbc_chip_fast_1p32V_m40C.lib |
| SPEF at sign-off's RC corners | fbc_chip_slow_1p08V_125C.spef (capacitance x1.12), fbc_chip_typ_1p20V_25C.spef, fbc_chip_fast_1p32V_m40C.spef (x0.88) |
| SDC of each mode as timed | fbc_chip_func.sdc, fbc_chip_bist.sdc, fbc_chip_shift.sdc, fbc_chip_capture.sdc |

`make check-views` reads each back. doc/handoff holds the generated scan
chain definition, test-mode pin map, BSDL and spare list, and
[doc/integration.rst](doc/integration.rst) gives the pad ring, clocks,
resets, power, pin timing, test protocol and MBIST for package, board and
tester.

Other targets: `make synth`, `make place`, `make placement-picture`,
`make cts`, `make route`, `make gds`, `make early`, `make handoff-update`,
`make spare-list`, `make spare-check`,
and the unit benches under `tests/unit/*/Makefile`.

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
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs, run records, pictures and the recorded sign-off figures |

## Closed and open

Closed:

- Specification, interface and design review (DR-1 to DR-12, R-13 to
  R-30), the reference model, the RTL at CANDIDATES = 8 and a twelve-run
  testbench. Coverage and mutants run in CI.
- The line buffer and panel start repair in the RTL, the specification,
  the interface and the reference model, with a bench run that fails on the
  previous RTL and passes on the head, and the test-mode constraints of
  host_pclk against jtag_tck and of scan_en (runs/panel-start.rst).
- RTL freeze, with the die for 56% in the specification (Floorplan, Die
  outline), now derived from release-1.0's routed cells, and the die built
  to it (2,484 um, 57.4% routed in rel18).
- The flow estimates and extracts at sign-off's RC, and its extraction gives
  sign-off's slack exactly (runs/route-4.rst). Its layer values are fitted
  to the kit's extraction of this design's routes (runs/close-2.rst), and
  the ECO rounds repair on the extraction, buffering a macro pin whose
  driver is already the largest buffer (runs/close-3.rst). Release 1.1 ran
  three fixed rounds; the head repeats them until an extraction needs no
  repair, at most five (runs/release-1.2.rst).
- Spare cells: the plan in the specification (Floorplan, Spare cells), the
  placement stage that inserts them, their list in doc/handoff with its
  rebuilt check, the integration notes, and `make spare-check` with its
  release fault, seen to fail on five bad inputs (runs/own-checks.rst).
- Scan: 16 chains stitched in placement order, with lockup latches and
  falling-edge heads. Their definition and the test-mode pin map are
  committed in doc/handoff, and sign-off compares them with the ones written
  from the final database. The shift simulation passes on the final
  netlist.
- Clock trees for core_clk, host_pclk and jtag_tck, with branches of their
  own for the falling-edge chain heads and the host capture registers; port
  skew and clock-pin slew met in every mode and corner (rel18); a
  routed database with no router marker and no antenna violation; a GDS with
  the kit's seal ring and the flow's fill.
- Fast-corner hold, host capture skew, the jtag_tdo load, antennas and the
  die outline, missed in release-2 and met since release-1.0; utilization,
  port skew and capacitance, missed in release-1.0 and met since rel14;
  slow-corner setup and the macro input slews, missed in rel14 and met in
  rel16, rel17 and rel18.
- The hand-off views, the BSDL with its testbench, and the integration
  notes.
- The full sign-off run in every mode and level, SIGNOFF PASS in rel17
  (recorded in runs/signoff.csv) and again in rel18, the release build of
  release 1.1, judged against that record. Every check passes, and so do
  all own checks.
- The release bars of release 1.1: `signoff run --release` on rel18 passes,
  with the lock, the three hand-off files rebuilt, the record, and a fault
  for each own check planted and caught (runs/release-1.1.rst).

Open:

- The layout of the repaired RTL is not closed, and sign-off has not judged
  it (signoff/pending). Rel22b's ECO rounds set the macro clock chain on the
  extraction and delay the clock of late read registers. Its second
  extraction stood at -0.017 ns on two registers with 5 ns and more to spare
  on their outgoing paths, which the late-capture step of 3f30e3b covers;
  that step has not run through a reroute. The next build runs
  `make signoff` of the head, then `make handoff-update` and a
  `signoff run --record` for the moved figures (runs/panel-start.rst).
- The new constraints are not yet judged on a layout: capture now times
  scan_en to the falling-edge chain heads at half the capture period
  (-0.001 ns on a trial clock-tree database), and every scan flip-flop is
  now a capture port register for the port skew check (0.443 ns estimated
  on that database, against 0.6 ns).
- doc/handoff (scan chains, test-pin map, BSDL and spare list) and
  runs/signoff.csv still hold release 1.1's and release 1.2's builds, and
  doc/integration.rst gives rel18's figures, until a build of the head
  closes.
- Release 1.2 is not signed off. The layout with the spares did not close:
  rel20's ECO stage stopped at its bound with setup at -1.761 ns at the slow
  corner (runs/release-1.2.rst).
- In release 1.1 nothing is pending at sign-off. Its thinnest margins are
  setup at the slow corner (+0.027 ns, in the decoder's unpacker), hold at
  the fast corner (+0.048 ns, from the host receiver to the boundary-scan
  register in shift and capture, a path that the head no longer checks for
  hold) and capture-mode port skew (0.578 ns against 0.6 ns), all in rel18
  as in rel17.
- A board must assert jtag_trst_n at power-up, or a start pulse left in the
  TAP could start an MBIST run after the core reset (see the interface
  document, Resets).
