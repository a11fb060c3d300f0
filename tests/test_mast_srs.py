import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from dpc_model import mast_srs as srs  # noqa: E402

CARRIER = 3.5e9
PERIOD = 61440
RECIP = 8947849


def doppler_hz(speed, carrier=CARRIER):
    return speed * carrier / srs.LIGHT_SPEED


def units_to_hz(units):
    return units * srs.SAMPLE_RATE / (1 << 32)


def meas_to_hz(measurement):
    return units_to_hz(measurement / 256.0)


def pair_sums(dopplers, rng, noise=0.0):
    first = srs.occasion_words(srs.synthetic_channel(0, dopplers, PERIOD, rng, noise=noise))
    second = srs.occasion_words(srs.synthetic_channel(1, dopplers, PERIOD, rng, noise=noise))
    old = [(first[2 * a], first[2 * a + 1]) for a in range(srs.ADDRESSES)]
    new = [(second[2 * a], second[2 * a + 1]) for a in range(srs.ADDRESSES)]
    return srs.correlate(new, old)


# reset values and constants

def test_recip_reset_value_matches_half_millisecond():
    assert srs.CONFIG_RESET["srs_recip"] == round(2 ** 39 / PERIOD)
    assert srs.CONFIG_RESET["srs_period"] * 256 == PERIOD


def test_atan_table():
    assert srs.ATAN_TABLE[0] == 1 << 21
    assert srs.ATAN_TABLE[1] == 1238021
    assert srs.ATAN_TABLE[19] == 5
    assert all(a > b for a, b in zip(srs.ATAN_TABLE, srs.ATAN_TABLE[1:]))


# correlation

def test_correlation_term_is_new_times_conjugate_previous():
    new = (1000, -2000)
    previous = (-3000, 500)
    product = complex(*new) * complex(*previous).conjugate()
    assert srs.correlation_term(new, previous) == (product.real, product.imag)


def test_correlation_sum_extremes_fit_41_bits():
    low = (-32768, -32768)
    word = srs.pack_user(*low) | (srs.pack_user(*low) << 32)
    ram = [(word, word)] * srs.ADDRESSES
    sum_re, sum_im = srs.correlate(ram, ram)
    assert sum_re == [1 << 39] * 4
    assert sum_im == [0] * 4
    high = srs.pack_user(32767, -32768)
    other = srs.pack_user(-32768, -32768)
    new = [(high | (high << 32), high | (high << 32))] * srs.ADDRESSES
    old = [(other | (other << 32), other | (other << 32))] * srs.ADDRESSES
    sum_re, sum_im = srs.correlate(new, old)
    assert sum_im[0] == 256 * (-32768 * -32768 - 32767 * -32768)
    assert srs.signed(sum_im[0], 41) == sum_im[0]


# doppler estimate

def test_normalize_extremes():
    assert srs.normalize(1, 0) == (1 << 39, 0)
    assert srs.normalize(-1, 0) == (-(1 << 40), 0)
    assert srs.normalize(0, 0) == (0, 0)
    assert srs.normalize(1 << 39, -5) == (1 << 39, -5)
    assert srs.normalize(3, -1) == (3 << 38, -(1 << 38))


def test_zero_sum_gives_zero_angle():
    assert srs.cordic_angle(0, 0) == 0


def test_cordic_angle_accuracy():
    rng = random.Random(7)
    worst = 0
    for _ in range(2000):
        angle = rng.uniform(-math.pi, math.pi)
        magnitude = 10 ** rng.uniform(2, 11.5)
        re = round(magnitude * math.cos(angle))
        im = round(magnitude * math.sin(angle))
        if abs(re) + abs(im) < 100:
            continue
        expected = math.atan2(im, re) / (2 * math.pi) * (1 << 24)
        error = (srs.cordic_angle(re, im) - expected + (1 << 23)) % (1 << 24) - (1 << 23)
        worst = max(worst, abs(error))
    # 2^-24 turn units; 40 is 2.4e-6 turn, 0.04 Hz over 0.5 ms
    assert worst < 40


def test_half_turn_angle():
    angle = srs.cordic_angle(-(1 << 30), 0)
    assert abs(angle) >= (1 << 23) - 8


def test_alias_case_train_approaching():
    # 100 m/s at 3.5 GHz gives 1,167 Hz, which a 0.5 ms period folds to -833 Hz
    rng = random.Random(11)
    truth = doppler_hz(100.0)
    assert round(truth) == 1167
    sum_re, sum_im = pair_sums([truth] * 4, rng)
    folded = srs.estimate_user(sum_re[0], sum_im[0], 0, 240, RECIP)
    assert abs(meas_to_hz(folded) - (truth - 2000.0)) < 0.1
    assert round(meas_to_hz(folded)) == -833
    reference = round(srs.hz_to_units(1100.0))
    resolved = srs.estimate_user(sum_re[0], sum_im[0], -reference, 240, RECIP)
    assert abs(meas_to_hz(resolved) - truth) < 0.1


def test_alias_case_train_leaving():
    rng = random.Random(12)
    truth = -doppler_hz(100.0)
    sum_re, sum_im = pair_sums([truth] * 4, rng)
    folded = srs.estimate_user(sum_re[1], sum_im[1], 0, 240, RECIP)
    assert round(meas_to_hz(folded)) == 833
    reference = round(srs.hz_to_units(-1250.0))
    resolved = srs.estimate_user(sum_re[1], sum_im[1], -reference, 240, RECIP)
    assert abs(meas_to_hz(resolved) - truth) < 0.1


def test_alias_resolution_picks_nearest_multiple():
    phi = 1 << 22
    # reference half way between two aliases rounds up
    half = (1 << 23) + phi
    assert srs.resolve_alias(phi, 0, 240) == phi
    assert srs.resolve_alias(phi, 1, half) == phi + (1 << 24)
    assert srs.resolve_alias(phi, 1, half - 1) == phi


def test_reference_clamp():
    assert srs.unwrap_reference(-(1 << 31)) == (1 << 19) - 1
    assert srs.unwrap_reference((1 << 31) - 1) == -(1 << 19)
    assert srs.unwrap_reference(1000) == -1000


def test_scale_saturates():
    assert srs.scale_doppler((1 << 32), (1 << 24) - 1) == (1 << 27) - 1
    assert srs.scale_doppler(-(1 << 32), (1 << 24) - 1) == -(1 << 27)


def test_one_millisecond_period():
    rng = random.Random(5)
    truth = 230.0
    period = 2 * PERIOD
    first = srs.occasion_words(srs.synthetic_channel(0, [truth] * 4, period, rng))
    second = srs.occasion_words(srs.synthetic_channel(1, [truth] * 4, period, rng))
    old = [(first[2 * a], first[2 * a + 1]) for a in range(256)]
    new = [(second[2 * a], second[2 * a + 1]) for a in range(256)]
    sum_re, sum_im = srs.correlate(new, old)
    measurement = srs.estimate_user(sum_re[2], sum_im[2], 0, 480, round(2 ** 39 / period))
    assert abs(meas_to_hz(measurement) - truth) < 0.1


# kalman filter

def test_gain_divide():
    assert srs.gain_divide(5, 0) == 0
    assert srs.gain_divide(100, 100) == 1 << 16
    assert srs.gain_divide(1, 3) == 21845
    assert srs.gain_divide(-1, 3) == -21845
    assert srs.gain_divide(10, 1) == srs.GAIN_LIMIT
    assert srs.gain_divide(-10, 1) == -srs.GAIN_LIMIT


def test_round_gain_product_rounds_half_up():
    assert srs.round_gain_product(1 << 15, 1) == 1
    assert srs.round_gain_product(1 << 15, -1) == 0
    assert srs.round_gain_product(-(1 << 15), 3) == -1


def test_kalman_first_update_takes_measurement():
    state = srs.KalmanState()
    state.update(256 * 1000, 65536)
    assert abs(state.x0 - 256 * 1000) < 256
    assert state.x1 == 0
    assert 0 < state.p00 <= 65536


def test_kalman_variances_stay_in_range():
    rng = random.Random(3)
    state = srs.KalmanState()
    for _ in range(3000):
        if rng.random() < 0.5:
            state.predict(rng.randrange(1 << 16), rng.randrange(1 << 16))
        else:
            state.update(rng.randrange(-(1 << 27), 1 << 27), rng.randrange(1 << 24))
        assert 0 <= state.p00 <= srs.STATE_MAX
        assert 0 <= state.p11 <= srs.STATE_MAX
        assert -(1 << 27) <= state.p01 <= srs.STATE_MAX
        assert -(1 << 27) <= state.x0 <= srs.STATE_MAX


def test_kalman_tracks_ramp():
    state = srs.KalmanState()
    rate = 20.0
    for slot in range(400):
        state.predict(1024, 64)
        state.update(round(256 * (1000 + rate * slot)), 65536)
    assert abs(state.x1 / 256 - rate) < 1.0
    assert abs(state.prediction() - (1000 + rate * 400)) < 20



def test_prediction_reaches_both_ends_of_the_state_range():
    # with r and q at 0 a measurement of 0 clears P00, and after one predict P01 equals P00
    state = srs.KalmanState()
    state.update(0, 0)
    state.predict(0, 0)
    state.update(srs.STATE_MAX, 0)
    assert state.x0 == state.x1 == srs.STATE_MAX
    assert state.prediction() == 1 << 20
    state.predict(0, 0)
    assert state.prediction() == 1 << 20
    state.x0 = state.x1 = -(1 << 27)
    assert state.prediction() == -(1 << 20)


# partition sequencing

def train_events(dopplers_per_occasion, rng, start=10, spacing=600, noise=0.0):
    events = []
    cycle = start
    ends = []
    for occasion, dopplers in enumerate(dopplers_per_occasion):
        channel = srs.synthetic_channel(occasion, dopplers, PERIOD, rng, noise=noise)
        words, cycle = srs.occasion_events(cycle, srs.occasion_words(channel))
        events += words
        ends.append(cycle - 1)
        cycle += spacing - srs.WORDS_PER_OCCASION
    return events, ends


def test_first_occasion_after_reset_only_stores():
    rng = random.Random(1)
    events, ends = train_events([[100.0] * 4] * 2, rng)
    model = srs.MastSrs()
    records = model.run([(0, "reset", None)] + events)
    assert len(model.sums) == 1
    assert model.sums[0][0] == ends[1] + srs.SUM_LATENCY
    assert [record[1] for record in records] == ["update"] * 4
    assert records[-1][3] == [True] * 4


def test_short_occasion_is_counted_and_next_only_stores():
    rng = random.Random(2)
    full, _ = train_events([[50.0] * 4], rng)
    channel = srs.synthetic_channel(1, [50.0] * 4, PERIOD, rng)
    short, cycle = srs.occasion_events(1000, srs.occasion_words(channel)[:300])
    later, _ = train_events([[50.0] * 4] * 2, rng, start=cycle + 5)
    model = srs.MastSrs()
    model.run([(0, "reset", None)] + full + short + later)
    assert model.short_count == 1
    assert len(model.sums) == 1


def test_words_without_first_and_beyond_512_are_ignored():
    rng = random.Random(3)
    events, ends = train_events([[80.0] * 4] * 2, rng)
    stray = [(5, "srs", (False, 0x1234)), (ends[0] + 1, "srs", (False, 0xFFFF))]
    model = srs.MastSrs()
    model.run([(0, "reset", None)] + stray + events)
    reference = srs.MastSrs()
    reference.run([(0, "reset", None)] + events)
    assert model.sums == reference.sums
    assert model.short_count == 0


def test_words_with_gaps_give_the_same_result():
    rng = random.Random(4)
    channels = [srs.synthetic_channel(k, [70.0] * 4, PERIOD, rng) for k in range(2)]
    plain = []
    gapped = []
    cycle_plain = 0
    cycle_gapped = 0
    for channel in channels:
        words, cycle_plain = srs.occasion_events(cycle_plain + 10, srs.occasion_words(channel))
        plain += words
        words, cycle_gapped = srs.occasion_events(cycle_gapped + 10, srs.occasion_words(channel), gap_every=3)
        gapped += words
    first = srs.MastSrs()
    first.run(plain)
    second = srs.MastSrs()
    second.run(gapped)
    assert [s[1:] for s in first.sums] == [s[1:] for s in second.sums]


def test_update_before_predict_when_sums_no_later_than_slot_start():
    rng = random.Random(5)
    events, ends = train_events([[100.0] * 4] * 2, rng)
    for offset, expected in ((srs.SUM_LATENCY, "update"), (srs.SUM_LATENCY - 1, "predict")):
        model = srs.MastSrs()
        records = model.run([(0, "reset", None)] + events + [(ends[1] + offset, "slot", None)])
        assert records[0][1] == expected


def test_config_sampled_with_sums_and_slot_start():
    rng = random.Random(6)
    events, ends = train_events([[100.0] * 4] * 2, rng)
    t_sum = ends[1] + srs.SUM_LATENCY

    def first_measurement(write_cycle):
        model = srs.MastSrs()
        model.run([(0, "reset", None)] + events + [(write_cycle, "config", ("srs_recip", RECIP // 2))])
        return model.measurements[0][2]

    assert first_measurement(t_sum) != first_measurement(t_sum + 1)
    assert first_measurement(t_sum + 1) == first_measurement(t_sum + 500)


def test_reset_clears_predictions_and_restarts():
    rng = random.Random(7)
    events, ends = train_events([[100.0] * 4] * 3, rng)
    model = srs.MastSrs()
    model.run([(0, "reset", None)] + events[:1024] + [(ends[1] + 200, "reset", None)] + events[1024:])
    assert model.pred_valid == [False] * 4
    assert model.short_count == 0
    assert len(model.sums) == 1


def run_train(speed, carrier, occasions, rng, noise=300.0):
    # one train per user, the top's reference follows the partition's own prediction
    truth = [doppler_hz(speed * (1.0 - 0.1 * user), carrier) for user in range(4)]
    model = srs.MastSrs()
    model.run([(0, "reset", None)])
    start = 10
    errors = []
    guess = [doppler_hz(speed * 0.9, carrier)] * 4
    for occasion in range(occasions):
        if occasion == 0 or not all(model.pred_valid):
            increments = [round(-srs.hz_to_units(g)) for g in guess]
        else:
            increments = [-p for p in model.pred_doppler]
        channel = srs.synthetic_channel(occasion, truth, PERIOD, rng, noise=noise)
        words, end = srs.occasion_events(start, srs.occasion_words(channel))
        events = [(start, "inc", [v & 0xFFFFFFFF for v in increments])] + words
        events.append((start + 1000, "slot", None))
        model.run(events)
        start += 61440 * 8
        if occasion >= 3:
            errors.append(max(abs(units_to_hz(model.pred_doppler[u]) - truth[u]) for u in range(4)))
    return truth, model, errors


def test_train_approaching_resolves_alias():
    truth, model, errors = run_train(100.0, CARRIER, 12, random.Random(21))
    assert truth[0] > 1000.0
    assert model.pred_valid == [True] * 4
    assert max(errors) < 5.0


def test_train_leaving_resolves_alias():
    truth, model, errors = run_train(-100.0, CARRIER, 12, random.Random(22))
    assert truth[0] < -1000.0
    assert max(errors) < 5.0


def test_without_reference_estimate_folds():
    rng = random.Random(23)
    truth = doppler_hz(100.0)
    model = srs.MastSrs()
    events = [(0, "reset", None)]
    start = 10
    for occasion in range(2):
        channel = srs.synthetic_channel(occasion, [truth] * 4, PERIOD, rng)
        words, end = srs.occasion_events(start, srs.occasion_words(channel))
        events += words
        start = end + 100
    model.run(events)
    assert round(meas_to_hz(model.measurements[0][2])) == -833
