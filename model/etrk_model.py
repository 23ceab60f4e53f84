import math
from dataclasses import dataclass, field

import numpy as np

from etrk_atan2 import atan2, nq, norm24

MEASURED = 0
BELOW_THRESHOLD = 1
DROP_LATE = 2
DROP_CUT = 3
DROP_BANK = 4
DROP_CONTEXT = 5
DROP_FORMAT = 6

STATUS_NAMES = {
    MEASURED: "MEASURED",
    BELOW_THRESHOLD: "BELOW_THRESHOLD",
    DROP_LATE: "DROP_LATE",
    DROP_CUT: "DROP_CUT",
    DROP_BANK: "DROP_BANK",
    DROP_CONTEXT: "DROP_CONTEXT",
    DROP_FORMAT: "DROP_FORMAT",
}

BANK_FREE = 0
BANK_READY = 1
BANK_CLAIMED = 2

REG_CONTROL = 0x100
REG_STATUS = 0x104
REG_PEAK_THRESHOLD = 0x108
REG_DELAY_GAIN = 0x10C
REG_DOPPLER_GAIN = 0x110
REG_RATE_GAIN = 0x114
REG_DELAY_PER_DOPPLER = 0x118
REG_REPLICA_CONTROL = 0x11C
REG_MEASURED_COUNT = 0x120
REG_BELOW_THRESHOLD_COUNT = 0x124
REG_DROP_LATE_COUNT = 0x128
REG_DROP_CUT_COUNT = 0x12C
REG_DROP_BANK_COUNT = 0x130
REG_DROP_CONTEXT_COUNT = 0x134
REG_DROP_FORMAT_COUNT = 0x138
REG_BANK_REJECT_COUNT = 0x13C
REG_OVERRUN_COUNT = 0x140
REG_LATENCY_LAST = 0x144
REG_LATENCY_MAX = 0x148
REG_TIME = 0x14C

HOST_ID = 0x000
HOST_STATUS = 0x004
# revision B takes format 1, with a pilot block after every 256 data symbols
REVISIONS = {"A": (0x45540001, (0,)), "B": (0x45540002, (0, 1))}
PILOT_FORMAT = 1
PILOT_SPACING = 256
PILOT_LENGTH = 16

STATUS_COUNTER = {
    MEASURED: REG_MEASURED_COUNT,
    BELOW_THRESHOLD: REG_BELOW_THRESHOLD_COUNT,
    DROP_LATE: REG_DROP_LATE_COUNT,
    DROP_CUT: REG_DROP_CUT_COUNT,
    DROP_BANK: REG_DROP_BANK_COUNT,
    DROP_CONTEXT: REG_DROP_CONTEXT_COUNT,
    DROP_FORMAT: REG_DROP_FORMAT_COUNT,
}

COUNTERS = [
    REG_MEASURED_COUNT,
    REG_BELOW_THRESHOLD_COUNT,
    REG_DROP_LATE_COUNT,
    REG_DROP_CUT_COUNT,
    REG_DROP_BANK_COUNT,
    REG_DROP_CONTEXT_COUNT,
    REG_DROP_FORMAT_COUNT,
    REG_BANK_REJECT_COUNT,
    REG_OVERRUN_COUNT,
]

REGISTER_RESET = {
    REG_CONTROL: 0,
    REG_PEAK_THRESHOLD: 0,
    REG_DELAY_GAIN: 0x8000,
    REG_DOPPLER_GAIN: 0x8000,
    REG_RATE_GAIN: 0x1000,
    REG_DELAY_PER_DOPPLER: 0,
}

REGISTER_WIDTH = {
    REG_CONTROL: 1,
    REG_PEAK_THRESHOLD: 32,
    REG_DELAY_GAIN: 16,
    REG_DOPPLER_GAIN: 16,
    REG_RATE_GAIN: 16,
    REG_DELAY_PER_DOPPLER: 16,
}

# margins, in samples, that keep a scenario clear of the unspecified cases
MARGIN = 8
DESCRIPTOR_LEAD = 128
PREDICT_SAMPLES = 128
WRITE_COST = 2
READ_COST = 4


class NotClearCut(Exception):
    pass


def asr(x, k):
    return x >> k


def tdiv(a, b):
    quotient = abs(a) // abs(b)
    return quotient if (a >= 0) == (b > 0) else -quotient


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def satu(x, n):
    return max(0, min((1 << n) - 1, x))


def sext(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


def wrap(x, n):
    return sext(x, n)


def mag(i, q):
    a = abs(i)
    b = abs(q)
    return max(a, b) + (min(a, b) >> 1)


def time_diff(a, b):
    return sext(a - b, 24)


SINE = [int(math.floor(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5)) for i in range(256)]


def sin_cos(k):
    quadrant = (k >> 8) & 3
    i = k & 255
    if quadrant == 0:
        return SINE[i], SINE[255 - i]
    if quadrant == 1:
        return SINE[255 - i], -SINE[i]
    if quadrant == 2:
        return -SINE[i], -SINE[255 - i]
    return -SINE[255 - i], SINE[i]


@dataclass
class Descriptor:
    slot: int
    start: int
    length: int
    preamble: int
    bank: int
    context: int
    first: int
    last: int
    format: int
    carrier: int

    @property
    def burst_length(self):
        return 64 * (self.length + 1)

    @property
    def preamble_length(self):
        return 32 * (self.preamble + 1)

    @property
    def pilot_count(self):
        if self.format != PILOT_FORMAT:
            return 0
        return (self.burst_length - 1) // PILOT_SPACING

    @property
    def span(self):
        return self.burst_length + PILOT_LENGTH * self.pilot_count

    def position(self, n):
        if self.format != PILOT_FORMAT:
            return n
        return n + PILOT_LENGTH * (n // PILOT_SPACING)

    def encode(self):
        word = self.slot & 0xFF
        word |= (self.start & 0xFFFFFF) << 8
        word |= (self.length & 0xF) << 32
        word |= (self.preamble & 3) << 36
        word |= (self.bank & 3) << 38
        word |= (self.context & 0xF) << 40
        word |= (self.first & 1) << 44
        word |= (self.last & 1) << 45
        word |= (self.format & 3) << 46
        word |= (self.carrier & 0xFFFF) << 48
        return word

    @classmethod
    def decode(cls, word):
        return cls(
            slot=word & 0xFF,
            start=(word >> 8) & 0xFFFFFF,
            length=(word >> 32) & 0xF,
            preamble=(word >> 36) & 3,
            bank=(word >> 38) & 3,
            context=(word >> 40) & 0xF,
            first=(word >> 44) & 1,
            last=(word >> 45) & 1,
            format=(word >> 46) & 3,
            carrier=(word >> 48) & 0xFFFF,
        )


def encode_measurement(slot, status, updated, delay, doppler, rate, quality):
    word = slot & 0xFF
    word |= (status & 7) << 8
    word |= (updated & 1) << 11
    word |= (delay & 0xFFFFFF) << 16
    word |= (doppler & 0xFFFFFF) << 40
    word |= (rate & 0xFFFF) << 64
    word |= (quality & 0xFFFF) << 80
    return word


def decode_measurement(word):
    return {
        "slot": word & 0xFF,
        "status": (word >> 8) & 7,
        "updated": (word >> 11) & 1,
        "delay": sext(word >> 16, 24),
        "doppler": sext(word >> 40, 24),
        "rate": sext(word >> 64, 16),
        "quality": (word >> 80) & 0xFFFF,
    }


@dataclass
class HostOp:
    index: int
    kind: str
    addr: int
    size: int = 2
    data: int = 0
    response: str = ""
    value: int = 0
    mask: int = 0
    apply_min: int = 0
    apply_max: int = 0
    note: str = ""


@dataclass
class DescriptorOp:
    index: int
    word: int
    accept: int = -1


@dataclass
class ResetOp:
    index: int
    domain: str
    cycles: int


@dataclass
class StallOp:
    index: int
    cycles: int


@dataclass
class Scenario:
    samples: list
    descriptors: list = field(default_factory=list)
    host_ops: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    stalls: list = field(default_factory=list)


@dataclass
class Burst:
    number: int
    desc: Descriptor
    word: int
    accept_index: int
    epoch: int
    epoch_base: int
    status: int = -1
    stage: str = "accepted"
    decision_min: int = 0
    decision_max: int = 0
    predicted_index: int = -1
    dependency: object = None
    tau_p: int = 0
    D_p: int = 0
    R_p: int = 0
    dt: int = 0
    slot_valid: int = 0
    slot_state: tuple = ()
    d: int = 0
    W: int = 0
    F0: int = 0
    A: int = 0
    previous: object = None
    claimed: bool = False
    no_bank: bool = False
    open: int = -1
    E: int = 0
    starts_context: bool = False
    peak_lag: int = -1
    peak: int = 0
    delta: int = 0
    phi: int = 0
    s0: int = 0
    correlations: object = None
    combined: object = None
    dtau: int = 0
    rho: int = 0
    quality: int = 0
    tau_m: int = 0
    D_m: int = 0
    rate: int = 0
    updated: int = 0
    measurement: int = 0
    lost: bool = False
    final_index: int = -1
    deliver_max: int = -1
    bank_free_min: int = -1
    bank_free_max: int = -1
    update_min: int = -1
    update_max: int = -1
    above_threshold: bool = False

    @property
    def L(self):
        return self.desc.burst_length

    @property
    def Lp(self):
        return self.desc.preamble_length

    @property
    def S(self):
        return self.desc.span


class TrackerModel:
    def __init__(self, n_lanes=20, revision="A"):
        assert n_lanes % 4 == 0 and 8 <= n_lanes <= 32
        self.revision = revision
        self.id_value, self.formats = REVISIONS[revision]
        self.N = n_lanes
        self.lags = 4 * n_lanes
        self.contexts = 256 // n_lanes
        self.replica = [bytearray(1024) for _ in range(4)]
        self.replica_defined = [bytearray(1024) for _ in range(4)]
        self.slot_memory = bytearray(4096)
        self.slot_defined = bytearray(4096)
        self.lag_sum = {}
        self.sticky_reset_seen = 0
        self.epoch = 0
        self.epoch_base = 0
        self.all_bursts = []
        self.checks = []
        self.bank_events = []
        self.reset_checks = []
        self._reset_tracker_state()

    def _reset_tracker_state(self):
        self.registers = dict(REGISTER_RESET)
        self.counters = {reg: 0 for reg in COUNTERS}
        self.latency_last_valid = False
        self.latency_max_valid = False
        self.bank_state = [BANK_FREE] * 4
        self.context_valid = [0] * self.contexts
        self.held_clears = []
        self.phase = 0
        self.frequency = 0
        self.rate = 0
        self.time = 0
        self.y = []
        self.z = []
        self.pending_predict = []
        self.windows = []
        self.last_predicted_W = None
        self.last_window = None
        self.active = []
        self.nco_switch = {}

    def _index(self, t):
        return self.epoch_base + t

    # host registers

    def tracker_register_read(self, offset, op):
        full = 0xFFFFFFFF
        if offset in self.registers:
            return self.registers[offset], full
        if offset in self.counters:
            if offset not in (REG_BANK_REJECT_COUNT, REG_OVERRUN_COUNT):
                self.checks.append(("decision", None, op.apply_min, op.apply_max, f"read of 0x{offset:03x}"))
            return min(self.counters[offset], 0xFFFF), full
        if offset == REG_STATUS:
            if all(b.lost or b.final_index >= 0 for b in self.all_bursts) and not self.pending_predict:
                self.checks.append(("quiet", None, op.apply_min, op.apply_max, "STATUS read"))
                return 0x008, 0xF7F
            return 0, 0
        if offset == REG_REPLICA_CONTROL:
            value = 0
            for bank in range(4):
                self.checks.append(("bank", bank, op.apply_min, op.apply_max, "REPLICA_CONTROL read"))
                value |= self.bank_state[bank] << (2 * bank)
            return value, full
        if offset == REG_LATENCY_LAST:
            return 0, (0 if self.latency_last_valid else full)
        if offset == REG_LATENCY_MAX:
            return 0, (0 if self.latency_max_valid else full)
        if offset == REG_TIME:
            return 0, 0
        return 0, full

    def tracker_register_write(self, offset, data, op):
        if offset == REG_CONTROL:
            if data & 2:
                self.checks.append(("decision", None, op.apply_min, op.apply_max, "COUNT_CLEAR"))
                for reg in self.counters:
                    self.counters[reg] = 0
                self.latency_max_valid = False
            self.registers[REG_CONTROL] = data & 1
            return
        if offset in REGISTER_WIDTH:
            value = data & ((1 << REGISTER_WIDTH[offset]) - 1)
            if value != self.registers[offset] and op.note != "lost_to_reset":
                self.checks.append(("config", None, op.apply_min, op.apply_max, f"write of 0x{offset:03x}"))
            self.registers[offset] = value
            return
        if offset == REG_REPLICA_CONTROL:
            for bank in range(4):
                ready = (data >> bank) & 1
                free = (data >> (8 + bank)) & 1
                if ready and free:
                    raise NotClearCut("bank marked ready and free at once")
                if not (ready or free):
                    continue
                self.checks.append(("bank", bank, op.apply_min, op.apply_max, "REPLICA_CONTROL write"))
                if ready and self.bank_state[bank] == BANK_FREE:
                    self.bank_state[bank] = BANK_READY
                if free and self.bank_state[bank] == BANK_READY:
                    self.bank_state[bank] = BANK_FREE

    def _bytes_of(self, addr, size, data):
        return [(addr + k, (data >> (8 * ((addr + k) & 3))) & 0xFF) for k in range(1 << size)]

    def _lanes(self, addr, size):
        base = addr & ~3
        return [(k, base + k) for k in range(4) if addr <= base + k < addr + (1 << size)]

    def host_access(self, op, in_tracker_reset):
        addr = op.addr
        size = op.size
        is_write = op.kind == "write"
        if size not in (0, 1, 2) or addr & ((1 << size) - 1):
            return "ERROR", 0, 0
        if addr < 0x100:
            if size != 2:
                return "ERROR", 0, 0
            if is_write:
                if addr == HOST_STATUS and op.data & 2:
                    self.sticky_reset_seen = 0
                return "OKAY", 0, 0
            if addr == HOST_ID:
                return "OKAY", self.id_value, 0xFFFFFFFF
            if addr == HOST_STATUS:
                return "OKAY", (self.sticky_reset_seen << 1) | int(in_tracker_reset), 0x3
            raise NotClearCut(f"host register 0x{addr:03x} is not specified")
        in_registers = 0x100 <= addr < 0x200
        in_replica = 0x4000 <= addr < 0x5000
        in_slots = 0x8000 <= addr < 0x9000
        if not (in_registers or in_replica or in_slots):
            return "ERROR", 0, 0
        if in_registers and size != 2:
            return "ERROR", 0, 0
        if in_tracker_reset:
            return "ERROR", 0, 0
        if in_registers:
            offset = addr & ~3
            if is_write:
                self.tracker_register_write(offset, op.data, op)
                return "OKAY", 0, 0
            value, mask = self.tracker_register_read(offset, op)
            return "OKAY", value, mask
        if in_replica:
            bank = (addr - 0x4000) >> 10
            self.checks.append(("bank", bank, op.apply_min, op.apply_max, f"replica access 0x{addr:04x}"))
            if is_write:
                if self.bank_state[bank] != BANK_FREE:
                    self.counters[REG_BANK_REJECT_COUNT] += 1
                    return "OKAY", 0, 0
                for byte_addr, byte in self._bytes_of(addr, size, op.data):
                    offset = byte_addr - 0x4000 - 0x400 * bank
                    self.replica[bank][offset] = byte
                    self.replica_defined[bank][offset] = 1
                return "OKAY", 0, 0
            value = 0
            mask = 0
            for lane, byte_addr in self._lanes(addr, size):
                offset = byte_addr - 0x4000 - 0x400 * bank
                if self.bank_state[bank] != BANK_CLAIMED:
                    if not self.replica_defined[bank][offset]:
                        continue
                    value |= self.replica[bank][offset] << (8 * lane)
                mask |= 0xFF << (8 * lane)
            return "OKAY", value, mask
        slot = (addr - 0x8000) >> 4
        self.checks.append(("slot", slot, op.apply_min, op.apply_max, f"slot access 0x{addr:04x}"))
        if is_write:
            for byte_addr, byte in self._bytes_of(addr, size, op.data):
                self.slot_memory[byte_addr - 0x8000] = byte
                self.slot_defined[byte_addr - 0x8000] = 1
            return "OKAY", 0, 0
        value = 0
        mask = 0
        for lane, byte_addr in self._lanes(addr, size):
            offset = byte_addr - 0x8000
            if self.slot_defined[offset]:
                value |= self.slot_memory[offset] << (8 * lane)
                mask |= 0xFF << (8 * lane)
        return "OKAY", value, mask

    def _write_is_noop(self, op):
        addr = op.addr
        if 0x100 <= addr < 0x200 and op.size == 2:
            offset = addr & ~3
            if offset in REGISTER_WIDTH and offset != REG_CONTROL:
                return self.registers[offset] == op.data & ((1 << REGISTER_WIDTH[offset]) - 1)
            if offset == REG_CONTROL:
                return self.registers[offset] == op.data
            return False
        if 0x8000 <= addr < 0x9000:
            return all(
                self.slot_defined[a - 0x8000] and self.slot_memory[a - 0x8000] == b
                for a, b in self._bytes_of(addr, op.size, op.data)
            )
        return False

    # slot state

    def read_slot(self, slot):
        base = 16 * slot
        for k in range(16):
            if not self.slot_defined[base + k]:
                raise NotClearCut(f"slot {slot} read by the tracker before the host wrote it")
        word_a = int.from_bytes(self.slot_memory[base:base + 8], "little")
        word_b = int.from_bytes(self.slot_memory[base + 8:base + 16], "little")
        return {
            "tau": sext(word_a, 24),
            "D": sext(word_a >> 24, 24),
            "R": sext(word_a >> 48, 16),
            "T_last": word_b & 0xFFFFFF,
            "valid": (word_b >> 24) & 1,
            "count": (word_b >> 25) & 0x7F,
            "quality": (word_b >> 32) & 0xFFFF,
        }

    def write_slot(self, slot, tau, D, R, T_last, valid, count, quality):
        word_a = (tau & 0xFFFFFF) | ((D & 0xFFFFFF) << 24) | ((R & 0xFFFF) << 48)
        word_b = (T_last & 0xFFFFFF) | ((valid & 1) << 24) | ((count & 0x7F) << 25) | ((quality & 0xFFFF) << 32)
        base = 16 * slot
        self.slot_memory[base:base + 8] = word_a.to_bytes(8, "little")
        self.slot_memory[base + 8:base + 16] = word_b.to_bytes(8, "little")
        for k in range(16):
            self.slot_defined[base + k] = 1

    # bursts

    def _decide(self, burst, status, t_min, t_max):
        burst.status = status
        burst.decision_min = self._index(t_min)
        burst.decision_max = self._index(t_max)
        self.counters[STATUS_COUNTER[status]] += 1
        if status >= DROP_LATE:
            burst.measurement = encode_measurement(burst.desc.slot, status, 0, 0, 0, 0, 0)
            burst.final_index = burst.decision_max
            burst.stage = "done"
            if burst.desc.first and burst.desc.context < self.contexts:
                self.held_clears.append(burst)
        self._release_clears()

    def _release_clears(self):
        # the clear waits until every earlier burst of its context has opened or been dropped
        for held in list(self.held_clears):
            context = held.desc.context
            waiting = any(
                other.epoch == held.epoch and not other.lost and other.desc.context == context
                and other.open < 0 and other.status < 0
                for other in self.all_bursts[:held.number]
            )
            if not waiting:
                self.held_clears.remove(held)
                self.context_valid[context] = 0

    def _accept(self, op):
        desc = Descriptor.decode(op.word)
        burst = Burst(
            number=len(self.all_bursts),
            desc=desc,
            word=op.word,
            accept_index=op.accept,
            epoch=self.epoch,
            epoch_base=self.epoch_base,
        )
        self.all_bursts.append(burst)
        if not self.registers[REG_CONTROL] & 1:
            raise NotClearCut(f"descriptor {burst.number} offered while CONTROL.ENABLE is clear")
        self.checks.append(("enable", None, op.index, op.accept, f"descriptor {burst.number}"))
        t = self.time
        if desc.format not in self.formats or desc.preamble_length > desc.burst_length:
            self._decide(burst, DROP_FORMAT, t, t + MARGIN)
            return
        if desc.context >= self.contexts:
            self._decide(burst, DROP_CONTEXT, t, t + MARGIN)
            return
        self.pending_predict.append(burst)

    def _predict(self, burst):
        t = self.time
        desc = burst.desc
        state = self.read_slot(desc.slot)
        burst.slot_state = state
        burst.predicted_index = self._index(t)
        if not state["valid"]:
            tau_p = D_p = R_p = 0
            dt = 0
        else:
            dt = (desc.start - state["T_last"]) % (1 << 24)
            if dt >= (1 << 23):
                dt = 0
            D = state["D"]
            R = state["R"]
            D_p = sat(D + asr(R * dt, 16), 24)
            D_mid = sat(D + asr(R * dt, 17), 24)
            m = asr(D_mid * dt, 20)
            tau_p = sat(state["tau"] - asr(m * self.registers[REG_DELAY_PER_DOPPLER], 24), 24)
            R_p = R
        burst.tau_p = tau_p
        burst.D_p = D_p
        burst.R_p = R_p
        burst.dt = dt
        burst.slot_valid = state["valid"]
        burst.d = asr(tau_p + 128, 8)
        burst.W = desc.start + burst.d - 2 * self.N
        burst.E = burst.W + self.lags + burst.Lp - 2
        c = desc.carrier
        burst.F0 = wrap((D_p * c) << 6, 48)
        burst.A = wrap(asr(R_p * c, 10), 48)
        accept_t = burst.accept_index - self.epoch_base
        if accept_t >= burst.W + 4:
            self._decide(burst, DROP_LATE, t, t + MARGIN)
            return
        # waiting for the slot: the earlier burst's step can end no sooner than its earliest outcome
        waited = burst.dependency
        if waited is not None and self._earliest_done(waited) >= burst.W + 4:
            self._decide(burst, DROP_LATE, self._earliest_done(waited), self._latest_done(waited) + PREDICT_SAMPLES + MARGIN)
            return
        if accept_t > burst.W - DESCRIPTOR_LEAD - 4 or t > burst.W - DESCRIPTOR_LEAD:
            raise NotClearCut(f"descriptor {burst.number} accepted at {accept_t}, window at {burst.W}")
        if self.last_predicted_W is not None and burst.W < self.last_predicted_W:
            raise NotClearCut(f"descriptor {burst.number} window {burst.W} before the previous window")
        self.last_predicted_W = burst.W
        burst.stage = "predicted"
        self.windows.append(burst)

    def _slot_busy(self, burst):
        for other in self.all_bursts:
            if other is burst:
                return None
            if other.lost or other.epoch != burst.epoch:
                continue
            if other.desc.slot == burst.desc.slot and other.stage != "done":
                return other
        return None

    def _earliest_done(self, burst):
        if burst.update_min >= 0:
            return burst.update_min - burst.epoch_base
        return burst.decision_min - burst.epoch_base

    def _latest_done(self, burst):
        if burst.update_max >= 0:
            return burst.update_max - burst.epoch_base
        return burst.decision_max - burst.epoch_base

    def _a_last(self, a, t):
        if a is None:
            return None
        if t < a.E + 16:
            return a.W + self.lags - 1 + a.L
        if a.above_threshold:
            return a.s0 + a.S
        return a.E

    def _window_start(self, burst, t):
        a = self.last_window
        burst.previous = a
        if a is not None and burst.W <= a.W + a.Lp - 1:
            self._decide(burst, DROP_CUT, t, t + MARGIN)
            return
        bank = burst.desc.bank
        if self.bank_state[bank] == BANK_READY:
            self.bank_state[bank] = BANK_CLAIMED
            burst.claimed = True
            self.bank_events.append((bank, self._index(t), self._index(t), f"claim by burst {burst.number}"))
            self.last_window = burst
        else:
            burst.no_bank = True
            self.bank_events.append((bank, self._index(t), self._index(t), f"failed claim by burst {burst.number}"))
        burst.stage = "window"
        self.active.append(burst)

    def _free_bank(self, burst, t_min, t_max):
        if burst.claimed:
            bank = burst.desc.bank
            self.bank_state[bank] = BANK_FREE
            burst.claimed = False
            self.bank_events.append((bank, self._index(t_min), self._index(t_max), f"free by burst {burst.number}"))

    def _drop_after_start(self, burst, status, t):
        # a window that started behind the dropped burst waits on the burst before it from the next sample on
        for other in self.active:
            if other.previous is not burst:
                continue
            bounds = [self._a_last(burst.previous, later) for later in range(t + 1, t + MARGIN + 17)]
            if None in bounds or min(bounds) < t + MARGIN or other.W + self.lags - 1 < t + MARGIN:
                raise NotClearCut(f"burst {burst.number} dropped near a decision of burst {other.number} behind it")
            other.previous = burst.previous
        self._free_bank(burst, t, t + MARGIN)
        if self.last_window is burst:
            self.last_window = burst.previous
        low = burst.W if status == DROP_BANK else t
        self._decide(burst, status, low, t + MARGIN)
        self.active.remove(burst)

    def _try_open(self, burst, t):
        a_last = self._a_last(burst.previous, t)
        if a_last is None or t > a_last:
            if burst.no_bank:
                self._drop_after_start(burst, DROP_BANK, t)
                return
            burst.open = t
            burst.stage = "open"
            self.nco_switch[t] = burst
            context = burst.desc.context
            burst.starts_context = bool(burst.desc.first) or not self.context_valid[context]
            self.context_valid[context] = 1
            if burst.starts_context:
                for lag in range(min(self.lags, t - burst.W)):
                    self.lag_sum[(context, lag)] = 0
            self._release_clears()
            return
        if t >= burst.W + self.lags - 1:
            self._drop_after_start(burst, DROP_CUT, t)

    def _replica(self, burst, count):
        bank = burst.desc.bank
        symbols = self.replica[bank][:count]
        if not all(self.replica_defined[bank][:count]):
            raise NotClearCut(f"burst {burst.number} uses replica symbols of bank {bank} that were never written")
        raw = np.frombuffer(bytes(symbols), dtype=np.uint8).astype(np.int64)
        ri = ((raw & 15) ^ 8) - 8
        rq = ((raw >> 4) ^ 8) - 8
        return ri, rq

    def _correlate(self, burst):
        W = burst.W
        Lp = burst.Lp
        first_uncut = burst.open - W
        z = np.array(self.z[W:W + self.lags + Lp - 1], dtype=np.int64)
        ri, rq = self._replica(burst, Lp)
        index = np.arange(self.lags)[:, None] + np.arange(Lp)[None, :]
        window_i = z[:, 0][index]
        window_q = z[:, 1][index]
        corr_i = (window_i * ri[None, :] + window_q * rq[None, :]).sum(axis=1)
        corr_q = (window_q * ri[None, :] - window_i * rq[None, :]).sum(axis=1)
        limit = 1 << 23
        assert np.all(np.abs(corr_i) < limit) and np.all(np.abs(corr_q) < limit)
        correlations = [(int(corr_i[lag]), int(corr_q[lag])) for lag in range(self.lags)]
        context = burst.desc.context
        combined = [None] * self.lags
        for lag in range(first_uncut, self.lags):
            magnitude = mag(*correlations[lag])
            if burst.starts_context:
                value = magnitude
            else:
                value = satu(self.lag_sum[(context, lag)] + magnitude, 32)
            self.lag_sum[(context, lag)] = value
            combined[lag] = value
        burst.correlations = correlations
        burst.combined = combined
        best = first_uncut
        for lag in range(first_uncut, self.lags):
            if combined[lag] > combined[best]:
                best = lag
        burst.peak_lag = best
        burst.peak = combined[best]

    def _refine(self, burst):
        self._correlate(burst)
        if burst.peak < self.registers[REG_PEAK_THRESHOLD]:
            burst.stage = "below"
            burst.above_threshold = False
            burst.quality = satu(asr(burst.peak, 10), 16)
            return
        burst.above_threshold = True
        lag = burst.peak_lag
        combined = burst.combined
        first_uncut = burst.open - burst.W
        if lag - 1 >= first_uncut and lag + 1 < self.lags:
            a = combined[lag - 1]
            c = combined[lag + 1]
            burst.delta = nq(c - a, 2 * (2 * burst.peak - a - c))
        else:
            burst.delta = 0
        burst.phi = atan2(*burst.correlations[lag])
        burst.s0 = burst.W + lag
        burst.stage = "refined"
        self.latency_last_valid = True
        self.latency_max_valid = True

    def _extend(self, burst):
        L = burst.L
        s0 = burst.s0
        y = np.array(self.y[s0 - 1:s0 + burst.S + 1], dtype=np.int64)
        # a pilot holds the replica and the sums while the samples advance
        position = np.array([burst.desc.position(n) for n in range(L)], dtype=np.int64)
        # the sample before the opening belongs to no burst and counts as 0
        if s0 == burst.open:
            y[0] = 0
        yi = y[:, 0]
        yq = y[:, 1]
        ri, rq = self._replica(burst, L)
        ES = PS = LS = 0
        SP_I = SP_Q = 0
        CR_I = CR_Q = 0
        previous = None
        limit = 1 << 27
        for k in range(L // 64):
            n = np.arange(64 * k, 64 * k + 64)
            sums = []
            for offset in (0, 1, 2):
                si = yi[position[n] + offset]
                sq = yq[position[n] + offset]
                part_i = int((si * ri[n] + sq * rq[n]).sum())
                part_q = int((sq * ri[n] - si * rq[n]).sum())
                assert -limit <= part_i < limit and -limit <= part_q < limit
                sums.append((part_i, part_q))
            early, prompt, late = sums
            ES += mag(*early)
            PS += mag(*prompt)
            LS += mag(*late)
            SP_I += prompt[0]
            SP_Q += prompt[1]
            current = (asr(prompt[0], 10), asr(prompt[1], 10))
            if previous is not None:
                CR_I += current[0] * previous[0] + current[1] * previous[1]
                CR_Q += current[1] * previous[0] - current[0] * previous[1]
            previous = current
        burst.dtau = nq(LS - ES, ES + PS + LS)
        if L == 64:
            burst.rho = 0
        else:
            psi = atan2(*norm24(CR_I, CR_Q))
            if psi >= 32768:
                psi -= 65536
            burst.rho = 64 * psi
        sin, cos = sin_cos(burst.phi >> 6)
        burst.quality = satu(asr(max(0, asr(SP_I * cos + SP_Q * sin, 11)), 8), 16)
        burst.extension = (ES, PS, LS, SP_I, SP_Q, CR_I, CR_Q)

    def _finish_measured(self, burst):
        self._extend(burst)
        c = burst.desc.carrier
        rho_ref = tdiv(burst.rho * 16384, c) if c else 0
        burst.tau_m = sat((burst.d - 2 * self.N + burst.peak_lag) * 256 + asr(burst.delta + burst.dtau, 1), 24)
        burst.D_m = sat(burst.D_p + rho_ref, 24)
        burst.rate = burst.R_p
        burst.updated = 0
        if burst.desc.last:
            state = self.read_slot(burst.desc.slot)
            if burst.slot_valid:
                e_tau = burst.tau_m - burst.tau_p
                e_D = burst.D_m - burst.D_p
                tau_new = sat(burst.tau_p + asr(self.registers[REG_DELAY_GAIN] * e_tau, 16), 24)
                D_new = sat(burst.D_p + asr(self.registers[REG_DOPPLER_GAIN] * e_D, 16), 24)
                if burst.dt == 0:
                    R_new = burst.R_p
                else:
                    R_new = sat(burst.R_p + tdiv(self.registers[REG_RATE_GAIN] * e_D, burst.dt), 16)
            else:
                tau_new = burst.tau_m
                D_new = burst.D_m
                R_new = 0
            count = min(127, state["count"] + 1)
            self.write_slot(burst.desc.slot, tau_new, D_new, R_new, burst.desc.start, 1, count, burst.quality)
            burst.rate = R_new
            burst.updated = 1
            burst.new_state = (tau_new, D_new, R_new)
        burst.measurement = encode_measurement(
            burst.desc.slot, MEASURED, burst.updated, burst.tau_m, burst.D_m, burst.rate, burst.quality
        )

    def _measured_times(self, burst):
        end = burst.s0 + burst.S
        early = max(end, burst.E + 8)
        nominal = max(end, burst.E + 16 + (burst.S + 2) // 4) + 4
        late = max(end, burst.E + 16 + burst.S + 2) + 24
        return early, nominal, late

    def _step_before(self, t):
        while self.pending_predict:
            burst = self.pending_predict[0]
            waited = self._slot_busy(burst)
            if waited is not None:
                burst.dependency = waited
                break
            self.pending_predict.pop(0)
            self._predict(burst)
        for burst in list(self.windows):
            if burst.W == t:
                self.windows.remove(burst)
                self._window_start(burst, t)
            elif burst.W < t:
                raise NotClearCut(f"burst {burst.number} window {burst.W} passed before it was predicted")
        for burst in list(self.active):
            if burst.stage == "window":
                self._try_open(burst, t)

    def _step_after(self, t):
        for burst in list(self.active):
            if burst.stage == "open" and burst.E == t:
                self._refine(burst)
            if burst.stage == "below" and t == burst.E + 16:
                self._free_bank(burst, burst.E + 4, burst.E + 24)
                burst.measurement = encode_measurement(
                    burst.desc.slot, BELOW_THRESHOLD, 0, burst.tau_p, burst.D_p, burst.R_p, burst.quality
                )
                self._decide(burst, BELOW_THRESHOLD, burst.E + 4, burst.E + 24)
                burst.final_index = self._index(burst.E + 24)
                burst.stage = "done"
                self.active.remove(burst)
            elif burst.stage == "refined":
                early, nominal, late = self._measured_times(burst)
                if t == nominal:
                    self._finish_measured(burst)
                    self._free_bank(burst, early, late)
                    self._decide(burst, MEASURED, early, late)
                    burst.final_index = self._index(late)
                    if burst.updated:
                        burst.update_min = self._index(early)
                        burst.update_max = self._index(late)
                    burst.stage = "done"
                    self.active.remove(burst)

    def _ingest(self, word, t):
        if t in self.nco_switch:
            burst = self.nco_switch.pop(t)
            self.phase = 0
            self.frequency = burst.F0
            self.rate = burst.A
        x_i = sext(word, 16)
        x_q = sext(word >> 16, 16)
        sin, cos = sin_cos(self.phase >> 22)
        y_i = sat(asr(x_i * cos + x_q * sin + 1024, 11), 16)
        y_q = sat(asr(x_q * cos - x_i * sin + 1024, 11), 16)
        self.y.append((y_i, y_q))
        self.z.append((asr(y_i, 4), asr(y_q, 4)))
        self.phase = (self.phase + asr(self.frequency, 16)) & 0xFFFFFFFF
        self.frequency = wrap(self.frequency + self.rate, 48)

    def _earliest_outcome(self, burst):
        if burst.stage in ("accepted",):
            return burst.accept_index
        if burst.stage in ("predicted", "window"):
            return self._index(burst.W)
        if burst.stage in ("open", "below"):
            return self._index(burst.E + 4)
        return self._index(self._measured_times(burst)[0])

    def _tracker_reset(self, op):
        reset_index = op.index
        if self.pending_predict:
            raise NotClearCut(f"descriptor waits for prediction at the tracker reset at {reset_index}")
        for burst in self.all_bursts:
            if burst.lost or burst.epoch != self.epoch or burst.final_index >= 0:
                continue
            burst.lost = True
            if self._earliest_outcome(burst) <= reset_index + MARGIN:
                raise NotClearCut(f"burst {burst.number} may finish near the tracker reset at {reset_index}")
        self.reset_checks.append((reset_index, self.epoch))
        self._reset_tracker_state()
        self.sticky_reset_seen = 1
        self.epoch += 1
        self.epoch_base = reset_index

    def _host_timing(self, host_ops):
        start_max = 0
        applied_max = 0
        for op in host_ops:
            start_max = max(op.index, start_max)
            op.apply_min = op.index
            if op.kind == "write":
                applied_max = max(start_max, applied_max) + WRITE_COST
                op.apply_max = applied_max + 2
                start_max = max(start_max + 1, applied_max - 8)
            else:
                applied_max = max(start_max, applied_max) + READ_COST
                op.apply_max = applied_max + 2
                start_max = applied_max + READ_COST
            op.start_max = start_max

    def _deliveries(self):
        stalls = sorted((s.index, s.index + (s.cycles + 3) // 4 + 1) for s in self.scenario.stalls)
        previous = 0
        for burst in self.all_bursts:
            if burst.lost or burst.final_index < 0:
                continue
            time = max(burst.final_index, previous) + 1
            for low, high in stalls:
                if low - 2 <= time <= high:
                    time = high + 1
            burst.deliver_max = time
            previous = time

    def run(self, scenario):
        self.scenario = scenario
        self._host_timing(scenario.host_ops)
        host_at = {}
        for op in scenario.host_ops:
            host_at.setdefault(op.index, []).append(op)
        desc_at = {}
        for op in scenario.descriptors:
            if op.accept < 0:
                op.accept = op.index
            desc_at.setdefault(op.accept, []).append(op)
        reset_at = {}
        host_reset_windows = []
        for op in scenario.resets:
            reset_at.setdefault(op.index, []).append(op)
            if op.domain == "host":
                host_reset_windows.append((op.index, op.index + (op.cycles * 125 + 390) // 391 + 2))
            else:
                for other in scenario.host_ops:
                    if op.index - 4 <= other.index < op.index:
                        if other.kind != "write" or not (0x100 <= other.addr < 0x200):
                            raise NotClearCut(f"host access at {other.index} meets the tracker reset at {op.index}")
                        other.note = "lost_to_reset"
        for index in range(len(scenario.samples) + 1):
            in_tracker_reset = False
            for op in reset_at.get(index, []):
                if op.domain == "tracker":
                    self._tracker_reset(op)
                    in_tracker_reset = True
                else:
                    self.sticky_reset_seen = 0
            for op in host_at.get(index, []):
                near_host_reset = any(low - 4 <= op.index <= high for low, high in host_reset_windows)
                if near_host_reset and not (op.kind == "write" and self._write_is_noop(op)):
                    raise NotClearCut(f"host access at {op.index} meets a host reset")
                if op.kind == "read_error":
                    op.response, op.value, op.mask = "ERROR", 0, 0
                    if not in_tracker_reset and not self._host_error_address(op):
                        raise NotClearCut(f"read at {op.index} cannot end with ERROR")
                    continue
                response, value, mask = self.host_access(op, in_tracker_reset)
                op.response, op.value, op.mask = response, value, mask
            for op in desc_at.get(index, []):
                if in_tracker_reset:
                    raise NotClearCut("descriptor offered during a tracker reset")
                self._accept(op)
            if index == len(scenario.samples):
                break
            t = self.time
            self._step_before(t)
            self._ingest(scenario.samples[index], t)
            self._step_after(t)
            self.time += 1
        for burst in self.all_bursts:
            if not burst.lost and burst.final_index < 0:
                raise NotClearCut(f"burst {burst.number} is still in flight when the samples end")
        self._deliveries()
        self._verify()
        return [b for b in self.all_bursts if not b.lost]

    def _host_error_address(self, op):
        addr = op.addr
        size = op.size
        if size not in (0, 1, 2) or addr & ((1 << size) - 1):
            return True
        if addr < 0x200 and size != 2:
            return True
        return not (addr < 0x200 or 0x4000 <= addr < 0x5000 or 0x8000 <= addr < 0x9000)

    def _span(self, burst):
        end = burst.deliver_max if burst.deliver_max >= 0 else (1 << 40)
        if burst.lost:
            end = self._reset_of(burst) - MARGIN - 1
        return burst.accept_index, end

    def _reset_of(self, burst):
        for index, epoch in self.reset_checks:
            if epoch == burst.epoch:
                return index
        return 1 << 40

    def _verify(self):
        def meets(low, high, event_low, event_high):
            return event_high + MARGIN >= low and event_low - MARGIN <= high

        for kind, key, low, high, what in self.checks:
            if kind == "bank":
                for bank, event_low, event_high, name in self.bank_events:
                    if bank == key and meets(low, high, event_low, event_high):
                        raise NotClearCut(f"{what} on bank {key} at [{low}, {high}] meets {name} at [{event_low}, {event_high}]")
            elif kind == "slot":
                for burst in self.all_bursts:
                    if burst.desc.slot != key or burst.status in (DROP_FORMAT, DROP_CONTEXT):
                        continue
                    span_low, span_high = self._span(burst)
                    if meets(low, high, span_low, span_high):
                        raise NotClearCut(f"{what} at [{low}, {high}] meets burst {burst.number} of slot {key}")
            elif kind == "decision":
                for burst in self.all_bursts:
                    if burst.lost:
                        continue
                    if meets(low, high, burst.decision_min, burst.decision_max):
                        raise NotClearCut(f"{what} at [{low}, {high}] meets the outcome of burst {burst.number}")
            elif kind in ("config", "quiet"):
                for burst in self.all_bursts:
                    span_low, span_high = self._span(burst)
                    if meets(low, high, span_low, span_high):
                        raise NotClearCut(f"{what} at [{low}, {high}] meets burst {burst.number}")
            elif kind == "enable":
                pass
        previous_start = 0
        for burst in self.all_bursts:
            if burst.lost or burst.predicted_index < 0 or burst.status == DROP_LATE:
                continue
            start = max(burst.accept_index, previous_start)
            for other in self.all_bursts:
                if other is burst:
                    break
                if other.epoch != burst.epoch or other.desc.slot != burst.desc.slot:
                    continue
                if other.status in (DROP_FORMAT, DROP_CONTEXT):
                    continue
                start = max(start, other.deliver_max)
            previous_start = start
            if start > burst.epoch_base + burst.W - DESCRIPTOR_LEAD - MARGIN:
                raise NotClearCut(
                    f"burst {burst.number} can be predicted only at {start}, window at {burst.epoch_base + burst.W}"
                )
        for reset_index, epoch in self.reset_checks:
            for burst in self.all_bursts:
                if burst.epoch == epoch and not burst.lost and burst.deliver_max + MARGIN > reset_index:
                    raise NotClearCut(f"burst {burst.number} is delivered near the tracker reset at {reset_index}")
        for burst in self.all_bursts:
            if burst.lost:
                continue
            outstanding = sum(
                1
                for other in self.all_bursts
                if other.number < burst.number and other.epoch == burst.epoch and not other.lost
                and other.deliver_max + MARGIN >= burst.accept_index
            )
            if outstanding >= 8 and burst.accept_index == self._offered(burst):
                raise NotClearCut(f"descriptor {burst.number} offered while eight bursts are outstanding")

    def _offered(self, burst):
        for op in self.scenario.descriptors:
            if op.accept == burst.accept_index and op.word == burst.word:
                return op.index
        return burst.accept_index

