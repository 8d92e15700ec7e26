Late panel frame cut while the buffer holds its lines, and layout rel47
=======================================================================

From 0f9e768 on, the panel ended a frame taken two host line starts or more
after its due at the next frame's due. That mends the drop of width and line
length below the old frame's floor (runs/line-drop-below.rst), but a drop of
the offset, or a drop of the line length at a small offset, reaches the same
count while every line of the late frame is still in the buffer. Those lines
were never shown, on host timing that the interface calls legal.

Cause and fix
-------------

The late mark measured lateness, not loss. An offset drop from 20 to 1 takes
host frame 2's panel frame 17 host line starts after its due, about 19 lines
behind the host and well within the 24 slots, and the mark then cut it after
24 of its 40 lines. Before 0f9e768 such a frame ran to its end and the next
frames started when the one before ended, their lag falling by v_front - 1
lines a frame.

The line buffer now marks the host frame being written when one of its lines
is dropped as an overflow (a line start whose slot is still full). The mark
reaches the panel frame of that host frame at its take, or as the drop
happens while the panel shows that frame, and a later host frame's drops do
not reach it (1f5c64d). Only a marked frame ends at the first line end after
the next frame falls due. A frame that the buffer holds runs to its end. The
interface (Panel interface, Line buffer, Requests that meet) and the
specification (Line buffer, Panel interface and timing) say so, with the lag
that follows a drop of the offset.

Tests
-----

.. list-table:: Bench runs on the RTL before the change (7e4188f) and after it (1f5c64d), Verilator
   :header-rows: 1

   * - Test
     - Case
     - Before
     - After
   * - offset_fall A (new)
     - width 32, h_total 100, v_sync 1, v_back 1, v_front 2; offset 20 in
       host frames 0 and 1, then 1
     - frame 2 ends after 24 of 40 lines; frames 3 to 5 start on their due
     - pass; every frame whole, each starting when the one before ends, lag
       21.05, 20.05, 19.05, 18.05 and 17.05 host lines in frames 1 to 5
   * - offset_fall B (new)
     - the same with offset 12, then 4
     - frame 2 ends after 35 of 40 lines
     - pass; lag 13.05 falling to 9.05 host lines
   * - line_timing C (restored)
     - width 256, h_total 320, then width 64, h_total 140; offset 4
     - frame 3 ends after 39 of 40 lines at frame 4's due
     - pass; frames 3 to 5 start when the frame before ends, lag 8.95, 7.95
       and 6.95 host lines, all 200 lines as sent
   * - random_timing (new, seed 2)
     - offset, width and line length drawn per frame, never below the
       floor; v_front 2 (A) and 3 (B)
     - A frames 2 and 4 show 25 and 21 of 26 lines, B frame 5 29 of 38, each
       after a drop of the offset
     - pass; every line of 18 frames shown as sent, lag 5.14 to 19.29 host
       lines, no overflow or underflow
   * - line_drop_below A and B
     - the drops below the floor of 0f9e768's record
     - pass
     - pass, with the same figures: frame 2 shows 12 (A) and 13 (B) lines as
       sent, frames 3 to 6 start on their due and are whole
   * - overflow (host 3% fast, no front porch)
     - outside the legal timing
     - frame 3 ends after 46 of 48 lines, 22 black
     - the same

Seeds 1 to 80 of random_timing pass on 1f5c64d, and 28 of seeds 1 to 30 fail
on 7e4188f. Seed 2 was chosen because both of its cases fail there. Its
first version also read a panel line of 214 clocks against h_total 296 in
seeds 3, 7 and 14 on 1f5c64d. That line was the last DE line of a frame
following the host's shorter length, as the interface says, and the bench's
monitor had closed the frame before the measure came. The monitor now counts
such a measure for that frame.

The unit bench of the line buffer has a new test, late_mark: a frame taken
three host line starts after its due without a drop stays unmarked, a later
host frame's drop leaves the running frame unmarked and marks its own frame
at the take, the mark is reloaded at each take and rises the cycle after a
drop while the frame is shown, a drop in the take cycle included.
``make line_buffer_late_rule`` requires it to fail on 0f9e768's line buffer
(``frame_late at the take of a frame taken 3 host line starts after its due
without an overflow``).
