import os
import sys
from collections import deque
from dataclasses import dataclass, field

LANES = 6
STRIPS = 256
CHIP_STRIPS = 64
CHIPS = STRIPS // CHIP_STRIPS
PEDESTAL_WORDS = 2 * STRIPS
MAX_WIDTH = 63
SUM_LIMIT = (1 << 24) - 1

JOIN_WINDOW = 128
COMMAND_LATENCY = 100
IDLE_DISABLE = 1024
BUILDER_QUEUE = 4
COUNTER_LIMIT = 0xFFFF

# record FIFO depth, and the records that the builder may already hold when the uplink is held
RECORD_FIFO = 16
RECORD_SLACK = 4

# A record or status is taken to have left its lane this many cycles after it was written, once the
# uplink runs.
DRAIN_CYCLES = 400

# merge of strip j of a chip, and the latest start of its record on up_data, after the chip's last strip
MERGE_LATENCY = 13
RECORD_LATENCY = 40

# A disable by silence counts from the write, which acts up to COMMAND_LATENCY cycles before the model
# applies it, so the active bit is not judged this close to a start or stop.
TURN_MARGIN = COMMAND_LATENCY + 50

# the first event after a core reset carries tag 0, as its trigger number does
FIRST_TAG = 0

CONTROL = 0x000
HIT_THRESHOLD = 0x001
MIN_COUNT = 0x002
FACTORS = 0x003
STATUS = 0x004
ACCESS_DROPS = 0x005

STATUS_ACTIVE = 0x1
STATUS_DRAINED = 0x2
STATUS_OVERFLOW = 0x8
TRIGGER = 0x100
COMMAND_ERRORS = 0x101
EVENTS_DROPPED = 0x102
LANE_COUNT = 0x103

CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

HEADER_TYPE = 0xA
COUNT_TYPE = 0xE
CRC_TYPE = 0xF


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# pedestal memory words

def pack_word_a(high_pedestal, low_pedestal, bad):
    return (high_pedestal & 0x3FFF) | (low_pedestal & 0x3FFF) << 14 | int(bool(bad)) << 28


def unpack_word_a(word):
    return word & 0x3FFF, word >> 14 & 0x3FFF, bool(word >> 28 & 1)


def pack_word_b(ratio, saturation, noise):
    return (ratio & 0x7FF) | (saturation & 0x3FFF) << 11 | (noise & 0x7F) << 25


def unpack_word_b(word):
    return word & 0x7FF, word >> 11 & 0x3FFF, word >> 25 & 0x7F


@dataclass
class LaneSettings:
    hit_threshold: int = 200
    min_count: int = 16
    seed_factor: int = 10
    neighbour_factor: int = 6


# strip arithmetic

@dataclass
class CorrectedStrip:
    high: int
    low: int
    bad: bool
    hit: bool


@dataclass
class MergedStrip:
    strip: int
    value: int
    saturated: bool
    seed: bool
    neighbour: bool


def correct_strip(high_sample, low_sample, word_a, hit_threshold):
    high_pedestal, low_pedestal, bad = unpack_word_a(word_a)
    high = to_signed(high_sample - high_pedestal, 15)
    low = to_signed(low_sample - low_pedestal, 15)
    return CorrectedStrip(high, low, bad, high > hit_threshold)


def reciprocal(count):
    return (65536 + count // 2) // count


def scale_common_mode(total, count):
    return to_signed((total * reciprocal(count) + 32768) >> 16, 16)


def chip_common_mode(strips, min_count):
    good = [strip for strip in strips if not strip.bad and not strip.hit]
    count = len(good)
    if count == 0 or count < min_count:
        return 0, 0, True
    high = scale_common_mode(sum(strip.high for strip in good), count)
    low = scale_common_mode(sum(strip.low for strip in good), count)
    return high, low, False


def merge_strip(index, strip, word_b, common_high, common_low, settings):
    ratio, saturation, noise = unpack_word_b(word_b)
    if strip.bad:
        return MergedStrip(index, 0, False, False, False)

    high = to_signed(strip.high - common_high, 17)
    low = to_signed(strip.low - common_low, 17)
    saturated = strip.high >= saturation
    scaled = (low * ratio) >> 6
    value = to_signed(scaled if saturated else high, 22)

    seed = 2 * value > noise * settings.seed_factor
    neighbour = 2 * value > noise * settings.neighbour_factor
    return MergedStrip(index, value, saturated, seed, neighbour)


# clusters

@dataclass
class Cluster:
    first: int
    members: list
    split: bool = False

    @property
    def width(self):
        return len(self.members)

    @property
    def last(self):
        return self.first + len(self.members) - 1

    @property
    def seeded(self):
        return any(member.seed for member in self.members)

    @property
    def total(self):
        return sum(member.value for member in self.members)

    @property
    def centre(self):
        moment = sum(member.strip * member.value for member in self.members)
        return 16 * moment // self.total

    @property
    def low_gain(self):
        return any(member.saturated for member in self.members)

    @property
    def saturated_sum(self):
        return self.total > SUM_LIMIT


def find_clusters(merged, hazards=None):
    closed = []
    current = None

    def close(continued):
        current.split = current.width == MAX_WIDTH
        if current.split and not continued and hazards is not None:
            hazards.append(f"cluster at strip {current.first} closed at exactly {MAX_WIDTH} strips "
                           "without a member after it")
        closed.append(current)

    for strip in merged:
        member = strip.seed or strip.neighbour
        if current is not None:
            adjacent = strip.strip == current.last + 1
            if member and adjacent and current.width < MAX_WIDTH:
                current.members.append(strip)
                continue
            close(member and adjacent)
            current = None
        if member:
            current = Cluster(strip.strip, [strip])

    if current is not None:
        close(False)
    return [cluster for cluster in closed if cluster.seeded]


# records

def cluster_words(lane, cluster):
    total = cluster.total
    if total <= 0:
        raise ValueError("cluster sum must be positive")
    reported = min(total, SUM_LIMIT)
    word0 = (lane << 29 | cluster.first << 21 | cluster.width << 15 | cluster.centre << 3
             | int(cluster.saturated_sum) << 2 | int(cluster.split) << 1 | int(cluster.low_gain))
    word1 = lane << 29 | reported
    return word0, word1


def status_word(lane, tag, sent=0, dropped=0, low_count=False, overlong=False, truncated=False,
                missing=False):
    return (lane << 29 | int(dropped > 0) << 28 | int(low_count) << 27 | int(overlong) << 26
            | int(truncated) << 25 | int(missing) << 24 | (tag & 15) << 20
            | min(dropped, 255) << 8 | min(sent, 255))


def header_word(mask, trigger):
    return HEADER_TYPE << 28 | (mask & 0x7F) << 21 | (trigger & 0xFFFF)


def crc16_update(crc, value, bits=32):
    for position in range(bits - 1, -1, -1):
        feedback = (crc >> 15 ^ value >> position) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16_words(words, crc=CRC_INIT):
    for word in words:
        crc = crc16_update(crc, word)
    return crc


def _byte_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


BYTE_TABLE = _byte_table()


def crc16_bytes(data, crc=CRC_INIT):
    for byte in data:
        crc = (crc << 8 & 0xFFFF) ^ BYTE_TABLE[(crc >> 8) ^ byte]
    return crc


def close_record(words):
    count = len(words) + 2
    words = list(words) + [COUNT_TYPE << 28 | count]
    return words + [CRC_TYPE << 28 | crc16_words(words)]


# lane events

@dataclass
class LaneEvent:
    lane: int
    tag: int
    start_cycle: int
    overlong: bool = False
    samples: list = field(default_factory=list)
    cycles: list = field(default_factory=list)
    truncated: bool = False
    end_cycle: int = -1
    low_count: bool = False
    clusters: list = field(default_factory=list)
    merged: list = field(default_factory=list)
    dropped: bool = False
    overflowed: bool = False

    @property
    def records(self):
        return [cluster_words(self.lane, cluster) for cluster in self.clusters]

    @property
    def status(self):
        return status_word(self.lane, self.tag, sent=len(self.clusters), low_count=self.low_count,
                           overlong=self.overlong, truncated=self.truncated)


def evaluate_samples(samples, pedestal, settings, hazards=None):
    merged = []
    low_count = False
    for chip in range(len(samples) // CHIP_STRIPS):
        strips = range(chip * CHIP_STRIPS, (chip + 1) * CHIP_STRIPS)
        corrected = [correct_strip(samples[s][1], samples[s][0], pedestal[2 * s], settings.hit_threshold)
                     for s in strips]
        common_high, common_low, low = chip_common_mode(corrected, settings.min_count)
        low_count |= low
        for s, strip in zip(strips, corrected):
            merged.append(merge_strip(s, strip, pedestal[2 * s + 1], common_high, common_low, settings))
    return find_clusters(merged, hazards), low_count, merged


@dataclass
class LaneState:
    active: bool = False
    index: int = 0
    event: LaneEvent = None
    overlong: bool = False
    last_valid: int = -1
    inactive_since: int = 0
    disabled_since: int = 0


@dataclass
class BuilderEvent:
    trigger: int
    tag: int
    mask: int
    start_cycle: int
    joined: set = field(default_factory=set)
    lanes: dict = field(default_factory=dict)
    statuses: list = field(default_factory=list)
    dropped: bool = False
    order: list = None

    def words(self, order=None):
        if order is None:
            order = [record for lane in sorted(self.lanes) for record in self.lanes[lane]]
        body = [header_word(self.mask, self.trigger)]
        for word0, word1 in order:
            body += [word0, word1]
        body += [word for _, word in self.statuses]
        return close_record(body)


@dataclass
class Response:
    after: int
    opcode: int
    lane_code: int
    address: int
    value: int
    error: bool


def round_robin(counts, last_served, lanes=LANES):
    """Lane of each record in turn when every record of every lane is waiting at once."""
    left = dict(counts)
    order = []
    lane = last_served
    while any(left.values()):
        for step in range(1, lanes + 1):
            candidate = (lane + step) % lanes
            if left.get(candidate, 0):
                lane = candidate
                break
        order.append(lane)
        left[lane] -= 1
    return order


@dataclass
class StripInput:
    valid: bool = False
    first: bool = False
    low: int = 0
    high: int = 0


def decode_strip(field_value):
    return StripInput(bool(field_value >> 29 & 1), bool(field_value >> 28 & 1),
                      field_value >> 14 & 0x3FFF, field_value & 0x3FFF)


def encode_strip(strip):
    return (int(strip.valid) << 29 | int(strip.first) << 28 | (strip.low & 0x3FFF) << 14
            | (strip.high & 0x3FFF))


class Concentrator:
    def __init__(self, lanes=LANES):
        self.lane_count = lanes
        self.pedestal = [[0] * PEDESTAL_WORDS for _ in range(lanes)]
        self.settings = [LaneSettings() for _ in range(lanes)]
        self.enabled = [False] * lanes
        self.access_drops = [0] * lanes
        self.command_errors = 0
        self.events_dropped = 0
        self.stalled = False
        self.waiting = 0
        self.stall_spans = []
        self.responses = []
        self.trigger = 0
        self.tag = (FIRST_TAG - 1) & 15
        self.state = [LaneState() for _ in range(lanes)]
        self.lane_events = [[] for _ in range(lanes)]
        self.events = []
        self.current = None
        self.cycle = -1
        self.hazards = []
        self.overflow = [False] * lanes
        self.flag_log = [[] for _ in range(lanes)]
        self.turns = [[] for _ in range(lanes)]
        self.command_window = None
        self.pending_reads = []
        self.finished = False

    # configuration

    def _drained(self, lane):
        state = self.state[lane]
        if state.active:
            return False
        if state.last_valid >= 0 and self.cycle - state.inactive_since < 2 * IDLE_DISABLE:
            self.hazards.append(f"cycle {self.cycle}: configuration of lane {lane} shortly after it stopped, "
                                "drained state assumed")
        return True

    def _target_lanes(self, lane_code):
        if lane_code == 7:
            return list(range(self.lane_count))
        if lane_code < self.lane_count:
            return [lane_code]
        self._count_error()
        return []

    def _count_error(self):
        self.command_errors = min(self.command_errors + 1, COUNTER_LIMIT)

    def _idle_write_allowed(self, lane):
        if self.enabled[lane] or not self._drained(lane):
            self.access_drops[lane] = min(self.access_drops[lane] + 1, COUNTER_LIMIT)
            return False
        return True

    def discard_header(self):
        self._count_error()

    def read_register(self, lane_code, address):
        if address & 0x100:
            values = {TRIGGER: self.trigger, COMMAND_ERRORS: self.command_errors,
                      EVENTS_DROPPED: self.events_dropped, LANE_COUNT: self.lane_count}
            return values.get(address, 0), False
        if lane_code >= self.lane_count:
            self._count_error()
            return 0, True
        if address == STATUS:
            return self._status_now(lane_code), False
        settings = self.settings[lane_code]
        values = {CONTROL: int(self.enabled[lane_code]), HIT_THRESHOLD: settings.hit_threshold,
                  MIN_COUNT: settings.min_count,
                  FACTORS: settings.seed_factor | settings.neighbour_factor << 8,
                  ACCESS_DROPS: self.access_drops[lane_code]}
        return values.get(address, 0), False

    # STATUS read at once, or logged inside a run and settled once every drop is placed

    def _status_now(self, lane):
        if self.command_window is not None and not self.finished:
            low, high = self.command_window
            entry = self._log_flag(lane, "read", low, high)
            entry["active"] = self.state[lane].active
            self.pending_reads.append(entry)
            return entry
        if self.overflow[lane] is None:
            self.hazards.append(f"lane {lane}: OVERFLOW read where the model cannot decide the drops")
        value = STATUS_ACTIVE if self.state[lane].active else STATUS_DRAINED
        return value | (STATUS_OVERFLOW if self.overflow[lane] else 0)

    def _log_flag(self, lane, kind, low, high):
        entry = dict(kind=kind, low=low, high=high, order=len(self.flag_log[lane]), lane=lane)
        self.flag_log[lane].append(entry)
        return entry

    def _clear_overflow(self, lane):
        low, high = self.command_window or (self.cycle, self.cycle)
        self._log_flag(lane, "clear", low, high)
        self.overflow[lane] = False

    def core_reset(self):
        """Registers, counters and lane state to their reset values; pedestals are kept."""
        for lane in range(self.lane_count):
            self._log_flag(lane, "reset", self.cycle, self.cycle)
            self.state[lane] = LaneState(inactive_since=self.cycle)
            self.settings[lane] = LaneSettings()
        self.enabled = [False] * self.lane_count
        self.access_drops = [0] * self.lane_count
        self.overflow = [False] * self.lane_count
        self.command_errors = 0
        self.events_dropped = 0
        self.trigger = 0
        self.tag = (FIRST_TAG - 1) & 15
        self.current = None

    # Cycles in which the record of a cluster can be written: from the merge of the strip after its last
    # member to the latest start of the record on the uplink.
    def _record_window(self, event, cluster):
        chip = cluster.last // CHIP_STRIPS
        position = cluster.last % CHIP_STRIPS
        chip_end = event.cycles[(chip + 1) * CHIP_STRIPS - 1]
        if position < CHIP_STRIPS - 1:
            return chip_end + MERGE_LATENCY + position + 1, chip_end + RECORD_LATENCY + position
        next_last = (chip + 2) * CHIP_STRIPS - 1
        if next_last < len(event.cycles):
            next_end = event.cycles[next_last]
            return next_end + MERGE_LATENCY, next_end + RECORD_LATENCY
        return chip_end + MERGE_LATENCY + CHIP_STRIPS, chip_end + RECORD_LATENCY + CHIP_STRIPS

    # Nothing leaves a lane while the uplink is held, so the records written in a stall fill the FIFO and
    # every later one is dropped. Outside a stall no FIFO is taken to fill.
    def place_drops(self):
        spans = [(start, float("inf") if end is None else end) for start, end in self.stall_spans]
        for lane, lane_events in enumerate(self.lane_events):
            records = []
            owners = {}
            for event in lane_events:
                windows = [self._record_window(event, cluster) for cluster in event.clusters]
                for window in windows:
                    owners.setdefault(window, event)
                if len(windows) > RECORD_FIFO and not any(start <= min(low for low, _ in windows)
                                                          and max(high for _, high in windows) < end
                                                          for start, end in spans):
                    self.hazards.append(f"lane {lane}: {len(windows)} clusters at tag {event.tag} outside a stall "
                                        "may fill the record FIFO")
                records += windows
            records.sort()
            for start, end in spans:
                uncertain = sum(1 for low, high in records
                                if low < start and self._leaves(low, high, spans) >= start - DRAIN_CYCLES)
                held = [(low, high) for low, high in records if low >= start and high < end]
                for count, (low, high) in enumerate(held, 1):
                    if count > RECORD_FIFO + RECORD_SLACK:
                        self._log_flag(lane, "drop", low, high)
                        owners[low, high].overflowed = True
                    elif count > RECORD_FIFO - uncertain:
                        self._log_flag(lane, "maybe", low, high)
                        owners[low, high].overflowed = True
                if len(held) + uncertain > RECORD_FIFO:
                    for low, high in records:
                        if low < end + DRAIN_CYCLES and high >= end:
                            self._log_flag(lane, "maybe", low, high)
                            owners[low, high].overflowed = True

    # a record written in a stall waits for its release
    @staticmethod
    def _leaves(low, high, spans):
        for start, end in spans:
            if start <= high and low < end:
                return max(high, end)
        return high

    # The flag in the order of its events. A drop whose cycles overlap those of a read or a clearing
    # write could fall on either side of it, which the model does not decide.
    def settle_flags(self):
        for lane, log in enumerate(self.flag_log):
            drops = [entry for entry in log if entry["kind"] in ("drop", "maybe")]
            for entry in log:
                if entry["kind"] not in ("read", "clear", "reset"):
                    continue
                for drop in drops:
                    if drop["low"] <= entry["high"] and drop["high"] >= entry["low"]:
                        self.hazards.append(f"lane {lane}: a dropped cluster in cycles {drop['low']} to "
                                            f"{drop['high']} meets a {entry['kind']} in cycles {entry['low']} "
                                            f"to {entry['high']}")
            flag = False
            for entry in sorted(log, key=lambda item: (item["low"], item["order"])):
                kind = entry["kind"]
                if kind == "drop":
                    flag = True
                elif kind == "maybe":
                    flag = True if flag else None
                elif kind in ("clear", "reset"):
                    flag = False
                else:
                    if flag is None:
                        self.hazards.append(f"lane {lane}: OVERFLOW read in cycles {entry['low']} to "
                                            f"{entry['high']} after drops that the model cannot decide")
                    entry["value"] = self._read_value(lane, entry) | (STATUS_OVERFLOW if flag else 0)
            self.overflow[lane] = flag

    # A stopped lane is drained once its last status has left: at once in a stall that held it back, and
    # DRAIN_CYCLES after its end or the release otherwise.
    def _read_value(self, lane, entry):
        low, high = entry["low"], entry["high"]
        for first, last in self.turns[lane]:
            if first - TURN_MARGIN <= high and last + TURN_MARGIN >= low:
                self.hazards.append(f"lane {lane}: STATUS read in cycles {low} to {high} while the lane starts or "
                                    f"stops in cycles {first} to {last}")
        if entry["active"]:
            return STATUS_ACTIVE
        ends = [event.end_cycle for event in self.lane_events[lane] if 0 <= event.end_cycle <= high]
        if not ends:
            return STATUS_DRAINED
        last_end = max(ends)
        free_from = last_end
        for start, end in self.stall_spans:
            if start <= last_end + DRAIN_CYCLES and (end is None or end > last_end):
                if start <= last_end + MERGE_LATENCY and (end is None or end > high):
                    return 0
                free_from = max(free_from, float("inf") if end is None else end)
        if low > free_from + DRAIN_CYCLES:
            return STATUS_DRAINED
        self.hazards.append(f"lane {lane}: STATUS read in cycles {low} to {high} while its last status may be "
                            "on its way")
        return 0

    # uplink held low: events beyond the builder queue are dropped whole

    def stall(self):
        self.stalled = True
        self.waiting = 0
        self.stall_spans.append([self.cycle, None])

    def release(self):
        self.stalled = False
        self.waiting = 0
        if self.stall_spans:
            self.stall_spans[-1][1] = self.cycle

    # A read answered while the uplink is held goes out right after the record that was on the uplink
    # when it was held, ahead of any event waiting by then. One answered while the uplink runs is placed
    # after the last event started before it, which the uplink need not keep.
    def answer_read(self, lane_code, address):
        value, error = self.read_register(lane_code, address)
        stall_start = self.stall_spans[-1][0] if self.stalled else self.cycle
        after = sum(1 for event in self.events if event.start_cycle < stall_start) - 1
        self.responses.append(Response(after, 3, lane_code, address, value, error))

    def write_pedestal(self, lane_code, address, word):
        for lane in self._target_lanes(lane_code):
            if self._idle_write_allowed(lane):
                self.pedestal[lane][address & 0x1FF] = word & 0xFFFFFFFF

    def write_register(self, lane_code, address, value):
        value &= 0xFFFF
        if address & 0x100:
            if address == TRIGGER:
                self.trigger = value
            return

        for lane in self._target_lanes(lane_code):
            settings = self.settings[lane]
            if address == CONTROL:
                if self.enabled[lane] and not value & 1:
                    self.state[lane].disabled_since = self.cycle
                self.enabled[lane] = bool(value & 1)
                self._clear_overflow(lane)
            elif address in (HIT_THRESHOLD, MIN_COUNT, FACTORS):
                if not self._idle_write_allowed(lane):
                    continue
                if address == HIT_THRESHOLD:
                    settings.hit_threshold = value & 0x3FFF
                elif address == MIN_COUNT:
                    settings.min_count = value & 0x7F
                else:
                    settings.seed_factor = value & 0x1F
                    settings.neighbour_factor = value >> 8 & 0x1F

    # lane events

    def _finish(self, lane, cycle, truncated):
        state = self.state[lane]
        event = state.event
        state.event = None
        if event.dropped:
            return
        event.truncated = truncated
        event.end_cycle = cycle
        event.clusters, event.low_count, event.merged = evaluate_samples(
            event.samples, self.pedestal[lane], self.settings[lane], self.hazards)
        self.lane_events[lane].append(event)

    def _deactivate(self, lane, cycle):
        state = self.state[lane]
        if state.event is not None:
            self._finish(lane, cycle, truncated=True)
        state.active = False
        state.inactive_since = cycle
        self.turns[lane].append((cycle, cycle))

    def _start_or_join(self, lanes, cycle):
        current = self.current
        rejoin = current is not None and any(lane in current.joined for lane in lanes)
        if current is not None and not rejoin and abs(cycle - current.start_cycle - JOIN_WINDOW) <= 8:
            self.hazards.append(f"cycle {cycle}: first of lanes {lanes} lies {cycle - current.start_cycle} "
                                f"cycles after the event start, near the {JOIN_WINDOW}-cycle window")

        if current is None or rejoin or cycle - current.start_cycle >= JOIN_WINDOW:
            mask = sum(1 << lane for lane in range(self.lane_count) if self.enabled[lane])
            dropped = self.stalled and self.waiting >= BUILDER_QUEUE
            if dropped:
                self.events_dropped = min(self.events_dropped + 1, COUNTER_LIMIT)
            else:
                self.tag = (self.tag + 1) & 15
                self.waiting += self.stalled
            current = BuilderEvent(self.trigger, self.tag, mask, cycle, dropped=dropped)
            self.trigger = (self.trigger + 1) & 0xFFFF
            if not dropped:
                self.events.append(current)
            self.current = current
        current.joined.update(lanes)
        return current

    def step(self, cycle, strips):
        self.cycle = cycle
        starters = []
        for lane, strip in enumerate(strips):
            state = self.state[lane]
            if not strip.valid:
                continue
            state.last_valid = cycle

            if strip.first and self.enabled[lane]:
                starters.append(lane)
            elif strip.first and state.active:
                self._deactivate(lane, cycle)
            elif state.active:
                if state.index >= STRIPS - 1:
                    state.index = STRIPS
                    state.overlong = True
                    continue
                state.index += 1
                state.event.samples.append((strip.low, strip.high))
                state.event.cycles.append(cycle)
                if state.index == STRIPS - 1:
                    self._finish(lane, cycle, truncated=False)

        if starters:
            builder_event = self._start_or_join(starters, cycle)
            for lane in starters:
                state = self.state[lane]
                strip = strips[lane]
                if state.event is not None:
                    self._finish(lane, cycle, truncated=True)
                if not state.active:
                    state.active = True
                    state.overlong = False
                    self.turns[lane].append((cycle, cycle))
                state.event = LaneEvent(lane, builder_event.tag, cycle, overlong=state.overlong,
                                        dropped=builder_event.dropped)
                state.overlong = False
                state.index = 0
                state.event.samples.append((strip.low, strip.high))
                state.event.cycles.append(cycle)

        # Clearing the enable also stops a lane that has gone quiet. Counted from the last strip alone, the
        # stop could come earlier, so the active bit is not judged in between.
        for lane, state in enumerate(self.state):
            if state.active and not self.enabled[lane]:
                if cycle - max(state.last_valid, state.disabled_since) >= IDLE_DISABLE:
                    self._deactivate(lane, cycle)
                    self.turns[lane].append((state.last_valid + IDLE_DISABLE, cycle))

    def run(self, cycles, actions=(), loads=(), stalls=()):
        pending = deque(sorted(((cycle + COMMAND_LATENCY, order, lane_code, address, value)
                                for order, (cycle, lane_code, address, value) in enumerate(actions))))
        exact = deque(sorted(loads))
        uplink = deque(sorted(stalls))
        for cycle, strips in enumerate(cycles):
            while uplink and uplink[0][0] <= cycle:
                _, held = uplink.popleft()
                if held:
                    self.stall()
                else:
                    self.release()

            self.step(cycle, strips)

            # a write takes effect after the strips of its own cycle
            while pending and pending[0][0] <= cycle:
                due, _, lane_code, address, value = pending.popleft()
                self.command_window = (due - COMMAND_LATENCY, cycle)
                if value is None:
                    self.answer_read(lane_code, address)
                else:
                    self.write_register(lane_code, address, value)
            while exact and exact[0][0] <= cycle:
                _, value = exact.popleft()
                self.command_window = (cycle, cycle)
                self.write_register(0, TRIGGER, value)
            self.command_window = None

        for lane, state in enumerate(self.state):
            if state.event is not None:
                self.hazards.append(f"lane {lane}: event with tag {state.event.tag} still open at the end "
                                    "of the stimulus")
        if pending or exact or uplink:
            self.hazards.append("actions after the end of the stimulus")
        return self.assemble()

    # event builder

    def assemble(self):
        if not self.finished:
            self.place_drops()
            self.settle_flags()
            for response in self.responses:
                if isinstance(response.value, dict):
                    response.value = response.value["value"]
            self.finished = True
        queues = [deque(events) for events in self.lane_events]
        for event in self.events:
            event.lanes = {}
            event.statuses = []
            for lane in range(self.lane_count):
                if not event.mask >> lane & 1:
                    continue
                queue = queues[lane]
                while queue and 9 <= (queue[0].tag - event.tag) % 16:
                    self.hazards.append(f"lane {lane}: entries of tag {queue[0].tag} discarded as behind "
                                        f"at trigger {event.trigger:04x}")
                    queue.popleft()
                if queue and queue[0].tag == event.tag:
                    lane_event = queue.popleft()
                    event.lanes[lane] = lane_event.records
                    event.statuses.append((lane, lane_event.status))
                    continue
                if not queue:
                    self.hazards.append(f"lane {lane}: no later entry for trigger {event.trigger:04x}, "
                                        "the builder would wait for its timeout")
                elif (queue[0].tag - event.tag) % 16 == 8:
                    self.hazards.append(f"lane {lane}: tag distance of 8 at trigger {event.trigger:04x}")
                event.statuses.append((lane, status_word(lane, event.tag, missing=True)))
        self._order_held_events()
        return self.events

    # Events whose lanes all ended while the uplink was held have every record waiting at once.
    def _order_held_events(self):
        last_served = self.lane_count - 1
        for event in self.events:
            counts = {lane: len(records) for lane, records in event.lanes.items() if records}
            ends = [lane_event.end_cycle for lane_events in self.lane_events for lane_event in lane_events
                    if lane_event.tag == event.tag and lane_event.start_cycle >= event.start_cycle]
            held = any(start <= event.start_cycle and end is not None and ends and max(ends) < end
                       for start, end in self.stall_spans)
            # the records that a full FIFO drops leave no order to give
            overflowed = any(lane_event.overflowed for lane_events in self.lane_events for lane_event in lane_events
                             if lane_event.tag == event.tag and lane_event.start_cycle >= event.start_cycle)
            if held and overflowed:
                held = False
            elif held and last_served is None:
                self.hazards.append(f"trigger {event.trigger:04x}: lane served last not known")
                held = False
            elif held:
                event.order = round_robin(counts, last_served, self.lane_count)
            if len(counts) == 1:
                last_served = next(iter(counts))
            elif held and event.order:
                last_served = event.order[-1]
            elif counts:
                last_served = None


# case files

def _data_lines(path, comment):
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith(comment):
                yield line


def load_case(directory, lanes=LANES):
    model = Concentrator(lanes)

    words = [int(line, 16) for line in _data_lines(os.path.join(directory, "pedestal.hex"), "//")]
    if len(words) != lanes * PEDESTAL_WORDS:
        raise ValueError(f"pedestal.hex holds {len(words)} words")
    for lane in range(lanes):
        for address in range(PEDESTAL_WORDS):
            model.write_pedestal(lane, address, words[lane * PEDESTAL_WORDS + address])

    for line in _data_lines(os.path.join(directory, "setup.txt"), "#"):
        lane_code, address, value = (int(item, 16) for item in line.split())
        model.write_register(lane_code, address, value)

    cycles = [[decode_strip(int(item, 16)) for item in line.split()]
              for line in _data_lines(os.path.join(directory, "strips.hex"), "//")]

    actions = []
    loads = []
    stalls = []
    action_path = os.path.join(directory, "actions.txt")
    if os.path.exists(action_path):
        for line in _data_lines(action_path, "#"):
            items = line.split()
            cycle, command = int(items[0]), items[1]
            if command == "write" and len(items) == 5:
                actions.append((cycle, int(items[2], 16), int(items[3], 16), int(items[4], 16)))
            elif command == "read" and len(items) == 4:
                actions.append((cycle, int(items[2], 16), int(items[3], 16), None))
            elif command == "load" and len(items) == 3:
                loads.append((cycle, int(items[2], 16)))
            elif command in ("stall", "release") and len(items) == 2:
                stalls.append((cycle, command == "stall"))
            else:
                raise ValueError(f"unknown action: {line}")
    return model, cycles, (actions, loads, stalls)


def expected_lines(events, responses=()):
    lines = []
    for response in responses:
        if response.after < 0:
            lines.append(f"response {response.opcode:x} {response.lane_code:x} {response.address:03x} "
                         f"{int(response.error)} {response.value:08x}")
    for index, event in enumerate(events):
        lines.append(f"event {event.trigger:04x} {event.mask:02x}")
        for lane in sorted(event.lanes):
            for word0, word1 in event.lanes[lane]:
                lines.append(f"cluster {lane} {word0:08x} {word1:08x}")
        if event.order:
            lines.append("order " + " ".join(str(lane) for lane in event.order))
        for lane, word in event.statuses:
            lines.append(f"status {lane} {word:08x}")
        lines.append("end")
        for response in responses:
            if response.after == index:
                lines.append(f"response {response.opcode:x} {response.lane_code:x} {response.address:03x} "
                             f"{int(response.error)} {response.value:08x}")
    return lines


def main(arguments):
    if len(arguments) != 1:
        print("usage: python3 model/concentrator_model.py tests/cases/<case>", file=sys.stderr)
        return 2
    model, cycles, (actions, loads, stalls) = load_case(arguments[0])
    events = model.run(cycles, actions, loads, stalls)
    for line in expected_lines(events, model.responses):
        print(line)
    for hazard in model.hazards:
        print(f"warning: {hazard}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
