Line-length drop, registered BIST access block and layout rel36
===============================================================

The panel frame timing of frame-count.rst kept one fault on host timing
that the interface calls legal: a drop of the host's line length between
frames. Commits e7b41a8 and eb71186 mend it, 0ec3353 registers the line
buffer's BIST access block, and build rel36 lays the block out again.

Cause and fix
-------------

fbc_panel_tx loaded its line length only at a frame's take and at its
record. A panel frame still running when the host's lines got shorter sent
the lines it had left, and the blank lines after it, at the old length, so
the panel fell behind by about (offset + 2 - v_front)(r - 1) lines for a
drop by the factor r. From 400 to 100 clocks at offset 12 the panel never
showed host frame 2, and from 200 to 100 at offset 20 it sent 75 of 160
lines black.

A running frame now takes the core's measure of the host's line length
whenever it is two or more cycles below its own, down to h_start + width +
16 of its record, and a line already past the new length ends at once. The
measure is the shorter of the two-line mean and the last line alone, so a
drop reaches the panel at the host's line 1, and it reads zero until two
whole host lines have been counted since reset. The frame that is going out
then has at most offset + 3 - v_front lines left, and it ends by the new
frame's due (specification, Panel interface and timing).

The BIST access block was the OR of fbc_mbist's busy register and a tail of
bist_active, and its half-cycle paths into the falling-edge launch
registers stopped rel32b's ECO stage at -0.146 ns. fbc_mbist now gives
busy's next value and the line buffer registers the block, an equivalent
signal checked by an assertion, so that the paths start in the line buffer.
The placer still put the register beside fbc_mbist, so the change gained
little in rel36 (runs/README.rst gives rel36's figures).

Tests
-----

.. list-table:: New and changed tests
   :header-rows: 1

   * - Test
     - Case
     - Before (e7b41a8^)
     - After
   * - line_drop A (bench)
     - h_total 400 then 100, offset 12
     - host frame 2 never shown, frame 3's line 0 black, overflow and
       underflow (45 errors with B)
     - pass, every line of host frames 1 to 5 in its own frame, lag 13.06
       lines from frame 2 on
   * - line_drop B (bench)
     - h_total 200 then 100, offset 20
     - 75 of 160 lines black, a line shown 40.05 host lines late
     - pass, lag 21.05 lines from frame 2 on
   * - panel_follow (panel unit bench)
     - the measure driven down during a frame: zero, a one-clock drop, the
       floor, a line past the new length, a rise
     - 11 errors
     - pass
   * - line_buffer_first_lines (line-buffer unit bench)
     - the measure at the first two line starts after reset
     - reads 2 and 50
     - pass

The bench's line-length and lag checks now follow the rule: a line with DE
lasts its frame's h_total until a measure two or more clocks shorter comes,
and after it any length from the larger of that measure and h_start + width
+ 16 up to the line before; the lag check adds back the clocks that the
shortened lines lost. line_timing C and early_hsync, whose line lengths
drop between frames, failed the old checks on the new RTL and pass these.
line_drop runs beside underflow, since the combined panel-timing run came
within 0.03 s of its 10 s budget with it, and sign-off allows 12 runs.

Open from the tests: the chip bench accepts any length in that range for a
line cut short, so only the unit test checks that a line ends at once at
the new length, and the zero measure after reset is seen only by the unit
bench, since no panel frame runs that early.
