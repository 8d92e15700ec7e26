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
board and onto a tester. The measured figures come from run rel47, the layout
of the head's RTL, unless another run is named. Rel47 is ``make views
NUM_CORES=12`` of commit b70219f from an empty build folder, which the hand-off
files (``make handoff-update``), the sign-off run (``signoff run
signoff/fbc_chip.toml --record``) and the own checks were to follow. Its RTL is
that of commit 1f5c64d. Commit b70219f adds one rule to the ECO rounds, under
which a register takes a late-capture delay cell only while its clock arrives
at most 0.15 ns after the mean of its clock at the slow corner.

Rel47 is not signed off, and it has no routed layout. Its build was stopped in
the third pass of detailed routing (runs/late-frame-cut.rst). The router's
first pass left 3 shorts, and after the antenna repair (423 diodes) the second
pass left 5, all against the supply straps on Metal5 and TopMetal1 at the north
edge of g_macro[5]. The third pass, after 14 more diodes, stood at 29
violations when it was stopped. Rel47 therefore has no final database, GDS,
final netlist or hand-off views, and neither sign-off nor the own checks ran on
it.

The die, the pads, the scan chains and the synthesis counts below are rel47's.
They come from its synthesis netlist, its floorplan and its placement, which
the later stages keep. The host delay cells are those of its globally routed
database. Every other measured figure of rel47 is missing, and each section
says so. Where a section still gives a figure of run rel25 (commit c4ae014),
the figure is labelled with that run. Rel25 is an older layout, on a 2,484 um
die, whose sign-off ended in SIGNOFF OPEN on the core_clk port skew in capture
mode, so its figures only indicate what a routed rel47 may show.

The ports, registers and their behaviour are defined in the Vuoksi-FBC
interface, and these notes point to its sections instead of repeating them.

Die and pad ring
----------------

The die is 2,500 x 2,500 um, seal ring included, and the core inside the pad
ring is 1,779.84 x 1,776.60 um with its lower-left corner at (360.00, 362.88)
(run rel47). Each side has 22 pads at a pitch of 84 um between corner cells of
180 um, with I/O fillers between them. Each pad carries a 70 x 70 um bond pad
outside its cell. The bond-pad centres lie 105 um in from the die edge, at
368 + 84n um along the side for position n. Positions count from the south end
of the west and east sides and from the west end of the south and north sides,
in die coordinates with the origin at the south-west corner.

.. list-table:: Pads by position (run rel47, commit b70219f)
   :header-rows: 1

   * - n
     - Along the side (um)
     - West
     - South
     - East
     - North
   * - 0
     - 368
     - host_data[12]
     - host_data[11]
     - panel_data[12]
     - jtag_trst_n
   * - 1
     - 452
     - host_data[13]
     - host_data[10]
     - panel_data[13]
     - jtag_tdo
   * - 2
     - 536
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
     - 704
     - host_data[15]
     - host_data[8]
     - panel_data[15]
     - jtag_tms
   * - 5
     - 788
     - IOVSS
     - IOVSS
     - IOVDD
     - VSS
   * - 6
     - 872
     - host_data[16]
     - host_data[7]
     - panel_data[16]
     - jtag_tck
   * - 7
     - 956
     - host_data[17]
     - host_data[6]
     - panel_data[17]
     - test_mode
   * - 8
     - 1,040
     - VDD
     - VSS
     - VSS
     - VDD
   * - 9
     - 1,124
     - host_de
     - host_data[5]
     - panel_de
     - rst_n
   * - 10
     - 1,208
     - host_pclk
     - host_data[4]
     - panel_pclk
     - core_clk
   * - 11
     - 1,292
     - host_hsync
     - host_data[3]
     - panel_hsync
     - VSS
   * - 12
     - 1,376
     - VSS
     - VDD
     - VDD
     - panel_data[7]
   * - 13
     - 1,460
     - host_vsync
     - host_data[2]
     - panel_vsync
     - panel_data[6]
   * - 14
     - 1,544
     - host_data[18]
     - host_data[1]
     - panel_data[18]
     - IOVDD
   * - 15
     - 1,628
     - host_data[19]
     - host_data[0]
     - panel_data[19]
     - panel_data[5]
   * - 16
     - 1,712
     - IOVDD
     - VSS
     - IOVSS
     - panel_data[4]
   * - 17
     - 1,796
     - host_data[20]
     - panel_data[8]
     - panel_data[20]
     - VDD
   * - 18
     - 1,880
     - host_data[21]
     - panel_data[9]
     - panel_data[21]
     - panel_data[3]
   * - 19
     - 1,964
     - IOVSS
     - IOVDD
     - IOVDD
     - panel_data[2]
   * - 20
     - 2,048
     - host_data[22]
     - panel_data[10]
     - panel_data[22]
     - panel_data[1]
   * - 21
     - 2,132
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
one source, because the capture cycle takes paths between the two domains.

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
launch the macro inputs each have a clock branch of their own. The host branch
is delayed to the mean arrival of host_pclk. The falling-edge branch is aimed
0.3 ns ahead of the core_clk mean at placement, because the routed branch comes
out later than the placement estimate. Rel47's clock arrivals on the final
database are not measured, because its build stopped before it wrote that
database. The flow reports them per mode and corner after the routing stage
(``final/clocks_func_slow.log`` and the like).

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
domain alone does, are in the Vuoksi-FBC interface (Resets). The recovery and
removal checks of sign-off and the testbench's reset runs on the final netlist
(``test=resets`` and ``test=reset_cdc``) did not run on rel47. In run rel25 all
of them passed.

Power and IR drop
-----------------

The static drop limit is 2% of each core rail at 1.25 times the power of the
workload, which is 1.6% at the workload itself, because static drop is linear
in current. Sign-off measures it at the workload, and the project's own check
measures it at the MBIST activity, where six macros are accessed in each
cycle.

Rel47's power and static drop are not measured, because neither sign-off nor
the own IR check (``make ir-bist``) ran on it. The figures below are those of
run rel25.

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
glitch power out. Of rel25's 86.4 mW, 32.7 mW is in the clock trees, 24.2 mW in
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

Rel47's port timing is not measured, because sign-off did not run on it.
The slacks below are rel25's, from sign-off's worst path at each port group in
func mode, with the 0.26 ns and 0.05 ns uncertainties and the derates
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

Sign-off lists a pad transition only where it exceeds the 1.2 ns limit. The
fast-corner figure of jtag_tdo was read in rel25 with OpenSTA on the final
database, the fast-corner SPEF of the sign-off run and the func SDC of the
hand-off views.

In rel25 the host pins needed their data from 3.17 ns before the host_pclk
edge at the pin until 0.14 ns before it, over all three corners. That lies
inside the window that the host budget leaves, from 10.36 ns before the edge
to 1.0 ns after it. The panel outputs settled within 4.22 ns of the panel_pclk
edge at the pin, which left 13.1 ns of the 17.361 ns period to the panel.

The host data paths carry delay cells. In rel47's globally routed database,
before the ECO rounds, there are at most three, on host_data[18] to
host_data[23], and host_de, host_hsync and host_vsync have none. The flow
repairs hold at the host pins from a zero minimum input delay, so that a tester
may change them at the clock edge. The board loads lie above the output pads'
Liberty capacitance limits (2.63 pF for the panel pads and 2.22 pF for jtag_tdo
at the slow corner), and their transitions above the 1.2 ns limit. Both lie
inside the pads' delay tables, and sign-off does not judge the slew of pad pins
that face the board. The jtag_tdo figures hold for 5 pF, so the TDO trace and
the tester's input should stay below 5 pF together.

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
one of 16 chains, 5,596 scan flip-flops in all (run rel47). The chains are
stitched in placement order. The 103 falling-edge flip-flops, which launch the
macro inputs, stand at the heads of chains 0 to 13, because a rising-edge cell
followed by a falling-edge one would lose a bit in shift. The half-cycle steps
into and out of the falling-edge head save one shift cycle, and such a chain
shifts in one cycle less than it has cells. Chains 0 to 13 hold only core_clk
cells and chains 14 and 15 only host_pclk cells, so no chain passes between
clocks and none needs a lockup latch. The chain figures are those of the
chain list that stitching wrote for rel47's placement, because the build
stopped before the chain definition is written from the final database.

.. list-table:: Scan chains (run rel47, commit b70219f)
   :header-rows: 1

   * - Chains
     - Cells
     - Shift cycles
     - Falling-edge head cells
     - Clock
   * - 0 to 4
     - 350 each
     - 349
     - 8 each
     - core_clk
   * - 5 to 11
     - 350 each
     - 349
     - 7 each
     - core_clk
   * - 12, 13
     - 349 each
     - 348
     - 7 each
     - core_clk
   * - 14, 15
     - 349 each
     - 349
     - none
     - host_pclk

A pattern therefore loads in 349 shift cycles, 13.96 us at 40 ns. A bit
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

The project's shift simulation through all 16 chains (``make scan-shift``)
and sign-off's timing of shift and capture did not run on rel47. In rel25
the shift simulation flushed all 16 chains on the final netlist, and shift and
capture met setup and hold at every corner. The macros' arrays are not
covered by scan, since the macros are disabled in test mode, and the memory
BIST tests them.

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

The project's MBIST simulation on the final netlist (``make mbist-sim``) has
not run on rel47, because its build stopped before it wrote that netlist. In
run rel25 it read ``0x0020040080100200400801002004008012`` after a clean run,
which is done and the tested bits of all twelve macros set, and saw done 21,987
core cycles (190.9 us) after the Update-DR of the start, polling through the
TAP at 20 MHz. With a stuck bit planted at word 300 of macro 7 it read that
macro failed at address 300. The simulation uses the kit's behavioural model of
the SRAM.

Hand-off views
--------------

``make views`` writes the full set of hand-off views from the final database
into ``build/fbc_chip/views``, and ``make signoff`` builds them on its way to
the sign-off run. Each Liberty corner is written in an OpenROAD session of its
own. ``make check-views`` reads every view back and compares it with the final
database. Rel47's build stopped before its views, so the table gives the views
and their corners without read-back figures.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Content
     - Corners or modes
   * - GDS
     - the whole die with the kit's seal ring on the die outline and the
       flow's Activ, GatPoly and metal fill
     - none
   * - Verilog netlist (``fbc_chip.v``, ``fbc_chip_pg.v``)
     - the final netlist, once without and once with supply pins
     - none
   * - LEF
     - abstract of the die with its outline, signal and supply pins and
       obstructions
     - none
   * - Liberty
     - timing model of the chip at its pins
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - SPEF
     - parasitics of the final layout
     - maximum, nominal and minimum RC (capacitance scaled by 1.12, 1.0 and
       0.88), the three that sign-off uses
   * - SDC
     - constraints at the pins
     - func, bist, shift, capture

The kit's extraction rules are nominal only, and sign-off takes the maximum
and minimum RC as the nominal capacitance times 1.12 and 0.88. Sign-off judges
the GDS (DRC with density and LVS) but compares none of the other views
with its own analysis. Rel47 has no GDS, so neither ran on it.

The test hand-off lies in ``doc/handoff/``: the scan chain definition and the
test-mode pin map, which scripts/write_scan_deliverables.tcl writes from the
final database, and the BSDL of the TAP (``doc/handoff/fbc_chip.bsd``). All
three are generated and say so, and ``make handoff-update`` writes them afresh.
The scan chain definition, the pin map and the spare list in ``doc/handoff``
were written from the final database of run rel42 (commit 0f9e768). Rel47's
build stopped before its own are written. The BSDL's pin map names the pad
instances of the bare die. A package adds its own pin map string.

Spare cells
-----------

Rel47's placement holds 48 spare groups for changes made in the metal layers
alone, 11 at the units and 37 placed by the cover. Each group holds two
inverters, a NAND, a NOR, an AND-OR-invert gate, a multiplexer, an XOR gate and
a flip-flop with reset, all at their smallest drive, and three tie-low cells.
The 48 groups have 384 spare cells and 144 tie cells, 528 in all, with 6,793
um2 of cell area. After the ECO rounds the flow adds further groups wherever
the clock tree, the repairs and the ECO have put cells beyond the reach of the
first ones. Rel47's build stopped before that step, so its final count of
groups and the reach of its spares (``make spare-check``) are not known. Their
mix, places and reach are derived in the specification (Floorplan, Spare
cells), which requires every standard cell to lie within 270 um of a spare of
each kind.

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

.. list-table:: Cell counts (runs rel47 and rel42, and the sweep)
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
   * - the same report on the RTL of rel47
     - 23,593
     - rel47
     - as above, with the TAP controller counted in fbc_tap
   * - flat synthesis netlist, sign-off's ``synth_cells``
     - 38,096
     - rel42 (commit 0f9e768), sign-off record
     - all cells with signal pins in the flow's flat synthesis netlist
       except the macros, the 64 signal pads included
   * - final database
     - 45,170 standard cells
     - rel42, own utilization check
     - the standard cells of the final database, fill and decap aside

Sign-off did not run on rel47, so the counts of the flat netlist and the
final database are those of rel42, the last finished layout, whose RTL
differs from rel47's only in the line buffer's late mark.

The per-unit total of rel47 is 1,781 cells above the sweep's, 1,068 of them in
the line buffer (5,041 cells against 3,973). The RTL of rel47 carries the
repairs of the line buffer and the panel made since the sweep, and the report
also counts the TAP controller, which the sweep's report missed.

Rel47's flat netlist has 28,775 standard cells besides the buffers (22,900 gates,
5,858 flip-flops and 17 tie cells), which is 5,182 more than the per-unit
run's 23,593. The two runs map wide multiplexers differently. The per-unit run
uses 2,318 mux2 and 102 mux4 cells, and the flat run 354 mux2 and no mux4,
with 2,991 more nand2_1, 2,349 more o21ai_1 and 1,987 more inv_1 cells. The
flat run also has 30 fewer registers. The flow removes the 9,405 synthesis
buffers, one of them a delay cell, at the floorplan.

The breakdown of the final database by the origin of its cells (tie cells,
repair buffers, clock tree, hold and delay cells, antenna diodes and spares) is
not given for rel47, because its build stopped before it wrote that database.

Open items
----------

Rel47 has no sign-off result and no own-check result, so its failures and its
thinnest margins are not known. Its build was stopped in the third pass of
detailed routing at 29 router violations, so the first open item is a routed
database without violations. The following are known from the stages that ran:

- The die is 2,500 um a side, 6,250,000 um2, within the 2,508 um
  (6,290,064 um2) die of RTL freeze.
- The 16 scan chains shift in 348 to 349 cycles, 0.29% apart, with no lockup
  latch.
- The core_clk port skew in capture mode, which rel42 missed at 0.699 ns
  against 0.6 ns behind two late-capture delay cells per register, is what
  the late-capture rule of b70219f addresses. Whether rel47 meets it is
  known only once sign-off has run.

The testbench's line figure (``line_cycles``, ``test=workload``, at most
2,560 core cycles per 1,280-pixel line) has no margin by construction, because
the encoder and the decoder take one sample in each core cycle and a
1,280-pixel line has 2,560 samples.

