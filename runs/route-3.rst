Route 3: repairs that see the routed wire lengths
=================================================

Release-1 signed off at -2.920 ns slow setup. Its flow saw +0.014 ns after
the tree and -2.529 ns at global route, and the ECO after detailed routing
recovered little. These trials reused release-1's synthesis, floorplan and
scan-stitched placement (commit 5563b55), changed the repair stages, and were
judged at global route, in func mode over both corners with the flow's own
constraints.

Diagnosis
---------

The worst global-route paths of release-1 ran inside the encoder and the
decoder, whose cells the placer had spread from the centre band into the
channels between macro rows. One encoder gate drove two loads 420 um away,
across two macro rows::

   3  0.188  2.398  1.907  9.493 ^ _32811_/Y (sg13g2_nor2_1)
   1  0.191  2.856  2.175  6.438 ^ _25939_/Y (sg13g2_o21ai_1)

The placement estimate takes such a net as a Steiner tree of about 450 um.
Routed, it detours to the spine or over the macros on the top metals, and
its guides span 2,167 um, so neither repair before routing saw a reason to
size up or buffer the driver.

The ECO then made some paths worse. It read the extracted SPEF and repaired
without an estimate of its own (``EST-0027 no estimated parasitics. Using
wire load models``), so every net that it changed was timed as almost free.
It left 1X buffers driving 0.26 to 0.51 pF with slews up to 3.2 ns, among
them ``wire11531`` on the write data and ``fanout11467`` in the decoder.
Together with the A_WEN nets, these made most of release-1's 203 slew
violations.

We tried to hold the encoder and decoder in the centre band. The placer's
regions could not serve: it counts all the fixed area of the core against
the region (``Utilization: -25.442 %`` for a region of 621,949 um2) and
diverged (GPL-0305). Timing-driven placement crashed in the resizer's
rebuffering. Placing the two parts in turn behind placement blockages failed
for the same reason as the regions (GPL-0301).

Trials
------

- grt-3a: the repairs before routing (after placement and after the tree)
  take every signal wire as 1.6 times its Steiner length. Global route
  improved to -1.628 ns, but the setup repair had strung up to 14 1X
  ``rebuffer`` cells in a row on the worst paths (2.6 ns on one path), 340
  of its 486 rebuffer cells in chains.
- grt-3b: as grt-3a, with repeaters on wires over 400 um, no rebuffering in
  the setup repair, and a buffer beside the core_clk pad. The repeaters
  landed over macros and were legalized far away. Overflow rose to 2,134,
  TNS to -123 ns, and the cells to 61.3% of the current core.
- grt-3c: as grt-3b without the 400 um repeaters. This is what the flow now
  does.

.. list-table:: Global route, slow corner (release-1's floorplan, 1,316,926 um2 outside the macros)
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold slow / fast (ns)
     - Overflow
     - Cell area
   * - release-1
     - -2.529
     - -414.4
     - -0.349 / -0.533
     - 159
     - 726,371 um2, 55.2%
   * - grt-3a
     - -1.628
     - -21.3
     - -0.230 / -0.479
     - 395
     - 780,401 um2, 59.3%
   * - grt-3b
     - -1.617
     - -123.0
     - -0.610 / -0.927
     - 2,134
     - 807,729 um2, 61.3%
   * - grt-3c
     - -0.337
     - -8.6
     - -0.523 / -0.596
     - 319
     - 776,349 um2, 59.0%

The hold figures of grt-3b and grt-3c include the host crossings, which the
flow now times in phase as the test modes do, and they are read before the
ECO's hold repair. The worst grt-3c endpoints are an SRAM's A_BIST_WEN, the
decoder's unpacker word registers and the encoder's candidate predictors,
all within 0.34 ns.

Changes taken into the flow
---------------------------

- Signal wires at 1.6 times the Steiner length in the repairs after
  placement and after the tree, and in the ECO's estimate of the nets that
  it changes. The ECO keeps the extracted parasitics of every other net.
- Setup repair without rebuffering (the move sequence unbuffer, sizeup,
  swap, clone, split).
- The cells grew by 34.5% from the scan netlist to global route (776,349
  against 577,769 um2), so the floorplan now allows 40%, which takes the die
  from 2,487 to 2,522 um.
- The flow keeps hold on the host crossings, six delay cells behind the
  rst_n pad cover its removal in the test modes, a buf_16 beside the core_clk
  pad takes the root wire (the pad's falling edge went from 1.02 to 0.82 ns
  at the slow corner), and 47 clock sinks more than 80 um from their driver
  got a buffer beside them.

Not checked in these trials: detailed routing, extraction and sign-off.
Those come from release-2, which rebuilt everything with these changes.
