"""Cycle-exact model of the downlink path of dpc_mast and of its registers.

MastDownlink.step() takes the values at the partition ports in one cycle and
returns the outputs at the ports in that cycle.  simulate() wraps it for a
schedule of beats, ticks, increment loads, configuration accesses and credits.
"""

import math
from dataclasses import dataclass

SLOT_SAMPLES = 61440
USERS = 4
BEAT_WORDS = 8
BUFFER_WORDS = 256
FIFO_DEPTH = 8
CREDITS = 8
ITERATIONS = 16
GUARD_BITS = 3
GAIN_CONSTANT = 39797
GAIN_SHIFT = 19
DROP_LIMIT = 0xFFFF
PCFG_LATENCY = 3

ATAN_TABLE = [round(math.atan(2.0 ** -i) * (1 << 24) / (2 * math.pi))
              for i in range(ITERATIONS)]

# lane pipeline: quadrant stage and one stage per iteration
LANE_STAGES = 1 + ITERATIONS

# register map
ADDR_DL_DELAY = 0x00
ADDR_DL_STATUS = 0x01
ADDR_DL_DROPS = 0x02
ADDR_SRS_PERIOD = 0x10
ADDR_SRS_RECIP = 0x11
ADDR_KALMAN_R = 0x12
ADDR_KALMAN_Q = 0x13
ADDR_SRS_SHORT = 0x14

CONFIG_FIELDS = {
    # address: (reset value, writable mask)
    ADDR_SRS_PERIOD: (240, 0x00000FFF),
    ADDR_SRS_RECIP: (8947849, 0x00FFFFFF),
    ADDR_KALMAN_R: (65536, 0x00FFFFFF),
    ADDR_KALMAN_Q: ((64 << 16) | 1024, 0xFFFFFFFF),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    return max(-32768, min(32767, value))


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_beat(samples):
    """16 (I, Q) pairs to the 512-bit dl_data value."""
    data = 0
    for index, (i, q) in enumerate(samples):
        data |= pack_sample(i, q) << (32 * index)
    return data


def pack_increments(increments):
    """Four signed increments to the 128-bit bc_inc value."""
    value = 0
    for user, inc in enumerate(increments):
        value |= (inc & 0xFFFFFFFF) << (32 * user)
    return value


def tick_cycles(first_cycle, count, phase=0):
    """Cycles of count sample ticks from the top's fractional accumulator."""
    cycles = []
    cycle = first_cycle
    while len(cycles) < count:
        phase += 384
        if phase >= 3125:
            phase -= 3125
            cycles.append(cycle)
        cycle += 1
    return cycles


def cordic(i, q, phase):
    """Lane result (X, Y) for sample (I, Q) and a 32-bit accumulator value."""
    angle = (phase >> 8) & 0xFFFFFF
    quadrant = angle >> 22
    x, y = i, q
    for _ in range(quadrant):
        x, y = -y, x
    x <<= GUARD_BITS
    y <<= GUARD_BITS
    z = angle & 0x3FFFFF
    for k in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN_TABLE[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN_TABLE[k]
    return x, y


def gain_correct(total):
    return sat16((total * GAIN_CONSTANT + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT)


def derotate_tick(samples, phases):
    """Two output samples of one tick.

    samples[u][l] is the (I, Q) read for user u and layer l, phases[u] the
    accumulator value of user u for this tick.
    """
    out = []
    for layer in range(2):
        sum_x = 0
        sum_y = 0
        for user in range(USERS):
            x, y = cordic(samples[user][layer][0], samples[user][layer][1], phases[user])
            sum_x += x
            sum_y += y
        out.append((gain_correct(sum_x), gain_correct(sum_y)))
    return out


def lane_plan(lanes):
    """Per slot, per lane: (user, layer) or None."""
    slots = -(-8 // lanes)
    plan = []
    for slot in range(slots):
        row = []
        for lane in range(lanes):
            s = slot * lanes + lane
            row.append((s % 4, s // 4) if s < 8 else None)
        plan.append(row)
    return plan


@dataclass
class PortInputs:
    rst_n: int = 1
    dl_valid: int = 0
    dl_data: int = 0
    dl_stream: int = 0
    dl_index: int = 0
    bc_tick: int = 0
    bc_index: int = 0
    bc_inc_load: int = 0
    bc_inc: int = 0
    pcfg_req: int = 0
    pcfg_we: int = 0
    pcfg_addr: int = 0
    pcfg_wdata: int = 0
    ru_credit: int = 0


class MastDownlink:
    """Register-level model; state names follow the RTL."""

    def __init__(self, lanes=2):
        assert lanes in (1, 2, 3)
        self.lanes = lanes
        self.plan = lane_plan(lanes)
        self.slots = len(self.plan)
        self.layer0_slot = 3 // lanes
        self.layer1_first = 4 // lanes
        self.srs_short_count = 0
        self.cycle = 0
        self.ram = [[0] * BUFFER_WORDS for _ in range(USERS)]
        self.buffer = [(0, 0, 0), (0, 0, 0)]
        self.bc_inc_port = 0
        self._reset_state()
        self.rst_q = 0

    def _reset_state(self):
        # ingress
        self.busy = [0, 0]
        self.word = [0, 0]
        self.older = 0
        self.target_q = [0, 0]
        self.owed = 0
        self.dl_credit = 0
        # delay lines
        self.cmd = [dict(read=0, write=0, addr=0, data=0, last=0, select=0) for _ in range(USERS)]
        self.flags = [[0] * 32 for _ in range(USERS)]
        self.macro_out = [0] * USERS
        self.read_data = [0] * USERS
        self.read_q = [0] * USERS
        self.pipe1 = [dict(valid=0, layer=0, select=0, flag=0) for _ in range(USERS)]
        self.pipe2 = [dict(valid=0, layer=0, select=0, flag=0) for _ in range(USERS)]
        self.sample = [[0, 0] for _ in range(USERS)]
        # scheduler; tick[k] is high in cycle t + k of a tick at the port in cycle t
        self.tick = [0] * 7
        self.r_q = 0
        self.delay_requested = 0
        self.delay_pending = 0
        self.delay_active = 0
        self.inc_pending_value = [0] * USERS
        self.inc_pending = 0
        self.inc_active = [0] * USERS
        self.acc = [0] * USERS
        self.phase = [0] * USERS
        self.tick_last = 0
        self.issuing = 0
        self.issue_slot = 0
        self.lane_input = None
        self.lane_pipe = [None] * LANE_STAGES
        # layer sum
        self.s1 = None
        self.layer_acc = [(0, 0), (0, 0)]
        self.s2 = None
        self.m = [None, None, None]
        self.fifo = [None] * FIFO_DEPTH
        self.wptr = 0
        self.rptr = 0
        self.count = 0
        self.credits = CREDITS
        self.drops = 0
        self.ru = dict(valid=0, data=0, layer=0, last=0)
        # registers
        self.config = {addr: reset for addr, (reset, _) in CONFIG_FIELDS.items()}
        self.read_stage = dict(ack=0, data=0)
        self.pcfg = dict(ack=0, data=0)
        # port registers of control inputs
        self.port = PortInputs(rst_n=0)

    # register read values in the cycle of the access
    def _read_register(self, addr):
        if addr == ADDR_DL_DELAY:
            return self.delay_requested
        if addr == ADDR_DL_STATUS:
            return self.delay_active | (self.delay_pending << 8) | (self.inc_pending << 9)
        if addr == ADDR_DL_DROPS:
            return self.drops
        if addr == ADDR_SRS_SHORT:
            return self.srs_short_count
        if addr in self.config:
            return self.config[addr]
        return 0

    def step(self, inputs):
        """One clock cycle; returns the outputs at the ports in this cycle."""
        outputs = dict(dl_credit=self.dl_credit, ru_valid=self.ru["valid"], ru_data=self.ru["data"],
                       ru_layer=self.ru["layer"], ru_last=self.ru["last"],
                       pcfg_ack=self.pcfg["ack"], pcfg_rdata=self.pcfg["data"])
        run = self.rst_q
        port = self.port

        # ingress requests
        # a beat in the first cycle after a port reset meets the registered reset, which frees both buffers there
        captured = [port.dl_valid & self.target_q[k] & run for k in range(2)]
        occupied = [(self.busy[k] & run) | captured[k] for k in range(2)]
        target = [1 - occupied[0], occupied[0] & (1 - occupied[1])]
        users = [self.buffer[k][1] >> 1 for k in range(2)]
        # the buffer that captured in the previous cycle holds the younger beat
        older = 1 if captured[0] else (0 if captured[1] else self.older)
        request = []
        for k in range(2):
            blocked = occupied[1 - k] and users[k] == users[1 - k] and older == 1 - k
            request.append(int(occupied[k] and not blocked))

        # scheduler reads
        read_request = self.tick[2] | self.tick[3]
        read_address = (self.tick[3] << 7) | ((self.r_q >> 1) & 0x7F)
        read_select = self.r_q & 1
        grant = [request[k] & (1 - read_request) for k in range(2)]
        done = [grant[k] & (self.word[k] == 7) for k in range(2)]

        write = [None] * USERS
        for k in range(2):
            if request[k]:
                data, stream, base = self.buffer[k]
                word = self.word[k]
                write[stream >> 1] = ((stream & 1) << 7 | base << 3 | word,
                                      (data >> (64 * word)) & ((1 << 64) - 1),
                                      int(word == 7))

        # delay lines
        new_cmd = []
        new_pipe1 = []
        new_pipe2 = []
        new_sample = []
        new_read_q = []
        new_read_data = []
        new_macro = []
        for u in range(USERS):
            cmd = self.cmd[u]
            access = cmd["read"] | cmd["write"]
            macro = self.ram[u][cmd["addr"]] if access else self.macro_out[u]
            flag_now = self.flags[u][cmd["addr"] >> 3]
            if cmd["write"]:
                self.ram[u][cmd["addr"]] = cmd["data"]
            new_macro.append(macro)
            new_read_q.append(cmd["read"] & (1 - cmd["write"]))
            new_read_data.append(self.macro_out[u] if self.read_q[u] else self.read_data[u])
            new_pipe1.append(dict(valid=run & cmd["read"], layer=cmd["addr"] >> 7,
                                  select=cmd["select"], flag=flag_now))
            p1 = self.pipe1[u]
            new_pipe2.append(dict(valid=run & p1["valid"], layer=p1["layer"],
                                  select=p1["select"], flag=p1["flag"]))
            p2 = self.pipe2[u]
            sample = list(self.sample[u])
            if p2["valid"]:
                value = 0
                if p2["flag"]:
                    value = (self.read_data[u] >> (32 * p2["select"])) & 0xFFFFFFFF
                sample[p2["layer"]] = value
            new_sample.append(sample)
            if run and cmd["write"] and cmd["last"]:
                self.flags[u][cmd["addr"] >> 3] = 1
            if not run:
                self.flags[u] = [0] * 32
            w = write[u]
            if read_request:
                new_cmd.append(dict(read=run, write=0, addr=read_address, data=w[1] if w else cmd["data"],
                                    last=w[2] if w else cmd["last"], select=read_select))
            elif w is not None:
                new_cmd.append(dict(read=0, write=run, addr=w[0], data=w[1], last=w[2], select=read_select))
            else:
                new_cmd.append(dict(read=0, write=0, addr=cmd["addr"], data=cmd["data"],
                                    last=cmd["last"], select=read_select))

        # registers
        write_strobe = run & port.pcfg_req & port.pcfg_we
        delay_write = write_strobe and port.pcfg_addr == ADDR_DL_DELAY
        drop_clear = write_strobe and port.pcfg_addr == ADDR_DL_DROPS
        read_value = 0
        if port.pcfg_req and not port.pcfg_we:
            read_value = self._read_register(port.pcfg_addr)
        new_read_stage = dict(ack=run & port.pcfg_req, data=read_value)
        new_pcfg = dict(ack=run & self.read_stage["ack"], data=self.read_stage["data"] if run else 0)
        new_config = dict(self.config)
        if write_strobe and port.pcfg_addr in CONFIG_FIELDS:
            new_config[port.pcfg_addr] = port.pcfg_wdata & CONFIG_FIELDS[port.pcfg_addr][1]

        # read index
        tick1 = port.bc_tick & run
        if port.bc_index >= self.delay_active:
            r_next = port.bc_index - self.delay_active
        else:
            r_next = port.bc_index - self.delay_active + SLOT_SAMPLES
        new_r_q = (r_next & 0xFFFF) if port.bc_tick else self.r_q

        # slot switch, accumulators and phase snapshot in cycle t + 6
        switch = self.tick[6] and self.r_q == 0
        new_delay_requested = port.pcfg_wdata & 0xFF if delay_write else self.delay_requested
        new_delay_active = self.delay_active
        if switch and self.delay_pending:
            new_delay_active = self.delay_requested
        new_delay_pending = int(delay_write or (self.delay_pending and not switch))
        inc_used = self.inc_pending_value if (switch and self.inc_pending) else self.inc_active
        new_inc_active = list(inc_used)
        load_taken = port.bc_inc_load & run
        new_inc_pending_value = self.inc_pending_value
        if load_taken:
            new_inc_pending_value = [(self.bc_inc_port >> (32 * u)) & 0xFFFFFFFF for u in range(USERS)]
        new_inc_pending = int(load_taken or (self.inc_pending and not switch))
        new_acc = self.acc
        new_phase = self.phase
        new_tick_last = self.tick_last
        if self.tick[6]:
            new_acc = [(self.acc[u] + inc_used[u]) & 0xFFFFFFFF for u in range(USERS)]
            new_phase = list(self.acc)
            new_tick_last = int(self.r_q == SLOT_SAMPLES - 1)

        # issue
        new_lane_input = self.lane_input
        if self.issuing:
            row = self.plan[self.issue_slot]
            values = []
            for entry in row:
                if entry is None:
                    values.append(None)
                else:
                    user, layer = entry
                    i, q = unpack_sample(self.sample[user][layer])
                    values.append((i, q, self.phase[user]))
            new_lane_input = dict(valid=run, slot=self.issue_slot, last=self.tick_last, values=values)
        elif self.lane_input is not None:
            new_lane_input = dict(self.lane_input, valid=0)
        if self.tick[6]:
            new_issuing, new_issue_slot = 1, 0
        elif self.issuing:
            new_issuing = int(self.issue_slot != self.slots - 1)
            new_issue_slot = self.issue_slot + 1
        else:
            new_issuing, new_issue_slot = 0, self.issue_slot

        # lanes
        stage_in = None
        if self.lane_input is not None:
            results = []
            for value in self.lane_input["values"]:
                results.append(cordic(*value) if value is not None else None)
            stage_in = dict(valid=self.lane_input["valid"], slot=self.lane_input["slot"],
                            last=self.lane_input["last"], results=results)
        new_lane_pipe = [stage_in] + self.lane_pipe[:-1]
        lane_out = self.lane_pipe[-1]

        # layer sum
        new_s1 = None
        if lane_out is not None and lane_out["valid"]:
            parts = [[0, 0], [0, 0]]
            for lane, entry in enumerate(self.plan[lane_out["slot"]]):
                if entry is not None:
                    x, y = lane_out["results"][lane]
                    parts[entry[1]][0] += x
                    parts[entry[1]][1] += y
            new_s1 = dict(slot=lane_out["slot"], last=lane_out["last"], parts=parts)
        new_layer_acc = self.layer_acc
        new_s2 = None
        if self.s1 is not None:
            slot = self.s1["slot"]
            new_layer_acc = []
            for layer in range(2):
                first = slot == (0 if layer == 0 else self.layer1_first)
                px, py = self.s1["parts"][layer]
                ax, ay = (0, 0) if first else self.layer_acc[layer]
                new_layer_acc.append((ax + px, ay + py))
            if slot == self.layer0_slot:
                new_s2 = dict(layer=0, last=0)
            elif slot == self.slots - 1:
                new_s2 = dict(layer=1, last=self.s1["last"])
        new_m0 = None
        if self.s2 is not None:
            sx, sy = self.layer_acc[self.s2["layer"]]
            new_m0 = dict(self.s2, value=pack_sample(gain_correct(sx), gain_correct(sy)))
        new_m = [new_m0, self.m[0], self.m[1]]
        push = self.m[2]

        # output fifo and credits
        pop = int(self.count != 0 and self.credits != 0)
        drop = int(push is not None and self.count == FIFO_DEPTH and not pop)
        accept = int(push is not None and not drop)
        new_ru = dict(self.ru, valid=pop)
        if pop:
            head = self.fifo[self.rptr]
            new_ru = dict(valid=1, data=head["value"], layer=head["layer"], last=head["last"])
        if accept:
            self.fifo[self.wptr] = push
        new_wptr = (self.wptr + accept) % FIFO_DEPTH
        new_rptr = (self.rptr + pop) % FIFO_DEPTH
        new_count = self.count + accept - pop
        new_credits = self.credits - pop + (port.ru_credit & run)
        if drop_clear:
            new_drops = drop
        elif drop and self.drops != DROP_LIMIT:
            new_drops = self.drops + 1
        else:
            new_drops = self.drops

        # ingress state
        new_busy = [occupied[k] & (1 - done[k]) for k in range(2)]
        new_word = [(self.word[k] + grant[k]) & 7 for k in range(2)]
        total = self.owed + done[0] + done[1]
        new_credit = int(total != 0)
        new_owed = total - new_credit
        if inputs.dl_valid:
            for k in range(2):
                if target[k]:
                    self.buffer[k] = (inputs.dl_data, inputs.dl_stream & 7, (inputs.dl_index >> 4) & 15)
        if inputs.bc_inc_load:
            self.bc_inc_port = inputs.bc_inc

        # commit
        self.target_q = target
        self.busy, self.word, self.older = new_busy, new_word, older
        self.owed, self.dl_credit = new_owed, new_credit
        self.cmd = new_cmd
        self.pipe1, self.pipe2 = new_pipe1, new_pipe2
        self.sample = new_sample
        self.macro_out, self.read_q, self.read_data = new_macro, new_read_q, new_read_data
        self.tick = [0, 0, tick1, self.tick[2] & run, self.tick[3] & run,
                     self.tick[4] & run, self.tick[5] & run]
        self.r_q = new_r_q
        self.delay_requested, self.delay_active = new_delay_requested, new_delay_active
        self.delay_pending = new_delay_pending
        self.inc_pending_value, self.inc_pending = new_inc_pending_value, new_inc_pending
        self.inc_active = new_inc_active
        self.acc, self.phase, self.tick_last = new_acc, new_phase, new_tick_last
        self.issuing, self.issue_slot = new_issuing, new_issue_slot
        self.lane_input = new_lane_input
        self.lane_pipe = new_lane_pipe
        self.s1, self.layer_acc, self.s2, self.m = new_s1, new_layer_acc, new_s2, new_m
        self.wptr, self.rptr, self.count = new_wptr, new_rptr, new_count
        self.credits, self.drops = new_credits, new_drops
        self.ru = new_ru
        self.config = new_config
        self.read_stage, self.pcfg = new_read_stage, new_pcfg
        self.port = inputs
        if not run:
            keep = (self.ram, self.buffer, self.target_q, self.bc_inc_port, self.sample, self.macro_out,
                    self.read_data, self.read_q, self.r_q, self.phase, self.fifo, self.layer_acc,
                    self.ru["data"], self.lane_input)
            self._reset_state()
            (self.ram, self.buffer, self.target_q, self.bc_inc_port, self.sample, self.macro_out,
             self.read_data, self.read_q, self.r_q, self.phase, self.fifo, self.layer_acc,
             ru_data, lane_input) = keep
            self.ru["data"] = ru_data
            if lane_input is not None:
                self.lane_input = dict(lane_input, valid=0)
            self.port = inputs
        self.rst_q = inputs.rst_n
        self.cycle += 1
        return outputs


def simulate(cycles, lanes=2, beats=None, ticks=None, inc_loads=None, pcfg=None, credits=None,
             resets=None, credit_delay=2, srs_short_count=0):
    """Run the model for a number of cycles from reset.

    beats: {cycle: (dl_data, dl_stream, dl_index)}; ticks: {cycle: bc_index};
    inc_loads: {cycle: [inc0..inc3]}; pcfg: {cycle: (we, addr, wdata)};
    credits: {cycle} of ru_credit pulses, or None to return every ru_valid as a
    credit credit_delay cycles later; resets: {cycle} with rst_n low.
    Reset is held low in cycle 0.  Returns a dict with the output samples
    (cycle, I, Q, layer, last), the dl_credit and pcfg_ack cycles, the read data
    and the final drop count.
    """
    beats = beats or {}
    ticks = ticks or {}
    inc_loads = inc_loads or {}
    pcfg = pcfg or {}
    resets = set(resets or ()) | {0}
    model = MastDownlink(lanes)
    model.srs_short_count = srs_short_count
    samples = []
    dl_credits = []
    acks = []
    returned = set()
    for cycle in range(cycles):
        inputs = PortInputs(rst_n=int(cycle not in resets))
        if cycle in beats:
            inputs.dl_valid = 1
            inputs.dl_data, inputs.dl_stream, inputs.dl_index = beats[cycle]
        if cycle in ticks:
            inputs.bc_tick = 1
            inputs.bc_index = ticks[cycle]
        if cycle in inc_loads:
            inputs.bc_inc_load = 1
            inputs.bc_inc = pack_increments(inc_loads[cycle])
        if cycle in pcfg:
            inputs.pcfg_req = 1
            inputs.pcfg_we, inputs.pcfg_addr, inputs.pcfg_wdata = pcfg[cycle]
        if credits is None:
            inputs.ru_credit = int(cycle in returned)
        else:
            inputs.ru_credit = int(cycle in credits)
        out = model.step(inputs)
        if out["ru_valid"]:
            i, q = unpack_sample(out["ru_data"])
            samples.append((cycle, i, q, out["ru_layer"], out["ru_last"]))
            returned.add(cycle + credit_delay)
        if out["dl_credit"]:
            dl_credits.append(cycle)
        if out["pcfg_ack"]:
            acks.append((cycle, out["pcfg_rdata"]))
    return dict(samples=samples, dl_credits=dl_credits, acks=acks, drops=model.drops, model=model)
