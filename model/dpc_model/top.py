import math
from collections import deque, namedtuple

RU_COUNT = 8
USER_COUNT = 4

SLOT_SAMPLES = 61440
PHASE_STEP = 384
PHASE_MODULO = 3125
ALIGN_OFFSET = 27
WINDOW_FIRST = 6
WINDOW_LAST = 48
BEAT_SAMPLES = 16
LAST_BEAT_INDEX = 61424
INC_LOAD_INDEX = 30720
BEAT_CREDITS = 2

SRS_OCCASION_WORDS = 512
EGRESS_DEPTH = 8

COUNTER_MASK = (1 << 32) - 1
DX_LIMIT = (1 << 20) - 1
COS_ONE = 1 << 17
COS_HALF = 1 << 16
SPEED_LIMIT = (1 << 15) - 1
PRED_LIMIT = (1 << 31) - 1
OFFSET_MINIMUM = 16

REGISTER_RESET = {
    "doppler_scale": 0,
    "speed_gain": 3,
    "speed_enable": 1,
    "report_position": 0,
    "report_speed": 0,
    "report_user": 0,
}

Beat = namedtuple("Beat", "data dest stream index last")


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def doppler_scale(carrier_hz, light_mps=299792458.0):
    return round(carrier_hz * 2.0 ** 32 / (SLOT_SAMPLES * light_mps))


# time base

class Timebase:
    def __init__(self):
        self.reset()

    def reset(self):
        self.aligned = False
        self.phase = 0
        self.air = 0
        self.tick = False
        self.slot_count = 0

    def step(self, align_index=None):
        if align_index is not None and not self.aligned:
            self.aligned = True
            self.phase = 0
            self.air = (align_index - ALIGN_OFFSET) % SLOT_SAMPLES
            self.tick = True
        elif self.aligned:
            total = self.phase + PHASE_STEP
            if total >= PHASE_MODULO:
                self.phase = total - PHASE_MODULO
                self.air = (self.air + 1) % SLOT_SAMPLES
                self.tick = True
            else:
                self.phase = total
                self.tick = False
        else:
            self.tick = False
        if self.tick and self.air == 0:
            self.slot_count = (self.slot_count + 1) & COUNTER_MASK

    @property
    def slot_start(self):
        return self.tick and self.air == 0


# arrival checks

def index_valid(index):
    return index % BEAT_SAMPLES == 0 and index <= LAST_BEAT_INDEX


def in_window(index, air):
    return WINDOW_FIRST <= (index - air) % SLOT_SAMPLES <= WINDOW_LAST


def classify_beat(index, last, air, aligned):
    if not index_valid(index):
        return "window"
    if aligned and not in_window(index, air):
        return "window"
    if bool(last) != (index == LAST_BEAT_INDEX):
        return "last"
    return "accept"


class DownlinkIngress:
    """Cycle model of top_timebase, top_dl_ingress and top_dl_dist together."""

    def __init__(self):
        self.timebase = Timebase()
        self.reset()

    def reset(self):
        self.timebase.reset()
        self.active = False
        self.ready = False
        self.main = None
        self.skid = None
        self.check = None
        self.credits = [BEAT_CREDITS] * RU_COUNT
        self.credit_return = [0] * RU_COUNT
        self.dist_valid = 0
        self.dist_beat = None
        self.window_drops = 0
        self.last_drops = 0

    def release(self):
        self.active = True

    def _flags(self, beat, air):
        aligned = self.timebase.aligned
        kind = classify_beat(beat.index, beat.last, air, aligned)
        align = (not aligned) and index_valid(beat.index)
        return kind, align

    def step(self, beat=None, credit=None):
        """One clock edge. beat: the Beat at the pins with dl_tvalid high, else None.
        credit: eight dl_credit bits. Returns True if the beat was taken."""
        credit = credit or [0] * RU_COUNT
        taken = beat is not None and self.ready
        air = self.timebase.air

        check_go = False
        if self.check is not None:
            check_beat, kind = self.check
            check_go = kind != "accept" or self.credits[check_beat.dest] > 0
        check_free = self.check is None or check_go
        main_load = self.main is None or check_free

        # check stage to distribution
        dispatch_dest = None
        if self.check is not None and check_go:
            check_beat, kind = self.check
            if kind == "window":
                self.window_drops = (self.window_drops + 1) & COUNTER_MASK
            elif kind == "last":
                self.last_drops = (self.last_drops + 1) & COUNTER_MASK
            else:
                dispatch_dest = check_beat.dest
        self.dist_valid = 0 if dispatch_dest is None else 1 << dispatch_dest
        if self.check is not None:
            self.dist_beat = self.check[0]

        for ru in range(RU_COUNT):
            used = 1 if dispatch_dest == ru else 0
            self.credits[ru] += self.credit_return[ru] - used
            assert 0 <= self.credits[ru] <= BEAT_CREDITS
        self.credit_return = list(credit)

        # input register to check stage
        align_index = None
        if check_free:
            if self.main is not None:
                main_beat, main_air = self.main
                kind, align = self._flags(main_beat, main_air)
                if align:
                    align_index = main_beat.index
                self.check = (main_beat, kind)
            else:
                self.check = None

        # input and skid registers
        if main_load:
            if self.skid is not None:
                self.main = self.skid
                self.skid = None
            elif taken:
                self.main = (beat, air)
            else:
                self.main = None
        elif taken:
            self.skid = (beat, air)

        aligned = self.timebase.aligned
        if not self.active:
            self.ready = False
        elif aligned:
            self.ready = self.skid is None
        else:
            self.ready = not taken
        self.timebase.step(align_index)
        return taken


# SRS framing

class SrsIngress:
    def __init__(self):
        self.input_valid = False
        self.input_data = 0
        self.reset()

    def reset(self):
        self.excess_words = 0
        self.framing_reset()

    def hold_reset(self, valid, data=0, core=True):
        """One clock edge with a reset asserted: the input register still samples the pins."""
        if core:
            self.reset()
        else:
            self.framing_reset()
        self.input_valid = bool(valid)
        self.input_data = data

    def framing_reset(self):
        self.expect_header = False
        self.in_occasion = False
        self.count = 0
        self.ru = 0
        self.out_valid = 0
        self.out_first = False
        self.out_data = 0

    def step(self, valid, data=0):
        """One clock edge; returns the partition outputs after it."""
        self.out_valid = 0
        self.out_first = False
        self.out_data = self.input_data
        if self.input_valid:
            if self.expect_header:
                self.ru = self.input_data & 7
                self.count = 0
                self.in_occasion = True
                self.expect_header = False
            elif self.in_occasion and self.count < SRS_OCCASION_WORDS:
                self.out_valid = 1 << self.ru
                self.out_first = self.count == 0
                self.count += 1
            elif self.in_occasion:
                self.excess_words = (self.excess_words + 1) & COUNTER_MASK
        else:
            self.expect_header = True
            self.in_occasion = False
        self.input_valid = bool(valid)
        self.input_data = data
        return self.out_valid, self.out_first, self.out_data


def frame_srs(words):
    """Occasions of a word stream (None for an idle cycle) after a reset: list of (ru, words, excess)."""
    occasions = []
    current = None
    expect = False
    for word in words:
        if word is None:
            expect = True
            current = None
            continue
        if expect:
            current = [word & 7, [], 0]
            occasions.append(current)
            expect = False
        elif current is not None:
            if len(current[1]) < SRS_OCCASION_WORDS:
                current[1].append(word)
            else:
                current[2] += 1
    return [tuple(occasion) for occasion in occasions]


# RU egress

class RuEgress:
    def __init__(self):
        self.reset()

    def reset(self):
        self.fifo = deque()
        self.valid = False
        self.sample = None
        self.credit = False
        self.partition_credits = EGRESS_DEPTH

    def step(self, sample=None, ready=False):
        """One clock edge. sample: (data, layer, last) from the partition with ru_valid, else None."""
        pop = len(self.fifo) > 0 and (not self.valid or ready)
        head = self.fifo[0] if self.fifo else None
        if sample is not None:
            assert len(self.fifo) < EGRESS_DEPTH
            self.fifo.append(sample)
        if pop:
            self.fifo.popleft()
            self.sample = head
            self.valid = True
        elif ready:
            self.valid = False
        self.credit = pop
        return pop


# tracker

class Tracker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.position = [0] * USER_COUNT
        self.speed = [0] * USER_COUNT
        self.pending = [None] * USER_COUNT

    def commit(self, user, position, speed):
        self.pending[user] = (signed(position, 32), signed(speed, 16))

    def slot_update(self):
        for user in range(USER_COUNT):
            if self.pending[user] is not None:
                self.position[user], self.speed[user] = self.pending[user]
                self.pending[user] = None
            else:
                self.position[user] = saturate(self.position[user] + self.speed[user], 32)


# blend

def speed_doppler(speed, scale):
    return (speed * scale + (1 << 15)) >> 16


def geometry(mast_position, mast_offset, user_position):
    dx = clamp((mast_position - user_position) >> 12, -DX_LIMIT, DX_LIMIT)
    square = dx * dx + mast_offset * mast_offset
    distance = math.isqrt(square)
    cosine = (abs(dx) << 17) // distance
    return dx, distance, cosine


def geometric_doppler(vk, dx, cosine):
    signed_cosine = -cosine if dx < 0 else cosine
    return (vk * signed_cosine + (1 << 16)) >> 17


def blend_value(geometric, cosine, pred_valid, pred):
    if not pred_valid:
        return geometric
    return pred + ((cosine * (geometric - pred) + (1 << 16)) >> 17)


def measured_speed(cosine, pred, dx_negative, scale):
    divisor = (cosine * scale) >> 16
    if divisor == 0:
        return None
    quotient = (min(abs(pred), PRED_LIMIT) << 17) // divisor
    value = min(quotient, SPEED_LIMIT)
    return -value if (pred < 0) != dx_negative else value


def refine_speed(speed, measured, gain):
    return speed + ((measured - speed) >> gain)


class Blend:
    """Geometry registers, the pass and the broadcast increments."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.mast_position = [0] * RU_COUNT
        self.mast_offset = [OFFSET_MINIMUM] * RU_COUNT
        self.scale = REGISTER_RESET["doppler_scale"]
        self.gain = REGISTER_RESET["speed_gain"]
        self.enable = REGISTER_RESET["speed_enable"]
        self.increment = [[0] * USER_COUNT for _ in range(RU_COUNT)]
        self.increments_valid = False
        self.trace = []

    def set_offset(self, ru, value):
        self.mast_offset[ru] = max(value & 0xFFFF, OFFSET_MINIMUM)

    def run_pass(self, tracker, pred_valid, pred):
        """pred_valid[r][u], pred[r][u] as sampled at the slot start. Returns inc[r][u]."""
        self.trace = []
        for user in range(USER_COUNT):
            vk = speed_doppler(tracker.speed[user], self.scale)
            best = None
            for ru in range(RU_COUNT):
                dx, distance, cosine = geometry(self.mast_position[ru], self.mast_offset[ru],
                                                tracker.position[user])
                geometric = geometric_doppler(vk, dx, cosine)
                prediction = signed(pred[ru][user], 32)
                value = blend_value(geometric, cosine, pred_valid[ru][user], prediction)
                self.increment[ru][user] = (-value) & 0xFFFFFFFF
                self.trace.append((ru, user, dx, distance, cosine, geometric, value))
                if pred_valid[ru][user] and cosine >= COS_HALF:
                    if best is None or cosine > best[0]:
                        best = (cosine, prediction, dx < 0)
            if best is not None and self.enable:
                measured = measured_speed(best[0], best[1], best[2], self.scale)
                if measured is not None:
                    tracker.speed[user] = refine_speed(tracker.speed[user], measured, self.gain)
        self.increments_valid = True
        return [row[:] for row in self.increment]


class SlotEngine:
    """Tracker and blend across slots, as seen by the broadcast register."""

    def __init__(self):
        self.tracker = Tracker()
        self.blend = Blend()

    def slot(self, pred_valid, pred):
        self.tracker.slot_update()
        return self.blend.run_pass(self.tracker, pred_valid, pred)


def increments_word(increments, ru):
    word = 0
    for user in range(USER_COUNT):
        word |= (increments[ru][user] & 0xFFFFFFFF) << (32 * user)
    return word


# register map

SPACE_TOP = 0
SPACE_PARTITION = 1

TOP_REGISTERS = {
    "STATUS": 0x000,
    "SLOT_COUNT": 0x001,
    "WINDOW_DROPS": 0x002,
    "LAST_DROPS": 0x003,
    "SRS_EXCESS_WORDS": 0x004,
    "DOPPLER_SCALE": 0x008,
    "SPEED_CONTROL": 0x009,
    "REPORT_POSITION": 0x00A,
    "REPORT_SPEED": 0x00B,
    "MAST_POSITION": 0x010,
    "MAST_OFFSET": 0x018,
    "USER_POSITION": 0x020,
    "USER_SPEED": 0x024,
    "INCREMENT": 0x040,
}


def increment_address(ru, user):
    return TOP_REGISTERS["INCREMENT"] + 4 * ru + user


def partition_address(ru, register):
    return (SPACE_PARTITION << 12) | (ru << 8) | (register & 0xFF)


class TopRegisters:
    """Writable top registers and their effect on the tracker and blend."""

    def __init__(self, engine):
        self.engine = engine
        self.report_position = 0
        self.report_speed = 0

    def write(self, address, data):
        blend = self.engine.blend
        data &= 0xFFFFFFFF
        if address >> 12 != SPACE_TOP:
            return
        offset = address & 0xFFF
        if offset == TOP_REGISTERS["DOPPLER_SCALE"]:
            blend.scale = data & 0xFFFFFF
        elif offset == TOP_REGISTERS["SPEED_CONTROL"]:
            blend.gain = data & 7
            blend.enable = (data >> 8) & 1
        elif offset == TOP_REGISTERS["REPORT_POSITION"]:
            self.report_position = data
        elif offset == TOP_REGISTERS["REPORT_SPEED"]:
            self.report_speed = data & 0x3FFFF
            self.engine.tracker.commit((data >> 16) & 3, self.report_position, data & 0xFFFF)
        elif 0x010 <= offset < 0x018:
            blend.mast_position[offset - 0x010] = signed(data, 32)
        elif 0x018 <= offset < 0x020:
            blend.set_offset(offset - 0x018, data)

    def read(self, address):
        blend = self.engine.blend
        tracker = self.engine.tracker
        if address >> 12 != SPACE_TOP:
            return 0
        offset = address & 0xFFF
        if offset == TOP_REGISTERS["DOPPLER_SCALE"]:
            return blend.scale
        if offset == TOP_REGISTERS["SPEED_CONTROL"]:
            return blend.gain | (blend.enable << 8)
        if offset == TOP_REGISTERS["REPORT_POSITION"]:
            return self.report_position
        if offset == TOP_REGISTERS["REPORT_SPEED"]:
            return self.report_speed
        if 0x010 <= offset < 0x018:
            return blend.mast_position[offset - 0x010] & 0xFFFFFFFF
        if 0x018 <= offset < 0x020:
            return blend.mast_offset[offset - 0x018]
        if 0x020 <= offset < 0x024:
            return tracker.position[offset - 0x020] & 0xFFFFFFFF
        if 0x024 <= offset < 0x028:
            return tracker.speed[offset - 0x024] & 0xFFFFFFFF
        if 0x040 <= offset < 0x060:
            if not blend.increments_valid:
                return 0
            index = offset - 0x040
            return blend.increment[index // 4][index % 4]
        return 0
