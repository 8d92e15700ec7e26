Runs
====

Each row is a run that decided something. Placement figures are at the slow
corner in func mode, with placement parasitics, ideal clocks, 5% derates and
0.26 ns setup uncertainty (0.694 ns on half-cycle core_clk paths). Hold is
before any hold repair. Area is the standard-cell area after the stage, and
utilization is the cells' share of the core outside the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth-1
     - 8580443 with the codec files then uncommitted
     - synthesis, CANDIDATES 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,252 cells, 442,725 um2
   * - sweep-1
     - edfecfc
     - synthesis, CANDIDATES 4 to 8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,451 to 21,812 cells
   * - placement-0
     - uncommitted flow and RTL
     - detailed placement
     - -0.952
     - -1.987
     - not read
     - not run
     - not run
     - 48.6%, core set by the pad ring
   * - placement-1
     - 11644d7, repeated by CI at 29f3152
     - detailed placement
     - +0.026
     - 0.000
     - +0.230
     - not run
     - not run
     - 461,652 um2 at synthesis, 53.2%

   * - route-1
     - 624b55d
     - detailed route, capped at 9 passes, not clean
     - +0.007 after the tree; -1.382 at global route
     - 0.000 after the tree; -54.9 at global route
     - +0.096 fast after the tree
     - 452 at global route
     - 9,338 router markers
     - 58.9% after tree and repair
   * - grt-2a
     - 6aa7d60's stages with the RTL of da2a85e (trial)
     - global route
     - -1.526 at global route
     - -208.6 at global route
     - -1.005 fast at global route
     - 2,601
     - not run
     - not read
   * - grt-2c
     - 6aa7d60
     - global route, launch registers by group
     - -4.148 at global route
     - -557.8 at global route
     - -0.286 fast at global route
     - 248
     - not run
     - not read
   * - route-2
     - b4eaacb (RTL of 3ef7854)
     - detailed route, antenna ECO, GDS
     - -2.916 slow, sign-off
     - -540.3, sign-off
     - func and bist met; test modes in runs/signoff-1.rst
     - 137 at global route
     - 0 router markers
     - 721,146 um2 after the tree, 54.8%
   * - signoff-1
     - b4eaacb, route-2's database and GDS
     - full sign-off run
     - -2.916 slow
     - -540.3
     - -0.573 in shift and capture; func and bist met
     - n/a
     - 3,104 NW.b1 markers; LVS clean
     - 725,337 um2
   * - release-1
     - 5563b55, rebuilt from an empty folder
     - full sign-off run
     - -2.920 slow, sign-off
     - -316.5, sign-off
     - func and bist met; shift and capture -0.869, removal -2.347
     - 159 at global route
     - 0 router markers; DRC and LVS clean
     - 737,690 um2, 56.02%
   * - grt-3a
     - release-1's placement (5563b55) with trial repairs
     - global route, wires 1.6 times longer in the repairs
     - -1.628 at global route
     - -21.3 at global route
     - -0.479 fast at global route
     - 395
     - not run
     - 780,401 um2, 59.3%
   * - grt-3b
     - as grt-3a
     - global route, 400 um repeaters, no rebuffering, clock pad buffer
     - -1.617 at global route
     - -123.0 at global route
     - -0.927 fast at global route
     - 2,134
     - not run
     - 807,729 um2, 61.3%
   * - grt-3c
     - as grt-3a, the repairs of b22e472
     - global route, no rebuffering, no 400 um repeaters
     - -0.337 at global route
     - -8.6 at global route
     - -0.596 fast at global route
     - 319
     - not run
     - 776,349 um2, 59.0%
   * - release-2
     - b22e472 and 37dad4a, rebuilt from an empty folder by make signoff
     - full sign-off run and own checks
     - -1.124 slow, sign-off
     - -73.3, sign-off
     - -0.045 fast in every mode; removal and crossings holds met
     - 219 at global route
     - 0 router markers; DRC and LVS clean; 1 antenna net
     - 790,841 um2, 54.9%
   * - grt-4a
     - a41283f with the flow of 2b74455 at density 0.65
     - global route, repair stopped in incremental routing
     - -2.037 at global route before repair
     - -303.2 before repair
     - -0.377 fast before repair
     - 71
     - not run
     - not read
   * - grt-4b
     - as grt-4a, density 0.80, clock tree of a41283f
     - global route, repaired and routed again
     - -0.844 at global route
     - -152.9 at global route
     - -0.434 fast at global route
     - 755
     - not run
     - not read
   * - grt-4c
     - as grt-4a, density 0.80, routability-driven
     - global route, repaired and routed again
     - -0.642 at global route
     - -4.8 at global route
     - -0.485 fast at global route
     - 705
     - not run
     - not read
   * - grt-4d
     - as grt-4a, density 0.72, clock branches
     - global route, repaired and routed again
     - -0.435 at global route
     - -12.8 at global route
     - -0.100 fast at global route
     - 132
     - not run
     - not read
   * - grt-4e
     - grt-4d with a tree on every net into several macros
     - global route before repair
     - -3.321 at global route before repair
     - -2,447 before repair
     - -1.103 slow before repair
     - 1,779
     - not run
     - not read
   * - grt-4f
     - grt-4d with trees on the two BIST data nets (the flow of 2b74455)
     - global route, repaired and routed again
     - -0.703 at global route
     - -1.7 at global route
     - -0.099 fast at global route
     - 172
     - not run
     - not read
   * - close-1
     - 966c68b (clone of b1b9af7, fast-forwarded during the tree stage), rebuilt from an empty folder by make signoff
     - full sign-off run and own checks
     - -1.068 slow, sign-off
     - -9.25, sign-off
     - -0.035 fast in every mode
     - 172 at global route
     - 0 router markers; DRC and LVS clean; no antenna net
     - 731,608 um2, 52.4%
   * - eco-2
     - close-1's ECO database, a second repair on its extraction (fbb8e06, reverted)
     - ECO rerouted, extracted
     - -2.657 slow, flow constraints
     - -145.3
     - +0.030 fast
     - n/a
     - 0 router markers
     - not read
   * - eco-3
     - close-1's routed database, ECO with unchanged cells locked (4147776)
     - ECO rerouted, extracted
     - -0.328 slow, func
     - -3.76
     - -0.033 fast
     - n/a
     - 0 router markers; no antenna net
     - not read
   * - eco-4
     - as eco-3, and delay cells on the hold leftovers (d22da8f)
     - ECO
     - not extracted
     - not extracted
     - 2 delay cells placed
     - n/a
     - not read
     - not read
   * - grt-4g
     - close-1's flow with a buffer beside each column and band group of macro pins
     - global route before repair
     - -4.262 before repair
     - -3,626 before repair
     - -1.337 fast before repair
     - 2,217
     - not run
     - not read
   * - release-1.0
     - d22da8f (clone of 4147776, fast-forwarded during detailed routing), rebuilt from an empty folder by make signoff
     - full sign-off run and own checks
     - -0.449 slow, sign-off
     - -6.16, sign-off
     - +0.025 fast, met in every mode
     - 172 at global route
     - 0 router markers; DRC and LVS clean; no antenna net
     - 731,662 um2, 52.4%
   * - eco-5
     - release-1.0's final database, repair_design and sizing on its extraction (trial, not committed)
     - ECO reroute, extracted
     - -1.96 slow, flow constraints
     - -8.35
     - not read
     - n/a
     - not read
     - not read
   * - eco-6
     - release-1.0's final database, drivers sized and macro outputs buffered on its extraction
     - ECO reroute, extracted
     - -0.03 slow, flow constraints
     - -0.04
     - not read
     - n/a
     - not read
     - not read
   * - c2
     - 0c9cb90 without the reset-bypass bound, at 8 threads; ECO rounds of e6b39de at 4
     - both ECO rounds
     - -0.722 at global route, -0.216 routed, -0.157 after ECO round 1 (apart from panel outputs)
     - -93.8 at global route
     - -0.046 fast routed, +0.042 after ECO round 1
     - 193 at global route
     - 0 router markers
     - not read
   * - rel11
     - 0c9cb90, clean clone, stopped after global route
     - global route
     - -1.025 slow
     - -63.1
     - -0.376 fast
     - 198
     - not run
     - not read
   * - c3
     - rel11's placement, tree stage of cce9d03
     - clock tree
     - +0.020 slow
     - 0.000
     - +0.081 fast
     - n/a
     - n/a
     - not read
   * - rel13
     - 99ac403 (clone of cce9d03, fast-forwarded during placement), rebuilt from an empty folder by make signoff
     - full sign-off run and own checks
     - -0.482 slow, sign-off
     - -1.126, sign-off
     - +0.064 fast, met in every mode
     - 169 at global route
     - 0 router markers; DRC and LVS clean; no antenna net
     - 748,500 um2, 57.3%
   * - c3b
     - rel11's placement, tree stage of 5d5770c
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not read
   * - rel14
     - 5d5770c (its flow is 52c8f41 on main), rebuilt from an empty folder by make signoff
     - full sign-off run and own checks
     - -0.318 slow, sign-off
     - -0.322, sign-off
     - met in every mode
     - 166 at global route
     - 0 router markers; DRC and LVS clean; no antenna net
     - 749,198 um2, 57.4%
   * - c4
     - rel14's routed database, ECO of 0b234bf (trial)
     - ECO, two rounds, final database extracted by the flow
     - +0.01 slow, flow's extraction (core_clk)
     - 0.000 (core_clk)
     - +0.059 fast
     - n/a
     - 0 router markers; one macro input at its fast limit
     - not read
   * - c5
     - c4's first-round database, ECO of 9eb3cef (trial)
     - ECO, second and third rounds, final database extracted by the flow
     - +0.03 slow, flow's extraction (core_clk)
     - 0.000 (core_clk)
     - +0.059 fast
     - n/a
     - 0 router markers; no macro pin over its limit
     - not read
   * - rel16
     - 9eb3cef, rebuilt from an empty folder by make signoff
     - full sign-off run and own checks
     - +0.027 slow, sign-off
     - 0.000, sign-off
     - +0.048 fast, met in every mode
     - 166 at global route
     - 0 router markers; DRC and LVS clean; no antenna net
     - 749,413 um2, 57.4%
   * - rel17
     - df2776e (flow of 9eb3cef, without the pending list), rebuilt from an empty folder by make signoff
     - full sign-off run and own checks, SIGNOFF PASS
     - +0.027 slow, sign-off
     - 0.000, sign-off
     - +0.048 fast, met in every mode
     - 166 at global route
     - 0 router markers; DRC and LVS clean; no antenna net
     - 749,413 um2, 57.4%
   * - rel18
     - 09e2a79 (release 1.1, flow of 9eb3cef), rebuilt from an empty folder by make signoff, then make release
     - full sign-off run and own checks, SIGNOFF PASS; release run, SIGNOFF PASS
     - +0.027 slow, sign-off
     - 0.000, sign-off
     - +0.048 fast, met in every mode
     - 166 at global route
     - 0 router markers; DRC and LVS clean; no antenna net
     - 749,413 um2, 57.4% (final DEF identical to rel17's)
   * - w2
     - 8895a84 (one tie cell per group), placement at 4 threads, later stages at 8
     - ECO stage, stopped in its fourth round
     - -0.071 slow, flow extraction of eco_3
     - -0.122
     - +0.057 fast
     - 235 at global route
     - 0 router markers
     - spares 5,969 um2 added at placement
   * - w2b
     - 9db3efc, the ECO stage alone on w2's routed database, 4 threads
     - ECO stage, stopped at its bound after five rounds
     - -0.054 slow, flow extraction of eco_5
     - -0.079
     - +0.057 fast
     - n/a
     - 0 router markers
     - n/a
   * - w2c
     - 9db3efc, w2b's last database with one macro clock chain buffer taken out (runs/trials)
     - ECO trial, one cell, rerouted and extracted
     - -0.054 slow (unpacker; SRAM read paths from -0.025 to +0.11)
     - -0.054
     - +0.057 fast
     - n/a
     - 0 router markers
     - n/a
   * - rel19
     - 994163d, make signoff from an empty folder
     - stopped in detailed routing once w2 had shown the ECO miss
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rel20
     - 9db3efc (release 1.2 candidate), make signoff from an empty folder
     - ECO stage, ended at its bound after five rounds (make itself was ended earlier by a stray signal, runs/release-1.2.rst)
     - -1.761 slow, flow extraction of eco_5
     - -6.800
     - +0.051 fast
     - 306 at global route
     - 0 router markers in every round
     - spares 6,652 um2 added at placement (0.51%)
   * - panel-a
     - working tree before 718a129 (single due, equality due), flow of 06ffaae with the chain step
     - first ECO round, stopped in its antenna repair
     - -0.456 slow at the first extraction (read path -0.110)
     - -3.455
     - -0.224 fast
     - n/a
     - 0 router markers
     - trial of the chain step
   * - rel21
     - d27e151, make signoff from an empty folder
     - stopped in global routing for the equality due
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rel22
     - e340dc1, make signoff from an empty folder, pulled to f0307b6 before the ECO stage
     - second ECO round, stopped (runs/panel-start.rst)
     - -0.153 slow, second extraction
     - -0.221
     - +0.075 fast
     - n/a
     - 0 router markers
     - 45 spare groups, 6,369 um2
   * - rel22b
     - 787d321, rel22's stages up to detailed routing (inputs unchanged), its own ECO stage
     - third ECO round, stopped
     - -0.017 slow at the second extraction, -0.135 at the third
     - -0.034
     - +0.075 fast
     - n/a
     - 0 router markers
     - the same placement
   * - rel22c
     - 3f30e3b, rel22's stages up to detailed routing, its own ECO stage
     - first ECO round when this work stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the same placement
   * - rel23
     - 486fe34, rel22's stages up to detailed routing, its own ECO stage and the rest
     - sign-off, failing on capture port skew, the jtag_tck pad's slew and capacitance, a stale pending row and the record; the spare check fails
     - +0.078 slow
     - 0.000
     - +0.077 fast
     - n/a
     - clean
     - 758,850 um2, 58.1%
   * - rel24
     - bb33a06, rel22's stages up to detailed routing, its own ECO stage
     - second ECO round, stopped
     - -0.181 slow at the second extraction
     - -0.796
     - +0.048 fast
     - n/a
     - n/a
     - the same placement
   * - rel25
     - c4ae014, rel23's stages up to the ECO rounds (inputs unchanged), post-ECO stage and the rest
     - sign-off, SIGNOFF OPEN on capture port skew (pending); the utilization check fails at 58.1%
     - +0.078 slow
     - 0.000
     - +0.077 fast
     - n/a
     - clean
     - 759,325 um2, 58.1%, 48 spare groups
   * - cts-a
     - c4ae014 with the falling-edge branch of 3747392 before its 0.3 ns aim, rel25's placement
     - global route, capture mode measured
     - -0.519 slow, func
     - -32.7
     - +0.105 slow
     - not read
     - n/a
     - the same placement
   * - rel26
     - 5cee1dc without 3747392 (its revert), empty build folder
     - fourth ECO round, stopped: A_BIST_MEN of g_macro[11] at -0.16 ns after three rounds
     - -0.161 slow at the fourth extraction
     - -0.320
     - +0.050 fast
     - 508 at global route
     - 0 router markers
     - 2,500 um die
   * - rel27
     - 5cee1dc, empty build folder
     - ECO stage, failed at its bound: host_de to falling-edge SE at -0.010 ns on the sixth extraction
     - -0.010 slow at the sixth extraction
     - -0.013
     - +0.056 fast
     - 480 at global route
     - 0 router markers, 0 antenna nets
     - 56.7% on the last ECO database, 2,500 um die
   * - rel28
     - 27ec18b, rel27's stages through the clock tree (inputs unchanged)
     - detailed route (14 threads, 2,570 s), stopped as the ECO stage began
     - -0.424 slow at global route
     - -13.3
     - -0.257 slow, -0.441 fast, before the ECO
     - not read
     - 0 router markers, 1 antenna net
     - the same placement
   * - rel32a
     - 397bab7, from an empty folder, 12 threads
     - global route, stopped in detailed route
     - -3.139 slow at global route, decoder unpacker
     - -160.7
     - -0.104 slow, -0.263 fast, before the ECO
     - 292 before repair
     - not run
     - 23,324 cells at synthesis
   * - rel32
     - 2f46da4, rel32a's synthesis and floorplan (inputs unchanged)
     - ECO stage, stopped after its second round
     - -1.095 slow at global route; -1.443 routed; -2.393 after the second ECO repair
     - -37.3 at global route
     - +0.025 slow, -0.200 fast at global route
     - 163 before repair
     - 0 router markers, 2 antenna nets
     - projected utilization 60.9% at floorplan
   * - rel32b
     - d526e76, rel32's synthesis and floorplan (inputs unchanged)
     - ECO stage, stopped in its third round
     - -0.851 slow at global route; -0.470 routed; -0.146 on the third ECO extraction
     - -22.4 at global route; -1.025 on the third ECO extraction
     - +0.057 slow, -0.187 fast at global route; +0.218 slow, +0.072 fast on the third ECO extraction
     - 307 before repair
     - 0 router markers, 1 antenna net
     - 56.5% routed, before the ECO (own check)
   * - rel36
     - 0ec3353 (flow), empty build folder, 12 threads
     - GDS and views; the ECO stage converged after 3 rounds
     - -0.295 slow at global route; -0.326 routed; +0.094 on the accepted extraction
     - n/a
     - +0.077 on the accepted extraction
     - 284 before repair
     - 0 router markers, 0 antenna nets; 2 nets over the kit's antenna rule measured on the GDS with the macros' insides (runs/antenna.rst)
     - 56.8% (own check)
   * - rel39
     - 18d7684 (flow), empty build folder, 12 threads to the tree, 14 after
     - GDS, views and sign-off; SIGNOFF FAIL on capacitance (2 pins) and clock-pin slew at typical (1 pin)
     - -0.467 slow at global route; -0.421 on the first ECO extraction; +0.112 at sign-off
     - -1.961 at global route
     - +0.074 slow, -0.135 fast at global route; +0.053 fast at sign-off
     - 253 before repair, 262 after
     - 0 router markers, 1 antenna net after detailed routing, 0 after the ECO; DRC and LVS clean; strict antenna check not finished
     - 58.6% (own check)
   * - rel42
     - 0f9e768 (RTL and flow), empty build folder, 12 threads
     - GDS, views and sign-off; SIGNOFF FAIL on crossings (one unlisted chain-tail crossing, listed since) and capture-mode port skew (0.699 ns against 0.6 ns)
     - -0.354 slow at global route; -0.741 on the first ECO extraction; +0.059 at sign-off
     - -2.222 at global route
     - +0.137 slow, -0.142 fast at global route; +0.053 fast at sign-off
     - 540 before repair, 678 after
     - 0 router markers, 1 antenna net after detailed routing, 0 after the ECO; DRC and LVS clean; strict antenna check without a result on the final GDS (ended with its session); 18 items at 200.7 to 218.9 on the routed database's GDS
     - 57.5% (own check)
   * - rel47
     - b70219f (RTL of 1f5c64d), empty build folder, 12 threads
     - detailed route, stopped after 192 minutes in its third pass
     - -0.402 slow at global route
     - -23.809 at global route
     - +0.164 slow, -0.201 fast at global route
     - 262 before repair, 268 after, 44 congestion items at the north edge of g_macro[5]
     - 3 shorts after the first pass, 5 after the second, all with the supply straps on Metal5 and TopMetal1 at the north edge of g_macro[5]
     - not measured

Records:

- ``synthesis-1.rst``: first synthesis, cells by unit, and the CANDIDATES sweep.
- ``placement-1.rst``: the first placements on the designed floorplan, from
  -0.952 ns to +0.026 ns, and the core sizing.
- ``route-1.rst``: the clock tree and a first routing that did not converge.
- ``route-2.rst``: TopMetal1 tracks, macro blockages, the read-data OR by
  channel, and a clean detailed route judged one corner at a time.
- ``signoff-1.rst``: the first full sign-off run, its failures and fixes.
- ``release-1.rst``: the clean rebuild with those fixes and its full
  sign-off run.
- ``route-3.rst``: repairs that see the routed wire lengths, judged at
  global route (grt-3a to grt-3c), and the placer's refusal of a region.
- ``release-2.rst``: the rebuild with those repairs and its full sign-off
  run.
- ``route-4.rst``: sign-off's RC in the flow, placement density, repair on
  the global route, macro data trees and clock branches (grt-4a to grt-4f).
- ``release-1.0.rst``: the closing builds close-1 and release-1.0, and the
  ECO trials eco-2 to eco-4 and grt-4g between them.
- ``close-2.rst``: layer values fitted to the extraction (rc-fit), the ECO
  trials eco-5 to eco-7, the partial builds c2, rel11, c3 and c3b, and the
  clean builds rel13 and rel14.
- ``close-3.rst``: macro input buffers (trial c4), a third ECO round (trial
  c5), and the clean builds rel16 and rel17, the closing build.
- ``release-1.1.rst``: the release build rel18 of release 1.1 and its
  release run, with the faults planted.
- ``release-1.2.rst``: the spares, the converging ECO stage, trials w2 and
  w2b, the macro clock trial w2c, the release build rel20 that did not
  close, and the cause of the
  3-byte difference between the placed databases of rel17 and rel18.
- ``panel-start.rst``: the line buffer and panel start repair, its tests,
  the test-mode constraints, the trial panel-a, the builds rel21 to rel22c
  that did not close, and rel23 to rel25, which reached sign-off.
- ``frame-timing.rst``: the early frame's line timing, the frame end at its
  host frame's count and the start in the first word's cycle, their tests,
  the capture port skew trial cts-a, and the builds rel26 to rel28.
- ``frame-count.rst``: the frame count at the host's next line 0, one hsync
  pulse a line and vsync at the closing line, their tests, and the builds
  rel32a, rel32 and rel32b.
- ``line-drop.rst``: the line-length drop repair, the registered BIST
  access block and their tests.
- ``line-drop-below.rst``: the late-frame rule after a drop of width and
  line length below the old frame's floor, its tests, and build rel42.
- ``late-frame-cut.rst``: the late mark that follows only a drop of the host
  frame's own line, its tests, and build rel47.
- ``antenna.rst``: the kit's antenna rule measured on the GDS with the
  macros' insides, the diodes beside every SRAM signal pin and every gate on
  an SRAM output, the strict antenna check, and build rel39.
- ``gpl-timing-driven.rst``: the OpenSTA abort of timing-driven placement
  and its reproducer.
- ``own-checks.rst``: the bad input on which each own check failed.
- ``trials/``: scripts that no build of the head runs: the macro clock
  chain trial w2c (at 9db3efc) and rel24's ECO round (``eco_round_rel24.tcl``,
  flow/eco_round.tcl at bb33a06).
- ``placed.png``: the placed design of placement-1 (power nets hidden).
- ``placed_units.png``: the placement of rel13, rel14, rel16, rel17 and rel18 (the same placement) coloured by unit.
- ``placed_spares.png``: rel20's placement coloured by unit, with the spare
  groups in cyan (drawn 5 um larger each way).
- ``routed_violating.png``: route-1's routing, with its router violations.
- ``routed.png``: the routed layout of rel25, the last build that reached
  sign-off (supply nets hidden).
