Panel frame timing after the line-buffer repair, and its layout
===============================================================

The repair of the panel start (runs/panel-start.rst) showed every line in
its own cases, but three faults were left in the same logic, each on host
timing that the interface calls legal. The RTL was mended, tested and laid
out once more, together with the two misses that rel25 left: capture port
skew and utilization.

Causes and repairs
------------------

- A panel frame started early took h_total, h_sync and v_sync from the
  newest record, which belongs to the frame before. After a change of line
  length its lines ran faster or slower than the host's: the panel passed
  v_start before the first pixel and sent no DE at all, or sent 74-clock
  lines for a 152-clock host, or fell more than a buffer behind. The line
  buffer now measures the host's line length in core cycles over the last
  two line starts (host_h_total), an early frame runs on it, and the record
  loads the whole line timing with the first pixel. A line ends at the
  first clock at or past h_last, so a shorter length loaded mid-line still
  ends it.
- A panel frame sent all v_active lines of its record, the count of the
  frame before, also after the next frame's first pixel had given the
  frame's own count. Every missing line delayed the next panel frame, whose
  record could be replaced before the panel was free. The panel frame now
  ends after its host frame's last line once that count is known
  (frame_done).
- The cycle of a frame's first word could not start a due frame, so a
  panel line end in that cycle was missed and the lag reached offset + 3.
  That cycle now allows an early take, whose record loads in the next
  cycle, and the take empties the first line's slot in the same cycle.
- The read and write pointers were ordered by one lap bit, which holds only
  within 24 lines. They are now ordered by a signed count of the lines
  between them, loaded at each take.

Two faults were found while the tests were brought to the new rule, before
any layout used them:

- The first frame end counted the line ends that reached the line buffer
  (lines_done). In the bench's overflow run a full FIFO refused the first
  words of two host lines together with their line starts, so an 8-line
  frame reached the buffer as 6 lines and its panel frame ended after 6,
  while the next record said 8. The count now comes from the next record's
  v_active, which the host side counts from host_de (commit 69a1c02). The
  lost line starts themselves are a fault of the receiver that this work
  leaves as it is (see Open items).
- Coverage fell from 98.6% to 98.4% of branches (69a1c02), on two
  saturations that act only beyond the interface's timing. They were
  dropped (5cee1dc), and branch coverage is 98.7%.

Tests
-----

Three tests join the last bench run, ``+test=vertical_porch,short_frames,
frame_lines,line_timing,short_after_long,sof_start``, which now takes 5.7 s
of Verilator time.

.. list-table:: The new tests on the RTL before and after the repair (Verilator)
   :header-rows: 1

   * - Test
     - Before (RTL of 2fefa6b)
     - After (RTL of 5cee1dc)
   * - line_timing: 140 to 320 clocks at offset 4 and v_start 10; 74 to 152
       at offset 8; 320 to 140 with 40-line frames
     - a frame with no DE; 34-pixel, 74-clock lines; 320-clock lines,
       black and wrong lines, overflow (95 errors)
     - every line in full, with its frame's line length
   * - short_after_long: frames of 120, 120, 40, 40, 40 and 40 lines at
       offset 4
     - the 40-line frame runs 120 panel lines, the next frame is skipped,
       overflow (14 errors)
     - every frame shown, one black line with underflow, no overflow
   * - sof_start: a pause before each frame walks the panel line end across
       the first word's cycle; the pins show that the walk crosses it
     - frame 7 starts one line late, lag 3.49 lines (2 errors)
     - every frame within one panel line of its due, lag 2.03 to 2.53

The bench now checks each panel frame start against its due or the end of
the frame before, in the frame's own line length. frame_lines and the
skipped-frame part of underflow expected the old end rule and were brought
to the new one: frame_lines A delays the next frame's first pixel so that
missing lines still occur, and the skipped frames have a stream of their
own. All 12 bench runs pass on the head's RTL, and on the RTL before the
repair the three new tests, frame_lines and underflow fail. A copy of the
bench that looks inside the chip (not committed, since the bench must not)
confirmed that a first word and a panel line end meet in frame 7 of
sof_start on the head's RTL as well.

The reference model ends a panel frame at its host frame's count and adds
frames of 120, 120, 40, 40, 40 and 40 lines at offsets 4 and 8 (65,509
checks). The unit benches check host_h_total, frame_done and the take in
the first word's cycle, and each new check fails on a broken copy of the
RTL kept as a Makefile target.

Capture port skew
-----------------

A trial on rel25's placement (cts-a) rebuilt the tree stage and global
route at 3 threads and measured capture mode with global-route parasitics,
with a scratch script (not committed) that reproduced sign-off's figures
on rel25's routed database (mean 2.363 ns, worst falling-edge register +1.028 ns, host_de to
falling-edge SE setup +0.353 ns). Three causes were found:

- the falling-edge branch's upper levels grouped their buffers by count
  alone and drove leaves up to 450 um apart, so the registers spread over
  0.93 ns at global route;
- the branch came out 0.17 ns later at global route than its placement
  estimate, and the core_clk mean 0.12 ns earlier;
- the half-period path from host_de to the SE pins of these registers ran
  through the two delay cells that hold repair puts behind the pad for the
  host capture register, so the branch could not be taken earlier.

Commit 3747392 groups each level within three times the span of the one
below, puts equal repeater chains under the branch root, aims the branch
0.3 ns ahead of its placement estimate, and gives the falling-edge
registers a copy of the scan-enable gate fed from the host_de pad.

.. list-table:: Trial cts-a, rel25's placement, global route, capture (before the 0.3 ns aim)
   :header-rows: 1

   * - Figure
     - Rel25's flow
     - Cts-a
   * - worst falling-edge register from the core_clk mean, slow
     - +1.231 ns
     - +0.566 ns
   * - the same, typical and fast
     - +0.911 ns, +0.668 ns
     - +0.330 ns, +0.206 ns
   * - host_de to falling-edge SE setup, slow
     - +0.702 ns
     - +2.243 ns

The layout
----------

Both builds below started from an empty build folder at commit 5cee1dc
(die 2,500 um), rel26 at 8 threads with 3747392 reverted and rel27 at 7
threads with it, side by side.

- Rel26 routed with no router marker, but its ECO stage could not close
  A_BIST_MEN of g_macro[11]: -0.190, -0.196 and -0.160 ns after rounds 1
  to 3, -0.161 ns at the fourth extraction with nothing left to repair. It
  was stopped there to free the cores, since it also lacked the falling-edge
  branch.
- Rel27 routed with no router marker or antenna net (detailed route
  5,261 s). Its ECO stage ran all five rounds and failed at its bound::

     FBC eco_1_extracted slow WNS -0.888 ns ...  eco_1_repaired slow WNS 0.042 ns
     FBC eco_2_extracted slow WNS -0.058 ns ...  eco_2_repaired slow WNS 0.101 ns
     FBC eco_3_extracted slow WNS -0.028 ns
     FBC eco_4_extracted slow WNS -0.006 ns ...  eco_4_repaired slow WNS 0.106 ns
     FBC eco_5_extracted slow WNS -0.027 ns ...  eco_5_repaired slow WNS 0.106 ns
     FBC eco_6_extracted slow WNS -0.010 ns, TNS -0.013 ns, hold WNS 0.215 ns
     FBC-ERROR eco_6: repairs still needed on the extraction of eco_5 after the last round

  From the third extraction on, the only path under 0 was the half-period
  path from host_de to the SE pins of launch_bist_addr[4] to [7], the
  falling-edge registers that the scan-enable copy was made for. Hold repair
  at global route had put two delay cells (1.42 ns) at the host_de pad,
  ahead of every load and so ahead of the copy as well, and the repair
  rounds only swapped pins on the path. So rel27 reached neither the GDS
  nor sign-off.

The falling-edge branch itself did what the trial promised. On rel27's
last extraction (eco_5, the flow's extraction at sign-off's RC), the script
of the trial reads:

.. list-table:: Capture mode on rel27's last ECO extraction (commit 5cee1dc)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - core_clk mean over the registers
     - 2.478 ns
     - 1.158 ns
   * - falling-edge registers
     - 2.267 to 2.561 ns
     - 0.939 to 1.115 ns
   * - worst falling-edge register from the mean
     - -0.211 ns
     - -0.219 ns
   * - host_de to falling-edge SE setup
     - -0.010 ns
     - +2.982 ns

These are the flow's figures, not sign-off's, and the typical corner was
not extracted in the ECO. Utilization outside the macros reads 56.7% on
the same database (``make core-utilization`` passes on it); the post-ECO
spare groups that a finished build adds were not placed.

Commit 27ec18b feeds the copy from a buffer beside the host_de pad once the
repairs of global route are done. Build rel28 reused rel27's stages through
the clock tree (their inputs are unchanged) and ran global route with it,
and was stopped before detailed routing, because no build started then
could reach sign-off within the session:

.. list-table:: Global route, capture mode, rel27 and rel28
   :header-rows: 1

   * - Figure
     - Rel27 (5cee1dc)
     - Rel28 (27ec18b)
   * - delay cells ahead of the copy
     - 2
     - 0 (bypassed)
   * - host_de to falling-edge SE setup, slow
     - -0.215 ns
     - +1.392 ns
   * - worst falling-edge register from the mean, slow / typical / fast
     - +0.327 / +0.230 / -0.192 ns
     - +0.530 / +0.398 / +0.273 ns
   * - func slow WNS, TNS; hold slow / fast
     - -0.329 ns, -16.6 ns; -0.201 / -0.372 ns
     - -0.424 ns, -13.3 ns; -0.257 / -0.441 ns

Global route reads this branch late: rel27 went from +0.327 ns there to
-0.211 ns on its routes. Rel28's one register at +0.530 ns
(launch_data[0]) is under the limit at global route but was not carried
through routing. Once these records had landed, rel28's detailed route ran
at 14 threads (2,570 s, no router marker, one antenna net left to the ECO
stage, as in rel22) and was stopped as its ECO stage began, with the
session's end.

Not run
-------

- No build of the head reached the GDS, so there is no sign-off run, own
  check on a final database, gate simulation or release run of the head's
  layout. Rel25 (c4ae014) stays the last layout judged by sign-off.
- Rel28's flow is judged at global route only; its routes were not
  extracted.
- The receiver fault that the overflow run exposed is not mended: a host
  word refused by a full FIFO takes its line start with it (fbc_host_capture
  marks only the DE rise, and fbc_async_fifo drops a refused word with its
  marker), so the line buffer counted 6 lines of an 8-line frame. The
  interface says that the markers pass to the next word written. The frame
  end no longer depends on that count.
- The due that a replaced record passes to the frame that replaces it
  (fbc_line_buffer, PANEL START) is not tested on its own.
