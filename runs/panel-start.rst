Panel start and line slots: the repair and its layout
=====================================================

Four faults of the line buffer and its panel start rule lost picture lines,
showed the wrong ones or left the panel dark on host timing that the
interface calls legal, and two test-mode constraints timed a crossing as
synchronous and left scan_en untimed. The RTL and the constraints were
repaired together, and the block was laid out again. Run rel25 is the
layout of the head.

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

Closing the layout
------------------

- Rel23 is ``make signoff`` of 486fe34 in a copy of rel22's build folder,
  whose stages through detailed routing have the same inputs (make found
  each unchanged). Its ECO stage, with the late capture of 3f30e3b,
  converged after two rounds: the first round read -0.643 ns at A_BIST_DIN
  of g_macro[11], sized 36 drivers, buffered 5 macro outputs and 3 macro
  inputs, added a macro chain buffer and delayed the capture of 9
  registers; the second read -0.011 ns at the same macro's inputs and
  sized 5 drivers; the third extraction read +0.078 ns of setup and
  +0.077 ns of hold and was accepted. The first sign-off run read no
  database, because the build had gone to a folder of its own, so
  sign-off was run again on it once build/fbc_chip pointed there and
  doc/handoff held its files. That run failed on three items and on the
  record, whose figures the new layout changes::

     FAIL  electrical  slew/func/slow_1p08V_125C: worst u_pad_jtag_tck/p2c 1.413 ns (at most 1.2)
                       capacitance/func/slow_1p08V_125C: u_pad_jtag_tck/p2c 515.8 fF (at most 511.9)
     FAIL  clocks      port_skew/capture/slow_1p08V_125C/core_clk: 1.0281 ns (at most 0.6),
                       launch_data[49] at 3.392, mean 2.363; 80 of 4804 port registers over
     FAIL  slack       nothing fails under the pending row fbc_chip:slack:setup/*/slow_1p08V_125C

  Setup was met by 0.078 ns and hold by 0.077 ns, and DRC (2,930 s), LVS,
  IR, power, crossings and gate simulation passed. Of the own checks only
  the spare check failed: 20 hold and wire buffers that the repairs after
  the placement put at the core's edges stood 273 to 391 um from a spare of
  some kind.
- The jtag_tck pad drove the 1.45 mm wire to its tree's root buffer at the
  die's centre itself. The tree stage gives core_clk a buffer beside its
  pad, and jtag_tck had none.
- In capture, scan_en (host_de) now reaches every scan register, so sign-off
  holds every core_clk register, and not only the chain heads, within
  0.6 ns of the mean. The 103 falling-edge registers stand on a branch of
  their own, whose delay buffers the tree stage set on placement estimates:
  routed, the branch stood at 2.714 to 3.392 ns against a core_clk mean of
  2.363 ns, about 0.45 ns later than at the tree stage, and its level-1
  buffers each drive leaves up to 450 um apart.
- Rel24 (bb33a06, rel22's stages through detailed routing) took the
  branch's four delay buffers out in its first ECO round (estimate -0.191
  to +0.487 ns from the mean) and buffered the jtag_tck pad. At its second
  extraction the branch still reached +0.629 ns, with no delay buffer left,
  and the half-period path from host_de to the SE pins of the same
  registers missed by 0.181 ns in the flow's bound. That path carries the
  two hold delay cells behind the host_de pad (1.94 ns at the slow corner)
  and a third in the scan-enable tree, which the capture hold at the fast
  corner needs (+0.262 ns at the closest SE pin in rel23). In rel23 its
  slack at sign-off was +0.353 ns, so the branch can move only about
  0.35 ns earlier, and its 0.68 ns spread leaves no place inside both
  bounds. Rel24 was stopped in its second round, and the rounds went back
  to their 486fe34 form.
- Rel25 (c4ae014) is ``make signoff`` in a copy of rel23's build folder,
  whose stages through the ECO rounds have the same inputs. Its post-ECO
  stage buffers a clock input pad that is over its limits on the accepted
  extraction, and covers the cells beyond the spares' reach with further
  groups: one buf_16 beside the jtag_tck pad, and 3 groups (33 cells) for
  the 20 cells, routed with 35 cells touched, no router marker and no
  antenna net. The make run was stopped as sign-off began, the hand-off
  files were written into doc/handoff (``make handoff-update``), and then
  ``signoff run signoff/fbc_chip.toml --record`` and ``make -k
  own-checks`` ran on the build.

The first sign-off run on rel25 still carried the pending row of the
setup miss, which nothing failed under any more, and failed on it and on
the capture port skew. With the pending list corrected to the port skew
alone, the second run on the same build ended in SIGNOFF OPEN::

     OPEN  clocks      port_skew/capture/slow_1p08V_125C/core_clk: 1.0282 ns (at most 0.6),
                       launch_data[49] at 3.392, mean 2.363; 80 of 4804 port registers over
                       port_skew/capture/typ_1p20V_25C/core_clk: 0.75999 ns (at most 0.6); 11 over
     PASS  slack       84 of 84 items, setup +0.075 ns (slow), hold +0.077 ns (fast)
     PASS  electrical  37 of 37 items

Every own check passed on rel25 but utilization, at 58.1% against 56%
within 2 points (58.1% in rel23 as well): the spare check (48 groups, 528
cells, farthest cell 247.0 um from an inverter spare), the shift and MBIST
simulations, the four-state reset check, TM2.bR, the drop at the MBIST
activity, the BSDL and boundary-scan bench and the view read-back.

.. list-table:: Rel23 and rel25 at sign-off
   :header-rows: 1

   * - Item
     - Rel23 (486fe34)
     - Rel25 (c4ae014)
   * - setup, slow corner
     - +0.078 ns
     - +0.075 ns
   * - hold, fast corner
     - +0.077 ns
     - +0.077 ns
   * - capture setup, host_de to the falling-edge SE pins
     - +0.353 ns
     - +0.353 ns
   * - capture port skew, slow and typical
     - 1.028 and 0.760 ns, failed
     - 1.028 and 0.760 ns, pending
   * - jtag_tck pad output, slow corner
     - 1.413 ns and 515.8 fF, failed
     - met
   * - cells beyond the spares' reach
     - 20, farthest 391.0 um
     - none, farthest 247.0 um
   * - utilization outside the macros
     - 58.1%
     - 58.1%
   * - cell area, placed cells
     - 758,850 um2
     - 759,325 um2, 42,586 cells
   * - power at the workload, static drop
     - 86.5 mW
     - 86.4 mW, 0.483% VDD and 0.414% VSS
   * - DRC, LVS
     - clean (DRC 2,930 s)
     - clean (DRC 3,887 s beside a second run)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN (second run)

Not run or not judged
---------------------

- Rel25 was not built from an empty folder. It reused rel23's stages up to
  the ECO rounds, and rel23 reused rel22's up to detailed routing, in each
  case with make finding the inputs unchanged.
- No ``make release`` has run on rel25, so the release fault spare_taken
  has not yet been planted by sign-off in a final database.
- Rel24 was stopped in its second ECO round, so its branch change never
  reached sign-off. The capture setup that it would have cost is inferred
  from rel23's slack (+0.353 ns) and the flow's bound (-0.181 ns), not
  measured by sign-off.
- The post-ECO changes (one clock pad buffer, three spare groups and their
  tie nets) were not extracted by the flow before sign-off, which read
  setup 0.003 ns below the ECO's last extraction.
- The unit benches (every target of tests/unit/core and tests/unit/host_rx)
  pass on the head. Their two due mutants in the core Makefile edit the
  at-or-after compare.
