Design review
=============

The plan was reviewed against the statement of work before design work began.
The reviewers worked concrete cases through it by hand and reported only
faults they could show. Each finding below was fixed in the plan, and the last
column names the test or run that covers it. A second reading of the plan
later added the cases R-13 and R-14.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With chroma one pair late, segment 0 coded a pair that does not exist
       and pair 639 fell outside the line, and chroma predictors reset inside
       the wrong segment.
     - serious
     - Luma is delayed one pair like chroma, so each 32-sample window is
       exactly one segment.
     - bench run ``test=images`` (edges_256 line 0, distinct first and last
       pair), model self-test
   * - DR-2
     - The half-cycle macro-input paths were closed for one phase only. At
       55% duty the fall-to-rise paths lose 0.868 ns.
     - serious
     - 50% waveform with 0.434 ns of extra setup uncertainty on core_clk
       rise-to-fall and fall-to-rise paths, in func and bist.
     - func and bist setup at the slow corner, with the uncertainty shown
       in the SDC as read by sign-off (placement-1 with the uncertainty in;
       routed sign-off not yet run)
   * - DR-3
     - White beside red decodes to R = 351, which wraps to 95 in 8 bits.
       Black beside green wraps to magenta.
     - serious
     - 10-bit signed intermediates and a clamp of R, G and B to 0 to 255,
       in the model and the RTL.
     - bench run ``test=images`` (edges_256 line 1), model self-test
   * - DR-4
     - An 85 um spine and 40 um I/O bands needed a 1,734 um core, so the
       macro row set the die and the centre band had to run at 72 to 77%.
     - serious
     - 60 um channels and spine, 25 to 40 um I/O bands, a centre band of
       about 370 um, MBIST and line-buffer control in the spine, and a
       per-region area budget from the first synthesis.
     - run placement-1 (53.2% outside the macros, region densities in the
       specification's Floorplan section); congestion at global route not
       yet run
   * - DR-5
     - A rising-to-falling step in a scan chain loses a bit, so the chain
       shifts N-1 bits for N cells.
     - serious
     - Falling-edge flip-flops at the head of each chain, in placement order,
       and balance counted in shift cycles.
     - scan stitching stage (falling-edge heads checked by the floorplan
       check in CI) and the project's shift simulation on the final netlist
       (not yet run)
   * - DR-6
     - Scan shift and reset changed A_BIST_EN next to an access, against the
       SRAM datasheet.
     - moderate
     - A_MEN and A_BIST_MEN forced low after their registers in reset and
       test mode, A_BIST_EN held at 0 in test mode and cleared two cycles
       after reset assertion.
     - assertion on every macro in every bench run, including
       ``test=resets`` and ``test=mbist``
   * - DR-7
     - TDO sat on an output-only pad, though 1149.1 requires it inactive
       outside Shift-IR and Shift-DR.
     - moderate
     - sg13g2_IOPadTriOut16mA with the TAP's enable.
     - bench run ``test=tap``
   * - DR-8
     - A packet that changed offset and width reached the tail of the
       previous panel frame and cut its last lines.
     - moderate
     - The panel loads its own width and offset at its own frame start from
       the configuration that travels with the frame record.
     - bench run ``test=config`` (config_a_256 then config_b_128, every
       panel line checked)
   * - DR-9
     - BIST peak power (about 84 mW for twelve macros) was never analysed.
     - moderate
     - BIST in two groups of six, and the grid analysed at the BIST
       activity as well.
     - own check ``make ir-bist`` (scripts/check_ir_bist.tcl): 0.74% on
       VDD and 0.56% on VSS at 102 mW with either group running, run
       release-2
   * - DR-10
     - The throughput figure measured the host's line period, not the
       core's capacity.
     - minor
     - line_cycles counts busy cycles per line while input is available or
       output demanded, with the host at exactly twice the core period.
     - bench runs ``test=workload`` and ``test=stall`` (bubble raises the
       figure)
   * - DR-11
     - The unit cell shares added to 29,500, not 32,000.
     - minor
     - The remaining 2,500 cells are named (tree, repair, lockups, test
       muxes).
     - run synthesis-1, cells by unit against the shares and the
       CANDIDATES sweep
   * - DR-12
     - The host input budget limited the clock insertion, not the hold at
       the pin and the spread of the capture registers.
     - minor
     - Budget of 0.9 ns insertion at the fast corner and 0.5 ns spread.
     - run release-2, extracted at the fast corner: insertion 0.733 to
       1.233 ns, spread 0.440 ns from the mean; the insertion is over its
       budget and still open, and sign-off's fast hold at the host pins is
       met. The buffers beside isolated clock sinks, which cured the
       typical-corner clock slew, made the spread at the slow corner
       0.587 ns, over sign-off's port-skew limit of 0.521 ns
   * - R-13
     - With core_clk 100 ppm slow, each panel frame measured from the host
       was 118 panel clocks longer than the host's. A restart at the later
       of host start plus offset and the panel's own full frame end let the
       lag grow every frame, until the host overwrote unread lines after
       about 3 s.
     - serious
     - The panel frame ends one line after its last active line, well
       before the host's frame end, so the next frame starts on the host's
       schedule and vertical blanking absorbs the drift.
     - bench run ``test=drift`` (host 0.3% slow and fast, lag constant over
       frames), model panel rule
   * - R-14
     - Packets in the back or front porch could not be told from picture
       lines, since nothing gives the porch lengths. A back-porch packet
       became line 0.
     - serious
     - Packets are accepted only while host_vsync (active high) is high,
       and the first DE after VSYNC falls starts the picture. DE words with
       VSYNC low are always picture data.
     - bench run ``test=config`` (packet sent with VSYNC low changes
       nothing)
