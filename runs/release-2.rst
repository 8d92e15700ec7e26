Release 2: rebuild with the route-3 repairs and its full sign-off run
=====================================================================

Release-2 rebuilt fbc_chip from an empty build folder with ``make signoff``
at 8 threads, on the RTL frozen at 664748d and the flow of commit b22e472
(the repairs of runs/route-3.rst, the test-mode holds, the reset delay, the
clock pad and sink buffers and the 40% growth allowance). The first
invocation stopped in the ECO stage after 36 minutes, because the resizer
refuses an estimate from placement once the incremental router has started::

   [ERROR EST-0104] inconsistent parasitics state

Commit 37dad4a estimates the ECO's nets from their routing instead, which
read the routed database's slow slack as -2.10 ns, the same figure as the
report stage's extraction. The second ``make signoff`` found every earlier
stage unchanged, ran the ECO and everything after it, sign-off and the own
checks, and took 126 minutes. The two together took 162 minutes of wall time.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - floorplan
     - core set by utilization, die 2,522 um, core 1,801.4 x 1,799.3 um,
       centre band 402 um
   * - placement
     - 48.3% outside the macros
   * - tree and repair
     - 54.2%; 67 isolated-sink buffers, 8 macro delay buffers, 109 panel
       delay cells, 6 reset delay cells
   * - global route
     - overflow 219, slow WNS -1.329 ns, TNS -71.1 ns
   * - detailed route
     - 27 minutes, 0 router markers, 0 antenna nets
   * - extraction before the ECO
     - slow WNS -2.100 ns, TNS -156.8 ns; fast hold -0.409 ns
   * - ECO
     - 1,564 cells added, resized or moved; 87 minutes, most of it the
       router's stubborn tiles; 0 router markers, 1 antenna net left after
       two rounds
   * - extraction after the ECO
     - slow WNS -0.698 ns, TNS -22.7 ns; fast hold -0.065 ns
   * - final
     - 43,994 cells, 790,841 um2, 54.9% outside the macros

The ECO's setup repair started at -1.132 ns with its 0.3 ns margin, after the
slew repair had buffered 91 nets, and ended at -0.605 ns with 111 cells
sized up. Its hold repair inserted 11 buffers.

Sign-off
--------

``SIGNOFF FAIL fbc_chip (not signed off): 24 passed; failed: crossings,
antenna, slack, clocks; open: electrical``. The figures are recorded in
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Item
     - release-1
     - release-2
   * - setup, slow, func and bist
     - -2.920 ns, 310 endpoints
     - -1.124 ns, 155 endpoints, TNS -73.3 ns
   * - setup, typical
     - -0.337 ns
     - met
   * - hold, fast
     - met in func and bist; -0.869 ns in shift and capture
     - -0.045 ns in every mode, 5 and 6 endpoints
   * - removal of rst_n, shift and capture
     - -2.347 ns
     - met
   * - clock-pin slew, typical
     - 580.6 ps against 150
     - met
   * - port skew, core_clk launch registers, capture, slow
     - 1.271 ns against 0.6
     - 1.278 ns against 0.6
   * - port skew, host capture registers, func, slow
     - met (0.432 ns)
     - 0.587 ns against 0.521
   * - slew and capacitance, slow
     - 203 pins; jtag_tdo pad 10.25 pF
     - 13 pins, worst A_BIST_ADDR[0] 0.723 ns; jtag_tdo pad 10.25 pF
   * - antenna
     - met
     - 1 net, ratio 318.6
   * - crossings
     - one capture-mode crossing unlisted
     - one capture-mode crossing unlisted (see below)
   * - gatesim
     - tap run fails on the routed netlist
     - 22 of 22
   * - DRC with density, LVS
     - clean
     - clean, LVS 22 of 22
   * - IR at the workload
     - 0.38% VDD, 0.31% VSS
     - 0.42% VDD, 0.34% VSS
   * - power at the workload
     - 86.5 mW
     - 89.1 mW

The unlisted crossing ran from ``u_core.u_mbist.macro_fail_address[64]``,
which now ends a chain on a panel_data pad, to the boundary-scan cell that
observes the pad. The capture-mode scan-out entry named its units one by one
and left out u_mbist. It now names u_mbist as well, and a crossings-only run
on release-2's database passes (24 of 24). A first try that also named the
two reset synchronizers failed, because an entry that matches no crossing is
refused.

The worst setup path is inside the decoder's unpacker, from bit_position[0]
to next_word[38]. These paths still cross macro rows, where the placer has
spread the unpacker's cells. The fast-corner hold misses are scan paths
inside the unpacker (next_word[47] to slot[1][167] SCD), 0.045 ns short after
the ECO repaired them to 0.05 ns against the flow's own extraction.

Own checks
----------

All passed on the final netlist and layout:

- scan deliverables: 5,437 scan cells on 16 chains of 338 to 339 cycles,
  1 lockup latch;
- shift simulation: every chain flushed, ``SHIFT PASS 16 chains``;
- MBIST through the TAP: clean in 21,987 core cycles, and the stuck bit at
  word 300 of macro 7 named;
- four-state reset check on the RTL and the netlist;
- TM2.bR on 86 TopMetal2 shapes wider than 5 um;
- utilization 54.9%;
- IR at the MBIST activity: 0.74% VDD and 0.56% VSS at 102 mW.

Not done: no second ECO round for the hold and antenna misses, and no run of
``make signoff`` that went through in one invocation.
