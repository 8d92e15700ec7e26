Drop of width and line length below the old frame's floor, and layout rel42
===========================================================================

A drop of both the width and the line length to a length L below
h_start + width + 16 of the frame before (F) is legal host timing. The lines
left of the old panel frame cannot be shorter than F, so the first frame of
the new timing starts late and loses lines beyond the buffer. The documents
allow that much. The fault was that every later frame lost lines too.

Cause and fix
-------------

fbc_panel_tx took the next frame only at the line end of the running frame's
closing line, and a panel frame always ran its v_start + v_active + 1 lines.
The lag that the old frame's long lines left carried into the next frames
and wore off only by the v_front - 1 lines by which a host frame outlasts its
panel frame. From 200 to 100 clocks at offset 20 and a front porch of 2,
frames 3 to 17 each lost 16 to 24 lines.

The line buffer now counts the host line starts between a frame's due and
its take, and a frame taken two host line starts or more after its due is
late. The panel ends a late frame at the first line end after the next frame
falls due, and the next frame's take empties the late frame's slots. On legal
timing without such a drop a frame is taken within one host line of its due,
and a frame taken one line late still ends before the next due, since the
front porch of two lines leaves a line to spare (specification, Panel interface and timing;
interface, Panel interface and Requests that meet).

Tests
-----

.. list-table:: Bench runs on the RTL before the change (5326611) and after it (0f9e768), Verilator
   :header-rows: 1

   * - Test
     - Case
     - Before
     - After
   * - line_drop_below A
     - width 144, h_total 200, then width 32, h_total 100; offset 20, v_front 2
     - 52 errors with B; frames 3 to 6 start 39.05 to 36.05 host lines after
       their host_vsync (due at about 21) and show 20 to 24 of 40 lines
     - pass; frames 3 to 6 start 21.05 lines after it and are whole; frame 2
       shows 12 lines as sent and 11 black
   * - line_drop_below B
     - width 1,280, h_total 1,400, then width 640, h_total 700; v_front 3
     - frames 3 to 6 start 34.27 to 28.27 lines after host_vsync and show 19
       to 24 of 40 lines
     - pass; frames 3 to 6 start 21.27 lines after it and are whole; frame 2
       shows 13 lines as sent and 15 black
   * - line_timing C
     - width 256, h_total 320, then width 64, h_total 140; offset 4
     - frame 3 whole, frame 4 starts 2.95 panel lines after its due, lag 7.95
       host lines (the test now fails there)
     - pass; frame 3 ends after 39 of 40 lines at frame 4's due, frames 4
       and 5 start 0.95 panel lines after their due, lag 5.95
   * - overflow (first part, host 3% fast, no front porch)
     - outside the legal timing
     - 5 frames of 48 lines, 72 black in frames 3 to 5
     - frame 3 ends after 46 of 48 lines at the next due, 22 black lines in
       all; overflow still set

The unit benches of tests/unit/core (panel, line_buffer) pass on 0f9e768.
The bench's runs took 55 s in all against 43 s before (signoff's bench item),
most of it line_drop_below's 6 ms of simulated time.

Not covered: a late frame that the next due meets before its own record is
loaded, and a drop that leaves a frame more than a whole host frame late.
Neither is driven by the bench.

Layout rel42
------------

Rel42 is ``make views NUM_CORES=12`` of 0f9e768 from an empty build
folder. Besides the late-frame rule it carries three flow changes made for
rel39's misses: ties within 20 um by four rows share one tie cell (up to six
loads), the ECO rounds buffer the output of a gate that is the largest of
its family when it is over its slew or capacitance limit, and they put a
buffer beside a register clock pin more than 150 um from its clock net's
driver. The diodes beside every SRAM signal pin are those of rel39.

.. list-table:: Rel42 by stage
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis, 127 s
     - 23,322 cells by unit (module area report)
   * - detailed placement, 170 s
     - ``FBC tie cells 2052 of 4454 after sharing``
   * - global route, 1,315 s
     - -3.309 ns before repair, -0.354 ns (TNS -2.222 ns) after it at the
       slow corner; overflow 540 before repair, 678 after (rel39: 253, 262)
   * - detailed route, 3,303 s
     - 0 router markers, 1 antenna net (check_antennas)
   * - ECO stage, 4,053 s, converged after 3 rounds
     - extractions -0.741, +0.008, +0.093 and +0.059 ns at the slow corner
       (the last accepted, hold +0.053 ns at the fast one); 32, 1 and 0
       late-capture delays; 304, 64 and 12 cells touched; no gate output
       buffer and no far clock sink was needed
   * - post-ECO, 536 s
     - three spare top-up groups (33 cells); 0 antenna nets
   * - final
     - 0 router markers, 0 antenna nets; every SRAM signal pin has its own
       diode (2,835 macro diodes in all, 501 of the router's repair); input
       diodes within 19.1 um, 107 of 768 gate diodes over 20 um (48.8 um at
       most)
   * - GDS 258 s, views 298 s
     - 2,500 um with seal ring and fill

Sign-off (``signoff run signoff/fbc_chip.toml --record``, 3,495 s) ends in
SIGNOFF FAIL on two checks, with 28 passing:

.. code-block:: text

   FAIL  crossings    26 of 27 items passed, 268 s
           fail unlisted/capture: 2 crossings with no [[crossing]] entry: u_core.u_mbist.macro_fail_address[5] (core_clk) to u_core.u_tap.u_boundary_scan.cells[9] (jtag_tck).
   FAIL  clocks       43 of 44 items passed, 458 s
           fail port_skew/capture/slow_1p08V_125C/core_clk: 0.69862 ns (at most 0.6), u_core.u_line_buffer.g_macro[7].u_sram.bist_fail_addr[8]$_DFFE_PN0P_/CLK at 3.174, mean 2.475; 19 of 4898 port registers over
   SIGNOFF FAIL fbc_chip (not signed off): 28 passed; failed: crossings, clocks; not applicable: frozen, levels, faults, record

- Crossings: the new placement stitched an MBIST register as the last
  flip-flop of chain 9, and the capture-mode entry for the chain tails that
  reach the boundary-scan cells named only the datapath units. The entry
  now names u_core.u_mbist as well, for the same reason that it gives.
  ``signoff run signoff/fbc_chip.toml --only crossings,clocks`` on rel42 with
  it passes crossings, 27 of 27 items, and ends in SIGNOFF PARTIAL with
  clocks open on its pending row.
- Clocks: the first ECO round put late-capture delay cells on the clocks of
  g_macro[7]'s BIST fail-address registers, whose compare paths stood at
  -0.741 ns, and 19 of them arrive up to 0.699 ns after the capture-mode
  mean, against 0.6 ns. The item stands in signoff/pending. Mending it takes
  a change of the late-capture step and a new ECO run, which this layout
  does not have.

The other checks pass: setup +0.059 ns (slow), hold +0.053 ns (fast),
capacitance and slew in every mode and corner (rel39's two nor2_2 pins do
not recur), clock-pin slew at typical 85.0 ps against 150 ps, DRC with
density and LVS clean, static IR 0.414% (VDD) and 0.350% (VSS), 86.4 mW at
the workload, bench, gate simulation, coverage and mutants (30 of 30 and 20
of 20 caught). runs/signoff.csv holds rel42's figures.

The own checks other than the strict antenna check pass on rel42's final
database and netlist (``make -k`` of each target): shift simulation of 16
chains (348 to 349 cycles), MBIST simulation and its injected fault,
four-state reset on RTL and netlist, TM2.bR, utilization 57.5% (45,170
cells, 782,498 um2 in 1,360,835 um2 outside the macros; rel39 58.6%), IR at
the MBIST activity, BSDL on the netlist, views read back and spares (528
cells, every standard cell within 270 um).

The strict antenna check (``make antenna-strict ANTENNA_THREADS=4``) was
started on rel42's final GDS and had reached the TopVia1 rules after 69
minutes when its session ended, so it has no result on that GDS. On the
GDS of rel42's routed database before the ECO it failed with 18 items, all
on the gates of two standard cells, _49140_ (sg13g2_nand3_1, up to 218.9)
and fanout5468 (sg13g2_buf_1, 200.7), and none on a macro net.
