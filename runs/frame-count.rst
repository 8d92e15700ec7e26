Frame count at line 0, one hsync pulse a line, and layout rel32
===============================================================

The panel frame timing repaired in frame-timing.rst left four faults on host
timing that the interface calls legal. Commit 5182708 mends them, and build
rel32 lays the block out again.

Causes and fixes
----------------

- A panel frame learned its host frame's line count only from the next
  record, at the next frame's first pixel. With v_start above offset + 1 the
  next frame fell due while the panel was still sending missing lines, so it
  started up to v_start - offset lines late and its lines from 24 on found
  their slots full. fbc_host_timing now brings out the count that it sets at
  each host_vsync rise, fbc_host_rx loads it in the core with the line 0
  toggle, and the line buffer gives it to the panel frame there: at once for
  a frame taken on a record whose host frame has ended, at the next line 0
  otherwise. The crossing is listed as qualified by the toggle's synchronizer.
- In the cycle of that first word the count was not known yet, so a missing
  line's request was taken for a pass of the slot being written, and the new
  frame's line 0 was abandoned. The count now comes at least v_start lines
  before the first word.
- A record loaded after the hsync pulse of a frame started early set a
  larger h_sync mid-line and started a second pulse. fbc_panel_tx now takes
  a record's h_sync at the next line start.
- The line end that closes a frame at its own count skipped the vsync
  update, so vsync stayed high through the closing line. It now updates vsync
  like every other line end.

Tests
-----

Each new test fails on the RTL of 5177082 and passes on the repair.

.. list-table:: New tests
   :header-rows: 1

   * - Test
     - Case
     - Before (5177082)
     - After
   * - long_porch (bench)
     - v_start 30 at offset 4, and 25 at offset 12, after frames of 120 lines
     - 42 errors: lines 24 to 39 of host frames 3 to 6 dropped, lags of 24 to 32 lines
     - pass
   * - early_hsync (bench)
     - h_sync alternating 2 and 240 with early starts
     - 6 errors: pulses of 34 clocks, a rise 48 clocks after the last
     - pass, 170 lines checked
   * - closing_vsync (bench)
     - v_sync 3 and v_start 2, frames of 1 and 10 lines
     - 4 errors: vsync 4 lines long
     - pass
   * - missing_sof (line-buffer unit bench)
     - a missing line's request in the cycle of the next frame's first word
     - 8 errors: that frame's line 0 not written
     - pass
   * - load_at_line_end (bench)
     - a record loaded in the cycle of a panel line end
     - not run on the old RTL
     - pass

The tests underflow and frame_lines expected missing lines that the earlier
count timing produced. They now use front porches longer than offset + 1
lines and a half-line pause, so that missing lines still occur, and a new
check requires a short frame with missing lines to close within two host
lines of the next host_vsync rise (old RTL: 5.5 lines, 4 errors). The panel
unit bench drives the count as fbc_host_rx does and has four broken copies,
one for each repair. The reference model learns the count at line 0
(65,564 checks, 18 of them failing with the old rule).

The vsync test in the branch that closes a frame at its own count cannot
take its else side, because every record has v_sync at most v_start + 1, and
it is excluded from coverage with that reason in the sign-off configuration.

.. list-table:: Coverage and mutants (signoff run --only lock,design,bench,coverage,mutants)
   :header-rows: 1

   * - Figure
     - CI at db31573
     - Head
   * - lines
     - 99.12%
     - 99.13%
   * - branches
     - 98.66%
     - 98.67%
   * - mutants, control mutants
     - 100%, 100%
     - 100%, 100%
   * - bench items
     - 17 of 17
     - 17 of 17

Layout
------

Build rel32a (397bab7, empty folder, 12 threads) placed with the flow of
rel28 and reached -3.139 ns at the slow corner after global route's repair
(TNS -160.7 ns), against rel28's -0.424 ns. Its worst paths ran from
bit_position to current_word in the decoder's unpacker, through wire
buffers that crossed the south macro stacks three times::

    _42775_ (1259, 832) -> wire11790 (2029, 624) -> wire11776 (1979, 1100)
      -> fanout4577 (1266, 828) -> _49906_ (1270, 779) -> wire11676 (1578, 658)
      -> current_word[7]                                   -3.139 slack (VIOLATED)

The placer had drawn fetch_data, where the three channel groups of the read
data meet, and the unpacker after it toward the south channel:

.. list-table:: Unpacker and fetch_data registers south of the centre band, global placement
   :header-rows: 1

   * - Registers
     - Rel28
     - Rel32a
   * - current_word (64)
     - 10
     - 27
   * - next_word (64)
     - 16
     - 30
   * - window slots (768)
     - 211
     - 370
   * - fetch_data (64)
     - 37
     - 57

Commit 2f46da4 holds the 64 fetch_data registers at half density on legal
sites in the centre band, between rel28's fetch_data and unpacker centroids,
through global placement, and releases them to detailed placement. Rel32
reran from global placement with it: every unpacker and fetch_data register
lay in the centre band, placement closed at +0.001 ns and global route at
-1.095 ns (TNS -37.3 ns, overflow 163 before repair), with the worst path
from a macro read pin.

Rel32's detailed route took 3,983 s at 12 threads (0 router markers, 2
antenna nets to the ECO stage). Its ECO stage then could not close:

::

    FBC eco_1_extracted slow WNS -1.443 ns ...  eco_1_repaired slow WNS 0.048 ns
    FBC eco_2_extracted slow WNS -4.634 ns, TNS -23.447 ns, hold WNS 0.073 ns
    FBC eco_2_repaired slow WNS -2.393 ns, TNS -9.057 ns, hold WNS 0.232 ns

The path was in the encoder's packer, from coded_valid to queue_data, whose
registers and the line buffer's write registers after them had settled in
the south channel and in the spine between the south macro stacks (rel28:
the north channel). The first round sized a nand2 up, and detailed placement
moved it 139 um along the full channel, so an o21ai_1 drove 0.360 pF at a
slew of 5.354 ns. The round's setup repair only sizes and swaps pins, and
o21ai has no larger size, so no later round could mend it. The stage was
stopped after the second round. On the first round's extraction the
falling-edge registers stood up to +0.742 ns (slow) and +0.278 ns (fast)
from the core_clk mean, by the flow's figures, against 0.6 ns.

Build rel32b holds the line buffer's queue_data and launch_data beside
fetch_data as well, in the centre band at the middle of the twelve macros'
data pins, and reran from global placement (rel32's synthesis and
floorplan, whose inputs are unchanged):

.. list-table:: Rel32 and rel32b before detailed route
   :header-rows: 1

   * - Figure
     - Rel32 (2f46da4)
     - Rel32b
   * - instances named packer queue_data outside the centre band, of 256
     - 256
     - 0
   * - instances named launch_data outside the centre band, of 128
     - 128
     - 0
   * - placement, func slow WNS
     - +0.001 ns
     - -0.039 ns
   * - clock tree: core_clk skew, slow
     - 0.779 ns
     - 0.680 ns
   * - clock tree: falling-edge registers, spread and largest distance from the mean, slow
     - 2.867 to 3.018 ns, +0.336 ns
     - 2.290 to 2.450 ns, -0.322 ns
   * - global route, slow WNS and TNS
     - -1.095 ns, -37.3 ns
     - -0.851 ns, -22.4 ns
   * - global route, worst path
     - a macro read pin to rdata
     - macro 11's BIST compare, compare_addr to bist_fail_addr
   * - global route, falling-edge registers from the core_clk mean (capture), slow / typical / fast
     - +0.770 / +0.494 / +0.302 ns
     - +0.410 / +0.326 / +0.228 ns

Commit d526e76 carries rel32b's placement. It went on through detailed
routing at 12 threads (3,377 s, no router marker, one antenna net left to
the ECO stage), and its first extraction reads:

::

    FBC eco_1_extracted slow WNS -0.470 ns, TNS -6.909 ns, hold WNS -0.180 ns
    FBC eco_1_extracted fast WNS 1.674 ns, TNS 0.000 ns, hold WNS -0.068 ns
    FBC eco_1_repaired slow WNS -0.079 ns, TNS -0.463 ns, hold WNS 0.218 ns

The worst setup path runs from the MBIST busy flag to a falling-edge macro
enable register, and the hold misses are at the host capture registers.
Rel32's first extraction read -1.443 ns. On the same extraction the
falling-edge registers stand -0.315 ns (slow) and -0.204 ns (fast) from the
core_clk mean in capture, by the measuring script of trial cts-a
(frame-timing.rst), which is not in the repository, and
``make core-utilization`` reads 56.5% outside the macros on the routed
database, before the ECO's cells and the post-ECO spares. Neither is
sign-off's judgement.

The ECO stage then ran three rounds:

::

    FBC eco_2_extracted slow WNS -0.155 ns, TNS -1.208 ns, hold WNS 0.218 ns
    FBC eco_2_repaired slow WNS 0.073 ns, TNS 0.000 ns, hold WNS 0.218 ns
    FBC eco_3_extracted slow WNS -0.146 ns, TNS -1.025 ns, hold WNS 0.218 ns
    FBC eco_3_repaired slow WNS 0.056 ns, TNS 0.000 ns, hold WNS 0.218 ns

Only the half-cycle paths from the MBIST busy flag to the falling-edge macro
enable registers (launch_men[3] at the end) stayed under 0, and each round's
repair, which had estimated them met, came back short on the next
extraction. The stage was stopped in its third round. The build
folder keeps the finished stages through detailed route with their input
hashes, so a build of d526e76 there resumes at the ECO stage.

Not run
-------

- No build of the head reached the GDS, so there is no sign-off run, own
  check on a final database, gate simulation or release run of the head's
  layout. Rel25 (c4ae014) stays the last layout judged by sign-off.
- The reference model checks the count rule, but the model has no v_sync
  of its own and does not check the two-line front porch that the count at
  line 0 relies on.
- The proof that no record's v_sync exceeds v_start + 1, behind the
  coverage exclusion, ran on copies of three units with probe ports, which
  are not kept.
- The line-buffer unit test's before-repair target takes the line buffer of
  5177082 from git, so it needs that commit in the clone's history.
