Drop of width and line length below the old frame's floor
==========================================================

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
