Design review
=============

The plan was checked against the statement of work before design work began,
by working concrete cases through it by hand, and only faults that a case
showed were kept. Each finding below was fixed in the plan, and the last
column names the test or run that covers it. A second reading of the plan
later added the cases R-13 and R-14, the sign-off misses of release-2
added R-15 to R-21, those of release-1.0 and rel13 added R-22 to R-28, and
those of rel14 added R-29 and R-30, all of which were fixed in the flow.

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
     - run release-1.0, extracted at the fast corner: the 26 capture
       registers on their own branch (R-19) at 0.625 to 0.738 ns of
       insertion, 0.059 ns from the mean, and sign-off's host input holds
       met. Release-2 had 0.733 to 1.233 ns and 0.587 ns of spread at the
       slow corner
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
   * - R-15
     - The flow estimated and extracted at nominal RC, while sign-off scales
       capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
       flow read -0.698 ns where sign-off read -1.124 ns, and it repaired
       hold against 12% more load than sign-off's.
     - serious
     - Every estimate and extraction in the flow uses sign-off's factors.
       The flow's extraction of release-2 then gave sign-off's -1.124 ns and
       TNS -73.28 ns exactly.
     - runs/route-4.rst (correlation); run release-1.0: sign-off's -0.449 ns equals the flow's own report of the final database
   * - R-16
     - At a placement density of 0.55 the encoder and decoder spread into the
       channels, and their nets crossed the macro stacks on detours, 127 of
       155 failing endpoints in the unpacker.
     - serious
     - Density 0.72, and repair on the global route's own routes in place of
       the 1.6 wire factor.
     - trials grt-4a to grt-4d (runs/route-4.rst); run release-1.0:
       38 failing endpoints, none in the unpacker or the encoder's loops
   * - R-17
     - Synthesis merged the BIST data launch registers of all twelve macros,
       so each of two nets drives 384 macro pins on a half-cycle path.
     - moderate
     - A buffer tree by location on those two nets at placement, one buffer
       for every 8 pins of a macro.
     - trial grt-4f (-0.44 ns to -0.03 ns on those pins); run release-1.0:
       those pins within 0.45 ns at sign-off, behind macro-input slews that are still open
   * - R-18
     - The falling-edge registers at the chain heads took the clock pad's
       late falling edge and stood 1.28 ns after the core_clk mean in
       capture mode, against 0.6 ns. DR-5 keeps them at the heads.
     - moderate
     - A clock branch of their own from the top of the register tree.
     - run release-1.0: 0.806 ns in capture at the slow corner (from 1.278 ns); run rel13: within 0.378 ns of the mean after R-24
   * - R-19
     - The buffers beside isolated clock sinks drove four host capture
       registers, 0.587 ns after the host_pclk mean against 0.521 ns.
     - minor
     - The 26 host capture registers hang on one branch from the host_pclk
       pad, delayed to the mean of the other host_pclk registers. DR-12's
       insertion budget is judged with it.
     - run release-1.0: 0.143 ns from the mean at the slow corner, port skew met
   * - R-20
     - The ECO's reroute left one address net into g_macro[0] at an antenna
       ratio of 318.6 on Metal2 along the macro's pin edge, after two rounds.
     - minor
     - Up to three rounds, with a wider ratio margin in each.
     - run release-1.0: no antenna net
   * - R-21
     - The ECO destroyed the wires of every net on a cell that detailed
       placement had moved aside (888 cells), and the reroute took a macro
       input to a 2.49 ns slew and setup to -1.068 ns. Its hold repair gave
       up on one scan input (RSZ-0064), -0.035 ns at sign-off.
     - serious
     - Unchanged cells are locked while the ECO legalizes (175 cells
       touched), and a delay cell goes beside each register input left under
       the hold margin.
     - trials eco-3 and eco-4; run release-1.0: setup -0.449 ns, hold met
   * - R-22
     - The flow's estimates took the platform's layer values, which read
       Metal5 at half of the kit's extracted capacitance and Metal2 at five
       times its resistance. Macro input nets that cross the macro stacks on
       Metal4 and Metal5 were estimated at 0.45 ns of slew where the
       extraction read 0.75 ns, and 49 macro inputs stayed over their limit
       at sign-off.
     - serious
     - Layer values fitted to the kit's extraction of this design's routes
       (scripts/fit_layer_rc.py, flow/layer_rc.tcl); the tree stage keeps
       the platform's clock wire value.
     - trial rc-fit (runs/close-2.rst); run rel13: 6 macro input slews at
       sign-off at the slow corner, from 49 in release-1.0
   * - R-23
     - The ECO repaired on routing estimates, and its reroute left setup at
       -0.449 ns and 49 macro input slews at sign-off. Its incremental
       router stopped (GRT-0703) where the routing stage's antenna diodes had
       moved cells off their guides.
     - serious
     - Two ECO rounds, each on the extraction of the routes before it. They
       size up drivers, buffer macro outputs beside the pin, resize for
       setup and buffer hold, and add no buffer on a routed net.
     - trials eco-5 to eco-7 and c2 (runs/close-2.rst); run rel13: setup
       -0.482 ns on 7 endpoints (38 in release-1.0), TNS -1.126 ns
   * - R-24
     - The falling-edge branch, tapped at the register tree's root with its
       leaves grouped nearest-first, put the chain heads 0.806 ns after the
       core_clk mean (release-1.0) and spread them over 1.2 ns (trial c2).
     - moderate
     - The branch starts at the clock pad's buffer, its leaves are grouped
       by recursive bisection, and its delay is set against the platform's
       clock wire estimate. DR-5 is kept.
     - trials c2 and c3; run rel13: the falling-edge registers within
       0.378 ns of the core_clk mean in capture mode
   * - R-25
     - The isolated-sink buffer of each macro stood at the macro's origin,
       a few hundred um from its clock pins: 0.854 ns of clock slew at one
       macro, whose read then took 7.1 ns (-1.03 ns at global route).
     - serious
     - The buffer stands 10 um outside the pin edge beside the clock pins.
     - run rel11 (stopped at global route), trial c3; run rel13: the
       macros' clock slews met, g_macro[5]'s worst read -0.176 ns
   * - R-26
     - With test_mode free the flow timed rst_n through the synchronizers'
       test-mode bypass to every reset pin at the functional 8.68 ns bound,
       which no mode requires (-0.72 ns at global route).
     - minor
     - The flow's constraints bound those paths by the capture period less
       the tester's input delay (15 ns); sign-off's modes are unchanged.
     - trial c2; run rel13: no reset path among the failing endpoints
   * - R-27
     - The die outline counted release-2's cells after the tree, and the
       routed cells of release-1.0 filled 52.4% of it against 56% within
       2 points.
     - minor
     - The die follows from release-1.0's routed cells: 2,484 um.
     - run rel13: 57.3%, own check core-utilization passes
   * - R-28
     - Recursive bisection left one host capture register 245 um from the
       rest of its leaf group (191.89 ps of clock slew at typical), and the
       ECO's closing antenna repair rerouted 18 nets after its sizing, which
       left 6 macro inputs over slew and one output over capacitance
       (run rel13).
     - moderate
     - A clock branch's leaf groups are at most 80 um across, and the first
       ECO round repairs antennas before the second round's extraction.
     - trial c3b; run rel14: clock slews, port skew and capacitance met,
       one macro input over slew
   * - R-29
     - A macro input whose driver was already the largest buffer kept the
       slew of its wire, which the ECO could not size away (A_BIST_MEN of
       g_macro[1] at 0.833 ns against 0.595 ns), and the macro's setup time
       grew with that slew to 1.02 ns, so the path behind it missed by
       0.318 ns (run rel14).
     - serious
     - A buf_4 beside the macro's pin edge drives that pin and the net's
       other macro inputs within 150 um, as for macro outputs.
     - trial c4 (runs/close-3.rst); run rel16: setup +0.027 ns at the slow
       corner, no macro input over slew
   * - R-30
     - The last ECO round's reroute lengthened a net that no round had
       changed (A_DIN[27] of g_macro[6] and g_macro[10], 14% more
       capacitance, 0.380 ns against 0.38 ns at the fast corner), and no
       extraction followed it.
     - moderate
     - Three ECO rounds, each on the extraction of the routes before it;
       the third touched one cell. From release 1.2 the rounds repeat
       until an extraction of the last reroute needs no repair.
     - trial c5 (runs/close-3.rst); run rel16: slew and capacitance met in
       every mode and corner
