#!/usr/bin/env python3
import argparse
import heapq
import random
import sys
from dataclasses import dataclass, replace
from fractions import Fraction

CANDIDATES = 8
CANDIDATES_MIN = 4
CANDIDATES_MAX = 8

SEGMENT_PIXELS = 16
SEGMENT_SAMPLES = 32
SEGMENT_BITS = 192
SEGMENT_WORDS = 3
STEP_BITS = 3
COARSEST_BITS = STEP_BITS + SEGMENT_SAMPLES * 5
BUDGET_MIN = 163
BUDGET_MAX = 192

WORD_MASK = (1 << 64) - 1
WORD24_MASK = (1 << 24) - 1

LINE_SLOTS = 24
SLOT_WORDS = 240
SLOT_BASE_STRIDE = 256
MACROS = 12

PACKET_HEADER = 0xFBC100

LIMITS = {"Y": (0, 255), "Co": (-255, 255), "Cg": (-255, 255)}
PREDICTOR_RESET = {"Y": 128, "Co": 0, "Cg": 0}


def clamp(value, low, high):
    return max(low, min(high, value))


def check_candidates(candidates):
    if not CANDIDATES_MIN <= candidates <= CANDIDATES_MAX:
        raise ValueError(f"CANDIDATES must be {CANDIDATES_MIN} to {CANDIDATES_MAX}, not {candidates}")


# COLOUR TRANSFORM

def unpack_rgb(pixel):
    return (pixel >> 16) & 0xFF, (pixel >> 8) & 0xFF, pixel & 0xFF


def pack_rgb(red, green, blue):
    return (red << 16) | (green << 8) | blue


def forward_transform(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def inverse_unclamped(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    for value in (t, green, blue, red):
        assert -512 <= value <= 511, f"inverse transform leaves 10-bit signed range: {value}"
    return red, green, blue


def inverse_transform(y, co, cg):
    red, green, blue = inverse_unclamped(y, co, cg)
    return clamp(red, 0, 255), clamp(green, 0, 255), clamp(blue, 0, 255)


def pair_chroma(pixel_even, pixel_odd):
    _, co_even, cg_even = forward_transform(*unpack_rgb(pixel_even))
    _, co_odd, cg_odd = forward_transform(*unpack_rgb(pixel_odd))
    return (co_even + co_odd) >> 1, (cg_even + cg_odd) >> 1


def segment_samples(pixels):
    """Return the 32 (component, value) samples of a segment in coding order."""
    assert len(pixels) == SEGMENT_PIXELS
    samples = []
    for g in range(SEGMENT_PIXELS // 2):
        y_even = forward_transform(*unpack_rgb(pixels[2 * g]))[0]
        y_odd = forward_transform(*unpack_rgb(pixels[2 * g + 1]))[0]
        co, cg = pair_chroma(pixels[2 * g], pixels[2 * g + 1])
        samples += [("Y", y_even), ("Co", co), ("Y", y_odd), ("Cg", cg)]
    return samples


# EXP-GOLOMB CODE

def golomb_map(q):
    return 2 * q - 1 if q > 0 else -2 * q


def golomb_unmap(u):
    return (u + 1) >> 1 if u & 1 else -(u >> 1)


def golomb_code(q):
    """Return (value, length); the code is the value written in length bits."""
    v = golomb_map(q) + 1
    return v, 2 * v.bit_length() - 1


def golomb_length(q):
    return golomb_code(q)[1]


# CANDIDATE LOOP

@dataclass
class CandidateResult:
    step: int
    codes: list          # quantized residuals in sample order
    reconstruction: list # reconstructed samples in sample order
    bits: int            # step index plus codes


def run_candidate(samples, step, coarsest):
    predictors = dict(PREDICTOR_RESET)
    half = (1 << step) >> 1
    codes = []
    reconstruction = []
    bits = STEP_BITS
    for component, x in samples:
        p = predictors[component]
        q = (x - p + half) >> step
        if coarsest:
            q = clamp(q, -3, 3)
        low, high = LIMITS[component]
        r = clamp(p + (q << step), low, high)
        predictors[component] = r
        codes.append(q)
        reconstruction.append(r)
        bits += golomb_length(q)
    return CandidateResult(step, codes, reconstruction, bits)


def reconstruct(step, codes):
    predictors = dict(PREDICTOR_RESET)
    reconstruction = []
    for index, q in enumerate(codes):
        component = ("Y", "Co", "Y", "Cg")[index % 4]
        low, high = LIMITS[component]
        r = clamp(predictors[component] + (q << step), low, high)
        predictors[component] = r
        reconstruction.append(r)
    return reconstruction


# SEGMENT CODING

@dataclass
class SegmentCode:
    step: int
    words: list
    bits: int
    reconstruction: list
    candidate_bits: list # bits of every candidate, finest first


def check_segment_controls(budget, candidates, force_en, force_step):
    check_candidates(candidates)
    if not BUDGET_MIN <= budget <= BUDGET_MAX:
        raise ValueError(f"budget {budget} outside {BUDGET_MIN} to {BUDGET_MAX}")
    if force_en and not 0 <= force_step < candidates:
        raise ValueError(f"force_step {force_step} not below CANDIDATES {candidates}")


def pack_segment(step, codes):
    stream = step
    bits = STEP_BITS
    for q in codes:
        value, length = golomb_code(q)
        stream = (stream << length) | value
        bits += length
    assert bits <= SEGMENT_BITS
    stream <<= SEGMENT_BITS - bits
    words = [(stream >> (64 * (SEGMENT_WORDS - 1 - i))) & WORD_MASK for i in range(SEGMENT_WORDS)]
    return words, bits


def code_segment(pixels, budget=BUDGET_MAX, candidates=CANDIDATES, force_en=0, force_step=0):
    check_segment_controls(budget, candidates, force_en, force_step)
    samples = segment_samples(pixels)
    results = [run_candidate(samples, step, step == candidates - 1) for step in range(candidates)]
    assert results[-1].bits <= COARSEST_BITS

    # Select finest that fits
    finest = force_step if force_en else 0
    chosen = next(result for result in results[finest:] if result.bits <= budget)

    words, bits = pack_segment(chosen.step, chosen.codes)
    assert bits == chosen.bits
    return SegmentCode(chosen.step, words, bits, chosen.reconstruction, [r.bits for r in results])


def encode_segment(pixels, budget=BUDGET_MAX, candidates=CANDIDATES, force_en=0, force_step=0):
    code = code_segment(pixels, budget, candidates, force_en, force_step)
    return code.step, code.words, code.bits


def decode_segment(words, candidates=CANDIDATES):
    """Return (step, reconstructed samples in coding order) of one segment."""
    assert len(words) == SEGMENT_WORDS
    stream = 0
    for word in words:
        stream = (stream << 64) | (word & WORD_MASK)

    position = 0

    def read(count):
        nonlocal position
        assert position + count <= SEGMENT_BITS, "segment stream overrun"
        value = (stream >> (SEGMENT_BITS - position - count)) & ((1 << count) - 1)
        position += count
        return value

    step = read(STEP_BITS)
    assert step < candidates, f"step index {step} not below CANDIDATES {candidates}"
    codes = []
    for _ in range(SEGMENT_SAMPLES):
        zeros = 0
        while read(1) == 0:
            zeros += 1
            assert zeros <= 9, "code longer than 19 bits"
        value = (1 << zeros) | read(zeros)
        codes.append(golomb_unmap(value - 1))

    padding = SEGMENT_BITS - position
    assert stream & ((1 << padding) - 1) == 0, "nonzero padding"
    return step, reconstruct(step, codes)


# LINE CODING

@dataclass
class Config:
    width: int = 1280
    budget: int = 192
    offset: int = 12
    force_en: int = 0
    force_step: int = 0
    bubble: int = 0


def check_width(width):
    if not (16 <= width <= 1280 and width % SEGMENT_PIXELS == 0):
        raise ValueError(f"width {width} is not 16 to 1280 in steps of 16")


def encode_line(pixels, cfg, candidates=CANDIDATES):
    check_width(len(pixels))
    words = []
    for start in range(0, len(pixels), SEGMENT_PIXELS):
        code = code_segment(pixels[start:start + SEGMENT_PIXELS], cfg.budget, candidates,
                            cfg.force_en, cfg.force_step)
        words += code.words
    return words


def line_steps(words):
    return [words[i] >> 61 for i in range(0, len(words), SEGMENT_WORDS)]


def samples_to_components(reconstruction):
    """Split coding-order samples into per-pixel luma and per-pair chroma."""
    luma, co, cg = [], [], []
    for g in range(0, len(reconstruction), 4):
        luma += [reconstruction[g], reconstruction[g + 2]]
        co.append(reconstruction[g + 1])
        cg.append(reconstruction[g + 3])
    return luma, co, cg


def pixel_components(luma, co, cg):
    """Return (Y, Co, Cg) of every pixel of a line after chroma interpolation."""
    pairs = len(co)
    components = []
    for g in range(pairs):
        last = g == pairs - 1
        co_odd = co[g] if last else (co[g] + co[g + 1] + 1) >> 1
        cg_odd = cg[g] if last else (cg[g] + cg[g + 1] + 1) >> 1
        components.append((luma[2 * g], co[g], cg[g]))
        components.append((luma[2 * g + 1], co_odd, cg_odd))
    return components


def decode_components(words, width, candidates=CANDIDATES):
    check_width(width)
    assert len(words) == width // SEGMENT_PIXELS * SEGMENT_WORDS
    luma, co, cg = [], [], []
    for start in range(0, len(words), SEGMENT_WORDS):
        _, reconstruction = decode_segment(words[start:start + SEGMENT_WORDS], candidates)
        segment_luma, segment_co, segment_cg = samples_to_components(reconstruction)
        luma += segment_luma
        co += segment_co
        cg += segment_cg
    return pixel_components(luma, co, cg)


def decode_line(words, width, candidates=CANDIDATES):
    return [pack_rgb(*inverse_transform(*c)) for c in decode_components(words, width, candidates)]


def encode_image(lines, cfg, candidates=CANDIDATES):
    return [encode_line(line, cfg, candidates) for line in lines]


def decode_image(coded_lines, width, candidates=CANDIDATES):
    return [decode_line(words, width, candidates) for words in coded_lines]


def line_cycles_minimum(width, bubble):
    """Smallest line_cycles figure the core can report for back-to-back lines."""
    return 2 * width + (1 if bubble else 0)


# CONFIGURATION PACKETS

def build_packet(width, budget, offset, force_en=0, force_step=0, bubble=0):
    word1 = (budget << 16) | (offset << 11) | width
    word2 = (bubble << 4) | (force_en << 3) | force_step
    words = [PACKET_HEADER, word1 & WORD24_MASK, word2 & WORD24_MASK]
    return words + [sum(words) & WORD24_MASK]


def check_packet(words, candidates=CANDIDATES):
    """Check the configuration words of one VSYNC period.

    Returns (outcome, Config or None); outcome is "none", "accepted",
    "packet_error" or "range_error". The returned Config keeps the reset
    offset and has no meaning for fields not carried by the packet.
    """
    check_candidates(candidates)
    if not words:
        return "none", None
    if len(words) != 4 or words[0] != PACKET_HEADER:
        return "packet_error", None
    if sum(words[:3]) & WORD24_MASK != words[3]:
        return "packet_error", None

    budget = words[1] >> 16
    offset = (words[1] >> 11) & 0x1F
    width = words[1] & 0x7FF
    bubble = (words[2] >> 4) & 1
    force_en = (words[2] >> 3) & 1
    force_step = words[2] & 7
    fields_ok = (BUDGET_MIN <= budget <= BUDGET_MAX
                 and 1 <= offset <= 20
                 and 16 <= width <= 1280 and width % SEGMENT_PIXELS == 0
                 and force_step < candidates
                 and words[2] >> 5 == 0)
    if not fields_ok:
        return "range_error", None
    return "accepted", Config(width, budget, offset, force_en, force_step, bubble)


# LINE BUFFER

def slot_address(slot, word):
    """Return (macro, address) of word `word` of line slot `slot`."""
    assert 0 <= slot < LINE_SLOTS and 0 <= word < SLOT_WORDS
    return slot // 2, SLOT_BASE_STRIDE * (slot % 2) + word


def segment_word_address(slot, segment, index):
    return slot_address(slot, SEGMENT_WORDS * segment + index)


# FRAME-LEVEL MODEL

@dataclass
class HostTiming:
    h_total: int = 1480   # host_pclk cycles per line
    h_start: int = 100
    v_start: int = 10     # lines from line 0 to the first picture line
    v_total: int = 820    # lines per frame
    period: Fraction = Fraction(2)  # core_clk cycles per host_pclk cycle


@dataclass
class HostFrame:
    lines: int
    width: int = 1280
    offset: int = 12
    v_total: int = 0      # lines of this frame, 0 for the timing's v_total


@dataclass
class PanelFrame:
    host_frame: int
    start: Fraction
    sources: list        # (host frame, line) shown on each active line, None for black
    early: bool = False  # started before the host frame's first pixel


@dataclass
class PanelRecord:
    frame: int
    first_line: int      # picture lines since reset before the frame's first
    width: int
    offset: int
    v_active: int


@dataclass
class FrameModelResult:
    panel_frames: list
    dropped: list        # (host frame, line) not written because its slot was full

    @property
    def overflow(self):
        return bool(self.dropped)

    @property
    def underflow(self):
        return any(None in frame.sources for frame in self.panel_frames)


def frame_lines(timing, spec):
    return spec.v_total or timing.v_total


def frame_starts(timing, frames):
    """Return the core_clk time of line 0 of each frame and of the frame after the last."""
    starts = [Fraction(0)]
    for spec in frames:
        starts.append(starts[-1] + frame_lines(timing, spec) * timing.h_total * timing.period)
    return starts


def slot_lap(number):
    return number // LINE_SLOTS % 2


class FrameModel:
    """Line slots and panel frame starts, in core_clk cycles.

    A host line reaches the line buffer `latency` cycles after the host sends
    it. Its slot is checked at its first pixel and becomes full after its
    last. A panel line checks its slot at panel_hsync rising and empties it at
    the end of its panel_de. The host's line starts reach the panel side
    without delay. Predictions hold to about `latency` cycles, so a test
    should keep its events further apart than that.

    Host line 0 of a frame begins at the frame start. A panel frame is due
    when the host begins line offset + 1, or at the next line 0 if the frame
    has fewer lines, and starts at the first panel line end at which it is due
    and the previous panel frame has ended. The first panel frame starts at
    once. A frame due before its first pixel starts early and loads its
    record with that pixel. Until then the hardware runs it on the host's
    measured line length, which here is the one line length of host and
    panel alike. A start in the cycle of the first pixel is below the
    model's resolution. After the listed frames the host begins one more
    frame, without picture lines, so that a short last frame falls due and
    its line count is known.

    A panel frame sends the v_active lines of its record, which is the line
    count of the host frame before. The host frame's own count is known when
    the host begins its next line 0. A panel frame taken after that line 0
    knows the count from its start, and one running at that line 0 learns it
    there. The panel frame then ends with the closing line after its last
    line, or after the line being sent if the panel has already passed the
    last line. A line sent before the count is known that the frame does not
    have is black.
    """

    def __init__(self, timing, frames, latency=64):
        self.timing = timing
        self.frames = frames
        self.latency = latency
        self.events = []
        self.sequence = 0
        self.now = 0

        self.slot_line = [None] * LINE_SLOTS  # picture line number since reset, which names the lap
        self.slot_tag = [None] * LINE_SLOTS   # (frame, line) of that line
        self.slot_full = [False] * LINE_SLOTS
        self.slot_writing = [False] * LINE_SLOTS
        self.slot_skipped = [False] * LINE_SLOTS
        self.write_line = 0
        self.dropped = []

        self.offset = Config().offset         # offset in force
        self.lines_done = 0                   # picture lines of the host frame so far
        self.v_active = 0                     # of the newest record
        self.first_pixel_seen = False         # in the host frame
        self.due_fired = False                # in the host frame
        self.due = False
        self.record = None                    # frame record not yet taken by the panel
        self.record_seen = False

        self.panel_frames = []
        self.panel_end = None
        self.panel_lines = 0                  # active lines that the panel frame sends
        self.panel_line = 2 * timing.h_total
        self.await_record = False
        self.read_line = 0
        self.read_count = 0
        self.host_frame_lines = None          # picture lines of the frame in the panel, once known
        self.ended_frame = None               # newest host frame whose next line 0 has begun
        self.ended_lines = 0                  # picture lines of that frame

    def schedule(self, time, priority, action, *arguments):
        heapq.heappush(self.events, (time, priority, self.sequence, action, arguments))
        self.sequence += 1

    def empty_slots(self, condition):
        for slot in range(LINE_SLOTS):
            if self.slot_full[slot] and condition(self.slot_tag[slot][0]):
                self.slot_full[slot] = False

    # Host side

    def host_line_begin(self, frame, line):
        if line == 0 and frame > 0:
            self.ended_frame = frame - 1
            self.ended_lines = self.lines_done
            shown = self.panel_frames[-1].host_frame if self.panel_frames else None
            if shown == frame - 1 and self.host_frame_lines is None:
                self.host_frame_lines = self.ended_lines
                self.close_panel_frame()

        if line == 0:
            self.due = self.record is not None and (self.due or not self.due_fired)
            self.due_fired = False
            self.first_pixel_seen = False
        elif line >= self.offset + 1 and not self.due_fired:
            self.due = True
            self.due_fired = True
        self.try_panel_start()

    def first_pixel(self, frame):
        spec = self.frames[frame]
        self.slot_skipped = [False] * LINE_SLOTS
        self.first_pixel_seen = True
        self.record_seen = True
        self.offset = spec.offset
        self.v_active = self.lines_done
        self.lines_done = 0

        # Record replaced, its frame skipped
        replaced = self.record
        if replaced is not None:
            self.empty_slots(lambda tag_frame: tag_frame == replaced.frame)
            self.due = self.due and self.due_fired
            self.record = None

        record = PanelRecord(frame, self.write_line, spec.width, spec.offset, self.v_active)
        if self.await_record:
            self.await_record = False
            self.load_record(record)
        elif frame > 0:
            self.record = record
        self.try_panel_start()

    def host_line(self, frame, line, end):
        if line == 0:
            self.first_pixel(frame)

        number = self.write_line
        slot = number % LINE_SLOTS
        self.write_line += 1
        skipped = self.slot_skipped[slot]
        self.slot_skipped[slot] = False

        # v_active is 0 in the first frame after reset, so none of its lines is written
        shown = line < self.v_active
        if shown and self.slot_full[slot]:
            self.dropped.append((frame, line))
        elif shown and not skipped:
            self.slot_line[slot] = number
            self.slot_tag[slot] = (frame, line)
            self.slot_writing[slot] = True
        self.schedule(end, 0, self.host_line_end, slot, number)

    def host_line_end(self, slot, number):
        self.lines_done += 1
        if self.slot_writing[slot] and self.slot_line[slot] == number:
            self.slot_writing[slot] = False
            self.slot_full[slot] = True

    # Panel side

    def try_panel_start(self):
        early_allowed = self.record_seen and not self.first_pixel_seen
        if not self.due or not (self.record is not None or early_allowed):
            return
        if not self.panel_frames:
            self.start_panel_frame()
            return
        if self.await_record or self.now < self.panel_end:
            return

        # Panel keeps its own line timing between frames
        lines = -((self.panel_end - self.now) // self.panel_line)
        start = self.panel_end + lines * self.panel_line
        if start == self.now:
            self.start_panel_frame()
        else:
            self.schedule(start, 3, self.try_panel_start)

    def start_panel_frame(self):
        record = self.record
        self.due = record is not None and not self.first_pixel_seen and self.due_fired
        self.record = None
        self.slot_skipped = [False] * LINE_SLOTS
        self.read_count = 0
        self.host_frame_lines = None

        panel_frame = PanelFrame(None, self.now, [], early=record is None)
        self.panel_frames.append(panel_frame)
        if record is None:
            self.empty_slots(lambda tag_frame: True)
            self.read_line = self.write_line
            self.await_record = True
        else:
            self.empty_slots(lambda tag_frame: tag_frame < record.frame)
            self.load_record(record)

    def load_record(self, record):
        timing = self.timing
        panel_frame = self.panel_frames[-1]
        panel_frame.host_frame = record.frame
        self.read_line = record.first_line
        start = panel_frame.start
        assert start + timing.v_start * self.panel_line > self.now, "record loaded after the panel reached v_start"

        for line in range(record.v_active):
            line_start = start + (timing.v_start + line) * self.panel_line
            de_end = line_start + 2 * (timing.h_start + record.width)
            self.schedule(line_start, 1, self.panel_line_start, panel_frame, line, de_end)
        self.panel_lines = record.v_active
        self.panel_end = start + (timing.v_start + record.v_active + 1) * self.panel_line
        self.schedule(self.panel_end, 3, self.try_panel_start)
        if record.frame == self.ended_frame:
            self.host_frame_lines = self.ended_lines
            self.close_panel_frame()

    def close_panel_frame(self):
        if not self.panel_frames or self.now >= self.panel_end:
            return
        panel_frame = self.panel_frames[-1]
        first_line = panel_frame.start + self.timing.v_start * self.panel_line
        started = 0 if self.now < first_line else (self.now - first_line) // self.panel_line + 1

        # A frame without lines still sends line v_start, black
        lines = min(self.panel_lines, max(self.host_frame_lines, started, 1))
        if lines < self.panel_lines:
            self.panel_lines = lines
            self.panel_end = panel_frame.start + (self.timing.v_start + lines + 1) * self.panel_line
            self.schedule(self.panel_end, 3, self.try_panel_start)

    def panel_line_start(self, panel_frame, line, de_end):
        if panel_frame is not self.panel_frames[-1] or line >= self.panel_lines:
            return
        number = self.read_line
        slot = number % LINE_SLOTS
        missing = self.host_frame_lines is not None and self.read_count >= self.host_frame_lines
        self.read_line += 1
        self.read_count += 1

        held = self.slot_full[slot] and slot_lap(self.slot_line[slot]) == slot_lap(number)
        if held and not missing:
            panel_frame.sources.append(self.slot_tag[slot])
            self.schedule(de_end, 1, self.panel_line_end, slot, self.slot_line[slot])
            return
        panel_frame.sources.append(None)
        if missing:
            return

        # Late line, abandoned
        if self.slot_writing[slot] and self.slot_line[slot] == number:
            self.slot_writing[slot] = False
        elif number >= self.write_line:
            self.slot_skipped[slot] = True

    def panel_line_end(self, slot, number):
        if self.slot_line[slot] == number:
            self.slot_full[slot] = False

    def run(self):
        timing = self.timing
        host_line = timing.h_total * timing.period
        starts = frame_starts(timing, self.frames)
        for frame, spec in enumerate(self.frames):
            for line in range(frame_lines(timing, spec)):
                self.schedule(starts[frame] + line * host_line, 0, self.host_line_begin, frame, line)
            for line in range(spec.lines):
                first = starts[frame] + ((timing.v_start + line) * timing.h_total + timing.h_start) * timing.period
                last = first + spec.width * timing.period
                self.schedule(first + self.latency, 2, self.host_line, frame, line, last + self.latency)
        self.schedule(starts[-1], 0, self.host_line_begin, len(self.frames), 0)

        while self.events:
            self.now, _, _, action, arguments = heapq.heappop(self.events)
            action(*arguments)
        return FrameModelResult(self.panel_frames, self.dropped)


def run_frame_model(timing, frames, latency=64):
    return FrameModel(timing, frames, latency).run()


# SELF-TEST

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")


def random_pixels(rng, count):
    return [rng.getrandbits(24) for _ in range(count)]


def selftest_transform(test, rng):
    for _ in range(20000):
        red, green, blue = rng.getrandbits(8), rng.getrandbits(8), rng.getrandbits(8)
        y, co, cg = forward_transform(red, green, blue)
        test.expect(0 <= y <= 255 and -255 <= co <= 255 and -255 <= cg <= 255,
                    f"forward range of {(red, green, blue)}")
        test.expect(inverse_transform(y, co, cg) == (red, green, blue),
                    f"lossless round trip of {(red, green, blue)}")

    # Corners of the reconstructed ranges stay in 10 bits
    for y in (0, 1, 254, 255):
        for co in (-255, -254, 0, 254, 255):
            for cg in (-255, -254, 0, 254, 255):
                inverse_transform(y, co, cg)
    test.expect(max(inverse_unclamped(255, co, -255)[2] for co in (-255, -254)) == 511,
                "10-bit bound is reached at B")

    # DR-3 colour edges
    white, red, black, green = 0xFFFFFF, 0xFF0000, 0x000000, 0x00FF00
    test.expect(pair_chroma(white, red) == (127, -64), "white beside red gives Co 127, Cg -64")
    y_white = forward_transform(255, 255, 255)[0]
    test.expect(inverse_unclamped(y_white, 127, -64)[0] == 351, "white pixel decodes to R 351 unclamped")
    test.expect(inverse_transform(y_white, 127, -64)[0] == 255, "white pixel R clamps to 255")
    test.expect(pair_chroma(black, green) == (0, 127), "black beside green gives Co 0, Cg 127")
    test.expect(inverse_unclamped(0, 0, 127) == (-63, 64, -63), "black pixel decodes below 0 unclamped")
    test.expect(inverse_transform(0, 0, 127) == (0, 64, 0), "black pixel clamps to 0")


def selftest_golomb(test):
    test.expect([golomb_map(q) for q in (0, 1, -1, 2, -2)] == [0, 1, 2, 3, 4], "golomb mapping")
    test.expect(golomb_code(0) == (1, 1) and golomb_code(1) == (2, 3) and golomb_code(-1) == (3, 3),
                "golomb codes of 0 and +-1")
    test.expect(golomb_length(510) == 19 and golomb_length(-510) == 19, "longest code is 19 bits")
    test.expect(golomb_length(3) == 5 and golomb_length(-3) == 5, "+-3 codes are 5 bits")
    for q in range(-510, 511):
        test.expect(golomb_unmap(golomb_map(q)) == q, f"golomb unmap of {q}")


def segment_kinds(rng):
    flat = [rng.getrandbits(24)] * SEGMENT_PIXELS
    extremes = [rng.choice((0x000000, 0xFFFFFF, 0xFF0000, 0x00FF00, 0x0000FF, 0xFF00FF))
                for _ in range(SEGMENT_PIXELS)]
    alternating = [0xFFFFFF if i % 2 else 0x000000 for i in range(SEGMENT_PIXELS)]
    return [random_pixels(rng, SEGMENT_PIXELS), flat, extremes, alternating]


def selftest_bitstream(test):
    grey, red = 0x808080, 0xFF0000

    # Flat grey codes as 32 one-bit zeros
    step, words, bits = encode_segment([grey] * 16)
    test.expect((step, bits) == (0, 35), "flat grey segment is 35 bits at step 0")
    test.expect(words == [0x1FFFFFFFE0000000, 0, 0], "flat grey segment words")

    # Red beside grey, worked by hand
    codes = ["000", "000000010000011", "000000011111110", "000000010000010", "000000010000001",
             "1", "000000011111111", "1", "000000010000000"] + ["1"] * 24
    stream = "".join(codes).ljust(SEGMENT_BITS, "0")
    expected = [int(stream[64 * i:64 * i + 64], 2) for i in range(3)]
    test.expect(encode_segment([red] + [grey] * 15) == (0, expected, 119), "red beside grey bitstream")

    # Halves round upward
    halves = [(run_candidate([("Y", 128 + d)], 1, False).codes[0]) for d in (-3, -1, 1, 3)]
    test.expect(halves == [-1, 0, 1, 2], "quantizer rounds halves upward")
    coarse = run_candidate([("Co", 255), ("Co", -255)], 5, True)
    test.expect(coarse.codes == [3, -3] and coarse.reconstruction == [96, 0], "coarsest clamps q to 3")


def selftest_segments(test, rng):
    for candidates in range(CANDIDATES_MIN, CANDIDATES_MAX + 1):
        for trial in range(150):
            for pixels in segment_kinds(rng):
                budget = rng.randint(BUDGET_MIN, BUDGET_MAX)
                force_en = rng.getrandbits(1)
                force_step = rng.randrange(candidates)
                code = code_segment(pixels, budget, candidates, force_en, force_step)
                label = f"C={candidates} budget={budget} force={force_en},{force_step} pixels={pixels}"

                step, reconstruction = decode_segment(code.words, candidates)
                test.expect(step == code.step, f"step index read back, {label}")
                test.expect(reconstruction == code.reconstruction, f"decoder matches encoder loop, {label}")
                test.expect(code.bits <= budget, f"segment within budget, {label}")
                test.expect(code.candidate_bits[-1] <= COARSEST_BITS, f"coarsest within 163 bits, {label}")
                low = force_step if force_en else 0
                test.expect(code.step >= low, f"forced minimum step, {label}")
                test.expect(all(bits > budget for bits in code.candidate_bits[low:code.step]),
                            f"finest fitting step chosen, {label}")

                luma = [forward_transform(*unpack_rgb(p))[0] for p in pixels]
                if code.step == 0:
                    test.expect(samples_to_components(code.reconstruction)[0] == luma,
                                f"step 0 is lossless in luma, {label}")


def selftest_lines(test, rng):
    grey, blue, red = 0x808080, 0x0000FF, 0xFF0000

    # DR-1 first and last pairs
    for width in (16, 32, 256, 1280):
        line = [grey] * width
        line[0:2] = [blue, blue]
        line[width - 2:width] = [red, red]
        decoded = decode_line(encode_line(line, Config(width=width)), width)
        test.expect(decoded[0] == blue, f"first pixel comes back at width {width}")
        test.expect(decoded[width - 2:] == [red, red], f"last pair comes back at width {width}")
        test.expect(decoded[2:width - 3] == line[2:width - 3], f"grey interior comes back at width {width}")

    # Segments code alone
    for _ in range(20):
        width = 16 * rng.randint(1, 12)
        budget = rng.randint(BUDGET_MIN, BUDGET_MAX)
        line = random_pixels(rng, width)
        words = encode_line(line, Config(width=width, budget=budget))
        for segment in range(width // 16):
            alone = code_segment(line[16 * segment:16 * segment + 16], budget)
            test.expect(alone.words == words[3 * segment:3 * segment + 3], f"segment {segment} codes alone")

    # Interpolated chroma between flat pairs
    pairs = [pack_rgb(60 + 2 * g, 200 - g, 90 + 3 * (g % 2)) for g in range(32)]
    line = [pixel for pixel in pairs for _ in range(2)]
    words = encode_line(line, Config(width=64))
    decoded = decode_line(words, 64)
    test.expect(line_steps(words) == [0] * 4, "flat pairs code at step 0")
    test.expect(decoded[0::2] == line[0::2], "even pixels of flat pairs are exact")
    test.expect(decoded[-1] == line[-1], "last pixel of the line keeps its own chroma")
    for pixel in range(1, 63, 2):
        y, co, cg = forward_transform(*unpack_rgb(line[pixel]))
        _, co_next, cg_next = forward_transform(*unpack_rgb(line[pixel + 1]))
        expected = inverse_transform(y, (co + co_next + 1) >> 1, (cg + cg_next + 1) >> 1)
        test.expect(decoded[pixel] == pack_rgb(*expected), f"odd pixel {pixel} takes the rounded average")


def selftest_packets(test):
    good = build_packet(128, 180, 2)
    test.expect(good[0] == 0xFBC100 and good[1] == (180 << 16 | 2 << 11 | 128), "packet words 0 and 1")
    test.expect(good[3] == sum(good[:3]) & WORD24_MASK, "packet checksum")
    outcome, cfg = check_packet(good)
    test.expect(outcome == "accepted" and cfg == Config(128, 180, 2, 0, 0, 0), "good packet accepted")

    bad_sum = good[:3] + [good[3] ^ 1]
    bad_header = [0xFBC200] + good[1:3] + [(good[3] + 0x100) & WORD24_MASK]
    out_of_range = build_packet(128, 200, 2)
    test.expect(check_packet(bad_sum)[0] == "packet_error", "bad checksum")
    test.expect(check_packet(bad_header)[0] == "packet_error", "bad header")
    test.expect(check_packet(good[:3])[0] == "packet_error", "three words")
    test.expect(check_packet(good + good)[0] == "packet_error", "two packets in one VSYNC period")
    test.expect(check_packet(out_of_range)[0] == "range_error", "budget 200")
    test.expect(check_packet(build_packet(120, 192, 2))[0] == "range_error", "width not a multiple of 16")
    test.expect(check_packet(build_packet(1296, 192, 2))[0] == "range_error", "width 1296")
    test.expect(check_packet(build_packet(256, 192, 0))[0] == "range_error", "offset 0")
    test.expect(check_packet(build_packet(256, 192, 21))[0] == "range_error", "offset 21")
    test.expect(check_packet(build_packet(256, 192, 8, 1, 6), candidates=6)[0] == "range_error",
                "force_step 6 with 6 candidates")
    test.expect(check_packet(build_packet(256, 192, 8, 1, 6), candidates=8)[0] == "accepted",
                "force_step 6 with 8 candidates")
    reserved = [good[0], good[1], 0x20]
    test.expect(check_packet(reserved + [sum(reserved) & WORD24_MASK])[0] == "range_error",
                "reserved test-control bit")
    test.expect(check_packet([])[0] == "none", "no packet")


def selftest_slots(test):
    addresses = set()
    for slot in range(LINE_SLOTS):
        for word in range(SLOT_WORDS):
            macro, address = slot_address(slot, word)
            test.expect(0 <= macro < MACROS and 0 <= address < 512, f"slot {slot} word {word} in a macro")
            addresses.add((macro, address))
    test.expect(len(addresses) == LINE_SLOTS * SLOT_WORDS, "line slots do not overlap")
    test.expect(segment_word_address(5, 79, 2) == (2, 256 + 239), "last word of slot 5")


def shown_lines(panel_frame):
    return [(panel_frame.host_frame, line) for line in range(len(panel_frame.sources))]


def lines_in_place(panel_frames):
    return all(source == (panel_frame.host_frame, line)
               for panel_frame in panel_frames
               for line, source in enumerate(panel_frame.sources) if source is not None)


def due_time(timing, frames, frame):
    """Return when frame `frame` falls due. The previous frame's offset is in force up to the line of
    the first pixel, and the frame's own from the next line start on."""
    spec = frames[frame]
    previous = frames[frame - 1].offset if frame > 0 else Config().offset
    count = frame_lines(timing, spec)
    due = next((line for line in range(1, count)
                if line >= (spec.offset if line > timing.v_start else previous) + 1), count)
    return frame_starts(timing, frames)[frame] + due * timing.h_total * timing.period


def check_panel_starts(test, name, timing, frames, result):
    panel_line = 2 * timing.h_total
    first = result.panel_frames[0]
    test.expect(first.start == due_time(timing, frames, first.host_frame),
                f"{name}: first panel frame starts when due")
    for previous, panel_frame in zip(result.panel_frames, result.panel_frames[1:]):
        previous_end = previous.start + (timing.v_start + len(previous.sources) + 1) * panel_line
        ready = max(due_time(timing, frames, panel_frame.host_frame), previous_end)
        grid = Fraction(panel_frame.start - first.start, panel_line)
        test.expect(grid.denominator == 1 and ready <= panel_frame.start < ready + panel_line,
                    f"{name}: panel frame {panel_frame.host_frame} starts at the first panel line end once due")


def selftest_frames(test):
    timing = HostTiming(h_total=1480, h_start=100, v_start=10, v_total=820)
    frame_cycles = 820 * 1480 * 2

    # Matched clocks
    frames = [HostFrame(800, 1280, 12) for _ in range(4)]
    result = run_frame_model(timing, frames)
    steady = result.panel_frames
    test.expect(steady[0].host_frame == 1, "first frame after reset is not shown")
    test.expect(not result.dropped, "no line dropped with matched clocks")
    for panel_frame in steady:
        test.expect(panel_frame.sources == shown_lines(panel_frame) and len(panel_frame.sources) == 800,
                    f"panel frame {panel_frame.host_frame} shows every line")
    test.expect(steady[1].start - steady[0].start == frame_cycles, "panel lag does not grow")
    starts = frame_starts(timing, frames)
    test.expect(all(panel_frame.start - starts[panel_frame.host_frame] == 13 * 1480 * 2 for panel_frame in steady),
                "panel starts offset + 1 host lines after the frame start")
    check_panel_starts(test, "matched clocks", timing, frames, result)

    # Host 2.5% slow with a small offset
    slow = replace(timing, v_start=3, period=Fraction(205, 100))
    frames = [HostFrame(800, 1280, 2) for _ in range(4)]
    result = run_frame_model(slow, frames)
    check_panel_starts(test, "slow host", slow, frames, result)
    test.expect(result.panel_frames[0].early, "frame due before its first pixel starts early")
    panel_frame = result.panel_frames[1]
    host_start = frame_starts(slow, frames)[panel_frame.host_frame]
    line_ends = [host_start + ((3 + line) * 1480 + 100 + 1280) * slow.period + 64 for line in range(800)]
    late = [line for line, end in enumerate(line_ends) if panel_frame.start + (3 + line) * 2960 < end]
    test.expect(late and panel_frame.sources == shown_lines(panel_frame)[:late[0]] + [None] * (800 - late[0]),
                "slow host shows black lines once the lag is used up")
    test.expect(lines_in_place(result.panel_frames), "a line is shown only in its own place")
    test.expect(not result.dropped, "a skipped slot never turns into an overflow")

    # Host 3% fast with a large offset
    fast = replace(timing, period=Fraction(194, 100))
    result = run_frame_model(fast, [HostFrame(800, 1280, 20) for _ in range(4)])
    test.expect(any(frame == 2 for frame, _ in result.dropped), "fast host laps the panel")
    test.expect(lines_in_place(result.panel_frames[:1]),
                "a dropped line is not replaced by the line a buffer later")

    # Width and offset change between frames
    # The offset falls from 16 to 4 at the first pixel in line 10, below line 5, so the frame is due at
    # line 11.
    frames = [HostFrame(800, 1280, 16)] * 3 + [HostFrame(800, 1024, 4)] * 2
    result = run_frame_model(timing, frames)
    check_panel_starts(test, "configuration change", timing, frames, result)
    test.expect(not any(frame >= 2 for frame, _ in result.dropped), "configuration change drops no line")
    for panel_frame in result.panel_frames[2:]:
        test.expect(panel_frame.sources == shown_lines(panel_frame) and len(panel_frame.sources) == 800,
                    f"frame {panel_frame.host_frame} complete across the change")

    # Vertical back porch of 30 lines at offset 20
    porch = HostTiming(h_total=140, h_start=40, v_start=30, v_total=73)
    frames = [HostFrame(40, 64, 20) for _ in range(4)]
    result = run_frame_model(porch, frames)
    check_panel_starts(test, "back porch", porch, frames, result)
    test.expect([panel_frame.host_frame for panel_frame in result.panel_frames] == [1, 2, 3],
                "back porch: every frame after the first is shown")
    for panel_frame in result.panel_frames:
        test.expect(panel_frame.early and panel_frame.sources == shown_lines(panel_frame)
                    and len(panel_frame.sources) == 40,
                    f"back porch: frame {panel_frame.host_frame} starts early and shows every line")
    test.expect(not result.overflow and not result.underflow, "back porch: no overflow or underflow")

    # 6-line frames at offset 20
    short = HostTiming(h_total=108, h_start=40, v_start=2, v_total=10)
    frames = [HostFrame(6, 32, 20) for _ in range(6)]
    result = run_frame_model(short, frames)
    check_panel_starts(test, "short frames", short, frames, result)
    test.expect([panel_frame.host_frame for panel_frame in result.panel_frames] == [1, 2, 3, 4, 5],
                "short frames: every frame after the first is shown")
    for panel_frame in result.panel_frames:
        test.expect(panel_frame.sources == shown_lines(panel_frame) and len(panel_frame.sources) == 6,
                    f"short frames: frame {panel_frame.host_frame} shows every line")
    test.expect(not result.overflow and not result.underflow, "short frames: no overflow or underflow")

    # Short frame between 30-line frames
    # At offset 8 the 4-line frame falls due only at the next frame's line 0, so the panel takes it with
    # its count already known.
    changing = HostTiming(h_total=92, h_start=40, v_start=2)
    for short, offset in ((6, 6), (4, 8)):
        name = f"frame lines {short} at offset {offset}"
        frames = [HostFrame(lines, 16, offset, v_total=lines + 4) for lines in (30, 30, short, 30, 30)]
        result = run_frame_model(changing, frames)
        check_panel_starts(test, name, changing, frames, result)
        shown = {panel_frame.host_frame: panel_frame for panel_frame in result.panel_frames}
        test.expect(sorted(shown) == [1, 2, 3, 4], f"{name}: every frame after the first is shown")
        test.expect(2 in shown and shown[2].sources == shown_lines(shown[2]) and len(shown[2].sources) == short,
                    f"{name}: {short}-line frame ends after its own lines")
        test.expect(3 in shown and shown[3].sources == shown_lines(shown[3]) and len(shown[3].sources) == short,
                    f"{name}: next frame shows its own {short} lines in its own frame")
        for frame in (1, 4):
            test.expect(frame in shown and shown[frame].sources == shown_lines(shown[frame])
                        and len(shown[frame].sources) == 30,
                        f"{name}: frame {frame} shows every line")
        test.expect(not result.overflow and not result.underflow, f"{name}: no overflow or underflow")

    # 40-line frames after 120-line frames
    # Frame 3's line 0 gives frame 2's count. With a front porch of two lines the count comes before the
    # panel reaches line 40. With six lines at offset 1 the panel first sends lines 40 to 43 black, and the
    # closing line follows line 43. The host runs 0.25% fast there so that line 0 falls near the middle of a
    # panel line and not at its start.
    for offset, front, period, sent in ((4, 2, Fraction(2), 40), (8, 2, Fraction(2), 40),
                                        (1, 6, Fraction(399, 200), 44)):
        name = f"shorter frames at offset {offset}, front porch {front}"
        shorter = HostTiming(h_total=96, h_start=40, v_start=3, period=period)
        frames = [HostFrame(lines, 32, offset, v_total=3 + lines + front)
                  for lines in (120, 120, 40, 40, 40, 40)]
        result = run_frame_model(shorter, frames)
        check_panel_starts(test, name, shorter, frames, result)
        shown = {panel_frame.host_frame: panel_frame for panel_frame in result.panel_frames}
        test.expect(sorted(shown) == [1, 2, 3, 4, 5], f"{name}: every frame after the first is shown")
        test.expect(not result.dropped, f"{name}: no line dropped")
        for frame, panel_frame in shown.items():
            lines = frames[frame].lines
            test.expect(panel_frame.sources[:lines] == shown_lines(panel_frame)[:lines],
                        f"{name}: frame {frame} shows every line")
        test.expect(2 in shown and len(shown[2].sources) == sent and shown[2].sources[40:] == [None] * (sent - 40),
                    f"{name}: frame 2 ends after {sent} lines")
        for frame in (3, 4, 5):
            due = due_time(shorter, frames, frame)
            test.expect(frame in shown and len(shown[frame].sources) == 40
                        and due <= shown[frame].start < due + 2 * shorter.h_total,
                        f"{name}: frame {frame} sends 40 lines from when it is due")
        test.expect(result.underflow == (sent > 40), f"{name}: underflow only from the lines sent black")

    # 40-line frames after 120-line frames behind a long back porch
    # The panel starts every frame early here. Frame 3's line 0 gives frame 2's count while the panel is
    # still inside frame 2's 40 lines, so frame 2 ends after its last line and frames 3 to 6 start when due.
    for v_start, offset in ((30, 4), (25, 12)):
        name = f"v_start {v_start} at offset {offset}"
        porch = HostTiming(h_total=140, h_start=40, v_start=v_start)
        frames = [HostFrame(lines, 64, offset, v_total=v_start + lines + 2)
                  for lines in (120, 120, 40, 40, 40, 40, 40)]
        result = run_frame_model(porch, frames)
        check_panel_starts(test, name, porch, frames, result)
        shown = {panel_frame.host_frame: panel_frame for panel_frame in result.panel_frames}
        test.expect(sorted(shown) == [1, 2, 3, 4, 5, 6], f"{name}: every frame after the first is shown")
        test.expect(not result.dropped, f"{name}: no line dropped")
        test.expect(2 in shown and shown[2].sources == shown_lines(shown[2]) and len(shown[2].sources) == 40,
                    f"{name}: frame 2 ends after its own 40 lines")
        for frame in range(3, 7):
            due = due_time(porch, frames, frame)
            test.expect(frame in shown and shown[frame].sources == shown_lines(shown[frame])
                        and len(shown[frame].sources) == 40
                        and due <= shown[frame].start < due + 2 * porch.h_total,
                        f"{name}: frame {frame} shows every line from when it is due")
        test.expect(not result.underflow, f"{name}: no underflow")


def selftest(seed=1):
    rng = random.Random(seed)
    test = SelfTest()
    selftest_transform(test, rng)
    selftest_golomb(test)
    selftest_bitstream(test)
    selftest_segments(test, rng)
    selftest_lines(test, rng)
    selftest_packets(test)
    selftest_slots(test)
    selftest_frames(test)
    print(f"{test.checks} checks, {test.failures} failures")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Vuoksi-FBC reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.selftest:
        try:
            passed = selftest(arguments.seed)
        except AssertionError as error:
            print(f"FAIL assertion: {error}")
            passed = False
        print("SELFTEST PASS" if passed else "SELFTEST FAIL")
        return 0 if passed else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
