Antenna diodes at the SRAM pins, and build rel39
================================================

Layout rel36 (the flow of 0ec3353, the sign-off configuration of 2f4c2a5)
passed OpenROAD's check_antennas and sign-off's antenna check, but the
kit's antenna rule, measured on its GDS with the metal and the gates inside
the SRAMs and with a driver's or a diode's diffusion counting only from the
metal that joins it to the gate, failed on two nets:

- A_BIST_ADDR[7] of g_macro[6]: 240 on TopMetal1, against 200;
- A_ADDR[0] of g_macro[9]: 224 on Metal5, against 200.

This record gives the cause, the change to the flow, the check that now
measures the rule, and build rel39, which lays the head out with the
change.

Cause
-----

An SRAM input is joined to its driver only at the pin's layer or above, and
at a layer below the one that joins them the gate inside the macro sees its
own wire and the part of the route that reaches the pin without the driver.
An SRAM output drives its gates from a diffusion inside the macro, which the
gates' lower metals do not reach. check_antennas reads the SRAM through its
LEF abstract (a gate area and a partial metal area for each pin), not the
metal and gates inside it, and the kit's antenna deck counts a diffusion
that any metal of the net joins; both passed the two nets, so the detailed
router's antenna repair, which works from check_antennas, put no diode on
them. The SRAM's own wire takes up to 41% of the limit, and the router's
choice of layers decides which nets go over, so a new route moves the
faults to other nets.

Change
------

flow/macro_diodes.tcl gives every signal input of an SRAM and every gate
that an SRAM output drives an sg13g2_antennanp of its own on its net, beside
it, so that the short wire between them joins it at the lowest metals:

- Before global placement, each of the 1,860 macro input diodes is fixed in
  one of the four rows nearest its pin outside the 8 um halo, at the free
  site nearest the pin. The placer fills the rows around them.
- The 768 diodes of the read registers' data inputs go in free before global
  placement, and are moved onto their gate before the legalizations of
  placement and of global route, since the placer put some of them up to
  306 um from their gate, anywhere between the macro pin and the register.
- Each diode names the pin that it serves (property fbc_macro_diode_for).
  After the macro data trees, the placement and global-route repairs and
  in each ECO round, each diode is joined to its pin's present net, and a
  pin that a buffer moved onto a new net, or a buffer that a repair put on
  a macro output, gets a diode of its own. The last stage fails if any pin
  has none.
- The inputs tied to a constant (A_DLY, A_BM and A_BIST_BM, 129 a macro)
  have a tie cell of their own beside the pin, whose diffusion the lowest
  metals join, and get no diode.

The check
---------

``make antenna-strict`` (scripts/check_antenna_strict.sh, an own check in
``make signoff``) makes the strict deck at run time from the kit's antenna
deck by three edits, requires each edit to take exactly once, runs it on the
final GDS and fails on any item of the report, or on a report that it
cannot read (scripts/read_antenna_report.py). ``make antenna-strict-bad``, in
``make ci``, runs it on a one-gate layout with a Metal1 wire of 400 times
the gate area and no diffusion on the net (scripts/antenna_bad_layout.py),
and passes only when the check fails there at Ant.b_Metal1 400: it did, in
4 s.

Build rel39
-----------

Build rel39 is the flow of 18d7684 (`make views`, from an empty build
folder; synthesis and floorplan at 12 threads, the rest at 14), followed by
``make handoff-update``, ``signoff run signoff/fbc_chip.toml --record`` and
``make -k own-checks``.

Two earlier attempts in the same folder were stopped and are not judged:
with the diodes inserted only before global routing, the legalizer put 638
of the 1,860 input diodes over 30 um from their pin (124 um at most), which
led to fixing them before global placement; and the first ECO stage of the
finished route stood at -0.133 ns in its second round on launch_men[5],
behind one late-capture delay cell, with 2.29 ns to spare after it, and put
a new diode 373 um from its register, which led to 18d7684.

.. list-table:: rel39 by stage (flow figures, slow corner unless named)
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis, 103 s
     - 23,495 cells by unit
   * - placement (global placement 62 s)
     - 1,860 input diodes fixed, farthest 19.1 um from its pin; 768 gate
       diodes, 85 over 20 um from their gate (48.6 um at most); WNS -0.073 ns
   * - global route, 1,059 s
     - -4.607 ns unrepaired, -0.467 ns repaired (launch_men[5], a half-cycle
       path from access_blocked); fast hold -0.135 ns; overflow 253 before
       repair, 262 after (cleared by the detailed router)
   * - detailed route, 2,521 s
     - 0 router markers, 1 antenna net (check_antennas)
   * - ECO stage, 4,076 s, converged after 4 rounds
     - extractions: -0.421, -0.105, +0.046, +0.095 and +0.112 ns (the last
       accepted, hold +0.053 ns at the fast corner); 16, 3, 1 and 1
       late-capture delays; one macro clock chain buffer added; 266, 104, 22
       and 12 cells touched; 0 antenna nets after each round
   * - post-ECO, 325 s
     - one spare top-up group (11 cells); 0 antenna nets
   * - final
     - 0 router markers, 0 antenna nets; no pin without its own diode; input
       diodes within 19.1 um, 183 of 768 gate diodes over 20 um (114.9 um at
       most); capture mode -0.030 ns on the SCE pins of launch_data by the
       flow's report (sign-off's slack check passes)
   * - GDS 230 s, views 191 s
     - 2,500 um with seal ring and fill

The strict antenna check on rel39's GDS (scripts/check_antenna_strict.sh,
8 threads, 6,650 s, run again on the kept GDS) fails with 17 items on five
gates of two standard cells, none of them on a macro net:

.. code-block:: text

   gate at polygon: (2079.33,1665.36;...): Ant.b_Metal4 200.374551971, Ant.b_Metal5 200.374551971, ...
   gate at polygon: (2080.995,1725.74;...): Ant.b_Metal5 200.068658614, Ant.b_TopMetal1 200.068658614, ...
   Ant.b_Metal4: 2
   Ant.b_Metal5: 5
   Ant.b_TopMetal1: 5
   Ant.b_TopMetal2: 5
   FAIL  17 antenna items in .../antenna_strict/antenna.lyrdb

The gates belong to _39818_ (sg13g2_o21ai_1) and wire7929 (sg13g2_buf_4)
near the east edge of the core, at ratios of 200.07 to 200.37 against 200.
check_antennas passes both nets. No macro input and no gate on a macro
output is listed, where rel36 had two nets at 224 and 240.

Sign-off of rel39 (``signoff run signoff/fbc_chip.toml --record``, 54
minutes) ends in SIGNOFF FAIL on two checks, with the 28 others passing:

- electrical: _60452_/Y 368.5 fF and _62324_/Y 310.9 fF against 300 fF at
  the slow corner (_60452_/Y 330.4 fF at the typical one), in every mode.
  Both are sg13g2_nor2_2, each driving a long wire to a wire buffer; the ECO
  rounds size a driver up only within its family, and nor2_2 is its largest,
  so they stayed among the 103 pins over the flow's margin that no repair of
  the round acts on.
- clocks: 209.7 ps of slew at the clock pin of boundary-scan cell 14 at the
  typical corner against 150 ps, in every mode.

Setup +0.112 ns (slow corner) and hold +0.053 ns (fast corner), DRC with
density clean, LVS clean, static IR 0.424% on the worse rail and 86.6 mW at
the workload. The own checks pass except utilization, 58.6% against 56%
within 2 points; the 2,772 macro diodes take 15,089 um2, 1.2 points
(rel36: 56.8%). The figures are in runs/signoff.csv.
