Own checks and their failing inputs
===================================

Each check that the project writes was run once on a bad input, made in a
scratch copy that is not committed, and failed there. The table gives the bad
input and what the check printed or how it ended.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - flow SDC check (``make check-modes``)
     - a mode SDC naming ``no_such_port``
     - STA-0366, stage fails
   * - flow SDC check, unconstrained endpoints
     - a mode SDC without the host input delays
     - check_setup reports 27 ports without a delay
   * - flow macro legality (floorplan stage)
     - one macro moved 0.1 um
     - "off the site grid"
   * - flow supply check (pdn stage)
     - the grid built without the macro grid
     - check_power_grid fails with PSM-0069
   * - ``scripts/check_floorplan.tcl``
     - a placed database with one macro flipped; a cut scan input; a panel
       pad moved to the west side
     - 17 failures; 3 failures; the pad order and side checks fail
   * - ``scripts/check_floorplan.tcl``, macro well gap
     - the route-2 placed database, whose back-to-back macros stand 1.44 um
       apart
     - four failures, "... 1.44 um apart, at least 1.8"
   * - ``scripts/write_scan_deliverables.tcl``
     - a database with one SCD pin reconnected
     - "chain 5 ... reaches 2 scan pins", 242 cells on no chain
   * - ``scripts/write_scan_deliverables.tcl``, scan-enable copy
     - rel27's fourth ECO database with the test_mode input of
       u_scan_en_fall tied high
     - "scan_en gate u_core.u_scan_port.u_scan_en_fall is formed from
       ... u_pad_host_de, not from the host_de and test_mode pads"
   * - ``scripts/check_scan_shift.sh``
     - a netlist with one SCD pin reconnected two cells back
     - "chain 5 expected 339, measured 338, SHIFT FAIL"
   * - ``scripts/check_mbist.sh``
     - a stuck-at-0 bit in macro 2 with no fault expected
     - "macro 2 failed is 1, expected 0"
   * - ``scripts/check_reset_x.sh``
     - RTL without the reset of the TDO enable; a netlist with macro 5's
       A_BIST_EN left open
     - jtag_tdo unknown for 114 cycles; "macro 5 A_BIST_EN is z"
   * - ``scripts/check_tm2_spacing.tcl``
     - two 8 um TopMetal2 straps 3 um apart over 200 um
     - reports 3.00 um over 200 um
   * - ``scripts/check_utilization.tcl``
     - 881 extra 45 um2 buffers (under its former ceiling of 56%); the
       synthesized floorplan database under the range of 56% within
       2 points
     - fails at 56.5%; "utilization 33.4% is more than 2 points from 56%"
   * - ``scripts/check_ir_bist.tcl``
     - the route-1 database with the 29 VDD TopMetal2 straps deleted; with
       most TopMetal1 straps deleted as well; with the VDD bond pads
       disconnected
     - "VDD drop 2.287% over 1.6%"; analyze_power_grid refuses (PSM-0069)
       and the check stops; "VDD has 0 bond pads"
   * - ``scripts/check_spares.tcl`` (``make spare-check``)
     - copies of trial w2's placed database (8895a84): one NAND spare
       moved by 0.48 um; the same spare removed; its output connecting the
       input of an inverter spare; a multiplexer's select taken off its tie
       net onto an encoder register's output; the reach lowered to 200 um
     - "placed as ... at 1238.880 703.080"; "spare_10_nand2_0 is missing"
       and 218 cells beyond 270 um of a NAND spare; "drives 1 loads" and
       "is not on a tie net"; "spare_03_mux2_0/S is not on a tie net";
       15,817 cells and kinds beyond the reach; the multiplexer fault again
       on rel20's placed database, with the same line. With the top-up's
       list (7cf0a6a, on a copy of rel23's ECO database after the post-ECO
       groups): spare_46_aoi21_0 left out of the lists, and spare_47_xor2_0
       listed twice, gave "spare_46_aoi21_0 is not in the placed list" and
       "spare_47_xor2_0 is listed twice"
   * - flow constraint check with spare flip-flops (``require_constrained``)
     - the placed database with one encoder scan flip-flop's clock pin cut,
       beside the 47 spare flip-flops whose clocks are tied
     - "There are 48 unclocked register/latch pins", stage fails
   * - ECO rounds (``flow/eco_rounds.sh``, ``flow/eco.tcl``)
     - rel17's routed database with the bound set to no round of repair
       (``MAX_ROUNDS=0``); the routes of trial w2, whose fourth round found
       setup at -0.071 ns that its repairs did not change (runs/release-1.2.rst)
     - "eco_1: repairs still needed on the extraction of 6_route after the
       last round"; "eco_4: misses on the extraction of eco_3 that no repair
       changed", stage fails
   * - GDS stage (``flow/gds.py``, ``flow/fill.py``)
     - a 2,478 um seal ring on a 2,461 um DEF; a layout without a seal ring
     - "seal ring ... does not match the die area"; "no seal ring"
   * - hand-off views (``flow/views.tcl``, ``flow/timing_model.tcl``)
     - no final.gds; an empty final.v; no SPEF; a LEF without one VDD port,
       without its Metal3 obstruction or with a changed size; a SPEF missing
       one net; an SDC without panel_pclk
     - each stops with FBC-ERROR
   * - ``scripts/check_views.sh`` (``make check-views``)
     - a typical Liberty cut to 40 kB; the fast SPEF deleted; the slow model
       copied over the fast one; one net taken from the slow SPEF; one
       buffer resized in fbc_chip.v; PATH without Yosys; the seal-ring layer
       cleared in the GDS; a shift SDC naming ``no_such_port``; a LEF
       without jtag_tdo
     - STA-1866 and VIEWS FAIL; "is missing or empty"; "clock-to-output is
       15.39814 ns fast"; "annotates 43255 of the 43256 routed nets";
       sha256 mismatch; "yosys is not installed"; "no EdgeSeal shape";
       STA-0366; "has no pin jtag_tdo"
   * - ``scripts/write_bsdl.py``
     - a table with a duplicated cell, a panel_data range one short, a
       supply pad listed twice; BSDL texts with a missing cell, a missing
       semicolon, an unknown port, an output cell on an input port, a cut
       statement; GHDL on a misspelled attribute
     - the generator's self-check fails; "BSDL FAIL" with exit 1; GHDL
       rejects the text
   * - ``scripts/check_bsdl.sh`` with ``tests/own/bsr_tb.sv``
     - a BSDL with panel cells 5 and 6 swapped, and one with host_data 7 and
       8 swapped (RTL and final netlist); a wrong IDCODE, a wrong register
       length, two opcodes exchanged, a wrong safe value, and an RTL copy
       with host_hsync and host_vsync exchanged (RTL)
     - "BSR FAIL 6 mismatches", "BSR FAIL 16 mismatches"; "BSR FAIL" in
       each case
   * - ``model/fbc_model.py --selftest``
     - seven broken copies of the model (no output clamp, no rounding, chroma
       one pair late and others)
     - each ends with SELFTEST FAIL or an exception
   * - ``model/gen_cases.py --check``
     - one changed line of ``edges_256.out.memh``; a removed and a stray file
     - CHECK FAIL
   * - top-level testbench
     - one changed pixel of an expected file; RTL with TDO always enabled; the
       mutants of each survivor applied by hand
     - BENCH FAIL in each
   * - unit benches under ``tests/unit``
     - broken copies listed in each Makefile's ``broken`` or fault targets
     - each fails as listed there

Release faults
--------------

Each own check that ``make signoff`` runs on the final build also has a
``[[fault]]`` entry with ``release = true`` in the sign-off configuration,
so that ``signoff run --release`` (``make release``) plants its bad input in
a copy of the project and its build and requires the check to fail with the
line given. The build scripts and patches are in ``tests/faults``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Own check
     - Bad input planted in the copy
     - Line required
   * - scan_chains_unbalanced
     - ``make scan-deliverables``
     - the last ten cells of chain 1 moved to the end of chain 2 in the
       final database (both core_clk only)
     - differ by more than 2%
   * - shift_skipped_cell
     - ``make scan-shift``
     - in the final netlist, a cell in the middle of chain 5 takes SCD from
       the net that feeds the cell before it
     - SHIFT FAIL
   * - mbist_stuck_data_bit
     - ``make mbist-sim``
     - A_BIST_DIN[17] of macro 2 tied low in the final netlist
     - MBIST FAIL macro 2 failed is 1, expected 0
   * - reset_x_tdo_enable
     - ``make reset-x``
     - the RTL without the reset of the TDO output enable (a patch)
     - jtag_tdo is x outside a shift
   * - reset_x_open_bist_enable
     - ``make reset-x-netlist``
     - A_BIST_EN of macro 5 left open in the final netlist
     - macro 5 A_BIST_EN is z
   * - tm2_straps_too_close
     - ``make tm2-spacing``
     - two 8 um TopMetal2 straps, VDD and VSS, 3 um apart over 200 um added
       to the final database
     - um apart over
   * - utilization_over_range
     - ``make core-utilization``
     - 881 sg13g2_buf_16 cells added to the final database (60.4%)
     - is more than 2 points from 56%
   * - ir_bist_no_tm2_vdd
     - ``make ir-bist``
     - the 29 VDD TopMetal2 core straps deleted from the final database
     - FBC-ERROR VDD drop
   * - bsdl_duplicated_cell
     - ``make bsdl``
     - the generator's table with the host_hsync cell listed twice (a patch)
     - port host_hsync has a second OBSERVE_ONLY cell
   * - bsdl_panel_cells_swapped
     - ``make bsdl-sim-netlist``
     - the committed BSDL with the ports of cells 5 and 6 exchanged (a patch)
     - BSR FAIL 6 mismatches
   * - views_spef_net_missing
     - ``make check-views``
     - the first net's section removed from the slow SPEF of the views
     - VIEWS FAIL fbc_chip_slow_1p08V_125C.spef annotates
   * - spare_taken
     - ``make spare-check``
     - the select of spare_03_mux2_0 moved from its tie net to an encoder
       register's output in the final database
     - SPARE FAIL spare_03_mux2_0/S is not on a tie net

On a copy of rel17's build, with ``release = true`` taken out so that
``signoff run --only faults`` would plant them, all eleven were caught in
194 s. The twelfth, spare_taken, came with release 1.2. It was planted by
hand in a copy of a placed database, where ``make spare-check`` printed its
line, and no release run has planted it yet. Rel23 and rel25 are the first
builds with spares to reach a final database, and no release run has been
made on them. The committed scan chain definition, pin map and BSDL are compared
with the built ones by sign-off's rebuilt check, which replaced the project's
own diff of these files.
