import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import concentrator_model as model
from concentrator_model import LaneSettings, MergedStrip, StripInput


def merged_run(first, values, seed_at=None):
    return [MergedStrip(first + index, value, False, index == seed_at if seed_at is not None else True, True)
            for index, value in enumerate(values)]


# crc

def test_crc_check_value():
    assert model.crc16_bytes(b"123456789") == 0x29B1


def test_crc_words_against_bytes():
    crc = model.crc16_words([0x31323334, 0x35363738])
    assert model.crc16_update(crc, ord("9"), bits=8) == 0x29B1

    rng = random.Random(7)
    for _ in range(200):
        words = [rng.getrandbits(32) for _ in range(rng.randint(1, 40))]
        data = b"".join(word.to_bytes(4, "big") for word in words)
        assert model.crc16_words(words) == model.crc16_bytes(data)


def test_record_trailer():
    words = model.close_record([model.header_word(0x3F, 0x1234), 0x12345678])
    assert words[0] == 0xA7E01234
    assert words[2] == 0xE0000004
    assert words[3] == 0xF0000000 | model.crc16_words(words[:3])


# strip arithmetic

def test_pedestal_subtraction_and_hit():
    word_a = model.pack_word_a(1000, 2000, False)
    strip = model.correct_strip(1201, 1990, word_a, 200)
    assert (strip.high, strip.low, strip.bad, strip.hit) == (201, -10, False, True)
    assert not model.correct_strip(1200, 2000, word_a, 200).hit
    assert model.correct_strip(0, 0x3FFF, model.pack_word_a(0x3FFF, 0, True), 200).high == -0x3FFF
    assert model.correct_strip(0, 0, model.pack_word_a(5, 5, True), 200).bad


def test_reciprocal_rounds_half_up():
    for count in range(1, 65):
        exact = 65536 / count
        assert model.reciprocal(count) == int(exact + 0.5)
        assert model.reciprocal(count) < 1 << 17


def test_common_mode():
    assert model.scale_common_mode(-100, 3) == -33
    assert model.scale_common_mode(100, 3) == 33
    assert model.scale_common_mode(-96, 64) == -1
    assert model.scale_common_mode(-160, 64) == -2
    assert model.scale_common_mode(-161, 64) == -3

    good = model.CorrectedStrip(10, 4, False, False)
    hit = model.CorrectedStrip(900, 40, False, True)
    bad = model.CorrectedStrip(-500, -500, True, False)
    assert model.chip_common_mode([good] * 20 + [hit] * 44, 16) == (10, 4, False)
    assert model.chip_common_mode([good] * 15 + [hit] * 49, 16) == (0, 0, True)
    assert model.chip_common_mode([bad] * 64, 0) == (0, 0, True)
    assert model.chip_common_mode([good] + [bad] * 63, 0) == (10, 4, False)


def test_merge():
    settings = LaneSettings()
    word_b = model.pack_word_b(1280, 14000, 4)
    strip = model.CorrectedStrip(14000, 700, False, True)
    merged = model.merge_strip(5, strip, word_b, 3, 2, settings)
    assert (merged.value, merged.saturated) == ((698 * 1280) >> 6, True)

    strip = model.CorrectedStrip(13999, 700, False, True)
    assert model.merge_strip(5, strip, word_b, 3, 2, settings).value == 13996

    strip = model.CorrectedStrip(5000, -300, False, True)
    assert model.merge_strip(5, strip, model.pack_word_b(1280, 0, 4), 0, 0, settings).value == -6000
    strip = model.CorrectedStrip(5000, -1, False, True)
    assert model.merge_strip(5, strip, model.pack_word_b(1281, 0, 4), 0, 0, settings).value == -21
    strip = model.CorrectedStrip(-5000, 0, False, False)
    assert model.merge_strip(5, strip, model.pack_word_b(1280, 0, 4), 0, 0, settings).saturated is False

    at_seed = model.merge_strip(0, model.CorrectedStrip(20, 0, False, False), word_b, 0, 0, settings)
    assert (at_seed.seed, at_seed.neighbour) == (False, True)
    at_neighbour = model.merge_strip(0, model.CorrectedStrip(12, 0, False, False), word_b, 0, 0, settings)
    assert (at_neighbour.seed, at_neighbour.neighbour) == (False, False)

    bad = model.merge_strip(0, model.CorrectedStrip(5000, 0, True, True), word_b, 0, 0, settings)
    assert (bad.value, bad.seed, bad.neighbour) == (0, False, False)


# clusters

def test_centre_of_gravity_and_record():
    cluster = model.Cluster(10, merged_run(10, [100, 300]))
    assert cluster.centre == 172
    word0, word1 = model.cluster_words(3, cluster)
    assert word0 == (3 << 29 | 10 << 21 | 2 << 15 | 172 << 3)
    assert word1 == (3 << 29 | 400)


def test_split_at_63():
    clusters = model.find_clusters(merged_run(100, [50] * 70))
    assert [(cluster.first, cluster.width, cluster.split) for cluster in clusters] == [(100, 63, True),
                                                                                        (163, 7, False)]
    word0, _ = model.cluster_words(0, clusters[0])
    assert word0 >> 1 & 1


def test_unseeded_cluster_dropped():
    strips = merged_run(0, [30, 30, 30], seed_at=1) + [MergedStrip(3, 0, False, False, False)]
    strips += merged_run(4, [30, 30], seed_at=-1)
    clusters = model.find_clusters(strips)
    assert [(cluster.first, cluster.width) for cluster in clusters] == [(0, 3)]


def test_sum_saturation():
    cluster = model.Cluster(0, merged_run(0, [1 << 23, 1 << 23]))
    word0, word1 = model.cluster_words(1, cluster)
    assert word1 & 0xFFFFFF == 0xFFFFFF and word0 >> 2 & 1
    cluster = model.Cluster(0, merged_run(0, [1 << 23, (1 << 23) - 1]))
    word0, word1 = model.cluster_words(1, cluster)
    assert word1 & 0xFFFFFF == 0xFFFFFF and not word0 >> 2 & 1


def test_status_word():
    assert model.status_word(3, 5, sent=12, truncated=True) == 0x6250000C
    assert model.status_word(2, 0xF, missing=True) == 0x41F00000
    assert model.status_word(0, 1, sent=300, dropped=2) == 0x101002FF


def test_rated_event_length():
    event = model.BuilderEvent(0, 1, 0x3F, 0)
    event.lanes = {lane: [(lane << 29, lane << 29)] * 12 for lane in range(6)}
    event.statuses = [(lane, model.status_word(lane, 1, sent=12)) for lane in range(6)]
    words = event.words()
    assert len(words) == 153 and words[-2] == 0xE0000099


# events

def quiet_pedestal():
    words = []
    for _ in range(model.STRIPS):
        words += [model.pack_word_a(1000, 1000, False), model.pack_word_b(1280, 14000, 4)]
    return words


def stream(lanes, length, firsts, cluster_at=None):
    cycles = [[StripInput() for _ in range(lanes)] for _ in range(length)]
    for lane, starts in firsts.items():
        for start, count in starts:
            for index in range(count):
                high = 1000 + (300 if cluster_at is not None and index == cluster_at else 0)
                cycles[start + index][lane] = StripInput(True, index == 0, 1000, high)
    return cycles


def test_spurious_first_alignment():
    reference = model.Concentrator(2)
    for lane in range(2):
        reference.pedestal[lane] = quiet_pedestal()
        reference.write_register(lane, model.CONTROL, 1)
    reference.write_register(7, model.TRIGGER, 0xFFFF)

    cycles = stream(2, 700, {0: [(0, 65), (65, 235), (300, 256)], 1: [(2, 256), (302, 256)]}, cluster_at=10)
    events = reference.run(cycles)
    assert not reference.hazards

    assert [(event.trigger, event.tag) for event in events] == [(0xFFFF, model.FIRST_TAG), (0x0000, model.FIRST_TAG + 1), (0x0001, model.FIRST_TAG + 2)]
    first, second, third = events
    assert first.statuses == [(0, model.status_word(0, model.FIRST_TAG, sent=1, truncated=True)),
                              (1, model.status_word(1, model.FIRST_TAG, sent=1))]
    assert second.statuses == [(0, model.status_word(0, model.FIRST_TAG + 1, sent=1, truncated=True)),
                               (1, model.status_word(1, model.FIRST_TAG + 1, missing=True))]
    assert [status for _, status in third.statuses] == [model.status_word(0, model.FIRST_TAG + 2, sent=1),
                                                         model.status_word(1, model.FIRST_TAG + 2, sent=1)]


def test_missing_first_and_overlong():
    reference = model.Concentrator(2)
    for lane in range(2):
        reference.pedestal[lane] = quiet_pedestal()
        reference.write_register(lane, model.CONTROL, 1)
    cycles = stream(2, 900, {0: [(0, 256), (300, 256), (600, 256)], 1: [(0, 556), (600, 256)]})
    events = reference.run(cycles)
    assert not reference.hazards
    assert events[1].statuses[1] == (1, model.status_word(1, model.FIRST_TAG + 1, missing=True))
    assert events[2].statuses[1] == (1, model.status_word(1, model.FIRST_TAG + 2, overlong=True))


def test_enable_at_next_first():
    reference = model.Concentrator(2)
    for lane in range(2):
        reference.pedestal[lane] = quiet_pedestal()
    reference.write_register(0, model.CONTROL, 1)
    cycles = stream(2, 900, {0: [(0, 256), (400, 256)], 1: [(1, 256), (401, 256)]})
    events = reference.run(cycles, actions=[(50, 1, model.CONTROL, 1)])
    assert [event.mask for event in events] == [0x1, 0x3]
    assert events[1].statuses[1] == (1, model.status_word(1, model.FIRST_TAG + 1))


def test_enable_writes_meet_firsts():
    reference = model.Concentrator(2)
    for lane in range(2):
        reference.pedestal[lane] = quiet_pedestal()
    reference.write_register(0, model.CONTROL, 1)
    cycles = stream(2, 1000, {0: [(0, 256), (400, 256), (700, 256)], 1: [(400, 256), (700, 256)]})
    due = 400 - model.COMMAND_LATENCY
    events = reference.run(cycles, actions=[(due, 0, model.CONTROL, 0), (due, 1, model.CONTROL, 1)])
    assert [event.mask for event in events] == [0x1, 0x1, 0x2]
    assert [sorted(event.lanes) for event in events] == [[0], [0], [1]]


def test_clearing_write_meets_first_of_idle_lane():
    # lane 0 enabled but not started and lane 1 disabled, with the write due after, at and before the first
    for offset, taken in ((1, True), (0, True), (-1, False)):
        reference = model.Concentrator(2)
        for lane in range(2):
            reference.pedestal[lane] = quiet_pedestal()
        reference.write_register(0, model.CONTROL, 1)
        cycles = stream(2, 800, {0: [(300, 256)], 1: [(300, 256)]}, cluster_at=10)
        due = 300 - model.COMMAND_LATENCY + offset
        events = reference.run(cycles, actions=[(due, 0, model.CONTROL, 0)])
        assert not reference.hazards
        if not taken:
            assert events == [] and not reference.state[0].active
            continue
        assert [(event.trigger, event.mask) for event in events] == [(0, 0x1)]
        assert events[0].statuses == [(0, model.status_word(0, model.FIRST_TAG, sent=1))]
        assert [word0 >> 21 & 0xFF for word0, _ in events[0].lanes[0]] == [10]
        assert len(reference.lane_events[0][0].samples) == model.STRIPS


def test_idle_write_refused_while_enabled():
    reference = model.Concentrator(1)
    reference.write_register(0, model.CONTROL, 1)
    reference.write_register(0, model.MIN_COUNT, 3)
    assert reference.settings[0].min_count == 16 and reference.access_drops[0] == 1
    reference.write_register(6, model.CONTROL, 1)
    assert reference.command_errors == 1


def test_counters_hold_at_limit():
    reference = model.Concentrator(2)
    reference.write_register(7, model.CONTROL, 1)
    for _ in range(0xFFFE):
        reference.write_register(7, model.HIT_THRESHOLD, 5)
    assert reference.read_register(1, model.ACCESS_DROPS) == (0xFFFE, False)
    for _ in range(2):
        reference.write_register(7, model.HIT_THRESHOLD, 5)
        assert reference.read_register(0, model.ACCESS_DROPS) == (0xFFFF, False)
    assert reference.settings[0].hit_threshold == 200

    for _ in range(0xFFFE):
        reference.discard_header()
    assert reference.read_register(0, model.COMMAND_ERRORS) == (0xFFFE, False)
    reference.discard_header()
    reference.write_register(6, model.HIT_THRESHOLD, 1)
    assert reference.read_register(0, model.COMMAND_ERRORS) == (0xFFFF, False)
    assert reference.read_register(7, model.HIT_THRESHOLD) == (0, True)
    assert reference.command_errors == 0xFFFF


def test_events_dropped_while_stalled():
    reference = model.Concentrator(1)
    reference.pedestal[0] = quiet_pedestal()
    reference.write_register(0, model.CONTROL, 1)
    reference.write_register(0, model.TRIGGER, 0xFFFE)
    reference.stall()
    for cycle in range(7):
        reference.step(cycle, [StripInput(True, True, 1000, 1000)])
    reference.release()
    for cycle in range(7, 7 + 255):
        reference.step(cycle, [StripInput(True, False, 1000, 1000)])
    reference.step(400, [StripInput(True, True, 1000, 1000)])
    for cycle in range(401, 401 + 255):
        reference.step(cycle, [StripInput(True, False, 1000, 1000)])
    events = reference.assemble()
    assert not reference.hazards
    assert reference.events_dropped == 3
    assert [(event.trigger, event.tag) for event in events] == [(0xFFFE, 0), (0xFFFF, 1), (0, 2), (1, 3), (5, 4)]
    assert events[0].statuses == [(0, model.status_word(0, 0, truncated=True))]
    assert events[4].statuses == [(0, model.status_word(0, 4))]
    assert reference.read_register(0, model.EVENTS_DROPPED) == (3, False)
    assert reference.read_register(0, model.TRIGGER) == (6, False)


def test_events_dropped_holds_at_limit():
    reference = model.Concentrator(1)
    reference.write_register(0, model.CONTROL, 1)
    reference.stall()
    for cycle in range(model.BUILDER_QUEUE + 0xFFFF + 2):
        reference.step(cycle, [StripInput(True, True, 1000, 1000)])
    assert reference.events_dropped == 0xFFFF
    assert len(reference.events) == model.BUILDER_QUEUE


def test_round_robin_after_last_served():
    assert model.round_robin({0: 2, 3: 1, 4: 2}, 3) == [4, 0, 3, 4, 0]
    assert model.round_robin({0: 2, 3: 1, 4: 2}, 5) == [0, 3, 4, 0, 4]
    assert model.round_robin({}, 2) == []


def test_read_during_stall_follows_record_on_uplink():
    reference = model.Concentrator(1)
    reference.pedestal[0] = quiet_pedestal()
    reference.write_register(0, model.CONTROL, 1)
    cycles = stream(1, 700, {0: [(0, 256), (300, 256)]})
    events = reference.run(cycles, actions=[(50 - model.COMMAND_LATENCY, 0, model.CONTROL, None)],
                           stalls=[(20, True), (650, False)])
    assert not reference.hazards
    assert [response.after for response in reference.responses] == [0]
    assert reference.responses[0].value == 1
    assert events[0].order is None and events[1].order == []


def test_load_in_the_cycle_of_an_event_start():
    outcomes = []
    for offset in (-1, 0, 1, 2):
        reference = model.Concentrator(1)
        reference.pedestal[0] = quiet_pedestal()
        reference.write_register(0, model.CONTROL, 1)
        reference.write_register(0, model.TRIGGER, 0x5A00)
        cycles = stream(1, 700, {0: [(10, 1), (11, 256), (400, 256)]})
        events = reference.run(cycles, loads=[(10 + offset, 0x1234)])
        assert not reference.hazards
        outcomes.append([event.trigger for event in events])
    assert outcomes == [[0x1234, 0x1235, 0x1236], [0x5A00, 0x1234, 0x1235], [0x5A00, 0x5A01, 0x1234],
                        [0x5A00, 0x5A01, 0x1234]]


# OVERFLOW

def spaced_stream(lanes, length, events):
    cycles = [[StripInput() for _ in range(lanes)] for _ in range(length)]
    for lane, start, members in events:
        for index in range(model.STRIPS):
            high = 1300 if index in members else 1000
            cycles[start + index][lane] = StripInput(True, index == 0, 1000, high)
    return cycles


def overflow_run(clusters, actions=(), stalls=None, lanes=1, length=2000):
    reference = model.Concentrator(lanes)
    for lane in range(lanes):
        reference.pedestal[lane] = quiet_pedestal()
        reference.write_register(lane, model.CONTROL, 1)
    members = set(range(2, 2 + 4 * clusters, 4))
    cycles = spaced_stream(lanes, length, [(lane, 300, members) for lane in range(lanes)])
    if stalls is None:
        stalls = [(250, True), (1100, False)]
    events = reference.run(cycles, actions=actions, stalls=stalls)
    return reference, events


def test_overflow_set_beyond_the_record_fifo():
    reference, events = overflow_run(30)
    assert not reference.hazards
    assert len(events[0].lanes[0]) == 30
    assert reference.read_register(0, model.STATUS) == (0x0009, False)

    reference, _ = overflow_run(model.RECORD_FIFO)
    assert not reference.hazards
    assert reference.read_register(0, model.STATUS) == (0x0001, False)


def test_overflow_undecided_within_the_slack():
    reference, _ = overflow_run(model.RECORD_FIFO + 2)
    reference.read_register(0, model.STATUS)
    assert any("cannot decide" in hazard for hazard in reference.hazards)


def test_overflow_needs_a_held_uplink():
    reference, _ = overflow_run(30, stalls=[])
    assert any("may fill the record FIFO" in hazard for hazard in reference.hazards)


def test_overflow_cleared_by_control_writes_only():
    reference, _ = overflow_run(30, lanes=3)
    assert not reference.hazards
    reference.write_register(1, model.HIT_THRESHOLD, 5)
    reference.write_register(6, model.CONTROL, 1)
    assert [reference.read_register(lane, model.STATUS)[0] for lane in range(3)] == [0x0009] * 3
    reference.write_register(1, model.CONTROL, 0)
    assert [reference.read_register(lane, model.STATUS)[0] for lane in range(3)] == [0x0009, 0x0001, 0x0009]
    reference.write_register(7, model.CONTROL, 1)
    assert [reference.read_register(lane, model.STATUS)[0] for lane in range(3)] == [0x0001] * 3
    assert reference.command_errors == 1


def test_overflow_cleared_by_core_reset():
    reference, _ = overflow_run(30)
    reference.core_reset()
    assert reference.read_register(0, model.STATUS) == (0x0002, False)
    assert reference.read_register(0, model.CONTROL) == (0, False)


def test_status_reads_in_order_with_drops_and_clears():
    latency = model.COMMAND_LATENCY
    actions = [(20 - latency, 0, model.STATUS, None), (650 - latency, 0, model.STATUS, None),
               (700 - latency, 0, model.CONTROL, 1), (850 - latency, 0, model.STATUS, None)]
    reference, _ = overflow_run(30, actions=actions)
    assert not reference.hazards
    assert [response.value for response in reference.responses] == [0x0002, 0x0009, 0x0001]


def test_read_that_meets_a_drop_is_refused():
    reference, _ = overflow_run(30)
    last = reference.lane_events[0][0]
    low, _ = reference._record_window(last, last.clusters[-1])
    reference, _ = overflow_run(30, actions=[(low - 50, 0, model.STATUS, None)])
    assert any("meets a read" in hazard for hazard in reference.hazards)


def test_drained_bit_behind_a_hold():
    latency = model.COMMAND_LATENCY
    actions = [(350 - latency, 0, model.CONTROL, 0), (1850 - latency, 0, model.STATUS, None),
               (2500 - latency, 0, model.STATUS, None)]
    reference, _ = overflow_run(30, actions=actions, stalls=[(250, True), (1900, False)], length=2600)
    assert not reference.hazards
    assert [response.value for response in reference.responses] == [0x0008, 0x000A]


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
