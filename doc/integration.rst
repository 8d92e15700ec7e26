fbc_chip integration notes
==========================

``fbc_chip`` is the whole Vuoksi-FBC die, one flat level in IHP SG13G2 with
the core, twelve 512x64 SRAM macros and a ring of 88 pads. The core runs on
core_clk at 115.2 MHz. It takes 24-bit RGB from the host on the west and south
pads and drives the panel on the east, south and north pads with a forwarded
clock of core_clk/2. A JTAG port on the north edge gives boundary scan, the
memory BIST and the status registers, and the test_mode pin turns 16 host and
16 panel data pads into scan inputs and outputs.

We keep these notes for the engineers who take the die into a package, onto a
board and onto a tester. The measured figures come from run rel25, unless
another run is named. Rel25 is the flow of commit c4ae014 at 8 threads,
followed by the hand-off files, the sign-off run and the own checks. It took
its stages up to the ECO rounds unchanged from the build folder of run rel23
(commit 486fe34), whose inputs to them are the same, and ran every step from
the post-ECO buffering and spare top-up onwards anew.

These notes still describe rel25 and give its figures. The head's layout,
rel39 (runs/antenna.rst), is not signed off; besides the changes below it
puts an sg13g2_antennanp beside every SRAM signal input and every gate on an
SRAM output (specification, Floorplan), 2,772 diodes, and its hand-off files
in doc/handoff are rel39's. The head also differs from rel25 in the panel
frame timing (see the interface, Panel interface), in a die of 2,500 um with
the pads at a new pitch, and in the falling-edge clock branch and its
scan-enable gate. Pad positions and measured figures of the head are not
given here yet.

Rel25 is not signed off. Sign-off ends in SIGNOFF OPEN with one item open:
the core_clk skew at the port registers in capture mode (1.028 ns at the slow
corner and 0.760 ns at the typical one, against at most 0.6 ns), which stands
in signoff/pending. Of the own checks, the utilization check fails at 58.1%, and the shift
and MBIST simulations on the final netlist pass. Open items gives the figures
and the thinnest margins. Rel25 has the die, core and pad positions of
release 1.1 (run rel18, commit 09e2a79). The ports, registers and their
behaviour are defined in the Vuoksi-FBC interface, and these notes point to
its sections instead of repeating them.

Die and pad ring
----------------

The die is 2,484 x 2,484 um, seal ring included, and the core inside the pad
ring is 1,764.00 x 1,761.48 um with its lower-left corner at (360.00, 362.88)
(run rel25). Each side has 22 pads at a pitch of 83 um between corner cells of
180 um, with I/O fillers between them. Each pad carries a 70 x 70 um bond pad
outside its cell. The bond-pad centres lie 105 um in from the die edge, at
371 + 83n um along the side for position n. Positions count from the south end
of the west and east sides and from the west end of the south and north sides,
in die coordinates with the origin at the south-west corner.

.. list-table:: Pads by position (run rel25, commit c4ae014)
   :header-rows: 1

   * - n
     - Along the side (um)
     - West
     - South
     - East
     - North
   * - 0
     - 371
     - host_data[12]
     - host_data[11]
     - panel_data[12]
     - jtag_trst_n
   * - 1
     - 454
     - host_data[13]
     - host_data[10]
     - panel_data[13]
     - jtag_tdo
   * - 2
     - 537
     - IOVDD
     - VDD
     - IOVSS
     - IOVSS
   * - 3
     - 620
     - host_data[14]
     - host_data[9]
     - panel_data[14]
     - jtag_tdi
   * - 4
     - 703
     - host_data[15]
     - host_data[8]
     - panel_data[15]
     - jtag_tms
   * - 5
     - 786
     - IOVSS
     - IOVSS
     - IOVDD
     - VSS
   * - 6
     - 869
     - host_data[16]
     - host_data[7]
     - panel_data[16]
     - jtag_tck
   * - 7
     - 952
     - host_data[17]
     - host_data[6]
     - panel_data[17]
     - test_mode
   * - 8
     - 1,035
     - VDD
     - VSS
     - VSS
     - VDD
   * - 9
     - 1,118
     - host_de
     - host_data[5]
     - panel_de
     - rst_n
   * - 10
     - 1,201
     - host_pclk
     - host_data[4]
     - panel_pclk
     - core_clk
   * - 11
     - 1,284
     - host_hsync
     - host_data[3]
     - panel_hsync
     - VSS
   * - 12
     - 1,367
     - VSS
     - VDD
     - VDD
     - panel_data[7]
   * - 13
     - 1,450
     - host_vsync
     - host_data[2]
     - panel_vsync
     - panel_data[6]
   * - 14
     - 1,533
     - host_data[18]
     - host_data[1]
     - panel_data[18]
     - IOVDD
   * - 15
     - 1,616
     - host_data[19]
     - host_data[0]
     - panel_data[19]
     - panel_data[5]
   * - 16
     - 1,699
     - IOVDD
     - VSS
     - IOVSS
     - panel_data[4]
   * - 17
     - 1,782
     - host_data[20]
     - panel_data[8]
     - panel_data[20]
     - VDD
   * - 18
     - 1,865
     - host_data[21]
     - panel_data[9]
     - panel_data[21]
     - panel_data[3]
   * - 19
     - 1,948
     - IOVSS
     - IOVDD
     - IOVDD
     - panel_data[2]
   * - 20
     - 2,031
     - host_data[22]
     - panel_data[10]
     - panel_data[22]
     - panel_data[1]
   * - 21
     - 2,114
     - host_data[23]
     - panel_data[11]
     - panel_data[23]
     - panel_data[0]

Every side has 16 signal pads. West and east carry one VDD, one VSS and two of
each I/O supply, and south and north two VDD, two VSS and one of each I/O
supply. The clock pads host_pclk and panel_pclk stand at position 10 of their
sides, and core_clk at position 10 of the north side.

.. list-table:: Pad cells
   :header-rows: 1

   * - Pad cell
     - Count
     - Pads
   * - sg13g2_IOPadIn
     - 35
     - host_pclk, host_de, host_hsync, host_vsync, host_data[23:0],
       core_clk, rst_n, test_mode, jtag_tck, jtag_tms, jtag_tdi, jtag_trst_n
   * - sg13g2_IOPadOut30mA
     - 28
     - panel_pclk, panel_de, panel_hsync, panel_vsync, panel_data[23:0]
   * - sg13g2_IOPadTriOut16mA
     - 1
     - jtag_tdo
   * - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - 6 each
     - VDD and VSS, the core supply
   * - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - 6 each
     - IOVDD and IOVSS, the pad ring's supply

The core runs at VDD = 1.2 V (1.08 V at the slow corner, 1.32 V at the fast
one) and the pads at IOVDD = 3.3 V, which gives the signal pins 3.3 V CMOS
levels. The six VDD and six VSS pads feed the core ring, and the I/O supply
pads feed only the pad ring, in which the pads' supply rails join by abutment.
The input pads have no pull resistors. The board must drive all inputs,
test_mode and jtag_trst_n included. The project sets no order in which VDD and
IOVDD come up.

Clocks
------

.. list-table:: Clocks at the pins, periods in ns
   :header-rows: 1

   * - Clock
     - Pad
     - Source
     - func, bist
     - shift
     - capture
   * - core_clk
     - north, position 10
     - board clock, duty cycle 45 to 55%
     - 8.6806
     - 40
     - 20
   * - host_pclk
     - west, position 10
     - host, forwarded with its data, core_clk/2 within 200 ppm and
       asynchronous to it
     - 17.3611
     - 40
     - 20
   * - jtag_tck
     - north, position 6
     - JTAG controller or tester, asynchronous
     - 50
     - 50
     - 50
   * - panel_pclk (output)
     - east, position 10
     - toggle register on core_clk, leaving on the same core edge as the
       panel data
     - 17.3611
     - functional output
     - functional output

In shift and capture the tester drives core_clk and host_pclk in phase from
one source, because the scan chains pass between the two domains.

The constraints put 0.26 ns of setup uncertainty and 0.05 ns of hold
uncertainty on all clocks in all modes, as the requirements give. Sign-off
times the clock trees as built, from the pins, and the constraints apply 5%
derates on their own, so the 0.26 ns is all that is left for the period jitter
of each clock source. We therefore take 0.26 ns of peak period jitter as the
limit at the core_clk, host_pclk and jtag_tck pins. The macro inputs are
launched on the falling edge of core_clk, which makes its duty cycle part of
timing. The 45 to 55% range is covered by 0.434 ns more setup uncertainty on
the half-cycle paths, 0.694 ns in all. host_pclk and jtag_tck are constrained
with a 50% waveform and have no duty-cycle figure of their own. panel_pclk
inherits the jitter of core_clk.

The registers that take the host pins and the falling-edge registers that
launch the macro inputs each have a clock branch of their own, delayed towards
the mean arrival of their clock. In func mode the host capture registers lie
within 0.188 ns of the host_pclk mean at the slow corner, 0.103 ns at the
typical and 0.089 ns at the fast one (run rel25). The falling-edge registers
come too late. They take their clock 0.351 to 1.028 ns after the core_clk mean
at the slow corner, 0.201 to 0.760 ns at the typical and 0.089 to 0.547 ns at
the fast one. At the slow and typical corners that fails the port skew
limit of capture mode (see Open items).

.. list-table:: Mean clock arrival at the registers from the clock pin, ns (run rel25, commit c4ae014)
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - core_clk
     - 2.363
     - 1.553
     - 1.088
   * - host_pclk
     - 1.680
     - 1.080
     - 0.734
   * - jtag_tck
     - 2.019
     - 1.341
     - 0.943

Resets and power-up
-------------------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Release
   * - rst_n
     - 8 core_clk cycles (69.4 ns), with core_clk and host_pclk running
     - host and core domains, MBIST state and status, sticky status bits.
       The panel outputs are low while it is asserted, unless EXTEST drives
       them. The TAP is not affected.
     - The core leaves reset on the third core_clk rising edge after rst_n
       rises, and the host side two host_pclk rising edges after that.
   * - jtag_trst_n
     - 1 jtag_tck cycle (50 ns), with or without jtag_tck running
     - TAP and boundary-scan register, instruction back to IDCODE. The core
       is not affected, and a running MBIST goes on.
     - The TAP is in Test-Logic-Reset at the first jtag_tck rising edge
       after the release.

A board brings the chip up as follows:

- Assert jtag_trst_n before or together with rst_n while the supplies come
  up. Five jtag_tck cycles with jtag_tms high serve as well. The MBIST start
  crosses from the TAP as a one-TCK pulse, and a pulse register that powers
  up high would otherwise start a run once the core leaves reset.
- Start core_clk and host_pclk and hold rst_n low for at least 8 core_clk
  cycles after both run.
- Release rst_n. The first host frame after the release is not shown, because
  the panel needs its measured timing. The panel shows the second host
  frame first. Until the first panel frame starts, the panel outputs other
  than panel_pclk stay low.
- Write an MBIST start no earlier than 8 core_clk cycles after rst_n rises, or
  it may be ignored.

test_mode changes only while rst_n is low, and rst_n stays low for its minimum
length after test_mode falls. The full rules, including what a reset of one
domain alone does, are in the Vuoksi-FBC interface (Resets). In run rel25
the recovery and removal checks pass in all modes and corners, and the
testbench's reset runs (``test=resets`` and ``test=reset_cdc``) pass on the
final netlist.

Power and IR drop
-----------------

The static drop limit is 2% of each core rail at 1.25 times the power of the
workload, which is 1.6% at the workload itself, because static drop is linear
in current. Sign-off measures it at the workload, and the project's own check
measures it at the MBIST activity, where six macros are accessed in each
cycle.

.. list-table:: Power and static drop (run rel25, commit c4ae014)
   :header-rows: 1

   * - Condition
     - Power
     - VDD drop
     - VSS drop
   * - workload, func mode, typical corner (sign-off)
     - 86.4 mW
     - 5.79 mV, 0.48% of 1.2 V
     - 4.97 mV, 0.41% of 1.2 V
   * - MBIST, macros 0 to 5, slow-corner libraries (own check)
     - 100.0 mW
     - 7.94 mV, 0.735% of 1.08 V
     - 6.23 mV, 0.577% of 1.08 V
   * - MBIST, macros 6 to 11, slow-corner libraries (own check)
     - 100.0 mW
     - 7.46 mV, 0.691% of 1.08 V
     - 5.78 mV, 0.535% of 1.08 V

The workload figure is the testbench's sustained run (``test=workload``),
whose activity comes from a simulation without cell delays, which leaves
glitch power out. Of the 86.4 mW, 32.7 mW is in the clock trees, 24.2 mW in
the flip-flops, 23.4 mW in the pad cells, 4.4 mW in combinational logic and
1.8 mW in the macros, with 0.016 mW of leakage. The kit's Liberty splits the
pads' power between IOVDD and VDD. The other 63.1 mW, about 53 mA at 1.2 V, is
drawn from VDD in addition to the pads' share. The MBIST figure assumes 0.1
toggles per core cycle on each net outside the clock tree and holds the
running group's macros in their write state, which costs more than a read. It
leaves the pads out.

Both analyses are static, with ideal supplies at the bond pads of the six VDD
and six VSS pads. They leave out the pads' own current, and neither analyses
IOVDD or IOVSS. The drop in the package and on the board adds to these figures
and has not been analysed. Nor has the current of the 28 panel outputs
switching together into 10 pF, which the six IOVDD and six IOVSS pads carry.

Host and panel timing at the pins
---------------------------------

The pin budgets are those of the Vuoksi-FBC interface (Ports). Host inputs are
timed against host_pclk at its pin and panel outputs against panel_pclk at its
pin, which sign-off derives from core_clk through the toggle register and the
pad. In all modes the panel outputs drive 10 pF and jtag_tdo drives 5 pF.

.. list-table:: Budgets in func and bist
   :header-rows: 1

   * - Pins
     - Reference
     - Budget
   * - host_de, host_hsync, host_vsync, host_data[23:0]
     - host_pclk rising at its pin
     - input delay 1.0 ns min, 7.0 ns max
   * - panel_de, panel_hsync, panel_vsync, panel_data[23:0]
     - panel_pclk rising at its pin
     - output delay 0 ns min, 8.0 ns max, 10 pF
   * - jtag_tms, jtag_tdi, jtag_trst_n
     - jtag_tck rising
     - input delay 0 to 22.5 ns (45%)
   * - jtag_tdo
     - jtag_tck falling
     - output delay 0 to 22.5 ns (45%), 5 pF

The measured slacks below are sign-off's, from the worst path at each port
group in func mode, with the 0.26 ns and 0.05 ns uncertainties and the derates
included. For the host inputs these are the paths into the host capture
registers, because the pins' other loads (scan inputs and boundary-scan cells)
are bounded as crossings and not by the host budget. bist gives the same
figures. The pin figures follow from the slack and the budget. For example,
the host setup at the slow corner is 17.361 - 7.0 - 7.188 = 3.173 ns before
the host_pclk edge, and a hold of 1.0 - 1.140 = -0.140 ns at the fast corner
means that the data may change 0.140 ns before that edge.

.. list-table:: Port timing in func mode, ns (run rel25, commit c4ae014)
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - host inputs, setup slack against 7.0 ns
     - 7.188
     - 8.355
     - 8.972
   * - host inputs, hold slack against 1.0 ns
     - 1.303
     - 1.199
     - 1.140
   * - host inputs, setup needed before host_pclk at the pin
     - 3.173
     - 2.006
     - 1.389
   * - host inputs, hold needed after host_pclk at the pin
     - -0.303
     - -0.199
     - -0.140
   * - panel outputs, setup slack against 8.0 ns
     - 5.141
     - 6.602
     - 7.356
   * - panel outputs, valid after panel_pclk rising at the pin
     - 4.221
     - 2.759
     - 2.005
   * - panel outputs, hold slack against 0 ns
     - 0.743
     - 0.333
     - 0.131
   * - panel pads, worst transition into 10 pF
     - 2.54
     - 1.67
     - 1.22
   * - jtag_tms, setup slack against 22.5 ns
     - 23.391
     - 24.917
     - 25.754
   * - jtag_tdi, setup slack against 22.5 ns
     - 24.388
     - 25.553
     - 26.186
   * - jtag_tdo, setup slack against 22.5 ns
     - 19.193
     - 22.225
     - 23.828
   * - jtag_tdo, hold slack against 0 ns
     - 5.637
     - 3.415
     - 2.314
   * - jtag_tdo pad, worst transition into 5 pF
     - 2.67
     - 1.42
     - 1.01

Sign-off lists a pad transition only where it exceeds the 1.2 ns limit, and at
the fast corner jtag_tdo does not. We read its 1.01 ns with OpenSTA on the
final database, the fast-corner SPEF of the sign-off run and the func SDC of
the hand-off views. The same session gives sign-off's 1.22 ns for the panel
pads.

The host pins therefore need their data from 3.17 ns before the host_pclk edge
at the pin until 0.14 ns before it, over all three corners. That is inside the
window that the host budget leaves, from 10.36 ns before the edge to 1.0 ns
after it. The panel outputs settle within 4.22 ns of the panel_pclk edge at
the pin, which leaves 13.1 ns of the 17.361 ns period to the panel. The worst
setup path of the panel port is panel_data[15] at the slow corner and the
worst hold path panel_data[12] at the fast corner.

The host data paths carry delay cells (at most four, on host_data[10] among
others), because the flow repairs hold at the host pins from a zero minimum
input delay so that a tester may change them at the clock edge. The board
loads lie above the output pads' Liberty capacitance limits (2.63 pF for the
panel pads and 2.22 pF for jtag_tdo at the slow corner), and their
transitions above the 1.2 ns limit. Both lie inside the pads' delay tables,
and sign-off does not judge the slew of pad pins that face the board. The
jtag_tdo figures hold for 5 pF, so the TDO trace and the tester's input
should stay below 5 pF together.

In the test modes each input other than JTAG is applied within a quarter of
the test clock period after the rising edge of core_clk at its pin, and each
output is strobed within the last quarter before the next one (10 ns in shift,
5 ns in capture). The JTAG budgets stay at 45%.

Test mode and scan
------------------

The chip enters scan test with rst_n low. The tester raises test_mode, holds
jtag_trst_n low so that EXTEST cannot take the panel pads, and drives core_clk
and host_pclk from one source. In test mode the reset synchronizers are
bypassed and rst_n acts at once on both domains. The macros are disabled. The
TAP works as in function mode.

.. list-table:: Test-mode pin map
   :header-rows: 1

   * - Pad
     - Dir
     - Test-mode use
   * - test_mode
     - in
     - held high in shift and capture
   * - host_de
     - in
     - scan_en, high to shift and low to capture
   * - core_clk, host_pclk
     - in
     - shift and capture clocks, in phase, 40 ns in shift and 20 ns in
       capture
   * - rst_n
     - in
     - reset of both domains, not synchronized
   * - jtag_trst_n
     - in
     - held low
   * - host_data[i], i = 0 to 15
     - in
     - scan_in[i] of chain i
   * - panel_data[i], i = 0 to 15
     - out
     - scan_out[i] of chain i
   * - host_hsync, host_vsync, host_data[23:16]
     - in
     - functional inputs, captured by chain registers in capture cycles
   * - panel_pclk, panel_de, panel_hsync, panel_vsync, panel_data[23:16]
     - out
     - functional outputs, which follow chain data during shift

Every flip-flop except the 262 of the TAP and the boundary-scan register is on
one of 16 chains, 5,502 scan flip-flops in all (run rel25). The chains are
stitched in placement order. The 103 falling-edge flip-flops, which launch the
macro inputs, stand at the heads of chains 0 to 13, because a rising-edge cell
followed by a falling-edge one would lose a bit in shift. The half-cycle steps
into and out of the falling-edge head save one shift cycle, and such a chain
shifts in one cycle less than it has cells. One lockup latch (sg13g2_dllrq_1,
open while core_clk is low) stands in chain 13 where it passes from core_clk
to host_pclk.

.. list-table:: Scan chains (run rel25, commit c4ae014)
   :header-rows: 1

   * - Chains
     - Cells
     - Shift cycles
     - Falling-edge head cells
     - Clock
   * - 0 to 4
     - 344 each
     - 343
     - 8 each
     - core_clk
   * - 5 to 12
     - 344 each
     - 343
     - 7 each
     - core_clk
   * - 13
     - 344
     - 343
     - 7
     - 332 cells on core_clk, then the lockup latch and 12 on host_pclk
   * - 14, 15
     - 343 each
     - 343
     - none
     - host_pclk

A pattern therefore loads in 343 shift cycles, 13.72 us at 40 ns. A bit
launched on scan_in in shift cycle k is strobed on scan_out in cycle k plus
the chain's length. The tester applies scan_in within 10 ns of the rising edge
of core_clk at its pin and strobes scan_out in the last 10 ns before the next
rising edge, and 5 ns each in capture. The scan chain definition lists the
cells of each chain in shift order.

The tester switches host_de (scan_en) only in cycles at the capture period,
within 5 ns of the rising edge of core_clk at its pin: low in the cycle that
ends on a capture edge and high again in the cycle after it. The falling-edge
heads take the new value at the falling edge 10 ns after that rising edge, and
every other cell at the next rising edge, 20 ns after it.

Shift and capture share their clocks, pin budgets and crossings. Shift holds
host_de high by case analysis. Capture leaves it free at the tester's input
delay, so sign-off times the scan-enable gate and its tree to every SE pin at
the capture period, and to the falling-edge heads at half of it. In both modes
the tester holds jtag_trst_n low, so the TAP and the boundary-scan register,
whose cells 4 to 19 observe the scan outputs, stay in reset. Their crossings
with core_clk and host_pclk are therefore bounded by the test period and take
no hold check, as in func and bist. The flow's own constraints hold the
scan-enable tree to these budgets or tighter, counted from the functional
input delay of host_de.

The project's shift simulation flushes all 16 chains on the final netlist
(``SHIFT PASS 16 chains, 599 shift cycles at 40 ns``, run rel25). In
sign-off the shift mode has 8.028 ns of setup slack at the slow corner, from
host_data[1] into the head of chain 1. In capture the worst setup slack is
0.353 ns at the slow corner, on the half-period path from host_de to the SE
pin of a falling-edge head (launch_data[60] of the line buffer). The last cell
of chain 1 reaches panel_data[1] with 2.394 ns to spare, and host_data[1]
reaches the head of chain 1 with 3.028 ns. Hold at the fast corner is met by
0.077 ns in shift and capture, as in func and bist. The falling-edge heads
also miss the port skew limit of capture mode (see Open items). The macros'
arrays are not covered by scan, since the macros are disabled in test mode,
and the memory BIST tests them.

Memory BIST through the TAP
---------------------------

The BIST runs March C- with a solid and a checkerboard background over macros
0 to 5 and then 6 to 11, on the functional clocks with test_mode low. The
tester or the board's JTAG controller runs it as follows. Data registers shift
least significant bit first.

1. With core_clk running and rst_n released for at least 8 core_clk cycles,
   reset the TAP with jtag_trst_n or five jtag_tck cycles with jtag_tms high.
2. Load instruction 1000 (MBIST_CTRL) and shift its 4-bit register with bit 0
   set and bits 3:1 clear. The run starts at Update-DR, and busy reads 1
   within 8 core_clk cycles.
3. Load instruction 1001 (MBIST_STATUS) and shift its 136 bits until busy
   reads 0 with done at 1. Shift it once more, because the register is
   captured without synchronization and a capture that meets the end of the
   run can return a mixed value.
4. Read fail and each macro's fields.

.. list-table:: MBIST_STATUS (m = 0 to 11)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - busy
   * - 1
     - done, a run has ended since reset
   * - 2
     - fail, some macro failed in the last complete run
   * - 4 + 11m
     - macro m tested in the last complete run
   * - 5 + 11m
     - macro m failed
   * - 14 + 11m to 6 + 11m
     - macro m's first failing word address, 0 if it did not fail

The per-macro fields read 0 while busy is 1. A start while a run is going, or
while test_mode is high, is ignored. During a run the line buffer is out of
service. The panel keeps its timing and shows black lines with underflow set
until the host has written new lines after the run. The BIST is best run while
the panel is off or may show black.

On the final netlist the project's MBIST simulation reads
``0x0020040080100200400801002004008012`` after a clean run, which is done and
the tested bits of all twelve macros set. It saw done 21,987 core cycles
(190.9 us) after the Update-DR of the start, polling through the TAP at 20
MHz. With a stuck bit planted at word 300 of macro 7 it reads that macro
failed at address 300 (run rel25). The simulation uses the kit's
behavioural model of the SRAM.

Hand-off views
--------------

``make views`` writes the full set of hand-off views from the final database
into ``build/fbc_chip/views``, and ``make signoff`` builds them on its way to
the sign-off run. Each Liberty corner is written in an OpenROAD session of its
own. ``make check-views`` reads every view back and compares it with the
final database. In run rel25 all views were built and all passed that
check.

.. list-table:: Hand-off views (run rel25, commit c4ae014)
   :header-rows: 1

   * - View
     - Content
     - Corners or modes
     - Read back
   * - GDS
     - the whole die with the kit's seal ring on the die outline and the
       flow's Activ, GatPoly and metal fill
     - none
     - top cell fbc_chip, 2,484 x 2,484 um as the LEF, seal ring present
   * - Verilog netlist (``fbc_chip.v``, ``fbc_chip_pg.v``)
     - the final netlist, once without and once with supply pins
     - none
     - ``fbc_chip.v`` equal to the flow's final netlist, 42,686 cells in
       both files and in the final database
   * - LEF
     - abstract of the die with its outline, signal and supply pins and
       obstructions
     - none
     - 2,484 x 2,484 um, 68 pins, obstructions on 7 layers
   * - Liberty
     - timing model of the chip at its pins
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
     - 68 pins each, largest clock-to-output 15.153, 9.521 and 6.476 ns
   * - SPEF
     - parasitics of the final layout
     - maximum, nominal and minimum RC (capacitance scaled by 1.12, 1.0 and
       0.88), the three that sign-off uses
     - each annotates all 41,703 routed nets
   * - SDC
     - constraints at the pins
     - func, bist, shift, capture
     - each reads on the final database with propagated clocks, 119 port
       delays in func and bist and 120 in shift and capture

The kit's extraction rules are nominal only, and sign-off takes the maximum
and minimum RC as the nominal capacitance times 1.12 and 0.88. Sign-off judges
the GDS (DRC with density and LVS, both clean in run rel25) but compares
none of the other views with its own analysis.

The test hand-off lies in ``doc/handoff/``: the scan chain definition and the
test-mode pin map, which scripts/write_scan_deliverables.tcl writes from the
final database, and the BSDL of the TAP (``doc/handoff/fbc_chip.bsd``). All
three are generated and say so, and ``make handoff-update`` writes them
afresh. The BSDL's pin map names the pad instances of the bare die. A package
adds its own pin map string.

Spare cells
-----------

Rel25's final database holds 48 spare groups for changes made in the metal
layers alone. Detailed placement places 45 of them. After the ECO rounds the
flow adds 3 more groups, because the clock tree, the repairs and the ECO had
put 20 cells beyond the reach of the first 45, the farthest 391.0 um from a
spare. Each group holds two inverters, a NAND, a NOR, an AND-OR-invert gate, a
multiplexer, an XOR gate and a flip-flop with reset, all at their smallest
drive, and three tie-low cells. The 48 groups have 384 spare cells and 144 tie
cells, 528 in all, with 6,793 um2 of cell area. Their mix, places and reach
are derived in the specification (Floorplan, Spare cells). In rel25 each of
the 41,402 standard cells that the check measures lies within 270 um of a
spare of each kind, the farthest 247.0 um away, and a spare can drive a wire
of that reach within 10% of the core_clk period at the slow corner.

``doc/handoff/spare_cells.txt`` lists every spare and tie cell with its
cell, kind, lower-left corner in um, orientation and tie net. The build
writes it from the final database (``make spare-list``), and sign-off
compares it with the committed copy. The nearest spares of one kind to a
point are found with, for example::

   awk -v x=1000 -v y=1200 '$3 == "mux2" {print ($4 > x ? $4 - x : x - $4) + ($5 > y ? $5 - y : y - $5), $1}' \
     doc/handoff/spare_cells.txt | sort -n | head -3

The instances are named ``spare_NN_KIND_I`` for group NN, and the group's
tie cells are ``spare_NN_tie_0`` to ``spare_NN_tie_2``. Every input of a
spare is on one of the tie nets ``spare_NN_tie_lo_0`` to
``spare_NN_tie_lo_2``, the flip-flop's D, CLK and RESET_B included, and no
output is connected. The list gives each spare's tie net. A spare flip-flop
is therefore held in reset, outside the clock tree and the scan chains. One
that is put to use must take its clock from a leaf net of its domain and its
reset from the domain's reset net, and it is not scan-tested.

In the database the spare gates, the tie cells and the tie nets are
dont_touch, so that the flow's repairs keep them, and a change must clear
that before it reconnects a pin. The flip-flops are not dont_touch, since a
dont_touch flip-flop stops OpenROAD's clock tree builder (ODB-0370), which
was not tried here. All spares have the placement status FIRM.
``make spare-check`` finds every spare at the place that detailed placement
or the top-up after the ECO gave it, with its inputs tied and its outputs
open, and measures the reach.

A metal-only change may rewire Metal1 to TopMetal2 and the vias between
them. Activ, GatPoly, Cont and the implants stay as they are. The block's
signal routes use Metal2 to TopMetal2, and over the macros only Metal5 and
above are open.

Cell counts
-----------

The design is counted at four stages, and the counts differ in what they
include. The per-unit report is a Yosys run with read_slang that keeps each
unit's hierarchy and maps with ABC's default script at 8,680 ps. The flow's
synthesis flattens the design and maps it with ORFS's area script. Sign-off
counts that flat netlist and the final database.

.. list-table:: Cell counts (run rel25, commit c4ae014, and the sweep)
   :header-rows: 1

   * - Count
     - Cells
     - Run
     - What it counts
   * - per-unit report, CANDIDATES = 8
     - 21,812
     - sweep-1 (commit edfecfc)
     - the total row of the report, which adds up the standard cells of the
       seven units and the fbc_core glue, without ABC's buffers, pads and
       macros
   * - the same report on the RTL of rel25
     - 22,648
     - rel25
     - as above, with the TAP controller counted in fbc_tap
   * - sign-off ``synth_cells``
     - 30,049
     - rel25
     - all cells with signal pins in the flow's flat synthesis netlist
       except the macros, which is 29,985 standard cells and 64 signal pads
   * - sign-off ``logic_cells``
     - 27,489
     - rel25
     - ``synth_cells`` without the 2,480 buffers, the 17 tie cells and the
       63 input and output pads, which sign-off counts as buffers
   * - sign-off ``placed_cells``
     - 42,586
     - rel25
     - all instances in the core rows that have signal pins in the final
       database, spares included. Fillers, pads, corners, bond pads and
       macros are left out.

Between the sweep and rel25 the per-unit total grew by 836 cells, 622 of them
in the line buffer (3,973 to 4,595 cells). The RTL of rel25 carries the repair
of the line buffer and of the panel start, and the report now also counts the
TAP controller, which the sweep's report missed.

The flat netlist has 27,505 standard cells besides the buffers (21,724 gates,
5,764 flip-flops and 17 tie cells), which is 4,857 more than the per-unit
run's 22,648. The two runs map wide multiplexers differently. The per-unit run
uses 2,470 mux2 and 110 mux4 cells, and the flat run 534 mux2 and no mux4,
with 2,786 more nand2_1, 1,959 more o21ai_1 and 1,788 more inv_1 cells. The
flat run also has 30 fewer registers. The flow removes the 2,480 synthesis
buffers at the floorplan.

.. list-table:: From the synthesis netlist to the final database (run rel25, commit c4ae014)
   :header-rows: 1

   * - Part of the final database
     - Cells
     - Origin
   * - synthesized gates
     - 21,722
     - the synthesis netlist's 21,724 gates, of which repair removed two
       inverters
   * - flip-flops
     - 5,764
     - 5,502 replaced by scan flip-flops, 262 of the TAP and boundary-scan
       register left as they are
   * - tie cells
     - 4,455
     - one for each tied pin, in place of synthesis's 17. Of these 1,548
       tie the macros' A_BM, A_BIST_BM and A_DLY pins, 2,905 the reset pins
       of flip-flops without a reset and of the lockup latch, and 2 constant
       data inputs.
   * - repair buffers
     - 6,710
     - design-rule repair, 4,428 for fanout, 1,902 on long wires, 251 for
       slew and 7 for capacitance, with 108 in the location trees of the two
       BIST data nets, 5 from hold repair, 5 that the ECO put beside macro
       outputs and 4 that it put beside macro inputs whose driver was
       already the largest buffer
   * - cloned inverters
     - 139
     - timing repair
   * - clock tree
     - 1,883
     - 1,360 clock buffers (37 beside isolated sinks, 41 in the falling-edge
       branch, 20 in the host capture branch, 9 macro clock delay buffers
       and 2 at the core_clk and jtag_tck pads among them), 9 delay cells
       that the ECO put in front of the clock pins of late-capturing
       registers, and 514 dummy loads (177 buffers, 337 inverters)
   * - hold and delay cells
     - 728
     - 615 hold buffers, 107 panel output delay cells, 6 reset delay cells
   * - antenna diodes
     - 656
     - antenna repair
   * - lockup latch
     - 1
     - scan stitching
   * - spare cells
     - 528
     - 384 spare gates and flip-flops and 144 tie cells in 48 groups
   * - total placed cells
     - 42,586
     - sum of the rows above

So 30,049 less the 64 signal pads, the 2,480 buffers, the 17 tie cells and the
two inverters leaves the 27,486 gates and flip-flops of synthesis, and the
flow adds 15,100 cells to them, 528 of them spares. The specification planned
about 26,000 cells after the tree and repair. The flat mapping, the tie cells
and the repair buffers make most of the difference. The final database holds
87,976 instances, the placed cells together with 45,018 fillers, 88 pads, 88
bond pads, 12 macros, 4 corner cells and 180 I/O fillers.

Open items
----------

Sign-off on rel25 ends in SIGNOFF OPEN: the clocks check has the item below
open in signoff/pending, and the other 29 checks pass. Of the own checks,
only the utilization check fails.

.. list-table:: Failures of run rel25 (commit c4ae014)
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
     - Where
   * - core_clk skew at the port registers, capture mode, slow corner
       (sign-off)
     - 1.028 ns, 80 of 4,804 port registers over
     - at most 0.6 ns
     - launch_data[49] in the line buffer, 3.392 ns against the mean of
       2.363 ns
   * - core_clk skew at the port registers, capture mode, typical corner
       (sign-off)
     - 0.760 ns, 11 of 4,804 port registers over
     - at most 0.6 ns
     - launch_data[49], 2.313 ns against the mean of 1.553 ns
   * - utilization outside the macros (own check)
     - 58.1%, 759,325 um2 of cells in 1,306,022 um2
     - 56%, within 2 points
     - the whole core, the 48 spare groups included

In capture, scan_en (host_de) reaches every scan register, so every core_clk
register is a port register and must lie within 0.6 ns of the core_clk mean.
The 103 falling-edge registers stand on a branch of their own that arrives too
late. Taking the branch earlier costs the half-period path from host_de to the
same registers, which has 0.353 ns to spare. The fast corner passes at
0.547 ns. This miss stands in signoff/pending with its figures. The spare cells make 6,793 um2 of the 759,325 um2 that the
utilization check counts, and without them the figure would be 57.6%.

The margins below are the thinnest in rel25's sign-off report. The slacks
include the uncertainties and derates given under Clocks, and they leave
little room beyond the clocks and corners that sign-off assumes.

.. list-table:: Thinnest margins (run rel25, commit c4ae014)
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
     - Where
   * - setup slack, func and bist, slow corner
     - +0.075 ns
     - 0 ns
     - launch_bist_addr[0] in the line buffer to A_BIST_DIN[53] of macro 11
   * - hold slack, all modes, fast corner
     - +0.077 ns
     - 0 ns
     - predictor_luma[1] to predictor_co[1] in candidate loop 4 of the
       encoder
   * - panel output hold slack, func and bist, fast corner
     - +0.131 ns
     - 0 ns
     - panel_data[12]
   * - setup slack, capture, slow corner
     - +0.353 ns
     - 0 ns
     - host_de to the SE pin of launch_data[60] in the line buffer
   * - core cycles per 1,280-pixel line (``line_cycles``, ``test=workload``)
     - 2,560
     - at most 2,560
     - encoder and decoder
   * - die area
     - 6,170,256 um2 (2,484 um a side, 1.9% under the limit)
     - at most 6,290,064 um2, the 2,508 um die at RTL freeze
     - die outline

The line figure has no margin by construction, because the encoder and the
decoder take one sample in each core cycle and a 1,280-pixel line has 2,560
samples. Every other setup slack in the report is larger than 0.353 ns, and
every other hold slack larger than 0.131 ns. Every other figure with a limit
lies more than 5% inside it, apart from the failures above and the clock
periods, which equal the design's targets.
