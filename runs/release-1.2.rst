Release-1.2: spare cells and a converging ECO stage, not closed
================================================================

Release 1.2 adds spare groups for metal-only changes and an ECO stage that
repeats its round until the extraction of its own reroute needs no repair.
The RTL stays frozen at 664748d. The layout with the spares did not close in
this work: in the release build rel20 the ECO stage ended at its bound with
setup at the slow corner at -1.761 ns, so the build reached neither the GDS
nor sign-off, and no release run judged it. Release 1.1 (09e2a79) stays the
signed-off release.

What changed
------------

- ``flow/spares.tcl`` is a placement stage after the placement repairs. It
  puts 47 groups at the densest spots of the units and, by a greedy cover,
  wherever placed cells would otherwise lie beyond the reach, legalises them
  with the rest of the cells and fixes them (Specification, Floorplan,
  Spare cells).
- ``flow/eco_rounds.sh`` runs ECO rounds until an extraction is accepted, at
  most five rounds of repair and one last check. ``flow/eco_final.tcl`` only
  fills and writes the final views.
- ``make spare-list`` writes ``doc/handoff/spare_cells.txt`` from the final
  database, under ``[[rebuilt]]``. ``make spare-check`` is a new own check
  with the release fault ``spare_taken`` (runs/own-checks.rst).
- ``require_constrained`` accepts unclocked register pins only where they
  are the tied clock pins of spare flip-flops.

Spare figures
-------------

.. list-table:: Spares of rel20's placement (identical to the committed list)
   :header-rows: 1

   * - Figure
     - Value
   * - groups
     - 47: 11 at units (encoder, decoder, TAP, host capture registers, panel
       output registers, four channels, two halves of the spine), 36 for
       coverage
   * - cells
     - 376 spares (94 inverters, 47 each of NAND, NOR, AND-OR-invert,
       multiplexer, XOR and flip-flop) and 141 tie-low cells
   * - area
     - 6,652 um2, 0.51% of the core outside the macros
   * - reach
     - 270 um at 10% of the period, set by sg13g2_xor2_1
       (scripts/spare_reach.py)
   * - farthest standard cell from a spare of its kind
     - 244.6 um (NAND), 244.2 um (NOR), 243.1 um (inverter), 242.1 um
       (flip-flop), 239.4 um (AND-OR-invert), 233.9 um (XOR), 233.4 um
       (multiplexer), ``make spare-check`` on the placed database
   * - placement slack, func, slow
     - +0.002 ns (rel18: +0.024 ns)

The placed database that the spares stage writes was the same at 4 and at
8 threads, and rel20's placed spare list equals the committed one row for
row. The
unit picture with the spares is runs/placed_spares.png.

Three changes to the spare plan came from trial runs before rel20:

- The groups first went in before the placement repairs. Repair buffers put
  in afterwards on long nets lay up to 476 um from any spare (wire6673), and
  ``make spare-check`` failed 55 cell and kind pairs. The stage now runs
  after the repairs.
- One tie cell drove all 17 inputs of a group, over the Liberty fanout limit
  of 8 that sign-off's electrical check applies in this kit. OpenSTA did not
  flag tie outputs, and whether sign-off counts them was not tried. Three
  tie cells now drive at most six each.
- An OR-AND-invert gate (sg13g2_o21ai_1) reached 239 um, and two flip-flops
  and _2 drives per group would have put the cells at an estimated 58.1%. The group uses
  the AND-OR-invert gate and the smallest drives, which all reach the XOR's
  270 um.

ECO rounds
----------

A round extracts the last routes at each corner, repairs on that extraction
and reroutes, then repairs antennas. The stage accepts an extraction with
setup of at least 0 ns, hold of at least 0.02 ns and no pin over its target
that a repair can act on, and fails after five rounds of repair. Every round
checks that no spare changed, and every round below found all spare and
tie cells unchanged (423 in w2 and w2b, 517 in rel20).

Trial w2 ran the flow of 8895a84 (one tie cell per group) from placement to
its ECO stage, with placement at 4 threads and the later stages at 8. Its
fourth round stopped the stage::

   FBC eco_4 from setup -0.071 ns, hold 0.057 ns, 113 pins over slew or capacitance with margin, 0 repairable
   FBC eco_4 cells added, resized or moved 0
   FBC-ERROR eco_4: misses on the extraction of eco_3 that no repair changed

The repair had swapped pins and fixed the unpacker path, but a swap changes
no cell's place or master, so the round counted no change. The other miss,
A_DOUT[1] of g_macro[6] to its read register, had four macro output buffers
in a row, 0.36 ns, all put in during one round: the net kept its extracted
load after each insertion and was read again in the next pass. Commit
9db3efc counts swapped cells as changed and reroutes their nets, and gives a
net one buffer per round.

Trial w2b reran the ECO stage of 9db3efc on w2's routed database at 4
threads:

.. list-table:: Trial w2b, slow corner, flow constraints
   :header-rows: 1

   * - Round
     - Extraction read
     - Repairable pins
     - After the repairs
     - Cells touched
   * - 1
     - -0.394 ns
     - 104
     - -0.033 ns
     - 158
   * - 2
     - -0.139 ns
     - 15
     - +0.009 ns
     - 25
   * - 3
     - -0.072 ns
     - 0
     - -0.025 ns
     - 11
   * - 4
     - -0.040 ns
     - 0
     - -0.025 ns
     - 9
   * - 5
     - -0.043 ns
     - 0
     - -0.025 ns
     - 6
   * - last check
     - -0.054 ns
     - 0
     - not repaired
     - none

The bound then stopped the stage, as it should::

   FBC eco_6 from setup -0.054 ns, hold 0.057 ns, 113 pins over slew or capacitance with margin, 0 repairable
   FBC-ERROR eco_6: repairs still needed on the extraction of eco_5 after the last round

Of the 113 pins left over the targets, none can be repaired: they are the
pads and ports that drive the board's load, clock pins, and the inputs of
dont_touch panel and reset delay cells, as in close-3. Hold stayed at
+0.057 ns at the fast corner from the second round on.

The rel20 rounds are given under The release build. There the reroute
itself did the damage, as described below.

Why the layout did not close
----------------------------

The paths that bind are those of rel18: the SRAM read paths to the read
registers and the decoder's unpacker (current_word[38]). Their cells are the
same, and their data delays are within 0.08 ns of rel17's. What moved is the
clock:

- The macro clock arrives later after routing. A_CLK of g_macro[7] stood at
  3.101 ns in rel17's final extraction and at 3.325 ns in w2b, and A_CLK of
  g_macro[5] at 3.895 ns in rel20's routed database. The core_clk pad net
  carried 0.277 pF in rel17 and 0.543 pF in rel20, and the level-1 trunk that
  feeds the macro leaves 0.602 pF in rel17 and 0.852 pF in rel20. Their wire
  delay reaches the macros through the macro clock chain, whose eight
  buffers the tree stage sets on placement estimates (macros at 2.697 ns
  against 2.669 ns in both builds). The registers' mean arrival moved by
  0.02 ns.
- The unpacker's launch register current_word[29] sits on a late leaf: its
  clock arrived 0.211 ns later than current_word[28]'s did in rel17, for
  +0.014 ns in rel17 against -0.072 ns in w2b.
- In rel20 one encoder packer path (queue_data[0][20]) carries two hold delay
  cells (1.46 ns) and stood at -0.504 ns at the first extraction.
- In rel20 the first round's reroute lengthened SRAM read nets many times
  over. The round sized wire10227, the buffer behind A_DOUT[26] of
  g_macro[9], from buf_4 to buf_8. Its nets lost their wires, as every
  touched cell's do, and came back with A_DOUT[26] at 0.936 pF instead of
  0.040 pF, so that path fell from -0.014 ns to -2.841 ns. Later rounds
  buffered the macro outputs again, but other read nets kept detours of the
  same kind: at the fifth extraction the net from wire10273 to rdata[59] of
  g_macro[5] carried 0.766 pF and 1.12 ns of wire delay. Its driver is already
  the largest buffer and its load is no macro, so no repair of the round can
  act on it. The first round touched 301 cells, against 73 in rel17 and 158
  in w2b, because pin swaps now count and their nets are rerouted too.

The spares themselves take 0.5% of the core and sit in rows that the placer
had filled to about 0.72. Their legalization moves neighbouring cells, and
with them the routes. How much of the clock's change comes from the spares
and how much from the congestion of the rerouted channels was not separated. The ECO can size and swap data cells only, so a
miss that comes from the clock stays. The rounds of w2b settled at
-0.04 to -0.05 ns. On its last database (eco_5) the two misses were
current_word[38] of the unpacker at -0.054 ns and rdata[22] of g_macro[7] at
-0.025 ns. Each round's repair reached -0.025 ns, and each reroute gave 0.02
to 0.03 ns back. On eco_5 the worst macro input had +0.274 ns of setup (A_BIST_MEN of
g_macro[2]) and +0.161 ns of hold (A_BIST_MEN of g_macro[5]), so one buffer
less in the macro clock chain (about 0.13 ns) should leave room on both
sides.

Trial w2c tried it on w2b's last database (eco_5): runs/trials/macro_chain_bypass.tcl
takes the last chain buffer out and reroutes its nets, and
runs/trials/macro_chain_report.tcl reads the new extraction. One cell was
touched and the router left no marker:

.. list-table:: Trial w2c, flow extraction
   :header-rows: 1

   * - Figure
     - eco_5 (w2b)
     - One chain buffer less (w2c)
   * - worst SRAM read path, slow
     - -0.025 ns (rdata[22] of g_macro[7])
     - +0.11 ns (the same path)
   * - worst macro input setup, slow
     - +0.274 ns (A_BIST_MEN of g_macro[2])
     - +0.145 ns (the same pin)
   * - worst macro input hold
     - +0.161 ns
     - +0.221 ns
   * - setup, slow
     - -0.054 ns (current_word[38] of the unpacker)
     - -0.054 ns (the same path, now the only miss)
   * - hold, fast
     - +0.057 ns
     - +0.057 ns

So the read paths follow the macro clock, and the chain can be set on the
extraction. The unpacker path is a register-to-register path of the decoder
and needs a fix of its own.

The release build
-----------------

Rel19, a ``make signoff NUM_CORES=8`` of 994163d in a fresh clone beside the
lock, was stopped in detailed routing once trial w2 had shown the ECO miss,
and gave no figures.

Rel20 is one ``make signoff NUM_CORES=8`` of 9db3efc in a fresh clone beside
the lock with an empty build folder.

It did not end as a build should. At 5,723 s, in the first ECO round, a
``pkill -f report.tcl`` of this work, meant for a scratch report, matched
the command line of the ECO stage, whose inputs name flow/route_report.tcl,
and ended the make process with ``make: *** [Makefile:112: route]
Terminated``. The run script then started ``make release`` on the unfinished
build, which ended in SIGNOFF FAIL after 148 s with every check that needs
the final database failed. flow/eco_rounds.sh itself was not a match, kept
running with the same inputs and ran every round to its bound, so its
rounds below are those that the stage would have run. It ended as the stage
ends at its bound, and ``make signoff`` would have stopped there before the
GDS::

   FBC eco_6 from setup -1.761 ns, hold 0.051 ns, 111 pins over slew or capacitance with margin, 1 repairable
   FBC-ERROR eco_6: repairs still needed on the extraction of eco_5 after the last round

.. list-table:: Rel20's ECO rounds, slow corner, flow constraints
   :header-rows: 1

   * - Round
     - Extraction read
     - Repairable pins
     - After the repairs
     - Cells touched
   * - 1
     - -0.588 ns
     - 95
     - -0.352 ns
     - 301
   * - 2
     - -2.841 ns
     - 53
     - -1.787 ns
     - 117
   * - 3
     - -1.778 ns
     - 17
     - -1.690 ns
     - 49
   * - 4
     - -1.768 ns
     - 1
     - -1.768 ns
     - 27
   * - 5
     - -1.762 ns
     - 1
     - -1.762 ns
     - 17
   * - last check
     - -1.761 ns
     - 1
     - not repaired
     - none

Its stages up to the ECO took: synthesis 69 s, placement with the spares
150 s, clock tree 109 s, global route 703 s, detailed route 2,300 s. Every
round's detailed route ended with no marker and its antenna repair with no
violation.

.. list-table:: Rel18 against rel20
   :header-rows: 1

   * - Figure
     - Rel18 (09e2a79), sign-off
     - Rel20 (9db3efc), flow
     - Cause of the change
   * - setup, slow, func and bist
     - +0.027 ns
     - -1.761 ns, last extraction (-0.588 ns on the routing stage's)
     - later macro clock after routing (0.8 ns on g_macro[5]), two hold
       delay cells on an encoder packer path, and the detours of the first
       ECO round's reroute on SRAM read nets
   * - hold, fast
     - +0.048 ns
     - +0.051 ns, last extraction
     - the flow's figure, not sign-off's, which did not run
   * - capture port skew, slow
     - 0.578 ns against 0.6 ns
     - not measured, since sign-off did not run
     -
   * - placement slack, func, slow
     - +0.024 ns
     - +0.002 ns
     - the spares' legalization
   * - global route, slow
     - -0.802 ns, TNS -6.2 ns
     - -0.727 ns, TNS -32.7 ns
     - as above
   * - standard-cell area
     - 749,413 um2, 57.4% routed
     - 6,652 um2 of spares added at placement
     - the spares

The 3 bytes of rel17 and rel18
------------------------------

The placed databases of rel17 and rel18 differ in the orientation of one
buffer. The bytes are the orientation flags and the low bytes of the origin
of wire6688, a sg13g2_buf_2 of the repair, MX in one database and R180 in
the other, 2.4 um apart in origin with the same box. A dump of every
instance, net, terminal and row of both finds no other difference. It comes
from ``optimize_mirroring`` at the end of detailed placement: three equal
buffers stand in one column with nets of equal length, and which of them the
mirroring flips depends on the order in which it visits the nets, which
follows their places in memory. A repeat of the placement stages from the
same database gave each of the two databases, and with the memory laid out
differently before the database was read, the mirroring alone gave either
result. The clock tree stage's legalization puts every movable cell back to
its row orientation, so the tree database and everything after it are equal.
The code of the installed OpenROAD was not read.

In release 1.2 the spares stage legalises the placement again after the
mirroring, and rel20's placed database is byte for byte that of a run at 4
threads. Its detailed placement database still differed in the same three
bytes.

What was not checked
--------------------

- Sign-off never ran on a layout with spares, so equiv, structure,
  electrical, gatesim and LVS have not judged them. ``signoff run --early``
  on a placed database with spares passed constrained and sdc.
- ``make spare-check`` ran on placed databases only, and the fault
  ``spare_taken`` was planted by hand in a copy of a placed database, not by
  a release run.
- ``make release`` ran only on rel20's unfinished build and failed, as it
  must without a final database. runs/signoff.csv was not renewed and still
  holds rel17's figures.
- The ECO stage has not converged on any build, so the claim that its last
  extraction equals sign-off's timing is untested.
- The macro clock chain was rebalanced only in trial w2c, by hand, and not
  in a build. The clock pad net and trunks were not buffered or held to the
  upper layers, the unpacker path was not fixed, and no round yet reroutes
  only the nets that it changed. These are the fixes that the causes above
  point to.
