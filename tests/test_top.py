import math

import pytest

from dpc_model import top

LIGHT = 299792458.0
CARRIER = 3.5e9
SCALE = top.doppler_scale(CARRIER)
INCREMENT_HZ = 122.88e6 / 2 ** 32
POSITION_UNIT = 2.0 ** -16
SPEED_UNIT = POSITION_UNIT / 0.5e-3
OFFSET_UNIT = 1.0 / 16


def metres(value):
    return round(value / POSITION_UNIT)


def speed_units(mps):
    return round(mps / SPEED_UNIT)


def float_doppler(speed_mps, mast_m, offset_m, position_m):
    dx = mast_m - position_m
    return speed_mps * CARRIER / LIGHT * dx / math.hypot(dx, offset_m) / INCREMENT_HZ


# time base

def test_ticks_are_8_or_9_cycles_apart_and_384_take_3125():
    timebase = top.Timebase()
    timebase.step(align_index=1000)
    ticks = [0]
    for cycle in range(1, 3 * 3125 + 1):
        timebase.step()
        if timebase.tick:
            ticks.append(cycle)
    gaps = {b - a for a, b in zip(ticks, ticks[1:])}
    assert gaps == {8, 9}
    assert ticks[384] == 3125
    assert ticks[768] == 6250


def test_slot_count_and_air_wrap():
    timebase = top.Timebase()
    timebase.step(align_index=top.ALIGN_OFFSET + 61430)
    assert timebase.air == 61430
    starts = 0
    while timebase.air != 5:
        timebase.step()
        starts += timebase.slot_start
    assert starts == 1
    assert timebase.slot_count == 1


def present(ingress, beat, credit=None):
    return ingress.step(beat, credit)


def make_beat(dest, index, stream=0, data=0):
    return top.Beat(data, dest, stream, index, index == top.LAST_BEAT_INDEX)


def test_alignment_timing_and_ready_gap():
    ingress = top.DownlinkIngress()
    ingress.release()
    ingress.step()
    assert ingress.ready
    assert present(ingress, make_beat(3, 4096))
    assert not ingress.ready
    assert not ingress.timebase.aligned
    ingress.step()
    assert ingress.ready
    assert ingress.timebase.aligned
    assert ingress.timebase.tick
    assert ingress.timebase.air == 4096 - top.ALIGN_OFFSET
    ingress.step()
    assert ingress.dist_valid == 1 << 3


def test_unaligned_bad_index_neither_aligns_nor_passes():
    ingress = top.DownlinkIngress()
    ingress.release()
    ingress.step()
    present(ingress, make_beat(0, 8))
    ingress.step()
    ingress.step()
    assert not ingress.timebase.aligned
    assert ingress.window_drops == 1
    present(ingress, make_beat(0, 61440))
    ingress.step()
    ingress.step()
    assert ingress.window_drops == 2
    assert not ingress.timebase.aligned


def test_aligning_beat_with_wrong_last_is_dropped_but_aligns():
    ingress = top.DownlinkIngress()
    ingress.release()
    ingress.step()
    present(ingress, top.Beat(0, 1, 0, 320, True))
    ingress.step()
    ingress.step()
    assert ingress.timebase.aligned
    assert ingress.last_drops == 1
    assert ingress.window_drops == 0


def aligned_ingress(first_index=4096):
    ingress = top.DownlinkIngress()
    ingress.release()
    ingress.step()
    present(ingress, make_beat(0, first_index))
    ingress.step()
    ingress.step()
    assert ingress.dist_valid == 1
    ingress.step(None, [1] + [0] * 7)
    ingress.step()
    assert ingress.credits == [top.BEAT_CREDITS] * top.RU_COUNT
    return ingress


@pytest.mark.parametrize("lead, kind", [(5, "window"), (6, "accept"), (27, "accept"),
                                        (48, "accept"), (49, "window"), (0, "window"),
                                        (61439, "window")])
def test_window_edges(lead, kind):
    index = 2048
    air = (index - lead) % top.SLOT_SAMPLES
    assert top.classify_beat(index, False, air, True) == kind


def test_window_wraps_at_slot_end():
    assert top.classify_beat(0, False, 61439 - 5, True) == "accept"
    assert top.classify_beat(32, False, 61430, True) == "accept"
    assert top.classify_beat(61424, True, 61400, True) == "accept"
    assert top.classify_beat(61424, False, 61400, True) == "last"
    assert top.classify_beat(48, True, 0, True) == "last"
    assert top.classify_beat(8, False, 0, True) == "window"


def test_window_drops_counted_against_air_of_taking_cycle():
    ingress = aligned_ingress(4096)
    partitions = PartitionBuffers(20)
    cycle = 0
    expected = 0
    for lead, dropped in [(5, True), (6, False), (48, False), (49, True), (27, False)]:
        while (ingress.timebase.air + lead) % 16:
            ingress.step(None, partitions.step(ingress.dist_valid, cycle))
            cycle += 1
        index = (ingress.timebase.air + lead) % top.SLOT_SAMPLES
        before = ingress.window_drops
        assert present(ingress, make_beat(1, index), partitions.step(ingress.dist_valid, cycle))
        cycle += 1
        for _ in range(4):
            ingress.step(None, partitions.step(ingress.dist_valid, cycle))
            cycle += 1
        expected += dropped
        assert ingress.window_drops - before == int(dropped)
    assert ingress.window_drops == expected
    assert ingress.last_drops == 0


class PartitionBuffers:
    """Two beat buffers per partition, each freed a fixed time after arrival."""

    def __init__(self, hold):
        self.hold = hold
        self.busy = [[] for _ in range(top.RU_COUNT)]

    def step(self, dist_valid, cycle):
        credit = [0] * top.RU_COUNT
        for ru in range(top.RU_COUNT):
            if dist_valid >> ru & 1:
                assert len(self.busy[ru]) < top.BEAT_CREDITS
                self.busy[ru].append(cycle + self.hold)
            if self.busy[ru] and self.busy[ru][0] <= cycle:
                self.busy[ru].pop(0)
                credit[ru] = 1
        return credit


def round_robin_stream(ingress, cycles, hold, rate_pattern):
    partitions = PartitionBuffers(hold)
    sent = 0
    waits = 0
    delivered = []
    ru = 0
    for cycle in range(cycles):
        credit = partitions.step(ingress.dist_valid, cycle)
        if ingress.dist_valid:
            delivered.append(ingress.dist_beat)
        beat = None
        if rate_pattern(cycle):
            air = ingress.timebase.air
            index = ((air + 27) // 16) * 16 % top.SLOT_SAMPLES
            beat = make_beat(ru, index, stream=sent % 8, data=sent)
        if beat is not None:
            if present(ingress, beat, credit):
                sent += 1
                ru = (ru + 1) % top.RU_COUNT
            else:
                waits += 1
        else:
            ingress.step(None, credit)
    return sent, waits, delivered


def test_round_robin_full_rate_never_stops_the_port():
    ingress = aligned_ingress()
    sent, waits, delivered = round_robin_stream(ingress, 4000, hold=26,
                                                rate_pattern=lambda c: c % 2 == 0)
    assert waits == 0
    assert ingress.window_drops == 0 and ingress.last_drops == 0
    assert [beat.data for beat in delivered] == list(range(len(delivered)))
    assert len(delivered) >= sent - 3


def test_source_breaking_round_robin_sees_backpressure_without_loss():
    ingress = aligned_ingress()
    partitions = PartitionBuffers(26)
    sent = 0
    delivered = []
    stopped = 0
    for cycle in range(400):
        credit = partitions.step(ingress.dist_valid, cycle)
        if ingress.dist_valid:
            delivered.append(ingress.dist_beat.data)
        if sent < 12:
            index = ((ingress.timebase.air + 27) // 16) * 16 % top.SLOT_SAMPLES
            if present(ingress, make_beat(5, index, data=sent), credit):
                sent += 1
            else:
                stopped += 1
        else:
            ingress.step(None, credit)
    assert stopped > 0
    assert delivered == list(range(12))


# SRS framing

def run_srs(words, srs=None):
    srs = srs or top.SrsIngress()
    out = []
    for word in words + [None, None, None]:
        valid, first, data = srs.step(word is not None, word or 0)
        if valid:
            out.append((valid.bit_length() - 1, first, data))
    return srs, out


def test_srs_occasion_routed_with_first_flag():
    occasion = [None, 5] + list(range(100, 612)) + [None]
    srs, out = run_srs(occasion)
    assert [ru for ru, _, _ in out] == [5] * 512
    assert [first for _, first, _ in out] == [True] + [False] * 511
    assert [data for _, _, data in out] == list(range(100, 612))
    assert srs.excess_words == 0


def test_srs_excess_words_dropped_and_counted():
    occasion = [None, 2] + list(range(515)) + [None, 7, 1, 2]
    srs, out = run_srs(occasion)
    assert srs.excess_words == 3
    assert len(out) == 514
    assert out[512][:2] == (7, True)


def test_srs_after_reset_drops_until_gap():
    words = [3] + list(range(1, 300)) + [None, 6] + list(range(512)) + [None]
    srs = top.SrsIngress()
    srs.hold_reset(True, 2)
    srs, out = run_srs(words, srs)
    assert len(out) == 512
    assert all(ru == 6 for ru, _, _ in out)
    assert srs.excess_words == 0
    assert top.frame_srs(words) == [(6, list(range(512)), 0)]


def test_srs_framing_reset_mid_occasion():
    srs = top.SrsIngress()
    forwarded = 0
    for word in [None, 1] + list(range(200)):
        forwarded += srs.step(word is not None, word or 0)[0] != 0
    srs.hold_reset(True, 200, core=False)
    srs, out = run_srs(list(range(201, 512)) + [None, 4] + list(range(512)), srs)
    assert forwarded == 199
    assert len(out) == 512 and out[0][:2] == (4, True)
    assert srs.excess_words == 0


def test_srs_short_occasion_forwarded():
    srs, out = run_srs([None, 0] + list(range(10)) + [None, 1] + list(range(512)))
    assert len(out) == 522
    assert out[10][:2] == (1, True)


# RU egress

class PartitionOutput:
    """Partition side: 8 credits, two samples per tick, an own 8-entry FIFO that drops when full."""

    def __init__(self):
        self.credits = top.EGRESS_DEPTH
        self.fifo = []
        self.dropped = 0
        self.made = 0
        self.credit_pipe = [False, False]

    def step(self, tick, egress_credit):
        if tick:
            for layer in range(2):
                if len(self.fifo) < 8:
                    self.fifo.append((self.made, layer, False))
                else:
                    self.dropped += 1
                self.made += 1
        self.credits += self.credit_pipe.pop(0)
        self.credit_pipe.append(egress_credit)
        if self.fifo and self.credits > 0:
            self.credits -= 1
            return self.fifo.pop(0)
        return None


def run_egress(stall_start, stall_cycles, cycles=2000):
    egress = top.RuEgress()
    partition = PartitionOutput()
    timebase = top.Timebase()
    timebase.step(align_index=500)
    received = []
    sample = None
    for cycle in range(cycles):
        ready = not (stall_start <= cycle < stall_start + stall_cycles)
        if egress.valid and ready:
            received.append(egress.sample)
        egress.step(sample, ready)
        sample = partition.step(timebase.tick, egress.credit)
        timebase.step()
    return partition, received


def test_egress_stall_of_32_cycles_loses_nothing():
    for start in range(100, 109):
        partition, received = run_egress(start, 32)
        assert partition.dropped == 0
        assert [data for data, _, _ in received] == list(range(len(received)))
        assert [layer for _, layer, _ in received] == [n % 2 for n in range(len(received))]


def test_egress_long_stall_drops_in_partition():
    partition, received = run_egress(100, 80)
    assert partition.dropped > 0
    assert len(received) + partition.dropped + len(partition.fifo) <= partition.made


def test_egress_latency_two_cycles():
    egress = top.RuEgress()
    egress.step((7, 0, False), True)
    assert not egress.valid
    egress.step(None, True)
    assert egress.valid and egress.sample == (7, 0, False)
    assert egress.credit


# geometry and blend

def test_scale_at_3p5_ghz():
    assert SCALE == 816124


TRAIN_CASES = [
    (direction * speed, side * distance)
    for direction in (1, -1)
    for speed in (27.8, 97.2)
    for side in (1, -1)
    for distance in (300.0, 40.0, 0.0)
]


@pytest.mark.parametrize("speed_mps, ahead_m", TRAIN_CASES)
def test_geometric_doppler_trains_both_directions(speed_mps, ahead_m):
    mast = 5000.0
    offset = 20.0
    position = mast - ahead_m
    vk = top.speed_doppler(speed_units(speed_mps), SCALE)
    dx, distance, cosine = top.geometry(metres(mast), round(offset / OFFSET_UNIT), metres(position))
    value = top.geometric_doppler(vk, dx, cosine)
    expected = float_doppler(speed_mps, mast, offset, position)
    full = abs(float_doppler(speed_mps, 1.0, 0.0, 0.0))
    assert abs(value - expected) <= 2e-3 * full + 2
    if ahead_m == 0.0:
        assert value == 0
    else:
        approaching = (speed_mps > 0) == (ahead_m > 0)
        assert (value > 0) == approaching


@pytest.mark.parametrize("speed_mps, ahead_m", TRAIN_CASES)
def test_blend_weight_rises_to_prediction_at_mast(speed_mps, ahead_m):
    mast = metres(2500.0)
    offset = round(20.0 / OFFSET_UNIT)
    position = mast - metres(ahead_m)
    vk = top.speed_doppler(speed_units(speed_mps), SCALE)
    dx, _, cosine = top.geometry(mast, offset, position)
    geometric = top.geometric_doppler(vk, dx, cosine)
    prediction = geometric + 5000
    value = top.blend_value(geometric, cosine, True, prediction)
    assert min(geometric, prediction) <= value <= max(geometric, prediction)
    weight = (prediction - value) / 5000.0
    assert abs(weight - cosine / 2.0 ** 17) < 1e-3
    if ahead_m == 0.0:
        assert value == prediction
    assert top.blend_value(geometric, cosine, False, prediction) == geometric


def test_cosine_limits():
    dx, distance, cosine = top.geometry(0, 16, 0)
    assert (dx, distance, cosine) == (0, 16, 0)
    dx, distance, cosine = top.geometry((1 << 31) - 1, 16, -(1 << 31))
    assert dx == top.DX_LIMIT and distance == top.DX_LIMIT and cosine == top.COS_ONE
    dx, distance, cosine = top.geometry(-(1 << 31), 65535, (1 << 31) - 1)
    assert dx == -top.DX_LIMIT and distance < 1 << 21 and 0 < cosine < top.COS_ONE
    dx, distance, cosine = top.geometry(16, 16, 0)
    assert (dx, distance) == (0, 16) and cosine == 0
    dx, distance, cosine = top.geometry(4096 * 16, 16, 0)
    assert (dx, distance, cosine) == (16, 22, (16 << 17) // 22)


def test_extreme_values_fit_their_widths():
    for speed in (-32768, 32767):
        vk = top.speed_doppler(speed, (1 << 24) - 1)
        assert -(1 << 23) <= vk <= 1 << 23
        for cosine in (0, 1 << 16, top.COS_ONE):
            for dx in (-5, 5):
                geometric = top.geometric_doppler(vk, dx, cosine)
                assert -(1 << 23) <= geometric <= 1 << 23
                for prediction in (-(1 << 31), (1 << 31) - 1):
                    value = top.blend_value(geometric, cosine, True, prediction)
                    assert -(1 << 31) <= value < 1 << 31
    assert top.measured_speed(1 << 16, -(1 << 31), False, 1) == -top.SPEED_LIMIT


def predictions_for(engine, true_speed, noise=0):
    pred = [[0] * 4 for _ in range(8)]
    valid = [[True] * 4 for _ in range(8)]
    for ru in range(8):
        for user in range(4):
            dx, _, cosine = top.geometry(engine.blend.mast_position[ru], engine.blend.mast_offset[ru],
                                         engine.tracker.position[user])
            vk = top.speed_doppler(true_speed[user], engine.blend.scale)
            pred[ru][user] = (top.geometric_doppler(vk, dx, cosine) + noise) & 0xFFFFFFFF
    return valid, pred


def line_of_masts(engine):
    registers = top.TopRegisters(engine)
    registers.write(top.TOP_REGISTERS["DOPPLER_SCALE"], SCALE)
    for ru in range(8):
        registers.write(top.TOP_REGISTERS["MAST_POSITION"] + ru, metres(1000.0 * ru - 3500.0))
        registers.write(top.TOP_REGISTERS["MAST_OFFSET"] + ru, round(15.0 / OFFSET_UNIT))
    return registers


@pytest.mark.parametrize("true_mps", [97.2, -97.2, 27.8, -27.8])
def test_speed_refinement_converges_both_directions(true_mps):
    engine = top.SlotEngine()
    registers = line_of_masts(engine)
    true_speed = [speed_units(true_mps)] * 4
    for user, start in enumerate((-500.0, -4.0, 0.0, 1490.0)):
        registers.write(top.TOP_REGISTERS["REPORT_POSITION"], metres(start) & 0xFFFFFFFF)
        registers.write(top.TOP_REGISTERS["REPORT_SPEED"], (user << 16) | (speed_units(true_mps * 0.8) & 0xFFFF))
    engine.tracker.slot_update()
    for _ in range(40):
        valid, pred = predictions_for(engine, true_speed)
        engine.blend.run_pass(engine.tracker, valid, pred)
        engine.tracker.slot_update()
    for user in range(4):
        assert abs(engine.tracker.speed[user] - true_speed[user]) <= 0.002 * abs(true_speed[user]) + 8


def test_refinement_avoids_the_mast():
    engine = top.SlotEngine()
    line_of_masts(engine)
    engine.tracker.position = [metres(-3500.0)] * 4
    engine.tracker.speed = [1000] * 4
    valid = [[False] * 4 for _ in range(8)]
    pred = [[0] * 4 for _ in range(8)]
    valid[0] = [True] * 4
    pred[0] = [123456] * 4
    engine.blend.run_pass(engine.tracker, valid, pred)
    assert engine.tracker.speed == [1000] * 4
    valid[1] = [True] * 4
    pred[1] = [20000] * 4
    engine.blend.run_pass(engine.tracker, valid, pred)
    assert all(speed != 1000 and speed > 0 for speed in engine.tracker.speed)


def test_refinement_prefers_far_mast_and_lowest_on_tie():
    engine = top.SlotEngine()
    line_of_masts(engine)
    engine.blend.gain = 0
    engine.tracker.position = [metres(-3000.0)] * 4
    valid = [[True] * 4 for _ in range(8)]
    pred = [[0] * 4 for _ in range(8)]
    for ru in range(8):
        pred[ru] = [1000 * (ru + 1)] * 4
    engine.blend.run_pass(engine.tracker, valid, pred)
    cosines = [top.geometry(engine.blend.mast_position[ru], engine.blend.mast_offset[ru],
                            metres(-3000.0))[2] for ru in range(8)]
    assert cosines[3] == top.COS_ONE and cosines[2] < top.COS_ONE and cosines[0] < cosines[3]
    expected = top.measured_speed(top.COS_ONE, 4000, False, SCALE)
    assert engine.tracker.speed == [expected] * 4
    assert expected == round(4000 / (SCALE / 2.0 ** 16))


def test_refinement_disabled_or_zero_scale():
    engine = top.SlotEngine()
    registers = line_of_masts(engine)
    registers.write(top.TOP_REGISTERS["SPEED_CONTROL"], 0x003)
    engine.tracker.position = [metres(-3000.0)] * 4
    valid, pred = [[True] * 4 for _ in range(8)], [[5000] * 4 for _ in range(8)]
    engine.blend.run_pass(engine.tracker, valid, pred)
    assert engine.tracker.speed == [0] * 4
    registers.write(top.TOP_REGISTERS["SPEED_CONTROL"], 0x103)
    registers.write(top.TOP_REGISTERS["DOPPLER_SCALE"], 0)
    engine.blend.run_pass(engine.tracker, valid, pred)
    assert engine.tracker.speed == [0] * 4


# tracker and slots

def test_position_advances_every_slot_and_report_replaces_advance():
    engine = top.SlotEngine()
    registers = top.TopRegisters(engine)
    registers.write(top.TOP_REGISTERS["REPORT_POSITION"], 1000)
    registers.write(top.TOP_REGISTERS["REPORT_SPEED"], (2 << 16) | 0xFFF6)
    assert engine.tracker.position[2] == 0
    engine.tracker.slot_update()
    assert engine.tracker.position[2] == 1000 and engine.tracker.speed[2] == -10
    engine.tracker.slot_update()
    engine.tracker.slot_update()
    assert engine.tracker.position[2] == 980
    registers.write(top.TOP_REGISTERS["REPORT_POSITION"], 5)
    registers.write(top.TOP_REGISTERS["REPORT_SPEED"], (2 << 16) | 1)
    registers.write(top.TOP_REGISTERS["REPORT_POSITION"], 7)
    registers.write(top.TOP_REGISTERS["REPORT_SPEED"], (2 << 16) | 2)
    engine.tracker.slot_update()
    assert (engine.tracker.position[2], engine.tracker.speed[2]) == (7, 2)


def test_position_saturates():
    tracker = top.Tracker()
    tracker.commit(0, 0x7FFFFFF0, 0x7FFF)
    tracker.slot_update()
    tracker.slot_update()
    assert tracker.position[0] == (1 << 31) - 1


def test_increments_are_negated_blend_and_packed_by_user():
    engine = top.SlotEngine()
    line_of_masts(engine)
    engine.tracker.commit(1, metres(-3600.0), speed_units(50.0))
    valid = [[False] * 4 for _ in range(8)]
    pred = [[0] * 4 for _ in range(8)]
    increments = engine.slot(valid, pred)
    for ru, user, _, _, _, _, value in engine.blend.trace:
        assert increments[ru][user] == (-value) & 0xFFFFFFFF
    word = top.increments_word(increments, 3)
    assert (word >> 32) & 0xFFFFFFFF == increments[3][1]
    registers = top.TopRegisters(engine)
    assert registers.read(top.increment_address(3, 1)) == increments[3][1]


def test_register_reset_values_and_offset_clamp():
    engine = top.SlotEngine()
    registers = top.TopRegisters(engine)
    assert registers.read(top.TOP_REGISTERS["SPEED_CONTROL"]) == 0x103
    assert registers.read(top.TOP_REGISTERS["MAST_OFFSET"] + 4) == 16
    assert registers.read(top.increment_address(0, 0)) == 0
    registers.write(top.TOP_REGISTERS["MAST_OFFSET"] + 4, 3)
    assert registers.read(top.TOP_REGISTERS["MAST_OFFSET"] + 4) == 16
    registers.write(top.TOP_REGISTERS["MAST_OFFSET"] + 4, 0x12345)
    assert registers.read(top.TOP_REGISTERS["MAST_OFFSET"] + 4) == 0x2345
    registers.write(0x2008, 5)
    assert registers.read(0x2008) == 0
    assert top.partition_address(6, 0x21) == 0x1621
