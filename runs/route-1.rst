Route 1: clock tree and a first routing that did not converge
==============================================================

This run took placement-1's database (commit 11644d7's flow with the stages
of 624b55d) through the clock tree, post-tree repair, global route and a
capped detailed route. It did not give a clean database, so no GDS was
signed and no sign-off run was made on it.

Clock tree
----------

The first tree put the 24 SRAM clock pins on a shallow tree of their own,
about 2 ns ahead of the registers, and the half-cycle macro-input paths
missed by 2.3 ns. The tree stage now adds a 12-buffer delay ahead of the
macro tree::

   FBC macro clock delay 12 buffers, macros at 3.051 ns against a target of 3.003 ns (slow corner)
   FBC tree slow WNS -0.574 ns, TNS -66.903 ns, hold WNS -1.804 ns
   FBC cts slow WNS 0.007 ns, TNS 0.000 ns, hold WNS 0.329 ns
   FBC cts fast WNS 1.819 ns, TNS 0.000 ns, hold WNS 0.096 ns

The output pads pass a falling edge much faster than a rising one, so panel
hold at the pads missed by 1.9 ns until 112 delay cells were placed ahead of
the panel data pads::

   FBC cts fast panel data trail panel_pclk at the pads by 0.176 to 1.754 ns (hold slack 0.126 ns, setup slack 7.347 ns)
   FBC cts fast host capture registers 26, insertion 0.716 to 1.265 ns, largest distance from the mean 0.403 ns

At the tree's placement estimate the host capture registers' insertion reached
1.27 ns at the fast corner, over the 0.9 ns budget of DR-12, and their spread
from the mean was 0.40 ns, within 0.5 ns. On the (violating) route the
extracted insertion is 0.43 to 0.52 ns, so the budget is met there, but that
figure rests on a route with shorts.

Routing
-------

The first global route ran 30 minutes and failed with GRT-0116, because two
long nets detoured through the pad ring, where the pads leave no capacity.
Signal routing is now blocked over the ring outside its inner 20 um during
global route. The second global route kept an overflow of 452 and lost
timing at the slow corner::

   Total          1445494        544593           37.68%             3 /  5 / 452
   FBC global_route slow WNS -1.382 ns, TNS -54.869 ns, hold WNS -0.269 ns

Detailed routing was started on that result and capped at nine passes. The
violations fell slowly::

   30217 -> 17565 -> 16248 -> 12264 -> 11288 -> 10501 -> 10129 -> 9677 -> 9338
   FBC router violations 9338
   FBC antenna nets 626

.. list-table:: Router markers after pass 8
   :header-rows: 1

   * - Kind
     - Layer
     - Markers
     - With a supply net
   * - short
     - Metal4
     - 3,433
     - 3,181
   * - short
     - Metal5
     - 2,299
     - 309
   * - spacing
     - TopMetal1
     - 1,211
     - 99
   * - spacing
     - Metal5
     - 808
     - 684
   * - spacing
     - Metal4
     - 750
     - 308
   * - short
     - TopMetal1
     - 488
     - 13
   * - cut spacing
     - Via4
     - 256
     - 256

Diagnosis so far: most Metal4 shorts join a supply net to a macro signal
(for example VSS with ``g_macro[10].u_sram.macro_dout[15]``), next to the
macros' pin edges, where the Metal5 macro straps drop vias onto the Metal4
supply pins. The signal shorts on Metal5 and the spacing markers on
TopMetal1 come from signal wires on the thick top metals over the core. A
blockage of Metal2 to Metal4 over the macros for global route left the
result unchanged, so that guess was wrong. The next run should keep the
macro straps and their vias clear of the pin edge, keep signals off
TopMetal1 except where needed, repair at global route until the overflow is
zero, and only then route in detail.

.. list-table:: Before and after the tree
   :header-rows: 1

   * - Figure
     - placement-1
     - after tree and repair
     - on the violating route
   * - func WNS, slow (ns)
     - +0.026 (ideal clocks)
     - +0.007
     - +0.49 (indicative)
   * - hold, fast (ns)
     - not read
     - +0.096
     - -0.001 (indicative)
   * - utilization outside macros
     - 53.2%
     - 58.9%
     - 58.9%

The utilization after the tree and repair is 58.9%, above the 56% that sized
the core, because the post-tree repair and the panel delay cells added more
than the 20% that the floorplan allowed.

Not run or not checked: antenna repair (diode repair after global route
re-legalized 40,000 cells and was stopped), repair at global route (stopped
after 5 minutes), the GDS's density (the merged GDS with seal ring exists,
but the fill and the density deck did not finish, and the flow's own Activ
fill alone cannot reach the 35% Activ and 15% GatPoly minimums), and every
sign-off check on the routed design. The picture of the violating route is
``routed_violating.png``.
