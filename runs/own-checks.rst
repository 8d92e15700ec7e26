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
   * - ``scripts/write_scan_deliverables.tcl``
     - a database with one SCD pin reconnected
     - "chain 5 ... reaches 2 scan pins", 242 cells on no chain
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
     - 881 extra 45 um2 buffers
     - fails at 56.5%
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
