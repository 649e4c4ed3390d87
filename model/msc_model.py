"""melitaea_msc reference model"""

import math
import sys
from collections import namedtuple

CLK_PERIOD_NS = 7.272
RPC_PERIOD_NS = 24.95
RPC_PHASE_NS = 3.0

# Distance in ns below which an asynchronous input change and a sampling edge
# are taken to be resolved either way.
SAMPLE_MARGIN_NS = 1.0

TARGET_INNER_WINDOW = 1
TARGET_OUTER_WINDOW = 2
TARGET_COEFFICIENT = 3
TARGET_MOMENTUM = 4
TARGET_REGISTER = 5

REGISTER_RUN_ENABLE = 0
REGISTER_STRIP_WINDOW = 1
REGISTER_CLOSE_THRESHOLD = 2
REGISTER_FLAG_CLEAR = 3

CLOSE_THRESHOLD_RESET = 15

REVISIONS = ("base", "eco")

FLAG_CLEAR_OFFSET = 5
LATENCY = 14
LOOKUP_OFFSET = 5
RANK0_OFFSET = 12


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Data formats

Segment = namedtuple("Segment", "hits mask pos slope qual")

EMPTY_SEGMENT = Segment((0, 0, 0, 0), 0, 0, 0, 0)


def decode_segment(word):
    hits = tuple((word >> (10 * layer)) & 0x3FF for layer in range(4))
    return Segment(hits, (word >> 40) & 0xF, (word >> 44) & 0x3FF,
                   signed(word >> 54, 8), (word >> 62) & 0x3)


def encode_segment(segment):
    word = 0
    for layer, hit in enumerate(segment.hits):
        word |= (hit & 0x3FF) << (10 * layer)
    word |= (segment.mask & 0xF) << 40
    word |= (segment.pos & 0x3FF) << 44
    word |= (segment.slope & 0xFF) << 54
    word |= (segment.qual & 0x3) << 62
    return word


def decode_crossing(data):
    inner = [decode_segment(data >> (64 * index)) for index in range(4)]
    outer = [decode_segment(data >> (64 * (index + 4))) for index in range(4)]
    return inner, outer, (data >> 512) & 0xFFF


def encode_crossing(inner, outer, tag):
    data = 0
    for index, segment in enumerate(list(inner) + list(outer)):
        data |= encode_segment(segment) << (64 * index)
    return data | ((tag & 0xFFF) << 512)


def encode_config(target, address, value):
    return (target & 0x7) | ((address & 0xFF) << 8) | ((value & (2**64 - 1)) << 64)


def decode_window(entry):
    return (signed(entry, 10), signed(entry >> 10, 10),
            signed(entry >> 20, 6), signed(entry >> 26, 6))


def encode_window(pos_low, pos_high, slope_low, slope_high):
    return ((pos_low & 0x3FF) | ((pos_high & 0x3FF) << 10)
            | ((slope_low & 0x3F) << 20) | ((slope_high & 0x3F) << 26))


def decode_coefficient(entry):
    return entry & 0xFFF, (entry >> 12) & 0xFFF, (entry >> 24) & 0xFFF, (entry >> 36) & 0x7


def encode_coefficient(a, b, c, base):
    return (a & 0xFFF) | ((b & 0xFFF) << 12) | ((c & 0xFFF) << 24) | ((base & 0x7) << 36)


def pattern_layers(pattern):
    inner = [layer for layer in range(4) if (pattern >> layer) & 1]
    outer = [12 + layer for layer in range(4) if (pattern >> (4 + layer)) & 1]
    return inner + outer


def exact_coefficients(pattern):
    from fractions import Fraction
    layers = pattern_layers(pattern)
    count = len(layers)
    sum_z = sum(layers)
    sum_zz = sum(z * z for z in layers)
    determinant = count * sum_zz - sum_z * sum_z
    if determinant == 0:
        return None
    return (Fraction(count, determinant), Fraction(sum_z, determinant),
            Fraction(sum_zz, determinant))


def coefficient_entry(pattern, base):
    """Table entry as software loads it, coefficients rounded to the nearest unit."""
    if pattern & 0xF == 0 or pattern >> 4 == 0:
        return encode_coefficient(0, 0, 0, 0)
    a, b, c = exact_coefficients(pattern)
    return encode_coefficient(math.floor(a * 2**17 + 0.5), math.floor(b * 2**14 + 0.5),
                              math.floor(c * 2**10 + 0.5), base)


# Processing

def segment_sums(segment, first_z):
    sum_x = 0
    sum_zx = 0
    for layer in range(4):
        if (segment.mask >> layer) & 1:
            sum_x += segment.hits[layer]
            sum_zx += (first_z + layer) * segment.hits[layer]
    return sum_x, sum_zx


def window_test(inner, outer, inner_entry, outer_entry):
    inner_pos_low, inner_pos_high, inner_slope_low, inner_slope_high = decode_window(inner_entry)
    outer_pos_low, outer_pos_high, outer_slope_low, outer_slope_high = decode_window(outer_entry)
    pos_difference = outer.pos - inner.pos
    slope_difference = outer.slope - inner.slope
    inner_test = (inner_pos_low <= pos_difference <= inner_pos_high
                  and inner_slope_low <= slope_difference <= inner_slope_high)
    outer_test = (outer_pos_low <= -pos_difference <= outer_pos_high
                  and outer_slope_low <= -slope_difference <= outer_slope_high)
    return inner_test and outer_test


def fit(a, b, c, sum_x, sum_zx):
    slope = clamp((a * sum_zx - 8 * b * sum_x) >> 15, -512, 511)
    intercept = clamp((16 * c * sum_x - b * sum_zx) >> 14, -2048, 2047)
    return slope, intercept


def confirm(slope, intercept, hit_map, strip_window):
    position = intercept + 4 * slope
    strip = position // 16
    low = max(0, strip - strip_window)
    high = min(63, strip + strip_window)
    if low > high:
        return False
    mask = ((1 << (high - low + 1)) - 1) << low
    return (hit_map & mask) != 0


def bend_address(inner_slope, outer_slope):
    return clamp(outer_slope - inner_slope, -128, 127) & 0xFF


def select(valid, quality, close_threshold=None):
    """Three picks; close_threshold is None in the base revision."""
    valid = list(valid)
    picks = []
    for _ in range(3):
        best = None
        for index in range(16):
            if valid[index] and (best is None or quality[index] > quality[best]):
                best = index
        picks.append(best)
        if best is not None:
            for index in range(16):
                if index >> 2 == best >> 2:
                    valid[index] = False
                elif index & 3 == best & 3:
                    # Close-pair rule of the ECO revision
                    if close_threshold is None or quality[index] < close_threshold:
                        valid[index] = False
    return picks


Pair = namedtuple("Pair", "passed valid base slope intercept bend momentum_entry")

Record = namedtuple("Record", "found inner outer quality position slope bend momentum")

NOT_FOUND = Record(0, 0, 0, 0, 0, 0, 0, 0)


class Tables:
    def __init__(self):
        self.inner_window = [None] * 256
        self.outer_window = [None] * 256
        self.coefficient = [None] * 256
        self.momentum = [None] * 256


def evaluate_pairs(data, tables, run_enable):
    """Everything of a crossing that does not depend on its map."""
    inner, outer, tag = decode_crossing(data)
    inner_sums = [segment_sums(segment, 0) for segment in inner]
    outer_sums = [segment_sums(segment, 12) for segment in outer]
    pairs = []
    for pair in range(16):
        i, o = pair >> 2, pair & 3
        passed = False
        if run_enable and inner[i].qual and outer[o].qual:
            inner_entry = tables.inner_window[inner[i].slope & 0xFF]
            outer_entry = tables.outer_window[outer[o].slope & 0xFF]
            if inner_entry is None or outer_entry is None:
                raise ModelError("tag %d pair %d reads an unloaded window entry" % (tag, pair))
            passed = window_test(inner[i], outer[o], inner_entry, outer_entry)
        if not passed:
            pairs.append(Pair(False, False, 0, 0, 0, 0, None))
            continue
        pattern = (outer[o].mask << 4) | inner[i].mask
        entry = tables.coefficient[pattern]
        if entry is None:
            raise ModelError("tag %d pair %d reads unloaded coefficient entry %d" % (tag, pair, pattern))
        a, b, c, base = decode_coefficient(entry)
        sum_x = inner_sums[i][0] + outer_sums[o][0]
        sum_zx = inner_sums[i][1] + outer_sums[o][1]
        slope, intercept = fit(a, b, c, sum_x, sum_zx)
        bend = bend_address(inner[i].slope, outer[o].slope)
        pairs.append(Pair(True, base != 0, base, slope, intercept, bend, tables.momentum[bend]))
    return tag, pairs


def crossing_records(pairs, hit_map, strip_window, close_threshold=None):
    quality = [0] * 16
    for index, pair in enumerate(pairs):
        if pair.valid:
            confirmed = confirm(pair.slope, pair.intercept, hit_map, strip_window)
            quality[index] = (int(confirmed) << 3) | pair.base
    picks = select([pair.valid for pair in pairs], quality, close_threshold)
    records = []
    for pick in picks:
        if pick is None:
            records.append(NOT_FOUND)
            continue
        pair = pairs[pick]
        if pair.momentum_entry is None:
            raise ModelError("pick %d reads unloaded momentum entry %d" % (pick, pair.bend))
        records.append(Record(1, pick >> 2, pick & 3, quality[pick], pair.intercept, pair.slope,
                              (pair.momentum_entry >> 8) & 0xFF, pair.momentum_entry & 0xFF))
    return tuple(records)


# Timing convention

def clk_edge_time(edge):
    return (edge + 0.5) * CLK_PERIOD_NS


def rpc_edge_time(edge):
    return (edge + 0.5) * RPC_PERIOD_NS + RPC_PHASE_NS


def first_clk_edge_after(time):
    edge = max(0, math.floor(time / CLK_PERIOD_NS - 0.5))
    while clk_edge_time(edge) <= time:
        edge += 1
    return edge


def first_rpc_edge_after(time):
    edge = max(0, math.floor((time - RPC_PHASE_NS) / RPC_PERIOD_NS - 0.5))
    while rpc_edge_time(edge) <= time:
        edge += 1
    return edge


def map_write_edges(sample_edge):
    """Earliest and latest clk edge at which a map sampled at rpc edge R0 enters the buffer."""
    first = first_clk_edge_after(rpc_edge_time(sample_edge + 1))
    return first + 2, first + 3


def latest_sure_map_line(e0):
    """Latest rpc line whose map is in the buffer by E4 of a crossing at E0, whatever the phase."""
    line = math.floor((clk_edge_time(e0) - RPC_PHASE_NS) / RPC_PERIOD_NS)
    while line >= 0 and map_write_edges(line)[1] > e0 + 4:
        line -= 1
    return line


# Reset episodes of the RPC path

class Episode:
    """One interval with rst_n or rpc_rst_n low, seen from both clocks."""

    def __init__(self, fall_time, rise_time):
        if fall_time is None:
            self.fall_edge = 0
            self.rpc_fall = None
            self.rpc_fall_high = None
        else:
            self.fall_edge = first_clk_edge_after(fall_time)
            self.rpc_fall = first_rpc_edge_after(fall_time)
            self.rpc_fall_high = self.rpc_fall
            if rpc_edge_time(self.rpc_fall) - fall_time < SAMPLE_MARGIN_NS:
                self.rpc_fall_high += 1
        # Two synchronizer stages and the combining flop on each side
        self.assert_low = self.fall_edge + 2
        self.assert_high = self.fall_edge + 3

        # RPC side release, one edge later if the rise is close to an edge
        first_high = first_rpc_edge_after(rise_time)
        self.rpc_release_low = first_high + 2
        self.rpc_release_high = first_high + 2
        if rpc_edge_time(first_high) - rise_time < SAMPLE_MARGIN_NS:
            self.rpc_release_high += 1

        # Core side release and stat_rpc_ready
        core_inputs_high = first_clk_edge_after(rise_time) + 2
        synchronized = first_clk_edge_after(rpc_edge_time(self.rpc_release_low)) + 2
        self.ready_low = max(core_inputs_high, synchronized)
        self.ready_high = first_clk_edge_after(rpc_edge_time(self.rpc_release_high)) + 6

    def lookup_state(self, edge):
        if self.fall_edge <= edge <= self.assert_high or self.ready_low <= edge <= self.ready_high:
            return "uncertain"
        if self.assert_high < edge < self.ready_low:
            return "reset"
        return None

    def touches(self, first, last):
        return first <= self.ready_high and last >= self.fall_edge


def reset_episodes(rst_n, rpc_rst_n):
    """Intervals in time at which rst_n and rpc_rst_n are not both high."""
    changes = set()
    for line in range(1, len(rst_n)):
        if rst_n[line] != rst_n[line - 1]:
            changes.add(line * CLK_PERIOD_NS)
    for line in range(1, len(rpc_rst_n)):
        if rpc_rst_n[line] != rpc_rst_n[line - 1]:
            changes.add(line * RPC_PERIOD_NS + RPC_PHASE_NS)
    if rpc_rst_n:
        changes.add(RPC_PHASE_NS)
    changes.add(len(rst_n) * CLK_PERIOD_NS)
    changes.add(len(rpc_rst_n) * RPC_PERIOD_NS + RPC_PHASE_NS)

    def level(time):
        clk_line = math.floor(time / CLK_PERIOD_NS + 1e-9)
        rpc_line = math.floor((time - RPC_PHASE_NS) / RPC_PERIOD_NS + 1e-9)
        clk_value = rst_n[clk_line] if clk_line < len(rst_n) else 1
        rpc_value = 0 if rpc_line < 0 else (rpc_rst_n[rpc_line] if rpc_line < len(rpc_rst_n) else 1)
        return clk_value & rpc_value

    episodes = []
    fall = None
    low = True
    for time in sorted(changes):
        now = level(time)
        if low and now:
            episodes.append(Episode(fall, time))
            low = False
        elif not low and not now:
            fall = time
            low = True
    if low:
        raise ModelError("a reset input is still low at the end of the stimulus")
    return episodes


def map_schedule(line, episodes):
    """Write edge interval of a map sent on an rpc line, or None when a reset drops it."""
    for episode in episodes:
        if episode.rpc_fall is not None and episode.rpc_fall - 4 <= line <= episode.rpc_fall_high + 1:
            raise ModelError("map at rpc line %d is too close to a reset" % line)
        first_dropped = -1 if episode.rpc_fall is None else episode.rpc_fall_high + 2
        if first_dropped <= line <= episode.rpc_release_low:
            return None
        if episode.rpc_release_low < line <= episode.rpc_release_high:
            raise ModelError("map at rpc line %d meets an uncertain release" % line)

    # A map that reaches the FIFO while the core side is still in reset waits for its release
    low, high = map_write_edges(line)
    for episode in episodes:
        if line > episode.rpc_release_high and low <= episode.ready_high + 3:
            low = max(low, episode.ready_low + 1)
            high = max(high, episode.ready_high + 3)
        elif low <= episode.ready_low and high >= episode.fall_edge:
            raise ModelError("map at rpc line %d is written during a reset" % line)
    return low, high


# Port-level simulation

Expected = namedtuple("Expected", "e0 ranks contents_dont_care flags_dont_care overrun map_miss tag records")


class Crossing:
    def __init__(self, e0, tag, pairs, strip_window, close_threshold=None):
        self.e0 = e0
        self.tag = tag
        self.pairs = pairs
        self.strip_window = strip_window
        self.close_threshold = close_threshold
        self.maps = set()
        self.matched = set()
        self.uncertain_lookup = False
        self.flags = set()
        self.ranks = 3

    def any_valid(self):
        return any(pair.valid for pair in self.pairs)


class Scenario:
    """One possible state of the map buffer and of stat_map_miss."""

    __slots__ = ("entries", "pointer", "miss", "written", "missed")

    def __init__(self, entries, pointer, miss, written, missed):
        self.entries = entries
        self.pointer = pointer
        self.miss = miss
        self.written = written
        self.missed = missed

    def key(self):
        return (self.entries, self.pointer, self.miss, self.written, self.missed)


class Model:
    def __init__(self, clk_lines, rpc_lines, revision="base"):
        """clk_lines: (rst_n, link_valid, link_config, link_data) per clk cycle.
        rpc_lines: (rpc_rst_n, rpc_in_valid, rpc_in_tag, rpc_in_hits) per rpc_clk cycle.
        revision: "base", or "eco" for the close-pair rule and its threshold register."""
        if revision not in REVISIONS:
            raise ModelError("unknown revision %s" % revision)
        self.clk_lines = clk_lines
        self.rpc_lines = rpc_lines
        self.revision = revision
        self.close_threshold = CLOSE_THRESHOLD_RESET if revision == "eco" else None
        self.tables = Tables()
        self.crossings = []
        self.accepted = []
        self.dropped = []
        self.lost = []

    def rst_n(self, edge):
        if edge < 0:
            return 0
        return self.clk_lines[edge][0] if edge < len(self.clk_lines) else 1

    def in_reset(self, edge):
        return self.rst_n(edge - 1) == 0

    def link(self, edge):
        if edge < len(self.clk_lines):
            return self.clk_lines[edge][1:]
        return 0, 0, 0

    def schedule_maps(self, episodes):
        pending = []
        for line, (_, valid, tag, hits) in enumerate(self.rpc_lines):
            if valid:
                edges = map_schedule(line, episodes)
                if edges is not None:
                    pending.append(edges + (tag, hits))
        return pending

    def run(self):
        episodes = reset_episodes([line[0] for line in self.clk_lines],
                                  [line[0] for line in self.rpc_lines])
        pending = self.schedule_maps(episodes)
        reset_edges = [edge for edge in range(1, len(self.clk_lines) + 2)
                       if self.in_reset(edge) and not self.in_reset(edge - 1)]

        run_enable = 0
        strip_window = 1
        overrun = 0
        clear_edges = set()
        lookups = {}
        flag_checks = {}
        scenarios = [Scenario(tuple([None] * 8), 0, 0, 0, False)]
        last_edge = len(self.clk_lines) + 2 * LATENCY
        if pending:
            last_edge = max(last_edge, pending[-1][1] + 2)

        edge = 0
        while edge <= last_edge:
            reset_now = self.in_reset(edge)
            valid, config, data = self.link(edge)
            ready_before = not self.in_reset(edge - 1) and not self.in_reset(edge - 2)

            # Link port
            overrun_set = False
            # A word at the edge at which the core reset takes effect is lost
            if valid and ready_before and reset_now:
                self.lost.append(edge)
            if valid and ready_before and not reset_now:
                if self.accepted and edge - self.accepted[-1] < 3:
                    self.dropped.append(edge)
                    overrun_set = True
                else:
                    self.accepted.append(edge)
                    if config:
                        for reset_edge in reset_edges:
                            if edge < reset_edge <= edge + LATENCY:
                                raise ModelError("configuration packet at edge %d is cut by a reset" % edge)
                        run_enable, strip_window = self.configure(edge, data, run_enable, strip_window,
                                                                  clear_edges)
                    else:
                        tag, pairs = evaluate_pairs(data, self.tables, run_enable)
                        crossing = Crossing(edge, tag, pairs, strip_window, self.close_threshold)
                        self.crossings.append(crossing)
                        lookups.setdefault(edge + LOOKUP_OFFSET, []).append(crossing)
                        flag_checks.setdefault(edge + LATENCY, []).append(crossing)
                        last_edge = max(last_edge, edge + LATENCY + 1)

            # Configuration registers and flags in reset
            if reset_now:
                run_enable = 0
                strip_window = 1
                if self.revision == "eco":
                    self.close_threshold = CLOSE_THRESHOLD_RESET
            clear_now = edge in clear_edges
            overrun = 0 if reset_now else int(overrun_set or (overrun and not clear_now))

            # Map buffer and stat_map_miss
            scenarios = self.step_buffer(edge, scenarios, pending, episodes, lookups.get(edge, []),
                                         clear_now, reset_now)

            for crossing in flag_checks.get(edge, []):
                crossing.flags = {(overrun, scenario.miss) for scenario in scenarios}
            edge += 1

        # Crossings cut by a core reset
        for crossing in self.crossings:
            for reset_edge in reset_edges:
                if reset_edge > crossing.e0:
                    crossing.ranks = clamp(reset_edge - (crossing.e0 + RANK0_OFFSET), 0, 3)
                    break

        return [self.expected(crossing, episodes) for crossing in self.crossings]

    def configure(self, edge, data, run_enable, strip_window, clear_edges):
        target = data & 0x7
        address = (data >> 8) & 0xFF
        value = (data >> 64) & (2**64 - 1)
        if target == TARGET_INNER_WINDOW:
            self.tables.inner_window[address] = value & 0xFFFFFFFF
        elif target == TARGET_OUTER_WINDOW:
            self.tables.outer_window[address] = value & 0xFFFFFFFF
        elif target == TARGET_COEFFICIENT:
            self.tables.coefficient[address] = value
        elif target == TARGET_MOMENTUM:
            self.tables.momentum[address] = value & 0xFFFF
        elif target == TARGET_REGISTER:
            if address == REGISTER_RUN_ENABLE:
                run_enable = value & 1
            elif address == REGISTER_STRIP_WINDOW:
                strip_window = value & 3
            elif address == REGISTER_CLOSE_THRESHOLD and self.revision == "eco":
                self.close_threshold = value & 0xF
            elif address == REGISTER_FLAG_CLEAR:
                clear_edges.add(edge + FLAG_CLEAR_OFFSET)
        return run_enable, strip_window

    def step_buffer(self, edge, scenarios, pending, episodes, lookups, clear_now, reset_now):
        states = [episode.lookup_state(edge) for episode in episodes]
        if "uncertain" in states:
            lookup_state = "uncertain"
        elif "reset" in states:
            lookup_state = "reset"
        else:
            lookup_state = "normal"
        buffer_clear = any(edge == episode.assert_low for episode in episodes)

        result = {}
        for scenario in scenarios:
            # Possible writes at this edge
            options = [None]
            if scenario.written < len(pending):
                low, high = pending[scenario.written][:2]
                if edge >= high:
                    options = [pending[scenario.written]]
                elif edge >= low:
                    options = [None, pending[scenario.written]]

            for write in options:
                entries = list(scenario.entries)
                pointer = scenario.pointer
                missed = False
                maybe_missed = False
                hits = []

                # Look up at E5, reading the state after E4
                for crossing in lookups:
                    if lookup_state == "uncertain":
                        crossing.uncertain_lookup = True
                        maybe_missed = True
                        continue
                    if lookup_state == "reset":
                        crossing.maps.add(0)
                        continue
                    match = None
                    for index, entry in enumerate(entries):
                        if entry is not None and entry[0] == crossing.tag:
                            match = index
                    crossing.matched.add(match is not None)
                    if match is None:
                        crossing.maps.add(0)
                        missed = True
                    else:
                        crossing.maps.add(entries[match][1])
                        hits.append(match)

                # Write a map, replacing the entry of its tag if there is one
                written_index = None
                if write is not None:
                    tag, hit_map = write[2], write[3]
                    for index, entry in enumerate(entries):
                        if entry is not None and entry[0] == tag:
                            written_index = index
                    if written_index is None:
                        written_index = pointer
                        pointer = (pointer + 1) % 8
                    entries[written_index] = (tag, hit_map)

                # Invalidate used entries unless this edge wrote them
                for index in hits:
                    if index != written_index:
                        entries[index] = None

                if buffer_clear:
                    entries = [None] * 8
                    pointer = 0

                written = scenario.written + (write is not None)
                outcomes = [missed]
                if maybe_missed and not missed:
                    outcomes = [False, True]
                # Set stat_map_miss one edge after the lookup (E6)
                if reset_now:
                    miss = 0
                else:
                    miss = int(scenario.missed or (scenario.miss and not clear_now))
                for set_miss in outcomes:
                    new = Scenario(tuple(entries), pointer, miss, written, set_miss and not reset_now)
                    result[new.key()] = new
        return list(result.values())

    def expected(self, crossing, episodes):
        contents_dont_care = False
        records = (NOT_FOUND,) * 3
        touched = any(episode.touches(crossing.e0 + 4, crossing.e0 + 8) for episode in episodes)
        if (crossing.uncertain_lookup or touched) and crossing.any_valid():
            contents_dont_care = True
        else:
            outcomes = {crossing_records(crossing.pairs, hit_map, crossing.strip_window, crossing.close_threshold)
                        for hit_map in (crossing.maps or {0})}
            if len(outcomes) == 1:
                records = outcomes.pop()
            else:
                contents_dont_care = True

        flags_dont_care = crossing.ranks < 3 or len(crossing.flags) != 1
        overrun, map_miss = (0, 0) if flags_dont_care else next(iter(crossing.flags))
        return Expected(crossing.e0, crossing.ranks, contents_dont_care, flags_dont_care,
                        overrun, map_miss, crossing.tag, records)


def simulate(clk_lines, rpc_lines, revision="base"):
    model = Model(clk_lines, rpc_lines, revision)
    return model.run(), model


# Case file words

def pack_record(record):
    return ((record.found << 46) | (record.inner << 44) | (record.outer << 42) | (record.quality << 38)
            | ((record.position & 0xFFF) << 26) | ((record.slope & 0x3FF) << 16)
            | (record.bend << 8) | record.momentum)


def pack_expected(expected):
    word = (expected.e0 << 172) | (expected.ranks << 170)
    word |= (int(expected.contents_dont_care) << 169) | (int(expected.flags_dont_care) << 168)
    word |= (expected.overrun << 167) | (expected.map_miss << 166) | (expected.tag << 141)
    for rank, record in enumerate(expected.records):
        word |= pack_record(record) << (47 * rank)
    return word


def pack_clk_line(line):
    rst_n, valid, config, data = line
    return (rst_n << 526) | (valid << 525) | (config << 524) | data


def pack_rpc_line(line):
    rpc_rst_n, valid, tag, hits = line
    return (rpc_rst_n << 77) | (valid << 76) | (tag << 64) | hits


def unpack_clk_word(word):
    return (word >> 526) & 1, (word >> 525) & 1, (word >> 524) & 1, word & (2**524 - 1)


def unpack_rpc_word(word):
    return (word >> 77) & 1, (word >> 76) & 1, (word >> 64) & 0xFFF, word & (2**64 - 1)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(words)))
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def read_hex(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if not words or words[0] != len(words) - 1:
        raise ModelError("%s: header count does not match" % path)
    return words[1:]


def describe(expected):
    text = "E0 %5d tag %4d ranks %d%s%s flags %d%d" % (
        expected.e0, expected.tag, expected.ranks,
        " contents-x" if expected.contents_dont_care else "",
        " flags-x" if expected.flags_dont_care else "",
        expected.overrun, expected.map_miss)
    for rank, record in enumerate(expected.records):
        if record.found:
            text += "\n    rank %d pair %d%d q %2d pos %5d slope %4d bend %02x mom %02x" % (
                rank, record.inner, record.outer, record.quality, record.position, record.slope,
                record.bend, record.momentum)
        else:
            text += "\n    rank %d none" % rank
    return text


def main(arguments):
    revision = "base"
    if len(arguments) == 4 and arguments[1] == "--revision" and arguments[2] in REVISIONS:
        revision = arguments[2]
        arguments = arguments[:1] + arguments[3:]
    if len(arguments) != 2:
        print("usage: msc_model.py [--revision base|eco] CASE_PREFIX (for example tests/cases/workload)")
        return 2
    prefix = arguments[1]
    clk_lines = [unpack_clk_word(word) for word in read_hex(prefix + "_clk.hex")]
    rpc_lines = [unpack_rpc_word(word) for word in read_hex(prefix + "_rpc.hex")]
    expected, _ = simulate(clk_lines, rpc_lines, revision)
    for item in expected:
        print(describe(item))
    stored = read_hex(prefix + "_exp.hex")
    matches = stored == [pack_expected(item) for item in expected]
    print("%d crossings, stored expectation %s" % (len(expected), "matches" if matches else "DIFFERS"))
    return 0 if matches else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
