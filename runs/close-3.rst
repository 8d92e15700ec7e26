Close-3: macro input buffers and a third ECO round
==================================================

This round started from rel14 (setup -0.318 ns on 2 endpoints at the slow
corner, one macro input over its slew limit at the slow and typical corners and
three at the fast corner). It read rel14's final database, ran two ECO trials on
rel14's routed database (c4 and c5, at 8 threads, the thread count of the
builds) and ended in the clean builds rel16 and rel17, the closing build.

The last net (rel14)
--------------------

Read on rel14's first-round database with its extraction at the slow corner,
the net to A_BIST_MEN of g_macro[1] is driven by ``load_slew7095``, a buf_16
placed beside the BIST enable pin of g_macro[5] at (1,660, 1,828). It runs
south over g_macro[5] to g_macro[1]'s pin at (1,664, 1,425) and on to a second
buf_16 at (1,675, 1,284), with 0.36 pF of wire::

   2  383.2849    0.0602    0.1667    9.5379 ^ load_slew7095/X (sg13g2_buf_16)
                 0.8329    0.3254    9.8632 ^ u_core.u_line_buffer.g_macro[1].u_sram.u_macro/A_BIST_MEN (RM_IHPSG13_1P_512x64_c2_bm_bist)
                           -1.0215    9.5448   library setup time
                                      -0.3185   slack (VIOLATED)

The slew is the wire's, so a larger driver does not help, and the macro's
setup time grows with it (1.02 ns at 0.83 ns of slew, about 0.4 ns at 0.1 ns in
the macro's slow view). The same holds for A_ADDR[5] of g_macro[5] and
g_macro[9], the fast-corner miss, behind another buf_16 806 um away. Of the
pins over the ECO's slew or capacitance target after the first round, the
others are the panel and JTAG pads (whose load is the board's), a clock buffer
input and five standard-cell inputs between 1.0 and 1.13 ns, under their
Liberty limit.

Macro input buffers (trial c4)
------------------------------

A macro input over its target whose driver is already the largest buffer now
gets a buf_4 beside the macro's pin edge, 10 um outside it, which drives that
pin and the net's other macro inputs within 150 um, as the ECO already did for
macro outputs. The long wire then ends at the buffer's input, where the limit
is the standard cells' own. Trial c4 ran the ECO of 0b234bf on a copy of
rel14's routed database and its extraction.

.. list-table:: Trial c4: the two ECO rounds on rel14's routes, slow corner, flow constraints
   :header-rows: 1

   * - Step
     - Rel14
     - Trial c4
   * - first round, repairs
     - 31 drivers sized, 5 macro output buffers
     - 37 drivers sized, 5 macro output buffers, 7 macro input buffers
   * - first round, setup before its reroute
     - -0.269 ns
     - -0.139 ns
   * - first round, extracted, core_clk
     - -0.318 ns (A_BIST_MEN of g_macro[1])
     - -0.02 ns (a read-data register of g_macro[6])
   * - second round, repairs
     - 1 driver sized, 1 macro output buffer
     - 3 drivers sized, 1 macro output buffer, 2 macro input buffers
   * - second round, setup before its reroute
     - -0.318 ns
     - +0.072 ns
   * - final, extracted, core_clk
     - -0.318 ns
     - +0.01 ns (current_word[38] of the unpacker)
   * - macro pins over their limit, final extraction
     - A_BIST_MEN of g_macro[1] (slow, typical, fast), A_ADDR[5] of g_macro[5] (fast)
     - A_DIN[27] of g_macro[10] at 0.380 ns against 0.38 ns (fast)

A_DIN[27] of g_macro[6] and g_macro[10] was under the target after the first
round and no round changed its cells. The second round touched 7 cells, and
the detailed router's repairs around them (171 markers on its first pass, none
at the end) rerouted the neighbouring A_DIN[27] net in the channel between
g_macro[6] and g_macro[10], beside a new macro input buffer on A_ADDR[6]. Its
extracted capacitance rose from 0.232 to 0.264 pF (14%), and its slew to
0.591 ns at the slow corner, with no extraction after that round to see it.

A clean build of 0b234bf, rel15, was started beside trial c4 and stopped in
detailed routing once c4 had shown this miss. It gave no figures.

A third round (trial c5)
------------------------

flow/eco.tcl now runs the first and second rounds by name (6_route to 7_eco,
7_eco to 8_eco) and eco_final a third on the extraction of 8_eco. Trial c5 ran
the second and third rounds of 9eb3cef on trial c4's first-round database,
which the build reproduces exactly at 8 threads. The second round repeated
c4's second round. The third started from +0.014 ns, sized the one driver of
A_DIN[27] (a buf_8) and touched that cell alone::

   FBC eco_final from setup 0.014 ns, hold 0.059 ns, 96 pins over slew or capacitance with margin
   FBC eco_final drivers sized up 1, macro output buffers 0, macro input buffers 0, pins still over slew or capacitance 94
   FBC eco_final cells added, resized or moved 1

On the extraction of the final database no macro pin was over its limit at
either corner, core_clk setup was +0.03 ns at the slow corner and hold +0.059
ns at the fast one. Of the 94 pins left over the ECO's targets, 87 are the
pads, bond pads and ports of the 29 panel and JTAG outputs, which drive the
board's load. The others are one clock buffer input at 1.13 ns and six
standard-cell inputs between 1.02 and 1.07 ns, over the flow's own 1.0 ns
bound for standard cells and under their Liberty limits.

Rel16: the deciding build
-------------------------

One ``make signoff NUM_CORES=8`` in a fresh clone of 9eb3cef with an empty
build folder took 6,651 s (110.9 minutes). Its stages up to the routed
database repeated rel14's exactly, and its three ECO rounds repeated trials c4
and c5 line for line (eco 713 s, eco_second 241 s, eco_final 210 s, with 48 and
42 s of extraction between them). Sign-off failed only on the two pending
rows that rel14 needed, which had nothing left under them::

   fail pending/*: nothing fails under the pending row fbc_chip:electrical:*: remove the row
   fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row fbc_chip:slack:setup/*/slow_1p08V_125C: remove the row
   SIGNOFF FAIL fbc_chip (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The tool's lines for the classes that had missed::

   setup/func/slow_1p08V_125C: 0.027122 ns (at least 0), u_core.u_decoder.u_unpacker.current_word[28]$_DFFE_PN0P_/Q to u_core.u_decoder.u_unpacker.current_word[38]$_DFFE_PN0P_/D
   slew/func/slow_1p08V_125C: 0 pins over
   slew/func/fast_1p32V_m40C: 0 pins over
   port_skew/capture/slow_1p08V_125C/core_clk: 0.57769 ns (at most 0.6), u_core.u_decoder.u_unpacker.current_word[33]$_DFFE_PN0P_/CLK at 2.987, mean 2.41; 0 of 2337 port registers over

Every own check passed. The pending list is now empty, and the closing build
rel17 repeats rel16 on the commit that removes it.

Rel17: the closing build
------------------------

One ``make signoff NUM_CORES=8`` in a fresh clone of df2776e, the commit that
removes the pending list, with an empty build folder, took 10,128 s
(168.8 minutes, beside the end of rel16's sign-off run and a CI run)::

   SIGNOFF PASS fbc_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check passed, including the shift and MBIST simulations on the
final netlist. Its stages repeated rel16's line for line: the final DEF is
byte for byte the same, and every figure that the integration notes take from
the build is equal. The machine ran slower than for rel16 (detailed routing
3,469 s against 2,122 s, the three ECO rounds with their extractions 2,065 s
against 1,302 s), so rel16's 110.9 minutes are the better measure of the
flow's own time.

.. list-table:: Sign-off by class: release-1.0, rel14, rel17
   :header-rows: 1

   * - Class
     - Release-1.0
     - Rel14
     - Rel17
   * - setup, slow
     - -0.449 ns, 38 endpoints, TNS -6.16 ns
     - -0.318 ns, 2, TNS -0.322 ns
     - +0.027 ns
   * - macro input slew, slow / typical / fast
     - 49 / 26 / 20
     - 1 / 1 / 3
     - met
   * - capacitance, slow
     - 20
     - met
     - met
   * - port skew, capture, slow
     - 0.806 ns
     - met (0.581 ns)
     - met (0.578 ns)
   * - clock-pin slew, typical
     - met
     - met
     - met (91.96 ps)
   * - hold, fast
     - +0.025 ns
     - +0.048 ns
     - +0.0485 ns
   * - utilization (own check)
     - 52.4%
     - 57.4%
     - 57.4%
   * - cell area, placed cells
     - 731,662 um2, 41,425
     - 749,198 um2, 42,243
     - 749,413 um2, 42,250
   * - power, IR at the workload
     - 83.9 mW, 0.40% / 0.31%
     - 86.7 mW, 0.480% / 0.340%
     - 86.7 mW, 0.480% / 0.340%
   * - DRC, LVS, own checks
     - clean; all but utilization
     - clean; all
     - clean; all
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
     - SIGNOFF PASS

Weaknesses and what was not checked
-----------------------------------

- The margins are thin: setup +0.027 ns at the slow corner on one unpacker
  path, hold +0.0485 ns at the fast corner, and capture-mode port skew 0.578
  ns against 0.6 ns. A change anywhere before the ECO moves them, and
  nothing here bounds by how much.
- The third round's own reroute is not extracted again inside the flow. In
  rel16 and rel17 it touched one cell and sign-off found nothing over a
  limit, but a round that touches more cells can move a neighbouring net
  again, as the second did in trial c4; sign-off is then the first check to
  see it.
- The 150 um reach of a macro input buffer and its buf_4 size were set from
  the two nets of rel14 and not varied. Later sizing grew all 9 of them to
  buf_8.
- Trials c4 and c5 were judged on the flow's extraction, which has matched
  sign-off's to a few picoseconds on these builds (rel14: -0.318 ns in both);
  only rel16 and rel17 were read by sign-off.
