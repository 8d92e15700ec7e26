# Vuoksi-FBC

Vuoksi-FBC is a compressing line-buffer display bridge for OLED panels. It
takes 24-bit RGB from a host at 57.6 MHz, codes every 16-pixel segment into
192 bits, keeps 24 coded lines in twelve 512x64 SRAMs and decodes them to the
panel on a forwarded core_clk/2. The chip, `fbc_chip`, is one flat level in
IHP SG13G2 with 88 pads and a 115.2 MHz core clock. The design is described
in [doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/routed.png" width="320" alt="fbc_chip after routing, run rel42 (supply nets hidden)">

**Head: no finished layout of its RTL; the last finished layout, rel42,
is not signed off.** The head's RTL ends a panel frame early, at the next
frame's due, only once its host frame has lost a line as an overflow, so
that after a drop of width and line length below h_start + width + 16 of
the frame before only the first frame of the new timing loses lines, and a
late frame whose lines the buffer holds runs to its end, so that every line
is shown after a drop of the offset or of the line length to that floor or
more (runs/late-frame-cut.rst, runs/line-drop-below.rst). Every signal
input of an SRAM and every gate that an SRAM output drives has an
sg13g2_antennanp of its own beside it (specification, Floorplan;
runs/antenna.rst), and the own check `make antenna-strict` measures the
kit's antenna rule on the final GDS with the metal and gates inside the
SRAMs and a diffusion counting only from the metal that joins it.

Build rel47 (`make views NUM_CORES=12` of b70219f, which has the head's RTL,
from an empty build folder) was the layout of the head's RTL. Its global route ended with 268
overflowed gcells, 44 of the congestion report's items at the north edge
of g_macro[5], where the grid's Metal5 straps cross the macro, and its
detailed route could not clear five shorts with those straps there. It was
stopped after 192 minutes in its third pass, before the ECO stage
(runs/late-frame-cut.rst). So the head's
RTL has no GDS, no sign-off and no strict antenna result, and the figures
below are those of rel42, the last finished layout, of commit 0f9e768,
whose RTL ended a frame taken two host line starts or more after its due
at the next due.

Build rel42 (`make views NUM_CORES=12` of 0f9e768 from an empty build
folder) routed with no router marker and no antenna net, and its ECO stage
converged after three rounds. Sign-off (`signoff run --record`) ends in
SIGNOFF FAIL on two checks. The crossings check found a capture-mode
crossing from an MBIST register, now the tail of scan chain 9, to a
boundary-scan cell that the chain-tail entry did not name; the entry now
names the MBIST unit, and `signoff run --only crossings,clocks` after the
change passes crossings and leaves clocks open on its pending row. The clocks check reads capture-mode core_clk port
skew of 0.699 ns against 0.6 ns on 19 BIST fail-address registers of
g_macro[7], clocked late by the ECO's late-capture delay cells; it stands in
signoff/pending. The other 28 checks pass, setup (+0.059 ns at the slow
corner), hold (+0.053 ns at the fast one), capacitance, slew and clock-pin
slew, DRC and LVS among them. The own checks pass, utilization at 57.5%
included, except the strict antenna check (which was started on rel42's final GDS and ended with its session before a result, so it has none; on the GDS of rel42's routed database before the ECO it listed 18 items on the gates of two standard cells at 200.7 to 218.9). No `make release`
has run on rel42.

**Release 1.2: not signed off.** Release 1.2 added 47 spare groups for
metal-only changes (doc/specification.rst, Floorplan, Spare cells, and
doc/integration.rst, Spare cells), their list in doc/handoff, an own check
of them, and an ECO stage that repeats its round until its own extraction
needs no repair. In its release build, rel20 (commit 9db3efc), that stage
ended at its bound with setup at the slow corner at -1.761 ns, so the
build reached neither the GDS nor sign-off (runs/release-1.2.rst). The
scripts of its trial w2c stay in runs/trials and run at 9db3efc.

Release 1.1 stays the last signed-off release, and `git checkout 09e2a79`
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

The figures below come from rel42, the last finished layout, of 0f9e768
(runs/line-drop-below.rst): `signoff run signoff/fbc_chip.toml --record` on
its build, which wrote [runs/signoff.csv](runs/signoff.csv), and the own
checks on the same database, netlist and layout. Release 1.1's figures
(rel18) are in [runs/release-1.1.rst](runs/release-1.1.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| func and bist setup, slow corner | met | met, +0.059 ns (rel18: +0.027 ns) | rel42, sign-off |
| hold, fast corner | met | met, +0.053 ns (rel18: +0.048 ns) | rel42, sign-off |
| shift and capture | met | met at sign-off (84 of 84 slack items) | rel42, sign-off |
| throughput (bench_line_cycles) | at most 2,560 | 2,560 | rel42 sign-off and CI |
| cells | 32,000 planned, 64,000 ceiling | 28,604 at sign-off's size check (buffers and ties aside); synth_cells 38,096 in runs/signoff.csv; 45,170 standard cells in the final database | rel42, sign-off and own check |
| die | at most 2,508 um (6,290,064 um2), 88 pads | 2,500 um | rel42 |
| utilization outside the macros | 56% within 2 points | met: 57.5% (782,498 um2 of cells); rel39: 58.6% | rel42, own check |
| scan | 16 chains within 2% in shift cycles | 348 to 349 shift cycles, no lockup latch; shift simulation passes on the final netlist (605 shift cycles) | rel42, own checks |
| MBIST | under 50,000 cycles, passes on the final netlist | 21,987 core cycles through the TAP; passes, and names an injected fault in macro 7 | rel42, own check |
| routing | no router marker, no antenna violation | none (check_antennas and sign-off's antenna check) | rel42 |
| kit antenna rule on the GDS, macros' insides counted, a diffusion only from the metal that joins it | no item | **no result on the final GDS** (ended with its session); 18 items at 200.7 to 218.9 on two standard-cell gates on the routed database's GDS before the ECO | rel42, own check |
| DRC with density, LVS | clean | DRC clean (with density); LVS clean | rel42, sign-off |
| static IR at the workload | 1.6% per rail | 0.414% (4.96 mV), the worse rail | rel42, sign-off |
| static IR at the MBIST activity (DR-9) | 1.6% per rail | 0.634% VDD, 0.529% VSS of 1.08 V at 101.0 mW (worst group) | rel42, own check |
| power at the workload | reported | 86.4 mW | rel42, sign-off |
| TopMetal2 spacing (TM2.bR) | 5 um beside shapes over 5 um | met | rel42, own check |
| slew, capacitance | Liberty and SDC | met in every mode and corner | rel42, sign-off |
| clock-pin slew at typical | 150 ps | met, 85.0 ps at worst | rel42, sign-off |
| port skew | 0.6 ns in capture, 0.521 ns for host_pclk | **not met: core_clk in capture, 0.699 ns at the slow corner**, 19 of 4,898 port registers over (BIST fail-address registers of g_macro[7] behind late-capture delay cells); host_pclk 0.166 ns | rel42, sign-off |
| testbench on RTL, gates and final netlist | all runs pass | 17 of 17 bench items; 24 of 24 gate runs | rel42, sign-off |
| mutants, coverage | 85% and 70%; 90% | 30 of 30 and 20 of 20 caught; lines 99.1%, branches 98.7% | rel42, sign-off |
| four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | rel42, own check |
| clock-domain crossings | listed, verified where possible | **not met in the recorded run**: one capture-mode crossing from u_core.u_mbist to a boundary-scan cell unlisted; the entry now names u_mbist, and `signoff run --only crossings,clocks` with it passes crossings, 27 of 27 items | rel42, sign-off |
| boundary scan against the BSDL | EXTEST and SAMPLE/PRELOAD in BSDL order | passes on the RTL (CI) and the final netlist | rel42, own check |
| hand-off views | built and readable | GDS, netlists, LEF, Liberty at 3 corners, SPEF at 3 RC corners, SDC per mode; read back | rel42, own check |
| panel start and line slots | every line shown on legal host timing | 17 of 17 bench items, line_drop_below among them | rel42, sign-off |
| spare cells | every standard cell within 270 um of a spare of each kind | 528 cells in place and tied (three top-up groups after the ECO) | rel42, own check |
| ECO stage | converges within 5 rounds | converged after 3 rounds: -0.741, +0.008, +0.093, +0.059 ns on its extractions | rel42 |
| ECO stage, release 1.2 | converges within 5 rounds | not met: setup -1.761 ns at the slow corner when the bound stopped it | rel20 (9db3efc), flow extraction |

The cell counts differ in what they count. Sign-off's synth_cells counts
the flow's flat synthesis with the 64 signal pads, and its size check leaves
out buffers and ties. Rel42's final database holds 45,170 standard cells
(fill and decap aside), which add tie cells, repair buffers, the clock
trees, hold and delay cells, 2,835 macro diodes, 501 diodes of the router's
antenna repair and the spares (doc/integration.rst, Cell counts).

## RTL freeze

The RTL was frozen at commit 664748d. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
last changes before the freeze, each with the report line that called for
it, are the read-data OR by channel (global-route overflow, runs/route-2.rst),
the channel groups as a plain mask (the four-state check's Icarus build), and
the registered EXTEST pad select (the crossings check). Since the freeze the
line buffer, the panel start and the host line marks changed in cb733ff and
718a129, for lines lost, replaced or never shown on legal host timing, each
shown by a bench run that failed before the change (runs/panel-start.rst),
and again in 5e7e5e6, 69a1c02 and 5cee1dc, for the line timing of a frame
started early, the end of a short frame and a start in the cycle of the
first word, each shown by a bench test that failed before the change
(runs/frame-timing.rst). In 5182708 the panel frame's line count moved to
the host's next line 0 and the sync widths of a frame started early were
mended, each shown by a test that failed before the change
(runs/frame-count.rst). In e7b41a8 and eb71186 a running panel frame came to
follow a drop of the host's line length, shown by the bench test line_drop,
which failed before the change, and in 0ec3353 the line buffer's BIST access
block became a register of its own, for the half-cycle paths from fbc_mbist
that stopped rel32b's ECO stage (runs/line-drop.rst). In 0f9e768 a panel
frame taken two host line starts or more after its due came to end at the
next frame's due, shown by the bench test line_drop_below, which failed
before the change (runs/line-drop-below.rst). In 1f5c64d that end came to
follow only a drop of the frame's own line as an overflow, shown by the
bench tests offset_fall, line_timing C and random_timing and the unit test
late_mark, which failed before the change (runs/late-frame-cut.rst).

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
regenerates the BSDL and runs the boundary-scan testbench on the RTL, sees
the strict antenna check fail a one-gate layout (`make antenna-strict-bad`), runs
the flow through detailed placement with its checks (every endpoint
constrained, no SDC name that matches nothing, legal macros, a connected
grid, and the project's floorplan and scan check `scripts/check_floorplan.tcl`),
and finally `signoff run --early` on the placed database. At f0307b6 it
passed in 14.1 minutes at NUM_CORES=4, in a clean clone with an empty HOME,
beside the rel22 build at 8 threads; at c84d934 it took 6.8 minutes alone
at its default of 8 threads, at c74f5be 16.1 minutes alone at 8
threads, at db31573 11.2 minutes at 8 threads in a clean clone with an
empty HOME, and at 5e4a08f 18.8 minutes at NUM_CORES=3 in a clean clone with
an empty HOME, beside rel32b's detailed route at 12 threads, and at 9a8b6f0
15.5 minutes at NUM_CORES=4 in a clean clone with an empty HOME, beside
rel39's sign-off run and own checks, and at 3492c6d 16.4 minutes at
NUM_CORES=4 in a clean clone with an empty HOME, beside rel42's global and
detailed route at 12 threads, and at 3fe27a8 19.7 minutes at NUM_CORES=3 in
a clean clone with an empty HOME, beside rel47's detailed route at 12
threads, and at 39a9508 16.9 minutes at NUM_CORES=8 in a clean clone with an
empty HOME.
`.ci/run` installs what it needs and calls it.

## Sign-off

`make signoff` rebuilds every result from the checkout (synthesis, floorplan
and scan, placement, clock tree, global route with its repair, detailed
route, the ECO rounds, the post-ECO clock pad buffers and spare groups, GDS
and the hand-off views in `build/fbc_chip/views`),
writes the scan chain definition, the test-mode pin map, the BSDL and the
spare list anew into `build/fbc_chip/deliverables`, runs
`signoff run signoff/fbc_chip.toml` and then the project's own checks
(`make own-checks`), which run whatever sign-off finds. Sign-off judges the
run's figures against runs/signoff.csv (the record check) and the four
hand-off files against their committed copies in doc/handoff (the rebuilt
check). `make signoff SIGNOFF_FLAGS=--record`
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
Rel25 is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` of c4ae014 in a
copy of rel23's build folder, whose stages up to the ECO rounds have the
same inputs. The post-ECO stage took 520 s, the final database and clock
reports 306 s, the GDS 267 s and the views 288 s. The target was stopped as
sign-off began, because the new layout changes the hand-off files, and its
remaining steps ran by hand: `make handoff-update`, then
`signoff run signoff/fbc_chip.toml --record` (69 minutes, 65 of them DRC,
beside the own checks and a second sign-off run) and `make -k own-checks`.
Rel27, `make views NUM_CORES=7` of 5cee1dc from an empty build folder, took
103 s of synthesis, 5,261 s of detailed routing (beside rel26 at 8 threads)
and about 2 hours in its five ECO rounds before the stage failed at its
bound. Rel32, `make views NUM_CORES=12` of 2f46da4 on rel32a's synthesis and
floorplan, took 42 s of global placement, 984 s of global route, 3,983 s of
detailed routing and about 45 minutes in two ECO rounds before it was
stopped. Rel32b, `make cts` and `make route NUM_CORES=12` of d526e76 on
rel32's synthesis and floorplan, took 24 s of global placement, 3,377 s of
detailed routing and about 45 minutes in three ECO rounds before it was
stopped. Rel39, `make views NUM_CORES=14` of 18d7684 from an empty build
folder (synthesis and floorplan from an earlier start of the same folder at
12 threads, with the same inputs), took 103 s of synthesis, 1,059 s of
global route, 2,521 s of detailed routing, 4,076 s in four ECO rounds and
the accepting extraction, 325 s of post-ECO, 230 s of GDS and 191 s of
views; then `make handoff-update`, `signoff run signoff/fbc_chip.toml
--record` (54 minutes, DRC the longest at 53) beside `make -k own-checks`.
Rel42, `make views NUM_CORES=12` of 0f9e768 from an empty build folder, took
127 s of synthesis, 1,315 s of global route, 3,303 s of detailed routing,
4,053 s in three ECO rounds and the accepting extraction, 536 s of post-ECO,
258 s of GDS and 298 s of views; then `make handoff-update`,
`signoff run signoff/fbc_chip.toml --record` (3,495 s, DRC the longest)
beside the own checks, of which the strict antenna check took over 70 minutes at 4 threads without a result. Rel47, `make views NUM_CORES=12` of b70219f from an empty build folder,
took 104 s of synthesis, 1,248 s of global route and 192 minutes of detailed
routing before it was stopped.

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
standard cell within the reach), and the kit's antenna rule on the final
GDS with the macros' insides and a diffusion counting only from the metal
that joins it (`make antenna-strict`, about two hours on one core).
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
chain definition, test-mode pin map, BSDL and spare list (of rel42), and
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
- The frame timing repair: an early frame on the host's measured line
  length, a panel frame that ends at its host frame's count, and a start in
  the cycle of the first word, in the RTL, the specification, the interface,
  the reference model and the unit benches, with three bench tests that fail
  on the previous RTL and pass on the head (runs/frame-timing.rst).
- The frame count at the host's next line 0, the h_sync of a frame started
  early from the next line start, and vsync at the line that closes a frame
  at its own count, in the RTL, the crossings list, the specification, the
  interface, the reference model and the unit benches, with three bench
  tests and a line-buffer unit test that fail on the previous RTL and pass
  on the head (runs/frame-count.rst).
- The late-frame rule: a panel frame whose host frame has lost a line as an
  overflow ends at the next frame's due, so that after a drop of width and
  line length below the old frame's floor only the first frame of the new
  timing loses lines (runs/line-drop-below.rst), and a late frame whose
  lines the buffer holds runs to its end, so that every line is shown after
  a drop of the offset or of the line length to the floor or more
  (runs/late-frame-cut.rst). It is in the RTL, the specification, the
  interface, the bench (line_drop_below, offset_fall, line_timing C and
  random_timing, each failing on an earlier RTL) and the line buffer's unit
  bench (late_mark).
- RTL freeze, with the die for 56% in the specification (Floorplan, Die
  outline), now derived from rel25's routed cells: 2,500 um in the head
  (56.7% on rel27's last ECO database), where rel18 reached 57.4% and rel25
  58.1% in the die of 2,484 um.
- The flow estimates and extracts at sign-off's RC, and its extraction gives
  sign-off's slack exactly (runs/route-4.rst). Its layer values are fitted
  to the kit's extraction of this design's routes (runs/close-2.rst), and
  the ECO rounds repair on the extraction, buffering a macro pin whose
  driver is already the largest buffer (runs/close-3.rst). Release 1.1 ran
  three fixed rounds; the head repeats them until an extraction needs no
  repair, at most five (runs/release-1.2.rst).
- Spare cells: the plan in the specification (Floorplan, Spare cells), the
  placement stage that inserts them, the post-ECO groups for cells that the
  later repairs place beyond the reach, their list in doc/handoff with its
  rebuilt check, the integration notes, and `make spare-check` with its
  release fault, seen to fail on seven bad inputs (runs/own-checks.rst).
  It passes on rel25's final database.
- Scan: 16 chains stitched in placement order, with lockup latches and
  falling-edge heads. Their definition and the test-mode pin map are
  committed in doc/handoff, and sign-off compares them with the ones written
  from the final database. The shift simulation passes on the final
  netlist.
- Clock trees for core_clk, host_pclk and jtag_tck, with branches of their
  own for the falling-edge registers and the host capture registers, and a
  buffer beside the core_clk and jtag_tck pads; clock-pin slew met in every
  mode and corner (rel42, 85.0 ps at worst at the typical corner); a routed database with no router marker and no
  antenna violation; a GDS with the kit's seal ring and the flow's fill.
- The layout of the line-buffer repair of c4ae014 (rel25): setup, hold,
  slew, capacitance, DRC, LVS, IR, power, crossings, gate simulation and
  the hand-off files pass at sign-off, and every own check passes but
  utilization.
- The layout of the head, rel42: setup, hold, slew, capacitance, clock-pin
  slew, DRC, LVS, IR, power, gate simulation and the hand-off files pass at
  sign-off, and every own check passes but the strict antenna check,
  utilization at 57.5% included. Ties within 20 um by four rows share one
  tie cell, which took the tie cells from 4,454 to 2,052.
- Fast-corner hold, host capture skew, the jtag_tdo load, antennas and the
  die outline, missed in release-2 and met since release-1.0; utilization,
  port skew and capacitance, missed in release-1.0 and met since rel14;
  slow-corner setup and the macro input slews, missed in rel14 and met in
  rel16, rel17 and rel18.
- The hand-off views, the BSDL with its testbench, and the integration
  notes.
- The full sign-off run in every mode and level, SIGNOFF PASS in rel17
  and again in rel18, the release build of release 1.1, judged against
  rel17's record. runs/signoff.csv now holds rel42's figures.
- The release bars of release 1.1: `signoff run --release` on rel18 passes,
  with the lock, the three hand-off files rebuilt, the record, and a fault
  for each own check planted and caught (runs/release-1.1.rst).

Open:

- The head's RTL (1f5c64d) has no finished layout: rel47 (b70219f) stopped in
  detailed routing with five shorts against the Metal5 and TopMetal1 supply
  straps at the north edge of g_macro[5], where global route left 44 of its
  congestion items (runs/late-frame-cut.rst). No GDS, sign-off, own check
  or strict antenna check of the head's RTL exists, and the late-capture
  bound of b70219f has not run on a routed layout. The hand-off files in
  doc/handoff are those of rel42.
- Rel42, the last finished layout (0f9e768), is not signed off: its recorded sign-off
  run ends in SIGNOFF FAIL on crossings and clocks. The crossing is a
  capture-mode path from u_core.u_mbist.macro_fail_address[5], the tail of
  scan chain 9 in this placement, to boundary-scan cell 9, which the
  chain-tail entry of signoff/fbc_chip.toml did not name; the entry now
  names u_core.u_mbist, and `signoff run --only crossings,clocks` on rel42
  with that entry and signoff/pending passes crossings (27 of 27 items) and
  leaves clocks open on the pending row. The clocks item is capture-mode core_clk
  port skew at the slow corner, 0.699 ns against 0.6 ns: 19 of 4,898 port
  registers, BIST fail-address registers of g_macro[7], arrive up to
  3.174 ns against a mean of 2.475 ns behind the late-capture delay cells
  that the first ECO round gave their compare paths (-0.741 ns before it).
  It stands in signoff/pending. The late-capture step now adds a delay cell
  only to a register whose clock arrives at most 0.15 ns after its clock's
  mean at the slow corner (b70219f), which no finished layout has run yet.
  No `make release` has run on rel42.
- The strict antenna check (`make antenna-strict`) on rel42's GDS:
  no result on the final GDS, since its run ended with the session; on the routed database's GDS before the ECO, 18 items on the gates of _49140_ (sg13g2_nand3_1, up to 218.9) and fanout5468 (sg13g2_buf_1, 200.7), no macro net. It stands in signoff/pending.
- Capture mode in the flow's own report of rel42 reads -0.148 ns at the SCE
  pins of launch_data at the slow corner, where sign-off's slack check
  passes; the falling-edge registers stand within 0.301 ns (slow) and
  0.181 ns (fast) of the core_clk mean by the flow.
- Of the 768 diodes of gates on SRAM outputs, 107 stand over 20 um from
  their gate in rel42 (48.8 um at most), where the rows beside the read
  registers have no free site nearer; and 207 of the 2,835 macro diodes stay
  on the nets that a buffer left when it moved their pin.
- The inputs tied to a constant (A_DLY, A_BM, A_BIST_BM) get no diode; their
  shared tie cells stand beside the pins.
- The due that a replaced frame record passes on to the frame that replaces
  it is not tested on its own.
- After a drop of the line length to less than h_start + width + 16 of the
  frame before (F), that frame's remaining lines cannot take the new length
  L, and the first frame of the new timing can start up to (offset + 2) F / L
  lines after its line 0, so a large drop of both width and line length at a
  large offset drops its lines as overflows, and it ends early at the next
  frame's due. Its lines not yet sent are then lost, those that the buffer
  holds included (lines 38 and 39 of host frame 2 in line_drop_below A).
  The frames after it are whole (bench test line_drop_below).
- After a drop of the offset, or of the line length at a small offset, the
  frames that follow start when the frame before ends, up to about
  O + 2 - v_front lines after their line 0 for an old offset O, and their
  lag falls by v_front - 1 lines a frame (bench tests offset_fall and
  line_timing C). Every line is shown, but the lag of offset + 1 to
  offset + 2 lines holds only once it has fallen to it.
- The core counts a host line in at most 8,191 core cycles, so at h_total
  4,095 with host_pclk more than about 61 ppm slow both counts stop there,
  the two-line mean wraps to zero and the measure reads zero. A frame
  started early then runs lines of 4,096 clocks, and no drop is followed.
  The documents do not state it, and no test drives it.
- The host side's count of a frame's picture lines restarts only at the next
  frame's first picture line, so a frame without picture lines (outside the
  interface's legal timing, which asks for at least one) would report the
  count of the frame before. The host receiver's unit bench found it with a
  frame that the committed bench does not drive.
- The ECO round of rel24, with the falling-edge branch step and the clock
  pad buffer, stays in runs/trials/eco_round_rel24.tcl, outside the build
  and CI. It is flow/eco_round.tcl of bb33a06 and runs there. The head
  carries the pad buffer in its post-ECO stage.
- Release 1.2 is not signed off. The layout with the spares did not close:
  rel20's ECO stage stopped at its bound with setup at -1.761 ns at the slow
  corner (runs/release-1.2.rst).
- In release 1.1 nothing is pending at sign-off. Its thinnest margins are
  setup at the slow corner (+0.027 ns, in the decoder's unpacker), hold at
  the fast corner (+0.048 ns, from the host receiver to the boundary-scan
  register in shift and capture, a path that the head no longer checks for
  hold) and capture-mode port skew (0.578 ns against 0.6 ns), all in rel18
  as in rel17. Rel25's thinnest margins are setup at the slow corner
  (+0.075 ns), hold at the fast corner (+0.077 ns) and the capture setup
  from host_de to the falling-edge registers (+0.353 ns).
- A board must assert jtag_trst_n at power-up, or a start pulse left in the
  TAP could start an MBIST run after the core reset (see the interface
  document, Resets).
