Vuoksi-FBC specification
========================

Vuoksi-FBC is a display bridge between a host application processor and the
source drivers of an OLED panel. It receives 24-bit RGB at 57.6 MHz, codes
every 16-pixel segment of a line into exactly 192 bits, keeps 24 coded lines in
twelve 512x64 single-port SRAMs, and decodes them to the panel on a forwarded
clock of core_clk/2. The 24 buffered lines let the host and panel scans drift
apart. The chip is built in IHP SG13G2 with a ring of 88 pads, as one flat
level named ``fbc_chip``, with the core ``fbc_core`` below the pads.

The core clock is 115.2 MHz, twice the pixel rate, so each direction moves one
pixel every two core cycles and one luma or chroma sample every cycle. A line
of 1,280 pixels takes 2,560 core cycles plus pipeline fill.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Main storage
   * - ``fbc_host_rx``
     - pad capture on host_pclk, host timing measurement, asynchronous FIFO to
       core_clk, line former, configuration packet parser and shadow registers
     - 16 x 27-bit FIFO with Gray pointers
   * - ``fbc_encoder``
     - YCoCg-R, 2:1 chroma subsampling, ``CANDIDATES`` quantize-reconstruct-
       predict loops, length accumulation, select, replay and packer
     - two 32-sample segment banks
   * - ``fbc_line_buffer``
     - 12 ``fbc_sram`` wrappers, read registers, write and read sequencing,
       line slots, overflow and underflow status
     - 12 x RM_IHPSG13_1P_512x64_c2_bm_bist
   * - ``fbc_decoder``
     - unpacker with one code per cycle, reconstruction, chroma
       interpolation, inverse transform with clamp
     - one segment window
   * - ``fbc_panel_tx``
     - panel timing generator, output registers, forwarded panel_pclk
     - panel copy of timing and configuration
   * - ``fbc_mbist``
     - March C- sequencer on the macros' BIST ports, per-macro status
     -
   * - ``fbc_tap``
     - IEEE 1149.1 TAP, boundary-scan register, MBIST and status registers
     -
   * - wrappers
     - ``fbc_sram``, ``fbc_clock_gate`` (sg13g2_slgcp_1), ``fbc_sync`` (two
       flip-flops), ``fbc_reset_sync``
     -

Host pixels are captured in registers next to their pads and written into the
FIFO in every host cycle in which host_de is high, together with three marker
bits. The core side reads the FIFO, separates configuration words from picture
words, and the line former hands the encoder exactly one line width of pixels
per line. The encoder writes three 64-bit words per segment into the line
buffer. The panel timing generator requests lines from the line buffer, the
decoder turns the words back into pixels, and the panel output registers send
them out on panel_pclk.

Colour transform and sample order
---------------------------------

Each pixel (R, G, B), 8 bits each, is converted by the reversible YCoCg-R
transform with arithmetic right shifts (``>>>`` rounds toward minus
infinity)::

   Co = R - B                 (9-bit signed, -255 to 255)
   t  = B + (Co >>> 1)
   Cg = G - t                 (9-bit signed, -255 to 255)
   Y  = t + (Cg >>> 1)        (0 to 255)

Chroma is subsampled 2:1 horizontally. Pixels 2g and 2g+1 form pair g, whose
chroma is the floor average of its two pixels::

   Co(g) = (Co(2g) + Co(2g+1)) >>> 1
   Cg(g) = (Cg(2g) + Cg(2g+1)) >>> 1

A segment is 16 pixels, or 8 pairs, and is coded as 32 samples. In every four
cycles the encoder takes the samples of one pair in the order Y(2g), Co(g),
Y(2g+1), Cg(g). Luma is delayed by one pair like chroma, so that the pair's
chroma is averaged before its first sample is coded and every 32-sample window
holds exactly one segment: segment n codes pixels 16n to 16n+15 and pairs 8n
to 8n+7. The line width is a multiple of 16, so no segment spans two lines.

Quantizer candidates
--------------------

The encoder codes every segment in parallel at ``CANDIDATES`` steps (legal 4
to 8). The design uses 8, as the section Size derives. Candidate k uses the step 2^k, for k = 0 to CANDIDATES-1.
Each candidate has its own predictors for Y, Co and Cg, which are reset at the
start of every segment to Y = 128, Co = 0 and Cg = 0, so that each segment
decodes alone. For each sample x with the predictor p of its component the
loop computes, in one core cycle::

   d = x - p                                   (residual)
   q = (d + h) >>> k,  h = 2^(k-1) for k > 0, h = 0 for k = 0
   q = clamp(q, -3, 3)                         (coarsest candidate only)
   r = clamp(p + (q << k), lo, hi)             (reconstruction)
   p = r                                       (next prediction)

where lo and hi are 0 and 255 for Y, and -255 and 255 for Co and Cg. The
quantizer rounds halves upward. The clamp of q applies only to the coarsest
candidate, k = CANDIDATES-1. Its code is then at most 5 bits, so a segment at
that step never exceeds 3 + 32 x 5 = 163 bits.

Each quantized residual is written as a signed exponential-Golomb code of
order 0. The value q is mapped to u = 2q - 1 for q > 0 and u = -2q otherwise
(0, 1, -1, 2, -2 map to 0, 1, 2, 3, 4). With v = u + 1 and n = floor(log2 v),
the code is n zeros followed by the n+1 bits of v, most significant bit first,
so its length is 2n + 1. The longest code is 19 bits (|q| = 510 at k = 0).

Each candidate adds the lengths of its 32 codes. At the end of the segment the
encoder selects the finest step k, at or above the forced minimum step when
the test control for it is set, for which 3 + (sum of lengths) is at most the
segment budget. The coarsest candidate always fits, because the budget is at
least 163. A replay loop, an exact copy of the candidate loop, then recodes
the buffered 32 samples at the selected step for the packer.

Segment bitstream
-----------------

Every segment occupies exactly 192 bits, or three 64-bit words, whatever the
budget. The bits are sent most significant first:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - step index
     - 3
     - k of the selected candidate
   * - codes
     - 2 to 189
     - 32 codes in sample order Y0, Co, Y1, Cg of pairs 0 to 7
   * - padding
     - rest
     - zeros up to bit 192

Bit 0 of the stream (the most significant bit of the step index) is bit 63 of
the segment's first word. Bit 64 is bit 63 of the second word, and so on. The
words of segment s of a line are stored at word addresses 3s, 3s+1 and 3s+2 of
its line slot.

Decoder and inverse transform
-----------------------------

The decoder reads the step index, decodes the 32 codes with the same
predictor resets and reconstruction as the encoder, and so recovers the
reconstructed samples Y', Co' and Cg' exactly as the encoder's selected loop
held them. It takes one code per core cycle, across segment boundaries.

Chroma is interpolated back to every pixel. Pixel 2g takes the chroma of pair
g. Pixel 2g+1 takes the rounded average of pairs g and g+1, which is
(C(g) + C(g+1) + 1) >>> 1, except in the last pair of the line, where it takes
the chroma of pair g itself. The inverse transform uses 10-bit signed
intermediates and clamps each colour to 0 to 255::

   t = Y - (Cg >>> 1)
   G = Cg + t
   B = t - (Co >>> 1)
   R = B + Co
   R, G, B = clamp(R, 0, 255), clamp(G, 0, 255), clamp(B, 0, 255)

Subsampling and quantization can take the unclamped values out of range at
sharp colour edges. White beside red gives Co = 127 and Cg = -64 for the
pair, and the white pixel decodes to R = 351 before the clamp.

Host interface
--------------

The host drives host_pclk (57.6 MHz), host_de, host_hsync, host_vsync and
host_data[23:0], with R on bits 23:16, G on 15:8 and B on 7:0. All are
sampled on the rising edge of host_pclk. HSYNC, VSYNC and DE are active high.

A frame starts when host_vsync rises. While host_vsync is high, words with
host_de high are configuration words, never picture data. The first host_de
high after host_vsync falls starts the picture, and each run of consecutive
host_de high cycles after that is one line, until host_vsync rises again. A
packet sent in the back or front porch, with host_vsync low, is therefore
taken as a picture line. Packets must be sent while host_vsync is high.

Every word is written into the FIFO with three marker bits: ``cfg`` (VSYNC
high), ``sol`` (first word of a DE run) and ``sof`` (first picture word of the
frame). The host side also measures its own timing in host_pclk cycles, for
the panel timing generator:

.. list-table::
   :header-rows: 1

   * - Measure
     - Definition
   * - h_total
     - host_pclk cycles from one host_hsync rising edge to the next
   * - h_sync
     - host_pclk cycles with host_hsync high
   * - h_start
     - host_pclk cycles from host_hsync rising to host_de rising
   * - v_sync
     - host_hsync rising edges while host_vsync is high
   * - v_start
     - host_hsync rising edges from host_vsync rising (an edge in that
       cycle included) to the first line, whose own edge is not counted
   * - v_active
     - lines in the previous frame

The measures are latched in the host_pclk cycle that writes the frame's
``sof`` word, so the FIFO word qualifies them when the core reads it. They are
valid from the second frame after reset. The legal host timing is h_total of
at most 4,095 cycles, h_start of at least 40 cycles, h_total at least the line
width plus h_start plus 16, v_start of at least 1 line, and v_sync + v_start +
v_active + 2 at most 4,095 lines.

After the host side leaves reset, the receiver ignores every host word until
it has sampled host_vsync low and then high. The frame that begins with that
rising edge is the first one taken, and nothing of a frame in progress at the
release reaches the FIFO or sets a status bit.

The FIFO holds 16 words. The core reads at up to one word every cycle while
the line former or parser can take it, and the encoder takes one pixel every
two cycles, so the FIFO fills only when the host runs faster than the core. A
host word that finds the FIFO full is dropped and sets the sticky bit
``fifo_overflow``. Its ``sol`` and ``sof`` markers are lost with it, since
the receiver marks only the word at the rise of host_de, so that line joins
the line before. The outcome for the lines of that frame is free, because the
host is then outside its legal timing.

Line former
^^^^^^^^^^^

The line former hands the encoder exactly ``width`` pixels for each picture
line. A line shorter than the width is completed with black pixels (0, 0, 0).
Words beyond the width are dropped. Either case sets the sticky bit
``line_length_error``. Lines beyond the 4,095th of a frame are dropped.

Configuration packets
---------------------

A packet is exactly four configuration words within one VSYNC-high period.

.. list-table::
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
     - budget (163 to 192)
     - offset (bits 15:11, 1 to 20) and width bits 10:8
     - width bits 7:0 (16 to 1,280, a multiple of 16)
   * - 2 (test controls)
     - 0x00
     - 0x00
     - bit 4 bubble, bit 3 force_en, bits 2:0 force_step (below CANDIDATES)
   * - 3 (checksum)
     - sum of words 0 to 2, modulo 2^24
     -
     -

The parser checks the collected words when the core reads the next word
without the ``cfg`` marker, which is the frame's ``sof`` word. A packet with another word
count, another header or a wrong checksum is dropped and sets
``packet_error``. A well-formed packet with a field out of its range, or a
reserved bit set, is dropped and sets ``range_error``. Otherwise its values
take effect from that ``sof`` word on, so the frame whose VSYNC period
carried the packet is the first to use them. Several packets within one
VSYNC period are an error (``packet_error``). Words sent with host_vsync low
are picture data and are never parsed.

The panel side keeps its own copy of width and offset. Every frame record that
the host side passes to the panel side carries the configuration that was
active for that frame, and the panel side loads it at its own frame start, so
a new configuration never applies to the tail of the previous panel frame.

.. list-table:: Configuration registers
   :header-rows: 1

   * - Register
     - Reset
     - Legal range
     - Function
   * - width
     - 1,280
     - 16 to 1,280, multiple of 16
     - pixels per line
   * - budget
     - 192
     - 163 to 192
     - segment budget in bits, step index included
   * - offset
     - 12
     - 1 to 20
     - lines between the host writing a line and the panel reading it
   * - force_en, force_step
     - 0, 0
     - force_step below CANDIDATES
     - finest step that the select may choose
   * - bubble
     - 0
     - 0 or 1
     - the encoder stalls one cycle at the first segment boundary of every
       line. A line of one segment has no such boundary and does not stall.

Line buffer
-----------

The line buffer holds 24 line slots of 240 words (80 segments of 3 words).
Slot s lies in macro s/2, at base address 256 x (s mod 2). The write port uses
even core cycles and the read port odd ones, so a write and a read can meet on
one macro without conflict, and the order between them is free because they
never address the same slot (see below).

The write slot pointer advances by one for every picture line, written or
dropped, and wraps from 23 to 0 across frames. The pointer's lap bit, which
toggles at each wrap, is stored with the line, so a slot names the line it
holds. A signed count of the lines between the two pointers, loaded at each
panel frame start, tells whether the panel is ahead of the host or behind it
at any lag. A slot is marked full when its last word is written, and empty when
the panel has read its last word. A line that starts while its slot is still
full (the host laps the panel) is dropped: it is not written, the slot keeps
the older line, and the sticky bit ``overflow`` is set. The panel reads a line
only from a full slot whose lap bit matches its read pointer's. A panel line
whose slot does not hold it when the panel starts it (the panel reaches a line
not yet written, or one dropped as an overflow whose slot now holds the line a
buffer later) is sent as black pixels and sets the sticky bit ``underflow``.
Both outcomes repeat line by line for as long as the condition lasts.
A slot that the panel passes without reading it is marked skipped. If its
line is being written, the write completes and the slot is emptied instead of
marked full. If its line has not started yet, that line is dropped without
being written, and the skipped mark is cleared. The panel therefore never
shows a line from an earlier pass of the write pointer.

A line of a host frame beyond the v_active of the frame's record (the
previous frame's line count) is not written and sets no status bit, because
the panel frame shows only v_active lines. It still advances the write slot
pointer.

The lines of a frame whose measured timing is not yet valid (the first frame
after reset) are dropped without being written, because the panel cannot
show that frame, and so set neither ``overflow`` nor ``underflow``. The frame's
packet and the length of its lines are checked as in any other frame. Its
lines advance the write slot pointer like any other picture line.

The first line of a new host frame clears every skipped mark, so that marks
left by a shorter previous frame never drop the new frame's lines.

After a drop of the line length below h_start + width + 16 of the frame
before, the first frame of the new timing can start more than the buffer
behind its host frame, and its lines beyond the buffer are dropped as
overflows. Once one of its lines has been dropped, the frame ends at the
next frame's due (see Panel interface and timing). Its lines not yet read,
those still held complete in their slots included, stay there until the
next frame's start empties them with the slots of every earlier frame, and
no flag is set for them beyond that ``overflow``. Every later frame finds its
slots free and is shown whole. The line buffer marks the host frame being
written when a line of it is dropped, and the panel frame of that host frame
takes the mark at its take, or as the drop happens while the panel shows
that frame. A later host frame's drops do not reach it.

The host side counts each frame's picture lines and holds the count from the
next host_vsync rise for a frame. The core loads it with the line 0 toggle of
the next frame, at least v_start lines before that frame's first pixel, and
this tells the panel how many lines the frame that it is showing had. A panel
frame taken on a record whose host frame has already ended starts with its
count. A panel line sent before the count is known that the frame does not
have is missing: it is sent black with ``underflow`` set, and no slot is read
or emptied. A skipped mark that it leaves is cleared by the next frame's first
line, so the new frame's lines in those slots wait for their own frame. Once
the count is known, the panel frame ends after that many active lines, or
after the line that it is sending if it has already passed them.
Missing lines therefore come only when the front porch is longer than about
offset + 1 lines.

Every macro is accessed through ``fbc_sram``. Its inputs (address, data and
enables of both ports) are launched by falling-edge registers, one shared set
per port, with per-macro enables, because a same-edge launch misses the
macro's hold time. Read data is registered on the rising edge after the read,
next to the macro's A_DOUT pins. The four read registers that share a
channel (north, south, or facing the centre band) are combined before their
data leaves the channel, so one 64-bit bus and not four crosses the macro
rows. A_BM and A_BIST_BM are tied high, and A_DLY is
tied high as the datasheet recommends. Both clock pins take core_clk.
A_MEN and A_BIST_MEN are forced low after their registers while the core reset
is asserted or test_mode is high. A_BIST_EN is held at 0 in test mode, has no
asynchronous reset, and is cleared two cycles after the core reset is
asserted, once both enables are already low. A_BIST_EN changes only with both
enables low in the cycle before and the cycle after the change.

Panel interface and timing
--------------------------

The panel port is panel_pclk, panel_de, panel_hsync, panel_vsync and
panel_data[23:0], with the same bit order and polarities as the host port.
panel_pclk is the output of a toggle register on core_clk. The panel output
registers are clocked by core_clk and load only in the cycle at whose end
panel_pclk rises, so data and clock leave on the same edge and the panel
samples on the next rising edge of panel_pclk.

The panel timing generator counts in panel clocks with the host's measured
timing: each line lasts h_total clocks, panel_hsync is high for the first
h_sync clocks, and panel_de is high for ``width`` clocks from clock h_start. A
panel frame starts with panel_vsync high for v_sync lines, sends v_active
lines from line v_start on, or fewer when its host frame turns out shorter
(see Line buffer), and ends one line after its last active line, or
earlier after an overflow of its lines (see below). A line ends
at the first clock at or past h_total - 1, so a shorter line length loaded
during a line still ends it.
Between frames the generator keeps sending blank lines with panel_hsync.

The panel's lines follow the host's where the host's get shorter. Whenever
the core's measure of the host's line length (see Line buffer) is two or
more cycles below the panel's line length, the panel takes it for the lines
that the running frame has left and for the blank lines after it, but never
less than h_start + width + 16 of that frame's record, the shortest line that
holds its picture and the legal blanking. A line already past the new length
ends at once. A drop of one cycle is ignored, so the measure's rounding never
changes a line.

The host's line starts cross into the core through two toggle
synchronizers, one for line 0 of a frame (the line of the first host_hsync
rise at or after host_vsync rises) and one for every later line. A panel
frame is due at the first line start of a frame whose line is offset + 1 or
later, with the offset in force at that start, or at the next line 0 if the
frame has fewer lines. An offset that falls at the first pixel below a line
already passed thus makes the next line start due. It starts at the end of
the first panel line that ends once the frame is due and the panel's
previous frame has ended, a line end in the cycle of the frame's first word
included, so the panel shows every line offset + 1 to offset + 2 host lines
after the host sent it, whatever v_start is.

The bound holds across a change of line length between frames. After
shorter lines the panel waits for the due on blank lines shorter than the
new ones. After longer lines the measure reaches the panel one host line
after the host's first short line, at line 1 of the new frame. The frame that
is going out then has at most offset + 3 - v_front lines left, counting the
line in progress and the closing line, give or take the synchronizer's few
cycles, and the line in progress ends at once. It thus ends within that many
new lines of line 1, by line offset + 2 of the new frame at the legal front
porch of two lines, so the new frame again starts offset + 1 to offset + 2
lines behind. The lines left go out
sooner than their own h_total, so their lag falls below offset + 1 lines,
and they are already in the buffer. Where the new line length L is shorter
than h_start + width + 16 of the frame before (F), the lines left last F
clocks and the next frame can start up to (offset + 2) F / L lines after its
line 0, so a large drop of both the line length and the width at a large
offset can drop its lines as overflows.

A frame that starts after its due, because the frame before it was still
going out, runs to its end, and the next frame starts there. A panel frame
lasts v_start + v_active + 1 lines against the host frame's
v_start + v_active + v_front, so each frame that starts late gains
v_front - 1 lines on the host, one line at the legal front porch of two,
until the frames start on their due again. After a drop of the offset from O,
the first frame at the new offset starts about O + 2 - v_front lines after
its line 0, within the buffer. After a drop of the line length below F the
first frame of the new timing starts up to (offset + 2) F / L lines after its
line 0. Where that is beyond the buffer and the host drops one of its lines as an
overflow, the frame ends at the first line end after the next frame falls
due, so its lag does not reach the frames after it. Its lines not yet sent
are dropped with its slots at the next frame's start, those held complete
included, without ``underflow``. Only the first frame of the new timing can
therefore lose lines. The frame after a cut starts on its due, offset + 1 to
offset + 2 lines behind the host, and the frames after one that ran to its
end start within the lag that falls frame by frame.

At offset 20 the panel therefore reads a line within 23 host lines of its
start, with the drift of a 4,095-line frame (0.82 lines at 200 ppm)
included, before the host starts the line a buffer later. Because the panel
frame ends one line after its last active line, which is well before the
host frame ends, the vertical blanking absorbs the drift between the host
clock and core_clk/2, and the lag of the panel behind the host does not
grow from frame to frame.

The host side keeps one frame record (first slot, timing and configuration)
for the panel, made with the frame's first pixel. If that pixel has not come
when the frame is due (v_start more than offset), or comes in the cycle of
the start, the panel starts early and empties every slot. Its lines then last
the host's line length as the core measures it: the core counts its cycles
over the host's last two line periods and rounds the mean to host_pclk
cycles, which takes out the synchronizer's one-cycle uncertainty at the
middle line start, and takes the last line alone, rounded up, where that is
shorter. Both lines belong to the due frame, since a frame is due at its
line 2 at the earliest. The measure reads zero, and shortens no line, until
the core has counted two whole host lines since reset. h_sync and v_sync come from the newest record
until the first pixel comes, at least one host line before the panel reaches
line v_start, and the record is loaded then. Its line length and v_sync take
effect at once, and its h_sync at the next line start, so that no line has a
second hsync pulse. Otherwise the panel loads
the whole record at its start, and lines of earlier frames that it has not
read are dropped and their slots emptied. A host frame that starts before the
panel has taken the previous record replaces it, and the panel skips that
frame. The skipped frame's due is dropped with its record, unless the new
frame has already made its own.

Throughput figure
-----------------

The figure ``line_cycles`` is the larger of the encoder's and the decoder's
busy cycles per line. The encoder counts core cycles from a line's first
sample to the next line's first sample, leaving out cycles in which it waits
for input. The decoder counts core cycles from the decode of a line's first
code to the decode of its last code, both included, leaving out cycles in
which decoding is held because its output queue is full. Both counts are
read through the STATUS register.
It must be at most 2,560 for 1,280-pixel lines, and it measures the core's
capacity rather than the host's line period. The bubble test control adds one
stall cycle at the first segment boundary of each line of two or more
segments, which the FIFO absorbs at full host rate, and shows the figure
rising by one.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and reach
   * - core_clk
     - 8.680 ns (func, bist), 40 ns (shift), 20 ns (capture)
     - north pad, every unit but the TAP, both clock pins of every macro
   * - host_pclk
     - 17.361 ns (func, bist), 40 ns (shift), 20 ns (capture)
     - west pad, capture registers, timing measurement and FIFO write side
   * - jtag_tck
     - 50 ns in every mode
     - north pad, TAP and boundary-scan register
   * - panel_pclk
     - 17.361 ns
     - toggle register on core_clk, forwarded through a matched output path

The core clock's duty cycle is specified at 45 to 55%. The macro inputs are
launched on the falling edge, so the constraints use a 50% waveform and add
0.434 ns of setup uncertainty to core_clk paths between edges of opposite
sense. Uncertainty is otherwise 0.26 ns for setup and 0.05 ns for hold on every
clock in every mode.

Resets
------

``rst_n`` resets the host and core domains. Each domain has a
``fbc_reset_sync`` with asynchronous assertion and a two-stage synchronized
release. The host domain's release is held back until the core domain has
left reset, so no host word enters the FIFO while the logic behind it is in
reset. ``jtag_trst_n`` resets the TAP and the boundary-scan register alone,
asynchronously, as does five TCK cycles of jtag_tms high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n
     - 8 core_clk cycles (69.4 ns), with core_clk and host_pclk running
     - clears the host and core domains: FIFO, parser, pending and active
       configuration (back to reset values), measured timing, encoder,
       line slots (all empty), decoder, panel timing (outputs low), sticky
       status, MBIST state and status. A running MBIST stops. The TAP is
       not affected.
   * - jtag_trst_n
     - 1 jtag_tck cycle (50 ns)
     - TAP to Test-Logic-Reset, IR to IDCODE, boundary-scan register to
       its reset state. The core is not affected, a running MBIST goes on,
       and the panel keeps its functional outputs.

Eight core cycles cover the two-stage release, the clearing of A_BIST_EN two
cycles after reset assertion, and two host_pclk cycles for the host
synchronizer. While either reset is asserted its ports accept nothing: host
words are not written, TAP shifts are ignored. After rst_n is released the
core leaves reset on the third core_clk rising edge, and the host side two
host_pclk edges after that.

Test modes
----------

``test_mode`` is a dedicated pin. In test mode host_data[15:0] carry
scan_in[15:0], panel_data[15:0] carry scan_out[15:0] and host_de carries
scan_en. The synchronized resets are bypassed to rst_n, every clock gate is
transparent while scan_en is high, A_MEN and A_BIST_MEN are held low, and
A_BIST_EN is held at 0.

.. list-table:: Test-mode pin map
   :header-rows: 1

   * - Pad
     - Functional
     - Test mode
   * - host_data[15:0]
     - pixel G and B bits
     - scan_in[15:0], chain i on bit i
   * - host_de
     - data enable
     - scan_en
   * - panel_data[15:0]
     - pixel G and B bits
     - scan_out[15:0], chain i on bit i
   * - core_clk, host_pclk
     - clocks
     - shift and capture clocks
   * - rst_n
     - reset
     - reset of both domains, unsynchronized

All flip-flops but those of the TAP and the boundary-scan register are on 16
chains, stitched in placement order and balanced within 2% in shift cycles.
Falling-edge flip-flops stand at the head of each chain, in placement order
among themselves, because a rising-edge flip-flop followed by a falling-edge
one loses a bit in shift. A lockup latch (sg13g2_dllrq_1) stands wherever a
chain passes between host_pclk and core_clk, and no chain ends on a
synchronizer's first stage.

In shift and capture the tester drives core_clk and host_pclk in phase from
one source, and jtag_tck is asynchronous to both. The tester holds
jtag_trst_n low, so the TAP and the boundary-scan register stay in reset.
scan_en changes only in cycles at the capture period, within 5 ns of the
rising edge of core_clk at its pin. It must therefore settle at the
falling-edge heads within half that period and at every other scan flip-flop
within a whole one. The falling-edge flip-flops take scan_en from a copy of
the scan-enable gate that the layout adds, fed from the host_de pad ahead of
the hold delay that the host capture register needs.

Memory BIST
-----------

``fbc_mbist`` runs March C- over the twelve macros in two groups of six
(macros 0 to 5, then 6 to 11), once with a solid background and once with a
checkerboard background::

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Each element operation takes one core cycle, so a group takes 10 x 512 cycles
and a whole run 2 x 2 x 5,120 cycles plus the mode changes, about 20,500
cycles (the requirement is under 50,000). The solid background writes all
zeros as 0. The checkerboard writes 0x5555555555555555 as 0 at even addresses
and its inverse at odd ones. Each wrapper makes the data word next to its
macro from two control bits, compares its own registered read data with the
expected word, and keeps its own fail bit and the first failing address.

A run is started through MBIST_CTRL and may be read at any time through
MBIST_STATUS. While a run is going, functional accesses to the macros are
suppressed. At its end every line slot is empty, so the panel shows black
lines until the host has written new ones. A start while a run is going is
ignored.

Test access port
----------------

The TAP follows IEEE 1149.1. TDI and TMS are sampled on the rising edge of
jtag_tck, and jtag_tdo changes on the falling edge. jtag_tdo drives only in
Shift-IR and Shift-DR and is high impedance otherwise, on an
sg13g2_IOPadTriOut16mA pad. The instruction register is 4 bits and captures
0b0001. IDCODE is selected after reset.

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
     - 32 bits, 0x1FBC0001
   * - 1000
     - MBIST_CTRL
     - 4 bits
   * - 1001
     - MBIST_STATUS
     - 136 bits
   * - 1010
     - STATUS
     - 64 bits
   * - 1111 and all others
     - BYPASS
     - 1 bit

Data registers shift least significant bit first. The IDCODE's manufacturer
field is 0 (unassigned).

.. list-table:: MBIST_CTRL
   :header-rows: 1

   * - Bit
     - Function
   * - 0
     - start: Update-DR with this bit set starts a run
   * - 3:1
     - reserved, write 0

.. list-table:: MBIST_STATUS, captured in Capture-DR
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - busy
   * - 1
     - done: a run has ended since reset
   * - 2
     - fail: some macro failed in the last run
   * - 3
     - reserved, 0
   * - 4 + 11m
     - macro m done (m = 0 to 11)
   * - 5 + 11m
     - macro m failed
   * - 14 + 11m to 6 + 11m
     - macro m's first failing address

While busy is 1 the per-macro fields read 0.

.. list-table:: STATUS, captured in Capture-DR
   :header-rows: 1

   * - Bits
     - Content
   * - 0
     - overflow (sticky)
   * - 1
     - underflow (sticky)
   * - 2
     - packet_error (sticky)
   * - 3
     - range_error (sticky)
   * - 4
     - line_length_error (sticky)
   * - 5
     - fifo_overflow (sticky)
   * - 7:6
     - reserved, 0
   * - 19:8
     - encoder line_cycles of the last complete line, saturating at 4,095
   * - 31:20
     - decoder line_cycles of the last complete line, saturating at 4,095
   * - 42:32
     - active width
   * - 50:43
     - active budget
   * - 55:51
     - active offset
   * - 59:56
     - force_en and force_step
   * - 60
     - bubble
   * - 63:61
     - reserved, 0

The sticky bits are cleared only by rst_n. The TAP captures the sticky bits
through two-stage synchronizers. The other fields change only at a line end or
a frame start and are captured without synchronization, so a read that meets
such a change can return a torn value and should be repeated.

The boundary-scan register has one cell for each signal pad other than the
clock and JTAG pads: 28 output cells for the panel pads and 29 observe-only
input cells, 57 bits in all. Bits 0 to 27, nearest TDO, are panel_pclk,
panel_de, panel_hsync, panel_vsync and panel_data[0] to [23]. Bits 28 to 56
are rst_n, test_mode, host_de, host_hsync, host_vsync and host_data[0] to
[23]. EXTEST drives the panel pads from the update stage of their cells.
core_clk, host_pclk and the JTAG pads have no cell.

Pads
----

.. list-table::
   :header-rows: 1

   * - Side
     - Signal pads
     - Supply pads
   * - west
     - host_pclk at the centre, host_de, host_hsync, host_vsync,
       host_data[23:12]
     - 1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS
   * - south
     - host_data[11:0] (west part), panel_data[11:8] (east part)
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS
   * - east
     - panel_pclk at the centre, panel_de, panel_hsync, panel_vsync,
       panel_data[23:12]
     - 1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS
   * - north
     - core_clk, rst_n, test_mode, jtag_tck, jtag_tms, jtag_tdi,
       jtag_tdo, jtag_trst_n (west part), panel_data[7:0] (east part)
     - 2 VDD, 2 VSS, 1 IOVDD, 1 IOVSS

Inputs use sg13g2_IOPadIn, outputs sg13g2_IOPadOut30mA for the 10 pF panel
load, and jtag_tdo sg13g2_IOPadTriOut16mA.

Unit interfaces
---------------

All units below the pads run on core_clk unless named otherwise, and take an
active-low reset whose release is synchronous to their clock. A transfer
happens in a cycle in which valid and ready are both high.

.. list-table:: ``fbc_encoder`` (parameter CANDIDATES)
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - pix_valid, pix_ready
     - in, out
     - pixel handshake; ready is high at most every other cycle
   * - pix_data[23:0]
     - in
     - R, G, B
   * - pix_sof, pix_sol, pix_eol
     - in
     - first pixel of frame, first and last pixel of line
   * - cfg_budget[7:0], cfg_force_en, cfg_force_step[2:0], cfg_bubble
     - in
     - active configuration, constant within a line
   * - word_valid
     - out
     - a coded word, at most one every other cycle, never refused
   * - word_data[63:0]
     - out
     - the word
   * - word_sof, word_sol, word_eol
     - out
     - first word of frame, first and last word of line
   * - line_cycles[11:0]
     - out
     - busy cycles of the last complete line

.. list-table:: ``fbc_decoder``
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - line_start
     - in
     - one-cycle pulse that starts a line, only while busy is low
   * - line_segments[6:0]
     - in
     - segments in the line, 1 to 80, sampled with line_start
   * - fetch
     - out
     - asks for the line's next word, at most one every other cycle
   * - word_valid, word_data[63:0]
     - in
     - the fetched words, in order, after any latency; never refused
   * - pix_valid, pix_ready, pix_data[23:0]
     - out, in, out
     - decoded pixels
   * - pix_last
     - out
     - last pixel of the line
   * - busy
     - out
     - from line_start until the last pixel is taken
   * - line_cycles[11:0]
     - out
     - cycles of the last complete line from its first decoded code to its
       last, leaving out cycles in which the output queue is full

Size
----

The plan put the units at 29,500 cells, with 2,500 more for the clock tree,
repair and hold buffers, lockup latches and test muxes, 32,000 in all at
CANDIDATES = 6. The first synthesis (Yosys with read_slang, mapped to the slow
library with ABC, buffers left out) counted far fewer. We then swept
CANDIDATES over its legal range.

.. list-table:: Cells by unit at the first synthesis
   :header-rows: 1

   * - Unit
     - Planned
     - CANDIDATES 4
     - 5
     - 6
     - 7
     - 8
   * - fbc_host_rx
     - 2,500
     - 3,135
     - 3,135
     - 3,135
     - 3,135
     - 3,135
   * - fbc_encoder
     - 11,000
     - 6,244
     - 6,761
     - 7,054
     - 7,555
     - 7,629
   * - fbc_line_buffer
     - 5,500
     - 3,980
     - 3,980
     - 3,980
     - 3,980
     - 3,980
   * - fbc_decoder
     - 5,500
     - 4,038
     - 4,038
     - 4,038
     - 4,038
     - 4,038
   * - fbc_panel_tx
     - 1,500
     - 1,317
     - 1,317
     - 1,317
     - 1,317
     - 1,317
   * - fbc_mbist
     - 1,500
     - 556
     - 556
     - 556
     - 556
     - 556
   * - fbc_tap
     - 2,000
     - 1,131
     - 1,131
     - 1,131
     - 1,131
     - 1,131
   * - glue in fbc_core
     - 0
     - 41
     - 41
     - 41
     - 41
     - 41
   * - total
     - 29,500
     - 20,451
     - 20,959
     - 21,252
     - 21,766
     - 21,812

CANDIDATES = 8 comes nearest the planned size, so it is the design's value.
The design still falls about 10,000 cells short of 32,000, and we correct the
planned size rather than pad the logic or cut its function. A candidate loop
costs about 350 to 500 cells here against the plan's 900, because its step
is a constant shift and its code length is a small priority encoder. The
decoder and line buffer need about three quarters of their shares, and the
MBIST controller and TAP about half, since the per-macro compare sits in the
wrappers. The planned size is therefore 21,800 cells at synthesis and about
26,000 after scan replacement, the clock tree, repair and hold buffers. Cell
area, not count, sizes the floorplan.

The counts of later runs count different things. In release-1.0 the
per-unit report gives 22,399 cells, since it now counts the TAP controller
into fbc_tap. The flow's flat synthesis maps the same RTL into 29,917
standard cells, because it maps wide multiplexers into gates rather than
mux2 and mux4, and sign-off's synth_cells of 29,981 adds the 64 signal pads.
Sign-off's logic_cells of 27,472 leaves out the flow's 2,429 removed buffers,
the ties and the pads. The final database holds 41,425 placed cells, with
tie cells, repair buffers, the clock trees, hold and delay cells, antenna
diodes and one lockup latch added (the integration notes, Cell counts, give
each share).

Floorplan
---------

The die is square, with 22 pad sites a side. The core is sized so that the
standard cells fill 56% of the core area outside the macros. Sign-off's own
utilisation figure counts the macros as well, so the project's floorplan
check measures this one.

The twelve macros are 784.48 x 191.34 um each, 1.80 mm2 in all. They stand in
two columns of six with their long edges horizontal and a 72 um spine between
the columns. Each column holds a north and a south stack of three rows. Rows
N1 and N2 (S1 and S2) face each other across a 76 um channel, and N3 (S3)
stands back to back with N2 (S2) and faces the centre band. The macros' pins
are all on one long edge, which faces the channel or the band that serves the
row. A hard blockage keeps cells 8 um from every macro edge, so each channel
holds 60 um of rows. Back-to-back rows stand 5.22 um apart, because the
SRAM's n-well reaches its edge and n-wells of different nets need 1.8 um
(NW.b1).

.. list-table:: Core regions
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - I/O band
     - 80 um east and west, 40 um north and south
     - boundary-scan cells, host capture registers, panel output registers,
       test muxes
   * - macro stacks
     - 3 x 191.34 um + 76 um channel each
     - macros, read registers, compare logic and the read-data OR of the
       channel's four macros
   * - centre band
     - 402 x 1,801 um
     - FIFO read side and parser (west), encoder and packer, decoder (east),
       panel timing (east end)
   * - spine
     - 72 um between the columns
     - clock trunk, write and read buses to the outer rows, MBIST sequencer
       and line-buffer control, scan crossings

The channels and the spine were widened from 60 um, and the read data of each
channel is combined there, because the first routing run found too little
vertical capacity past the macro rows. Signals cross a macro only on Metal5
and above (Metal2 to Metal4 are blocked over it, apart from Metal2 along the
pin edge), and TopMetal1, the only upright layer there, has 1.64 um lines at
1.64 um spacing, so its tracks are 3.28 um apart.

The die is the outline below, 2,500 um a side, and the core is what the pad
ring and the core rings leave of it, 1,780 um a side. Two limits must fit
inside it:

- Macro row: 2 x 784.48 + 72 + 2 x 25 = 1,691 um across.
- Pad ring: 22 pads of 80 um with fillers, two 180 um corners and 140 um for
  bond pads and seal ring give a die of 2,444 um.

The floorplan stage checks both and prints the utilization that it projects
from the cell area after synthesis: scan replacement (about 14.5 um2 a
flip-flop), one tie cell for each of the 4,453 tied reset and macro pins,
and 40% for repair, the clock tree, hold buffers and antenna diodes.

Global placement runs at a target density of 0.72. At 0.55 the placer spread
the encoder and decoder evenly over the core and into the channels, and their
nets crossed the macro stacks on detours that cost up to 2 ns at global
route. The repairs before routing take wires at their Steiner length, and
the global-route stage repairs again on the routes themselves. Every estimate
and extraction in the flow scales capacitance as sign-off does, by 1.12 at
the slow corner and 0.88 at the fast one.

The estimates take per-layer resistance and capacitance fitted to the kit's
extraction on a routed build of this design (scripts/fit_layer_rc.py writes
flow/layer_rc.tcl from the final DEF of release-1.0 and its nominal
extraction). The platform's values read Metal5 at about half of the
extracted capacitance (0.086 against 0.175 fF/um) and Metal2 at about five
times its resistance (2.5 against 0.44 ohm/um), and the repairs left macro
input nets on Metal5 and TopMetal1 over their slew limit.

The ECO runs in rounds until an extraction needs no repair. A round
extracts the last routes at each corner, sizes the drivers of pins over
their slew or capacitance target on that extraction, resizes for setup and
buffers hold, reroutes what it changed and repairs antennas. A gate that is
already the largest of its family gets a buffer beside its output instead,
and a register clock pin more than 150 um from the driver of its clock net
gets a buffer beside it, as the tree stage does for its own leaf nets. The stage
accepts an extraction with setup slack of at least 0 ns, hold slack of at
least 0.02 ns and no pin over its target that a repair can act on, and
repairs toward 0.1 ns of setup and 0.05 ns of hold, so that a round's
reroute has some room. It fails after five rounds of repair without such an
extraction. Unchanged cells stay where they are, and the spare cells are
neither repaired nor used.

A post-ECO stage then gives each clock input pad that is over its slew or
capacitance limit on the accepted extraction a strong buffer beside the
pad, as the tree stage gives core_clk, and adds the spare groups of Spare
cells below. It reroutes only the nets of the cells that it adds, and
these changes are not extracted again before sign-off.

Antenna diodes at the macros. The kit's antenna rule is judged on the GDS
with the metal and the gates inside the SRAMs, and a driver's or a diode's
diffusion protects a gate only from the metal layer that joins it to the
gate. An SRAM input is joined to its driver only at the pin layer or above,
an SRAM output drives its gates from inside the macro, and the SRAM's own
wire takes up to 41% of the limit. OpenROAD's check_antennas reads the
SRAM from its abstract, not the metal and gates inside it, and passed two
such nets of layout rel36. Every signal input of an SRAM and every
gate that an SRAM output drives therefore has an sg13g2_antennanp of its own
on its net beside it: 1,860 macro inputs and 768 read-register inputs. A
diode stays on its old net when a buffer moves its pin, so rel42's final
database holds 2,835 such diodes of 5.44 um2, 15,432 um2 in all. Before global placement each macro
input diode is fixed at the free site nearest its pin in the four rows
outside the halo, and each gate diode goes in free; before the
legalizations of placement and global route a gate diode is moved onto its
gate. Each diode names its pin and follows it onto a new net after the
macro data trees and the repairs, and a pin without one, such as a buffer
that a repair puts on a macro output, gets its own; in the ECO rounds new
diodes, and those over 30 um (inputs) or 20 um (gates) from their pin, go
into the nearest free site. The last stage requires every such pin to have
its own diode. The rows beside the registers are crowded, so some gate
diodes stand tens of micrometres from their gate (runs/antenna.rst gives
rel39's figures and runs/line-drop-below.rst rel42's).
The inputs tied to a constant (A_DLY, A_BM, A_BIST_BM) get none. Like the
reset pins of flip-flops without a reset, they take a tie cell beside them,
and the ties within 20 um by four rows then share one tie cell, with up to
six loads. The own check ``make antenna-strict`` runs the
kit's antenna deck on the final GDS with a diffusion counting only from the
metal that joins it, and fails on any item.

The routed design must stay within 2 points of 56% outside the macros (54% to
58%). The outline counts the routed cells of the last closing build, and the
repairs of the next build (global-route repair, hold buffers, the ECO and
antenna diodes) may add or save cells against it. In release-2 they added
1.3% of cell area after the tree; in release-1.0 they needed about 49,000 um2
less than release-2's cells after the tree. The own check
``make core-utilization`` holds the final database to this range.

Die outline
^^^^^^^^^^^

The outline at RTL freeze came from run ``release-2`` (see runs/) on the
frozen RTL, after the clock tree and its repair. Release-1.0 was built to it
and its routed cells filled 52.4% of the core outside the macros, so the die
now follows from release-1.0's routed cells. Both stay within the die-area
goal of 6,290,064 um2 (2,508 um a side).

.. list-table::
   :header-rows: 1

   * - Figure
     - At RTL freeze (release-2)
     - From rel25
   * - cells
     - 780,517 um2 after the tree and repair
     - 759,325 um2 routed, spares included (fill excluded)
   * - macros
     - 1,801,229 um2
     - 1,801,229 um2
   * - core outside the macros at 56%
     - 1,393,780 um2
     - 1,355,938 um2
   * - core at 56%
     - 3,195,009 um2, 1,787.5 um a side
     - 3,157,167 um2, 1,776.8 um a side
   * - die at 56%
     - 1,787.5 + 2 x 360 = 2,508 um a side
     - 1,776.8 + 2 x 360 = 2,497 um, built as 2,500 um
   * - core as built
     - 1,788.0 x 1,787.9 um (release-1.0)
     - 1,764.0 x 1,761.5 um in the die of 2,484 um (rel25)

Release-2 was built to a 40% growth allowance instead, in a die of 2,522 um
with a core of 1,801.4 x 1,799.3 um, and reached 54.9% after its ECO. The
utilization of each build is in the README's table.

.. list-table:: Region density at placement (run release-1)
   :header-rows: 1

   * - Region
     - Area (um2)
     - Cells (um2)
     - Density
   * - centre band
     - 578,619
     - 320,980
     - 55.5%
   * - channels
     - 191,539
     - 114,709
     - 59.9%
   * - spine
     - 74,902
     - 45,944
     - 61.3%
   * - I/O band
     - 315,264
     - 168,341
     - 53.4%

The channels run densest because the ties of the macros' A_BM, A_BIST_BM and
A_DLY pins and the 768 read-register flip-flops sit along them.

Spare cells
^^^^^^^^^^^

Spare groups let a later change of function be made in the metal layers
alone. We sized a group for the changes that this design is likely to need:

- a configuration bit with its decode, which takes a flip-flop with reset, a
  NAND or NOR gate and an inverter;
- a multiplexer or an inversion on a datapath bit, which takes a two-input
  multiplexer, an XOR gate or an inverter;
- a gated enable, which takes an AND-OR-invert gate or a NAND gate with an
  inverter;
- a register added in a path, which takes a flip-flop with reset.

.. list-table:: One spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - inverter
     - sg13g2_inv_1
     - 2
     - 10.89
   * - two-input NAND
     - sg13g2_nand2_1
     - 1
     - 7.26
   * - two-input NOR
     - sg13g2_nor2_1
     - 1
     - 7.26
   * - AND-OR-invert
     - sg13g2_a21oi_1
     - 1
     - 9.07
   * - two-input multiplexer
     - sg13g2_mux2_1
     - 1
     - 18.14
   * - XOR
     - sg13g2_xor2_1
     - 1
     - 14.52
   * - flip-flop with reset
     - sg13g2_dfrbp_1 (Q and Q_N)
     - 1
     - 52.62
   * - tie-low
     - sg13g2_tielo
     - 3
     - 21.77

A group takes 141.5 um2. Every input of the group, the flip-flop's D, CLK
and RESET_B included, is tied to one of the group's three tie-low cells,
which drive at most six inputs each and so stay inside the Liberty fanout
limit of 8. Every output is left open. The flip-flop is therefore held in reset with its clock low,
and stays out of the clock tree and the scan chains.

The reach of a spare is the Manhattan distance over which it can drive a
wire and one load within 10% of the core_clk period (0.868 ns) at the slow
corner, with an output slew of at most 1.0 ns. Each cell is taken at its
worst arc and edge, with an input slew of 0.2 ns, the flow's signal wire
estimate at the slow corner (1.674 ohm/um and 0.196 fF/um, capacitance
scaled by 1.12) and the largest input pin of the group as the load. A route
is taken as 1.25 times the Manhattan distance. scripts/spare_reach.py prints
these figures.

.. list-table:: Reach at 10% of the period, slow corner
   :header-rows: 1

   * - Cell
     - Wire (um)
     - Reach (um)
     - Bound
   * - sg13g2_inv_1
     - 729
     - 583
     - delay
   * - sg13g2_nand2_1
     - 489
     - 391
     - delay
   * - sg13g2_nor2_1
     - 370
     - 296
     - slew
   * - sg13g2_a21oi_1
     - 359
     - 287
     - delay
   * - sg13g2_mux2_1
     - 606
     - 485
     - delay
   * - sg13g2_xor2_1
     - 340
     - 272
     - delay
   * - sg13g2_dfrbp_1
     - 505
     - 404
     - delay

The XOR gate, which the library has in one drive only, sets the reach at
270 um. Every other cell of the group reaches further at its smallest
drive, so a change can use the spares unsized, and every standard cell of
the design must lie within 270 um of a spare of each kind.

The groups are placed after the repairs of the placement stage. Eleven go
to the densest spot of the encoder, the decoder, the TAP, the host capture
registers, the panel output registers, and the line-buffer and MBIST cells
of each of the four channels and each half of the spine. Further groups
are added by a greedy cover until the mean place of every 10 um bin of
placed cells lies within 230 um of a group, which leaves 40 um for the bins,
the spread of a group and its legalization.
The placement of run rel22 holds 45 groups: 360 spare cells and 135 tie
cells, 6,369 um2, or 0.49% of the core outside the macros (release 1.2's
rel20 held 47). The count follows the placement. They are fixed
where detailed placement leaves them. The spare gates, the tie cells and
the tie nets are dont_touch, so that no repair sizes, buffers or removes
them. The flip-flops are left without dont_touch, since OpenROAD's clock tree
builder is known to stop on a dont_touch flip-flop (ODB-0370, not tried
here), and no repair acts on a flip-flop whose output is open. Every ECO
round checks that no spare has changed.

The clock tree, the repairs after it and the ECO rounds add cells where
the placement had none, mostly hold and wire buffers at the core's edges.
After the ECO rounds, further groups of the same mix and ties cover every
standard cell that then lies beyond the reach. They are planned by the same
greedy cover within 230 um of the cells, legalized with every other cell
fixed, and their list joins the placement's. Run rel25 added 3 groups (33
cells) for 20 such cells, which stood 273 to 391 um from a spare, so its
final database holds 48 groups.

The spares count as standard-cell area in the utilization. Release 1.1's
routed cells (749,413 um2) and the spares fill 57.9% of the core outside the
macros, inside the 58% bound, so the die outline stays as derived above.
With the repaired line buffer, run rel25's final database filled 58.1%,
over that bound, so the outline was derived again from rel25's cells (see
Die outline above) and grew to 2,500 um. Run rel27's last ECO database, in
that die and before its post-ECO groups, fills 56.7%.

Power grid
----------

The core has a ring of 10 um TopMetal1 and TopMetal2 lines, 6 um apart and
6 um inside the core edge, fed by the six VDD and six VSS pads. TopMetal1
straps of 4 um and TopMetal2 straps of 4.8 um run across the core at a 60 um
pitch, Metal1 rails follow the rows, and vias join Metal1 to TopMetal1 and
TopMetal1 to TopMetal2. The TopMetal2 straps stay narrower than 5 um and the
ring lines keep 6 um apart, so that no TopMetal2 shape wider than 5 um runs
within 5 um of a parallel neighbour for over 50 um (rule TM2.bR).

The macros' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4.
Metal5 straps of 2 um at a 16 um pitch cross them and are joined up to the
TopMetal1 straps that pass over the macros.

The static drop limit is 2% of each core rail at 1.25 times the workload's
power, so the sign-off limit at the workload is 1.6%. The grid is also
analysed at the MBIST activity, where twelve macros in two groups of six are
accessed every cycle.
