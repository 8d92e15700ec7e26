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

The signoff items of the bench (17 of 17 runs), coverage (lines 99.14%,
branches 98.71%) and mutants (100% and 100% caught) pass on bb8f90f
(``signoff run signoff/fbc_chip.toml --only lock,design,bench,coverage,mutants``,
53.8 s of RTL simulation), and so does ``.ci/run`` at 3fe27a8. The unit
benches of tests/unit/core pass on d72e493 (``make all``), where the panel's
follow bench builds again against e7b41a8^'s panel, which has no frame_late.

Layout rel47
------------

Rel47 is ``make views NUM_CORES=12`` of b70219f (the RTL of 1f5c64d) from
an empty build folder. Besides the RTL it carries one flow change: a
register takes a late-capture delay cell only while its clock arrives at
most 0.15 ns after its clock's mean at the slow corner, aimed at rel42's
capture-mode port skew of 0.699 ns. Tried on rel47's clock-tree database
with every register under a 5 ns margin, the step delayed 3,412 registers
and held back 726.

.. list-table:: Rel47 by stage
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis, 104 s
     - tie cells 2,079 of 4,454 after sharing (detailed placement, 195 s)
   * - global route, 1,248 s
     - -3.410 ns before repair, -0.402 ns (TNS -23.809 ns) after it at the
       slow corner, hold -0.201 ns at the fast one; overflow 262 before
       repair, 268 after (rel42: 540 and 678)
   * - detailed route, stopped after 192 minutes
     - first pass of 64 iterations: 3 shorts left; then 423 diodes on 196
       nets and a second pass: 5 shorts left; then 14 diodes on 10 nets and
       a third pass, which ran one thread for 24 minutes in its 50th
       iteration with 29 violations and was stopped

Every short sits in one spot at the north edge of g_macro[5], between x =
1,383 um and 1,419 um at y = 1,814 um to 1,824 um:

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:net6247
           bbox = (1417.8200, 1815.7400) - (1418.0200, 1817.7400) on Layer Metal5
   violation type: Short
           srcs: net:_08713_ net:VDD
           bbox = (1411.5800, 1819.7400) - (1411.7800, 1821.7400) on Layer Metal5
   violation type: Short
           srcs: net:net8533 net:net12906
           bbox = (1417.7800, 1814.0000) - (1419.4200, 1823.6200) on Layer TopMetal1

There the grid runs horizontal Metal5 straps across the macro (VDD at
y = 1,803.74 um and 1,819.74 um, VSS at 1,815.74 um) under TopMetal1 stripes
at x = 1,398 um (VSS) and 1,408 um (VDD). A net that crosses the macro's
edge vertically on Metal5 must hop the straps on TopMetal1 beside those
stripes. Of the 259 items of global route's congestion report, 44 lie in
this spot, each vertical with a capacity of 1 or 2 and one net over it. The
nets in the shorts are a repair buffer chain (wire6247 to load_slew6248,
both sg13g2_buf_8) and the output of a nor2_2 (_08713_). Rel42's detailed
route ended with no marker after 678 overflowed gcells, whose places were
not kept. So rel47 reached no ECO stage, GDS, sign-off or strict
antenna check, and the head's RTL has no finished layout. The next layout
needs global route without overflow over the macro edges, which the flow
does not yet ask for.
