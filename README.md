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

**Head: the panel frame count at line 0, and no layout signed off yet.**
The head mends four more faults of the panel frame timing, each on host
timing that the interface calls legal. A panel frame now learns its host
frame's line count at the host's next line 0 (the next host_vsync rise),
v_start lines before the next frame's first pixel, so a frame after a
shorter one starts on time and a missing line's request in the cycle of the
next frame's first word no longer abandons that frame's line 0. A record
loaded during a line of a frame started early sets h_sync from the next
line start, so no line has a second hsync pulse, and the line end that
closes a frame at its own count drops vsync like any other. Earlier repairs
of the same logic (an early frame on the host's measured line length, a
short frame's panel frame ending at its own count, a start in the cycle of
the first word, and the line buffer's slots and start rule) keep the panel
offset + 1 to offset + 2 lines behind the host whatever v_start is, unless
the line length drops between frames. The die
is 2,500 um for 56% utilization, and the falling-edge registers have a
balanced clock branch and a scan-enable gate of their own.

**No layout of the head has reached sign-off.** Build rel32 (commit
2f46da4, the head's RTL) routed with no router marker, but its ECO stage
could not close a packer path (-2.393 ns after its second round), because
the encoder's packer and the line buffer's write registers had settled in
the south channel and the spine beside it, and the falling-edge registers
stood up to +0.742 ns from the core_clk mean on its first extraction. The
head (d526e76) holds the write registers and the read registers that
several macro channels share in the centre band during global placement.
Its build rel32b routed with no router marker, and its first extraction
read -0.470 ns of setup at the slow corner (rel32: -1.443 ns), with the
falling-edge registers within 0.32 ns of the core_clk mean and 56.5%
utilization outside the macros, by scripts outside sign-off.
Its ECO stage stood at -0.146 ns on its third extraction, on the
half-cycle path from the MBIST busy flag to a falling-edge macro enable
register, when the build was stopped, so it reached neither the GDS nor
sign-off (runs/frame-count.rst). Rel25 (commit c4ae014), the layout of the
RTL before these repairs, stays the last one judged by sign-off: SIGNOFF OPEN
on capture port skew, with utilization at 58.1%.
[runs/frame-count.rst](runs/frame-count.rst),
[runs/frame-timing.rst](runs/frame-timing.rst) and
[runs/panel-start.rst](runs/panel-start.rst) record the repairs, their tests
and their builds.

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

No layout of the head has reached sign-off, so the sign-off figures below
come from run rel25, the full `signoff run --record` on the build of commit
c4ae014 (the RTL before the frame timing repair, in the die of 2,484 um),
which wrote [runs/signoff.csv](runs/signoff.csv); the own checks ran on the
same database, netlist and layout. Where rel27 (commit 5cee1dc, the die of
the head) or rel32 (commit 2f46da4, the head's RTL) measured a figure by the
flow, it is named. Release 1.1's figures (rel18) are in
[runs/release-1.1.rst](runs/release-1.1.rst), and they are named below where
they differ.

| Target | Specification | Measured | Run |
|---|---|---|---|
| func and bist setup, slow corner | met | met, +0.075 ns (rel18: +0.027 ns) | rel25 (c4ae014) |
| setup, typical corner | met | met, +1.300 ns | rel25 (c4ae014) |
| hold, fast corner | met | met, +0.077 ns (rel18: +0.048 ns) | rel25 (c4ae014) |
| shift and capture | met | met; capture setup +0.353 ns at the slow corner, from host_de to the SE pins of the falling-edge registers | rel25 (c4ae014) |
| throughput (bench_line_cycles) | at most 2,560 | 2,560 | rel25 (c4ae014) and CI |
| cells | 32,000 planned, 64,000 ceiling | 27,489 logic cells at synthesis; 42,586 placed, 759,325 um2 | rel25 (c4ae014) |
| die | at most 2,508 um (6,290,064 um2), 88 pads | 2,500 um in the head (rel27, rel32); 2,484 um in rel25 | rel32 (2f46da4), rel25 (c4ae014) |
| utilization outside the macros | 56% within 2 points | 56.7% on rel27's last ECO database, before its post-ECO spares; **not met in rel25: 58.1% routed** (rel18: 57.4%) | rel27 (5cee1dc), rel25 (c4ae014), own check |
| scan | 16 chains within 2% in shift cycles | 343 shift cycles on each, 1 lockup latch; shift simulation passes on the final netlist | rel25 (c4ae014), own checks |
| MBIST | under 50,000 cycles, passes on the final netlist | 21,987 core cycles through the TAP; passes, and names an injected fault in macro 7 | rel25 (c4ae014), own check |
| routing | no router marker, no antenna violation | none | rel25 (c4ae014) |
| DRC with density, LVS | clean | clean | rel25 (c4ae014) |
| static IR at the workload | 1.6% per rail | 0.483% VDD, 0.414% VSS | rel25 (c4ae014) |
| static IR at the MBIST activity (DR-9) | 1.6% per rail | 0.735% VDD, 0.577% VSS of 1.08 V at 100.0 mW | rel25 (c4ae014), own check |
| power at the workload | reported | 86.4 mW | rel25 (c4ae014) |
| TopMetal2 spacing (TM2.bR) | 5 um beside shapes over 5 um | met | rel25 (c4ae014), own check |
| slew, capacitance | Liberty and SDC | met in every mode and corner (rel23: the jtag_tck pad's output at 1.413 ns and 515.8 fF, before the post-ECO stage buffered it) | rel25 (c4ae014) |
| clock-pin slew at typical | 150 ps | met | rel25 (c4ae014) |
| port skew | 0.6 ns in capture, 0.521 ns for host_pclk | **not met in capture in rel25: 1.028 ns at the slow corner and 0.760 ns at the typical one** (80 and 11 falling-edge launch registers over), pending; met in the other modes and at the fast corner. Rel27's last extraction: falling-edge registers -0.211 ns (slow) and -0.219 ns (fast) from the core_clk mean; rel32's first ECO extraction: +0.742 ns (slow) and +0.278 ns (fast), both by the flow and not by sign-off | rel25 (c4ae014), rel27 (5cee1dc), rel32 (2f46da4) |
| testbench on RTL, gates and final netlist | all runs pass | 17 of 17 bench items on the head's RTL; 24 of 24 gate runs on rel25's netlists | signoff run --only at the head, rel25 (c4ae014) |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 100% of the mutants and of the control mutants; 99.1% lines, 98.7% branches, with one branch that no record can reach excluded (signoff/fbc_chip.toml) | signoff run --only at the head's RTL |
| four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | rel25 (c4ae014), own check |
| clock-domain crossings | listed, verified where possible | pass | rel25 (c4ae014) |
| boundary scan against the BSDL | EXTEST and SAMPLE/PRELOAD in BSDL order | passes on the RTL (CI) and the final netlist | rel25 (c4ae014), own check |
| hand-off views | built and readable | GDS, netlists, LEF, Liberty at 3 corners, SPEF at 3 RC corners, SDC per mode; read back | rel25 (c4ae014), own check |
| panel start and line slots | every line shown on legal host timing | 17 of 17 bench items, among them the run with a 30-line back porch, 6-line frames, frames of changing length, an offset drop, changes of line length with early starts, a short frame after long ones, a start in the first word's cycle, long back porches after a short frame, hsync widths that change with early starts, vsync at a frame's own end and a record loaded at a line end | signoff run --only at the head |
| spare cells | every standard cell within 270 um of a spare of each kind | 48 groups (45 placed, 3 after the ECO), 528 cells; farthest cell 247.0 um from an inverter spare | rel25 (c4ae014), own check |
| ECO stage | converges within 5 rounds | **not met in rel32**: -2.393 ns after the second round's repair, in the encoder's packer, stopped; **not met in rel27**: -0.010 ns on the sixth extraction, host_de to falling-edge SE; rel23 converged after 2 rounds, +0.078 ns setup and +0.077 ns hold | rel32 (2f46da4), rel27 (5cee1dc), rel23 (486fe34), whose ECO stage rel25 reused |
| ECO stage, release 1.2 | converges within 5 rounds | not met: setup -1.761 ns at the slow corner when the bound stopped it | rel20 (9db3efc), flow extraction |

The cell counts differ in what they count. Sign-off's synth_cells of 30,049
counts the flow's flat synthesis with the 64 signal pads, and its
logic_cells of 27,489 leaves out the buffers that the flow removes, the ties
and the pads. The final database of rel25 holds 42,586 placed cells, which
add tie cells, repair buffers, the clock trees, hold and delay cells,
antenna diodes, the spares and one lockup latch (doc/integration.rst, Cell
counts).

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
that stopped rel32b's ECO stage (runs/line-drop.rst).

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
at its default of 8 threads, at c74f5be 16.1 minutes alone at 8
threads, at db31573 11.2 minutes at 8 threads in a clean clone with an
empty HOME, and at 5e4a08f 18.8 minutes at NUM_CORES=3 in a clean clone with
an empty HOME, beside rel32b's detailed route at 12 threads.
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
stopped, so no build of the head has reached the GDS.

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
  mode and corner (rel25); a routed database with no router marker and no
  antenna violation; a GDS with the kit's seal ring and the flow's fill.
- The layout of the line-buffer repair of c4ae014 (rel25): setup, hold,
  slew, capacitance, DRC, LVS, IR, power, crossings, gate simulation and
  the hand-off files pass at sign-off, and every own check passes but
  utilization.
- Fast-corner hold, host capture skew, the jtag_tdo load, antennas and the
  die outline, missed in release-2 and met since release-1.0; utilization,
  port skew and capacitance, missed in release-1.0 and met since rel14;
  slow-corner setup and the macro input slews, missed in rel14 and met in
  rel16, rel17 and rel18.
- The hand-off views, the BSDL with its testbench, and the integration
  notes.
- The full sign-off run in every mode and level, SIGNOFF PASS in rel17
  and again in rel18, the release build of release 1.1, judged against
  rel17's record. runs/signoff.csv now holds rel25's figures.
- The release bars of release 1.1: `signoff run --release` on rel18 passes,
  with the lock, the three hand-off files rebuilt, the record, and a fault
  for each own check planted and caught (runs/release-1.1.rst).

Open:

- No layout of the head has reached sign-off, and no `make release` has run
  on a build of the head. Rel32 (2f46da4) routed with no router marker, but
  its ECO stage could not close a path in the encoder's packer, whose
  registers had settled in the south channel and the spine beside it
  (-2.393 ns after the second round's repair, which only sizes and swaps
  pins). The head (d526e76) holds the line buffer's write and read registers
  in the centre band during global placement; its build rel32b reached
  -0.851 ns at global route (rel32: -1.095 ns) and -0.470 ns on its first
  extraction after a clean detailed route. Its ECO stage stood at -0.146 ns on
  its third extraction (MBIST busy to launch_men[3]) when the build was
  stopped (runs/frame-count.rst). Rel27's ECO stage
  (5cee1dc) stopped 0.010 ns short on host_de to the falling-edge SE pins,
  which the head feeds from a buffer at the pad (runs/frame-timing.rst).
- Capture-mode port skew (signoff/pending). Since capture times scan_en to
  every SE pin, every core_clk register is a capture port register. In
  rel25, the last layout that sign-off judged, the 103 falling-edge
  registers stood up to 1.028 ns after the core_clk mean at the slow corner
  and 0.760 ns at the typical one, against 0.6 ns. The balanced branch put
  them within 0.22 ns of the mean on rel27's last extraction, but rel32's
  first ECO extraction read +0.742 ns (slow), with those registers spread
  between the south channel and the centre band; rel32b, with the write
  registers held in the centre band, read +0.410 ns at global route and
  -0.315 ns (slow) and -0.204 ns (fast) on its first extraction. These are
  the flow's figures, and no sign-off run has judged the head.
- Utilization outside the macros (signoff/pending, own check): 58.1% in
  rel25. The die of 2,500 um gives 56.7% on rel27's last ECO database and
  56.5% on rel32b's routed database, but the check has not run on a final
  database of the head.
- A host word that a full FIFO refuses takes its line start with it
  (fbc_host_capture marks only the DE rise, and fbc_async_fifo drops a
  refused word with its marker), where the interface passes the markers to
  the next word written. The bench's overflow run showed it, and the frame
  end was made independent of it, but the receiver is not mended.
- The due that a replaced frame record passes on to the frame that replaces
  it is not tested on its own.
- After a drop of the line length to less than h_start + width + 16 of the
  frame before (F), that frame's remaining lines cannot take the new length
  L, and the next frame's lag can reach (offset + 2) F / L lines, so a large
  drop of both width and line length at a large offset drops lines as
  overflows. The specification and the interface say so, and no test drives
  such a drop.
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
