Vuoksi-FBC interface
====================

``fbc_chip`` takes 24-bit RGB from a host on a 57.6 MHz pixel clock, codes
each line into 192-bit segments, keeps up to 24 coded lines and sends them,
decoded, to an OLED panel on a forwarded clock of core_clk/2. The panel side
repeats the host's measured line and frame timing a configurable number of
lines behind the host. A JTAG port gives boundary scan, the memory BIST and
the status registers, and a dedicated pin puts the chip into scan test.

The pixels sent to the panel are the decoded values defined in the Vuoksi-FBC
specification (Segment bitstream, Decoder and inverse transform). Coding is
lossy, so a testbench compares the panel port with the reference model, bit
for bit, and not with the host's pixels.

We use four timing modes: ``func`` for normal operation, ``bist`` for a memory
BIST run on the functional clocks, and ``shift`` and ``capture`` for scan test
with test_mode high.

Ports
-----

The chip has 64 signal pads and 24 supply pads on a square die. The core runs
at VDD = 1.2 V and the pads at IOVDD = 3.3 V, so the signal pins have 3.3 V
CMOS levels. The input pads have no pull resistors.

.. list-table:: Signal pads and timing in func and bist
   :header-rows: 1
   :widths: 20 5 22 15 15 23

   * - Port
     - Dir
     - Pad cell
     - Side
     - Timed to
     - Budget
   * - core_clk
     - in
     - sg13g2_IOPadIn
     - north (west part)
     - clock
     - duty cycle 45 to 55%
   * - rst_n
     - in
     - sg13g2_IOPadIn
     - north (west part)
     - asynchronous
     - none
   * - test_mode
     - in
     - sg13g2_IOPadIn
     - north (west part)
     - static
     - constant within a mode
   * - host_pclk
     - in
     - sg13g2_IOPadIn
     - west, at the centre
     - clock
     -
   * - host_de, host_hsync, host_vsync
     - in
     - sg13g2_IOPadIn
     - west
     - host_pclk rising
     - input delay 1.0 ns min, 7.0 ns max
   * - host_data[23:12]
     - in
     - sg13g2_IOPadIn
     - west
     - host_pclk rising
     - input delay 1.0 ns min, 7.0 ns max
   * - host_data[11:0]
     - in
     - sg13g2_IOPadIn
     - south (west part)
     - host_pclk rising
     - input delay 1.0 ns min, 7.0 ns max
   * - panel_pclk
     - out
     - sg13g2_IOPadOut30mA
     - east, at the centre
     - core_clk divided by 2
     - 10 pF load
   * - panel_de, panel_hsync, panel_vsync
     - out
     - sg13g2_IOPadOut30mA
     - east
     - panel_pclk rising, at its pin
     - output delay 0 ns min, 8.0 ns max, 10 pF
   * - panel_data[23:12]
     - out
     - sg13g2_IOPadOut30mA
     - east
     - panel_pclk rising, at its pin
     - output delay 0 ns min, 8.0 ns max, 10 pF
   * - panel_data[11:8]
     - out
     - sg13g2_IOPadOut30mA
     - south (east part)
     - panel_pclk rising, at its pin
     - output delay 0 ns min, 8.0 ns max, 10 pF
   * - panel_data[7:0]
     - out
     - sg13g2_IOPadOut30mA
     - north (east part)
     - panel_pclk rising, at its pin
     - output delay 0 ns min, 8.0 ns max, 10 pF
   * - jtag_tck
     - in
     - sg13g2_IOPadIn
     - north (west part)
     - clock
     -
   * - jtag_tms, jtag_tdi, jtag_trst_n
     - in
     - sg13g2_IOPadIn
     - north (west part)
     - jtag_tck rising
     - input delay 0 to 22.5 ns (45%)
   * - jtag_tdo
     - out
     - sg13g2_IOPadTriOut16mA
     - north (west part)
     - jtag_tck falling
     - output delay 0 to 22.5 ns (45%), 5 pF

The budgets are read at the pins as follows:

- Host data is valid from 7.0 ns after a rising edge of host_pclk until 1.0 ns
  after the next one, on which the chip samples it.
- Panel outputs change no earlier than the rising edge of panel_pclk at its
  pin and are valid within 17.361 - 8.0 = 9.36 ns of it. The panel samples
  them on the next rising edge. In a zero-delay simulation the testbench
  samples the panel port on the falling edge of panel_pclk.
- jtag_tms, jtag_tdi and the release of jtag_trst_n may change up to 22.5 ns
  after a rising edge of jtag_tck and are sampled on the next one. jtag_tdo
  changes after a falling edge, is valid within 27.5 ns, and is sampled by the
  tester on the next falling edge.
- In shift and capture the ports other than JTAG have 25% of the test clock
  period (10 ns in shift, 5 ns in capture), as input delay after the rising
  edge of the test clock and as output delay before the next one. The JTAG
  budgets stay at 45% in all modes. In all modes the panel outputs drive
  10 pF and jtag_tdo drives 5 pF.

.. list-table:: Port functions
   :header-rows: 1
   :widths: 24 44 32

   * - Port
     - Function
     - Test mode
   * - core_clk
     - core clock, 115.2 MHz, for all units except the TAP
     - shift and capture clock
   * - rst_n
     - reset of the host and core domains, active low, asynchronous assertion
       and synchronized release
     - reset of both domains, not synchronized
   * - test_mode
     - held low
     - held high
   * - host_pclk
     - host pixel clock, 57.6 MHz, asynchronous to core_clk
     - shift and capture clock, in phase with core_clk
   * - host_de
     - data enable
     - scan_en
   * - host_hsync
     - horizontal sync, measured only
     - functional input
   * - host_vsync
     - vertical sync, starts a frame
     - functional input
   * - host_data[23:16]
     - R
     - functional input
   * - host_data[15:0]
     - G on 15:8, B on 7:0
     - scan_in[15:0], chain i on bit i
   * - panel_pclk
     - forwarded pixel clock, core_clk/2
     - functional output
   * - panel_de
     - data enable
     - functional output
   * - panel_hsync, panel_vsync
     - horizontal and vertical sync
     - functional output
   * - panel_data[23:16]
     - R
     - functional output
   * - panel_data[15:0]
     - G on 15:8, B on 7:0
     - scan_out[15:0], chain i on bit i
   * - jtag_tck, jtag_tms, jtag_tdi
     - IEEE 1149.1 TAP clock, mode select and data in
     - unchanged
   * - jtag_trst_n
     - TAP reset, active low, asynchronous
     - unchanged
   * - jtag_tdo
     - TAP data out, high impedance except in Shift-IR and Shift-DR
     - unchanged

In test mode a functional input is captured by a register on a scan chain in
capture cycles. A functional output comes from such a register, so it follows
the chain data during shift.

.. list-table:: Pads by side
   :header-rows: 1

   * - Side
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 16
     - 1
     - 1
     - 2
     - 2
   * - south
     - 16
     - 2
     - 2
     - 1
     - 1
   * - east
     - 16
     - 1
     - 1
     - 2
     - 2
   * - north
     - 16
     - 2
     - 2
     - 1
     - 1
   * - total
     - 64
     - 6
     - 6
     - 6
     - 6

The supply pads are sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and
sg13g2_IOPadIOVss. The six VDD and six VSS pads feed the core grid, and the
IO supplies feed the pad ring.

Clocks
------

.. list-table:: Clock periods in ns
   :header-rows: 1

   * - Clock
     - func
     - bist
     - shift
     - capture
   * - core_clk
     - 8.680
     - 8.680
     - 40
     - 20
   * - host_pclk
     - 17.361
     - 17.361
     - 40
     - 20
   * - panel_pclk
     - 17.361
     - 17.361
     - 80
     - 40
   * - jtag_tck
     - 50
     - 50
     - 50
     - 50

host_pclk and jtag_tck are asynchronous to core_clk. In shift and capture the
tester drives core_clk and host_pclk from one clock, in phase, because the
scan chains pass between the two domains through lockup latches.

Host interface
--------------

The host sends frames on host_pclk. host_de, host_hsync and host_vsync are
active high, and host_data carries R on bits 23:16, G on 15:8 and B on 7:0.
The host pins are sampled on the rising edge of host_pclk.

A frame starts when host_vsync rises, and its words are classed as follows:

- While host_vsync is high, a word with host_de high is a configuration word.
- The first word with host_de high after host_vsync falls is the first pixel
  of the picture.
- From then on, each run of consecutive cycles with host_de high is one line,
  until host_vsync rises again.

host_hsync does not delimit lines. The chip measures it, together with
host_de and host_vsync, so that the panel can repeat the host's timing. The
measures below are latched with the first pixel of each frame and are valid
from the second frame after reset.

.. list-table:: Measured host timing
   :header-rows: 1

   * - Measure
     - Definition
   * - h_total
     - host_pclk cycles from one rising edge of host_hsync to the next
   * - h_sync
     - host_pclk cycles with host_hsync high
   * - h_start
     - host_pclk cycles from host_hsync rising to host_de rising
   * - v_sync
     - rising edges of host_hsync while host_vsync is high
   * - v_start
     - rising edges of host_hsync from host_vsync rising (an edge in that
       cycle included) to the first line, whose own edge is not counted
   * - v_active
     - lines in the previous frame

.. list-table:: Legal host timing
   :header-rows: 1

   * - Parameter
     - Legal value
   * - host_pclk frequency
     - core_clk/2 within 200 ppm (57.6 MHz nominal)
   * - line length (one run of host_de)
     - the active width
   * - h_start
     - at least 40 cycles
   * - h_total
     - at least width + h_start + 16, at most 4,095 cycles
   * - v_sync, v_start
     - at least 1 line each
   * - vertical front porch (host_hsync rising edges from the end of the last
       line to host_vsync rising)
     - at least 2 lines
   * - lines per frame
     - at least 1
   * - host_de at an edge of host_vsync
     - low, so that no run of host_de crosses the edge
   * - v_sync + v_start + v_active + 2
     - at most 4,095 lines
   * - configuration packets
     - only while host_vsync is high, at most one per frame

A panel frame lasts v_start + v_active + 1 lines, with the v_active of the
host frame that it shows. The front porch of two lines keeps the host frame
longer than that, so the lag of the panel behind the host does not grow from
frame to frame. A host frame shorter than the count in its record can add
missing lines (see Panel interface), but only until the host's next line 0
gives its count, and its panel frame then ends at most two lines after that
line 0, by the time the next frame falls due.

Host words cross into the core through a 16-word FIFO. At legal timing the
FIFO does not fill, because the core takes one pixel every two core cycles,
which is the host's pixel rate, and empties the FIFO during horizontal
blanking.

Configuration
-------------

A configuration packet is four configuration words sent while host_vsync is
high. The checksum is the sum of words 0 to 2, modulo 2^24.

.. list-table:: Configuration packet
   :header-rows: 1

   * - Word
     - Bits 23:16
     - Bits 15:8
     - Bits 7:0
   * - 0 (header)
     - 0xFB
     - 0xC1
     - 0x00
   * - 1
     - budget
     - offset on 15:11, width[10:8] on 10:8
     - width[7:0]
   * - 2 (test controls)
     - 0x00
     - 0x00
     - bubble on 4, force_en on 3, force_step on 2:0, zero on 7:5
   * - 3 (checksum)
     - checksum[23:16]
     - checksum[15:8]
     - checksum[7:0]

For example, width 1,024, offset 4 and budget 180 with no test controls is
sent as 0xFBC100, 0xB42400, 0x000000, 0xAFE500.

The parser collects the configuration words that arrive before a picture word
and checks them when the frame's first pixel arrives. The outcomes are:

- A good packet takes effect from that pixel on, so the frame whose vertical
  sync carried the packet is the first to use it.
- Another word count (including two packets), another header or a wrong
  checksum drops the words and sets ``packet_error``.
- A well-formed packet with a field out of its range, or a reserved bit of
  word 2 set, is dropped and sets ``range_error``. force_step is checked even
  when force_en is 0.
- A dropped packet leaves the active configuration as it was.

The active configuration is read through STATUS.

.. list-table:: Configuration registers
   :header-rows: 1
   :widths: 14 13 9 22 28 14

   * - Register
     - Packet bits
     - Reset
     - Legal range
     - Function
     - STATUS bits
   * - width
     - word 1, 10:0
     - 1,280
     - 16 to 1,280, a multiple of 16
     - pixels per line, on both sides
     - 42:32
   * - budget
     - word 1, 23:16
     - 192
     - 163 to 192
     - segment budget in bits, step index included
     - 50:43
   * - offset
     - word 1, 15:11
     - 12
     - 1 to 20
     - lines between the host writing a line and the panel reading it
     - 55:51
   * - force_en
     - word 2, 3
     - 0
     - 0 or 1
     - limit the select to force_step and coarser steps
     - 59
   * - force_step
     - word 2, 2:0
     - 0
     - below CANDIDATES (0 to 7 with the design value of 8)
     - finest step the select may choose
     - 58:56
   * - bubble
     - word 2, 4
     - 0
     - 0 or 1
     - the encoder stalls one cycle at the first segment boundary of every
       line. A line of one segment has no such boundary and does not stall.
     - 60

With bubble set a line that stalls takes one core cycle more than the host
sends it in. The FIFO absorbs that cycle and the horizontal blanking recovers
it.

Panel interface
---------------

The panel port has the host port's bit order and polarities. panel_pclk is
core_clk divided by two, and the other panel outputs change together with its
rising edge. The panel samples on the next rising edge.

The panel repeats the host's timing in panel_pclk cycles, counted from 0 at
the rising edge of panel_hsync and from line 0 at the start of a panel frame.

.. list-table:: Panel line and frame
   :header-rows: 1

   * - Output
     - High during
   * - panel_hsync
     - clocks 0 to h_sync - 1 of each line, which lasts h_total clocks
   * - panel_de
     - clocks h_start to h_start + width - 1 of lines v_start to
       v_start + v_active - 1
   * - panel_vsync
     - lines 0 to v_sync - 1 of a frame, changing at clock 0
   * - panel_data
     - pixel n of the line in the nth clock with panel_de high, 0 while
       panel_de is low

A panel frame ends one line after its last active line, so it has
v_start + v_active + 1 lines, or fewer when its host frame has fewer lines
than v_active or when the frame ends early after an overflow (see below). Between frames the panel sends blank lines of
h_total clocks, or of the host's shorter length after a drop (see below),
with panel_hsync only.

Each panel frame shows one host frame, and its active line j is that frame's
host line j, decoded. The host side makes a record of each frame with the
frame's first pixel:

- h_total, h_sync, h_start, v_sync and v_start as measured in that host frame,
- v_active of the host frame before it,
- width and offset active for that host frame.

The host's lines are counted from line 0, which begins with the first rising
edge of host_hsync at or after host_vsync rises (the edge from which v_start
is counted). A panel frame is due at the first line start of the new frame
that begins line offset + 1 or a later line, or when the next frame begins if
the frame has fewer lines. The offset is the one in force at that line start,
which is the new frame's own once its first pixel has come. The panel frame
starts, and loads the record, at the end of the first panel line that ends
once the frame is due and the panel's previous frame has ended, a line end in
the cycle in which the frame's first pixel reaches the line buffer included,
or at once if the panel has sent no frame since reset. When the host's lines
get shorter, the lines that the running panel frame has left, and the blank
lines after it, take the host's new length from the host's line 1, but never
less than h_start + width + 16 of the panel frame's own record. The panel
thus shows each line offset + 1 to offset + 2 lines after the host sent it,
whatever the vertical blanking and whether the line length rises or falls
between frames, so even at offset 20 a line leaves its slot before the host
needs the slot again. The lines left of a frame after a drop go out sooner,
less than offset + 1 lines behind. The bound needs an offset that does not
drop and a new line length of at least h_start + width + 16 of the frame
before (F). Below that, those
lines last F clocks, the next frame can start up to (offset + 2) F / L lines
after its line 0 at a new length of L, and beyond the buffer its lines are
dropped as overflows.

A panel frame that starts after its due, because the frame before it was
still going out, shows every line that the buffer holds, and the next frame
starts when it ends. After a drop of the offset from O, the first frame at
the new offset starts about O + 2 - v_front lines after its line 0, and
after a drop of the line length below F the first frame of the new timing
starts up to (offset + 2) F / L lines after it. The lag then falls by v_front - 1 lines
a frame, one line at the legal front porch of two, until each frame starts
on its due again, offset + 1 to offset + 2 lines behind the host. A panel
frame whose host frame has lost a line as an overflow instead ends at the
first line end after the next frame falls due, and its lines not yet sent
are dropped, those that the buffer holds included. Only the first frame of
the new timing can thus lose lines, and every later frame is shown whole.
The panel's vertical blanking absorbs the drift between host_pclk and
core_clk/2.

When v_start is more than offset, the panel frame starts before the host
frame's first pixel. Its lines then last the host's line length as the core
measures it, the mean of the last two host lines or the last line alone where
that is shorter, with h_sync and v_sync of the frame before.
It loads the record with the first pixel, which always comes before the panel
reaches line v_start. The record's line length and v_sync take effect at once
and its h_sync at the next line start, so every line has one panel_hsync
pulse, from clock 0. A change of line length between frames thus changes the
panel's lines with the host's.

After rst_n, panel_pclk starts to toggle when the core leaves reset. The
other panel outputs stay low until the first panel frame starts. The first
frame that the host side takes after rst_n is not shown, because its v_active
is not known. Its lines are not written, so they set neither ``overflow`` nor
``underflow``, and the first panel frame shows the second host frame. Its
packet and the length of its lines are checked as in any other frame.

A host frame with a different number of lines reaches the panel one frame
late, because its record carries the line count of the frame before. Lines
beyond that count are neither written nor shown. The frame's own count is
known once the host begins the next frame's line 0, v_start lines or more
before that frame's first pixel, and the panel frame then ends after that many active lines, or after the line that it is sending
if it has already passed them. Lines that it sends before then and that the
host frame does not have are missing lines, sent black with ``underflow``
set. Neither takes a slot from the next frame, whose lines are shown in
their own frame.

Line buffer
-----------

The line buffer holds 24 line slots. Host picture lines are numbered from
reset on, across frames, and line n goes to slot n mod 24 whether it is
written or dropped. A line is written from its first word to its last, and
the panel reads it in the same order, each at one pixel every two core
cycles.

The host writes a line only into an empty slot, and the slot is full once the
line's last word is written. The panel shows a line only from a slot that
holds that line, complete, when the panel starts it. The panel empties a slot
when it has read the last word, and at each panel frame start it empties the
slots of earlier frames. When the panel starts a line that is not complete in
its slot, that line is abandoned. A write in progress completes and the slot
is then emptied rather than marked full, and a line not yet started is not
written at all, so its slot is left empty. A slot that holds another line
(the line a buffer later, after an overflow) or a panel line that its host
frame does not have leaves every slot as it is. A change of slot state takes effect in the cycle after the
write or read that causes it, so a line start in the same cycle sees the old
state. A line of a shown frame within its record's v_active is lost only
by an overflow, by an underflow, or by the end of a panel frame whose host
frame has lost a line as an overflow. The outcomes are given under Requests
that meet.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 40 28

   * - Reset
     - Minimum length
     - Effect
     - Release
   * - rst_n
     - 8 core_clk cycles (69.4 ns), with core_clk and host_pclk running
     - Clears the host and core domains: FIFO, parser, pending and active
       configuration (back to reset values), measured timing, encoder, line
       slots (all empty), decoder, panel timing, sticky status, MBIST state
       and status. A running MBIST stops. The panel outputs, panel_pclk
       included, are low while rst_n is low, unless EXTEST drives them. The
       TAP is not affected.
     - The core leaves reset on the third core_clk rising edge after rst_n
       rises, and the host side two host_pclk rising edges after that.
   * - jtag_trst_n
     - 1 jtag_tck cycle (50 ns), jtag_tck need not run
     - TAP to Test-Logic-Reset, instruction to IDCODE, both stages of the
       boundary-scan register to 0. The core is not affected, a running
       MBIST goes on, and the panel pads return to their functional outputs.
     - The TAP is in Test-Logic-Reset at the first jtag_tck rising edge after
       the release.

Five jtag_tck cycles with jtag_tms high also bring the TAP to
Test-Logic-Reset with IDCODE selected, which returns the panel pads to their
functional outputs. The two resets can be asserted in any order and can
overlap, and each has only its own effect.

No port takes a transfer while the logic behind it is in reset:

- Host words sampled before the host side leaves reset are not written.
  After that the receiver ignores the host until it has sampled host_vsync
  low and then high, so a frame in progress at the release is ignored whole,
  without status bits.
- A start written to MBIST_CTRL while rst_n is low, or less than 8 core_clk
  cycles after rst_n rises, may be ignored. A later start is taken.
- TAP accesses during jtag_trst_n are ignored.

test_mode changes only while rst_n is low, and rst_n is held low for its
minimum length after test_mode falls.

At power-up jtag_trst_n must be asserted (or five jtag_tck cycles given with
jtag_tms high) before or together with rst_n. The MBIST start crosses from the
TAP as a one-TCK pulse, and a pulse register that powers up high would
otherwise start a run once the core leaves reset.

Test access port
----------------

The TAP follows IEEE 1149.1. The instruction register is 4 bits, captures
0b0001 in Capture-IR and holds IDCODE after reset. Data registers shift least
significant bit first.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0000
     - EXTEST
     - boundary scan, 57 bits
   * - 0001
     - SAMPLE/PRELOAD
     - boundary scan, 57 bits
   * - 0010
     - IDCODE
     - IDCODE, 32 bits
   * - 1000
     - MBIST_CTRL
     - MBIST_CTRL, 4 bits
   * - 1001
     - MBIST_STATUS
     - MBIST_STATUS, 136 bits
   * - 1010
     - STATUS
     - STATUS, 64 bits
   * - 1111 and all other codes
     - BYPASS
     - BYPASS, 1 bit, captures 0

.. list-table:: IDCODE, 0x1FBC0001
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xFBC0
   * - 11:1
     - manufacturer
     - 0 (unassigned)
   * - 0
     - fixed
     - 1

Boundary scan
^^^^^^^^^^^^^

The boundary-scan register has a cell for each signal pad except core_clk,
host_pclk and the JTAG pads. Bit 0 is nearest jtag_tdo and leaves first.

.. list-table:: Boundary-scan register
   :header-rows: 1
   :widths: 14 36 16 34

   * - Bits
     - Pad
     - Cell
     - Capture-DR loads
   * - 0
     - panel_pclk
     - output
     - the functional value
   * - 1
     - panel_de
     - output
     - the functional value
   * - 2
     - panel_hsync
     - output
     - the functional value
   * - 3
     - panel_vsync
     - output
     - the functional value
   * - 4 to 27
     - panel_data[i] on bit 4 + i
     - output
     - the functional value
   * - 28
     - rst_n
     - observe only
     - the pad
   * - 29
     - test_mode
     - observe only
     - the pad
   * - 30
     - host_de
     - observe only
     - the pad
   * - 31
     - host_hsync
     - observe only
     - the pad
   * - 32
     - host_vsync
     - observe only
     - the pad
   * - 33 to 56
     - host_data[i] on bit 33 + i
     - observe only
     - the pad

The functional value of an output cell is the value after the scan-out
multiplexer, so in test mode panel_data[15:0] cells capture scan_out. Under
EXTEST the panel pads are driven from the update stage of their cells, which
Update-DR loads under EXTEST and SAMPLE/PRELOAD. Observe-only cells leave the
inputs to the core as they are, so the core runs on during EXTEST.

MBIST registers
^^^^^^^^^^^^^^^

.. list-table:: MBIST_CTRL
   :header-rows: 1

   * - Bit
     - Function
   * - 0
     - start, an Update-DR with this bit set starts a run
   * - 3:1
     - reserved, written as 0 and ignored

Capture-DR loads 0 into MBIST_CTRL. An Update-DR with bit 0 clear does
nothing.

.. list-table:: MBIST_STATUS, captured in Capture-DR
   :header-rows: 1

   * - Bits
     - Content
     - Reset
   * - 0
     - busy, a run is going
     - 0
   * - 1
     - done, a run has ended since reset
     - 0
   * - 2
     - fail, some macro failed in the last complete run
     - 0
   * - 3
     - reserved, 0
     - 0
   * - 4 + 11m
     - macro m tested in the last complete run (m = 0 to 11)
     - 0
   * - 5 + 11m
     - macro m failed in the last complete run
     - 0
   * - 14 + 11m to 6 + 11m
     - macro m's first failing word address, 0 if it did not fail
     - 0

Macro 0 thus has bits 4, 5 and 14:6, and macro 11 has bits 125, 126 and
135:127. The per-macro fields read 0 while busy is 1, and after a complete run
all twelve "tested" bits are 1.

STATUS
^^^^^^

.. list-table:: STATUS, captured in Capture-DR
   :header-rows: 1
   :widths: 12 58 30

   * - Bits
     - Content
     - Reset
   * - 0
     - overflow (sticky)
     - 0
   * - 1
     - underflow (sticky)
     - 0
   * - 2
     - packet_error (sticky)
     - 0
   * - 3
     - range_error (sticky)
     - 0
   * - 4
     - line_length_error (sticky)
     - 0
   * - 5
     - fifo_overflow (sticky)
     - 0
   * - 7:6
     - reserved
     - 0
   * - 19:8
     - encoder line_cycles of the last complete line, saturating at 4,095
     - 0
   * - 31:20
     - decoder line_cycles of the last complete line, saturating at 4,095
     - 0
   * - 42:32
     - active width
     - 1,280
   * - 50:43
     - active budget
     - 192
   * - 55:51
     - active offset
     - 12
   * - 59:56
     - force_en on bit 59, force_step on 58:56
     - 0
   * - 60
     - bubble
     - 0
   * - 63:61
     - reserved
     - 0

After reset STATUS captures 0x0066050000000000. The active configuration is
the host side's, which changes at the first pixel of a frame. The panel
side's copy of width and offset follows it at the next panel frame start.

The sticky bits are cleared only by rst_n. They reach the TAP through
two-stage synchronizers, and a capture 200 ns or more after the event that
sets a bit shows it. The other fields change only at a line end or a frame
start and are captured without synchronization, so a capture that meets such
a change can return a mixed value and should be repeated.

Memory BIST
-----------

A run starts on the Update-DR of MBIST_CTRL with bit 0 set, and busy is 1
within 8 core_clk cycles. The run applies March C- with a solid background to
macros 0 to 5 and then to macros 6 to 11, and then does the same with a
checkerboard background. Each of the four passes takes 5,120 core_clk cycles,
so a run lasts about 20,500 cycles with the mode changes, well under 50,000.
When busy falls, done is 1, the "tested" bits are 1, and each macro's failed
bit and first failing address (the address of its first failing read in time)
are valid. A start while test_mode is high is ignored.

During a run the line buffer is out of service. All slots are emptied when
the run starts, the host's lines are not written and mark no slot, and the
panel keeps its timing. Panel lines started during the run, and after it until
the host has written new ones, are black with ``underflow`` set. The rest of
a panel line that is in progress when the run starts has undefined pixels.

MBIST_STATUS is captured without synchronization and changes only at the
start and the end of a run. A capture that meets either can return a mixed
value, so a read that shows busy at 0 is repeated once to be sure.

Test mode
---------

With test_mode high the chip is a scan-test target. The pin map is the Test
mode column of the port table. Chain i enters on host_data[i] and leaves on
panel_data[i] for i = 0 to 15, and host_de is scan_en. Every flip-flop except
those of the TAP and the boundary-scan register is on one of the 16 chains,
whose lengths are within 2% of each other in shift cycles. The scan chain
definition gives the cells in order.

In test mode the resets are not synchronized, so rst_n acts at once on both
domains. The macros are disabled, and the clock gates are transparent while
scan_en is high. The TAP works as in function mode, on jtag_tck.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A line write and a line read on one macro
     - Writes use even core cycles and reads odd ones, so both proceed at
       full rate. They never address one slot, because the host writes only
       into an empty slot and the panel reads only a slot that holds its line
       complete, so the order between them is free.
   * - A line start in the cycle in which its slot changes state
     - The line start sees the state before the change. A host line whose
       slot is emptied in that cycle is dropped as an overflow, and a panel
       line whose slot becomes full in that cycle is an underflow.
   * - A configuration packet while the panel is still in the previous frame
     - The host side uses the packet from the next frame's first pixel. The
       panel finishes its frame with the configuration that came with it and
       loads the new width and offset at its next frame start.
   * - A packet sent with host_vsync low
     - Its words are pixels and are never parsed. Each run of them is a
       picture line, completed with black and with ``line_length_error`` set
       because it is shorter than any legal width. The frame gains those
       lines, so a packet in the back porch moves the picture down.
   * - Packets in two vertical sync periods with no picture line between
     - The words are collected as one group until the next picture word, so
       eight words set ``packet_error`` and both packets are dropped. A single
       packet in a frame without lines takes effect with the next frame that
       has lines.
   * - A TAP access during a memory BIST run
     - MBIST_STATUS shows busy at 1, done and fail as the last complete run
       left them, and the per-macro fields at 0. A second start is ignored
       and is not queued. STATUS reads are not affected. EXTEST and
       instruction changes do not affect the run, and jtag_trst_n does not
       stop it.
   * - Functional traffic during a memory BIST run
     - The run has the macros. The outcome for the host and the panel is
       given under Memory BIST.
   * - rst_n during a host-to-core FIFO transfer
     - Both sides of the FIFO are cleared at once by the asynchronous
       assertion. The word in flight is lost and no partial word is decoded,
       because the host side leaves reset after the core side and the core
       reads only words written after that.
   * - jtag_trst_n during a start written to MBIST_CTRL
     - The start is taken once or not at all, never twice. Neither reset
       starts a run by itself.
   * - rst_n during a STATUS or MBIST_STATUS capture
     - Each bit reads its value before or after the reset.
   * - Overflow, a host line whose slot is still full (the host laps the
       panel)
     - The line is dropped and the slot keeps the older line, which the panel
       shows normally. ``overflow`` is set. The panel later sends the dropped
       line black with ``underflow`` set, even if the slot then holds the line
       a buffer later, which is kept for its own turn. This repeats line by line while the
       host is a full buffer ahead.
   * - Underflow, a panel line whose slot does not hold that line complete
     - The line is sent as black pixels with its normal timing, and
       ``underflow`` is set. The line is abandoned: a write in progress
       completes into a slot that is then emptied, and a line not yet
       started is not written, so its slot is left empty. This
       repeats line by line while the panel is ahead. A panel line that its
       host frame does not have is sent black in the same way but abandons
       nothing.
   * - A host frame that starts before the panel has taken the previous
       frame record
     - The new frame's record replaces the previous one, and the panel skips
       the previous frame. The skipped frame's slots are emptied at the new
       frame's first pixel, when the new record replaces the old one. Later
       frames are shown normally.
   * - A frame falling due while the panel sends a frame whose host frame
       has lost a line as an overflow
     - The running frame ends at the first line end and the new frame
       starts there. The lines of the running frame not yet sent are
       dropped, those that the buffer holds included, and their slots are
       emptied. No flag is set for them beyond the ``overflow`` of the line
       that the host dropped. This happens after a large drop of both the
       line length and the width at a large offset, and with the host
       faster than its legal rate.
   * - A host word while the FIFO is full
     - The word is dropped and ``fifo_overflow`` is set. A line start or
       frame start that the word carries is lost with it, so the rest of
       that line joins the line before. The lines of that frame, and how the
       panel shows them, are then free, since the FIFO fills only with
       host_pclk far above its legal rate.
   * - A line shorter than the width
     - It is completed with black pixels (0, 0, 0), and ``line_length_error``
       is set.
   * - A line longer than the width
     - The words beyond the width are dropped, and ``line_length_error`` is
       set.
   * - More than 4,095 lines in a frame
     - Lines beyond the 4,095th are dropped.
   * - A TAP capture that meets a change of a STATUS or MBIST_STATUS field
     - The capture can return a mixed value. Sticky bits are synchronized
       and read either value.
