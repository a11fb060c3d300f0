import heapq
import math

USERS = 4
WORDS_PER_OCCASION = 512
ADDRESSES = 256
SUM_BITS = 41
SUM_LATENCY = 7

CORDIC_BITS = 20
CORDIC_ITERATIONS = 20
ANGLE_BITS = 24
NORMALIZE_CYCLES = 40
REFERENCE_LIMIT = 1 << 19
MEAS_BITS = 28

STATE_BITS = 28
GAIN_FRACTION = 16
GAIN_LIMIT = (1 << 17) - 1
P00_INIT = (1 << 27) - 1
P11_INIT = 1 << 16
KALMAN_WORDS = 64
INIT_CYCLES = 64

CONFIG_RESET = {
    "srs_period": 240,
    "srs_recip": 8947849,
    "kalman_r": 65536,
    "kalman_qd": 1024,
    "kalman_qr": 64,
}
CONFIG_WIDTH = {
    "srs_period": 12,
    "srs_recip": 24,
    "kalman_r": 24,
    "kalman_qd": 16,
    "kalman_qr": 16,
}

ATAN_TABLE = [round(math.atan(2.0 ** -i) * (1 << ANGLE_BITS) / (2 * math.pi))
              for i in range(CORDIC_ITERATIONS)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def split_sample(word32):
    return signed(word32, 16), signed(word32 >> 16, 16)


def user_samples(word_a, word_b):
    return [split_sample(word_a), split_sample(word_a >> 32),
            split_sample(word_b), split_sample(word_b >> 32)]


# correlation

def correlation_term(new, previous):
    new_i, new_q = new
    prev_i, prev_q = previous
    return new_i * prev_i + new_q * prev_q, new_q * prev_i - new_i * prev_q


def correlate(new_ram, previous_ram):
    sum_re = [0] * USERS
    sum_im = [0] * USERS
    for address in range(ADDRESSES):
        new = user_samples(*new_ram[address])
        previous = user_samples(*previous_ram[address])
        for user in range(USERS):
            term_re, term_im = correlation_term(new[user], previous[user])
            sum_re[user] += term_re
            sum_im[user] += term_im
    for user in range(USERS):
        assert signed(sum_re[user], SUM_BITS) == sum_re[user]
        assert signed(sum_im[user], SUM_BITS) == sum_im[user]
    return sum_re, sum_im


# doppler estimate

def normalize(sum_re, sum_im):
    mask = (1 << SUM_BITS) - 1
    re = sum_re & mask
    im = sum_im & mask
    top = SUM_BITS - 1
    for _ in range(NORMALIZE_CYCLES):
        re_free = (re >> top) & 1 == (re >> (top - 1)) & 1
        im_free = (im >> top) & 1 == (im >> (top - 1)) & 1
        if re_free and im_free:
            re = (re << 1) & mask
            im = (im << 1) & mask
    return signed(re, SUM_BITS), signed(im, SUM_BITS)


def cordic_angle(sum_re, sum_im):
    re, im = normalize(sum_re, sum_im)
    x = re >> (SUM_BITS - CORDIC_BITS)
    y = im >> (SUM_BITS - CORDIC_BITS)
    if x == 0 and y == 0:
        return 0
    z = 0
    if x < 0:
        x, y, z = -x, -y, -(1 << (ANGLE_BITS - 1))
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        assert signed(x, 22) == x and signed(y, 22) == y
    return signed(z, ANGLE_BITS)


def unwrap_reference(active_inc):
    return clamp(-signed(active_inc, 32), -REFERENCE_LIMIT, REFERENCE_LIMIT - 1)


def resolve_alias(phi, reference, srs_period):
    reference_phase = reference * srs_period
    turns = (reference_phase - phi + (1 << (ANGLE_BITS - 1))) >> ANGLE_BITS
    return phi + (turns << ANGLE_BITS)


def scale_doppler(phase, srs_recip):
    doppler = (phase * srs_recip + (1 << 22)) >> 23
    return saturate(doppler, MEAS_BITS)


def estimate_user(sum_re, sum_im, active_inc, srs_period, srs_recip):
    phi = cordic_angle(sum_re, sum_im)
    phase = resolve_alias(phi, unwrap_reference(active_inc), srs_period)
    return scale_doppler(phase, srs_recip)


# kalman filter

def round_gain_product(gain, value):
    return (gain * value + (1 << (GAIN_FRACTION - 1))) >> GAIN_FRACTION


def gain_divide(numerator, divisor):
    if divisor == 0:
        return 0
    magnitude = abs(numerator)
    quotient = min((magnitude << GAIN_FRACTION) // divisor, GAIN_LIMIT)
    return -quotient if numerator < 0 else quotient


STATE_MAX = (1 << (STATE_BITS - 1)) - 1


def variance(value):
    return clamp(value, 0, STATE_MAX)


class KalmanState:

    def __init__(self):
        self.x0 = 0
        self.x1 = 0
        self.p00 = P00_INIT
        self.p01 = 0
        self.p11 = P11_INIT

    def words(self):
        return [self.x0, self.x1, self.p00, self.p01, self.p11]

    def predict(self, qd, qr):
        x0, x1, p00, p01, p11 = self.words()
        self.x0 = saturate(x0 + x1, STATE_BITS)
        self.p00 = variance(p00 + 2 * p01 + p11 + qd)
        self.p01 = saturate(p01 + p11, STATE_BITS)
        self.p11 = variance(p11 + qr)

    def update(self, measurement, r):
        x0, x1, p00, p01, p11 = self.words()
        innovation_variance = p00 + r
        innovation = saturate(measurement - x0, STATE_BITS)
        gain0 = gain_divide(p00, innovation_variance)
        gain1 = gain_divide(p01, innovation_variance)
        self.x0 = saturate(x0 + round_gain_product(gain0, innovation), STATE_BITS)
        self.x1 = saturate(x1 + round_gain_product(gain1, innovation), STATE_BITS)
        self.p00 = variance(p00 - round_gain_product(gain0, p00))
        self.p01 = saturate(p01 - round_gain_product(gain0, p01), STATE_BITS)
        self.p11 = variance(p11 - round_gain_product(gain1, p01))

    def prediction(self):
        return (self.x0 + self.x1 + (1 << 7)) >> 8


# partition-level sequencing

class MastSrs:

    def __init__(self):
        self.config = dict(CONFIG_RESET)
        self.active_inc = [0] * USERS
        self.ram = [(0, 0)] * ADDRESSES
        self.records = []
        self.sums = []
        self.measurements = []
        self.reset()

    def reset(self):
        self.config = dict(CONFIG_RESET)
        self.active = False
        self.previous_complete = False
        self.producing = False
        self.word_index = 0
        self.word_a = 0
        self.occasion_ram = list(self.ram)
        self.short_count = 0
        self.filters = [KalmanState() for _ in range(USERS)]
        self.pred_valid = [False] * USERS
        self.pred_doppler = [0] * USERS
        self.pending = []
        self.sequence = 0

    def set_config(self, field, value):
        self.config[field] = value & ((1 << CONFIG_WIDTH[field]) - 1)

    def set_active_inc(self, increments):
        self.active_inc = [signed(value, 32) for value in increments]

    def srs_word(self, cycle, first, data):
        if first:
            if self.active:
                self.short_count = min(self.short_count + 1, 0xFFFF)
                self.previous_complete = False
            self.producing = self.previous_complete and not self.active
            self.active = True
            self.word_index = 0
            self.occasion_ram = list(self.ram)
        if not self.active:
            return
        if self.word_index % 2 == 0:
            self.word_a = data
        else:
            self.ram[self.word_index // 2] = (self.word_a, data)
        self.word_index += 1
        if self.word_index == WORDS_PER_OCCASION:
            self.active = False
            if self.producing:
                sum_re, sum_im = correlate(self.ram, self.occasion_ram)
                self.schedule(cycle + SUM_LATENCY, 0, ("sums", sum_re, sum_im))
            self.previous_complete = True

    def slot_start(self, cycle):
        self.schedule(cycle, 1, ("slot",))

    def schedule(self, cycle, rank, event):
        heapq.heappush(self.pending, (cycle, rank, self.sequence, event))
        self.sequence += 1

    def advance(self, cycle):
        # settles every sum and slot start up to and including this cycle
        while self.pending and self.pending[0][0] <= cycle:
            when, _, _, event = heapq.heappop(self.pending)
            if event[0] == "sums":
                self.apply_sums(when, event[1], event[2])
            else:
                self.apply_slot(when)

    def apply_sums(self, cycle, sum_re, sum_im):
        self.sums.append((cycle, list(sum_re), list(sum_im)))
        period = self.config["srs_period"]
        recip = self.config["srs_recip"]
        r = self.config["kalman_r"]
        for user in range(USERS):
            measurement = estimate_user(sum_re[user], sum_im[user], self.active_inc[user], period, recip)
            self.measurements.append((cycle, user, measurement))
            self.filters[user].update(measurement, r)
            self.pred_valid[user] = True
            self.record(cycle, "update", user)

    def apply_slot(self, cycle):
        qd = self.config["kalman_qd"]
        qr = self.config["kalman_qr"]
        for user in range(USERS):
            self.filters[user].predict(qd, qr)
            self.record(cycle, "predict", user)

    def record(self, cycle, kind, user):
        self.pred_doppler[user] = self.filters[user].prediction()
        self.records.append((cycle, kind, user, list(self.pred_valid), list(self.pred_doppler)))

    def pred_doppler_word(self):
        word = 0
        for user in range(USERS):
            word |= (self.pred_doppler[user] & 0xFFFFFFFF) << (32 * user)
        return word

    def pred_valid_word(self):
        return sum(1 << user for user in range(USERS) if self.pred_valid[user])

    def run(self, events):
        # events: (cycle, kind, payload) as seen at the unit inputs; within one cycle a reset
        # comes first, then register and increment changes, then words and slot starts
        order = {"reset": 0, "config": 1, "inc": 1, "srs": 2, "slot": 3}
        events = sorted(events, key=lambda event: (event[0], order[event[1]]))
        in_reset = set(cycle for cycle, kind, _ in events if kind == "reset")
        for cycle, kind, payload in events:
            self.advance(cycle - 1)
            if kind == "reset":
                self.reset()
                self.active_inc = [0] * USERS
            elif kind == "config":
                self.set_config(*payload)
            elif kind == "inc":
                self.set_active_inc(payload)
            elif cycle in in_reset:
                continue
            elif kind == "srs":
                self.srs_word(cycle, *payload)
            elif kind == "slot":
                self.slot_start(cycle)
        self.advance(float("inf"))
        return self.records


# stimulus helpers

SAMPLE_RATE = 122.88e6
SLOT_SAMPLES = 61440
LIGHT_SPEED = 299792458.0


def hz_to_units(frequency):
    return frequency * (1 << 32) / SAMPLE_RATE


def pack_user(i_value, q_value):
    return (i_value & 0xFFFF) | ((q_value & 0xFFFF) << 16)


def occasion_words(channel):
    # channel[address][user] = (i, q); word A holds users 0-1, word B users 2-3
    words = []
    for address in range(ADDRESSES):
        users = channel[address]
        words.append(pack_user(*users[0]) | (pack_user(*users[1]) << 32))
        words.append(pack_user(*users[2]) | (pack_user(*users[3]) << 32))
    return words


def synthetic_channel(occasion, dopplers, period_samples, rng, amplitude=12000.0, noise=0.0):
    channel = []
    for address in range(ADDRESSES):
        users = []
        for user in range(USERS):
            base = 2 * math.pi * ((address * 37 + user * 101) % 256) / 256
            phase = base + 2 * math.pi * dopplers[user] * occasion * period_samples / SAMPLE_RATE
            i_value = amplitude * math.cos(phase) + rng.gauss(0.0, noise)
            q_value = amplitude * math.sin(phase) + rng.gauss(0.0, noise)
            users.append((clamp(round(i_value), -32768, 32767), clamp(round(q_value), -32768, 32767)))
        channel.append(users)
    return channel


def occasion_events(start_cycle, words, gap_every=0):
    events = []
    cycle = start_cycle
    for index, word in enumerate(words):
        events.append((cycle, "srs", (index == 0, word)))
        cycle += 1
        if gap_every and index % gap_every == gap_every - 1:
            cycle += 1
    return events, cycle
