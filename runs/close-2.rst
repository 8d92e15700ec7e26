Close-2: estimates fitted to the extraction, an extraction ECO and the 2,484 um die
===================================================================================

This round started from release-1.0 (setup -0.449 ns on 38 endpoints, 49 macro
input slews, 20 A_DOUT loads, the falling-edge heads 0.806 ns from the core_clk
mean in capture mode, and 52.4% utilization). It read release-1.0's routed
database first, then ran trials on it and on partial builds, and ended in the
clean build rel13. Trials ran at 3 or 4 threads beside each other; the builds
at 8.

Estimates against the extraction (trial rc-fit)
-----------------------------------------------

The worst slew pins of release-1.0 were read on its final database twice at
the slow corner: with the ECO's own estimate (incremental global route and
``estimate_parasitics -global_routing`` at the platform's layer values scaled
by 1.12) and with the kit's extraction scaled as sign-off scales it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver, routing
     - Estimated slew (ns)
     - Extracted slew (ns)
     - Estimated / extracted wire (pF)
   * - g_macro[7] A_BIST_ADDR[4]
     - buf_8, 695 um Metal4 and 931 um Metal5
     - 0.452
     - 0.746
     - 0.246 / 0.403
   * - g_macro[6] A_ADDR[7]
     - buf_8, 695 um Metal4 and 658 um Metal5
     - 0.423
     - 0.684
     - 0.227 / 0.368
   * - g_macro[7] A_REN
     - buf_8, 755 um Metal4 and 860 um Metal5
     - 0.411
     - 0.676
     - 0.235 / 0.399
   * - g_macro[6] A_DOUT[0]
     - the macro, 277 um Metal5
     - 0.107
     - 0.263
     - 0.030 / 0.080
   * - g_macro[2] A_ADDR[6]
     - buf_1 that the ECO added, 412 um TopMetal1
     - 0.743
     - 0.991
     - 0.060 / 0.091

The long macro nets cross the macro stacks on Metal4 and Metal5, and the
platform's values read Metal5 at 0.086 fF/um. A least-squares fit of each
signal net's extracted capacitance and resistance against its routed length by
layer (scripts/fit_layer_rc.py, 11,112 nets of at least 50 um) gave:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance, platform / fitted (fF/um)
     - Resistance, platform / fitted (ohm/um)
   * - Metal2
     - 0.169 / 0.149
     - 2.54 / 0.437
   * - Metal3
     - 0.183 / 0.173
     - 1.54 / 0.442
   * - Metal4
     - 0.166 / 0.182
     - 0.631 / 0.437
   * - Metal5
     - 0.086 / 0.175
     - 0.684 / 0.440
   * - TopMetal1
     - (technology LEF) / 0.135
     - (technology LEF) / 0.0128 from the LEF
   * - vias Via1 to Via4
     - 2 ohm
     - 20.1 ohm

The capacitance fit has a standard deviation of 16% of the extracted value
per net, and the resistance fit 0.6%. The resistance fitted for Metal2 to
Metal5 is close to the technology LEF's sheet resistance over the line width
(0.103 / 0.2 um = 0.52 ohm/um). The script was seen to fail on a bad input: fed
the slow-corner SPEF (``*C_UNIT 1.12 PF``), it stops with
``fit_layer_rc: FAIL ... is not a nominal extraction in pF``.

With the fitted values the same estimate read 0.570, 0.558 and 0.526 ns on
the first three pins, closer to the extraction but still short of it, since
the nets over the macros carry more capacitance than the average Metal5 net.
flow/layer_rc.tcl (generated) now sets the flow's layer values. The clock
wire value of the fit (3.9 ohm/um with vias) is not used: in trial c2 it put
the register tree's mean insertion at 3.08 ns at placement against 2.36 ns
routed, where the platform's value gave 2.44 against 2.32 ns in release-1.0.

ECO trials on release-1.0's routes
----------------------------------

Each trial read release-1.0's final database as if it were the first ECO
round's result, with its extraction at sign-off's RC, and was judged by the
same extraction of its own result, at the slow corner in the flow's
constraints with the panel outputs false (as the ECO times them). Pins at the
output pads, which sign-off judges under its own limits, are left out of the
counts.

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair on the extraction
     - Setup after reroute (ns)
     - Macro pins over slew
     - Over capacitance
   * - release-1.0
     - (none)
     - -0.449
     - 49
     - 20
   * - eco-5
     - repair_design (slew and capacitance margin 20%), then repair_timing
       by sizing and pin swaps
     - -1.96
     - 51
     - 8
   * - eco-6
     - each violating net's driver sized up (up to four passes), a buf_4
       beside each macro output over its limit, repair_timing by sizing and
       pin swaps
     - -0.03
     - 1 (at its limit)
     - 0
   * - eco-7
     - eco-6 aiming 10% inside the macro pins' slew and capacitance limits
     - not reached
     - not reached
     - not reached

eco-5 inserted 33 buffers in 127 nets by wire loads, since new nets have no
extracted parasitics (EST-0027); after the reroute one macro input path read
-1.96 ns. eco-6 sized 21 drivers, put 62 buffers beside macro outputs and
touched 103 cells; its repair read -0.151 ns before the reroute and -0.03 ns
after it. eco-7 found 337 pins inside the margins, sized 62 drivers and put
62 buffers beside macro outputs, read -0.151 ns before the reroute, and was
stopped by its own 50-minute time limit in the antenna round that followed,
so it has no figures after the reroute. The same round with margins ran in
full in c2 and rel13 below.

Partial builds
--------------

c2 (flow of 0c9cb90 without the reset-bypass bound, at 8 threads to detailed
route): the fitted layer values, the falling-edge branch tapped at the clock
pad's buffer and the 2,484 um die.

- Global route read -3.679 ns before its repair and -0.722 ns, TNS -93.8 ns,
  after it. The worst paths were rst_n through the reset synchronizers'
  test-mode bypass to every reset pin, held at the functional 8.68 ns
  bound by the mission constraints although only the test modes use them
  (-0.72 ns). The flow now bounds them by the capture period less the
  tester's input delay (15 ns); sign-off's own modes time them as before.
- The extraction after detailed routing read -0.216 ns (A_BIST_MEN) apart
  from the panel outputs, against -0.400 ns for release-1.0 at the same step.
- The first ECO round, on routing estimates as before, stopped three times
  in repair_timing with ``[ERROR GRT-0703] No segment was found in the
  routing that connects to the pin position``, after ``[WARNING GRT-0304]
  Fail to restore routing segments from guides for net _16319_. The
  following pins are not covered: _25654_/Y``. The routing stage's antenna
  diodes (634) had moved 242 cells after the global route, and the guides
  no longer covered them. A fresh ``global_route`` before the incremental
  one returned in 3 s without new guides, and leaving out pin swaps did not
  help either. Both ECO rounds now repair on the extraction (e6b39de), and
  c2's first round then ran: -0.216 ns and hold -0.046 ns to -0.167 ns and
  +0.051 ns before its reroute, 38 drivers sized, 14 macro output buffers,
  77 cells touched.
- The falling-edge registers read 2.539 to 3.746 ns against a core_clk
  mean of 2.361 ns in capture mode at the slow corner (1.386 ns apart). One
  leaf group of the branch, built nearest-first, spanned 600 um, and the
  fitted clock wire value had set the branch's delay against an insertion
  estimate 0.7 ns too high. The branch now groups its leaves by recursive
  bisection, and the tree stage keeps the platform's clock wire values (c3:
  the falling-edge registers within 0.02 ns of each other and 0.23 ns from
  the mean at placement).

rel11 (0c9cb90, clean clone, stopped after global route): -1.025 ns at
global route, on g_macro[5]'s read registers. The isolated-sink buffer of
that macro stood at the macro's origin and drove 0.33 pF to its clock pins at
0.854 ns of slew, and the macro's clock-to-output took 7.1 ns; its enables
were also 0.38 ns short of hold at the fast corner. The buffer of each macro
now stands 10 um outside its pin edge beside the clock pins (c3: 0.06 to
0.08 ns of clock slew at every macro at placement).

Rel13: the first closing build
------------------------------

One ``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder,
cloned at cce9d03 and fast-forwarded to 99ac403 while it placed (after scan
stitching). That commit changed only doc/handoff/scan_chains.txt, the
committed copy of the scan chain definition, which the own check
scan-deliverables-compare reads at the end of the run; the copy was generated
by scripts/write_scan_deliverables.tcl from this build's own stitched
placement, which equals rel11's (c3 reused it). Trial c2's ECO rounds ran
beside it at 4 threads.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 90
   * - floorplan, scan replacement, grid
     - 8
   * - global placement, stitching, detailed placement, report
     - 220
   * - clock tree, its repair and its report
     - 142
   * - global route with its repair
     - 702
   * - detailed route
     - 1,897
   * - route report, ECO round 1, report, ECO round 2
     - 1,591
   * - clock reports (4 modes, 3 corners), GDS, views
     - 447

Flow figures
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup, flow constraints (ns)
     - Fast hold (ns)
     - Notes
   * - tree
     - +0.020
     - +0.081
     - falling-edge branch 4 delay buffers, macro clock 8
   * - global route
     - -0.996 (TNS -13.0)
     - -0.198
     - overflow 169; worst launch_men[8] -1.00, unpacker -0.46
   * - detailed route, extracted
     - -0.530 apart from the panel outputs
     - -0.072
     - launch_men[8] and [4], g_macro[5] reads -0.28
   * - ECO round 1
     - -0.471 before its reroute, -0.524 after
     - +0.061
     - 45 drivers sized, 4 macro output buffers, 99 cells touched
   * - ECO round 2
     - -0.430 before its reroute
     - +0.062
     - 2 drivers sized, 11 cells touched; 13 then 5 antenna nets, 57 diodes
   * - final, extracted (func)
     - -0.482, TNS -1.126
     - met
     - falling-edge registers 2.595 to 2.847 ns, core_clk mean 2.469 ns

The falling-edge registers are within 0.378 ns of the core_clk mean in
capture mode at the slow corner (from 0.806 ns), and the host capture
registers within 0.271 ns of the host_pclk mean.

Sign-off
~~~~~~~~

The invocation took 6,769 s (112.8 minutes, beside c2's ECO rounds at 4
threads) and ended with exit status 2, because sign-off failed; every own
check passed::

   SIGNOFF FAIL fbc_chip (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The tool's lines for the classes that did not pass::

   fail setup/func/slow_1p08V_125C: -0.48151 ns (at least 0), u_core.u_mbist.busy$_DFF_PN0_/Q to u_core.u_line_buffer.launch_men[4]$_DFF_N_/D; 7 of 12964 endpoints miss, by 1.126 ns in all
   fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_line_buffer.g_macro[7].u_sram.u_macro/A_DIN[13] 0.8871 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_line_buffer.g_macro[5].u_sram.u_macro/A_DOUT[59] 65.23 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 191.89 ps (at most 150), u_core.u_host_rx.u_capture.data_capture[2]$_DFF_P_/CLK; 1 of 5700 pins over
   fail port_skew/capture/slow_1p08V_125C/core_clk: 0.64564 ns (at most 0.6), u_core.u_encoder.u_packer.coded_bits[6]$_DFFE_PN0P_/CLK at 3.115, mean 2.469; 22 of 2337 port registers over

The clock slew line fails rather than stays open, since no pending row
covered it when the run read signoff/pending; it is now listed there.

.. list-table:: Sign-off by class, release-1.0 against rel13
   :header-rows: 1

   * - Class
     - Release-1.0
     - Rel13
   * - setup, slow
     - -0.449 ns, 38 endpoints, TNS -6.16 ns
     - -0.482 ns, 7 endpoints, TNS -1.126 ns
   * - hold, fast
     - +0.025 ns
     - +0.064 ns
   * - macro input slew, slow / typical / fast
     - 49 / 26 / 20
     - 6 / 8 / 8
   * - capacitance, slow / typical / fast
     - 20 / 10 / 1
     - 1 at slow
   * - port skew, capture, slow
     - 0.806 ns (9 falling-edge heads)
     - 0.646 ns (22 register-tree leaves); falling-edge heads within 0.378 ns
   * - clock-pin slew, typical
     - 101.94 ps, met
     - 191.89 ps at one host capture register
   * - utilization (own check)
     - 52.4%, fails
     - 57.3%, passes
   * - die
     - 2,508 um
     - 2,484 um
   * - cell area, placed cells
     - 731,662 um2, 41,425
     - 748,500 um2, 42,261
   * - power, IR at the workload
     - 83.9 mW, 0.40% / 0.31%
     - 86.3 mW, 0.477% / 0.340%
   * - DRC, LVS, antenna, router markers
     - clean
     - clean

What limits each open class, and what was tried:

- Setup: the two worst endpoints are half-cycle paths from u_mbist.busy to
  the falling-edge enable registers of macros 4 and 8, through the enable
  logic in the centre band about 0.9 mm away; the falling-edge registers
  now clock 0.2 to 0.3 ns earlier than in release-1.0, which these paths
  lose. Tried this round: estimates fitted to the extraction, two ECO rounds
  on the extraction (-0.530 to -0.482 ns on these paths by sizing). Not yet
  tried: a placement that keeps the enable logic beside its registers, or a
  clone of it there.
- Port skew: the late registers are leaves of the tool's register tree
  (insertion 2.257 to 3.180 ns routed). Read after the run on rel13's final
  database in capture mode, the registers over 3.0 ns are encoder packer and
  line-buffer queue registers in the north channel (around (1,550, 1,840))
  and the north I/O band (around (1,360, 2,100)), and one lockup latch at
  (2,009, 650); their leaf buffers stand beside them, so the delay is in the
  tree above the leaves. The falling-edge branch, the previous cause, is
  within 0.378 ns.
- Clock-pin slew: one host capture register 245 um from the rest of its
  leaf group; recursive bisection does not bound a group's extent.
- Electrical: nets that the ECO's closing antenna repair (57 diodes on 18
  nets) rerouted after its sizing round; A_DIN[13] of g_macro[7] and
  g_macro[11] is driven by a buf_16 already.

Rel14: the closing build
------------------------

Two changes from rel13's misses, on commit 5d5770c (cherry-picked to main
as 52c8f41, which differs from it only in records): a clock branch's leaf
groups are at most 80 um across (trial c3b: the host capture register at
191.89 ps got a leaf buffer of its own), and the first ECO round repairs
antennas before the second round's extraction, so that the second round's
sizing sees the diodes. One ``make signoff NUM_CORES=8`` in a fresh clone of
5d5770c with an empty build folder, started after rel13's records were
written, took 6,766 s (112.8 minutes, beside a CI run at its end) and ended with
exit status 2, because sign-off failed; every own check passed::

   SIGNOFF FAIL fbc_chip (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Flow figures of rel14
   :header-rows: 1

   * - Step
     - Slow setup, flow constraints (ns)
     - Fast hold (ns)
     - Notes
   * - global route
     - -0.802 (TNS -6.2)
     - -0.060
     - overflow 166
   * - detailed route, extracted
     - -0.269 apart from the panel outputs
     - +0.002
     -
   * - ECO round 1
     - -0.269 before its reroute
     - +0.058
     - 31 drivers sized, 5 macro output buffers, 66 cells touched; then
       8 antenna nets, 17 diodes
   * - ECO round 2
     - -0.318 extracted, -0.318 after its repair
     - +0.059
     - 1 driver sized, 1 macro output buffer, 5 cells touched; no antenna net
   * - final, extracted (func)
     - -0.318, TNS -0.322
     - met
     - falling-edge registers 2.403 to 3.043 ns, core_clk mean 2.409 ns

The flow's own report counts every register of each group against the mean
of all registers; sign-off counts port registers only, and port skew passes
there in every mode and corner.

The tool's lines for the classes that did not pass::

   fail setup/func/slow_1p08V_125C: -0.31846 ns (at least 0), u_core.u_line_buffer.launch_bist_men[5]$_DFF_N_/Q to u_core.u_line_buffer.g_macro[1].u_sram.u_macro/A_BIST_MEN; 2 of 12967 endpoints miss, by 0.3216 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_line_buffer.g_macro[1].u_sram.u_macro/A_BIST_MEN 0.8329 ns (at most 0.5952)
   fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_core.u_line_buffer.g_macro[1].u_sram.u_macro/A_BIST_MEN 0.6249 ns (at most 0.38), u_core.u_line_buffer.g_macro[5].u_sram.u_macro/A_ADDR[5] 0.3918 ns (at most 0.38)
   fail pending/port_skew/*: nothing fails under the pending row fbc_chip:clocks:port_skew/*: remove the row
   fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row fbc_chip:clocks:slew/*/typ_1p20V_25C: remove the row

The clocks class failed only on the two pending rows that rel13 needed,
which are now removed.

.. list-table:: Sign-off by class: release-1.0, rel13, rel14
   :header-rows: 1

   * - Class
     - Release-1.0
     - Rel13
     - Rel14
   * - setup, slow
     - -0.449 ns, 38 endpoints, TNS -6.16 ns
     - -0.482 ns, 7, TNS -1.126 ns
     - -0.318 ns, 2, TNS -0.322 ns
   * - macro input slew, slow / typical / fast
     - 49 / 26 / 20
     - 6 / 8 / 8
     - 1 / 1 / 3
   * - capacitance, slow
     - 20
     - 1
     - met
   * - port skew, capture, slow
     - 0.806 ns
     - 0.646 ns
     - met
   * - clock-pin slew, typical
     - met
     - 191.89 ps at one pin
     - met
   * - utilization (own check)
     - 52.4%
     - 57.3%
     - 57.4%
   * - cell area, placed cells
     - 731,662 um2, 41,425
     - 748,500 um2, 42,261
     - 749,198 um2, 42,243
   * - hold, fast
     - +0.025 ns
     - +0.064 ns
     - +0.048 ns
   * - power, IR at the workload
     - 83.9 mW, 0.40% / 0.31%
     - 86.3 mW, 0.477% / 0.340%
     - 86.7 mW, 0.480% / 0.340%
   * - DRC, LVS, own checks
     - clean; all but utilization
     - clean; all
     - clean; all

The remaining miss is one net: A_BIST_MEN of g_macro[1], driven by a buf_16
that also drives another buf_16, 0.833 ns of slew at the slow corner, and
the two setup endpoints behind it. The ECO sizes drivers only up to the
largest buffer and adds no buffer on a routed net. Not tried yet: a buffer
beside that macro's pin edge for a macro input over its limit, as the ECO
already does for macro outputs.
