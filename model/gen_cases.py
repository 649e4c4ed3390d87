"""Test case generator for melitaea_msc"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import msc_model as model
from msc_model import EMPTY_SEGMENT, Segment

CLK_DIGITS = 132
RPC_DIGITS = 20
EXPECTED_DIGITS = 48

MAX_CLK_LINES = 4096
MAX_RPC_LINES = 2048
MAX_CROSSINGS = 1024

ORBIT = 3564

CONFIG_FIELDS = 0x7 | (0xFF << 8) | ((2**64 - 1) << 64) | (0xFFF << 512)
USED_DATA_BITS = {
    model.TARGET_INNER_WINDOW: 32,
    model.TARGET_OUTER_WINDOW: 32,
    model.TARGET_COEFFICIENT: 64,
    model.TARGET_MOMENTUM: 16,
}
REGISTER_DATA_BITS = {0: 1, 1: 2, 2: 4, 3: 0}

ECO_PREFIX = "eco_"


# Table contents as software loads them

class TableImage:
    def __init__(self, pos_margin=18, slope_margin=9):
        self.pos_margin = pos_margin
        self.slope_margin = slope_margin
        self.inner_override = {}
        self.outer_override = {}
        self.open_codes = set()

    def pos_width(self, code):
        return self.pos_margin + abs(code) // 4

    def inner_window(self, address):
        if address in self.inner_override:
            return self.inner_override[address]
        code = model.signed(address, 8)
        if address in self.open_codes:
            return model.encode_window(-512, 511, -32, 31)
        # Outer segment expected 12 layers further on
        centre = 3 * code
        width = self.pos_width(code)
        return model.encode_window(model.clamp(centre - width, -512, 511), model.clamp(centre + width, -512, 511),
                                   -self.slope_margin, self.slope_margin)

    def outer_window(self, address):
        if address in self.outer_override:
            return self.outer_override[address]
        code = model.signed(address, 8)
        if address in self.open_codes:
            return model.encode_window(-512, 511, -32, 31)
        centre = -3 * code
        width = self.pos_width(code)
        return model.encode_window(model.clamp(centre - width, -512, 511), model.clamp(centre + width, -512, 511),
                                   -self.slope_margin, self.slope_margin)

    @staticmethod
    def coefficient(pattern):
        hits = bin(pattern).count("1")
        return model.coefficient_entry(pattern, max(0, min(7, hits - 1)))

    @staticmethod
    def momentum(address):
        # Bending code scales the index, momentum code falls with it and carries the sign in bit 7
        bend_index = model.signed(address, 8)
        bend = model.clamp(bend_index * 5, -128, 127) & 0xFF
        momentum = min(127, round(508 / (abs(bend_index) + 4))) | (0x80 if bend_index < 0 else 0)
        return (bend << 8) | momentum

    def tables(self):
        tables = model.Tables()
        tables.inner_window = [self.inner_window(address) for address in range(256)]
        tables.outer_window = [self.outer_window(address) for address in range(256)]
        tables.coefficient = [self.coefficient(pattern) for pattern in range(256)]
        tables.momentum = [self.momentum(address) for address in range(256)]
        return tables


def needed_entries(image, events):
    """Table entries that the crossings can read, as (target, address) pairs."""
    tables = image.tables()
    entries = set()
    for event in events:
        for inner in event.inner:
            for outer in event.outer:
                if not (inner.qual and outer.qual):
                    continue
                entries.add((model.TARGET_INNER_WINDOW, inner.slope & 0xFF))
                entries.add((model.TARGET_OUTER_WINDOW, outer.slope & 0xFF))
                inner_entry = tables.inner_window[inner.slope & 0xFF]
                outer_entry = tables.outer_window[outer.slope & 0xFF]
                if not model.window_test(inner, outer, inner_entry, outer_entry):
                    continue
                pattern = (outer.mask << 4) | inner.mask
                entries.add((model.TARGET_COEFFICIENT, pattern))
                if model.decode_coefficient(tables.coefficient[pattern])[3]:
                    entries.add((model.TARGET_MOMENTUM, model.bend_address(inner.slope, outer.slope)))
    return sorted(entries)


def entry_value(image, target, address):
    return {
        model.TARGET_INNER_WINDOW: image.inner_window,
        model.TARGET_OUTER_WINDOW: image.outer_window,
        model.TARGET_COEFFICIENT: image.coefficient,
        model.TARGET_MOMENTUM: image.momentum,
    }[target](address)


# Tracks, segments and maps

class Track:
    def __init__(self, rng, slope_range=7.0, kink_range=1.5):
        while True:
            self.slope = rng.uniform(-slope_range, slope_range)
            self.kink = rng.uniform(-kink_range, kink_range)
            self.start = rng.uniform(0, 1023)
            points = [self.position(z) for z in list(range(4)) + list(range(12, 16))]
            if all(6 <= x <= 1017 for x in points):
                break

    def position(self, z):
        if z < 8:
            return self.start + self.slope * z
        # Outer superlayer after a small bend at the middle of the chamber
        return self.start + self.slope * 7.5 + (self.slope + self.kink) * (z - 7.5)

    def local_slope(self, superlayer):
        return self.slope if superlayer == 0 else self.slope + self.kink


def hit_mask(rng, full=0.7):
    draw = rng.random()
    if draw < full:
        return 0xF
    if draw < full + (1 - full) * 0.75:
        return 0xF & ~(1 << rng.randrange(4))
    layers = rng.sample(range(4), 2)
    return (1 << layers[0]) | (1 << layers[1])


def quality_of(mask):
    return {4: 3, 3: 2}.get(bin(mask).count("1"), 1)


def track_segment(rng, track, superlayer, mask=None, pos_shift=0.0, slope_shift=0, full=0.7):
    first_z = 0 if superlayer == 0 else 12
    mask = hit_mask(rng, full) if mask is None else mask
    hits = []
    for layer in range(4):
        if (mask >> layer) & 1:
            x = track.position(first_z + layer) + pos_shift + rng.gauss(0, 0.7)
            hits.append(model.clamp(round(x), 0, 1023))
        else:
            hits.append(rng.randrange(1024) if rng.random() < 0.5 else 0)
    pos = model.clamp(round(track.position(first_z + 1.5) + pos_shift + rng.gauss(0, 0.5)), 0, 1023)
    slope = model.clamp(round(4 * track.local_slope(superlayer) + rng.gauss(0, 0.6)) + slope_shift, -128, 127)
    return Segment(tuple(hits), mask, pos, slope, quality_of(mask))


def ghost_segment(rng, slope_range=28):
    slope = rng.randint(-slope_range, slope_range)
    pos = rng.randint(20, 1003)
    mask = hit_mask(rng, 0.5)
    hits = []
    for layer in range(4):
        if (mask >> layer) & 1:
            hits.append(model.clamp(round(pos + slope / 4 * (layer - 1.5) + rng.gauss(0, 1)), 0, 1023))
        else:
            hits.append(0)
    return Segment(tuple(hits), mask, pos, slope, quality_of(mask))


def empty_segment(rng):
    # A segment of quality 0 sometimes carries stale fields, which must be ignored
    if rng.random() < 0.3:
        return Segment(tuple(rng.randrange(1024) for _ in range(4)), rng.randrange(16), rng.randrange(1024),
                       rng.randint(-128, 127), 0)
    return EMPTY_SEGMENT


def track_map(rng, tracks, efficiency=0.9, noise=2):
    hit_map = 0
    for track in tracks:
        x = track.position(16)
        if 0 <= x <= 1023 and rng.random() < efficiency:
            strip = model.clamp(int(x) // 16 + rng.choice((0, 0, 0, -1, 1)), 0, 63)
            hit_map |= 1 << strip
    for _ in range(rng.randrange(noise + 1)):
        hit_map |= 1 << rng.randrange(64)
    return hit_map


class Event:
    def __init__(self, inner, outer, hit_map=None, note=""):
        self.inner = list(inner)
        self.outer = list(outer)
        self.hit_map = hit_map
        self.note = note
        self.tag = 0

    def data(self):
        return model.encode_crossing(self.inner, self.outer, self.tag)


def physics_event(rng, track_weights=(1, 4, 7, 8), ghost_chance=0.45, near_chance=0.35, inner_slot3=None,
                  slope_range=7.0, full=0.7):
    tracks = [Track(rng, slope_range) for _ in range(rng.choices(range(4), track_weights)[0])]
    inner = [track_segment(rng, track, 0, full=full) for track in tracks]
    outer = [track_segment(rng, track, 1, full=full) for track in tracks]

    # Ghosts: copies of a track's segment nearby, or unrelated segments
    for segments, superlayer in ((inner, 0), (outer, 1)):
        while len(segments) < 4 and rng.random() < ghost_chance + near_chance:
            if tracks and rng.random() < near_chance / (ghost_chance + near_chance):
                track = rng.choice(tracks)
                segments.append(track_segment(rng, track, superlayer, pos_shift=rng.gauss(0, 5),
                                              slope_shift=rng.choice((-1, 0, 1))))
            else:
                segments.append(ghost_segment(rng))
        while len(segments) < 4:
            segments.append(empty_segment(rng))
    order_inner = list(range(4))
    rng.shuffle(order_inner)
    inner = [inner[index] for index in order_inner]
    rng.shuffle(outer)

    # Pairs 12 to 15 use inner segment 3
    if inner_slot3 == "track" and tracks:
        slot = order_inner.index(0)
        inner[slot], inner[3] = inner[3], inner[slot]
    elif inner_slot3 == "none":
        inner[3] = empty_segment(rng) if rng.random() < 0.5 else ghost_segment(rng)._replace(pos=rng.randint(0, 60))
    return Event(inner, outer, track_map(rng, tracks))


# Stimulus streams

class Stream:
    def __init__(self, name, seed, image=None, revision="base"):
        self.name = name
        self.revision = revision
        self.rng = random.Random(seed)
        self.image = image or TableImage()
        self.words = {}
        self.rst_low = set()
        self.rpc_low = set()
        self.cursor = 0
        self.events = {}
        self.forced_maps = []
        self.extra_maps = []
        self.release_maps = []
        self.automatic_maps = True
        self.tag = self.rng.randrange(ORBIT)

    def reset(self, cycles):
        for line in range(self.cursor, self.cursor + cycles):
            self.rst_low.add(line)
        # Two edges to release, one for stat_ready
        self.cursor += cycles + 3

    def rpc_reset(self, first_line, count):
        self.rpc_low.update(range(first_line, first_line + count))

    def idle(self, cycles):
        self.cursor += cycles

    def word(self, config, data, spacing=3, line=None):
        line = self.cursor if line is None else line
        if line in self.words:
            raise ValueError("%s: clk line %d used twice" % (self.name, line))
        self.words[line] = (config, data)
        if line >= self.cursor:
            self.cursor = line + spacing
        return line

    def config(self, target, address, value, spacing=3, junk=None):
        data = model.encode_config(target, address, value)
        junk = self.rng.random() < 0.5 if junk is None else junk
        if junk:
            # Fill every ignored bit, tag bits aside
            used = USED_DATA_BITS.get(target, REGISTER_DATA_BITS.get(address, 0) if target == 5 else 0)
            ignored = ((2**524 - 1) & ~CONFIG_FIELDS) | (((2**64 - 1) >> used << used) << 64)
            data |= self.rng.getrandbits(524) & ignored
        return self.word(1, data, spacing)

    def register(self, address, value, spacing=3):
        return self.config(model.TARGET_REGISTER, address, value, spacing)

    def load(self, events):
        for target, address in needed_entries(self.image, events):
            self.config(target, address, entry_value(self.image, target, address))

    def next_tag(self, step=1):
        self.tag = (self.tag + step) % ORBIT
        return self.tag

    def crossing(self, event, spacing=3, line=None, tag=None):
        # Keep one copy per crossing, because an event may be sent twice
        sent = Event(event.inner, event.outer, event.hit_map, event.note)
        sent.tag = self.next_tag() if tag is None else tag
        event.tag = sent.tag
        line = self.word(0, sent.data(), spacing, line)
        self.events[line] = sent
        return line

    def clk_lines(self):
        length = max(list(self.words) + list(self.rst_low) + [0]) + 1
        lines = []
        for line in range(length):
            config, data = self.words.get(line, (0, 0))
            valid = int(line in self.words)
            lines.append((0 if line in self.rst_low else 1, valid, config, data))
        return lines

    def rpc_lines(self, maps):
        length = max([line for line, _, _ in maps] + list(self.rpc_low) + [0]) + 2
        lines = [(0 if line in self.rpc_low else 1, 0, 0, 0) for line in range(length)]
        for line, tag, hits in maps:
            lines[line] = (lines[line][0], 1, tag, hits)
        return lines


def first_pick_bend(image, event, strip_window=1):
    _, pairs = model.evaluate_pairs(event.data(), image.tables(), 1)
    record = model.crossing_records(pairs, event.hit_map or 0, strip_window)[0]
    return model.bend_address(event.inner[record.inner].slope, event.outer[record.outer].slope)


def usable_map_line(line, episodes):
    try:
        return model.map_schedule(line, episodes)
    except model.ModelError:
        return None


def assign_maps(stream, accepted):
    """Send each accepted crossing's map on the latest rpc line that is surely in time."""
    episodes = stream_episodes(stream, stream.clk_lines())
    maps = list(stream.forced_maps) + list(stream.extra_maps)
    taken = {line for line, _, _ in maps}
    last = -1
    skipped = 0
    forced_tags = {tag for _, tag, _ in stream.forced_maps}
    for e0 in accepted:
        event = stream.events.get(e0)
        if event is None or event.hit_map is None or event.tag in forced_tags:
            continue
        line = model.latest_sure_map_line(e0)
        chosen = None
        while line > last and line >= 0:
            edges = usable_map_line(line, episodes)
            if line not in taken and edges is not None and edges[1] <= e0 + 4:
                chosen = line
                break
            line -= 1
        if chosen is None:
            skipped += 1
            continue
        maps.append((chosen, event.tag, event.hit_map))
        taken.add(chosen)
        last = chosen
    return sorted(maps), skipped


# Runs

def start(stream, events, strip_window=None, close_threshold=None):
    stream.rpc_reset(0, 3)
    stream.reset(16)
    stream.load(events)
    if strip_window is not None:
        stream.register(model.REGISTER_STRIP_WINDOW, strip_window)
    if close_threshold is not None:
        stream.register(model.REGISTER_CLOSE_THRESHOLD, close_threshold)
    stream.register(model.REGISTER_RUN_ENABLE, 1)


def run_workload(close_threshold=None):
    stream = Stream("workload", 101)
    rng = stream.rng
    events = [physics_event(rng, track_weights=(0, 1, 3, 14), full=0.45,
                            inner_slot3="track" if index % 2 == 0 else "none") for index in range(330)]
    start(stream, events, close_threshold=close_threshold)
    for event in events:
        stream.crossing(event, 3)
    return stream


def run_spacing4(close_threshold=None):
    stream = Stream("spacing4", 202)
    rng = stream.rng
    events = [physics_event(rng, track_weights=(0, 1, 3, 14), full=0.45,
                            inner_slot3="track" if index % 2 == 0 else "none") for index in range(210)]
    start(stream, events, strip_window=2, close_threshold=close_threshold)
    for event in events:
        stream.crossing(event, 4)
    return stream


def run_mixed():
    stream = Stream("mixed", 303)
    rng = stream.rng
    events = [physics_event(rng) for _ in range(220)]
    start(stream, events, strip_window=0)
    for event in events:
        stream.crossing(event, rng.randint(3, 8), tag=stream.next_tag(rng.randint(1, 4)))
        if rng.random() < 0.06:
            stream.idle(rng.randint(10, 60))
    return stream


def run_config():
    stream = Stream("config", 404)
    rng = stream.rng
    image = stream.image
    base_events = []
    while len(base_events) < 14:
        event = physics_event(rng, track_weights=(0, 1, 1, 1), ghost_chance=0.2, near_chance=0.2)
        if any(segment.qual for segment in event.inner) and any(segment.qual for segment in event.outer):
            base_events.append(event)
    filler = [physics_event(rng) for _ in range(40)]
    tables = image.tables()

    def pair_of(event):
        for inner in event.inner:
            for outer in event.outer:
                if inner.qual and outer.qual and model.window_test(
                        inner, outer, tables.inner_window[inner.slope & 0xFF], tables.outer_window[outer.slope & 0xFF]):
                    return inner, outer
        return event.inner[0], event.outer[0]

    start(stream, base_events + filler)

    def around(event, packets):
        stream.crossing(event)
        for packet in packets:
            packet()
        stream.crossing(event)
        for _ in range(2):
            stream.crossing(filler.pop(), 4)

    events = iter(base_events)

    # Window entries closed and reopened
    event = next(events)
    inner, outer = pair_of(event)
    address = inner.slope & 0xFF
    around(event, [lambda: stream.config(model.TARGET_INNER_WINDOW, address, model.encode_window(300, 320, -2, 2))])
    around(event, [lambda: stream.config(model.TARGET_INNER_WINDOW, address, image.inner_window(address))])
    event = next(events)
    inner, outer = pair_of(event)
    address_outer = outer.slope & 0xFF
    around(event, [lambda: stream.config(model.TARGET_OUTER_WINDOW, address_outer,
                                         model.encode_window(-20, 20, 10, 12))])
    around(event, [lambda: stream.config(model.TARGET_OUTER_WINDOW, address_outer,
                                         image.outer_window(address_outer))])

    # Coefficients and base quality
    event = next(events)
    inner, outer = pair_of(event)
    pattern = (outer.mask << 4) | inner.mask
    a, b, c, base = model.decode_coefficient(image.coefficient(pattern))
    around(event, [lambda: stream.config(model.TARGET_COEFFICIENT, pattern,
                                         model.encode_coefficient(a + 37, max(0, b - 21), c + 9, (base + 3) % 8 or 1))])
    around(event, [lambda: stream.config(model.TARGET_COEFFICIENT, pattern, image.coefficient(pattern))])
    event = next(events)
    inner, outer = pair_of(event)
    pattern_zero = (outer.mask << 4) | inner.mask
    around(event, [lambda: stream.config(model.TARGET_COEFFICIENT, pattern_zero, model.encode_coefficient(1, 2, 3, 0))])
    around(event, [lambda: stream.config(model.TARGET_COEFFICIENT, pattern_zero, image.coefficient(pattern_zero))])

    # Momentum entry rewritten, read back before and after
    for _ in range(2):
        event = next(events)
        inner, outer = pair_of(event)
        bend = model.bend_address(inner.slope, outer.slope)
        value = rng.randrange(1 << 16)
        around(event, [lambda: stream.config(model.TARGET_MOMENTUM, bend, value)])

    # Several packets in a row between two crossings
    event = next(events)
    inner, outer = pair_of(event)
    pattern_row = (outer.mask << 4) | inner.mask
    bend_row = model.bend_address(inner.slope, outer.slope)
    around(event, [
        lambda: stream.config(model.TARGET_MOMENTUM, bend_row, 0xA55A),
        lambda: stream.config(model.TARGET_COEFFICIENT, pattern_row, model.encode_coefficient(200, 100, 300, 5)),
        lambda: stream.register(model.REGISTER_STRIP_WINDOW, 3),
    ])
    around(event, [
        lambda: stream.config(model.TARGET_COEFFICIENT, pattern_row, image.coefficient(pattern_row)),
        lambda: stream.config(model.TARGET_MOMENTUM, bend_row, image.momentum(bend_row)),
    ])

    # Registers
    event = next(events)
    around(event, [lambda: stream.register(model.REGISTER_STRIP_WINDOW, 0)])
    around(event, [lambda: stream.register(model.REGISTER_STRIP_WINDOW, 2)])
    event = next(events)
    around(event, [lambda: stream.register(model.REGISTER_RUN_ENABLE, 0)])
    around(event, [lambda: stream.register(model.REGISTER_RUN_ENABLE, 1)])
    event = next(events)
    around(event, [lambda: stream.register(model.REGISTER_FLAG_CLEAR, 0)])
    around(event, [lambda: stream.register(model.REGISTER_CLOSE_THRESHOLD, 0)])

    # Targets and addresses that write nothing
    event = next(events)
    inner, outer = pair_of(event)
    around(event, [
        lambda: stream.config(0, inner.slope & 0xFF, model.encode_window(300, 320, -2, 2)),
        lambda: stream.config(6, inner.slope & 0xFF, model.encode_window(300, 320, -2, 2)),
        lambda: stream.config(7, (outer.mask << 4) | inner.mask, 0),
        lambda: stream.config(model.TARGET_REGISTER, 0x80, 0, junk=False),
        lambda: stream.config(model.TARGET_REGISTER, 0x41, 0, junk=False),
        lambda: stream.config(model.TARGET_REGISTER, 0x04, 0, junk=False),
    ])
    for event in filler[:]:
        stream.crossing(event, 3)
    return stream


def run_core_reset():
    stream = Stream("core_reset", 505)
    rng = stream.rng
    events = [physics_event(rng) for _ in range(150)]
    start(stream, events, strip_window=2)
    pool = iter(events)

    def traffic(count, spacing=3):
        for _ in range(count):
            stream.crossing(next(pool), spacing)

    traffic(12)
    # Pulse while crossings are in flight; the word at the assertion edge is left out
    for pulse, (length, offset, first_word) in enumerate(((12, 1, "crossing"), (16, 2, "config"), (25, 0, "crossing"))):
        traffic(6)
        stream.cursor += offset
        first_low = stream.cursor
        for line in range(first_low + 2, first_low + length + 3, 4):
            stream.word(0, physics_event(rng).data() | (0x123 << 512), line=line)
        stream.cursor = first_low
        stream.reset(length)
        # Crossings found later show that a packet at the first allowed edge was taken
        if first_word == "crossing":
            stream.crossing(next(pool))
        stream.register(model.REGISTER_RUN_ENABLE, 1)
        if pulse == 2:
            stream.register(model.REGISTER_STRIP_WINDOW, 2)
        stream.register(model.REGISTER_FLAG_CLEAR, 0)
        traffic(14, 3 + pulse)
    traffic(10)

    # Table packets at the reset's own edge
    stream.idle(20)
    reset_edge_packets(stream)
    return stream


def run_rpc_reset():
    stream = Stream("rpc_reset", 606)
    rng = stream.rng
    events = [physics_event(rng) for _ in range(160)]
    start(stream, events, strip_window=1)
    pool = iter(events)
    for length, spacing in ((4, 3), (6, 4)):
        for _ in range(20):
            stream.crossing(next(pool), spacing)
        fall_line = math.floor((model.clk_edge_time(stream.cursor) - model.RPC_PHASE_NS) / model.RPC_PERIOD_NS)
        stream.rpc_reset(fall_line, length)

        # The RPC side samples rpc_rst_n high at two edges and at its combining flop, and the next edge takes a map
        stream.release_maps.append(fall_line + length + 3)

        # A map sent while rpc_rst_n is low must be dropped, so its crossing misses
        victim = 16
        stream.extra_maps.append((fall_line + 2, (stream.tag + victim) % ORBIT, 2**64 - 1))
        for index in range(18):
            event = next(pool)
            if index + 1 == victim:
                event.hit_map = None
            stream.crossing(event, spacing)
        stream.register(model.REGISTER_FLAG_CLEAR, 0)
        for _ in range(20):
            stream.crossing(next(pool), spacing)
    return stream


def run_map_timing():
    stream = Stream("map_timing", 707)
    rng = stream.rng
    stream.tag = 3300
    stream.automatic_maps = False
    confirmed_events = []
    while len(confirmed_events) < 90:
        event = physics_event(rng, track_weights=(0, 3, 2, 1), ghost_chance=0.2, near_chance=0.2)
        if event.hit_map:
            confirmed_events.append(event)
    start(stream, confirmed_events)
    stream.idle(20)
    pool = iter(confirmed_events)
    maps = stream.forced_maps

    # Sweep the map's lead across the required edge
    last_line = 0
    for step in range(26):
        lead = 40.0 - 2.0 * step
        best = None
        for line in range(stream.cursor, stream.cursor + 10):
            rpc_line = round((model.clk_edge_time(line) - lead - model.RPC_PHASE_NS) / model.RPC_PERIOD_NS - 0.5)
            if rpc_line <= last_line:
                continue
            error = abs(model.clk_edge_time(line) - model.rpc_edge_time(rpc_line) - lead)
            if best is None or error < best[0]:
                best = (error, line, rpc_line)
        _, line, rpc_line = best
        event = next(pool)
        stream.crossing(event, 12, line=line)
        maps.append((rpc_line, event.tag, event.hit_map))
        last_line = rpc_line
    stream.idle(12)
    stream.register(model.REGISTER_FLAG_CLEAR, 0)
    stream.idle(12)

    def rpc_line_before(edge, lead_ns):
        return math.floor((model.clk_edge_time(edge) - lead_ns - model.RPC_PHASE_NS) / model.RPC_PERIOD_NS - 0.5)

    # Duplicate maps before the crossing, the second one wins
    event = next(pool)
    line = stream.crossing(event, 16)
    maps.append((rpc_line_before(line, 110), event.tag, 0))
    maps.append((rpc_line_before(line, 60), event.tag, event.hit_map))
    # Duplicate that may be written at the crossing's own look-up edge, where the write wins
    event = next(pool)
    for line in range(stream.cursor + 16, stream.cursor + 24):
        late_lines = [number for number in range(rpc_line_before(line, 40), rpc_line_before(line, -40))
                      if model.map_write_edges(number)[0] == line + model.LOOKUP_OFFSET]
        if late_lines:
            break
    stream.crossing(event, 16, line=line)
    maps.append((rpc_line_before(line, 60), event.tag, event.hit_map))
    maps.append((late_lines[0], event.tag, rng.getrandbits(64)))
    # Missing map, and a map whose crossing never comes
    stream.crossing(next(pool), 16)
    line = stream.crossing(next(pool), 16)
    maps.append((rpc_line_before(line, 40), (stream.tag + 500) % ORBIT, rng.getrandbits(64)))
    stream.idle(20)

    # Leads of seven and eight maps
    for newer in (7, 8):
        group = [next(pool) for _ in range(newer + 2)]
        first = stream.cursor + 30
        lines = [stream.crossing(event, 4, line=first + 4 * index) for index, event in enumerate(group)]
        # The last crossing's map goes first, then the maps of the crossings before it, in order
        order = [len(group) - 1] + list(range(len(group) - 1 - newer, len(group) - 1))
        top = min(model.latest_sure_map_line(lines[index]) + (len(order) - 1 - position)
                  for position, index in enumerate(order))
        for position, index in enumerate(order):
            maps.append((top - (len(order) - 1 - position), group[index].tag, group[index].hit_map))
        stream.idle(30)
        stream.register(model.REGISTER_FLAG_CLEAR, 0)
        stream.idle(20)

    # Tags across the orbit wrap, maps two crossings ahead
    stream.tag = 3558
    group = [next(pool) for _ in range(10)]
    first = stream.cursor + 30
    lines = [stream.crossing(event, 4, line=first + 4 * index) for index, event in enumerate(group)]
    previous = -1
    for index, event in enumerate(group):
        latest = model.latest_sure_map_line(lines[index])
        line = max(previous + 1, latest - 2)
        if line > latest:
            raise ValueError("map_timing: no room for the map of tag %d" % event.tag)
        maps.append((line, event.tag, event.hit_map))
        previous = line
    stream.idle(20)
    return stream


def run_overrun():
    stream = Stream("overrun", 808)
    rng = stream.rng
    events = [physics_event(rng) for _ in range(120)]
    start(stream, events)
    pool = iter(events)

    def crossing(spacing, without_map=False):
        event = next(pool)
        if without_map:
            event.hit_map = None
        return stream.crossing(event, spacing)

    for _ in range(6):
        crossing(3)
    # Words one and two cycles apart
    crossing(1)
    crossing(1)
    crossing(1)
    crossing(3)
    crossing(2)
    crossing(2)
    crossing(3)
    for _ in range(4):
        crossing(3)
    stream.register(model.REGISTER_FLAG_CLEAR, 0, spacing=6)
    for _ in range(4):
        crossing(3)

    # A dropped packet writes nothing
    event = next(pool)
    stream.crossing(event, 2)
    stream.config(model.TARGET_MOMENTUM, first_pick_bend(stream.image, event), 0xDEAD, spacing=1)
    stream.crossing(event, 3)
    for _ in range(3):
        crossing(3)

    # Flag cleared at the edge of a drop, the set wins
    stream.register(model.REGISTER_FLAG_CLEAR, 0)
    crossing(2)
    crossing(3)
    for _ in range(4):
        crossing(3)
    stream.register(model.REGISTER_FLAG_CLEAR, 0, spacing=6)
    for _ in range(4):
        crossing(3)

    # A crossing without a map, then both flags cleared
    crossing(3, without_map=True)
    for _ in range(5):
        crossing(3)
    stream.register(model.REGISTER_FLAG_CLEAR, 0)
    for _ in range(5):
        crossing(3)

    # A word in every cycle
    for _ in range(13):
        crossing(1)
    stream.idle(2)
    stream.register(model.REGISTER_FLAG_CLEAR, 0, spacing=4)
    for _ in range(8):
        crossing(rng.randint(3, 5))
    return stream


def run_run_enable():
    stream = Stream("run_enable", 909)
    rng = stream.rng
    events = [physics_event(rng, track_weights=(0, 1, 2, 2)) for _ in range(70)]
    pool = iter(events)
    stream.rpc_reset(0, 3)
    stream.reset(16)
    stream.idle(12)
    # Crossings before the tables are loaded
    loaded_later = [next(pool) for _ in range(10)]
    for event in loaded_later:
        stream.crossing(event, 3)
    stream.load(events)
    for _ in range(6):
        stream.crossing(next(pool), 3)
    stream.register(model.REGISTER_RUN_ENABLE, 1)
    for _ in range(10):
        stream.crossing(next(pool), 3)
    # Cleared and set again between crossings three cycles apart
    for value in (0, 1, 0xFFFE, 0x3):
        stream.crossing(next(pool), 3)
        stream.config(model.TARGET_REGISTER, model.REGISTER_RUN_ENABLE, value, junk=False)
        for _ in range(5):
            stream.crossing(next(pool), 3)
    for event in loaded_later:
        stream.crossing(event, 3)
    return stream


def run_selector():
    image = TableImage()
    stream = Stream("selector", 1010, image)
    rng = stream.rng
    codes = list(range(-12, 13))
    image.open_codes = {code & 0xFF for code in codes}
    closed_code = 100
    image.inner_override[closed_code] = model.encode_window(10, -10, 0, 0)
    image.outer_override[closed_code] = model.encode_window(10, -10, 0, 0)
    tables = image.tables()

    def segment(superlayer, pos, slope_code, mask=0xF):
        first_z = 0 if superlayer == 0 else 12
        hits = []
        for layer in range(4):
            if (mask >> layer) & 1:
                hits.append(model.clamp(round(pos + slope_code / 4 * (first_z + layer - first_z - 1.5)), 0, 1023))
            else:
                hits.append(0)
        return Segment(tuple(hits), mask, pos, slope_code, quality_of(mask) if mask else 3)

    def extrapolation(inner, outer):
        pattern = (outer.mask << 4) | inner.mask
        a, b, c, base = model.decode_coefficient(tables.coefficient[pattern])
        sum_x = model.segment_sums(inner, 0)[0] + model.segment_sums(outer, 12)[0]
        sum_zx = model.segment_sums(inner, 0)[1] + model.segment_sums(outer, 12)[1]
        slope, intercept = model.fit(a, b, c, sum_x, sum_zx)
        return intercept + 4 * slope

    def confirm_map(inner, outer, pairs):
        hit_map = 0
        for pair in pairs:
            x = extrapolation(inner[pair >> 2], outer[pair & 3])
            if 0 <= x <= 1023:
                hit_map |= 1 << (x // 16)
        return hit_map

    def dense(masks_inner=(0xF,) * 4, masks_outer=(0xF,) * 4, confirmed=()):
        centre = rng.randint(350, 650)
        slope = rng.randint(-8, 8)
        inner = [segment(0, centre + rng.randint(-60, 60), slope + rng.randint(-3, 3), masks_inner[index])
                 for index in range(4)]
        outer = [segment(1, model.clamp(centre + 3 * slope + rng.randint(-60, 60), 0, 1023),
                         slope + rng.randint(-3, 3), masks_outer[index]) for index in range(4)]
        return inner, outer, confirm_map(inner, outer, confirmed)

    events = []

    # All 16 valid and equal, then with confirmations
    inner, outer, _ = dense()
    events.append(Event(inner, outer, 0, "all equal"))
    for confirmed in ((5, 6, 9), (15, 0), (3, 12, 6, 9), tuple(range(16))):
        inner, outer, hit_map = dense(confirmed=confirmed)
        events.append(Event(inner, outer, hit_map, "quality 15 ties"))

    # Varied qualities over all 16
    for _ in range(6):
        masks_inner = [rng.choice((0xF, 0x7, 0xB, 0x3, 0x9)) for _ in range(4)]
        masks_outer = [rng.choice((0xF, 0xE, 0xD, 0x6)) for _ in range(4)]
        inner, outer, hit_map = dense(masks_inner, masks_outer, rng.sample(range(16), 3))
        events.append(Event(inner, outer, hit_map, "varied"))

    # All candidates share one segment
    for shared in range(4):
        inner, outer, hit_map = dense(confirmed=(4 * shared + 2,))
        lonely = [inner[index] if index == shared else empty_segment(rng) for index in range(4)]
        events.append(Event(lonely, outer, hit_map, "share inner"))
        lonely = [outer[index] if index == shared else empty_segment(rng) for index in range(4)]
        events.append(Event(inner, lonely, hit_map, "share outer"))

    # No valid candidate
    events.append(Event([empty_segment(rng) for _ in range(4)], [empty_segment(rng) for _ in range(4)], 0, "empty"))
    inner, outer, hit_map = dense()
    events.append(Event([segment._replace(slope=closed_code) for segment in inner], outer, hit_map, "closed"))
    inner, outer, hit_map = dense(masks_inner=(0, 0, 0, 0))
    events.append(Event(inner, outer, 2**64 - 1, "base 0"))
    inner, outer, hit_map = dense()
    events.append(Event(inner, [segment._replace(qual=0) for segment in outer], hit_map, "no outer"))

    # Quality 15 against lower ones sharing segments
    for _ in range(4):
        inner, outer, hit_map = dense(masks_inner=[rng.choice((0xF, 0x7)) for _ in range(4)],
                                      confirmed=rng.sample(range(16), 6))
        events.append(Event(inner, outer, hit_map, "mixed confirmation"))

    # Dense random crossings
    for _ in range(40):
        masks_inner = [rng.choice((0xF, 0xF, 0x7, 0xE, 0x3)) for _ in range(4)]
        masks_outer = [rng.choice((0xF, 0xF, 0x7, 0xE, 0xC)) for _ in range(4)]
        inner, outer, hit_map = dense(masks_inner, masks_outer, rng.sample(range(16), rng.randint(0, 5)))
        for index in range(4):
            if rng.random() < 0.1:
                inner[index] = empty_segment(rng)
            if rng.random() < 0.1:
                outer[index] = empty_segment(rng)
        events.append(Event(inner, outer, hit_map, "dense"))

    # Fit saturation, from coefficient entries that no geometry gives
    extreme = []
    for pattern, coefficients, pos in (
            (0xA5, (4095, 0, 0), 500),       # slope above 511
            (0x69, (0, 4095, 0), 110),       # slope near -440, inside the range
            (0x96, (0, 4095, 0), 200),       # slope below -512
            (0x5A, (0, 0, 4095), 600)):      # intercept above 2047
        # one crossing for each lane, with its slot 0 pair as the only candidate
        for pair in range(6):
            inner = [empty_segment(rng) for _ in range(4)]
            outer = [empty_segment(rng) for _ in range(4)]
            inner[pair // 4] = segment(0, pos, 0, pattern & 0xF)
            outer[pair % 4] = segment(1, pos, 0, pattern >> 4)
            extreme.append((pattern, coefficients, Event(inner, outer, 0, "saturation")))

    start(stream, events + [event for _, _, event in extreme])
    for event in events:
        stream.crossing(event, 4)
    loaded = set()
    for pattern, (a, b, c), event in extreme:
        if pattern not in loaded:
            stream.config(model.TARGET_COEFFICIENT, pattern, model.encode_coefficient(a, b, c, 7))
            loaded.add(pattern)
        stream.crossing(event, 4)

    # Confirmation beyond the plane's edges
    plane_edge_tracks(stream)
    return stream


def reset_edge_packets(stream):
    """Packets at the edge at which the core reset takes effect, which must be lost."""
    image = stream.image
    rng = stream.rng
    inner_code = 5
    outer_code = 7
    image.open_codes |= {inner_code, outer_code}
    tables = image.tables()
    closed = model.encode_window(10, -10, 0, 0)
    a, b, c, _ = model.decode_coefficient(tables.coefficient[0xFF])

    def segment(pos, slope_code):
        hits = tuple(model.clamp(round(pos + slope_code / 4 * (layer - 1.5)), 0, 1023) for layer in range(4))
        return Segment(hits, 0xF, pos, slope_code, 3)

    # Sixteen candidates of base 7 on inner entry 5 and outer entry 7, a few of them confirmed
    def wide_event():
        centre = rng.randint(300, 700)
        inner = [segment(centre + rng.randint(-40, 40), inner_code) for _ in range(4)]
        outer = [segment(centre + 15 + rng.randint(-40, 40), outer_code) for _ in range(4)]
        event = Event(inner, outer, 0)
        _, pairs = model.evaluate_pairs(event.data(), tables, 1)
        for pair in rng.sample(range(16), 3):
            x = pairs[pair].intercept + 4 * pairs[pair].slope
            if 0 <= x <= 1023:
                event.hit_map |= 1 << (x // 16)
        return event

    # Packets presented at L2, and a crossing there
    packets = [
        (model.TARGET_INNER_WINDOW, inner_code, closed),
        (model.TARGET_OUTER_WINDOW, outer_code, closed),
        (model.TARGET_COEFFICIENT, 0xFF, model.encode_coefficient(a, b, c, 0)),
        (model.TARGET_MOMENTUM, model.bend_address(inner_code, outer_code), 0xDEAD),
        (model.TARGET_REGISTER, model.REGISTER_RUN_ENABLE, 1),
        (None, 0, 0),
    ]
    events = [wide_event() for _ in packets]

    def outcome(contents, event):
        _, pairs = model.evaluate_pairs(event.data(), contents, 1)
        return model.crossing_records(pairs, event.hit_map, 1)

    # Check that each table packet, were it written, would change its crossing
    for (target, address, value), event in zip(packets, events):
        if target not in USED_DATA_BITS:
            continue
        written = image.tables()
        entries = {model.TARGET_INNER_WINDOW: written.inner_window, model.TARGET_OUTER_WINDOW: written.outer_window,
                   model.TARGET_COEFFICIENT: written.coefficient, model.TARGET_MOMENTUM: written.momentum}
        entries[target][address] = value
        if outcome(tables, event) == outcome(written, event):
            raise SystemExit("%s: the packet for target %d would not show" % (stream.name, target))

    # Load the entries, with strip_window at its reset value so that each crossing repeats across its reset
    stream.load(events)
    stream.register(model.REGISTER_STRIP_WINDOW, 1)
    for (target, address, value), event in zip(packets, events):
        stream.crossing(event, 4)
        stream.idle(20)

        # Hold rst_n low for 12 cycles (87 ns), with nothing at L1 and the word at L2
        first_low = stream.cursor
        stream.reset(12)
        if target is None:
            stream.word(0, wide_event().data() | (0x123 << 512), line=first_low + 1)
        else:
            stream.word(1, model.encode_config(target, address, value), line=first_low + 1)

        # Wait for stat_rpc_ready, then repeat the crossing with run_enable set again
        stream.idle(16)
        if target == model.TARGET_REGISTER:
            stream.crossing(event, 4)
        stream.register(model.REGISTER_RUN_ENABLE, 1)
        stream.idle(12)
        stream.crossing(event, 4)

        # Rewrite the entry, so that each case starts from the loaded tables
        if target in USED_DATA_BITS:
            stream.config(target, address, entry_value(image, target, address))


def plane_edge_tracks(stream):
    """Tracks that cross the RPC plane just outside strips 0 to 63."""
    image = stream.image
    image.open_codes |= {0}
    tables = image.tables()
    full = 2**64 - 1

    # One candidate per crossing, pair 0 with all eight hits
    def track(inner_hits, outer_hits, hit_map):
        inner = Segment(tuple(inner_hits), 0xF, sum(inner_hits) // 4, 0, 3)
        outer = Segment(tuple(outer_hits), 0xF, sum(outer_hits) // 4, 0, 3)
        return Event([inner] + [EMPTY_SEGMENT] * 3, [outer] + [EMPTY_SEGMENT] * 3, hit_map, "plane edge")

    def plane_x(event):
        _, pairs = model.evaluate_pairs(event.data(), tables, 1)
        return pairs[0].intercept + 4 * pairs[0].slope

    # Find equal inner hits over outer hits at one end, whose fit reaches the plane at x
    def reaching(x, hit_map):
        outer_hit = 0 if x < 512 else 1012
        for inner_hit in range(1024):
            event = track((inner_hit,) * 4, (outer_hit,) * 4, hit_map)
            if plane_x(event) == x:
                return event
        raise SystemExit("%s: no track reaches x = %d" % (stream.name, x))

    # Crossings by strip_window, each with whether it must be confirmed
    groups = [
        (1, [(track((3, 3, 3, 3), (2, 2, 2, 2), 1 << 0), True),
             (reaching(-16, 1 << 0), True),
             (reaching(-1, 1 << 1), False),
             (reaching(-17, full), False),
             (reaching(1024, 1 << 63), True),
             (reaching(1039, 1 << 63), True),
             (reaching(1040, full), False),
             (reaching(0, 1 << 0), True),
             (reaching(1023, 1 << 63), True)]),
        (0, [(reaching(-1, full), False),
             (reaching(1024, full), False),
             (reaching(0, 1 << 0), True),
             (reaching(1023, 1 << 63), True)]),
        (2, [(reaching(-32, 1 << 0), True),
             (reaching(-33, full), False),
             (reaching(1055, 1 << 63), True),
             (reaching(1056, full), False)]),
        (3, [(reaching(-48, 1 << 0), True),
             (reaching(-49, full), False),
             (reaching(1071, 1 << 63), True),
             (reaching(1072, full), False),
             (track((500,) * 4, (0,) * 4, full), False),
             (track((520,) * 4, (1023,) * 4, full), False)]),
    ]
    for strip_window, cases in groups:
        for event, confirmed in cases:
            _, pairs = model.evaluate_pairs(event.data(), tables, 1)
            if not pairs[0].valid or model.confirm(pairs[0].slope, pairs[0].intercept, event.hit_map,
                                                   strip_window) != confirmed:
                raise SystemExit("%s: x = %d at strip_window %d is not as intended"
                                 % (stream.name, plane_x(event), strip_window))

    stream.load([event for _, cases in groups for event, _ in cases])
    for strip_window, cases in groups:
        stream.register(model.REGISTER_STRIP_WINDOW, strip_window)
        for event, _ in cases:
            stream.crossing(event, 4)


# Runs of the ECO revision

def eco_outcome(tables, event, close_threshold, strip_window=1):
    """Records of a crossing at a threshold, where 16 gives the base revision's rule."""
    _, pairs = model.evaluate_pairs(event.data(), tables, 1)
    return model.crossing_records(pairs, event.hit_map or 0, strip_window, close_threshold)


def run_eco_threshold():
    image = TableImage()
    stream = Stream("eco_threshold", 1111, image, "eco")
    rng = stream.rng
    codes = range(-12, 13)
    image.open_codes = {code & 0xFF for code in codes}
    tables = image.tables()

    def segment(superlayer, pos, slope_code, mask):
        first_z = 0 if superlayer == 0 else 12
        hits = []
        for layer in range(4):
            if (mask >> layer) & 1:
                hits.append(model.clamp(round(pos + slope_code / 4 * (layer - 1.5)), 0, 1023))
            else:
                hits.append(0)
        return Segment(tuple(hits), mask, pos, slope_code, quality_of(mask))

    # Draw crossings with two to four inner segments on few outer ones, so that pairs share outer segments
    def close_event():
        centre = rng.randint(300, 700)
        slope = rng.randint(-8, 8)
        masks = (0xF, 0xF, 0x7, 0xE, 0xB, 0x3, 0x9, 0x1, 0x8)
        inner = [segment(0, centre + rng.randint(-90, 90), slope + rng.randint(-3, 3), rng.choice(masks))
                 for _ in range(rng.randint(2, 4))]
        outer = [segment(1, model.clamp(centre + 3 * slope + rng.randint(-90, 90), 0, 1023),
                         slope + rng.randint(-3, 3), rng.choice(masks)) for _ in range(rng.randint(1, 2))]
        inner += [empty_segment(rng) for _ in range(4 - len(inner))]
        outer += [empty_segment(rng) for _ in range(4 - len(outer))]
        rng.shuffle(outer)
        hit_map = 0
        for _ in range(rng.randint(0, 6)):
            hit_map |= 1 << rng.randrange(12, 52)
        return Event(inner, outer, hit_map)

    # Find a crossing whose picks differ between two thresholds
    def differing(first, second, note):
        for _ in range(200000):
            event = close_event()
            if eco_outcome(tables, event, first) != eco_outcome(tables, event, second):
                event.note = note
                return event
        raise SystemExit("eco_threshold: no crossing found for %s" % note)

    def at(threshold):
        return differing(threshold, threshold + 1, "quality at %d" % threshold)

    def below(threshold):
        return differing(threshold, threshold - 1, "quality below %d" % threshold)

    # Quality 8 does not occur, because a valid candidate has a base quality of 1 or more
    groups = {
        "reset value": [at(15), at(15), below(15), below(15), differing(15, 0, "15 against 0")],
        "threshold 8": [below(8), below(8), at(9), differing(8, 16, "8 against base")],
        "threshold 0": [differing(0, 16, "0 against base"), differing(0, 16, "0 against base"), at(1)],
        "threshold 12": [at(12), below(12)],
    }
    steps = [(9, 10, at(9)), (10, 7, differing(10, 7, "10 against 7")), (7, 0, differing(7, 0, "7 against 0")),
             (0, 15, differing(0, 15, "0 against 15")), (15, 14, at(14)), (14, 15, at(14))]
    events = [event for group in groups.values() for event in group] + [event for _, _, event in steps]

    # Crossings are four cycles apart, so that every crossing gets its map
    # Reset value 15 after power-up
    start(stream, events)
    for event in groups["reset value"]:
        stream.crossing(event, 4)

    # Fixed thresholds, with every ignored data bit set on one write
    stream.config(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, 8, junk=True)
    for event in groups["threshold 8"]:
        stream.crossing(event, 4)
    stream.config(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, 12, junk=False)
    for event in groups["threshold 12"]:
        stream.crossing(event, 4)

    # Threshold writes between back-to-back crossings of the same contents
    stream.config(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, steps[0][0], junk=False)
    for before, after, event in steps:
        stream.crossing(event, 3)
        stream.config(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, after, junk=False)
        stream.crossing(event, 4)
        # Packets that must not reach the threshold
        stream.config(model.TARGET_REGISTER, 0x80 | model.REGISTER_CLOSE_THRESHOLD, before, junk=False)
        stream.config(6, model.REGISTER_CLOSE_THRESHOLD, before, junk=False)
        stream.crossing(event, 4)

    # Threshold 0 keeps every candidate that shares only its outer segment
    stream.config(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, 0, junk=False)
    for event in groups["threshold 0"]:
        stream.crossing(event, 4)

    # A core reset restores 15 before any threshold write
    stream.idle(16)
    stream.reset(12)
    stream.register(model.REGISTER_RUN_ENABLE, 1)
    stream.idle(12)
    for event in groups["reset value"] + groups["threshold 0"]:
        stream.crossing(event, 4)
    stream.config(model.TARGET_REGISTER, model.REGISTER_CLOSE_THRESHOLD, 0, junk=False)
    for event in groups["reset value"]:
        stream.crossing(event, 4)
    return stream


def eco_copy(run, close_threshold=None):
    """The base run's stimulus, checked against the ECO revision."""
    def run_eco():
        stream = run() if close_threshold is None else run(close_threshold=close_threshold)
        stream.name = ECO_PREFIX + stream.name
        stream.revision = "eco"
        return stream
    return run_eco


RUNS = {
    "workload": run_workload,
    "spacing4": run_spacing4,
    "mixed": run_mixed,
    "config": run_config,
    "core_reset": run_core_reset,
    "rpc_reset": run_rpc_reset,
    "map_timing": run_map_timing,
    "overrun": run_overrun,
    "run_enable": run_run_enable,
    "selector": run_selector,
}

ECO_RUNS = {ECO_PREFIX + name: eco_copy(run) for name, run in RUNS.items()}
ECO_RUNS[ECO_PREFIX + "workload"] = eco_copy(run_workload, close_threshold=11)
ECO_RUNS[ECO_PREFIX + "spacing4"] = eco_copy(run_spacing4, close_threshold=13)
ECO_RUNS[ECO_PREFIX + "threshold"] = run_eco_threshold


# Files and checks

def stream_episodes(stream, clk_lines):
    rpc_length = max(list(stream.rpc_low) + [0]) + 2
    return model.reset_episodes([line[0] for line in clk_lines],
                                [0 if line in stream.rpc_low else 1 for line in range(rpc_length)])


def build(stream):
    clk_lines = stream.clk_lines()
    _, first_pass = model.simulate(clk_lines, stream.rpc_lines([]), stream.revision)
    accepted = [crossing.e0 for crossing in first_pass.crossings]
    episodes = stream_episodes(stream, clk_lines)

    # Give the map sent just after an RPC release to the first crossing clear of the reset
    for line in stream.release_maps:
        low, high = model.map_schedule(line, episodes)
        for e0 in accepted:
            event = stream.events.get(e0)
            if (event is not None and e0 + 4 >= high
                    and not any(episode.touches(e0 + 4, e0 + 8) for episode in episodes)):
                event.hit_map = event.hit_map or 1
                stream.forced_maps.append((line, event.tag, event.hit_map))
                break

    if stream.automatic_maps:
        maps, skipped = assign_maps(stream, accepted)
    else:
        maps, skipped = sorted(stream.forced_maps + stream.extra_maps), 0
    rpc_lines = stream.rpc_lines(maps)
    expected, simulation = model.simulate(clk_lines, rpc_lines, stream.revision)
    return clk_lines, rpc_lines, expected, simulation, maps, skipped


def differing_neighbours(expected, spacing):
    """Neighbours at the given spacing whose third picks differ in every field, and whose three picks do."""
    third = 0
    every = 0
    for first, second in zip(expected, expected[1:]):
        if second.e0 - first.e0 != spacing or first.contents_dont_care or second.contents_dont_care:
            continue
        differs = [first.records[rank].found and second.records[rank].found
                   and all(a != b for a, b in zip(first.records[rank][1:], second.records[rank][1:]))
                   for rank in range(3)]
        third += differs[2]
        every += all(differs)
    return third, every


def pass_then_fail(simulation):
    count = 0
    for first, second in zip(simulation.crossings, simulation.crossings[1:]):
        if second.e0 - first.e0 == 3 and any(first.pairs[pair].passed and not second.pairs[pair].passed
                                             for pair in range(12, 16)):
            count += 1
    return count


def summary(name, clk_lines, rpc_lines, expected, simulation, maps, skipped):
    ranks = sum(item.ranks for item in expected)
    found = sum(record.found for item in expected for record in item.records[:item.ranks])
    confirmed = sum(record.found and record.quality >= 8 for item in expected for record in item.records[:item.ranks])
    configs = len(simulation.accepted) - len(simulation.crossings)
    contents_x = sum(item.contents_dont_care for item in expected)
    flags_x = sum(item.flags_dont_care for item in expected)
    misses = sum(1 for crossing in simulation.crossings if True not in crossing.matched)
    pairs_passed = sum(pair.passed for crossing in simulation.crossings for pair in crossing.pairs)
    pairs_tested = 16 * len(simulation.crossings)
    lines = [
        "%s: %d clk cycles, %d rpc cycles, %d crossings, %d configuration packets, %d dropped words"
        % (name, len(clk_lines), len(rpc_lines), len(expected), configs, len(simulation.dropped)),
        "    ranks out %d, found %d, confirmed %d; maps sent %d, crossings without a map %d, not sent %d"
        % (ranks, found, confirmed, len(maps), misses, skipped),
        "    pairs passed %d of %d; contents don't care %d, flags don't care %d"
        % (pairs_passed, pairs_tested, contents_x, flags_x),
    ]
    return lines


CONTENTS_DONT_CARE_ALLOWED = {"core_reset", "rpc_reset", "map_timing"}


def close_pair_changes(clk_lines, rpc_lines, expected):
    """Crossings whose records the close-pair rule changes against the base revision."""
    base, _ = model.simulate(clk_lines, rpc_lines, "base")
    return sum(1 for eco, plain in zip(expected, base)
               if not eco.contents_dont_care and eco.records[:eco.ranks] != plain.records[:plain.ranks])


def generate(name, directory):
    stream = {**RUNS, **ECO_RUNS}[name]()
    clk_lines, rpc_lines, expected, simulation, maps, skipped = build(stream)
    for line in summary(name, clk_lines, rpc_lines, expected, simulation, maps, skipped):
        print(line)

    # Hold every run to the limits of the testbench and to its purpose
    problems = []
    purpose = name
    if name.startswith(ECO_PREFIX):
        purpose = name[len(ECO_PREFIX):]
        changed = close_pair_changes(clk_lines, rpc_lines, expected)
        print("    crossings changed by the close-pair rule: %d" % changed)
        if purpose in ("workload", "spacing4", "threshold") and changed < 10:
            problems.append("too few crossings changed by the close-pair rule")
    if len(clk_lines) > MAX_CLK_LINES or len(rpc_lines) > MAX_RPC_LINES or len(expected) > MAX_CROSSINGS:
        problems.append("too long for the testbench")
    if any(item.contents_dont_care for item in expected) and purpose not in CONTENTS_DONT_CARE_ALLOWED:
        problems.append("contents don't care outside the reset and map timing runs")
    if purpose in ("workload", "spacing4"):
        spacing = 3 if purpose == "workload" else 4
        third, every = differing_neighbours(expected, spacing)
        print("    neighbours %d cycles apart differing in every field: third pick %d, all three picks %d"
              % (spacing, third, every))
        if third < 20:
            problems.append("too few neighbours that differ in every field")
    if purpose == "workload":
        count = pass_then_fail(simulation)
        print("    neighbours with a pair 12 to 15 passing and then failing: %d" % count)
        if count < 50:
            problems.append("too few pairs 12 to 15 that pass and then fail")
    if problems:
        raise SystemExit("%s: %s" % (name, "; ".join(problems)))

    model.write_hex(os.path.join(directory, name + "_clk.hex"),
                    [model.pack_clk_line(line) for line in clk_lines], CLK_DIGITS)
    model.write_hex(os.path.join(directory, name + "_rpc.hex"),
                    [model.pack_rpc_line(line) for line in rpc_lines], RPC_DIGITS)
    model.write_hex(os.path.join(directory, name + "_exp.hex"),
                    [model.pack_expected(item) for item in expected], EXPECTED_DIGITS)


def main():
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    parser = argparse.ArgumentParser(description="Write the case files of the testbench runs.")
    parser.add_argument("--out", default=os.path.normpath(default), help="output directory")
    parser.add_argument("--eco", action="store_true",
                        help="write the runs of the ECO revision (%s) instead" % ", ".join(ECO_RUNS))
    parser.add_argument("runs", nargs="*", help="runs to write (default: all of %s)" % ", ".join(RUNS))
    arguments = parser.parse_args()
    runs = ECO_RUNS if arguments.eco else RUNS
    unknown = [name for name in arguments.runs if name not in runs]
    if unknown:
        parser.error("unknown run %s" % ", ".join(unknown))
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs or list(runs):
        generate(name, arguments.out)
    print("case files written to %s" % arguments.out)


if __name__ == "__main__":
    main()
