Placement 1: first placements on the designed floorplan
========================================================

The flow (make ci-flow) synthesizes with ORFS and then runs the project's
own stages: floorplan with the pad ring and the two macro stacks, scan
replacement, power grid, global placement, scan stitching and detailed
placement with repair. Seven runs were made while the RTL and the flow were
still being written, so only the last is tied to a commit.

Early run (placement-0)
-----------------------

With the first encoder and a core sized for 15% of growth, the pad ring set
the core at 1,724 um and the worst path missed by 0.95 ns::

   FBC core set by pad_ring
   FBC func slow WNS -0.952 ns, TNS -1.987 ns

The failing paths ran from the encoder's replay index to its replay value,
and from ``u_mbist.busy`` to the falling-edge enable registers of the macro
ports (the half-cycle path with 0.694 ns of uncertainty). Long chains of
weak gates drove long wires at 1.5 ns a stage, because the Liberty default
slew limit of 2.5 ns let them.

Fixes
-----

- The encoder's candidate loop was rewritten to one carry chain, and the
  decoder's slot multiplexers were taken out of the decode loop. The replay
  and busy paths met in the next runs on the changed RTL.
- The flow holds data slews to 1 ns with a 20% margin in repair_design, which
  also brings the SRAM address and data pins inside their 0.6 ns limit before
  the tree.
- repair_timing runs at full effort after repair_design.
- Placement reached 55.5% with the 15% allowance, because 4,453 tie cells
  (one for each tied reset and macro pin) and about 6,700 fanout and slew
  buffers came before the clock tree. The floorplan now projects scan, ties
  and 20% for repair and the tree, and utilization sets the core.

Result (placement-1, commit 11644d7)
------------------------------------

::

   FBC core by utilization  1740.36 um
   FBC core by macro_row    1678.96 um
   FBC core by pad_ring     1724.00 um
   FBC core set by utilization
   FBC die 2461 x 2461 um, core 1740.00 x 1738.80 um at (360.48, 362.88)
   FBC chains 16, lengths 339 to 340 cycles, 1 lockup latches
   FBC func slow WNS 0.026 ns, TNS 0.000 ns
   utilization outside the macros 53.2% (core set by utilization)

.. list-table::
   :header-rows: 1

   * - Figure
     - placement-0
     - placement-1
   * - func WNS, slow (ns)
     - -0.952
     - +0.026
   * - func TNS, slow (ns)
     - -1.987
     - 0.000
   * - hold, slow, before repair (ns)
     - not read
     - +0.230
   * - utilization outside macros
     - 48.6%
     - 53.2%
   * - core set by
     - pad ring
     - utilization

The worst path now starts at the decoder's ``u_unpacker.bit_position[0]``
and ends at ``current_word[2]`` (slack +0.026 ns). About 2.4 ns of it is a
tree of fanout buffers on bit_position, held to eight loads a stage by the
Liberty fanout limit, followed by some 30 small gates of the window shift::

   0.326  bit_position[0]/Q (sg13g2_sdfrbpq_1)
   2.444  fanout9535/X (sg13g2_buf_1)
   6.193  _24871_/Y (sg13g2_nand2_1)
   7.808  fanout4476/X (sg13g2_buf_1)
   8.036  current_word[2]/D
   8.061  data required time
   0.026  slack (MET)

The next paths are ``next_word[37]`` (+0.031 ns) and the A_BIST_DIN pins of
macro 11 (about +0.04 ns). The host_pclk paths have 7.7 ns of slack, JTAG
16.7 ns, the panel outputs 1.9 ns and the recovery paths 2.5 ns.

Region densities are in the specification's Floorplan section. The picture is
``placed.png``.

Not run or not checked: timing-driven global placement (it crashed OpenSTA in
``RequiredCmp::requiredsSave`` and runs without timing), the other modes'
slack (their constraints were checked with check_setup only), the fast
corner, clock tree, routing and congestion at global route.

The flow first reported chain lengths as cell counts. The netlist shift
simulation showed that a chain whose falling-edge head passes into a
rising-edge cell shifts in one cycle fewer than it has cells, so the 14
chains with falling-edge heads are 338 to 339 shift cycles long. The
stitching stage and the floorplan check count shift cycles from 624b55d on.
