import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import etrk_model as model  # noqa: E402
from etrk_model import Descriptor, DescriptorOp, HostOp, ResetOp, Scenario, StallOp  # noqa: E402

OP_HOST_WRITE = 0x01
OP_HOST_READ = 0x02
OP_DESCRIPTOR = 0x03
OP_MEAS_STALL = 0x04
OP_RESET_TRACKER = 0x05
OP_RESET_HOST = 0x06
OP_HOST_READ_ERROR = 0x07
OP_RESET_HOST_EARLY = 0x08
OP_RESET_HOST_IN_READ = 0x09
OP_END = 0xFF

REFERENCE_CARRIER = 0x4000
AMPLITUDE = 1024.0
NOISE = 400.0
DELAY_PER_DOPPLER = 14559
N_LANES = 20

# the pilot block that format 1 sends after every 256 data symbols
PILOT_SYMBOLS = [(7 if (0x9AC3 >> k) & 1 else -7, 7 if (0x5E21 >> k) & 1 else -7) for k in range(model.PILOT_LENGTH)]


def replica_byte(symbol):
    return (symbol[0] & 15) | ((symbol[1] & 15) << 4)


def on_air(symbols, fmt, trailing=False):
    if fmt != model.PILOT_FORMAT:
        return symbols
    sent = []
    for start in range(0, len(symbols), model.PILOT_SPACING):
        if start:
            sent.extend(PILOT_SYMBOLS)
        sent.extend(symbols[start:start + model.PILOT_SPACING])
    if trailing and len(symbols) % model.PILOT_SPACING == 0:
        sent.extend(PILOT_SYMBOLS)
    return sent


def span_of(length, fmt):
    if fmt != model.PILOT_FORMAT:
        return length
    return length + model.PILOT_LENGTH * ((length - 1) // model.PILOT_SPACING)


def run_name(name, revision):
    return name if revision == "A" else f"revb_{name}"


class Slot:
    def __init__(self, tau, doppler, rate=0.0, epoch=0):
        self.tau = tau
        self.doppler = doppler
        self.rate = rate
        self.epoch = epoch

    def at(self, time):
        dt = time - self.epoch
        doppler = self.doppler + self.rate * dt
        drift = (self.doppler * dt + 0.5 * self.rate * dt * dt) * DELAY_PER_DOPPLER / (1 << 24)
        return self.tau - drift, doppler


class Run:
    def __init__(self, name, samples, seed, n_lanes=N_LANES, noise=NOISE, revision="A"):
        self.name = name
        self.revision = revision
        self.n_lanes = n_lanes
        self.length = samples
        self.rng = np.random.RandomState(seed)
        self.signal = self.rng.normal(0.0, noise, size=(samples, 2))
        self.host_ops = []
        self.descriptors = []
        self.resets = []
        self.stalls = []
        self.truth = {}
        self.notes = []
        self.epoch_base = 0
        self.host_busy = 0
        self.states = {}
        self.expect_rejects = 0
        # testbench commands that the model does not see: (index, opcode, payload)
        self.directed = []

    # host traffic

    def write(self, index, addr, data, size=2, note=""):
        shift = 8 * (addr & 3)
        width = 8 << size
        lanes = (data & ((1 << width) - 1)) << shift if size < 2 else data & 0xFFFFFFFF
        op = HostOp(index=index, kind="write", addr=addr, size=size, data=lanes, note=note)
        self.host_ops.append(op)
        self.host_busy = max(self.host_busy, index) + 1
        return op

    def read(self, index, addr, size=2, mask=0xFFFFFFFF):
        op = HostOp(index=index, kind="read", addr=addr, size=size)
        op.user_mask = mask
        self.host_ops.append(op)
        self.host_busy = max(self.host_busy, index) + 4
        return op

    def read_error(self, index, addr, size=2):
        op = HostOp(index=index, kind="read_error", addr=addr, size=size)
        self.host_ops.append(op)
        return op

    def configure(self, index, threshold, enable=True):
        self.write(index, model.REG_PEAK_THRESHOLD, threshold)
        self.write(index, model.REG_DELAY_GAIN, 0x8000)
        self.write(index, model.REG_DOPPLER_GAIN, 0x8000)
        self.write(index, model.REG_RATE_GAIN, 0x1000)
        self.write(index, model.REG_DELAY_PER_DOPPLER, DELAY_PER_DOPPLER)
        if enable:
            self.write(index, model.REG_CONTROL, 1)

    def load_replica(self, index, bank, symbols):
        data = [replica_byte(s) for s in symbols]
        while len(data) % 4:
            data.append(0)
        for k in range(0, len(data), 4):
            word = data[k] | (data[k + 1] << 8) | (data[k + 2] << 16) | (data[k + 3] << 24)
            self.write(index, 0x4000 + 0x400 * bank + k, word)

    def mark_ready(self, index, bank):
        self.write(index, model.REG_REPLICA_CONTROL, 1 << bank)

    def mark_free(self, index, bank):
        self.write(index, model.REG_REPLICA_CONTROL, 1 << (8 + bank))

    def write_slot(self, index, slot, tau=0, doppler=0, rate=0, last=0, valid=0, count=0, quality=0):
        word_a = (tau & 0xFFFFFF) | ((doppler & 0xFFFFFF) << 24) | ((rate & 0xFFFF) << 48)
        word_b = (last & 0xFFFFFF) | (valid << 24) | ((count & 0x7F) << 25) | ((quality & 0xFFFF) << 32)
        base = 0x8000 + 16 * slot
        self.write(index, base, word_a & 0xFFFFFFFF)
        self.write(index, base + 4, word_a >> 32)
        self.write(index, base + 8, word_b & 0xFFFFFFFF)
        self.write(index, base + 12, word_b >> 32)

    def slot_state(self, slot, time, valid=1, delay_error=0.0, doppler_error=0.0, last=None):
        truth = self.truth[slot]
        tau, doppler = truth.at(time)
        return dict(
            tau=int(round((tau + delay_error) * 256)),
            doppler=int(round((doppler + doppler_error) * (1 << 28))),
            rate=int(round(truth.rate * (1 << 44))),
            last=(time - self.epoch_base) if last is None else last,
            valid=valid,
        )

    # bursts

    def symbols(self, count):
        values = self.rng.randint(-8, 8, size=(count, 2))
        return [(int(i), int(q)) for i, q in values]

    def echo(self, index, symbols, slot, time, carrier, amplitude=AMPLITUDE, phase=None):
        tau, doppler = self.truth[slot].at(time)
        rate = self.truth[slot].rate
        scale = carrier / REFERENCE_CARRIER
        frequency = doppler * scale
        chirp = rate * scale
        if phase is None:
            phase = self.rng.uniform(0.0, 1.0)
        start = index + tau
        count = len(symbols)
        values = np.array(symbols, dtype=float)
        padded = np.vstack([np.zeros((1, 2)), values, np.zeros((2, 2))])
        first = int(math.floor(start))
        for sample in range(first, first + count + 2):
            if sample < 0 or sample >= self.length:
                continue
            u = sample - start
            n0 = int(math.floor(u))
            frac = u - n0
            if n0 < -1 or n0 >= count:
                continue
            value = (1.0 - frac) * padded[n0 + 1] + frac * padded[n0 + 2]
            elapsed = sample - index
            angle = 2 * math.pi * (phase + frequency * elapsed + 0.5 * chirp * elapsed * elapsed)
            rotation = complex(math.cos(angle), math.sin(angle))
            z = complex(value[0], value[1]) * rotation * amplitude
            self.signal[sample, 0] += z.real
            self.signal[sample, 1] += z.imag
        return tau, frequency

    def descriptor(self, index, desc, accept=None):
        op = DescriptorOp(index=index, word=desc.encode(), accept=-1 if accept is None else accept)
        self.descriptors.append(op)
        return op

    # output

    def sample_words(self):
        values = np.clip(np.round(self.signal), -32768, 32767).astype(np.int64)
        return [int((i & 0xFFFF) | ((q & 0xFFFF) << 16)) for i, q in values]

    def simulate(self):
        order = sorted(range(len(self.host_ops)), key=lambda k: (self.host_ops[k].index, k))
        self.host_ops = [self.host_ops[k] for k in order]
        self.descriptors.sort(key=lambda op: op.index)
        scenario = Scenario(
            samples=self.sample_words(),
            descriptors=self.descriptors,
            host_ops=self.host_ops,
            resets=self.resets,
            stalls=self.stalls,
        )
        tracker = model.TrackerModel(self.n_lanes, self.revision)
        self.results = tracker.run(scenario)
        self.tracker = tracker
        self.scenario = scenario
        rejects = tracker.counters[model.REG_BANK_REJECT_COUNT]
        if rejects != self.expect_rejects:
            raise RuntimeError(f"{self.name}: {rejects} replica writes rejected, {self.expect_rejects} intended")
        return self.results

    def burst(self, time, slot, length, preamble, bank, context=0, first=1, last=1, carrier=REFERENCE_CARRIER,
              amplitude=AMPLITUDE, lead=200, offer=None, accept=None, fmt=0, echo=True, symbols=None,
              trailing=False):
        if symbols is None:
            symbols = self.symbols(length)
        desc = Descriptor(
            slot=slot,
            start=(time - self.epoch_base) & 0xFFFFFF,
            length=length // 64 - 1,
            preamble=preamble // 32 - 1,
            bank=bank,
            context=context,
            first=first,
            last=last,
            format=fmt,
            carrier=carrier,
        )
        tau = 0.0
        if echo and slot in self.truth:
            tau, _ = self.echo(time, on_air(symbols, fmt, trailing), slot, time, carrier, amplitude)
        index = time - lead if offer is None else offer
        op = self.descriptor(index, desc, accept)
        record = dict(time=time, slot=slot, length=length, preamble=preamble, bank=bank, tau=tau, symbols=symbols,
                      op=op, carrier=carrier, span=span_of(length, fmt))
        return record

    def window_estimate(self, record, predicted_tau=None):
        tau = record["tau"] if predicted_tau is None else predicted_tau
        window = record["time"] + int(round(tau)) - 2 * self.n_lanes
        last = window + 4 * self.n_lanes + record["preamble"] - 2
        end = record["time"] + int(round(record["tau"])) + record["span"]
        free = max(end, last + 16 + record["span"] + 2) + 24
        return window, last, free

    # files

    def emit(self, directory):
        lines = []
        for seq, op in enumerate(self.host_ops):
            if op.kind == "write":
                payload = (op.addr & 0xFFFF) | (op.size << 16) | ((op.data & 0xFFFFFFFF) << 32)
                if op.response == "ERROR":
                    payload |= 1 << 64
                lines.append((op.index, 0, seq, OP_HOST_WRITE, payload))
            elif op.kind == "read":
                if op.response != "OKAY":
                    raise RuntimeError(f"read at {op.index} of 0x{op.addr:04x} gives {op.response}")
                mask = op.mask & getattr(op, "user_mask", 0xFFFFFFFF)
                payload = (op.addr & 0xFFFF) | (op.size << 16) | ((op.value & mask) << 32) | (mask << 64)
                lines.append((op.index, 0, seq, OP_HOST_READ, payload))
            else:
                payload = (op.addr & 0xFFFF) | (op.size << 16)
                lines.append((op.index, 0, seq, OP_HOST_READ_ERROR, payload))
        for seq, op in enumerate(self.descriptors):
            lines.append((op.index, 1, seq, OP_DESCRIPTOR, op.word))
        for seq, op in enumerate(self.stalls):
            lines.append((op.index, 2, seq, OP_MEAS_STALL, op.cycles))
        for seq, op in enumerate(self.resets):
            code = OP_RESET_TRACKER if op.domain == "tracker" else OP_RESET_HOST
            lines.append((op.index, 3, seq, code, op.cycles))
        for seq, (index, code, payload) in enumerate(self.directed):
            lines.append((index, 4, seq, code, payload))
        lines.sort(key=lambda line: (line[0], line[1], line[2]))
        lines.append((self.length, 9, 0, OP_END, 0))
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "samples.hex"), "w") as handle:
            for word in self.scenario.samples:
                handle.write(f"{word:08x}\n")
        with open(os.path.join(directory, "script.hex"), "w") as handle:
            for at, _, _, code, payload in lines:
                handle.write(f"{(code << 120) | (at << 96) | payload:032x}\n")
        measurements = [b.measurement for b in self.results]
        with open(os.path.join(directory, "expected.hex"), "w") as handle:
            handle.write(f"{len(measurements):024x}\n")
            for word in measurements:
                handle.write(f"{word:024x}\n")
        with open(os.path.join(directory, "summary.txt"), "w") as handle:
            handle.write(self.summary())

    def summary(self):
        out = [f"run {self.name}: {len(self.scenario.samples)} samples, {len(self.descriptors)} descriptors, "
               f"{len(self.results)} measurements, {len(self.host_ops)} host accesses, N_LANES {self.n_lanes}", ""]
        for note in self.notes:
            out.append(note)
        if self.notes:
            out.append("")
        out.append("Times are file sample indices; window, open and s0 are in the time base of the burst's epoch "
                   "(epoch base given).")
        out.append("")
        header = ("  #  slot   offer  accept  epoch  start   len  Lp bank ctx f l      W   open cut  peak"
                  "        M*  delta   phi  dtau      rho  quality  status           delay  true    doppler      true")
        out.append(header)
        for burst in self.tracker.all_bursts:
            d = burst.desc
            offer = next((op.index for op in self.descriptors if op.word == burst.word and op.accept == burst.accept_index),
                         burst.accept_index)
            status = "LOST" if burst.lost else model.STATUS_NAMES.get(burst.status, "?")
            cut = max(0, burst.open - burst.W) if burst.open >= 0 else "-"
            truth = self.truth.get(d.slot)
            true_delay = "-"
            true_doppler = "-"
            if truth is not None:
                tau, doppler = truth.at(burst.epoch_base + d.start)
                true_delay = f"{tau:.3f}"
                true_doppler = f"{doppler * (1 << 28):.0f}"
            measured = model.decode_measurement(burst.measurement) if not burst.lost else None
            delay = f"{measured['delay'] / 256:.3f}" if measured else "-"
            doppler = f"{measured['doppler']}" if measured else "-"
            out.append(
                f"{burst.number:3d} {d.slot:5d} {offer:7d} {burst.accept_index:7d} {burst.epoch_base:6d} {d.start:6d}"
                f" {d.burst_length:5d} {d.preamble_length:3d} {d.bank:4d} {d.context:3d} {d.first} {d.last}"
                f" {burst.W if burst.predicted_index >= 0 else '-':>6} {burst.open if burst.open >= 0 else '-':>6}"
                f" {cut:>3} {burst.peak_lag if burst.peak_lag >= 0 else '-':>5} {burst.peak:9d} {burst.delta:6d}"
                f" {burst.phi:5d} {burst.dtau:5d} {burst.rho:8d} {burst.quality:8d}  {status:15s}"
                f" {delay:>7} {true_delay:>7} {doppler:>9} {true_doppler:>9}"
            )
        out.append("")
        out.append("host reads (index, address, expected, mask):")
        for op in self.host_ops:
            if op.kind == "read":
                mask = op.mask & getattr(op, "user_mask", 0xFFFFFFFF)
                out.append(f"  {op.index:7d} 0x{op.addr:04x} 0x{op.value & mask:08x} 0x{mask:08x}")
            elif op.kind == "read_error" or op.response == "ERROR":
                out.append(f"  {op.index:7d} 0x{op.addr:04x} {op.kind} ERROR")
        return "\n".join(out) + "\n"


def pick_shape(rng, long_only=False):
    lengths = [256, 384, 512, 768, 1024] if long_only else [64, 128, 256, 384, 512, 768, 1024]
    length = int(rng.choice(lengths))
    preambles = [p for p in (32, 64, 96, 128) if p <= length]
    return length, int(rng.choice(preambles))


class BankPlanner:
    def __init__(self, run, start=0, banks=(0, 1, 2, 3)):
        self.run = run
        self.free_at = [start] * 4
        self.host_free = start
        self.banks = banks

    def load(self, bank, symbols, deadline, earliest=0):
        begin = max(self.free_at[bank] + 24, self.host_free, earliest)
        writes = (len(symbols) + 3) // 4 + 1
        finish = begin + model.WRITE_COST * writes + 16
        if finish > deadline:
            return None
        self.run.load_replica(begin, bank, symbols)
        self.run.mark_ready(begin, bank)
        self.host_free = finish
        return begin

    def pick(self):
        return min(self.banks, key=lambda bank: self.free_at[bank])


def build_workload():
    run = Run("workload", 24000, seed=101)
    rng = np.random.RandomState(7)
    run.configure(0, 30000)
    slots = list(range(8))
    early_slots = {9: (20, 0), 17: (21, 20), 25: (22, 2 * N_LANES - 1)}
    for slot in slots + [20, 21, 22]:
        tau = rng.uniform(2.0, 9.0)
        if slot in (20, 21, 22):
            tau = 4.0 + rng.uniform(0.05, 0.4)
        run.truth[slot] = Slot(tau, rng.uniform(-0.008, 0.008), rng.uniform(-1e-9, 1e-9))
    planner = BankPlanner(run, start=40)
    seen = set()
    time = 1400
    count = 34
    for k in range(count):
        if k in early_slots:
            slot, early = early_slots[k]
            error = -float(early)
        else:
            slot = slots[k % len(slots)]
            error = rng.uniform(-3.0, 3.0)
        wanted = pick_shape(rng, long_only=(k + 1) in early_slots)
        if slot not in seen:
            seen.add(slot)
            state = run.slot_state(slot, time - 1000, delay_error=error, doppler_error=rng.uniform(-3e-5, 3e-5))
            run.write_slot(2, slot, **state)
            predicted = run.truth[slot].at(time)[0] + error
        else:
            predicted = run.truth[slot].at(time)[0]
        window = time + int(round(predicted)) - 2 * run.n_lanes
        bank = planner.pick()
        candidates = [wanted] + [(length, min(wanted[1], length)) for length in (512, 256, 128, 64)
                                 if length < wanted[0] and not (k + 1) in early_slots]
        for length, preamble in candidates:
            symbols = run.symbols(length)
            if planner.load(bank, symbols, window - 24) is not None:
                break
        else:
            raise RuntimeError(f"replica of the burst at {time} cannot be loaded in time")
        carrier = int(rng.randint(0x3000, 0x5000))
        record = run.burst(time, slot, length, preamble, bank, carrier=carrier, symbols=symbols, offer=window - 200)
        _, _, free = run.window_estimate(record, predicted)
        planner.free_at[bank] = free
        time += length + 64
    end = time + 600
    run.length = end
    run.signal = np.vstack([run.signal, run.rng.normal(0.0, NOISE, size=(max(0, end - run.signal.shape[0]), 2))])[:end]
    run.read(end - 60, model.REG_MEASURED_COUNT)
    run.read(end - 60, model.REG_STATUS)
    run.read(end - 60, model.REG_REPLICA_CONTROL)
    for slot in (0, 20, 22):
        for offset in (0, 4, 8, 12):
            run.read(end - 40, 0x8000 + 16 * slot + offset)
    run.notes.append("Sustained workload: bursts back to back with 64-sample guards. Slots 20, 21 and 22 start "
                     f"with states predicting early by 0, 20 and {2 * N_LANES - 1} samples behind a long burst.")
    return run


def new_slot(run, rng, slot, first_time, delay_error=0.0, index=2, valid=1, tau=None, copy=None):
    if tau is None:
        tau = rng.uniform(2.0, 9.0)
    if copy is not None:
        run.truth[slot] = run.truth[copy]
        state = dict(run.states[copy])
    else:
        run.truth[slot] = Slot(tau, rng.uniform(-0.008, 0.008), rng.uniform(-1e-9, 1e-9))
        state = run.slot_state(slot, first_time - 1000, valid=valid, delay_error=delay_error,
                               doppler_error=rng.uniform(-3e-5, 3e-5))
    if not valid:
        state = dict(tau=0, doppler=0, rate=0, last=0, valid=0)
    run.states[slot] = state
    run.write_slot(index, slot, **state)
    return tau


def window_of(run, record, error=0.0):
    predicted = record["tau"] + error
    return record["time"] + int(round(predicted)) - 2 * run.n_lanes


def build_combining():
    run = Run("combining", 15000, seed=202)
    rng = np.random.RandomState(11)
    threshold = 48000
    weak = 80.0
    run.configure(0, threshold)
    planner = BankPlanner(run, start=60)
    for slot, error in ((30, 0.5), (31, 8.0), (32, 0.3), (33, 38.0), (34, -0.4), (35, 0.2)):
        new_slot(run, rng, slot, 1400, delay_error=error, tau=rng.uniform(3.0, 6.0))
    run.notes.append(f"PEAK_THRESHOLD {threshold}. Weak echoes at amplitude {weak:.0f} per replica unit, strong at "
                     f"{AMPLITUDE:.0f}; one weak burst stays below threshold, three combined pass.")

    def burst(time, slot, length, preamble, context, first, last, amplitude, error=0.0, **extra):
        bank = planner.pick()
        symbols = run.symbols(length)
        predicted = run.truth[slot].at(time)[0] + error
        window = time + int(round(predicted)) - 2 * run.n_lanes
        if "offer" not in extra and planner.load(bank, symbols, window - 24) is None:
            raise RuntimeError(f"replica at {time} cannot be loaded in time")
        record = run.burst(time, slot, length, preamble, bank, context=context, first=first, last=last,
                           amplitude=amplitude, symbols=symbols, offer=extra.get("offer", window - 200),
                           echo=extra.get("echo", True))
        if "offer" not in extra:
            _, _, free = run.window_estimate(record, predicted)
            planner.free_at[bank] = free
        return record

    time = 1400
    burst(time, 31, 256, 128, 2, 1, 1, AMPLITUDE, error=8.0)
    run.notes.append(f"{time}: slot 31, context 2, strong, predicted 8 samples late: leaves its peak at lag {2 * run.n_lanes - 8} "
                     "in context 2.")
    time += 800
    for member, (first, last) in enumerate(((1, 0), (0, 0), (0, 1))):
        burst(time, 30, 256, 128, 1, first, last, weak, error=0.5 if member == 0 else 0.0)
        time += 800
    run.notes.append("2200 to 3800: slot 30, context 1, weak group of three (first, middle, last).")
    late_time = time
    bank = planner.pick()
    run.burst(time, 32, 256, 128, bank, context=2, first=1, last=0, amplitude=weak, offer=time + 200)
    run.notes.append(f"{time}: slot 32, context 2, first of group offered 200 samples after its window: DROP_LATE "
                     "clears context 2.")
    time += 800
    for first, last in ((0, 0), (0, 0), (0, 1)):
        burst(time, 32, 256, 128, 2, first, last, weak, error=0.3 if late_time + 800 == time else 0.0)
        time += 800
    run.notes.append(f"The rest of the slot 32 group starts context 2 afresh and is measured near lag {2 * run.n_lanes}, "
                     f"not at the stale lag {2 * run.n_lanes - 8}.")
    bank = planner.pick()
    run.burst(time, 35, 256, 64, bank, context=256 // run.n_lanes, amplitude=AMPLITUDE, offer=time - 300, echo=False)
    run.notes.append(f"{time}: context {256 // run.n_lanes} is out of range at {run.n_lanes} lanes: DROP_CONTEXT.")
    time += 400
    burst(time, 33, 256, 128, 3, 1, 1, AMPLITUDE, error=38.0)
    run.notes.append(f"{time}: slot 33, context 3, strong, predicted 38 samples late: peak at lag {2 * run.n_lanes - 38} left in "
                     "context 3.")
    time += 800
    a_time = time
    record = burst(time, 35, 512, 64, 0, 1, 1, AMPLITUDE, error=0.2)
    time += 512 + 28
    burst(time, 34, 256, 128, 3, 1, 0, weak, error=-0.4)
    run.notes.append(f"{a_time}: slot 35 strong burst, then slot 34 first of group 28 samples behind it: its front "
                     f"lags are cut and their context 3 words are written with 0, so the stale lag "
                     f"{2 * run.n_lanes - 38} does not win.")
    time += 800
    for first, last in ((0, 0), (0, 1)):
        burst(time, 34, 256, 128, 3, first, last, weak)
        time += 800
    end = time + 200
    run.length = end
    run.signal = run.signal[:end]
    for offset in (0, 4, 8, 12):
        run.read(end - 60, 0x8000 + 16 * 30 + offset)
    run.read(end - 50, model.REG_BELOW_THRESHOLD_COUNT)
    run.read(end - 50, model.REG_MEASURED_COUNT)
    run.read(end - 50, model.REG_DROP_CONTEXT_COUNT)
    return run


def build_drops(revision="A"):
    run = Run(run_name("drops", revision), 19000, seed=303, revision=revision)
    # the formats that the revision drops
    reserved = (1, 2, 3) if revision == "A" else (2, 3)
    rng = np.random.RandomState(13)
    threshold = 30000
    run.configure(0, threshold)
    for slot in range(40, 56):
        if slot in (43, 55):
            new_slot(run, rng, slot, 1400, copy=slot - 1)
        else:
            new_slot(run, rng, slot, 1400)
    planner = BankPlanner(run, start=80, banks=(0, 1, 2))
    notes = run.notes

    def strong(time, slot, length, preamble, ready=True, **extra):
        bank = extra.pop("bank", None)
        if bank is None:
            bank = planner.pick()
        symbols = run.symbols(length)
        predicted = run.truth[slot].at(time)[0]
        window = time + int(round(predicted)) - 2 * run.n_lanes
        if ready and planner.load(bank, symbols, window - 24) is None:
            raise RuntimeError(f"replica at {time} cannot be loaded in time")
        offer = extra.pop("offer", window - 200)
        record = run.burst(time, slot, length, preamble, bank, symbols=symbols, offer=offer, **extra)
        if ready:
            _, _, free = run.window_estimate(record, predicted)
            planner.free_at[bank] = max(planner.free_at[bank], free)
        return record

    time = 1400
    strong(time, 40, 256, 64)
    notes.append(f"{time}: slot 40 measured.")
    time += 600
    strong(time, 41, 256, 64, ready=False, offer=time + 200, echo=False)
    notes.append(f"{time}: slot 41 offered 200 samples after its window: DROP_LATE.")
    time += 600
    first = strong(time, 42, 256, 64)
    strong(time, 43, 256, 64, ready=False, bank=3, echo=False, offer=first["op"].index)
    notes.append(f"{time}: slot 43 has the same start as slot 42: its window starts within the first Lp lags of "
                 "42's window, DROP_CUT without a claim (bank 3 stays as it is).")
    time += 600
    strong(time, 44, 1024, 64)
    strong(time + 400, 45, 256, 64, echo=False)
    notes.append(f"{time + 400}: slot 45 lies inside the 1024-sample burst of slot 44: its bank is claimed, every "
                 "lag is cut, DROP_CUT frees the bank.")
    time += 1024 + 300
    strong(time, 46, 256, 64, ready=False, bank=3, echo=False)
    notes.append(f"{time}: slot 46 names bank 3, which is free: DROP_BANK.")
    time += 600
    strong(time, 47, 256, 64, ready=False, context=256 // run.n_lanes + 1, echo=False)
    notes.append(f"{time}: slot 47 names context {256 // run.n_lanes + 1}: DROP_CONTEXT.")
    time += 300
    strong(time, 48, 256, 64, ready=False, fmt=reserved[0], echo=False)
    notes.append(f"{time}: slot 48 has format {reserved[0]}: DROP_FORMAT.")
    time += 300
    strong(time, 49, 64, 128, ready=False, echo=False)
    notes.append(f"{time}: slot 49 has a 128-sample preamble in a 64-sample burst: DROP_FORMAT.")
    time += 300
    strong(time, 50, 256, 64, amplitude=8.0)
    notes.append(f"{time}: slot 50 echo too weak: BELOW_THRESHOLD, no update.")
    time += 600
    strong(time, 51, 256, 64, ready=False, fmt=2, context=256 // run.n_lanes + 1, echo=False)
    notes.append(f"{time}: slot 51 format 2 and context {256 // run.n_lanes + 1}: DROP_FORMAT wins.")
    time += 300
    strong(time, 52, 256, 64, ready=False, context=256 // run.n_lanes, offer=time + 200, echo=False)
    notes.append(f"{time}: slot 52 context {256 // run.n_lanes} and late: DROP_CONTEXT wins.")
    time += 600
    strong(time, 53, 256, 64, ready=False, bank=3, offer=time + 200, echo=False)
    notes.append(f"{time}: slot 53 late with bank 3 free: DROP_LATE wins.")
    time += 600
    first = strong(time, 54, 256, 64)
    strong(time, 55, 256, 64, ready=False, bank=3, echo=False, offer=first["op"].index)
    notes.append(f"{time}: slot 55 has the same start as slot 54 and bank 3 free: DROP_CUT wins.")
    time += 600
    for k in range(8):
        strong(time, 41, 128, 32, ready=False, offer=time + 200, echo=False)
        time += 300
    notes.append(f"{time - 2400} to {time}: eight late descriptors in a row, so that a late drop lands in every "
                 "entry of the tracker's burst table.")
    for k in range(8):
        if k % 2:
            strong(time, 47, 128, 32, ready=False, context=256 // run.n_lanes + k // 2, echo=False)
        else:
            strong(time, 48, 128, 32, ready=False, fmt=reserved[k % 3 % len(reserved)], echo=False)
        time += 300
    notes.append(f"{time - 2400} to {time}: format and context drops alternating, again over every table entry.")
    strong(time, 40, 512, 96)
    notes.append(f"{time}: slot 40 again, predicted from its updated state.")
    time += 900
    first_wait = time
    for k in range(8):
        slot = 56 + k
        new_slot(run, rng, slot, time, index=time - 300)
        measured = strong(time, slot, 64, 32)
        window = time + int(round(run.truth[slot].at(time)[0])) - 2 * run.n_lanes
        offer = measured["op"].index + 4
        if k % 2:
            strong(time + 64, 47, 128, 32, ready=False, context=256 // run.n_lanes + k // 2, echo=False, offer=offer)
        else:
            strong(time + 64, 48, 128, 32, ready=False, fmt=reserved[(k // 2) % len(reserved)], echo=False, offer=offer)
        late_time = window + 10 + 2 * run.n_lanes - int(round(run.truth[41].at(window)[0]))
        strong(late_time, 41, 128, 32, ready=False, echo=False, offer=window + 30)
        time += 400
    notes.append(f"{first_wait} to {time}: a measured burst, a format or context drop behind it and a descriptor "
                 "dropped late while the drop waits for its turn, eight times, so that a waiting drop meets a late "
                 "drop in every entry of the tracker's burst table.")
    end = time
    run.length = end
    run.signal = run.signal[:end]
    for reg in (model.REG_MEASURED_COUNT, model.REG_BELOW_THRESHOLD_COUNT, model.REG_DROP_LATE_COUNT,
                model.REG_DROP_CUT_COUNT, model.REG_DROP_BANK_COUNT, model.REG_DROP_CONTEXT_COUNT,
                model.REG_DROP_FORMAT_COUNT, model.REG_BANK_REJECT_COUNT, model.REG_REPLICA_CONTROL):
        run.read(end - 60, reg)
    for offset in (0, 4, 8, 12):
        run.read(end - 40, 0x8000 + 16 * 50 + offset)
    return run


class Scheduler:
    def __init__(self, run, rng, planner):
        self.run = run
        self.rng = rng
        self.planner = planner

    def strong(self, time, slot, length, preamble, ready=True, error=0.0, **extra):
        run = self.run
        bank = extra.pop("bank", None)
        if bank is None:
            bank = self.planner.pick()
        symbols = extra.pop("symbols", None) or run.symbols(length)
        predicted = run.truth[slot].at(time)[0] + error
        window = time + int(round(predicted)) - 2 * run.n_lanes
        if ready and self.planner.load(bank, symbols, window - 24, extra.pop("load_after", 0)) is None:
            raise RuntimeError(f"replica at {time} cannot be loaded in time")
        extra.pop("load_after", None)
        offer = extra.pop("offer", window - 200)
        record = run.burst(time, slot, length, preamble, bank, symbols=symbols, offer=offer, **extra)
        if ready:
            _, _, free = run.window_estimate(record, predicted)
            self.planner.free_at[bank] = max(self.planner.free_at[bank], free)
        record["window"] = window
        return record


def build_host_race(revision="A"):
    run = Run(run_name("host_race", revision), 12000, seed=404, revision=revision)
    rng = np.random.RandomState(17)
    run.configure(0, 30000)
    for slot in range(60, 68):
        new_slot(run, rng, slot, 1400)
    planner = BankPlanner(run, start=60, banks=(1, 2))
    schedule = Scheduler(run, rng, planner)
    notes = run.notes
    run.write(30, model.REG_DELAY_GAIN, 0x7000)
    run.read(32, model.REG_DELAY_GAIN)
    run.write(34, model.REG_DELAY_GAIN, 0x8000)
    run.read(36, model.REG_DELAY_GAIN)
    run.read(36, model.HOST_ID)
    run.read(36, model.REG_CONTROL)
    run.read(36, model.REG_RATE_GAIN)
    run.read(36, model.REG_DELAY_PER_DOPPLER)
    run.read(36, model.REG_PEAK_THRESHOLD)
    run.read(36, 0x1F0)
    run.write(40, model.REG_PEAK_THRESHOLD, 0x12, size=0)
    run.read_error(40, 0x108, size=1)
    run.read_error(40, 0x2000)
    run.write(40, 0x9000, 0x1)
    run.read(40, model.REG_PEAK_THRESHOLD)
    notes.append("Start: gain written and read back, ERROR for a byte write and a halfword read of a register and "
                 "for accesses outside the map.")
    # slot 67 state written by byte, halfword and word, read back
    base = 0x8000 + 16 * 67
    run.write(60, base + 0, 0x11, size=0)
    run.write(60, base + 1, 0x22, size=0)
    run.write(60, base + 2, 0x3344, size=1)
    run.write(60, base + 4, 0x55667788)
    run.write(60, base + 8, 0x00000000)
    run.write(60, base + 12, 0x0000)
    run.read(70, base)
    run.read(70, base + 4)
    run.read(70, base + 2, size=1, mask=0xFFFF0000)
    run.read(70, base + 1, size=0, mask=0x0000FF00)

    time = 1400
    symbols_x = run.symbols(1024)
    run.load_replica(80, 0, symbols_x)
    run.mark_ready(80, 0)
    x = schedule.strong(time, 60, 1024, 64, ready=False, bank=0, symbols=symbols_x)
    end_x = time + int(round(x["tau"])) + 1024
    notes.append(f"{time}: slot 60 claims bank 0 for 1024 samples.")
    probe = time + 500
    run.read(probe, model.REG_REPLICA_CONTROL)
    run.write(probe + 4, 0x4000, 0x12345678)
    run.write(probe + 4, 0x4000 + 0x100, 0x0, size=1)
    run.expect_rejects += 2
    run.read(probe + 8, 0x4000)
    run.read(probe + 8, 0x4000 + 0x3FC)
    run.mark_free(probe + 12, 0)
    run.mark_ready(probe + 12, 0)
    run.read(probe + 16, model.REG_REPLICA_CONTROL)
    run.read(probe + 20, model.REG_BANK_REJECT_COUNT)
    notes.append(f"{probe}: writes to claimed bank 0 rejected and counted, reads of it give 0, mark free and mark "
                 "ready leave it claimed.")
    y_time = end_x + 8 - int(round(run.truth[61].at(end_x)[0])) + int(round(x["tau"]))
    schedule.strong(y_time, 61, 256, 64, ready=False, bank=0, echo=False)
    notes.append(f"{y_time}: slot 61 names bank 0 while slot 60 still holds it, with a window that keeps some "
                 "lags after slot 60's last sample: DROP_BANK.")
    time = y_time + 600
    v = schedule.strong(time, 62, 1024, 64)
    z_time = time + 400
    z_symbols = run.symbols(256)
    run.load_replica(time - 400, 3, z_symbols)
    run.mark_ready(time - 400, 3)
    schedule.strong(z_time, 63, 256, 64, ready=False, bank=3, echo=False, symbols=z_symbols)
    notes.append(f"{z_time}: slot 63 claims bank 3 inside slot 62's burst, every lag is cut: DROP_CUT frees bank 3.")
    after = time + 1024 + 200
    run.read(after, model.REG_REPLICA_CONTROL)
    q_time = after + 300
    run.load_replica(after + 10, 3, run.symbols(256))
    run.mark_ready(after + 10, 3)
    schedule.strong(q_time, 64, 256, 64, ready=False, bank=3, offer=q_time + 200, echo=False)
    notes.append(f"{q_time}: slot 64 is late (DROP_LATE) and leaves bank 3 ready.")
    check = q_time + 400
    run.read(check, model.REG_REPLICA_CONTROL)
    run.write(check + 4, 0x4C00, 0x0)
    run.expect_rejects += 1
    run.read(check + 8, 0x4C00)
    run.mark_free(check + 12, 3)
    run.read(check + 16, model.REG_REPLICA_CONTROL)
    symbols_r = run.symbols(512)
    run.load_replica(check + 20, 3, symbols_r)
    run.mark_ready(check + 20, 3)
    run.read(check + 20, 0x4C00)
    run.read(check + 20, model.REG_BANK_REJECT_COUNT)
    r_time = check + 20 + 2 * 140 + 300
    schedule.strong(r_time, 65, 512, 96, ready=False, bank=3, symbols=symbols_r)
    notes.append(f"{check}: bank 3 ready but unused: a write is rejected, the host marks it free, reloads it and "
                 f"marks it ready; slot 65 at {r_time} is measured with the new replica.")
    time = r_time + 800
    schedule.strong(time, 60, 256, 64)
    time += 600
    schedule.strong(time, 66, 128, 32)
    end = time + 500
    run.length = end
    run.signal = run.signal[:end]
    for slot in (60, 65):
        for offset in (0, 4, 8, 12):
            run.read(end - 60, 0x8000 + 16 * slot + offset)
    for reg in (model.REG_MEASURED_COUNT, model.REG_DROP_BANK_COUNT, model.REG_DROP_CUT_COUNT,
                model.REG_DROP_LATE_COUNT, model.REG_BANK_REJECT_COUNT, model.REG_REPLICA_CONTROL):
        run.read(end - 40, reg)
    return run


def build_backpressure():
    run = Run("backpressure", 9000, seed=505)
    rng = np.random.RandomState(19)
    run.configure(0, 30000)
    slots = list(range(70, 86))
    for slot in slots:
        new_slot(run, rng, slot, 1400)
    planner = BankPlanner(run, start=80)
    schedule = Scheduler(run, rng, planner)
    time = 1400
    records = []
    for k in range(8):
        length = 128 if k % 2 else 64
        records.append(schedule.strong(time, slots[k], length, 32 if length == 64 else 64))
        time += length + 64
    stall_start = records[0]["op"].index
    ninth_offer = records[7]["op"].index + 40
    release = time + 600
    run.stalls.append(StallOp(index=stall_start, cycles=4 * (release - stall_start)))
    time = release + 450
    records.append(schedule.strong(time, slots[8], 256, 64, offer=ninth_offer))
    records[-1]["op"].accept = release + 4
    time += 256 + 64
    for k in range(9, 14):
        length = (64, 128, 256)[k % 3]
        records.append(schedule.strong(time, slots[k], length, 32))
        time += length + 64
    end = time + 500
    run.length = end
    run.signal = run.signal[:end]
    run.read(end - 40, model.REG_MEASURED_COUNT)
    run.read(end - 40, model.REG_STATUS)
    run.notes.append(f"meas_ready is held low from {stall_start} to about {release}. Eight bursts are measured "
                     f"and wait; the ninth descriptor, offered at {ninth_offer}, is accepted only after the "
                     f"release (taken as {release + 4}), well before its window.")
    return run


def build_reset_tracker(revision="A"):
    run = Run(run_name("reset_tracker", revision), 8000, seed=606, revision=revision)
    rng = np.random.RandomState(23)
    run.configure(0, 30000)
    for slot in range(90, 94):
        new_slot(run, rng, slot, 1400)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    notes = run.notes
    schedule.strong(1400, 90, 256, 64)
    schedule.strong(1800, 91, 256, 64)
    symbols_c = run.symbols(1024)
    c = schedule.strong(2400, 92, 1024, 64, bank=2, symbols=symbols_c)
    d = schedule.strong(3500, 93, 256, 64, bank=3, offer=2900)
    reset = 3000
    run.write(reset - 2, model.REG_PEAK_THRESHOLD, 0x1234)
    run.write(reset - 2, model.REG_DELAY_GAIN, 0x4000)
    run.resets.append(ResetOp(index=reset, domain="tracker", cycles=256))
    run.read_error(reset, model.REG_PEAK_THRESHOLD)
    run.write(reset, model.REG_DOPPLER_GAIN, 0x1234)
    run.read(reset, model.HOST_ID)
    run.read(reset, model.HOST_STATUS, mask=0x3)
    notes.append(f"Tracker reset at sample {reset} for 256 clk_sample cycles: sample {reset} is the first sample "
                 "after it and has time 0. Slot 92's burst (in its extension) and slot 93's descriptor (window "
                 "pending) are lost; slots 90 and 91 were delivered long before.")
    notes.append(f"Writes posted at {reset - 2} go to registers that the reset clears, so the outcome is the same "
                 "whether they are applied or lost. Commands at the reset's own sample run while the tracker is in "
                 "reset (256 cycles, much longer than they take): the read is in flight when the reset is seen and "
                 "ends with ERROR, the write waits and ends with ERROR, host registers answer.")
    after = reset + 1
    run.read(after, model.REG_PEAK_THRESHOLD)
    run.read(after, model.REG_DELAY_GAIN)
    run.read(after, model.REG_REPLICA_CONTROL)
    run.read(after, model.REG_MEASURED_COUNT)
    run.read(after, model.REG_LATENCY_LAST)
    run.read(after, model.REG_LATENCY_MAX)
    run.read(after, model.REG_CONTROL)
    run.read(after, model.HOST_STATUS, mask=0x3)
    run.write(after, model.HOST_STATUS, 0x2)
    run.read(after, model.HOST_STATUS, mask=0x3)
    run.epoch_base = reset
    run.configure(after + 2, 30000)
    new_slot(run, rng, 94, reset + 1000, index=after + 4)
    run.mark_ready(after + 6, 2)
    planner = BankPlanner(run, start=after + 40, banks=(0, 1, 3))
    schedule = Scheduler(run, rng, planner)
    schedule.strong(reset + 1000, 94, 1024, 64, ready=False, bank=2, symbols=symbols_c)
    schedule.strong(reset + 2200, 90, 256, 64)
    schedule.strong(reset + 2700, 91, 512, 96)
    notes.append(f"After the reset the host clears the reset flag, configures again and marks bank 2 ready without "
                 f"reloading it: slot 94's burst at {reset + 1000} uses the replica kept from before the reset. "
                 f"Slots 90 and 91 keep their states, whose last start lies in the old time base, so dt is 0.")
    end = reset + 3600
    run.length = end
    run.signal = run.signal[:end]
    for offset in (0, 4, 8, 12):
        run.read(end - 60, 0x8000 + 16 * 90 + offset)
    run.read(end - 40, model.REG_MEASURED_COUNT)
    return run


def build_reset_host():
    run = Run("reset_host", 6000, seed=707)
    rng = np.random.RandomState(29)
    run.configure(0, 30000)
    for slot in range(100, 104):
        new_slot(run, rng, slot, 1400)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    notes = run.notes
    schedule.strong(1400, 100, 512, 64)
    schedule.strong(2100, 101, 1024, 128)
    reset = 2700
    run.write(reset - 1, model.REG_PEAK_THRESHOLD, 30000)
    run.write(reset - 1, model.REG_DELAY_GAIN, 0x8000)
    run.resets.append(ResetOp(index=reset, domain="host", cycles=32))
    after = reset + 16
    run.read(after, model.HOST_STATUS, mask=0x3)
    run.read(after, model.REG_PEAK_THRESHOLD)
    run.read(after, model.REG_CONTROL)
    run.read(after, model.REG_DELAY_PER_DOPPLER)
    run.read(after, model.REG_MEASURED_COUNT)
    planner.host_free = after + 20
    schedule.strong(3400, 102, 256, 64)
    schedule.strong(3900, 103, 512, 96)
    notes.append(f"Host reset at sample {reset} for 32 hclk cycles while slot 101's burst runs; the tracker keeps "
                 f"its configuration and every burst is measured. The writes posted at {reset - 1} write the "
                 "values the registers already hold, so the outcome is the same whether they are applied or lost. "
                 "No read is in flight at the reset: the script has no command for a read abandoned by the host "
                 f"reset. Host accesses restart at {after}, just after the reset ends.")
    end = 4900
    run.length = end
    run.signal = run.signal[:end]
    run.read(end - 40, model.REG_MEASURED_COUNT)
    return run



def keep_host_clear(run, index, span):
    for op in run.host_ops:
        if index - span <= op.index <= index + span:
            raise RuntimeError(f"{run.name}: host access at {op.index} meets the testbench's host reset at {index}")


def build_host_reset_edges():
    run = Run("host_reset_edges", 3200, seed=717)
    rng = np.random.RandomState(31)
    threshold = 20000
    run.configure(0, threshold)
    for slot in (120, 121):
        new_slot(run, rng, slot, 1400)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    notes = run.notes
    first = schedule.strong(1400, 120, 1024, 64)
    schedule.strong(2600, 121, 256, 64)

    # inside the first burst's extension, after its peak decision, so that the passing threshold values reach no burst
    start = first["window"] + 4 * N_LANES + 64 + 60
    variants = [(1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1)]
    for number, (edge, status_first) in enumerate(variants, 1):
        index = start + 60 * (number - 1)
        value = 0xA5000000 | number
        cycles = 3 + number % 2
        run.directed.append((index, OP_RESET_HOST_EARLY, cycles | (edge << 16) | (status_first << 24) | (value << 32)))
        access = "a HOST_STATUS read, then the write" if status_first else "the write"
        notes.append(f"{index}: host reset of {cycles} hclk cycles with the host idle; {access} of 0x{value:08X} to "
                     f"PEAK_THRESHOLD has its address phase at hclk edge {edge} after hresetn rises. HOST_STATUS "
                     f"[0] must read 1 at edges 1 and 2, and the write must wait and be applied. The testbench reads "
                     f"the threshold back and restores {threshold}.")
    end = 3200
    run.length = end
    run.signal = run.signal[:end]
    run.read(end - 40, model.REG_PEAK_THRESHOLD)
    run.read(end - 40, model.REG_MEASURED_COUNT)
    for index, _, _ in run.directed:
        keep_host_clear(run, index, 80)
    return run


def build_host_reset_read():
    run = Run("host_reset_read", 3400, seed=727)
    rng = np.random.RandomState(41)
    run.configure(0, 20000)
    for slot in (124, 125, 126, 127):
        new_slot(run, rng, slot, 1400)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    notes = run.notes
    address = 0x8000 + 16 * 127
    for number, (time, waits) in enumerate(zip((1400, 2000, 2600), (3, 6, 10))):
        record = schedule.strong(time, 124 + number, 256, 64)
        offer = record["op"].index
        run.directed.append((offer - 30, OP_RESET_HOST_IN_READ, 33000 | (address << 16) | (waits << 32)))
        notes.append(f"{offer}: as slot {124 + number}'s descriptor is accepted, the host reads slot 127's word A, "
                     f"which waits while the prediction holds the slot state port. A host reset of 33 ns meets it "
                     f"after {waits} wait cycles, and PEAK_THRESHOLD is read in the third hclk cycle after the rise "
                     "and once more: both reads return 20000.")
    end = 3400
    run.length = end
    run.signal = run.signal[:end]
    run.read(end - 40, model.REG_MEASURED_COUNT)
    for index, _, _ in run.directed:
        keep_host_clear(run, index, 80)
    return run


class OverwriteRun(Run):
    # Host writes to a slot while its burst is in flight, long before the
    # burst's update, which must overwrite them. The model keeps every slot
    # access clear of a burst of that slot, so these are added to the script
    # after it has run, and its outcome stands for the order in which the update
    # write comes last.
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.overwritten = []

    def simulate(self):
        results = super().simulate()
        for op in self.overwritten:
            slot = (op.addr - 0x8000) >> 4
            burst = next(b for b in results if b.desc.slot == slot and b.accept_index < op.index <= b.final_index)
            if not burst.updated or op.index + 4 * model.MARGIN > burst.update_min:
                raise RuntimeError(f"{self.name}: write at {op.index} is not clearly ahead of slot {slot}'s update")
            op.response = "OKAY"
            self.host_ops.append(op)
        return results


def build_slot_overwrite():
    run = OverwriteRun("slot_overwrite", 2700, seed=737)
    rng = np.random.RandomState(43)
    run.configure(0, 20000)
    slot = 50
    new_slot(run, rng, slot, 1400)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    record = schedule.strong(1400, slot, 512, 32)
    state = run.states[slot]
    doppler = model.sat(state["doppler"] + 3000000, 24)
    rate = model.sat(state["rate"] + 4000, 16)
    data = ((doppler >> 8) & 0xFFFF) | ((rate & 0xFFFF) << 16)
    index = record["window"] + 300
    base = 0x8000 + 16 * slot
    run.overwritten.append(model.HostOp(index=index, kind="write", addr=base + 4, size=2, data=data))
    run.notes.append(f"{index}: 300 samples after slot {slot}'s window start, the host writes word A's upper half "
                     f"(0x{base + 4:04X}: Doppler [23:8] and rate) with 0x{data:08X}, a Doppler {doppler - state['doppler']:+d} "
                     f"and a rate {rate - state['rate']:+d} away from the state that the prediction read. The "
                     "measurement comes from the prediction, and the update, which comes later, overwrites the write.")
    end = 2700
    run.length = end
    run.signal = run.signal[:end]
    for offset in (0, 4, 8, 12):
        run.read(end - 60, base + offset)
    run.read(end - 40, model.REG_MEASURED_COUNT)
    return run


def build_same_slot():
    run = Run("same_slot", 4000, seed=808)
    rng = np.random.RandomState(37)
    run.configure(0, 30000)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    notes = run.notes
    early = 16.0
    for slot in (110, 111):
        new_slot(run, rng, slot, 1400, delay_error=-early, tau=rng.uniform(3.0, 6.0))
    time = 1400
    first = schedule.strong(time, 110, 64, 64, error=-early)
    second = schedule.strong(time + 64 + 64, 110, 64, 64, ready=False, error=-early / 2, bank=3)
    notes.append(f"{time}: two bursts of slot 110 with a 64-sample guard, the slot predicted {early:.0f} samples "
                 f"early. The second descriptor is accepted at {second['op'].index}, long before its window, but is "
                 "predicted only after the first burst has updated the slot; the first burst's preamble search "
                 "still runs at the second's window start, so the second is DROP_LATE.")
    time += 600
    schedule.strong(time, 111, 256, 64, error=-early)
    spaced = time + 600
    later = schedule.strong(spaced, 111, 256, 64, error=-early / 2, offer=time + 100)
    notes.append(f"{time}: two bursts of slot 111, the second {spaced - time - 256} samples after the first ends. "
                 f"Its descriptor is accepted at {later['op'].index}, while the first burst runs, and is predicted "
                 "from the state that the first burst updated (about 8 samples early instead of 16, and the "
                 "corrected Doppler), so its window and Doppler differ from a prediction made at acceptance.")
    end = spaced + 700
    run.length = end
    run.signal = run.signal[:end]
    for offset in (0, 4, 8, 12):
        run.read(end - 60, 0x8000 + 16 * 111 + offset)
    run.read(end - 40, model.REG_MEASURED_COUNT)
    run.read(end - 40, model.REG_DROP_LATE_COUNT)
    return run


def build_cut_claim():
    run = Run("cut_claim", 5600, seed=1111)
    run.configure(0, 20000)
    planner = BankPlanner(run, start=60)
    notes = run.notes
    lags = 4 * run.n_lanes
    doppler = 1.2e-4

    # every slot state invalid, so every window starts 2N before its burst and F0 is 0
    def burst(time, slot, length, preamble, bank, context, tau=None):
        if tau is not None:
            run.truth[slot] = Slot(tau, doppler, epoch=time)
        run.write_slot(2, slot)
        symbols = run.symbols(length)
        window = time - 2 * run.n_lanes
        if planner.load(bank, symbols, window - 24) is None:
            raise RuntimeError(f"replica at {time} cannot be loaded in time")
        record = run.burst(time, slot, length, preamble, bank, context=context, symbols=symbols, offer=window - 200)
        _, _, free = run.window_estimate(record, 0.0)
        planner.free_at[bank] = max(planner.free_at[bank], free)
        return window

    time = 1400
    a_window = burst(time, 80, 320, 32, 0, 0, tau=0.3)
    b_window = burst(time + 260, 81, 128, 32, 1, 1)
    c_window = burst(time + 330, 82, 128, 96, 2, 2, tau=32.8)
    a_last = a_window + 2 * run.n_lanes + 320
    notes.append(f"{time}: slot 80, 320 symbols, echo at lag 40, measured with its span ending at {a_last}. Slot 81's "
                 f"window at {b_window} lies inside that span: it claims bank 1 and is cut at {b_window + lags - 1}. "
                 f"Slot 82's window at {c_window} opens at {a_last + 1} with lags 0 to {a_last - c_window} cut and "
                 "its echo at lag 72.8, so that its preamble search ends while slot 80's extension runs.")

    # the cut burst is held off to the first one's E + 1 by its latest lag
    time += 1200
    a_window = burst(time, 83, 128, 128, 0, 0, tau=0.3)
    a_end = a_window + lags + 128 - 2
    b_window = burst(a_window + 128 + 2 * run.n_lanes, 84, 128, 32, 1, 1)
    c_window = burst(a_end + 2 + 2 * run.n_lanes, 85, 128, 32, 2, 2, tau=10.4)
    notes.append(f"{time}: slot 83, 128 symbols with a 128-symbol preamble, search window ending at {a_end}. Slot 84 "
                 f"claims bank 1 at {b_window} and is cut at {b_window + lags - 1}; slot 85's window opens at "
                 f"{c_window}, two samples after slot 83's search window ends and before its peak result is taken.")

    # three cut bursts between two that open, so that four claims lie between their openings
    time += 1200
    a_window = burst(time, 86, 1024, 32, 0, 0, tau=0.3)
    a_last = a_window + 2 * run.n_lanes + 1024
    cut_windows = []
    for slot, offset, bank in ((87, 260, 1), (88, 420, 3), (89, 580, 1)):
        window = burst(a_window + offset + 2 * run.n_lanes, slot, 128, 32, bank, 1)
        planner.free_at[bank] = window + lags + model.MARGIN
        cut_windows.append(window)
    c_window = burst(a_last - 30 + 2 * run.n_lanes, 90, 128, 96, 2, 2, tau=32.8)
    notes.append(f"{time}: slot 86, 1,024 symbols, span ending at {a_last}. Slots 87 to 89 claim their banks at "
                 f"{', '.join(str(window) for window in cut_windows)} inside that span and are cut; slot 90's window "
                 f"at {c_window} opens at {a_last + 1} with lags 0 to 30 cut, four claims after slot 86's.")

    # The first arrangement five times over without a reset. Every cut burst
    # must give back its lane epoch, or the claims that overlap a cut soon
    # find none free.
    time += 1700
    end = time + 3700

    # more noise drawn here keeps the earlier parts' samples and symbols
    run.signal = np.vstack([run.signal, run.rng.normal(0.0, NOISE, size=(end - run.length, 2))])
    run.length = end
    cut_windows = []
    for unit in range(5):
        slot = 91 + 3 * unit
        burst(time, slot, 320, 32, 0, 0, tau=0.3)
        cut_windows.append(burst(time + 260, slot + 1, 128, 32, 1 + 2 * (unit % 2), 1))
        burst(time + 330, slot + 2, 128, 96, 2, 2, tau=32.8)
        time += 700
    notes.append(f"{time - 3500}: the first arrangement five times, 700 samples apart, slots 91 to 105. The cut "
                 f"bursts claim banks 1 and 3 in turn at {', '.join(str(window) for window in cut_windows)}, and each "
                 "still holds its claim when the burst behind it claims bank 2.")
    run.read(end - 60, model.REG_MEASURED_COUNT)
    run.read(end - 60, model.REG_DROP_CUT_COUNT)
    run.read(end - 60, model.REG_REPLICA_CONTROL)
    for offset in (0, 4, 8, 12):
        run.read(end - 40, 0x8000 + 16 * 82 + offset)
    return run


def build_cut_after_claim():
    run = Run("cut_after_claim", 4800, seed=1515)
    run.configure(0, 20000)
    planner = BankPlanner(run, start=60)
    notes = run.notes
    lags = 4 * run.n_lanes
    doppler = 1.2e-4

    # every slot state invalid, so every window starts 2N before its burst
    def burst(time, slot, length, preamble, bank, context, tau=None, symbols=None, load=True):
        if tau is not None:
            run.truth[slot] = Slot(tau, doppler, epoch=time)
        run.write_slot(2, slot)
        if symbols is None:
            symbols = run.symbols(length)
        window = time - 2 * run.n_lanes
        if load and planner.load(bank, symbols, window - 24) is None:
            raise RuntimeError(f"replica at {time} cannot be loaded in time")
        record = run.burst(time, slot, length, preamble, bank, context=context, symbols=symbols, offer=window - 200)
        if load:
            _, _, free = run.window_estimate(record, 0.0)
            planner.free_at[bank] = max(planner.free_at[bank], free)
        return window

    # Two claims inside a long span, the first cut before a later window starts
    # and the second cut after it. That window is judged against the second
    # claim's feed end, which the first cut must leave in place. Two windows
    # inside the second claim's feed come between them, each dropped at its
    # start. Bank 2 is loaded once and stays ready until the last of the later
    # windows claims it.
    time = 1400
    late_symbols = run.symbols(128)
    planner.load(2, late_symbols, 600)
    for unit, (c_preamble, c_offset, e_offset) in enumerate(((96, 60, 100), (64, 40, 103), (64, 40, 104))):
        slot = 106 + 6 * unit
        a_window = burst(time, slot, 320, 32, 0, 0, tau=0.3)
        a_last = a_window + 2 * run.n_lanes + 320
        b_window = a_last - 150
        burst(b_window + 2 * run.n_lanes, slot + 1, 128, 32, 1, 1)
        c_window = burst(b_window + c_offset + 2 * run.n_lanes, slot + 2, 128, c_preamble, 3, 2)
        inside = [c_window + 2 * k for k in range(1, 3)]
        for k, window in enumerate(inside):
            burst(window + 2 * run.n_lanes, slot + 3 + k, 64, 32, 0, 3, load=False)
        e_window = b_window + e_offset
        measured = e_window > c_window + c_preamble - 1
        burst(e_window + 2 * run.n_lanes, slot + 5, 128, 32, 2, 3, tau=20.3 if measured else None,
              symbols=late_symbols, load=False)
        text = (f"{time}: slot {slot}, 320 symbols, span ending at {a_last}. Slots {slot + 1} and {slot + 2} claim "
                f"banks 1 and 3 at {b_window} and {c_window} (preamble {c_preamble}) and are cut at "
                f"{b_window + lags - 1} and {c_window + lags - 1}. Slots {slot + 3} and {slot + 4} (windows at "
                f"{' and '.join(str(window) for window in inside)}) are dropped with DROP_CUT at their starts. Slot "
                f"{slot + 5}'s window at {e_window} starts between the two cuts, ")
        if measured:
            text += (f"one sample after slot {slot + 2}'s feed end: it claims bank 2 and opens at {a_last + 1} with "
                     "its echo at lag 60.3.")
        elif e_window == c_window + c_preamble - 1:
            text += f"on slot {slot + 2}'s feed end: DROP_CUT at {e_window}, bank 2 stays ready."
        else:
            text += f"inside slot {slot + 2}'s feed: DROP_CUT at {e_window}, bank 2 stays ready."
        notes.append(text)
        time += 800

    # a window inside the feed of a claim that is cut before it starts
    a_window = burst(time, 124, 320, 32, 0, 0, tau=0.3)
    a_last = a_window + 2 * run.n_lanes + 320
    c_window = burst(a_last - 100 + 2 * run.n_lanes, 125, 128, 128, 1, 1)
    e_window = burst(c_window + 110 + 2 * run.n_lanes, 126, 128, 32, 3, 3, tau=20.3)
    notes.append(f"{time}: slot 124, 320 symbols, span ending at {a_last}. Slot 125 claims bank 1 at {c_window} "
                 f"(preamble 128) and is cut at {c_window + lags - 1}. Slot 126's window at {e_window} lies inside "
                 f"slot 125's feed but starts after that cut: it claims bank 3 and opens at once with its echo at "
                 "lag 60.3.")
    end = run.length
    run.read(end - 60, model.REG_MEASURED_COUNT)
    run.read(end - 60, model.REG_DROP_CUT_COUNT)
    run.read(end - 60, model.REG_REPLICA_CONTROL)
    for offset in (0, 4, 8, 12):
        run.read(end - 40, 0x8000 + 16 * 126 + offset)
    return run


def build_late_predictions():
    run = Run("late_predictions", 2200, seed=1414)
    run.configure(0, 20000)
    planner = BankPlanner(run, start=60, banks=(0, 1))
    notes = run.notes
    lags = 4 * run.n_lanes
    slots = iter(range(150, 200))

    # every slot invalid, so every window starts 2N before its burst
    def burst(window, length, bank, offer, ready=True, fmt=0):
        slot = next(slots)
        time = window + 2 * run.n_lanes
        run.write_slot(2, slot)
        symbols = run.symbols(length)
        if ready:
            run.truth[slot] = Slot(0.3, 1.2e-4, epoch=time)
            if planner.load(bank, symbols, window - 24) is None:
                raise RuntimeError(f"replica at {time} cannot be loaded in time")
        record = run.burst(time, slot, length, 32, bank, symbols=symbols, offer=offer, fmt=fmt, echo=ready)
        if ready:
            _, _, free = run.window_estimate(record, 0.0)
            planner.free_at[bank] = max(planner.free_at[bank], free)
        return slot

    # A measured, entries ahead of C that need no bank before A_last + 1, C offered 1,226 samples early
    def arrangement(base, ahead, c_window, length=2200):
        if base + length > run.length:
            run.signal = np.vstack([run.signal, run.rng.normal(0.0, NOISE, size=(base + length - run.length, 2))])
            run.length = base + length
        a_window = base + 962
        a_last = a_window + 2 * run.n_lanes + 1024
        offer = base + 762
        a_slot = burst(a_window, 1024, 0, offer)
        unready = []
        dropped = []
        for k, (window, fmt) in enumerate(ahead):
            slot = burst(base + window, 64, 2 + k % 2, offer + 1 + k, ready=False, fmt=fmt)
            (dropped if fmt else unready).append((slot, base + window))
        c_slot = burst(base + c_window, 64, 1, base + 803)
        return a_slot, a_last, unready, dropped, c_slot

    def describe(base, a_slot, a_last, unready, dropped, c_slot, c_window):
        windows = ", ".join(str(window) for _, window in unready)
        text = (f"{base}: slot {a_slot}, 1,024 symbols, span ending at {a_last}. Slots {unready[0][0]} to "
                f"{unready[-1][0]} (banks 2 and 3 free, windows at {windows}) are dropped with DROP_BANK at "
                f"{a_last + 1}")
        if dropped:
            text += (f", and slots {' and '.join(str(slot) for slot, _ in dropped)} (format 2) are dropped at "
                     "acceptance among them")
        text += (f". Slot {c_slot}, offered at {base + 803}, has its window at {c_window} and opens at "
                 f"{max(c_window, a_last + 1)}")
        if c_window <= a_last:
            text += f" with lags 0 to {a_last - c_window} cut"
        return text + "."

    layouts = [
        ([(1956, 0), (1966, 0), (1976, 0), (1986, 0)], 2029),
        ([(1956, 0), (1962, 0), (1968, 0), (1974, 0), (1980, 0)], 2029),
        ([(1950, 0), (1956, 0), (1962, 0), (1968, 0), (1974, 0), (1980, 0)], 2029),
        ([(1950, 0), (1956, 2), (1962, 0), (1968, 2), (1974, 0), (1980, 0)], 2029),
        ([(1950, 0), (1956, 0), (1962, 0), (1968, 0), (1974, 0), (1980, 0)], 2027),
        ([(1950, 0), (1956, 2), (1962, 0), (1968, 0), (1974, 2), (1980, 0)], 2017),
    ]
    for unit, (ahead, c_window) in enumerate(layouts):
        base = 2000 * unit
        a_slot, a_last, unready, dropped, c_slot = arrangement(base, ahead, c_window)
        notes.append(describe(base, a_slot, a_last, unready, dropped, c_slot, base + c_window))
    end = run.length + 400
    run.signal = np.vstack([run.signal, run.rng.normal(0.0, NOISE, size=(end - run.length, 2))])
    run.length = end
    end -= 100
    run.read(end, model.REG_MEASURED_COUNT)
    run.read(end, model.REG_DROP_BANK_COUNT)
    run.read(end, model.REG_DROP_FORMAT_COUNT)
    run.read(end, model.REG_DROP_LATE_COUNT)
    for offset in (0, 4, 8, 12):
        run.read(end + 20, 0x8000 + 16 * c_slot + offset)
    return run


def build_open_first_lag():
    run = Run("open_first_lag", 10800, seed=1616)
    run.configure(0, 20000)
    planner = BankPlanner(run, start=60, banks=(0, 1, 2))
    notes = run.notes
    lags = 4 * run.n_lanes
    slots = iter(range(10, 250))
    names = {"D": "bank drop", "S": "format drop", "K": "claim cut"}

    # every slot invalid, so every window starts 2N before its burst and its echo at lag l lies l - 2N after it
    def burst(window, length, bank, offer, lag=None, fmt=0, load=False):
        slot = next(slots)
        time = window + 2 * run.n_lanes
        run.write_slot(2, slot)
        symbols = run.symbols(length)
        if lag is not None:
            run.truth[slot] = Slot(lag - 2 * run.n_lanes, 1.2e-4, epoch=time)
        if load and planner.load(bank, symbols, window - 24) is None:
            raise RuntimeError(f"replica at {time} cannot be loaded in time")
        record = run.burst(time, slot, length, 32, bank, symbols=symbols, offer=offer, fmt=fmt, echo=lag is not None)
        if load:
            _, _, free = run.window_estimate(record, 0.0)
            planner.free_at[bank] = max(planner.free_at[bank], free)
        return slot

    # Owner A, six entries and C, all offered at once. A's refined end either
    # holds from early on (320 symbols), so that C opens on A_last + 1 with
    # four clocks for the decisions of that sample, or takes over at E_A + 16
    # (64 symbols), which leaves three. C's echo lies 0.3 sample past its
    # first uncut lag, so an opening a sample late moves its peak.
    def arrangement(base, a_length, a_lag, order, first_lag):
        a_window = base + 400
        a_last = a_window + a_lag + a_length
        opening = a_last + 1 if a_length > 64 else a_window + lags + 30 + 16
        c_window = opening - first_lag
        offer = base + 150
        a_slot = burst(a_window, a_length, 0, offer, lag=a_lag + 0.3, load=True)
        claimed = order[0] == "K"
        if claimed:
            # the latest cut of a claim that the windows behind it may follow on the opening sample
            settled = min(a_last, opening - 1) - model.MARGIN
            claim_window = settled - lags + 1
            window = claim_window + 32
        else:
            window = opening - lags + 1
        between = []
        for k, kind in enumerate(order):
            if kind == "K":
                between.append((burst(claim_window, 64, 2, offer + 1 + k, load=True), claim_window))
                continue
            between.append((burst(window, 64, 3, offer + 1 + k, fmt=2 if kind == "S" else 0), window))
            window += 1 if kind == "S" else 4
        if window > c_window:
            raise RuntimeError(f"{base}: the entries ahead of C reach {window}, past its window at {c_window}")
        c_slot = burst(c_window, 64, 1, offer + 1 + len(order), lag=first_lag + 0.3, load=True)
        text = (f"{base}: slot {a_slot}, {a_length} symbols, echo at lag {a_lag}.3, span ending at {a_last}; "
                f"slot {c_slot} opens at {opening} with its echo at lag {first_lag}.3, its first uncut lag, "
                f"behind ")
        text += ", ".join(f"{names[kind]} {slot} ({window})" for kind, (slot, window) in zip(order, between))
        if claimed:
            text += f". The claim is cut at {claim_window + lags - 1}"
        if a_length == 64:
            text += f". A's refined end takes over at E_A + 16 = {opening}"
        notes.append(text + ".")

    layouts = [
        (320, 40, "DDDDDD", 40),
        (320, 40, "DDDDDD", 0),
        (64, 40, "DDDDDD", 20),
        (64, 40, "DDDDDD", 0),
        (320, 40, "KDSDSS", 30),
        (320, 40, "DSSSSS", 5),
        (320, 40, "DSDSDS", 12),
        (64, 58, "KDSDSD", 8),
        (64, 40, "DSDSDS", 2),
        (64, 40, "DSSSSS", 10),
    ]
    for unit, (a_length, a_lag, order, first_lag) in enumerate(layouts):
        arrangement(600 + 1000 * unit, a_length, a_lag, order, first_lag)
    end = run.length
    run.read(end - 100, model.REG_MEASURED_COUNT)
    run.read(end - 100, model.REG_DROP_BANK_COUNT)
    run.read(end - 100, model.REG_DROP_CUT_COUNT)
    run.read(end - 100, model.REG_DROP_FORMAT_COUNT)
    return run


def build_open_chain():
    # low noise keeps the rate updates of the 128-symbol bursts off their limit
    run = Run("open_chain", 4200, seed=1212, noise=NOISE / 4)
    run.configure(0, 30000)
    planner = BankPlanner(run, start=60, banks=(0, 2))
    notes = run.notes
    doppler = 30000

    # slots valid with Doppler 30000 and no rate
    def burst(time, slot, length, bank, tau, tau_state=0.0, ready=True):
        run.truth[slot] = Slot(tau, doppler / (1 << 28), epoch=time)
        run.write_slot(2, slot, tau=int(round(tau_state * 256)), doppler=doppler, last=time - 1000, valid=1)
        window = time + int(round(tau_state)) - 2 * run.n_lanes
        symbols = run.symbols(length)
        if ready and planner.load(bank, symbols, window - 24) is None:
            raise RuntimeError(f"replica at {time} cannot be loaded in time")
        record = run.burst(time, slot, length, 32, bank, symbols=symbols, offer=window - 200, echo=ready)
        if ready:
            _, _, free = run.window_estimate(record, tau_state)
            planner.free_at[bank] = max(planner.free_at[bank], free)
        return window

    time = 1400
    a_window = burst(time, 90, 320, 0, 0.25, tau_state=0.25)
    a_last = a_window + 2 * run.n_lanes + 320
    burst(a_last - 40 + 2 * run.n_lanes, 91, 128, 1, 0.0, ready=False)
    b_window = a_last - 20
    burst(b_window + 2 * run.n_lanes, 92, 128, 2, float(a_last + 1 - b_window - 2 * run.n_lanes))
    notes.append(f"{time}: slot 90, 320 symbols, measured with its span ending at {a_last}. Slot 91 (bank 1 not "
                 f"ready, window at {a_last - 40}) and slot 92 (window at {b_window}, echo at lag "
                 f"{a_last + 1 - b_window}) both decide at {a_last + 1}: 91 is dropped with DROP_BANK and 92 opens "
                 "with its peak on its first uncut lag.")

    time += 1400
    a_window = burst(time, 93, 320, 0, 0.25, tau_state=0.25)
    a_last = a_window + 2 * run.n_lanes + 320
    burst(a_last - 40 + 2 * run.n_lanes, 94, 128, 1, 0.0, ready=False)
    burst(a_last - 35 + 2 * run.n_lanes, 95, 128, 3, 0.0, ready=False)
    b_window = a_last - 30
    burst(b_window + 2 * run.n_lanes, 96, 128, 2, float(a_last + 1 - b_window - 2 * run.n_lanes))
    notes.append(f"{time}: the same behind slot 93 with three entries deciding at {a_last + 1}: slots 94 and 95 "
                 f"(banks 1 and 3 not ready) dropped with DROP_BANK, slot 96 opening with its echo at lag "
                 f"{a_last + 1 - b_window}.")
    end = time + 1000
    run.length = end
    run.signal = run.signal[:end]
    run.read(end - 60, model.REG_MEASURED_COUNT)
    run.read(end - 60, model.REG_DROP_BANK_COUNT)
    for offset in (0, 4, 8, 12):
        run.read(end - 40, 0x8000 + 16 * 92 + offset)
    return run


def build_context_drop():
    run = Run("context_drop", 5800, seed=1313)
    rng = np.random.RandomState(53)
    run.configure(0, 1000000)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    notes = run.notes
    weak = 80.0
    for slot in (100, 101, 102, 103):
        new_slot(run, rng, slot, 1400)

    def early_offer(time, slot):
        return window_of(run, dict(time=time, tau=run.truth[slot].at(time)[0])) - 700
    notes.append("PEAK_THRESHOLD 1,000,000: every burst ends BELOW_THRESHOLD and its quality shows its combined peak.")

    # a first burst dropped on format while an earlier burst of its context waits to open
    time = 1400
    first = schedule.strong(time, 100, 256, 128, context=4, offer=early_offer(time, 100))
    schedule.strong(time + 500, 101, 256, 64, ready=False, context=4, last=0, fmt=2, echo=False,
                    offer=first["op"].index + 1)
    schedule.strong(time + 900, 101, 256, 128, context=4, first=0, amplitude=weak)
    notes.append(f"{time}: slot 100 alone in context 4, strong, its descriptor offered 700 samples before its window. "
                 "Slot 101's first burst, format 2, follows it at once and is dropped at acceptance; the group's next "
                 f"burst at {time + 900} is weak and starts context 4 afresh.")

    time += 1800
    schedule.strong(time, 102, 256, 128, context=5, last=0, amplitude=AMPLITUDE / 2)
    second = schedule.strong(time + 800, 102, 256, 128, context=5, first=0, offer=early_offer(time + 800, 102))
    schedule.strong(time + 1300, 103, 256, 64, ready=False, context=5, last=0, fmt=2, echo=False,
                    offer=second["op"].index + 1)
    schedule.strong(time + 1700, 103, 256, 128, context=5, first=0, amplitude=weak)
    notes.append(f"{time}: slot 102's group of two in context 5, the second offered 700 samples before its window, "
                 "with slot 103's format 2 first burst right behind it: the second burst of 102 adds to the first, "
                 "and slot 103's next burst starts context 5 afresh.")
    end = time + 2400
    run.length = end
    run.signal = run.signal[:end]
    run.read(end - 60, model.REG_BELOW_THRESHOLD_COUNT)
    run.read(end - 60, model.REG_DROP_FORMAT_COUNT)
    return run


def build_lag_sweep():
    run = Run("lag_sweep", 30000, seed=606, noise=NOISE / 8)
    rng = np.random.RandomState(23)
    run.configure(0, 300)
    # every lag phase once, then peaks on both edges of every lane, whose
    # neighbours lie in two lanes
    lags = [4 * lane + lane % 4 for lane in range(run.n_lanes)] + [4 * run.n_lanes - 1]
    lags += [4 * lane + edge for lane in range(run.n_lanes) for edge in (0, 3)]
    slots = [100 + k for k in range(len(lags))]
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    time = 1400
    for number, (slot, lag) in enumerate(zip(slots, lags)):
        error = float(2 * run.n_lanes - lag)
        new_slot(run, rng, slot, time, delay_error=error)
        length = 128 if lag % 2 else 64
        amplitude = AMPLITUDE
        if number > run.n_lanes:
            # weak echoes make the peak's neighbours sensitive to every product bit
            amplitude = AMPLITUDE / 16
        schedule.strong(time, slot, length, 64 if length == 128 else 32, error=error, amplitude=amplitude)
        time += length + 256
    run.notes.append("Search sweep: each burst's slot predicts it so that its peak falls in a different lane, "
                     "from lag 0 to the last lag, so that every lane and every lag phase finds a peak once; "
                     "then weak peaks on both edges of every lane, so that their neighbours lie in two lanes.")

    # behind a burst whose preamble fills it, a short burst whose first uncut lag
    # is the first lag of each lane in turn, with its peak on that lag
    cut_start = time
    room = time + 500 * run.n_lanes
    if room > run.length:
        more = run.rng.normal(0.0, NOISE / 8, size=(room - run.length, 2))
        run.signal = np.vstack([run.signal, more])
        run.length = room
    for lane in range(1, run.n_lanes):
        first_slot = 170 + 2 * (lane - 1)
        second_slot = first_slot + 1
        new_slot(run, rng, first_slot, time, index=time - 600)
        first = schedule.strong(time, first_slot, 128, 128)
        first_last = first["window"] + 4 * run.n_lanes - 1 + 128
        cut = 4 * lane
        error = float(2 * run.n_lanes - cut)
        tau = float(rng.randint(3, 6)) + 0.15
        second_window = first_last + 1 - cut
        second_time = second_window + 2 * run.n_lanes - int(round(tau + error))
        new_slot(run, rng, second_slot, second_time, delay_error=error, tau=tau, index=time - 600)
        schedule.strong(second_time, second_slot, 64, 32, error=error)
        time = second_time + 260
    run.notes.append(f"{cut_start} to {time}: behind a burst whose preamble is the whole burst, a short burst "
                     "whose first uncut lag is the first lag of lane 1, 2 and so on to the last lane, and whose "
                     "peak lies on that lag, so that the lag meets the first sample after the opening; its "
                     "preamble search ends while the first burst's extension still runs.")
    end = time + 500
    run.length = end
    run.signal = run.signal[:end]
    run.read(end - 40, model.REG_MEASURED_COUNT)
    return run


def build_revb_workload():
    run = Run("revb_workload", 30000, seed=808, revision="B")
    rng = np.random.RandomState(37)
    run.configure(0, 30000)
    slots = list(range(8, 16))
    early_slots = {9: (23, 0), 17: (24, 20), 25: (25, 2 * N_LANES - 1)}
    for slot in slots + [23, 24, 25]:
        tau = rng.uniform(2.0, 9.0)
        if slot in (23, 24, 25):
            tau = 4.0 + rng.uniform(0.05, 0.4)
        run.truth[slot] = Slot(tau, rng.uniform(-0.008, 0.008), rng.uniform(-1e-9, 1e-9))
    planner = BankPlanner(run, start=40)
    seen = set()
    time = 1400
    pilot_bursts = 0
    for k in range(34):
        if k in early_slots:
            slot, early = early_slots[k]
            error = -float(early)
        else:
            slot = slots[k % len(slots)]
            error = rng.uniform(-3.0, 3.0)
        # the burst ahead of an early one is long and has pilots, so that they bound the next window
        ahead = (k + 1) in early_slots
        length = int(rng.choice([512, 768, 1024] if ahead else [64, 128, 256, 320, 512, 768, 1024]))
        preamble = int(rng.choice([p for p in (32, 64, 96, 128) if p <= length]))
        fmt = 1 if ahead or rng.uniform() < 0.6 else 0
        if slot not in seen:
            seen.add(slot)
            state = run.slot_state(slot, time - 1000, delay_error=error, doppler_error=rng.uniform(-3e-5, 3e-5))
            run.write_slot(2, slot, **state)
            predicted = run.truth[slot].at(time)[0] + error
        else:
            predicted = run.truth[slot].at(time)[0]
        window = time + int(round(predicted)) - 2 * run.n_lanes
        bank = planner.pick()
        candidates = [length] + [shorter for shorter in (512, 256, 128, 64) if shorter < length and not ahead]
        for length in candidates:
            symbols = run.symbols(length)
            if planner.load(bank, symbols, window - 24) is not None:
                break
        else:
            raise RuntimeError(f"replica of the burst at {time} cannot be loaded in time")
        preamble = min(preamble, length)
        carrier = int(rng.randint(0x3000, 0x5000))
        record = run.burst(time, slot, length, preamble, bank, carrier=carrier, symbols=symbols, offer=window - 200,
                           fmt=fmt)
        _, _, free = run.window_estimate(record, predicted)
        planner.free_at[bank] = free
        pilot_bursts += int(record["span"] > length)
        time += record["span"] + 64
    end = time + 600
    run.length = end
    run.signal = np.vstack([run.signal, run.rng.normal(0.0, NOISE, size=(max(0, end - run.signal.shape[0]), 2))])[:end]
    run.read(40, model.HOST_ID)
    run.read(end - 60, model.REG_MEASURED_COUNT)
    run.read(end - 60, model.REG_STATUS)
    run.read(end - 60, model.REG_REPLICA_CONTROL)
    for slot in (8, 23, 25):
        for offset in (0, 4, 8, 12):
            run.read(end - 40, 0x8000 + 16 * slot + offset)
    run.notes.append(f"Sustained workload of revision B: bursts of format 0 and 1 back to back with 64-sample guards "
                     f"after each burst's span, {pilot_bursts} of them with pilot blocks. Slots 23, 24 and 25 start "
                     f"with states predicting early by 0, 20 and {2 * N_LANES - 1} samples behind a burst with "
                     "pilots, whose span bounds their windows.")
    return run


def build_revb_edges():
    run = Run("revb_edges", 16000, seed=909, revision="B")
    rng = np.random.RandomState(41)
    run.configure(0, 30000)
    run.read(36, model.HOST_ID)
    for slot, tau in ((130, 5.2), (131, 4.1), (132, 6.2), (133, 3.0), (134, 7.35), (135, 4.25), (136, 5.1),
                      (137, 5.6), (138, 4.4)):
        new_slot(run, rng, slot, 1400, tau=tau)
    planner = BankPlanner(run, start=60)
    schedule = Scheduler(run, rng, planner)
    notes = run.notes

    def start_of(record):
        return record["time"] + int(round(record["tau"]))

    # three pilots and a burst whose echo follows the span at once
    time = 1400
    a = schedule.strong(time, 130, 1024, 64, fmt=1)
    a_last = start_of(a) + a["span"]
    b_time = a_last + 1 - int(math.floor(run.truth[131].tau))
    schedule.strong(b_time, 131, 256, 64)
    notes.append(f"{time}: slot 130, format 1, 1,024 symbols with three pilots, span {a['span']}. At {b_time} slot "
                 "131's echo starts one sample after that span, and its window opens on that sample: the peak is "
                 "the first uncut lag, with the early sample taken as 0 and no interpolation.")

    # a window that only the pilot keeps shut
    time = b_time + 900
    c = schedule.strong(time, 132, 512, 96, fmt=1)
    c_last = start_of(c) + c["span"]
    d_window = c_last - 4 * run.n_lanes - 5
    d_time = d_window + 2 * run.n_lanes - int(round(run.truth[133].tau))
    schedule.strong(d_time, 133, 128, 32, echo=False)
    notes.append(f"{time}: slot 132, format 1, 512 symbols, one pilot. Slot 133's window at {d_window} ends inside "
                 "the 16 samples that the pilot adds to the span: DROP_CUT frees its bank.")

    # a burst that ends where a pilot would follow
    time = d_time + 900
    f = schedule.strong(time, 135, 256, 64, fmt=1, trailing=True)
    f_end = start_of(f) + f["span"]
    g_time = f_end + model.PILOT_LENGTH - int(math.floor(run.truth[136].tau))
    schedule.strong(g_time, 136, 128, 32)
    notes.append(f"{time}: slot 135, format 1, 256 symbols: no pilot inside, and the one sent after the last data "
                 f"symbol is outside the burst. Slot 136's echo follows that pilot at {g_time} and its window opens "
                 "on the sample after the 256 symbols, with its peak 15 lags behind the first uncut lag.")

    # reserved formats
    time = g_time + 700
    for fmt, length, preamble in ((2, 256, 64), (3, 256, 64), (1, 64, 128)):
        schedule.strong(time, 137, length, preamble, ready=False, fmt=fmt, echo=False)
        time += 300
    notes.append(f"{time - 900} to {time}: formats 2 and 3, and format 1 with a 128-sample preamble in a 64-symbol "
                 "burst: DROP_FORMAT.")

    # pilots before the last segment, a carrier off the reference, and the last pilot of a 768-symbol burst
    schedule.strong(time, 134, 320, 64, fmt=1, carrier=0x3400)
    time += 320 + 16 + 500
    schedule.strong(time, 138, 768, 128, fmt=1, carrier=0x4C00)
    time += 768 + 32 + 500
    schedule.strong(time, 137, 1024, 32, fmt=0)
    notes.append("Then format 1 with 320 symbols (a pilot ahead of the last segment) and 768 symbols (two pilots), "
                 "carriers off the reference, and a 1,024-symbol burst of format 0.")
    time += 1024 + 500
    end = time
    run.length = end
    run.signal = run.signal[:end]
    for reg in (model.REG_MEASURED_COUNT, model.REG_DROP_CUT_COUNT, model.REG_DROP_FORMAT_COUNT,
                model.REG_REPLICA_CONTROL):
        run.read(end - 60, reg)
    for offset in (0, 4, 8, 12):
        run.read(end - 40, 0x8000 + 16 * 130 + offset)
    return run


RUNS = {
    "workload": build_workload,
    "combining": build_combining,
    "drops": build_drops,
    "host_race": build_host_race,
    "host_reset_edges": build_host_reset_edges,
    "host_reset_read": build_host_reset_read,
    "slot_overwrite": build_slot_overwrite,
    "backpressure": build_backpressure,
    "cut_claim": build_cut_claim,
    "open_chain": build_open_chain,
    "late_predictions": build_late_predictions,
    "open_first_lag": build_open_first_lag,
    "cut_after_claim": build_cut_after_claim,
    "context_drop": build_context_drop,
    "reset_tracker": build_reset_tracker,
    "reset_host": build_reset_host,
    "lag_sweep": build_lag_sweep,
    "revb_workload": build_revb_workload,
    "revb_edges": build_revb_edges,
    "revb_drops": lambda: build_drops("B"),
    "revb_host_race": lambda: build_host_race("B"),
    "revb_reset_tracker": lambda: build_reset_tracker("B"),
    "same_slot": build_same_slot,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    total = 0
    for name in args.runs:
        run = RUNS[name]()
        run.simulate()
        run.emit(os.path.join(args.out, name))
        statuses = {}
        for burst in run.results:
            key = model.STATUS_NAMES[burst.status]
            statuses[key] = statuses.get(key, 0) + 1
        total += run.length
        print(f"{name}: {run.length} samples, {len(run.descriptors)} bursts, {len(run.results)} measurements, "
              + ", ".join(f"{key} {value}" for key, value in sorted(statuses.items())))
    print(f"total samples {total}")


if __name__ == "__main__":
    main()
