#!/usr/bin/env python3
"""Reference model of BLANES-LCS: layer list, range check, blender stream and frame schedule."""

import heapq
import os
import sys
from dataclasses import dataclass, field

NUM_PIPES = 4
PIX_NS = 11.261
MEM_NS = 10.0
CFG_NS = 20.0
CAM_NS = 13.468
CLOCK_NS = {"pix": PIX_NS, "mem": MEM_NS, "cfg": CFG_NS, "cam": CAM_NS}
MEM_TO_PIX = MEM_NS / PIX_NS

# ERROR register fields
RANGE_BITS = tuple(range(0, NUM_PIPES))
OVERRUN_BITS = tuple(range(8, 8 + NUM_PIPES))
UNDERRUN_BITS = tuple(range(16, 16 + NUM_PIPES))
LIST_READ_BIT = 24
LATE_LIST_BIT = 25
LINE_READ_BIT = 26
ERROR_BITS = RANGE_BITS + OVERRUN_BITS + UNDERRUN_BITS + (LIST_READ_BIT, LATE_LIST_BIT, LINE_READ_BIT)

# Content codes of the case format
NOT_COVERED = -1
NOT_CHECKED = -2

# Bounds of the design's internal delays, in pix_clk cycles. They are wide on
# purpose: an outcome is given as exact only when it holds over the whole range.
EDGE_DELAY = (1, 3)
TAKE_DELAY = (2, 12)
READ_START_DELAY = (1, 8)
STOP_SYNC_DELAY = (1, 4)
STOP_WINDOW_DELAY = (2, 8)
RESTART_UP_DELAY = (3, 48)
RESTART_DONE_DELAY = (4, 60)
PIX_RESET_UP_DELAY = (4, 48)
MEM_RESET_DOWN_DELAY = (1, 8)
MEM_RESET_UP_DELAY = (6, 80)
MEM_RELEASE_DELAY = (2, 8)
CFG_DOWN_DELAY = (0, 4)
CFG_REWRITE_DELAY = (4, 120)
ENABLE_WRITE_DELAY = (2, 40)
LINE_MARGIN = (2, 2)


# Memory image

def mem_word(address):
    """Default value of the 32-bit word at a byte address (a multiple of 4)."""
    low = address & 0xFFFFFFFF
    high = (address >> 32) & 0xFF
    return (low * 2654435761 + high * 40503 + 12345) & 0xFFFFFFFF


class Memory:
    """The memory image: mem_word plus the word overrides of each frame."""

    def __init__(self, overrides=()):
        self.by_frame = {}
        for frame, address, value in overrides:
            self.by_frame.setdefault(frame, {})[address & ~3] = value & 0xFFFFFFFF

    def image(self, frame):
        """Overrides in force once line 0 of FRAME has started (frame 0 holds the values set before enable)."""
        words = {}
        for f in sorted(self.by_frame):
            if f <= max(frame, 0):
                words.update(self.by_frame[f])
        return words

    def word(self, frame, address):
        return self.image(frame).get(address & ~3, mem_word(address & ~3))

    def changed_in(self, frame):
        return set(self.by_frame.get(frame, {}))


# Pixel formats

def scale_alpha(alpha, plane_alpha):
    """round(alpha * plane_alpha / 255) as the pixel output computes it."""
    t = alpha * plane_alpha + 128
    return (t + (t >> 8)) >> 8


def argb8888_pixel(word, plane_alpha):
    alpha = scale_alpha(word >> 24, plane_alpha)
    return (alpha << 24) | (word & 0xFFFFFF)


def rgb565_pixel(halfword, plane_alpha):
    """RGB565 expanded by bit replication, with the plane alpha as alpha."""
    red = (halfword >> 11) & 0x1F
    green = (halfword >> 5) & 0x3F
    blue = halfword & 0x1F
    red = (red << 3) | (red >> 2)
    green = (green << 2) | (green >> 4)
    blue = (blue << 3) | (blue >> 2)
    return (plane_alpha << 24) | (red << 16) | (green << 8) | blue


# Layer list

@dataclass(frozen=True)
class Entry:
    base: int
    stride: int
    enable: int
    format: int
    alpha: int
    z: int
    x: int
    y: int
    width: int
    height: int

    @property
    def pixel_bytes(self):
        return 2 if self.format else 4

    def describe(self):
        name = "RGB565" if self.format else "ARGB8888"
        return (f"{name} {self.width}x{self.height} at ({self.x},{self.y}) alpha {self.alpha} "
                f"base {self.base:010x} stride {self.stride}")


def parse_entry(words):
    """An entry from its eight 32-bit words."""
    control = words[3]
    return Entry(base=words[0] | ((words[1] & 0xFF) << 32),
                 stride=words[2] & 0xFFFF,
                 enable=control & 1,
                 format=(control >> 1) & 1,
                 alpha=(control >> 8) & 0xFF,
                 z=(control >> 16) & 7,
                 x=words[4] & 0xFFF,
                 y=(words[4] >> 16) & 0xFFF,
                 width=words[5] & 0xFFF,
                 height=(words[5] >> 16) & 0xFFF)


def entry_words(entry):
    """The eight words of an entry (reserved words 0)."""
    control = (entry.enable & 1) | ((entry.format & 1) << 1) | ((entry.alpha & 0xFF) << 8) | ((entry.z & 7) << 16)
    return [entry.base & 0xFFFFFFFF, (entry.base >> 32) & 0xFF, entry.stride & 0xFFFF, control,
            (entry.x & 0xFFF) | ((entry.y & 0xFFF) << 16),
            (entry.width & 0xFFF) | ((entry.height & 0xFFF) << 16), 0, 0]


def list_address(list_base):
    """LIST_BASE as the design uses it (bits 7:0 read as 0)."""
    return list_base & 0xFFFFFFFF00


def read_list(word_of, list_base):
    """The NUM_PIPES entries of the list, WORD_OF giving a memory word by address."""
    base = list_address(list_base)
    return tuple(parse_entry([word_of(base + 32 * i + 4 * k) for k in range(8)]) for i in range(NUM_PIPES))


def entry_fails(entry, display_width, display_height):
    """True if an enabled entry fails a range rule other than the duplicate Z."""
    if entry.width == 0 or entry.height == 0:
        return True
    if entry.x + entry.width > display_width or entry.y + entry.height > display_height:
        return True
    if entry.base % 16 or entry.stride % 16:
        return True
    if entry.stride < entry.width * entry.pixel_bytes:
        return True
    return entry.z >= NUM_PIPES


def range_check(entries, display_width, display_height):
    """The layer of each pipe (by Z) and the RANGE bits of the list."""
    failed = set()
    passed = []
    for index, entry in enumerate(entries):
        if not entry.enable:
            continue
        if entry_fails(entry, display_width, display_height):
            failed.add(index)
        else:
            passed.append(index)
    for index in passed:
        if any(other != index and entries[other].z == entries[index].z for other in passed):
            failed.add(index)
    pipes = [None] * NUM_PIPES
    for index in passed:
        if index not in failed:
            pipes[entries[index].z] = entries[index]
    range_bits = sum(1 << index for index in failed)
    return tuple(pipes), range_bits


def layer_pixel(layer, line, x, word_of):
    """The blender word of a pipe for one display position, 0 where not covered."""
    if layer is None:
        return 0
    if not (layer.y <= line < layer.y + layer.height and layer.x <= x < layer.x + layer.width):
        return 0
    address = layer.base + (line - layer.y) * layer.stride + (x - layer.x) * layer.pixel_bytes
    word = word_of(address & ~3)
    if layer.format:
        halfword = (word >> 16) & 0xFFFF if address & 2 else word & 0xFFFF
        return (1 << 32) | rgb565_pixel(halfword, layer.alpha)
    return (1 << 32) | argb8888_pixel(word, layer.alpha)


def layer_words(layer, lines):
    """Word addresses that a layer shows within LINES active lines."""
    words = set()
    if layer is None:
        return words
    for line in range(layer.y, min(layer.y + layer.height, lines)):
        start = layer.base + (line - layer.y) * layer.stride
        end = start + layer.width * layer.pixel_bytes
        words.update(range(start & ~3, end, 4))
    return words


def compose(pipes, word_of, width, lines):
    """Expected words of one content: pipe, then line, then x."""
    return [layer_pixel(pipes[p], line, x, word_of)
            for p in range(NUM_PIPES) for line in range(lines) for x in range(width)]


# Case file

@dataclass
class Case:
    width: int = 64
    lines: int = 8
    hblank: int = 80
    vblank: int = 4
    disp_width: int = 64
    disp_height: int = 8
    cutoff: int = 18
    list_base: int = 0
    frames: int = 1
    latency: tuple = (1, 1)
    list_latency: tuple = None
    ready: int = 0
    stall_all: bool = False
    stall_block: bool = False
    overstalls: list = field(default_factory=list)
    slows: dict = field(default_factory=dict)
    words: list = field(default_factory=list)
    slverrs: list = field(default_factory=list)
    slverr_last: set = field(default_factory=set)
    enable_at: tuple = None
    arstalls: list = field(default_factory=list)
    clears: list = field(default_factory=list)
    pauses: list = field(default_factory=list)
    stretches: list = field(default_factory=list)
    watches: list = field(default_factory=list)
    stops: list = field(default_factory=list)
    restarts: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    expects: dict = field(default_factory=dict)
    deferred: set = field(default_factory=set)
    skips: set = field(default_factory=set)
    error: tuple = None

    @property
    def line_cycles(self):
        return self.width + self.hblank

    @property
    def stalls(self):
        """True if the blender may use its stall allowance in any line."""
        return bool(self.ready or self.stall_all or self.stall_block)

    @property
    def frame_cycles(self):
        return (self.lines + self.vblank) * self.line_cycles

    def position(self, frame, line, cycle):
        """Pix_clk cycle of a (frame, line, cycle) position; line 0 of frame 0 is cycle 0."""
        return frame * self.frame_cycles + line * self.line_cycles + cycle

    def edge(self, frame):
        """Cycle of the rising edge of disp_vblank that ends the active lines of FRAME."""
        return self.position(frame, self.lines, 0)

    def frame_of(self, cycle):
        return int(cycle // self.frame_cycles)


def parse_case(text):
    """A Case from the text of a .case file."""
    case = Case()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        name, *args = line.split()
        try:
            if name == "raster":
                case.width, case.lines, case.hblank, case.vblank = map(int, args)
            elif name == "disp":
                case.disp_width, case.disp_height = map(int, args)
            elif name == "cutoff":
                case.cutoff = int(args[0])
            elif name == "list_base":
                case.list_base = int(args[0], 16)
            elif name == "frames":
                case.frames = int(args[0])
            elif name == "latency":
                case.latency = (int(args[0]), int(args[1]))
            elif name == "list_latency":
                case.list_latency = (int(args[0]), int(args[1]))
            elif name == "ready":
                case.ready = int(args[0])
            elif name == "stall_all":
                case.stall_all = True
            elif name == "stall_block":
                case.stall_block = True
            elif name == "slow":
                case.slows[int(args[0])] = (int(args[1]), int(args[2]))
            elif name == "overstall":
                case.overstalls.append(tuple(map(int, args)))
            elif name == "word":
                case.words.append((int(args[0]), int(args[1], 16), int(args[2], 16)))
            elif name == "slverr":
                case.slverrs.append(int(args[0]))
                if args[1:] == ["last"]:
                    case.slverr_last.add(int(args[0]))
                elif args[1:]:
                    raise ValueError("slverr takes a frame and optionally 'last'")
            elif name == "enable":
                case.enable_at = tuple(map(int, args))
            elif name == "arstall":
                case.arstalls.append(tuple(map(int, args)))
            elif name == "clear":
                case.clears.append(tuple(map(int, args)))
            elif name == "pause":
                case.pauses.append(tuple(map(int, args)))
            elif name == "stretch":
                case.stretches.append(tuple(map(int, args)))
            elif name == "watch":
                case.watches.append(tuple(map(int, args)))
            elif name == "stop":
                case.stops.append(tuple(map(int, args)))
            elif name == "restart":
                case.restarts.append(tuple(map(int, args)))
            elif name == "reset":
                case.resets.append((tuple(args[0].split("+")),) + tuple(map(int, args[1:])))
            elif name == "expect":
                case.expects[int(args[0])] = int(args[1])
                if args[2:] == [str(NOT_COVERED)] and int(args[1]) >= 0:
                    case.deferred.add(int(args[0]))
                elif args[2:]:
                    raise ValueError("only a content index may be followed by -1")
            elif name == "skip":
                case.skips.add((int(args[0]), int(args[1])))
            elif name == "error":
                case.error = (int(args[0], 16), int(args[1], 16))
            else:
                raise ValueError(f"unknown directive {name}")
        except (ValueError, IndexError) as error:
            raise ValueError(f"line {number}: {raw!r}: {error}") from None
    if any(frame < 1 for frame in case.slverrs):
        raise ValueError("slverr needs a frame of 1 or more (the first read starts before frame 0)")
    for domains, *_ in case.resets:
        if not set(domains) <= set(CLOCK_NS):
            raise ValueError(f"unknown reset domain in {'+'.join(domains)}")
    return case


# Frame schedule rules

def shown_frame(read_frame):
    """Frame from which a list read in READ_FRAME is shown.

    It is committed at the rising edge of disp_vblank that ends frame
    READ_FRAME + 1. The first read after enable is in the blank before frame 0
    (frame -1) and shows from frame 1."""
    return read_frame + 2


def first_composed_frame(case, running):
    """First frame composed once the pixel side runs again at cycle RUNNING.

    It is the frame after the first full rising edge of disp_vblank, provided a
    list is ready; frames before it carry coverage 0 or no transfers."""
    frame = case.frame_of(running)
    if running >= case.edge(frame):
        frame += 1
    return frame + 1


def list_read_window(case, start):
    """Time from the start of a list read to shadow_ready seen by the pixel side.

    The list may return behind the line bursts already outstanding, at most 16
    beats for each pipe because every burst has its FIFO space reserved."""
    low, high = case.list_latency or case.latency
    return (start[0] + (low + 8) * MEM_TO_PIX, start[1] + (high + 8 + 16 * NUM_PIPES + 16) * MEM_TO_PIX + 4)


def burst_drain(case, at=None):
    """Time for every outstanding line burst to return.

    With AT, bursts accepted in the active lines of a slow frame that may still
    be outstanding at cycle AT count with their slow latency."""
    latency = case.latency[1]
    if at is not None:
        for frame, (_, high) in case.slows.items():
            if case.position(frame, 0, 0) <= at <= case.edge(frame) + high * MEM_TO_PIX:
                latency = max(latency, high)
    return (latency + 16 * NUM_PIPES + 24) * MEM_TO_PIX + 8


def latency_bound(case):
    """True if the read latency can outrun the ring, so that any line may start before its window.

    The first windows of a frame are issued once the mem side has taken the edge before it, so the blank
    must hold that take, a drain and the first-pixel bound. A later window is issued when the window four
    before it has been shown, so three windows' worth of cycles must hold a drain."""
    window_cycles = case.line_cycles if case.disp_width <= 256 else 256
    blank = case.vblank * case.line_cycles
    return (blank < EDGE_DELAY[1] + TAKE_DELAY[1] + burst_drain(case) + 8
            or 3 * window_cycles < burst_drain(case))


def slow_reach(case, at):
    """True if cycle AT falls in the active lines of a slow frame or while its bursts may be outstanding."""
    return any(case.position(frame, 0, 0) <= at <= case.edge(frame) + high * MEM_TO_PIX
               for frame, (_, high) in case.slows.items())


def arstall_spans(case):
    """Read address stalls as (start, end, open_until) in pix_clk cycles.

    No read address is accepted from start to end. The frames from the one in
    which the stall starts to the one after the one in which it ends may be
    late, and lines up to open_until are left open; the frame after them must
    be composed again."""
    spans = []
    for frame, line, cycle, length in case.arstalls:
        start = case.position(frame, line, cycle)
        end = start + length * MEM_TO_PIX
        spans.append((start, end, case.position(case.frame_of(end) + 2, 0, 0)))
    return spans


def stop_window(case, frame):
    """Opening and closing windows of the stop window in the blank of FRAME (lines 0 to STOP_CUTOFF)."""
    edge = case.edge(frame)
    close = edge + (case.cutoff + 1) * case.line_cycles
    return ((edge + STOP_WINDOW_DELAY[0], edge + STOP_WINDOW_DELAY[1]),
            (close + STOP_WINDOW_DELAY[0], close + STOP_WINDOW_DELAY[1]))


def stop_starts(case, request):
    """Possible start windows of a stop requested in window REQUEST.

    A stop starts at once in a blank line at or before STOP_CUTOFF, otherwise at
    the next vertical blank; near the close of the window both can happen."""
    starts = []
    frame = max(case.frame_of(request[0]) - 1, 0)
    while True:
        opening, closing = stop_window(case, frame)
        if request[0] > closing[1]:
            frame += 1
            continue
        start = (max(request[0], opening[0]) + STOP_SYNC_DELAY[0], max(request[1], opening[1]) + STOP_SYNC_DELAY[1])
        if request[1] + STOP_SYNC_DELAY[1] < closing[0]:
            starts.append(start)
            return starts
        starts.append((start[0], closing[1] + STOP_SYNC_DELAY[1]))
        frame += 1


def reset_length(domains, length):
    """Length of a reset in pix_clk cycles: LENGTH cycles of the slowest clock named."""
    return length * max(CLOCK_NS[d] for d in domains) / PIX_NS


def line_span(case, frame, line, overstalled):
    """Cycles from a line start to its last transfer, with the stall allowance if the blender stalls."""
    start = case.position(frame, line, 0)
    if overstalled:
        return start, start + case.line_cycles + 8
    stall = case.hblank - 8 if case.stalls else 0
    return start, start + min(8 + case.disp_width + stall, case.line_cycles)


# Branching schedule simulation
#
# Each event has a window [lo, hi] of pix_clk cycles. When windows overlap and
# the order matters, every order is followed, and branches that reach the same
# state are merged, their outcomes joined. A frame whose lines differ between
# branches is not checked (-2), and an ERROR bit that differs is left out of the
# mask.

class Lists:
    """Registry of list read results; id 0 is a list that may be corrupt."""

    CORRUPT = 0

    def __init__(self, case, memory):
        self.case = case
        self.memory = memory
        self.by_key = {}
        self.results = [None]

    def read(self, frame):
        image = self.memory.image(frame)
        entries = read_list(lambda a: image.get(a, mem_word(a)), self.case.list_base)
        pipes, range_bits = range_check(entries, self.case.disp_width, self.case.disp_height)
        key = (pipes, range_bits, self.case.disp_width, self.case.disp_height)
        if key not in self.by_key:
            self.by_key[key] = len(self.results)
            self.results.append(key)
        return self.by_key[key]

    def range_bits(self, list_id):
        return None if list_id == self.CORRUPT else self.results[list_id][1]

    def pipes(self, list_id):
        return self.results[list_id][0]


class State:
    __slots__ = ("cursor", "ahead", "pending", "enable", "regs_unstable", "mem_in_reset", "shadow", "shadow_ready",
                 "read_busy", "read_pending", "slverr_used", "mem_known", "pix_up", "pix_known", "pix_copy",
                 "stop_phase", "stop_req", "restart_wanted", "drain_hi", "downs", "toggles_dirty",
                 "overrun_frame", "slow_cut", "finished", "lines", "errors", "final")

    def copy(self):
        other = State.__new__(State)
        for name in State.__slots__:
            setattr(other, name, getattr(self, name))
        other.lines = dict(self.lines)
        other.errors = dict(self.errors)
        return other

    def core(self):
        return tuple(getattr(self, name) for name in State.__slots__[:-3])

    def merge(self, other):
        for key, value in other.lines.items():
            self.lines[key] = self.lines.get(key, frozenset()) | value
        for bit, value in other.errors.items():
            self.errors[bit] |= value
        if other.final is not None:
            self.final = other.final if self.final is None else {b: self.final[b] | other.final[b] for b in self.final}

    def add(self, kind, lo, hi, payload=None):
        self.pending = tuple(sorted(self.pending + ((round(lo, 3), round(hi, 3), kind, payload),)))

    def cancel(self, *kinds):
        self.pending = tuple(e for e in self.pending if e[2] not in kinds)

    def has(self, kind):
        return any(e[2] == kind for e in self.pending)

    def set_error(self, bit, value):
        self.errors[bit] = frozenset((value,))

    def maybe_error(self, bit):
        self.errors[bit] = frozenset((0, 1))

    def maybe_set(self, bit):
        self.errors[bit] = self.errors[bit] | {1}


class Schedule:
    """Frame outcomes and final ERROR value of a case."""

    def __init__(self, case, memory):
        self.case = case
        self.memory = memory
        self.lists = Lists(case, memory)
        self.overstalled = {(f, line) for f, line, cycles in case.overstalls}
        # After an overstalled line the pipes start the next line once its
        # window is in the ring. Nothing else may stall the blender, because
        # that start may come a few cycles late, and every layer line must be
        # one window, so that the windows left behind are already filled.
        self.overrun_recovers = not case.stalls and case.disp_width <= 256
        # The overstalled line and the next are left out: the line start drops
        # the rest of the line one cycle after the port, so its last transfer
        # can fall in the next line.
        self.skipped = set()
        if self.overrun_recovers:
            for frame, line, _ in case.overstalls:
                self.skipped |= {(frame, line), (frame, line + 1)} if line + 1 < case.lines else {(frame, line)}
        self.arstalls = arstall_spans(case)
        self.latency_bound = latency_bound(case)
        self.static = self.static_events()

    def static_events(self):
        case = self.case
        events = []
        for frame in range(case.frames):
            edge = case.edge(frame)
            events.append((edge + EDGE_DELAY[0], edge + EDGE_DELAY[1], "edge", frame))
            for line in range(case.lines):
                start = case.position(frame, line, 0)
                events.append((start, start, "line", (frame, line)))
        for frame, line, cycle in case.stops:
            t = case.position(frame, line, cycle)
            events.append((t, t + 3, "stop_rise", None))
        for frame, line, cycle in case.restarts:
            t = case.position(frame, line, cycle)
            events.append((t, t + 3, "stop_fall", None))
        for domains, frame, line, cycle, length in case.resets:
            t = case.position(frame, line, cycle)
            events.append((t, t, "reset", (domains, reset_length(domains, length))))
        if case.enable_at:
            t = case.position(*case.enable_at)
            events.append((t, t, "enable", None))
        for start, end, _ in self.arstalls:
            events.append((start, start, "arstall", None))
        for frame, line, cycle in case.clears:
            t = case.position(frame, line, cycle)
            events.append((t, t + ENABLE_WRITE_DELAY[1], "clear", None))
        last = case.edge(case.frames - 1)
        events.append((last, case.frames * case.frame_cycles + case.line_cycles, "end", None))
        return sorted(events, key=lambda e: (e[0], e[1]))

    def initial(self):
        case = self.case
        s = State.__new__(State)
        s.cursor, s.ahead, s.pending = 0, frozenset(), ()
        s.enable, s.regs_unstable, s.mem_in_reset = True, False, False
        s.shadow, s.shadow_ready, s.read_busy, s.read_pending = None, False, False, True
        s.slverr_used = frozenset()
        s.mem_known, s.pix_up, s.pix_known, s.pix_copy = False, True, False, None
        s.stop_phase, s.stop_req, s.restart_wanted, s.drain_hi = "idle", False, False, 0
        s.downs, s.toggles_dirty, s.overrun_frame, s.finished = (), False, None, False
        s.slow_cut = None
        s.lines, s.errors, s.final = {}, {bit: frozenset((0,)) for bit in ERROR_BITS}, None
        if self.latency_bound:
            for bit in UNDERRUN_BITS + OVERRUN_BITS:
                s.maybe_set(bit)
        # The first list is read at enable, at least one line before frame 0 unless the case sets the time.
        if case.enable_at:
            s.enable = False
        else:
            s.add("list_start", -case.vblank * case.line_cycles - 400, -case.line_cycles)
        return s

    def candidates(self, s):
        """Events that can come next: every event whose window opens before all others have closed."""
        limit = min((e[1] for e in s.pending), default=float("inf"))
        index = s.cursor
        while index < len(self.static) and self.static[index][0] <= limit:
            if index not in s.ahead:
                limit = min(limit, self.static[index][1])
            index += 1
        result = [("dynamic", e) for e in s.pending if e[0] <= limit]
        index = s.cursor
        while index < len(self.static) and self.static[index][0] <= limit:
            if index not in s.ahead:
                result.append(("static", index))
            index += 1
        return result

    def run(self):
        """Follow every branch to the end; returns the merged final state."""
        start = self.initial()
        frontier = {start.core(): start}
        heap = [(0, 0, start.core())]
        counter = 1
        done = None
        while heap:
            _, _, core = heapq.heappop(heap)
            state = frontier.pop(core, None)
            if state is None:
                continue
            choices = self.candidates(state)
            if state.finished or not choices:
                if done is None:
                    done = state
                else:
                    done.merge(state)
                continue
            for kind, item in choices:
                branch = state.copy() if len(choices) > 1 else state
                if kind == "dynamic":
                    branch.pending = tuple(e for e in branch.pending if e != item)
                    event = item
                else:
                    event = self.static[item]
                    if item == branch.cursor:
                        branch.cursor += 1
                        while branch.cursor in branch.ahead:
                            branch.ahead = branch.ahead - {branch.cursor}
                            branch.cursor += 1
                    else:
                        branch.ahead = branch.ahead | {item}
                for successor in self.process(branch, event):
                    key = successor.core()
                    if key in frontier:
                        frontier[key].merge(successor)
                    else:
                        frontier[key] = successor
                        heapq.heappush(heap, (self.progress(successor), counter, key))
                        counter += 1
            if len(frontier) > 20000:
                raise RuntimeError("too many schedule branches; move events apart")
        return done

    def progress(self, s):
        times = [e[0] for e in s.pending]
        if s.cursor < len(self.static):
            times.append(self.static[s.cursor][0])
        return min(times, default=float("inf"))

    # Event handlers; each returns the list of successor states.

    def process(self, s, event):
        lo, hi, kind, payload = event
        return getattr(self, "on_" + kind)(s, lo, hi, payload)

    def try_start_read(self, s, lo, hi):
        """A list read starts when ENABLE is set, no list waits, no read is busy, a read is pending and no stop holds."""
        if (s.enable and not s.regs_unstable and not s.mem_in_reset and not s.shadow_ready and not s.read_busy
                and s.read_pending and s.stop_phase in ("idle", "armed") and not s.has("list_start")):
            s.add("list_start", lo + READ_START_DELAY[0], hi + READ_START_DELAY[1])

    def pix_down(self, s, lo, hi):
        """Any reset of the pixel domain: the pixel copy is lost and a toggle not yet taken is absorbed."""
        s.pix_up = False
        s.pix_known = False
        s.pix_copy = None
        s.cancel("take")
        s.downs = s.downs + ((round(lo, 3), round(hi, 3)),)
        for (frame, line), classes in list(s.lines.items()):
            if self.down_hits(frame, line, lo, hi):
                s.lines[(frame, line)] = classes | {"any"}
        if s.toggles_dirty:
            for bit in OVERRUN_BITS + UNDERRUN_BITS:
                s.maybe_set(bit)

    def down_hits(self, frame, line, lo, hi):
        start, end = line_span(self.case, frame, line, (frame, line) in self.overstalled)
        return lo <= end + LINE_MARGIN[1] and hi >= start - LINE_MARGIN[0]

    def on_edge(self, s, lo, hi, frame):
        """Rising edge of disp_vblank: counted only while the pixel side runs; commits if a list is ready."""
        if not s.pix_up:
            return [s]
        take_hi = hi + TAKE_DELAY[1]
        if frame in self.case.slows and s.slow_cut != frame:
            take_hi = self.slow_edge(s, frame, take_hi)
        commit = s.shadow_ready
        if commit:
            s.pix_copy = s.shadow
            s.pix_known = True
        s.add("take", lo + TAKE_DELAY[0], take_hi, commit)
        return [s]

    def slow_edge(self, s, frame, take_hi):
        """Errors of a slow frame, and the next frame left unchecked if its first windows can come late."""
        case = self.case
        recovery, certain, maybe = self.slow_frame(frame, s.pix_copy if s.pix_known else None)
        for p in certain:
            s.set_error(OVERRUN_BITS[p], 1)
            s.set_error(UNDERRUN_BITS[p], 1)
        for p in maybe:
            s.maybe_error(OVERRUN_BITS[p])
            s.maybe_error(UNDERRUN_BITS[p])
        if recovery is None:
            return take_hi
        if recovery + burst_drain(case) + 128 > case.position(frame + 1, 0, 0):
            for line in range(case.lines):
                s.lines[(frame + 1, line)] = s.lines.get((frame + 1, line), frozenset()) | {"any"}
            for bit in UNDERRUN_BITS + OVERRUN_BITS:
                s.maybe_error(bit)
        return max(take_hi, recovery)

    def on_take(self, s, lo, hi, commit):
        """The mem side takes the frame toggle: it loads its copy or flags a late list, and a read becomes pending."""
        if commit:
            s.mem_known = True
            s.shadow_ready = False
        else:
            s.set_error(LATE_LIST_BIT, 1)
        s.read_pending = True
        self.try_start_read(s, lo, hi)
        return [s]

    def on_enable(self, s, lo, hi, _):
        """CTRL is written over AXI4-Lite from this position on."""
        s.enable = True
        if not s.shadow_ready and not s.read_busy and s.read_pending and not s.has("list_start"):
            s.add("list_start", lo + ENABLE_WRITE_DELAY[0], hi + ENABLE_WRITE_DELAY[1])
        return [s]

    def on_arstall(self, s, lo, hi, _):
        """A pipe whose line reads cannot be issued may run out of data and be cut."""
        for bit in UNDERRUN_BITS + OVERRUN_BITS:
            s.maybe_set(bit)
        return [s]

    def on_clear(self, s, lo, hi, _):
        """ERROR is written with every bit set, which clears it."""
        for bit in ERROR_BITS:
            s.set_error(bit, 0)
        return [s]

    def on_list_start(self, s, lo, hi, _):
        """A list read reads the memory of the frame in which it starts; SLVERR applies to the first read of a frame.

        A read whose address falls in a read address stall starts when the stall ends, behind the line reads
        that wait with it."""
        case = self.case
        for start, end, _ in self.arstalls:
            if hi >= start and lo <= end:
                lo = lo if lo < start else end
                hi = max(hi, end) + 64
        s.read_busy = True
        s.read_pending = False
        done = list_read_window(case, (lo, hi))
        successors = []
        for frame in sorted({case.frame_of(lo), case.frame_of(hi)}):
            branch = s.copy()
            if frame in case.slverrs and frame not in branch.slverr_used:
                branch.slverr_used = branch.slverr_used | {frame}
                branch.add("list_done", done[0], done[1], "slverr")
                successors.append(branch)
                continue
            results = {self.lists.read(f) for f in range(frame, case.frame_of(done[1]) + 1)}
            if len(results) > 1:
                results.add(Lists.CORRUPT)
            for result in sorted(results):
                other = branch.copy()
                other.add("list_done", done[0], done[1], result)
                successors.append(other)
        return successors

    def on_list_done(self, s, lo, hi, result):
        """End of a list read: an OKAY list fills the shadow and replaces RANGE; SLVERR discards it.

        A read dropped by a cfg reset ends with no shadow write and no error. If a frame start came during
        it, the next read may start at once."""
        s.read_busy = False
        if result == "dropped":
            self.try_start_read(s, lo, hi)
        elif result == "slverr":
            s.set_error(LIST_READ_BIT, 1)
        else:
            s.shadow = result
            s.shadow_ready = True
            bits = self.lists.range_bits(result)
            for index, bit in enumerate(RANGE_BITS):
                if bits is None:
                    s.maybe_error(bit)
                else:
                    s.set_error(bit, (bits >> index) & 1)
        if s.stop_phase == "drain":
            s.add("stop_reset", lo + 2, max(hi, s.drain_hi) + 8)
        return [s]

    def on_line(self, s, lo, hi, position):
        """Classify an active line at its start: content of a list, coverage 0 (or absent), or unknown.

        A reset of the pixel domain that is taken later and reaches into the line
        marks it again (pix_down)."""
        frame, line = position
        start = self.case.position(frame, line, 0)
        s.downs = tuple(d for d in s.downs if d[1] >= start - LINE_MARGIN[0] - self.case.line_cycles)
        overstalled = (frame, line) in self.overstalled
        if any(self.down_hits(frame, line, d[0], d[1]) for d in s.downs):
            value = "any"
        elif frame in self.case.slows:
            value = "any"
        elif any(begin <= start < until for begin, _, until in self.arstalls):
            value = "any"
        elif self.latency_bound and s.pix_up and s.pix_copy is not None:
            value = "any"
        elif (overstalled or s.overrun_frame == frame) and not self.overrun_recovers:
            value = "any"
            if overstalled and s.overrun_frame != frame:
                self.overstall_errors(s, frame)
        elif not s.pix_up or s.pix_copy is None:
            value = "zero"
        elif s.pix_copy == Lists.CORRUPT:
            value = "any"
        else:
            value = s.pix_copy
        if overstalled and self.overrun_recovers and value != "any":
            self.overstall_errors(s, frame)
        s.lines[position] = s.lines.get(position, frozenset()) | {value}
        return [s]

    def overstall_errors(self, s, frame):
        """A stall beyond the allowance: every pipe that runs with a known width overruns."""
        if s.pix_up and s.pix_known:
            for bit in OVERRUN_BITS:
                s.set_error(bit, 1)
            for bit in UNDERRUN_BITS:
                s.maybe_error(bit)
            s.toggles_dirty = True
            s.overrun_frame = frame

    def slow_frame(self, frame, list_id):
        """Outcome of a frame whose line bursts, issued in its active lines, take the slow latency.

        Window w of a layer can be issued once window w - 4 has been read, so
        windows 0 to 3 come in the blank before the frame and window 4 is the
        first slow one, issued no earlier than the start of the layer's first
        line. When it is due before it can arrive, the pipe certainly underruns
        and overruns. The windows after the slow ones are issued once those
        have returned, after the edge when window 4 cannot return before it, and
        the frame toggle is taken only when the last window has been issued.
        Returns the latest time of that take and the pipes that certainly and
        that possibly fail."""
        case = self.case
        low, high = case.slows[frame]
        edge = case.edge(frame)
        if list_id is None or list_id == Lists.CORRUPT:
            return edge + (high + 16 * NUM_PIPES + 24) * MEM_TO_PIX + 8 + 64 * (burst_drain(case) + 128), \
                set(), set(range(NUM_PIPES))
        certain, maybe = set(), set()
        latest, blocked, rounds = None, True, 0
        for p, layer in enumerate(self.lists.pipes(list_id)):
            if layer is None:
                continue
            per_line = (layer.width + 255) // 256
            windows = layer.height * per_line
            if windows <= 4:
                continue
            arrival = case.position(frame, layer.y, 0) + low * MEM_TO_PIX
            due = case.position(frame, layer.y + 4 // per_line + 1, 0)
            (certain if arrival > due else maybe).add(p)
            blocked = blocked and arrival > edge
            accept = case.position(frame, layer.y + 3 // per_line + 1, 0) + 64
            latest = accept if latest is None else max(latest, accept)
            rounds = max(rounds, -(-max(windows - 8, 0) // 4))
        if latest is None:
            return None, certain, maybe
        if not blocked:
            latest = edge
        returned = latest + (high + 16 * NUM_PIPES + 24) * MEM_TO_PIX + 8
        return returned + (rounds + 1) * (burst_drain(case) + 128), certain, maybe

    def on_stop_rise(self, s, lo, hi, _):
        s.stop_req = True
        if s.stop_phase != "idle" or s.mem_in_reset:
            return [s]
        return self.arm_stop(s, lo, hi)

    def arm_stop(self, s, lo, hi):
        """A request seen in window (LO, HI) waits for the stop window."""
        successors = []
        for start in stop_starts(self.case, (lo, hi)):
            branch = s.copy()
            branch.stop_phase = "armed"
            branch.add("stop_start", start[0], start[1])
            successors.append(branch)
        return successors

    def on_stop_fall(self, s, lo, hi, _):
        """A request dropped before its stop starts is lost; a started stop completes and is then undone."""
        s.stop_req = False
        if s.stop_phase == "armed":
            s.cancel("stop_start")
            s.stop_phase = "idle"
        elif s.stop_phase in ("drain", "reset"):
            s.restart_wanted = True
        elif s.stop_phase == "stopped":
            self.restart(s, lo, hi)
        return [s]

    def on_stop_start(self, s, lo, hi, _):
        """DRAIN: no new burst and no new list read; a started list read finishes."""
        s.stop_phase = "drain"
        s.cancel("list_start")
        s.drain_hi = round(hi + burst_drain(self.case), 3)
        if not s.read_busy:
            s.add("stop_reset", lo + 2, s.drain_hi)
        return [s]

    def on_stop_reset(self, s, lo, hi, _):
        """Everything has drained: the pixel domain is reset and its clock stopped until the restart, also when a
        pixel reset in the drain would have released it later."""
        s.stop_phase = "stopped"
        self.pix_down(s, lo + 1, hi + 4)
        s.cancel("pix_up")
        if s.restart_wanted:
            self.restart(s, lo, hi)
        return [s]

    def restart(self, s, lo, hi):
        s.stop_phase = "restart"
        s.restart_wanted = False
        s.cancel("pix_up")
        s.add("pix_up", lo + RESTART_UP_DELAY[0], hi + RESTART_UP_DELAY[1])
        s.add("stop_done", lo + RESTART_DONE_DELAY[0], hi + RESTART_DONE_DELAY[1])

    def on_stop_done(self, s, lo, hi, _):
        s.stop_phase = "idle"
        self.try_start_read(s, lo, hi)
        return [s]

    def on_pix_up(self, s, lo, hi, _):
        """The pixel side runs again with the display width of the mem copy and no layers."""
        s.pix_up = True
        s.pix_known = s.mem_known
        return [s]

    def on_reset(self, s, lo, hi, payload):
        domains, length = payload
        case = self.case
        up = None
        if "mem" in domains:
            s.cancel("take", "list_start", "list_done", "stop_start", "stop_reset", "stop_done", "mem_release")
            s.shadow, s.shadow_ready = None, False
            s.read_busy, s.read_pending, s.mem_known = False, True, False
            s.stop_phase, s.restart_wanted = "idle", False
            s.mem_in_reset = True
            for bit in ERROR_BITS:
                s.set_error(bit, 0)
            for bit in UNDERRUN_BITS:
                s.maybe_error(bit)
            if self.line_start_near(lo):
                for bit in OVERRUN_BITS:
                    s.maybe_error(bit)
            s.toggles_dirty = False
            if s.pix_up:
                self.pix_down(s, lo + MEM_RESET_DOWN_DELAY[0], hi + MEM_RESET_DOWN_DELAY[1])
            up = (lo + length + MEM_RESET_UP_DELAY[0], hi + length + MEM_RESET_UP_DELAY[1])
            s.add("mem_release", lo + length + MEM_RELEASE_DELAY[0], hi + length + MEM_RELEASE_DELAY[1])
        if "pix" in domains:
            self.pix_down(s, lo, hi)
            # A reset in a slow frame may cut lines that have already underrun, and the pixel side waits for
            # the slow bursts to drain.
            if slow_reach(case, lo):
                for bit in OVERRUN_BITS + UNDERRUN_BITS:
                    s.maybe_set(bit)
                s.slow_cut = case.frame_of(lo)
            # A pixel reset while the clock is stopped leaves it stopped until the restart.
            if s.stop_phase != "stopped":
                pix = (lo + length + PIX_RESET_UP_DELAY[0],
                       max(hi + length, hi + burst_drain(case, lo)) + PIX_RESET_UP_DELAY[1])
                up = pix if up is None else (max(up[0], pix[0]), max(up[1], pix[1]))
        if up is not None:
            for e in s.pending:
                if e[2] == "pix_up":
                    up = (max(up[0], e[0]), max(up[1], e[1]))
            s.cancel("pix_up")
            s.add("pix_up", up[0], up[1])
        if "cfg" in domains:
            s.cancel("cfg_down", "cfg_ready")
            s.add("cfg_down", lo + CFG_DOWN_DELAY[0], hi + CFG_DOWN_DELAY[1])
            s.add("cfg_ready", lo + length + CFG_REWRITE_DELAY[0], hi + length + CFG_REWRITE_DELAY[1])
        return [s]

    def line_start_near(self, t):
        case = self.case
        frame = case.frame_of(t)
        for f in (frame, frame + 1):
            for line in range(case.lines):
                start = case.position(f, line, 0)
                if t - 2 <= start <= t + MEM_RESET_DOWN_DELAY[1] + 2:
                    return True
        return False

    def on_mem_release(self, s, lo, hi, _):
        """The mem_clk side runs again. A stop request that is still high is taken as a new one. Its stop window
        opens at the first edge after the pixel side runs, so the case must release the reset in active lines, at
        least the release bound before the edge."""
        s.mem_in_reset = False
        self.try_start_read(s, lo, hi)
        if not (s.stop_req and s.stop_phase == "idle"):
            return [s]
        case = self.case
        # The latest time at which the pixel side runs again, from the latest release
        up = hi - MEM_RELEASE_DELAY[1] + MEM_RESET_UP_DELAY[1]
        frame = case.frame_of(lo)
        if not (case.position(frame, 0, 0) <= lo and up < case.edge(frame)):
            raise AssertionError(f"a stop request held through a mem_clk reset is modelled only for a release in "
                                 f"active lines with the pixel side running before the edge "
                                 f"(release at {lo}..{hi}, running by {up})")
        return self.arm_stop(s, lo, up)

    def on_cfg_down(self, s, lo, hi, _):
        """The list fetch sees cfg_rst_n: no read starts, and the read under way is dropped."""
        s.enable = False
        s.regs_unstable = True
        s.cancel("list_start")
        for e in s.pending:
            if e[2] == "list_done":
                s.cancel("list_done")
                s.add("list_done", e[0], e[1], "dropped")
        return [s]

    def on_cfg_ready(self, s, lo, hi, _):
        """The registers have been written again after a cfg reset, CTRL last."""
        s.enable = True
        s.regs_unstable = False
        self.try_start_read(s, lo, hi)
        return [s]

    def on_end(self, s, lo, hi, _):
        s.final = dict(s.errors)
        s.finished = True
        return [s]


# Results

@dataclass
class Result:
    expects: dict
    contents: list
    content_lists: list
    error_mask: int
    error_value: int
    skips: set
    deferred: set = field(default_factory=set)


def frame_outcome(case, memory, lists, classes_by_line, frame, skipped=frozenset()):
    """Content of one frame and whether it may be uncovered instead.

    The content is a list id, -1 or -2. Skipped lines do not count. A frame
    whose every line is either one list or coverage 0 comes from a pixel side
    that ran again close to the edge before it: the branches that took that
    edge compose the whole frame, the others none of it."""
    classes = [classes_by_line.get((frame, line), frozenset(("any",))) for line in range(case.lines)
               if (frame, line) not in skipped]
    if not classes:
        return NOT_CHECKED, False
    if all(c == frozenset(("zero",)) for c in classes):
        return NOT_COVERED, False
    first = classes[0]
    if not all(c == first for c in classes):
        return NOT_CHECKED, False
    deferred = len(first) == 2 and "zero" in first
    if len(first) != 1 and not deferred:
        return NOT_CHECKED, False
    (list_id,) = first - {"zero"}
    if list_id in ("any", Lists.CORRUPT):
        return NOT_CHECKED, False
    pipes = lists.pipes(list_id)
    shown = set()
    for layer in pipes:
        shown |= layer_words(layer, case.lines)
    if shown & memory.changed_in(frame):
        return NOT_CHECKED, False
    return list_id, deferred


def evaluate(case):
    """Expected outcome of every frame, the contents, and the final ERROR mask and value."""
    memory = Memory(case.words)
    schedule = Schedule(case, memory)
    final = schedule.run()
    contents, content_lists, index_of, expects, deferred = [], [], {}, {}, set()
    for frame in range(case.frames):
        outcome, may_defer = frame_outcome(case, memory, schedule.lists, final.lines, frame, schedule.skipped)
        if outcome < 0:
            expects[frame] = outcome
            continue
        if may_defer:
            deferred.add(frame)
        image = memory.image(frame)
        words = tuple(compose(schedule.lists.pipes(outcome), lambda a: image.get(a, mem_word(a)),
                              case.width, case.lines))
        if words not in index_of:
            index_of[words] = len(contents)
            contents.append(list(words))
            content_lists.append(schedule.lists.pipes(outcome))
        expects[frame] = index_of[words]
    mask = value = 0
    for bit, possible in final.final.items():
        if len(possible) == 1:
            mask |= 1 << bit
            value |= next(iter(possible)) << bit
    skips = {(f, line) for f, line in schedule.skipped if expects.get(f, NOT_CHECKED) >= 0}
    return Result(expects, contents, content_lists, mask, value, skips, deferred)


def expect_hex(result):
    return [f"{word:09x}" for content in result.contents for word in content]


def check_case(case, result, hex_lines=None):
    """Differences between a case's expect and error lines (and hex words) and the model."""
    problems = []
    for frame in range(case.frames):
        given = case.expects.get(frame)
        if given is not None and given != result.expects[frame]:
            problems.append(f"frame {frame}: case expects {given}, model gives {result.expects[frame]}")
    for frame in case.expects:
        if not 0 <= frame < case.frames:
            problems.append(f"expect for frame {frame} outside the run")
    deferred = {frame for frame in result.deferred if frame in case.expects}
    if case.deferred != deferred:
        problems.append(f"frames that may be uncovered {sorted(case.deferred)}, model gives {sorted(deferred)}")
    if case.skips != result.skips:
        problems.append(f"skip lines {sorted(case.skips)}, model gives {sorted(result.skips)}")
    if case.error is not None and case.error != (result.error_mask, result.error_value):
        problems.append(f"error {case.error[0]:08x} {case.error[1]:08x}, model gives "
                        f"{result.error_mask:08x} {result.error_value:08x}")
    if hex_lines is not None:
        words = [line.strip() for line in hex_lines if line.strip() and not line.startswith("//")]
        expected = expect_hex(result)
        if len(words) != len(expected):
            problems.append(f"hex file has {len(words)} words, model gives {len(expected)}")
        else:
            for index, (given, wanted) in enumerate(zip(words, expected)):
                if int(given, 16) != int(wanted, 16):
                    problems.append(f"hex word {index}: {given}, model gives {wanted}")
                    break
    return problems


def summary(case, result):
    lines = [f"raster {case.width} x {case.lines}, hblank {case.hblank}, vblank {case.vblank} lines, "
             f"{case.frames} frames of {case.frame_cycles} cycles, {len(result.contents)} contents"]
    for index, pipes in enumerate(result.content_lists):
        lines.append(f"content {index}:")
        for p, layer in enumerate(pipes):
            lines.append(f"  pipe {p}: {layer.describe() if layer else 'nothing'}")
    lines.append("frame  outcome                      covered pixels of pipe 0 to 3")
    per_pipe = case.lines * case.width
    for frame in range(case.frames):
        outcome = result.expects[frame]
        if outcome >= 0:
            words = result.contents[outcome]
            covered = [sum(w >> 32 for w in words[p * per_pipe:(p + 1) * per_pipe]) for p in range(NUM_PIPES)]
            label = f"content {outcome}" + (" or coverage 0" if frame in result.deferred else "")
            lines.append(f"{frame:5d}  {label:<28s} " + " ".join(f"{c:6d}" for c in covered))
        else:
            label = "coverage 0 or no transfers" if outcome == NOT_COVERED else "not checked"
            lines.append(f"{frame:5d}  {label}")
    lines.append(f"error mask {result.error_mask:08x} value {result.error_value:08x}")
    return "\n".join(lines)


def main(argv):
    if len(argv) != 2:
        print("usage: lcs_model.py CASE.case", file=sys.stderr)
        return 2
    path = argv[1]
    with open(path) as handle:
        case = parse_case(handle.read())
    result = evaluate(case)
    print(summary(case, result))
    hex_path = path[:-len(".case")] + ".expect.hex" if path.endswith(".case") else None
    hex_lines = None
    if hex_path and os.path.exists(hex_path):
        with open(hex_path) as handle:
            hex_lines = handle.readlines()
    problems = check_case(case, result, hex_lines)
    for problem in problems:
        print("MISMATCH " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
