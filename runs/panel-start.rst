Panel start and line slots: the repair and its layout
=====================================================

Four faults of the line buffer and its panel start rule lost picture lines,
showed the wrong ones or left the panel dark on host timing that the
interface calls legal, and two test-mode constraints timed a crossing as
synchronous and left scan_en untimed. The RTL and the constraints were
repaired together, and the block was laid out once more in run rel22.

Causes and repairs
------------------

- A panel frame started once max(offset - v_start, 1) host lines of the
  frame were complete, and then sent v_start blank lines, so the panel
  trailed the host by max(offset, v_start + 1) lines. From v_start 23 on
  that filled or lapped the 24 slots. The host's line starts now cross into
  the core through two toggle synchronizers (fbc_host_timing, fbc_host_rx),
  a frame is due at the first line start at or after line offset + 1 of the
  frame, and a due frame whose first pixel has not come starts early on the
  newest record's line timing and loads the rest of the record with that
  pixel. The lag is offset + 1 to offset + 2 lines whatever v_start is.
- Frames shorter than the old threshold never reached the panel. A frame
  with fewer lines than offset + 1 is now due at the next frame's line 0.
- A slot carried no mark of its line. Slots now keep the write pointer's
  lap bit, the panel reads a slot only when the lap matches, and once the
  next host frame has started, a panel line beyond its host frame's line
  count is sent black with ``underflow`` and touches no slot. A host line
  beyond its record's v_active is no longer written, so such lines take no
  slot from the next frame.
- shift and capture bounded and cut only core_clk against jtag_tck.
  host_pclk to jtag_tck now takes the test period and no hold check, and
  capture leaves host_de (scan_en) free at the tester's 5 ns input delay,
  so sign-off times the scan-enable tree to every SE pin.

Two faults were found while the repair was tested, before any layout
used them: the unit bench of the line buffer showed that the take of one
frame cleared the due of the next (``two_dues``), and the reference model
showed that an equality due left a frame due a whole frame late when a
packet lowered the offset below a line already passed (16 to 4 at v_start
10). Both are mended in the RTL that rel22 builds, and the chip bench's
``frame_lines`` run now fails on the equality due (17 errors, frames up to
36 panel lines late) and passes on the head.

Tests
-----

The three new cases share one bench run, ``+test=vertical_porch,
short_frames,frame_lines``, since the bench holds its limit of 12 runs.
Each host line carries its line number, so a wrong line is named.

.. list-table:: The new bench run on the RTL before and after the repair (Verilator)
   :header-rows: 1

   * - Test
     - Before (RTL of 664748d)
     - After (head)
   * - vertical_porch: v_start 30 at offset 20; v_start 23 with the host
       200 ppm slow; CEA-861 720p vertical timing at offset 12
     - 48 of 120 lines black, overflow and underflow; 48 of 180 lines black;
       host line 108 shown in place of 84
     - every line shown, lag 21 to 22, 21 to 22 and 13 to 14 lines, no
       status bit
   * - short_frames: 6-line frames at offset 20
     - no panel frame in five host frames
     - every frame shown, no status bit
   * - frame_lines: frames of 13, 13, 5, 13 and 13 lines; 30, 30, 6, 30
       and 30; 11 and 12 alternating; an offset drop from 16 to 4
     - a complete line sent black; host line 66 shown as line 6 of the
       6-line frame; line 0 of the next frame shown in the 11-line frame
     - missing lines black with underflow, every other line in its own
       frame, no overflow

The images run now checks each panel start against the due time, and the
underflow run rederives its first black line from the new rule and adds
skipped frames. CI at f0307b6 passed: bench 17 of 17, coverage 99.1% of
lines and 98.6% of branches, mutants 30 of 30 and 20 of 20 in control
logic, the model's self-test (65,475 checks) with a frame model of the new
rule. The unit benches of the line buffer, the panel, the core and the host
receiver were rewritten for the new ports and rule and pass.

The layout
----------

Every build below ran at 8 threads from the repaired RTL, with the spares
and the flow of release 1.2 plus the ECO changes named in each row.

- Trial panel-a took a copy of the working tree before the two late RTL
  faults were mended and ran it to its first ECO round, which judged the
  macro clock chain on the extraction for the first time: the worst read
  path was -0.110 ns against +0.429 ns at the worst macro input, and the
  round took the chain's last buffer out. It was stopped in that round's
  antenna repair to free the cores.
- Rel21 (d27e151) was stopped in global routing once the reference model
  had shown the equality due.
- Rel22 is one ``make signoff`` of e340dc1 in a fresh clone with an empty
  build folder, pulled to f0307b6 (which changes only the bench and the
  chain's last-buffer search) before its ECO stage. It was stopped in its
  second ECO round (8,464 s), because that round could not close: its
  first round had read A_BIST_DIN of g_macro[11] at -0.643 ns and added a
  chain buffer for it, and its second extraction had the read path of
  rdata[62] of g_macro[5] at -0.153 ns against +0.026 ns at the worst
  macro input. The read register took its clock at 2.157 ns, 0.35 ns ahead
  of the core_clk mean, behind the macro's 6.8 ns read::

     3.225    3.225 ^ g_macro[5].u_sram.u_macro/A_CLK
     6.822   10.047 ^ g_macro[5].u_sram.u_macro/A_DOUT[62]
     0.230   10.277 ^ eco_macro_out12195/X (sg13g2_buf_4)
     0.207   10.484 ^ wire10257/X (sg13g2_buf_16)
     2.157   10.838   clock network delay of rdata[62] (propagated)
    -0.153            slack (VIOLATED)

- Rel22b copied rel22's build folder, whose stages up to detailed routing
  have the same inputs at 787d321 (make found each one unchanged), and ran
  the ECO stage of 787d321: the chain judged after the slew repairs and a
  delay cell in front of the clock of a read register under the margin.
  It was stopped in its third round, which could not close either.
- Rel22c does the same with the late capture of 3f30e3b, and was still in
  its first ECO round when this work stopped.

.. list-table:: Rel22 and rel22b, slow corner, flow constraints
   :header-rows: 1

   * - Step
     - Rel22 (f0307b6)
     - Rel22b (787d321)
   * - placement, func
     - -0.292 ns
     - the same database
   * - clock tree
     - -0.111 ns
     - the same database
   * - global route
     - -0.802 ns
     - the same database
   * - detailed route
     - 4,101 s, no router marker, one antenna net left to the ECO
     - the same database
   * - first extraction (6_route)
     - -0.643 ns (A_BIST_DIN of g_macro[11])
     - the same
   * - first round
     - chain buffer added, 129 cells touched, estimate -0.173 ns
     - chain buffer added (the macro input still read -0.643 ns after the
       slew repairs), 8 read register clocks delayed, 140 cells touched,
       estimate +0.013 ns
   * - second extraction
     - -0.153 ns (rdata[62] of g_macro[5])
     - -0.017 ns (check_valid of g_macro[10], next_word[47] of the
       unpacker), hold +0.075 ns
   * - second round
     - stopped in its reroute
     - 2 drivers sized, 20 cells touched, estimate -0.005 ns
   * - third extraction
     - n/a
     - -0.135 ns (next_word[47] of the unpacker; check_valid -0.02 ns),
       stopped

So the chain moves and the read-register delays cleared the SRAM read
paths (+0.105 ns at the third extraction, against +0.101 ns at the worst
macro input), and what is left are two register-to-register paths whose
capture registers have 5 ns and more to spare on their outgoing paths.
Sizing and pin swaps give and take 0.1 ns on them from round to round.
Commit 3f30e3b delays the capture of every register under 0.05 ns with 1 ns
to spare downstream, once. Applied without a reroute to rel22b's first-round
database, it took the four registers under the margin to +0.17 to +0.22 ns.

Each spare group kept its place, tie nets and cells through every round
(495 cells). Rel22's placement holds 45 groups, 360 spares and 135 tie
cells (6,369 um2), and ``make spare-check`` on it found every standard cell
within 270 um of a spare of each kind (farthest 242.5 um, NOR).

Not run or not judged
---------------------

- No build of the repaired RTL reached the GDS, so sign-off, the own checks
  on a final database, gate-level simulation, the hand-off files and
  ``--record`` did not run on it. doc/handoff and runs/signoff.csv still
  hold the earlier builds'.
- The capture mode's scan_en paths and the capture port skew over every
  scan register were read on a trial clock-tree database only (-0.001 ns to
  the falling-edge chain heads, 0.443 ns of skew against 0.6 ns).
- The late-capture step of 3f30e3b has not run through a reroute.
- The unit benches (every target of tests/unit/core and tests/unit/host_rx)
  pass on the head. Their two due mutants in the core Makefile now edit the
  at-or-after compare.
