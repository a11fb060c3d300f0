#!/usr/bin/env python3
"""Writes the dpc_top testbench cases into tests/cases from the reference model.

Usage: tests/gen_top_cases.py [RUN ...]   (default: every run)
"""

import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from dpc_model import mast_downlink as downlink  # noqa: E402
from dpc_model import mast_srs as srs_model  # noqa: E402
from dpc_model import top as top_model  # noqa: E402

GENERATOR = "tests/gen_top_cases.py"
CASES = ROOT / "tests" / "cases"
LANES = 1
RU_COUNT = 8
USERS = 4
SLOT = top_model.SLOT_SAMPLES
MASK32 = 0xFFFFFFFF
CORE_RESET_MIN = 16
CFG_RESET_MIN = 4
PASS_CYCLES = 6386
TRANSFER_CYCLES = 95
SLOT_CYCLES = 500000
FIRST_OFFER = 4

# pass steps of top_blend in cycles, from its unit latencies: a pair, the blend of a pair with a
# prediction, a user's start and the speed refinement
PAIR_CYCLES = 152
BLEND_CYCLES = 27
USER_CYCLES = 27
REFINE_CYCLES = 77

# an increment field changes two cycles after top_blend's write, behind the broadcast's write stage
FIELD_DELAY = 2

STATUS = 0x000
SLOT_COUNT = 0x001
WINDOW_DROPS = 0x002
LAST_DROPS = 0x003
SRS_EXCESS_WORDS = 0x004
DOPPLER_SCALE = 0x008
SPEED_CONTROL = 0x009
REPORT_POSITION = 0x00A
REPORT_SPEED = 0x00B
MAST_POSITION = 0x010
MAST_OFFSET = 0x018
USER_POSITION = 0x020
USER_SPEED = 0x024
INCREMENT = 0x040


def partition_register(ru, register):
    return top_model.partition_address(ru, register)


# payload hash, mirrored by the testbench

def mix32(value):
    x = value & MASK32
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK32
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK32
    x ^= x >> 16
    return x


def scale_half(half, shift):
    if shift == 15:
        return 0
    return downlink.signed(half, 16) >> shift


def beat_samples(salt, dest, stream, index, variant, shift):
    key = salt ^ ((dest << 29) | (stream << 26) | ((index & 0xFFFF) << 8))
    base = mix32(key ^ mix32(variant))
    samples = []
    for j in range(16):
        word = mix32(base + j * 0x9E3779B9)
        samples.append((scale_half(word & 0xFFFF, shift), scale_half(word >> 16, shift)))
    return samples


# srs words are a base occasion rotated per user by a Q15 phasor, mirrored by the testbench

def rotate(sample, phasor):
    i_value, q_value = sample
    cosine, sine = phasor
    i_out = (i_value * cosine - q_value * sine + (1 << 14)) >> 15
    q_out = (i_value * sine + q_value * cosine + (1 << 14)) >> 15
    return srs_model.saturate(i_out, 16), srs_model.saturate(q_out, 16)


def phasor(turns, amplitude=1.0):
    return (srs_model.clamp(round(32767 * amplitude * math.cos(2 * math.pi * turns)), -32768, 32767),
            srs_model.clamp(round(32767 * amplitude * math.sin(2 * math.pi * turns)), -32768, 32767))


def occasion_word(base, number, phasors):
    word = base[number % 512]
    users = []
    for k in range(2):
        user = 2 * (number % 2) + k
        sample = srs_model.split_sample(word >> (32 * k))
        users.append(srs_model.pack_user(*rotate(sample, phasors[user])))
    return users[0] | (users[1] << 32)


# clocks of the testbench, in ps

class Clocks:
    def __init__(self, seed):
        self.cfg_offset = 3370 + 173 * (seed % 7)
        self.cfg_half = (10000 + 4 * (1 + seed % 3)) // 2

    @staticmethod
    def core_edge(k):
        return 500 + 1000 * k

    def cfg_edge(self, j):
        return self.cfg_offset + self.cfg_half * (2 * j + 1)

    def cfg_release(self, assert_ps, edges):
        j = 0
        while self.cfg_edge(j) <= assert_ps:
            j += 1
        return self.cfg_edge(j + edges - 1) + round(2 * self.cfg_half * 0.43)

    @staticmethod
    def core_edges_before(time_ps):
        # index of the last core edge before a time
        return (time_ps - 500) // 1000

    def cfg_edge_after(self, time_ps):
        j = max(0, (time_ps - self.cfg_offset) // (2 * self.cfg_half) - 1)
        while self.cfg_edge(j) <= time_ps:
            j += 1
        return j

    def master_cycle(self, j):
        # the bench's cycle count where the master acts, a tenth of a period after clk_cfg edge j
        return self.core_edges_before(self.cfg_edge(j) + round(self.cfg_half / 5)) + 1

    def top_read(self, at, core_cycles=4):
        # a top register read issued at cycle `at`: the core edge that takes the request, and the bench's
        # cycle counts at the request and at the acknowledge
        j = self.cfg_edge_after(self.core_edge(at - 1))
        take = self.core_edges_before(self.cfg_edge(j + 1)) + 3
        m = self.cfg_edge_after(self.core_edge(take + core_cycles - 1))
        return take, self.master_cycle(j), self.master_cycle(m + 2)


@dataclass
class Beat:
    offer: int
    dest: int
    stream: int
    index: int
    last: int = None
    shift: int = 2
    variant: int = 0
    wrap: bool = True
    block: int = 0

    def __post_init__(self):
        if self.last is None:
            self.last = int(self.index % SLOT == top_model.LAST_BEAT_INDEX)

    @property
    def pin_index(self):
        return self.index % SLOT if self.wrap else self.index

    def line(self):
        if self.block:
            return (self.offer << 40) | ((self.index % SLOT) << 18) | (1 << 12) | ((self.block == 2) << 11)
        return ((self.offer << 40) | (self.dest << 37) | (self.stream << 34) | (self.pin_index << 18)
                | (self.last << 17) | (self.shift << 13) | self.variant)


# a blend pass as the register port sees it

@dataclass
class PassRecord:
    update: int
    valid_before: bool
    old: list
    new: list
    pred_valid: list
    refine: list

    def changes(self):
        # the cycle from which each increment field reads its new value: the change of the field itself, or
        # for the first pass after a reset the end of the pass, where the valid flag rises
        fields = {}
        cycle = self.update
        for user in range(USERS):
            cycle += USER_CYCLES
            for ru in range(RU_COUNT):
                cycle += PAIR_CYCLES + BLEND_CYCLES * self.pred_valid[ru][user]
                fields[ru, user] = cycle + FIELD_DELAY
            cycle += 2 + REFINE_CYCLES * self.refine[user]
        end = cycle
        return {pair: (change if self.valid_before else end) for pair, change in fields.items()}, fields, end


# the whole top, one clock edge at a time

class TopSim:
    def __init__(self, case):
        self.case = case
        self.ingress = top_model.DownlinkIngress()
        self.masts = [downlink.MastDownlink(LANES) for _ in range(RU_COUNT)]
        self.egress = [top_model.RuEgress() for _ in range(RU_COUNT)]
        self.srs = top_model.SrsIngress()
        self.engine = top_model.SlotEngine()
        self.registers = top_model.TopRegisters(self.engine)
        self.timebase_out = (0, 0)
        self.bc = (0, 0, 0)
        self.bc_inc = [0] * RU_COUNT
        self.egress_credit = [0] * RU_COUNT
        self.srs_out = (0, False, 0)
        self.presenting = None
        self.fresh_beat = None
        self.skid_pushes = []
        self.next_beat = 0
        self.backpressure = 0
        self.pending_meta = [[] for _ in range(RU_COUNT)]
        self.fifo_meta = [[] for _ in range(RU_COUNT)]
        self.dispatched = [dict() for _ in range(RU_COUNT)]
        self.samples = [[] for _ in range(RU_COUNT)]
        self.srs_events = [[] for _ in range(RU_COUNT)]
        self.inc_switches = [[] for _ in range(RU_COUNT)]
        self.slot_updates = []
        self.pass_results = []
        self.passes = []
        self.snapshots = {}
        self.align_cycles = []
        self.tick_cycles = []
        self.taken_cycles = []
        self.pass_end = None
        self.pass_done = False
        self.predictions = None

    def in_core_reset(self, edge, first, last):
        return any(a + first <= edge <= release + last for a, release in self.case.core_resets)

    def framing_reset(self, edge):
        return any(first <= edge <= last for first, last in self.case.framing_resets)

    def run(self, cycles):
        case = self.case
        beats = case.beats
        for edge in range(cycles):
            top_reset = self.in_core_reset(edge, 2, 6) or edge <= 1
            partition_low = self.in_core_reset(edge, 2, 3) or edge <= 1

            # partitions
            dist_valid = self.ingress.dist_valid
            dist_beat = self.ingress.dist_beat
            outputs = []
            for ru, mast in enumerate(self.masts):
                port = downlink.PortInputs(rst_n=0 if partition_low else 1)
                if dist_valid >> ru & 1:
                    port.dl_valid = 1
                if dist_beat is not None:
                    port.dl_data = dist_beat.data
                    port.dl_stream = dist_beat.stream
                    port.dl_index = dist_beat.index
                port.bc_tick, port.bc_index, port.bc_inc_load = self.bc
                port.bc_inc = self.bc_inc[ru]
                port.ru_credit = self.egress_credit[ru]
                access = case.pcfg.get((edge, ru))
                if access is not None:
                    port.pcfg_req = 1
                    port.pcfg_we, port.pcfg_addr, port.pcfg_wdata = access
                    if port.pcfg_we and not partition_low:
                        for field in srs_fields(port.pcfg_addr, port.pcfg_wdata):
                            self.srs_events[ru].append((edge + 2, "config", field))
                self.follow_samples(ru, mast)
                active = mast.inc_active
                outputs.append(mast.step(port))
                if mast.inc_active != active and mast.rst_q:
                    self.srs_events[ru].append((edge + 1, "inc", list(mast.inc_active)))
                    self.inc_switches[ru].append(edge + 1)
                if port.dl_valid and mast.rst_q:
                    self.dispatched[ru][(dist_beat.stream, dist_beat.index)] = dist_beat.data
                if partition_low:
                    self.srs_events[ru].append((edge + 1, "reset", None))
                if self.bc[0] and self.bc[1] == 0 and not partition_low:
                    self.srs_events[ru].append((edge + 1, "slot", None))

            # egress and ru pins
            for ru in range(RU_COUNT):
                ready = case.ready(ru, edge)
                egress = self.egress[ru]
                if egress.valid and ready:
                    self.samples[ru].append((edge,) + egress.sample)
                out = outputs[ru]
                if top_reset:
                    egress.reset()
                    self.fifo_meta[ru] = []
                else:
                    sample = None
                    if out["ru_valid"]:
                        meta = self.fifo_meta[ru].pop(0)
                        sample = (out["ru_data"], out["ru_layer"], out["ru_last"], meta)
                    egress.step(sample, ready)
                self.egress_credit[ru] = int(egress.credit)

            # downlink source and ingress
            beat = beats[self.presenting] if self.presenting is not None else None
            handshake = beat is not None and self.ingress.ready
            if beat is not None and not handshake:
                self.backpressure += 1
            pin_beat = None
            if beat is not None:
                data = downlink.pack_beat(beat_samples(case.salt, beat.dest, beat.stream, beat.pin_index,
                                                       beat.variant, beat.shift))
                pin_beat = top_model.Beat(data, beat.dest, beat.stream, beat.pin_index, beat.last)
            was_aligned = self.ingress.timebase.aligned
            fresh_beat = self.fresh_beat
            self.fresh_beat = pin_beat if handshake else None
            if top_reset:
                self.ingress.reset()
                self.engine = top_model.SlotEngine()
                self.registers = top_model.TopRegisters(self.engine)
                self.pass_end = None
                self.pass_done = False
                for ru in range(RU_COUNT):
                    self.dispatched[ru] = dict()
            else:
                if not self.ingress.active:
                    self.ingress.release()
                taken = self.ingress.step(pin_beat, [out["dl_credit"] for out in outputs])
                assert taken == handshake
                # a beat that does not go on to the check stage in the cycle after it was taken is written
                # into top_dl_ingress's skid buffer
                if fresh_beat is not None and (self.ingress.check is None or self.ingress.check[0] is not fresh_beat):
                    self.skid_pushes.append(edge)
                if self.ingress.timebase.aligned and not was_aligned:
                    self.align_cycles.append(edge)
            if handshake:
                self.taken_cycles.append(edge)
                self.next_beat += 1
                self.presenting = None
            if self.presenting is None and self.next_beat < len(beats) and beats[self.next_beat].offer <= edge + 1:
                self.presenting = self.next_beat

            # broadcast register and slot update
            if self.bc[0] and self.bc[1] == 0 and not top_reset:
                self.slot_updates.append(edge + 1)
                self.start_pass(edge)
            if self.pass_end is not None and edge == self.pass_end:
                self.engine.blend.increments_valid = True
                self.pass_done = True
                self.bc_inc = [top_model.increments_word(self.engine.blend.increment, ru) for ru in range(RU_COUNT)]
            tick, air = self.timebase_out
            load = int(tick and air == top_model.INC_LOAD_INDEX and self.pass_done)
            self.bc = (0, 0, 0) if top_reset else (tick, air, load)
            timebase = self.ingress.timebase
            self.timebase_out = (int(timebase.tick), timebase.air)
            if timebase.tick:
                self.tick_cycles.append((edge + 1, timebase.air))

            # srs ingress
            word = case.srs_words.get(edge)
            valid = word is not None
            data = word if valid else 0
            if top_reset or self.framing_reset(edge):
                self.srs.hold_reset(valid, data, core=top_reset)
                out_valid, out_first, out_data = 0, False, 0
            else:
                out_valid, out_first, out_data = self.srs.step(valid, data)
            for ru in range(RU_COUNT):
                if out_valid >> ru & 1:
                    self.srs_events[ru].append((edge + 3, "srs", (out_first, out_data)))

            # top registers written over the control port
            for address, value in case.top_writes.get(edge, []):
                self.registers.write(address, value)
            if edge in case.snapshot_cycles:
                self.snapshots[edge] = self.snapshot(edge)

    def start_pass(self, sample_cycle):
        # predictions as the partitions show them in the slot start cycle
        pred_valid = []
        pred = []
        for ru in range(RU_COUNT):
            model = self.srs_state(ru, sample_cycle + 1)
            for record in model.records:
                assert record[0] < sample_cycle - 100 or record[1] == "predict", "srs update too close to the slot start"
            pred_valid.append(list(model.pred_valid))
            pred.append([value & MASK32 for value in model.pred_doppler])
        self.predictions = (pred_valid, pred)
        blend = self.engine.blend
        valid_before = blend.increments_valid
        old = [row[:] for row in blend.increment] if valid_before else [[0] * USERS for _ in range(RU_COUNT)]
        self.engine.slot(pred_valid, pred)
        blend.increments_valid = valid_before
        cosine = {(ru, user): value for ru, user, _, _, value, _, _ in blend.trace}
        refine = [bool(blend.enable) and blend.scale != 0
                  and any(pred_valid[ru][user] and cosine[ru, user] >= top_model.COS_HALF for ru in range(RU_COUNT))
                  for user in range(USERS)]
        self.passes.append(PassRecord(sample_cycle + 1, valid_before, old, [row[:] for row in blend.increment],
                                      [[int(bool(v)) for v in row] for row in pred_valid], refine))
        self.pass_done = False
        self.pass_end = sample_cycle + 1 + PASS_CYCLES

    def follow_samples(self, ru, mast):
        # pairs each output sample with the read index of its tick
        if not mast.rst_q:
            self.pending_meta[ru] = []
            self.fifo_meta[ru] = []
            return
        push = mast.m[2]
        if push is not None:
            meta = self.pending_meta[ru].pop(0)
            pop = mast.count != 0 and mast.credits != 0
            if not (mast.count == downlink.FIFO_DEPTH and not pop):
                self.fifo_meta[ru].append(meta)
        if mast.tick[6]:
            ideal = self.ideal_weights(ru, mast.r_q) if self.case.weights else [(None, 0), (None, 0)]
            self.pending_meta[ru] += [(mast.r_q, 0, ideal[0]), (mast.r_q, 1, ideal[1])]

    def ideal_weights(self, ru, read_index):
        # the derotated sum of the accepted beats covering this read index
        samples = []
        weights = [0, 0]
        for user in range(USERS):
            pair = []
            for layer in range(2):
                data = self.dispatched[ru].get(((user << 1) | layer, read_index - read_index % 16))
                if data is None:
                    pair.append((0, 0))
                else:
                    weights[layer] += 1
                    pair.append(downlink.unpack_sample(data >> (32 * (read_index % 16))))
            samples.append(pair)
        ideal = downlink.derotate_tick(samples, [0] * USERS)
        return [(downlink.pack_sample(*ideal[layer]), weights[layer]) for layer in range(2)]

    def snapshot(self, cycle):
        timebase = self.ingress.timebase
        top = {address: self.registers.read(address) for address in range(0x060)}
        return dict(cycle=cycle, aligned=int(timebase.aligned), slot_count=timebase.slot_count,
                    window_drops=self.ingress.window_drops, last_drops=self.ingress.last_drops,
                    excess=self.srs.excess_words, pending=[p is not None for p in self.engine.tracker.pending],
                    increments_valid=int(self.engine.blend.increments_valid), pass_done=int(self.pass_done),
                    dl_delay=[m.delay_requested for m in self.masts],
                    dl_status=[m._read_register(downlink.ADDR_DL_STATUS) for m in self.masts],
                    dl_drops=[m.drops for m in self.masts], top=top)

    def srs_state(self, ru, before):
        model = srs_model.MastSrs()
        model.run([event for event in self.srs_events[ru] if event[0] < before])
        # increment switches are mirrored to within a cycle, so no sums may complete near one
        for cycle, _, _ in model.sums:
            assert all(abs(cycle - switch) > 16 for switch in self.inc_switches[ru]), "sums at an increment switch"
        return model


# one run: its stimulus, its script and what the model expects

class Case:
    def __init__(self, name, seed=1, plusargs=""):
        self.name = name
        self.seed = seed
        self.plusargs = plusargs
        self.clocks = Clocks(seed)
        self.salt = mix32(0x5EED0000 + len(name) * 977 + sum(map(ord, name)))
        self.rng = random.Random(name)
        self.beats = []
        self.beat_lines = []
        self.srs_words = {}
        self.srs_entries = []
        self.srs_base = None
        self.stalls = [[] for _ in range(RU_COUNT)]
        # both resets fall 0.31 ns into the run and are held for 16 and 4 edges
        self.core_resets = [(-1, 15)]
        self.framing_resets = [(0, self.clocks.core_edges_before(self.clocks.cfg_release(310, CFG_RESET_MIN)) + 2)]
        self.pcfg = {}
        self.top_writes = {}
        self.snapshot_cycles = set()
        self.script = []
        self.last_at = None
        self.script_end = 40
        self.reads = []
        self.rule_check = True
        self.weights = True
        self.figure = None
        self.sim = None
        self.reads_across = 0

    # stimulus
    def ready(self, ru, edge):
        return not any(start <= edge < start + length for start, length in self.stalls[ru])

    def stall(self, ru, start, length):
        self.stalls[ru].append((start, length))
        self.script.append(("stall", ru, start, length))

    def command(self, *words):
        self.script.append(words)
        if words[0] in ("write", "read", "read_change"):
            self.script_end += TRANSFER_CYCLES
        elif words[0] == "reset_core":
            self.script_end += words[1] + 10
        elif words[0] in ("reset_cfg", "reset_both"):
            self.script_end += 60

    def at(self, cycle):
        assert self.last_at is None or cycle >= self.last_at, f"script goes back to cycle {cycle}"
        self.script.append(("at", cycle))
        self.last_at = cycle
        self.script_end = max(self.script_end, cycle)

    def reset_core(self, cycle, length=CORE_RESET_MIN):
        self.at(cycle)
        self.command("reset_core", length)
        self.core_resets.append((cycle, cycle + length))

    def reset_cfg(self, cycle, length=CFG_RESET_MIN):
        self.at(cycle)
        self.command("reset_cfg", length)
        self.add_framing_reset(cycle, length)

    def reset_both(self, cycle, core_length=CORE_RESET_MIN, cfg_length=CFG_RESET_MIN):
        self.at(cycle)
        self.command("reset_both", core_length, cfg_length)
        self.core_resets.append((cycle, cycle + core_length))
        self.add_framing_reset(cycle, cfg_length)

    def add_framing_reset(self, cycle, length):
        assert_ps = self.clocks.core_edge(cycle) + 310
        release_ps = self.clocks.cfg_release(assert_ps, length)
        self.framing_resets.append((cycle + 1, self.clocks.core_edges_before(release_ps) + 2))

    def partition_write(self, cycle, ru, register, value, done_by):
        # the write lands somewhere between the script's request and its bound
        self.at(cycle)
        self.command("write", hex(partition_register(ru, register)), hex(value))
        self.command("before", done_by)
        self.pcfg[(done_by - 20, ru)] = (1, register, value)

    def top_write(self, cycle, address, value, done_by):
        self.at(cycle)
        self.command("write", hex(address), hex(value & MASK32))
        self.command("before", done_by)
        self.top_writes.setdefault(done_by, []).append((address, value & MASK32))

    def read(self, address, expected, mask=MASK32):
        self.command("read", hex(address), hex(expected & MASK32), hex(mask))

    def read_change(self, address, old, new, change):
        self.command("read_change", hex(address), hex(old & MASK32), hex(new & MASK32), change)

    def read_later(self, cycle, address, value_of, mask=MASK32):
        # value_of(snapshot) gives the expected value from the model at that cycle
        self.snapshot_cycles.add(cycle)
        if self.last_at != cycle:
            self.at(cycle)
        index = len(self.script)
        self.script.append(None)
        self.script_end += TRANSFER_CYCLES
        self.reads.append((index, cycle, address, value_of, mask))

    def add_beat(self, offer, dest, stream, index, **options):
        beat = Beat(max(offer, FIRST_OFFER), dest, stream, index, **options)
        self.beats.append(beat)
        self.beat_lines.append(beat)
        return beat

    def srs_from(self, cycle):
        self.srs_entries.append((2, cycle))
        return cycle

    def srs_word(self, cycle, data):
        self.srs_entries.append((1, data))
        self.srs_words[cycle] = data
        return cycle + 1

    def srs_occasion(self, cycle, ru, phasors, words=512):
        # a header, then words rotated from the base occasion, then at least one idle cycle
        if self.srs_base is None:
            self.srs_base = srs_base_words(self.salt)
        if not self.srs_entries or self.srs_entries[-1][0] != 2:
            self.srs_from(cycle)
        header = (self.rng.getrandbits(61) << 3) | ru
        cycle = self.srs_word(cycle, header)
        self.srs_entries.append((4, pack_phasors(phasors[0:2])))
        self.srs_entries.append((5, pack_phasors(phasors[2:4])))
        self.srs_entries.append((3, words))
        for number in range(words):
            self.srs_words[cycle] = occasion_word(self.srs_base, number, phasors)
            cycle += 1
        return cycle

    # model
    def simulate(self, cycles):
        # the expected samples must reach past the last access of the script
        cycles = max(cycles, self.script_end + 100)
        self.cycles = cycles
        self.sim = TopSim(self)
        self.sim.run(cycles)
        return self.sim

    def align_cycle(self):
        # the first beat after the power-up reset is taken when dl_tready first rises
        return self.core_resets[-1][1] + 8

    def write(self):
        sim = self.sim
        CASES.mkdir(parents=True, exist_ok=True)
        header = f"generated by {GENERATOR} from the dpc_model reference, do not edit"

        for index, cycle, address, value_of, mask in self.reads:
            expected = value_of(sim.snapshots[cycle]) & MASK32
            self.script[index] = ("read", hex(address), hex(expected), hex(mask))

        expected_lines = []
        for ru in range(RU_COUNT):
            expected_lines.append(f"{(0x8 << 44) | ru:012x}")
            zero_run = 0
            next_layer = 0
            weight_now = 0
            for cycle, data, layer, last, meta in sim.samples[ru]:
                read_index, meta_layer, (value, weight) = meta
                assert meta_layer == layer
                if value != data:
                    weight = 0
                if data == 0 and not last and weight == 0 and layer == next_layer:
                    zero_run += 1
                    next_layer = 1 - layer
                    continue
                if zero_run:
                    expected_lines.append(f"{(0x9 << 44) | zero_run:012x}")
                    zero_run = 0
                if weight != weight_now:
                    expected_lines.append(f"{(0xB << 44) | weight:012x}")
                    weight_now = weight
                if layer == next_layer and not last:
                    expected_lines.append(f"{data:08x}")
                else:
                    expected_lines.append(f"{(0xA << 44) | (layer << 43) | (last << 42) | data:012x}")
                next_layer = 1 - layer
            if zero_run:
                expected_lines.append(f"{(0x9 << 44) | zero_run:012x}")

        lines = [f"# {header}", f"# run: {self.plusargs}", f"watchdog {self.cycles + 20000}",
                 f"salt {hex(self.salt)}"]
        if not self.rule_check:
            lines.append("rule_check 0")
        lines.append(f"beats {len(self.beat_lines)}")
        lines.append(f"expect {len(expected_lines)}")
        lines.append(f"srs {len(self.srs_entries)}")
        if self.figure is not None:
            lines.append(f"measure {self.figure[0]} {self.figure[1]}")
        lines.append("reset_both 16 4")
        for words in self.script:
            lines.append(" ".join(str(word) for word in words))
        lines.append("drain")
        lines.append(f"backpressure {sim.backpressure}")
        for ru in range(RU_COUNT):
            total = len(sim.samples[ru])
            if total:
                for number in sorted({0, total // 2, total - 1}):
                    lines.append(f"sample_at {ru} {number} {sim.samples[ru][number][0]}")
        lines.append("end")
        (CASES / f"top_{self.name}.txt").write_text("\n".join(lines) + "\n")

        beat_lines = [f"// {header}"] + [f"{beat.line():016x}" for beat in self.beat_lines]
        (CASES / f"top_{self.name}_dl.hex").write_text("\n".join(beat_lines) + "\n")
        ru_lines = [f"// {header}"] + expected_lines
        (CASES / f"top_{self.name}_ru.hex").write_text("\n".join(ru_lines) + "\n")
        srs_lines = [f"// {header}"]
        for kind, value in self.srs_entries:
            srs_lines.append(f"{kind:x}{value & ((1 << 64) - 1):016x}")
        (CASES / f"top_{self.name}_srs.hex").write_text("\n".join(srs_lines) + "\n")
        return len(expected_lines)


def srs_base_words(salt):
    # base estimates within +-4096 so that a rotation never saturates
    words = []
    for number in range(512):
        seed = salt ^ 0x5A5A5A5A
        raw = mix32(seed + 2 * number) | (mix32(seed + 2 * number + 1) << 32)
        word = 0
        for k in range(4):
            value = (raw >> (16 * k)) & 0x1FFF
            word |= ((value - 4096) & 0xFFFF) << (16 * k)
        words.append(word)
    return words


def srs_fields(address, data):
    # partition register writes that the srs units take, as model fields
    if address == downlink.ADDR_SRS_PERIOD:
        return [("srs_period", data)]
    if address == downlink.ADDR_SRS_RECIP:
        return [("srs_recip", data)]
    if address == downlink.ADDR_KALMAN_R:
        return [("kalman_r", data)]
    if address == downlink.ADDR_KALMAN_Q:
        return [("kalman_qd", data & 0xFFFF), ("kalman_qr", data >> 16)]
    return []


def pack_phasors(pair):
    value = 0
    for k, (cosine, sine) in enumerate(pair):
        value |= ((cosine & 0xFFFF) | ((sine & 0xFFFF) << 16)) << (32 * k)
    return value


# schedules

class Timeline:
    """Air index of the aligned time base, in unwrapped sample indices."""

    def __init__(self, align_cycle, first_index):
        self.origin = align_cycle + 2
        self.first_air = first_index - top_model.ALIGN_OFFSET

    def air(self, cycle):
        return self.first_air + (384 * (cycle - self.origin)) // 3125

    def first_cycle(self, air):
        return self.origin + -(-3125 * (air - self.first_air) // 384)

    def last_cycle(self, air):
        return self.first_cycle(air + 1) - 1


def block_shift(salt, dest, stream, index):
    key = salt ^ ((dest << 29) | (stream << 26) | ((index % SLOT) << 8))
    return mix32(key) >> 30


def add_block(case, offer, index, grouped=False):
    # one line for 64 beats: in the worst order under the rule every RU comes once in eight beats
    # and a user's two layers come back to back, grouped order gives eight beats to each RU in turn
    offer = max(offer, FIRST_OFFER)
    head = Beat(offer, 0, 0, index, block=2 if grouped else 1)
    case.beat_lines.append(head)
    order = [(ru, stream) for ru in range(RU_COUNT) for stream in range(8)] if grouped else \
        [(ru, stream) for stream in range(8) for ru in range(RU_COUNT)]
    for ru, stream in order:
        case.beats.append(Beat(offer, ru, stream, index, shift=block_shift(case.salt, ru, stream, index)))


def add_stream(case, timeline, first_index, blocks, lead=40, first_offer=0, **options):
    for block in range(blocks):
        index = first_index + 16 * block
        offer = max(first_offer, timeline.first_cycle(index - lead)) if block else first_offer
        add_block(case, offer, index, **options)


def steady_window(sim, start_after):
    # first cycle after which every ru has taken a full-weight sample
    first = []
    for ru in range(RU_COUNT):
        for cycle, data, layer, last, meta in sim.samples[ru]:
            if cycle > start_after and meta[2][1] == 4 and meta[2][0] == data:
                first.append(cycle)
                break
    return max(first) + 16


def status_value(snapshot):
    pending = sum(1 << user for user in range(USERS) if snapshot["pending"][user])
    return (snapshot["aligned"] | (snapshot["pass_done"] << 1) | (snapshot["increments_valid"] << 2)
            | (pending << 4))


def read_counters(case, cycle, rus=range(RU_COUNT), partition=True):
    case.read_later(cycle, STATUS, status_value, 0xFFFF)
    case.read_later(cycle, SLOT_COUNT, lambda s: s["slot_count"])
    case.read_later(cycle, WINDOW_DROPS, lambda s: s["window_drops"])
    case.read_later(cycle, LAST_DROPS, lambda s: s["last_drops"])
    case.read_later(cycle, SRS_EXCESS_WORDS, lambda s: s["excess"])
    if partition:
        for ru in rus:
            case.read_later(cycle, partition_register(ru, downlink.ADDR_DL_DROPS), lambda s, r=ru: s["dl_drops"][r])


def read_srs_short(case, cycle, ru):
    case.read_later(cycle, partition_register(ru, downlink.ADDR_SRS_SHORT),
                    lambda s, r=ru: case.sim.srs_state(r, s["cycle"]).short_count)


def doppler_phasors(occasion, dopplers):
    # per-user rotation between occasions one slot apart, in increment units
    return [phasor(occasion * value * SLOT / 2 ** 32) for value in dopplers]


# runs

def run_workload():
    case = Case("workload", seed=1, plusargs="+test=workload +seed=1")
    align = case.align_cycle()
    first_index = 61168
    timeline = Timeline(align, first_index)
    add_stream(case, timeline, first_index, 30)
    dopplers = [700, -400, 150, -1100]
    cycle = case.srs_occasion(400, 3, doppler_phasors(0, dopplers))
    case.srs_occasion(cycle + 1, 3, doppler_phasors(1, dopplers))
    probe = case.simulate(3800)
    window_start = steady_window(probe, align)
    case.figure = (window_start, 1)
    end = window_start + 3125 + 60
    read_counters(case, 400, partition=False)
    for ru in range(RU_COUNT):
        case.read_later(1400, partition_register(ru, downlink.ADDR_DL_DROPS), lambda s, r=ru: s["dl_drops"][r])
    read_srs_short(case, 1400, 3)
    case.read_later(probe.slot_updates[0] + 40, SLOT_COUNT, lambda s: s["slot_count"])
    case.command("before", end - 20)
    case.simulate(end)
    return case


def run_rule_break():
    # beats grouped by RU, eight in a row for each, at the full input rate
    case = Case("rule_break", seed=2, plusargs="+test=rule_break +seed=2")
    case.rule_check = False
    align = case.align_cycle()
    first_index = 30000
    timeline = Timeline(align, first_index)
    add_stream(case, timeline, first_index, 8, lead=44, grouped=True)

    # six beats in a row to RU 5, taken with n - a = 6, so that its beats of user 0 are written
    # just in time and only in arrival order
    for index in (30240, 30320, 30400, 30480):
        offer = timeline.first_cycle(index - 6) + 4
        for stream, block in ((2, 0), (4, 0), (0, 0), (1, 0), (0, 1), (1, 1)):
            case.add_beat(offer, 5, stream, index + 16 * block)
    read_counters(case, timeline.first_cycle(30700))

    # a fifth group leaves an odd number of writes in the skid buffer, so that its write pointer is on the
    # second entry at a core reset, and blocks after the reset pass through the buffer
    offer = timeline.first_cycle(30848 - 6) + 4
    for stream, block in ((2, 0), (4, 0), (0, 0), (1, 0), (0, 1), (1, 1)):
        case.add_beat(offer, 5, stream, 30848 + 16 * block)
    reset = offer + 150
    case.command("before", reset)
    case.reset_core(reset)
    after = Timeline(reset + CORE_RESET_MIN + 8, 31008)
    add_stream(case, after, 31008, 6, first_offer=reset + 20)
    sim = case.simulate(reset + 1500)
    pushes = [edge for edge in sim.skid_pushes if edge < reset + 2]
    assert len(pushes) % 2 == 1, f"{len(pushes)} skid buffer writes before the core reset"
    assert any(edge > reset + 20 for edge in sim.skid_pushes)
    return case


def run_reset_core():
    # a core reset in mid-traffic while the source is near index 30,000, which it keeps sending
    case = Case("reset_core", seed=3, plusargs="+test=reset_core +seed=3")
    align = case.align_cycle()
    first_index = 29760
    timeline = Timeline(align, first_index)
    add_stream(case, timeline, first_index, 22)
    reset_at = timeline.first_cycle(29960) + 3
    case.reset_core(reset_at, 24)
    case.command("write", hex(MAST_POSITION + 3), hex(0x1234_5678))
    case.read(MAST_POSITION + 3, 0x1234_5678)
    case.top_writes.setdefault(reset_at + 24 + 7, []).append((MAST_POSITION + 3, 0x1234_5678))
    read_counters(case, reset_at + 700)
    case.read_later(reset_at + 700, MAST_OFFSET + 3, lambda s: s["top"][MAST_OFFSET + 3])
    case.simulate(reset_at + 2400)
    return case


def run_reset_cfg():
    # a configuration reset cuts an srs occasion, the downlink goes on untouched
    case = Case("reset_cfg", seed=4, plusargs="+test=reset_cfg +seed=4")
    align = case.align_cycle()
    first_index = 40000
    timeline = Timeline(align, first_index)
    add_stream(case, timeline, first_index, 15)
    dopplers = [300, -300, 900, -900]
    case.top_write(40, MAST_OFFSET + 2, 500, 300)
    cycle = case.srs_occasion(100, 5, doppler_phasors(0, dopplers))
    case.reset_cfg(360)
    case.command("write", hex(MAST_POSITION + 1), hex(0xCAFE0001))
    case.read(MAST_POSITION + 1, 0xCAFE0001)
    case.top_writes.setdefault(cycle + 100, []).append((MAST_POSITION + 1, 0xCAFE0001))
    case.partition_write(500, 6, downlink.ADDR_DL_DELAY, 77, 800)
    cycle = case.srs_occasion(cycle + 40, 5, doppler_phasors(1, dopplers))
    reads = cycle + 60
    case.read_later(reads, MAST_OFFSET + 2, lambda s: s["top"][MAST_OFFSET + 2])
    case.read_later(reads, partition_register(6, downlink.ADDR_DL_DELAY), lambda s: s["dl_delay"][6])
    case.read_later(reads, partition_register(6, downlink.ADDR_DL_STATUS), lambda s: s["dl_status"][6])
    read_srs_short(case, reads, 5)
    read_counters(case, reads, rus=(5, 6))
    case.simulate(reads + 1000)
    return case


def run_reset_min():
    # resets of the minimum length from a random start, together and alone, all in mid-traffic
    case = Case("reset_min", seed=5,
                plusargs="+test=reset_min +seed=5 +verilator+rand+reset+2 +verilator+seed+5")
    align = case.align_cycle()
    first_index = 50000
    timeline = Timeline(align, first_index)
    add_stream(case, timeline, first_index, 26)
    dopplers = [100, 200, -300, 400]
    cycle = case.srs_occasion(300, 1, doppler_phasors(0, dopplers))
    case.reset_cfg(cycle - 200)
    case.srs_occasion(cycle + 30, 1, doppler_phasors(1, dopplers))
    case.reset_core(timeline.first_cycle(50120) + 5)
    case.reset_both(timeline.first_cycle(50280) + 2)
    read_counters(case, timeline.first_cycle(50300))
    read_srs_short(case, timeline.first_cycle(50300), 1)
    case.simulate(timeline.first_cycle(50400) + 800)
    return case


def run_cfg_sweep():
    # a reset in every cycle of a transfer, for each reset alone and both together
    case = Case("cfg_sweep", seed=6, plusargs="+test=cfg_sweep +seed=6")
    case.command("write", hex(0x2005), hex(0xFFFFFFFF))
    case.read(0x2005, 0)
    case.read(0xF0FF, 0)
    case.command("write", hex(0x1812), hex(0x00ABCDE))
    case.read(partition_register(0, downlink.ADDR_KALMAN_R), 0x00ABCDE)
    case.read(partition_register(0, 0x3F), 0)
    case.read(0x07F, 0)
    case.read(SPEED_CONTROL, 0x103)
    case.command("write", hex(MAST_OFFSET + 5), hex(3))
    case.read(MAST_OFFSET + 5, 16)
    for kind in range(3):
        case.command("sweep", kind, 0, 95)

    # a core reset over every cycle of top and partition reads and writes, each after an access to another
    # address, and a longer reset against a read of SPEED_CONTROL
    registers = top_model.TopRegisters(top_model.SlotEngine())
    kalman_r = partition_register(5, downlink.ADDR_KALMAN_R)
    srs_period = partition_register(5, downlink.ADDR_SRS_PERIOD)
    sweeps = [
        (SPEED_CONTROL, MAST_OFFSET + 2, registers.read(MAST_OFFSET + 2), registers.read(SPEED_CONTROL),
         0x005, 0x106, ((0, 40), (0, CORE_RESET_MIN), (1, CORE_RESET_MIN))),
        (kalman_r, srs_period, downlink.CONFIG_FIELDS[downlink.ADDR_SRS_PERIOD][0],
         downlink.CONFIG_FIELDS[downlink.ADDR_KALMAN_R][0], 0x0ABCDE, 0x012345,
         ((0, CORE_RESET_MIN), (1, CORE_RESET_MIN))),
    ]
    for address, other, other_value, reset_value, old, new, accesses in sweeps:
        assert len({old, new, reset_value}) == 3
        case.command("sweep_other", hex(other), hex(other_value))
        case.command("sweep_values", hex(old), hex(new), hex(reset_value))
        for write, length in accesses:
            case.command("access_sweep", write, hex(address), length)
    case.read(SLOT_COUNT, 0)
    case.read(STATUS, 0, 0xFFFF)
    case.simulate(200)
    case.cycles = 420000
    return case


def run_trains():
    # trains both ways at two speeds, each side of a mast and one exactly at a mast
    case = Case("trains", seed=7, plusargs="+test=trains +seed=7")
    metre = 1 << 16
    speed_unit = metre * 0.0005
    scale = top_model.doppler_scale(3.5e9)
    masts = [(1500 * ru - 5000) * metre for ru in range(RU_COUNT)]
    offsets = [160 + 80 * ru for ru in range(RU_COUNT - 1)] + [5]
    users = [(750 * metre, round(83.3 * speed_unit)), (750 * metre, -round(83.3 * speed_unit)),
             (masts[3], round(27.8 * speed_unit)), (4100 * metre + 12345, -round(27.8 * speed_unit))]
    cycle = 40
    writes = [(DOPPLER_SCALE, scale)]
    writes += [(MAST_POSITION + ru, masts[ru]) for ru in range(RU_COUNT)]
    writes += [(MAST_OFFSET + ru, offsets[ru]) for ru in range(RU_COUNT)]
    for user, (position, speed) in enumerate(users):
        writes += [(REPORT_POSITION, position), (REPORT_SPEED, (user << 16) | (speed & 0xFFFF))]
    for address, value in writes:
        case.command("write", hex(address), hex(value & MASK32))
    case.top_writes[2600] = [(address, value) for address, value in writes]
    case.command("before", 2600)
    case.read_later(2600, STATUS, status_value, 0xFFFF)
    case.read_later(2600, MAST_OFFSET + 7, lambda s: s["top"][MAST_OFFSET + 7])
    case.read_later(2600, INCREMENT + 5, lambda s: s["top"][INCREMENT + 5])

    dopplers = {1: [1100, -1100, 40, -350], 6: [-900, 950, -60, 420]}
    cycle = 100
    for ru, values in dopplers.items():
        cycle = case.srs_occasion(cycle, ru, doppler_phasors(0, values))
        cycle = case.srs_occasion(cycle + 1, ru, doppler_phasors(1, values)) + 1

    align = 3200
    first_index = 61408
    for ru in range(RU_COUNT):
        case.add_beat(align, ru, 2 * (ru % 4) + ru // 4, first_index)
    probe = case.simulate(align + 1200)
    update = probe.slot_updates[0]
    record = probe.passes[0]
    reads_across_pass(case, record, update, update + PASS_CYCLES)
    reads_after_pass(case, record, [(7, 3), (6, 3), (0, 0)])
    if case.reads_across:
        case.command("changes_across", case.reads_across)
    reads = update + PASS_CYCLES + 200
    case.read_later(reads, STATUS, status_value, 0xFFFF)
    for ru in range(RU_COUNT):
        for user in range(USERS):
            address = top_model.increment_address(ru, user)
            case.read_later(reads, address, lambda s, a=address: s["top"][a])
    for user in range(USERS):
        case.read_later(reads, USER_POSITION + user, lambda s, u=user: s["top"][USER_POSITION + u])
        case.read_later(reads, USER_SPEED + user, lambda s, u=user: s["top"][USER_SPEED + u])
    case.read_later(reads, SLOT_COUNT, lambda s: s["slot_count"])
    case.simulate(reads + 3600)
    return case


def run_delays():
    # a different delay on every RU, all switching at their own read index 0
    case = Case("delays", seed=8, plusargs="+test=delays +seed=8")
    delays = [0, 5, 13, 26, 40, 57, 75, 96]
    for ru, delay in enumerate(delays):
        case.partition_write(40 + ru, ru, downlink.ADDR_DL_DELAY, delay, 900)
    for ru in range(RU_COUNT):
        case.read_later(900, partition_register(ru, downlink.ADDR_DL_STATUS), lambda s, r=ru: s["dl_status"][r])
    align = 1600
    first_index = 61392
    timeline = Timeline(align, first_index)
    add_stream(case, timeline, first_index, 13, lead=40, first_offer=align)
    probe = case.simulate(align + 2000)
    update = probe.slot_updates[0]
    for ru in range(RU_COUNT):
        case.read_later(update + 100, partition_register(ru, downlink.ADDR_DL_STATUS), lambda s, r=ru: s["dl_status"][r])
    read_counters(case, update + 100, partition=False)
    case.simulate(timeline.first_cycle(first_index + 13 * 16 + 110))
    return case


def run_window():
    # beats exactly at both edges of the arrival window and one tick outside, with delays 0 and 192
    case = Case("window", seed=9, plusargs="+test=window +seed=9")
    case.rule_check = False
    for ru in range(4, RU_COUNT):
        case.partition_write(40 + ru, ru, downlink.ADDR_DL_DELAY, 192, 700)
    align = 1000
    first_index = 61392

    # indices 26 and 61466 would put the time base on air index 61439, but they fail the index check and
    # must leave it unaligned
    case.add_beat(560, 2, 1, 26)
    case.add_beat(600, 5, 3, 61466, wrap=False)
    case.read_later(650, STATUS, status_value, 0xFFFF)
    case.read_later(650, WINDOW_DROPS, lambda s: s["window_drops"])
    case.command("before", align)

    timeline = Timeline(align, first_index)
    case.add_beat(align, 0, 0, first_index, shift=15)
    late_ru, early_ru = 0, 4

    # late edge: taken in the last cycle with n - a = 6, and one in the first cycle with n - a = 5
    for k, index in enumerate((64, 96, 128)):
        case.add_beat(timeline.last_cycle(SLOT + index - 6), late_ru + k, 1, SLOT + index)
    case.add_beat(timeline.first_cycle(SLOT + 160 - 5), late_ru, 2, SLOT + 160)

    # early edge: taken in the first cycle with n - a = 48, and one in the last cycle with n - a = 49
    for k, index in enumerate((48, 80, 112)):
        case.add_beat(timeline.first_cycle(SLOT + index - 48), early_ru + k, 3, SLOT + index)
    case.add_beat(timeline.last_cycle(SLOT + 144 - 49), early_ru, 4, SLOT + 144)

    # overwrite edge: beat n + 256 at n - a = 48 must leave beat n to the 192-sample delay
    for k in range(4):
        index = SLOT + 16 * k
        case.add_beat(timeline.first_cycle(index - 27), early_ru + k, 5, index)
        case.add_beat(timeline.first_cycle(index + 256 - 48), early_ru + k, 5, index + 256, variant=1)

    # index and last checks
    case.add_beat(timeline.first_cycle(SLOT + 200), 1, 6, SLOT + 224, last=1)
    case.add_beat(timeline.first_cycle(SLOT + 210), 2, 6, SLOT + 243)
    case.add_beat(timeline.first_cycle(SLOT + 220), 3, 6, 61456, wrap=False)
    case.add_beat(timeline.first_cycle(SLOT - 50), 3, 7, SLOT - 16, last=0)
    case.beats.sort(key=lambda beat: beat.offer)
    case.beat_lines.sort(key=lambda beat: beat.offer)

    reads = timeline.first_cycle(SLOT + 320)
    read_counters(case, reads, partition=False)
    for ru in (0, 4):
        case.read_later(reads, partition_register(ru, downlink.ADDR_DL_STATUS), lambda s, r=ru: s["dl_status"][r])
    case.simulate(reads + 800)
    return case


def run_srs_reset():
    # a core reset released within an occasion, then back-to-back occasions that must frame correctly
    case = Case("srs_reset", seed=10, plusargs="+test=srs_reset +seed=10")
    case.top_write(40, SPEED_CONTROL, 0, 400)
    dopplers = {2: [640, -820, 1500, -33], 6: [-250, 90, 777, -1300]}
    cycle = case.srs_occasion(100, 2, doppler_phasors(0, dopplers[2]))
    case.reset_core(100 + 300, 16)
    cycle = case.srs_occasion(cycle + 1, 2, doppler_phasors(1, dopplers[2]))
    cycle = case.srs_occasion(cycle + 1, 2, doppler_phasors(2, dopplers[2]))
    cycle = case.srs_occasion(cycle + 1, 6, doppler_phasors(0, dopplers[6]), words=300)
    cycle = case.srs_occasion(cycle + 1, 6, doppler_phasors(1, dopplers[6]))
    cycle = case.srs_occasion(cycle + 1, 6, doppler_phasors(2, dopplers[6]), words=520)
    cycle = case.srs_occasion(cycle + 1, 6, doppler_phasors(3, dopplers[6]))
    align = cycle + 200
    first_index = 61424
    case.rule_check = False
    case.add_beat(align, 0, 0, first_index, shift=15)
    probe = case.simulate(align + 600)
    update = probe.slot_updates[0]
    reads = update + PASS_CYCLES + 200
    read_srs_short(case, reads, 2)
    read_srs_short(case, reads, 6)
    read_counters(case, reads, partition=False)
    for ru in (2, 6, 3):
        for user in range(USERS):
            address = top_model.increment_address(ru, user)
            case.read_later(reads, address, lambda s, a=address: s["top"][a])
    case.simulate(reads + 1600)
    return case


def run_ru_stall():
    # ru back-pressure of 32 and 40 cycles without loss, and a long one that drops and counts
    case = Case("ru_stall", seed=11, plusargs="+test=ru_stall +seed=11")
    align = case.align_cycle()
    first_index = 20000
    timeline = Timeline(align, first_index)
    add_stream(case, timeline, first_index, 14)
    base = timeline.first_cycle(20040)
    case.stall(0, base, 32)
    case.stall(1, base + 3, 40)
    case.stall(2, base + 1, 90)
    case.stall(3, base + 5, 32)
    case.stall(3, base + 45, 32)
    case.stall(5, base + 2, 66)
    case.stall(6, base + 7, 40)
    for ru in range(RU_COUNT):
        case.read_later(base + 400, partition_register(ru, downlink.ADDR_DL_DROPS), lambda s, r=ru: s["dl_drops"][r])
    case.at(base + 1100)
    case.command("write", hex(partition_register(2, downlink.ADDR_DL_DROPS)), "0")
    case.command("before", base + 1250)
    case.pcfg[(base + 1250, 2)] = (1, downlink.ADDR_DL_DROPS, 0)
    case.read_later(base + 1300, partition_register(2, downlink.ADDR_DL_DROPS), lambda s: s["dl_drops"][2])
    case.simulate(base + 1500)
    return case


def aimed_cycle(case, change, earliest):
    # the issue cycle whose read is taken two edges before the change, so that the field changes in the
    # access's first cycle in CORE_READ and the readback load waits one cycle
    best = None
    for at in range(max(earliest, change - 45), change - 4):
        take = case.clocks.top_read(at)[0]
        miss = abs(take - (change - 2))
        if best is None or miss < best[0]:
            best = (miss, at)
    return best[1]


def reads_across_pass(case, record, first, last):
    # one read aimed at each field change from cycle first to last. While the fields are not valid yet,
    # reads of odd RUs go to MAST_POSITION, and the change of the last field gives way to the valid flag
    changes, fields, end = record.changes()
    targets = sorted((field, ru, user) for (ru, user), field in fields.items())
    if not record.valid_before:
        targets[-1] = (end,) + targets[-1][1:]
    earliest = first
    for target, ru, user in targets:
        if target < first + 45 or target > last:
            continue
        at = aimed_cycle(case, target, earliest)
        earliest = at + TRANSFER_CYCLES
        case.at(at)
        case.command("before", at)
        if not record.valid_before and ru % 2 and target != end:
            case.read_later(at, MAST_POSITION + ru, lambda s, r=ru: s["top"][MAST_POSITION + r])
            continue
        change = changes[ru, user]
        case.read_change(top_model.increment_address(ru, user), record.old[ru][user], record.new[ru][user], change)
        _, request, acknowledge = case.clocks.top_read(at)
        case.reads_across += request <= change <= acknowledge + 1


def reads_after_pass(case, record, pairs):
    # back to back behind the last aimed read, so the first ones start within the pass's last cycles
    changes = record.changes()[0]
    for ru, user in pairs:
        case.read_change(top_model.increment_address(ru, user), record.old[ru][user], record.new[ru][user],
                         changes[ru, user])


def read_pass(case, cycle):
    case.read_later(cycle, STATUS, status_value, 0xFFFF)
    case.read_later(cycle, SLOT_COUNT, lambda s: s["slot_count"])
    for ru in range(RU_COUNT):
        for user in range(USERS):
            address = top_model.increment_address(ru, user)
            case.read_later(cycle, address, lambda s, a=address: s["top"][a])
    for user in range(USERS):
        case.read_later(cycle, USER_POSITION + user, lambda s, u=user: s["top"][USER_POSITION + u])
        case.read_later(cycle, USER_SPEED + user, lambda s, u=user: s["top"][USER_SPEED + u])


def run_slots():
    # two slot starts: every partition's predictions in both passes, and the first pass's increments
    # switched in at each partition's own read index 0 of the second slot
    case = Case("slots", seed=12, plusargs="+test=slots +seed=12")
    case.weights = False
    rng = case.rng
    metre = 1 << 16
    speed_unit = metre * 0.0005
    masts = [-900, -300, 250, 800, 1150, 1500, 2300, 4300]
    offsets = [2400, 1400, 900, 2500, 1200, 1900, 1600, 1500]
    users = [(100.3, 11.5), (620.9, -7.25), (1050.4, 24.0), (1710.2, -3.5)]
    delays = [0, 3, 16, 29, 64, 97, 150, 192]

    # partition settings, a 1 ms srs period on RU 1 and a lower measurement noise on RU 6
    settings = [(ru, downlink.ADDR_DL_DELAY, delay) for ru, delay in enumerate(delays)]
    settings += [(1, downlink.ADDR_SRS_PERIOD, 480), (1, downlink.ADDR_SRS_RECIP, round(2 ** 39 / (2 * SLOT))),
                 (6, downlink.ADDR_KALMAN_R, 20000)]
    for number, (ru, register, value) in enumerate(settings):
        case.partition_write(40, ru, register, value, 1700 + number)

    # a 60 GHz carrier, so that the refinement divides by more than 2^24
    writes = [(DOPPLER_SCALE, top_model.doppler_scale(60e9)), (SPEED_CONTROL, 0x102)]
    for user, (position, speed) in enumerate(users):
        writes += [(REPORT_POSITION, round(position * metre)),
                   (REPORT_SPEED, (user << 16) | (round(speed * speed_unit) & 0xFFFF))]
    writes += [(MAST_POSITION + ru, masts[ru] * metre) for ru in range(RU_COUNT)]
    writes += [(MAST_OFFSET + ru, offsets[ru] * 16) for ru in range(RU_COUNT)]
    for address, value in writes:
        case.command("write", hex(address), hex(value & MASK32))
    settle = 4400
    case.top_writes[settle] = [(address, value & MASK32) for address, value in writes]
    case.command("before", settle)
    case.read_later(settle, STATUS, status_value, 0xFFFF)
    case.read_later(settle, REPORT_POSITION, lambda s: s["top"][REPORT_POSITION])
    case.read_later(settle, REPORT_SPEED, lambda s: s["top"][REPORT_SPEED])

    # srs occasions on every RU and each user's doppler drifting. Weak estimates alternate with strong
    # ones, so that the low bits of the estimates change the measurements
    period = [2 * SLOT if ru == 1 else SLOT for ru in range(RU_COUNT)]
    limit = [8000 if ru == 1 else 20000 for ru in range(RU_COUNT)]
    amplitude = [[rng.uniform(0.02, 0.06) if (ru + user) % 2 == 0 else rng.uniform(0.3, 1.0) for user in range(USERS)]
                 for ru in range(RU_COUNT)]
    turns = [[rng.random() for _ in range(USERS)] for _ in range(RU_COUNT)]
    doppler = [[rng.uniform(-limit[ru], limit[ru]) for _ in range(USERS)] for ru in range(RU_COUNT)]
    drift = [[rng.uniform(-limit[ru], limit[ru]) / 8 for _ in range(USERS)] for ru in range(RU_COUNT)]

    def occasion(cycle, ru):
        phasors = [phasor(turns[ru][user], amplitude[ru][user]) for user in range(USERS)]
        for user in range(USERS):
            turns[ru][user] += doppler[ru][user] * period[ru] / 2 ** 32
            doppler[ru][user] += drift[ru][user]
        return case.srs_occasion(cycle, ru, phasors) + 1

    cycle = 1700
    for _ in range(3):
        for ru in range(RU_COUNT):
            cycle = occasion(cycle, ru)

    align = cycle + 400
    first_index = 61424
    # from RU 7, so that the blocks later on keep the round-robin rule
    case.add_beat(align, 7, 0, first_index, shift=15)
    timeline = Timeline(align, first_index)
    probe = case.simulate(align + 600)
    update = probe.slot_updates[0]

    # a process noise write just after the slot start must wait for the next one
    case.partition_write(update, 2, downlink.ADDR_KALMAN_Q, (5000 << 16) | 60000, update + 400)
    cycle = update + 300
    for _ in range(2):
        for ru in range(RU_COUNT):
            cycle = occasion(cycle, ru)
    reads_across_pass(case, probe.passes[0], update + 100, update + PASS_CYCLES)
    reads_after_pass(case, probe.passes[0], [(7, 3), (6, 3), (0, 0)])
    read_pass(case, update + PASS_CYCLES + 200)

    # a report for user 1 alone, then a second one that replaces it, between the slot starts: STATUS shows
    # only user 1 pending, and at the second slot start user 1 takes the second report while the other
    # users advance by their speeds
    cycle = case.script_end + 100
    for position, speed in [(700.0, -9.0), (655.5, -8.75)]:
        case.top_write(cycle, REPORT_POSITION, round(position * metre), cycle + 150)
        case.top_write(cycle + 200, REPORT_SPEED, (1 << 16) | (round(speed * speed_unit) & 0xFFFF), cycle + 350)
        case.read_later(cycle + 400, STATUS, status_value, 0xFFFF)
        cycle += 600
    case.read_later(cycle, REPORT_POSITION, lambda s: s["top"][REPORT_POSITION])
    case.read_later(cycle, REPORT_SPEED, lambda s: s["top"][REPORT_SPEED])

    # increments loaded at air index 30,720, pending until each read index 0
    loaded = update + SLOT_CYCLES // 2 + 100
    for ru in range(RU_COUNT):
        case.read_later(loaded, partition_register(ru, downlink.ADDR_DL_STATUS), lambda s, r=ru: s["dl_status"][r])
    for block in range(5):
        index = 2 * SLOT - 32 + 16 * block
        add_block(case, timeline.first_cycle(index - 40), index)
    switched = timeline.first_cycle(2 * SLOT + 200)

    # the second pass against reads of the fields it overwrites. Its timing follows the predictions, so the
    # first slot is simulated once more up to the second slot start
    second = case.simulate(update + SLOT_CYCLES + 10).passes[1]
    second_update = update + SLOT_CYCLES
    reads_across_pass(case, second, second_update, switched - TRANSFER_CYCLES)
    for ru in range(RU_COUNT):
        case.read_later(switched, partition_register(ru, downlink.ADDR_DL_STATUS), lambda s, r=ru: s["dl_status"][r])
    reads_across_pass(case, second, switched + (RU_COUNT + 1) * TRANSFER_CYCLES, second_update + PASS_CYCLES)
    reads_after_pass(case, second, [(7, 3), (6, 3), (0, 0)])
    case.command("changes_across", case.reads_across)
    read_pass(case, update + SLOT_CYCLES + PASS_CYCLES + 200)
    sim = case.simulate(update + SLOT_CYCLES + PASS_CYCLES + 800)

    assert sim.slot_updates == [update, update + SLOT_CYCLES]
    for ru in range(RU_COUNT):
        assert len(sim.inc_switches[ru]) == 1
        assert sum(1 for sample in sim.samples[ru] if sample[0] > update + SLOT_CYCLES and sample[1]) > 150
    return case


RUNS = {
    "workload": run_workload,
    "rule_break": run_rule_break,
    "reset_core": run_reset_core,
    "reset_cfg": run_reset_cfg,
    "reset_min": run_reset_min,
    "cfg_sweep": run_cfg_sweep,
    "trains": run_trains,
    "delays": run_delays,
    "window": run_window,
    "srs_reset": run_srs_reset,
    "ru_stall": run_ru_stall,
    "slots": run_slots,
}


def main(names):
    total = 0
    for name in names or RUNS:
        case = RUNS[name]()
        lines = case.write()
        size = sum((CASES / f"top_{case.name}{suffix}").stat().st_size
                   for suffix in (".txt", "_dl.hex", "_ru.hex", "_srs.hex"))
        total += size
        print(f"{case.name}: {case.cycles} cycles, {len(case.beats)} beats, {lines} expected lines, "
              f"{size // 1024} KB, plusargs {case.plusargs}")
    print(f"{total // 1024} KB in all")


if __name__ == "__main__":
    main(sys.argv[1:])
