import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from dpc_model import mast_downlink as dl  # noqa: E402


def ideal_rotation(i, q, phase):
    angle = 2 * math.pi * phase / 2 ** 32
    return (i * math.cos(angle) - q * math.sin(angle),
            i * math.sin(angle) + q * math.cos(angle))


def make_streams(seed, first_index, beats):
    rng = random.Random(seed)
    streams = {}
    for stream in range(8):
        for beat in range(beats):
            index = (first_index + 16 * beat) % dl.SLOT_SAMPLES
            streams[(stream, index)] = [(rng.randint(-8000, 8000), rng.randint(-8000, 8000))
                                        for _ in range(16)]
    return streams


def beat_schedule(streams, start, spacing=8):
    """Beats in index order, round robin over streams, spacing cycles apart."""
    beats = {}
    cycle = start
    for (stream, index), samples in sorted(streams.items(), key=lambda item: (item[0][1], item[0][0])):
        beats[cycle] = (dl.pack_beat(samples), stream, index)
        cycle += spacing
    return beats


def reference_outputs(streams, air_indices, delays, increments, switch_loads):
    """Functional reference: per tick, read index, phases, two output samples.

    delays and increments are the values that become active at the first read
    index 0 at or after the given tick number (dicts tick -> value).
    """
    acc = [0] * 4
    delay = 0
    inc = [0] * 4
    pending_delay = None
    pending_inc = None
    out = []
    for tick, air in enumerate(air_indices):
        if tick in delays:
            pending_delay = delays[tick]
        if tick in switch_loads:
            pending_inc = switch_loads[tick]
        r = (air - delay) % dl.SLOT_SAMPLES
        samples = []
        for user in range(4):
            row = []
            for layer in range(2):
                beat = streams.get((2 * user + layer, r - r % 16))
                row.append(beat[r % 16] if beat else (0, 0))
            samples.append(row)
        pair = dl.derotate_tick(samples, acc)
        out.append((pair[0][0], pair[0][1], 0, 0))
        out.append((pair[1][0], pair[1][1], 1, int(r == dl.SLOT_SAMPLES - 1)))
        if r == 0:
            if pending_delay is not None:
                delay = pending_delay
                pending_delay = None
            if pending_inc is not None:
                inc = pending_inc
                pending_inc = None
        acc = [(acc[u] + inc[u]) & 0xFFFFFFFF for u in range(4)]
    return out


def test_cordic_accuracy():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(20000):
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        phase = rng.getrandbits(32)
        x, y = dl.cordic(i, q, phase)
        assert abs(x) < 1 << 20 and abs(y) < 1 << 20
        ideal_i, ideal_q = ideal_rotation(i, q, phase)
        if abs(ideal_i) > 32767 or abs(ideal_q) > 32767:
            continue
        worst = max(worst, abs(dl.gain_correct(x) - ideal_i), abs(dl.gain_correct(y) - ideal_q))
    assert worst < 2.0


def test_cordic_residual_widths():
    # the lane keeps z_i in min(22, 24 - i) bits
    for z1 in (-(1 << 21), (1 << 21) - 1, 0, -1, 12345, -654321):
        z = z1
        for i in range(1, dl.ITERATIONS):
            width = min(22, 24 - i)
            assert -(1 << (width - 1)) <= z < 1 << (width - 1)
            z = z - dl.ATAN_TABLE[i] if z >= 0 else z + dl.ATAN_TABLE[i]


def test_saturation():
    full = [[(32767, 32767), (32767, 32767)] for _ in range(4)]
    pair = dl.derotate_tick(full, [0] * 4)
    assert pair[0] == (32767, 32767)
    pair = dl.derotate_tick([[(-32768, -32768)] * 2 for _ in range(4)], [1 << 30] * 4)
    assert pair[1] == (32767, -32768)


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_stream_matches_reference(lanes):
    first_air = 100
    streams = make_streams(lanes, 96, 10)
    beats = beat_schedule(streams, 10, spacing=8)
    tick_list = dl.tick_cycles(100, 150)
    ticks = {cycle: (first_air + n) % dl.SLOT_SAMPLES for n, cycle in enumerate(tick_list)}
    increments = [0x01234567, -0x00765432, 0x10000000, -1]
    result = dl.simulate(tick_list[-1] + 60, lanes=lanes, beats=beats, ticks=ticks,
                         inc_loads={5: increments}, pcfg={3: (1, dl.ADDR_DL_DELAY, 0)})
    # nothing pending switches because read index 0 is never reached
    expected = reference_outputs(streams, [ticks[c] for c in tick_list], {}, {}, {})
    got = [(i, q, layer, last) for _, i, q, layer, last in result["samples"]]
    assert got == expected
    assert result["drops"] == 0
    assert len(result["dl_credits"]) == len(beats)


@pytest.mark.parametrize("lanes,first,second", [(1, 35, 39), (2, 33, 35), (3, 33, 34)])
def test_latency(lanes, first, second):
    result = dl.simulate(80, lanes=lanes, ticks={10: 500})
    cycles = [sample[0] for sample in result["samples"]]
    assert cycles == [10 + first, 10 + second]


def test_unwritten_reads_zero_and_phase_steps():
    tick_list = dl.tick_cycles(20, 6)
    ticks = {cycle: n for n, cycle in enumerate(tick_list)}
    result = dl.simulate(tick_list[-1] + 50, ticks=ticks, inc_loads={2: [5, 6, 7, 8]})
    assert all(i == 0 and q == 0 for _, i, q, _, _ in result["samples"])
    # read index 0 is the first tick, so the load switches there and all six ticks step
    assert result["model"].acc == [30, 36, 42, 48]
    assert result["model"].inc_active == [5, 6, 7, 8]
    assert result["model"].inc_pending == 0


def test_switch_at_read_index_zero():
    # delay 3 written before the slot boundary, increments loaded mid slot
    streams = make_streams(7, 61424, 3)
    streams = {key: value for key, value in streams.items()}
    beats = beat_schedule(streams, 10, spacing=8)
    tick_list = dl.tick_cycles(300, 30)
    airs = [(61430 + n) % dl.SLOT_SAMPLES for n in range(30)]
    ticks = dict(zip(tick_list, airs))
    increments = [1 << 24, 3 << 24, -(1 << 25), 1 << 28]
    result = dl.simulate(tick_list[-1] + 60, beats=beats, ticks=ticks,
                         inc_loads={20: increments},
                         pcfg={30: (1, dl.ADDR_DL_DELAY, 0), 40: (1, dl.ADDR_DL_DELAY, 3)})
    expected = reference_outputs(streams, airs, {0: 3}, {}, {0: increments})
    got = [(i, q, layer, last) for _, i, q, layer, last in result["samples"]]
    assert got == expected
    assert result["model"].delay_active == 3
    assert sum(sample[4] for sample in result["samples"]) == 2


def test_pending_cut_off():
    # a load at t + 4 of the read index 0 tick switches, one at t + 5 stays pending
    for offset, switched in ((4, True), (5, False)):
        result = dl.simulate(80, ticks={20: 0}, inc_loads={20 + offset: [9, 9, 9, 9]})
        model = result["model"]
        assert (model.inc_active == [9] * 4) is switched
        assert model.inc_pending == (0 if switched else 1)


def test_worst_case_drain():
    rng = random.Random(11)
    worst = 0
    for trial in range(40):
        model = dl.MastDownlink(2)
        tick_list = set(dl.tick_cycles(rng.randint(0, 8), 40, phase=rng.randint(0, 3124)))
        arrivals = {}
        pending = []
        cycle = 0
        credits = 2
        next_send = 3
        done_cycles = []
        while cycle < 300:
            inputs = dl.PortInputs(rst_n=int(cycle > 1))
            if cycle in tick_list:
                inputs.bc_tick = 1
                inputs.bc_index = 1000 + cycle
            # same user back to back whenever a credit allows
            if credits and cycle >= next_send:
                inputs.dl_valid = 1
                inputs.dl_stream = rng.choice([0, 1])
                inputs.dl_index = 16 * rng.randint(0, 15)
                credits -= 1
                pending.append(cycle)
                next_send = cycle + rng.choice([1, 1, 2, 8])
            busy_before = list(model.busy)
            out = model.step(inputs)
            if out["dl_credit"]:
                credits += 1
            for k in range(2):
                if busy_before[k] and not model.busy[k]:
                    done_cycles.append(cycle)
            cycle += 1
        for arrival, done in zip(pending, done_cycles):
            # the last word is granted in cycle done and written at the end of done + 1
            worst = max(worst, done + 1 - arrival)
    assert worst <= 23


def test_output_fifo_drops_and_clear():
    tick_list = dl.tick_cycles(10, 20)
    ticks = {cycle: n + 100 for n, cycle in enumerate(tick_list)}
    end = tick_list[-1] + 60
    result = dl.simulate(end, ticks=ticks, credits=set())
    # 8 samples leave on the initial credits, 8 wait in the FIFO
    assert len(result["samples"]) == 8
    assert result["drops"] == 40 - 16
    clear_cycle = tick_list[15]
    result = dl.simulate(end, ticks=ticks, credits=set(),
                         pcfg={clear_cycle: (1, dl.ADDR_DL_DROPS, 0), end - 10: (0, dl.ADDR_DL_DROPS, 0)})
    assert result["acks"][-1] == (end - 10 + dl.PCFG_LATENCY, result["drops"])
    assert 0 < result["drops"] < 40 - 16


def test_no_loss_with_credits_returned():
    tick_list = dl.tick_cycles(10, 64)
    ticks = {cycle: n for n, cycle in enumerate(tick_list)}
    result = dl.simulate(tick_list[-1] + 60, ticks=ticks, credit_delay=30)
    assert len(result["samples"]) == 128
    assert result["drops"] == 0


def test_register_access():
    pcfg = {5: (1, dl.ADDR_DL_DELAY, 0x1C0), 9: (0, dl.ADDR_DL_DELAY, 0), 13: (0, dl.ADDR_DL_STATUS, 0),
            17: (0, dl.ADDR_SRS_RECIP, 0), 21: (1, dl.ADDR_KALMAN_Q, 0x12345678),
            25: (0, dl.ADDR_KALMAN_Q, 0), 29: (0, 0xFF, 0), 33: (0, dl.ADDR_SRS_SHORT, 0)}
    result = dl.simulate(40, pcfg=pcfg, srs_short_count=17)
    assert result["acks"] == [(8, 0), (12, 0xC0), (16, 0x100), (20, 8947849), (24, 0),
                              (28, 0x12345678), (32, 0), (36, 17)]


def test_reset_clears_flags_and_keeps_no_output():
    streams = make_streams(5, 0, 4)
    beats = beat_schedule(streams, 5, spacing=8)
    tick_list = dl.tick_cycles(400, 40)
    ticks = {cycle: n for n, cycle in enumerate(tick_list)}
    result = dl.simulate(tick_list[-1] + 50, beats=beats, ticks=ticks, resets={300})
    assert len(result["samples"]) == 80
    assert all(i == 0 and q == 0 for _, i, q, _, _ in result["samples"])
    # a request in the first cycle after reset is served
    result = dl.simulate(30, pcfg={1: (0, dl.ADDR_SRS_PERIOD, 0)})
    assert result["acks"] == [(4, 240)]


def same_user_drain(gap, ticks):
    """Beats of user 0 at cycle 10 (layer 0) and 10 + gap (layer 1): granted words of delay line 0 and credits."""
    model = dl.MastDownlink(1)
    grants = []
    credits = []
    for cycle in range(70):
        inputs = dl.PortInputs(rst_n=int(cycle > 1))
        if cycle in (10, 10 + gap):
            inputs.dl_valid = 1
            inputs.dl_stream = int(cycle != 10)
            inputs.dl_index = 16
        if cycle in ticks:
            inputs.bc_tick = 1
            inputs.bc_index = 700 + cycle
        out = model.step(inputs)
        if model.cmd[0]["write"]:
            grants.append((cycle, model.cmd[0]["addr"]))
        if out["dl_credit"]:
            credits.append(cycle)
    return grants, credits


@pytest.mark.parametrize("gap", range(1, 10))
@pytest.mark.parametrize("ticks", [(), (9, 17), (10, 18), (13, 21)])
def test_same_user_beats_drain_in_arrival_order(gap, ticks):
    grants, credits = same_user_drain(gap, ticks)
    layers = [address >> 7 for _, address in grants]
    assert layers == [0] * 8 + [1] * 8
    words = [address & 7 for _, address in grants]
    assert words == list(range(8)) * 2
    older_last = grants[7][0]
    # the older beat has no older beat of its user, so its last word is written by the end of cycle 10 + 13
    assert older_last + 1 <= 10 + 13
    assert credits[0] == older_last + 1
    assert grants[8][0] > older_last


def test_same_user_beats_credit_timing():
    # no reads: words in c + 1 to c + 8, then the younger beat's words from c + 9
    _, credits = same_user_drain(2, ())
    assert credits == [19, 27]
    # ticks in c - 1 and c + 7 read in c + 1, c + 2, c + 9 and c + 10
    grants, credits = same_user_drain(2, (9, 17))
    assert grants[7][0] == 22
    assert credits == [23, 31]


@pytest.mark.parametrize("length", [1, 2, 3])
@pytest.mark.parametrize("busy", [False, True])
def test_beat_after_reset_is_taken(length, busy):
    # rst_n low in cycles 30 to 30 + length - 1, a beat of stream 2 at index 64 in the first cycle after
    first = 30 + length
    samples = [(1000 * (n + 1), -700 * n) for n in range(16)]
    beats = {first: (dl.pack_beat(samples), 2, 64)}
    if busy:
        # both buffers hold beats when the reset comes
        beats[27] = (dl.pack_beat([(5, 5)] * 16), 4, 320)
        beats[28] = (dl.pack_beat([(7, 7)] * 16), 6, 320)
    ticks = {first + 21 + 9 * n: 64 + n for n in range(16)}
    result = dl.simulate(first + 200, beats=beats, ticks=ticks, resets=set(range(30, first)))
    assert result["dl_credits"][-1] == first + 9
    expected = []
    for n in range(16):
        pair = dl.derotate_tick([[(0, 0), (0, 0)], [samples[n], (0, 0)], [(0, 0), (0, 0)], [(0, 0), (0, 0)]],
                                [0] * 4)
        expected.append(pair[0])
    got = [(i, q) for _, i, q, layer, _ in result["samples"] if layer == 0]
    assert got == expected
