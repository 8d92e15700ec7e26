Release-1.1: the release build rel18 and the release run
========================================================

Release 1.1 is commit 09e2a79. It changes neither the RTL (frozen at
664748d) nor the flow (9eb3cef) of rel17, the closing build of close-3. It
adds the release bars to the sign-off configuration:

- The scan chain definition, the test-mode pin map and the BSDL are named
  under ``[[rebuilt]]``. ``make signoff`` writes them into
  ``build/fbc_chip/deliverables`` before the sign-off run, and sign-off
  compares each with its committed copy in doc/handoff. The project's own
  diffs of these files are removed.
- ``make signoff`` no longer records, so the record check judges each build
  against runs/signoff.csv, which holds rel17's figures.
- Each own check of ``make signoff`` has a ``[[fault]]`` with
  ``release = true``. The eleven faults are listed in runs/own-checks.rst,
  section Release faults.
- ``make release`` runs ``signoff run signoff/fbc_chip.toml --release``.

The release build
-----------------

Rel18 is one ``make signoff NUM_CORES=8`` in a fresh clone of 09e2a79 with an
empty build folder, made beside the lock so that the lock check is judged.
It took 6,447 s (107.5 minutes) and ended with exit status 0::

   SIGNOFF PASS fbc_chip: 31 passed; not applicable: frozen, levels, faults

The three not applicable, with sign-off's reasons::

   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       11 faults are planted only at a release; no [[fault]] is listed for this run

Lock, rebuilt and record were judged and passed (2, 3 and 17 items). Every
own check passed (``own checks passed``).

.. list-table:: Stage times of rel18 at 8 threads
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 59
   * - floorplan, scan replacement, grid
     - 7
   * - global placement, stitching, detailed placement, timing report
     - 138
   * - clock tree, its repair and report
     - 91
   * - global route with its repair
     - 422
   * - detailed route
     - 2,140
   * - route reports and the three ECO rounds
     - 1,350
   * - clock reports (4 modes, 3 corners), GDS, views
     - 396
   * - hand-off files, sign-off and own checks
     - 1,844

The machine ran faster than for rel17 (10,128 s, of which 3,469 s in
detailed routing) and a little faster than for rel16 (110.9 minutes).

Rel18 against rel17
~~~~~~~~~~~~~~~~~~~

The final DEF and the final netlist of rel18 are byte for byte those of
rel17 (sha256 e83ebce4... for both DEFs). Every stage database is equal
too, except the placed one, in which 3 bytes of 21 MB differ. The clock tree
stage reads it and writes a database equal to rel17's, so the difference
carries no design content that reaches the tree; its cause was not traced.
The GDS files differ in 1,620 bytes, all inside the BGNLIB and BGNSTR
records, which hold the time stamps of the library and of each structure. A
KLayout LayoutDiff of the two finds the same 269 cells and 57 layers with
identical geometry, and the same comparison reports a difference between
the final GDS and the GDS before fill.
Of the 125 figures in sign-off's report, only the RTL simulation time
differs (14.1 s and 13.0 s), so rel18 lies within the record on every
figure, and so does each figure in the integration notes. The routed picture
of rel18 equals runs/routed.png byte for byte.

.. list-table:: Rel17 and rel18 by class
   :header-rows: 1

   * - Class
     - Rel17 (df2776e)
     - Rel18 (09e2a79)
   * - verdict of make signoff
     - SIGNOFF PASS, 28 passed; lock, rebuilt and record not applicable
     - SIGNOFF PASS, 31 passed; lock, rebuilt and record judged
   * - setup, slow, func and bist
     - +0.027122 ns
     - +0.027122 ns
   * - hold, fast, every mode
     - +0.048544 ns
     - +0.048544 ns
   * - port skew, capture, slow
     - 0.578 ns against 0.6 ns
     - 0.578 ns against 0.6 ns
   * - slew, capacitance
     - met in every mode and corner
     - met in every mode and corner
   * - cell area, utilization
     - 749,413 um2, 57.4%
     - 749,413 um2, 57.4%
   * - power at the workload
     - 86.66 mW
     - 86.66 mW
   * - IR at the workload, at the MBIST activity
     - 0.480% / 0.340%, 0.758% / 0.558%
     - 0.480% / 0.340%, 0.758% / 0.558%
   * - DRC, LVS, antennas, router markers
     - clean
     - clean
   * - wall time
     - 10,128 s
     - 6,447 s

The release run
---------------

``make release`` ran ``signoff run signoff/fbc_chip.toml --release`` on
rel18's build straight after ``make signoff``, from the same clone.

It took 1,900 s (31.7 minutes) and ended with exit status 0::

   SIGNOFF PASS fbc_chip: 32 passed; not applicable: frozen, levels

The release checks, as sign-off reported them:

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - lock
     - PASS, 2 of 2: 0 of 1 locked files missing or changed, the locked
       limits included
   * - frozen
     - not applicable, "the configuration freezes nothing" (the ECO rounds
       are stages of the flow, and no change is made as an ECO on a frozen
       design)
   * - rebuilt
     - PASS, 3 of 3: each of scan_chains.txt, test_pin_map.txt and
       fbc_chip.bsd in doc/handoff equals the one in
       build/fbc_chip/deliverables
   * - levels
     - not applicable, "no macro is a hardened block with a gds and no
       netlist" (fbc_chip is one flat level, and the SRAMs are the kit's)
   * - faults
     - PASS, 11 of 11 in 197 s
   * - record
     - PASS, 17 of 17: every figure within 2% of runs/signoff.csv (slacks
       within 2% of the period)

Every other check passed again, with the figures of the sign-off run of
``make signoff`` (setup +0.027122 ns, hold +0.048544 ns, 86.657 mW). DRC
took 1,697 s and LVS 1,220 s of the run.

.. list-table:: Faults planted by the release run and the line each check printed
   :header-rows: 1

   * - Fault
     - Own check
     - Outcome
   * - scan_chains_unbalanced
     - make scan-deliverables
     - exit 2, "differ by more than 2%"
   * - shift_skipped_cell
     - make scan-shift
     - exit 2, "SHIFT FAIL"
   * - mbist_stuck_data_bit
     - make mbist-sim
     - exit 2, "MBIST FAIL macro 2 failed is 1, expected 0"
   * - reset_x_tdo_enable
     - make reset-x
     - exit 2, "jtag_tdo is x outside a shift"
   * - reset_x_open_bist_enable
     - make reset-x-netlist
     - exit 2, "macro 5 A_BIST_EN is z"
   * - tm2_straps_too_close
     - make tm2-spacing
     - exit 2, "um apart over"
   * - utilization_over_range
     - make core-utilization
     - exit 2, "is more than 2 points from 56%"
   * - ir_bist_no_tm2_vdd
     - make ir-bist
     - exit 2, "FBC-ERROR VDD drop"
   * - bsdl_duplicated_cell
     - make bsdl
     - exit 2, "port host_hsync has a second OBSERVE_ONLY cell"
   * - bsdl_panel_cells_swapped
     - make bsdl-sim-netlist
     - exit 2, "BSR FAIL 6 mismatches"
   * - views_spef_net_missing
     - make check-views
     - exit 2, "VIEWS FAIL fbc_chip_slow_1p08V_125C.spef annotates"

Every own check that ``make signoff`` runs has a fault, so none is left
without one. A scratch run of ``signoff run --only faults`` before the
release, on a copy of rel17's build with ``release = true`` taken out, gave
the same eleven outcomes.

What was not checked
--------------------

- The faults plant one bad input for each own check. Each check's other
  failing inputs in runs/own-checks.rst were seen once by hand and are not
  repeated at a release.
- The flow's own checks (the SDC, macro and grid checks of the stages and
  the views' writers, which stop the build on a failure), the checks that
  only CI runs (``scripts/check_floorplan.tcl``, the model's self-test and
  the case check) and the unit benches have no release fault.
- The release run was made on the build it judges, so it does not show
  that a second machine rebuilds the same DEF. Rel16, rel17 and rel18 on
  this machine did, at 8 threads.
- The margins stay thin: setup +0.027 ns, hold +0.0485 ns and capture port
  skew 0.578 ns against 0.6 ns. The weaknesses listed in runs/close-3.rst
  still hold, since the flow is unchanged.
