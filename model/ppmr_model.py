"""Bit-exact reference model of the ppmr_rx slot datapath and frequency loop."""

import math
from dataclasses import dataclass, replace

import numpy as np

# Edges after slot 15 at the input register (E0)
DECIDE_EDGE = 6
UPDATE_EDGE = 12
# First sample cycle at the pins that uses a symbol's new frequency, counted
# from the cycle in which its slot 15 was on the pins
FREQ_LATENCY = 15
DATA_SLOTS = 16


def _round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


QUARTER = [_round_half_away(127 * math.sin(2 * math.pi * (a + 0.5) / 256)) for a in range(64)]


def sine(i):
    quadrant = (i >> 6) & 3
    a = i & 63
    if quadrant == 0:
        return QUARTER[a]
    if quadrant == 1:
        return QUARTER[63 - a]
    if quadrant == 2:
        return -QUARTER[a]
    return -QUARTER[63 - a]


SIN = np.array([sine(i) for i in range(256)], dtype=np.int64)
COS = np.array([sine((i + 64) & 255) for i in range(256)], dtype=np.int64)
RECIPROCAL = [4096 // (m + 1) for m in range(64)]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Config:
    """The smp copy of the configuration set, in register terms."""
    track_en: int = 1
    freq_init: int = 0
    kp_shift: int = 4
    ki_shift: int = 8
    metric_scale: int = 64
    lock_thresh: int = 64

    @staticmethod
    def from_registers(regs):
        return Config(track_en=regs[0x004] & 1,
                      freq_init=regs[0x008] & 0xFFFF,
                      kp_shift=regs[0x00C] & 0xF,
                      ki_shift=(regs[0x00C] >> 8) & 0xF,
                      metric_scale=regs[0x010] & 0xFF,
                      lock_thresh=regs[0x014] & 0xFFF)


# Lanes and sample words

def unpack_lanes(word):
    """96-bit sample word to (I, Q) arrays of eight signed 6-bit values."""
    i_part = np.empty(8, dtype=np.int64)
    q_part = np.empty(8, dtype=np.int64)
    for k in range(8):
        i_part[k] = to_signed(word >> (12 * k), 6)
        q_part[k] = to_signed(word >> (12 * k + 6), 6)
    return i_part, q_part


def pack_lanes(i_part, q_part):
    word = 0
    for k in range(8):
        word |= (int(i_part[k]) & 63) << (12 * k)
        word |= (int(q_part[k]) & 63) << (12 * k + 6)
    return word


# Slot arithmetic

def slot_sums(word, phase_base, freq, segments):
    """Segment sums (ZI, ZQ) of one slot, lane k rotated by phase_base + k*freq."""
    i_part, q_part = unpack_lanes(word)
    theta = (phase_base + np.arange(8, dtype=np.int64) * freq) & 0xFFFF
    index = theta >> 8
    s = SIN[index]
    c = COS[index]
    i_rot = (i_part * c + q_part * s) >> 3
    q_rot = (q_part * c - i_part * s) >> 3
    length = 8 // segments
    shift = int(math.log2(length)) - 1
    zi = [int(i_rot[j * length:(j + 1) * length].sum()) >> shift for j in range(segments)]
    zq = [int(q_rot[j * length:(j + 1) * length].sum()) >> shift for j in range(segments)]
    return zi, zq


def slot_energy(zi, zq):
    return sum((a * a + b * b) >> 8 for a, b in zip(zi, zq))


def decide(energies):
    best = energies[0]
    decision = 0
    for k in range(1, DATA_SLOTS):
        if energies[k] > best:
            best = energies[k]
            decision = k
    return decision, best


def metrics(energies, emax, scale):
    if emax == 0:
        return [0] * DATA_SLOTS
    shift = 16 - emax.bit_length()
    m = ((emax << shift) >> 10) & 63
    r = RECIPROCAL[m]
    result = []
    for energy in energies:
        x = ((energy << shift) >> 8) & 0xFF
        result.append(min(63, (x * r * scale) >> 14))
    return result


def discriminator(zi, zq):
    x = 0
    for j in range(len(zi) - 1):
        x += zq[j + 1] * zi[j] - zi[j + 1] * zq[j]
    return saturate(x >> 10, 12)


@dataclass
class LoopState:
    freq: int = 0
    integrator: int = 0
    lock_count: int = 0

    @property
    def lock(self):
        return 1 if self.lock_count == 8 else 0


def loop_update(state, e, config):
    """One symbol's loop update; returns the new state."""
    new = replace(state)
    if config.track_en:
        p = (e * 256) >> config.kp_shift
        g = (e * 256) >> config.ki_shift
        new.integrator = saturate(state.integrator + g, 24)
        new.freq = (config.freq_init + ((new.integrator + p) >> 8)) & 0xFFFF
    if abs(e) < config.lock_thresh:
        new.lock_count = min(8, state.lock_count + 1)
    else:
        new.lock_count = 0
    return new


def load_frequency(config):
    return LoopState(freq=config.freq_init, integrator=0, lock_count=0)


def pack_record(decision, metric_list):
    word = decision << 96
    for k, value in enumerate(metric_list):
        word |= value << (6 * k)
    return word


# Cycle-by-cycle receiver

@dataclass
class Symbol:
    index: int
    end_cycle: int          # cycle in which slot 15 was on the pins
    decision: int
    metrics: list
    record: int
    e: int = 0
    freq: int = 0
    integrator: int = 0
    lock: int = 0
    decide_config: Config = None
    update_config: Config = None


class Receiver:
    """Runs a stream of pin cycles through the smp datapath.

    cycles: sequence of (valid, start, data) for every smp_clk cycle.
    events: dict cycle -> list of (kind, Config, load). "config" makes the
        set the smp copy from that cycle on and, with load, restarts the loop.
        "halt" is the cycle at which smp_rst_n is asserted: everything in
        flight is lost and samples are ignored. "reset" is the first cycle
        taken after the release, with the set the smp side then holds.
    choose: optional hook (kind, symbol, cycle, default_config) -> Config that
        picks the configuration a decision ("decide") or loop update
        ("update") sees, for runs where a set's capture cycle is uncertain.
    """

    def __init__(self, segments, config=None):
        assert segments in (2, 4)
        self.segments = segments
        self.config = config or Config()
        self.symbols = []
        self.loop_trace = []
        self._clear()

    def _clear(self):
        self.halted = False
        self.phase = 0
        self.derotator_freq = self.config.freq_init
        self.loop = load_frequency(self.config)
        self.in_symbol = False
        self.slot = 0
        self.sums = []
        self.pending = []       # (cycle, kind, symbol)

    def run(self, cycles, events=None, choose=None, first=0, stop=None):
        """Runs cycles first to stop (all that remain by default)."""
        events = events or {}
        stop = len(cycles) if stop is None else stop
        for cycle in range(first, stop):
            self._cycle(cycle, cycles[cycle], events, choose)
        for index, symbol in enumerate(self.symbols):
            symbol.index = index
        return self.symbols

    def rotation(self, cycle):
        """Phase base and frequency word that a valid slot in cycle would be derotated with.

        Call after the cycles before it have run.
        """
        freq = self.derotator_freq
        for due, kind, symbol in self.pending:
            if due == cycle and kind == "apply":
                freq = symbol.freq
        return self.phase, freq

    def _cycle(self, cycle, line, events, choose):
        valid, start, data = line
        for kind, value, load in events.get(cycle, []):
            if kind == "halt":
                undecided = {id(symbol) for _, what, symbol in self.pending if what == "decide"}
                self.symbols = [s for s in self.symbols if id(s) not in undecided]
                self.halted = True
                self.pending = []
            elif kind == "reset":
                self.config = value
                self._clear()
                self.loop_trace.append((cycle, self.loop.freq, 0))
            elif kind == "config":
                self.config = value
                if load:
                    self.loop = load_frequency(value)
                    self.derotator_freq = value.freq_init
                    self.loop_trace.append((cycle, self.loop.freq, self.loop.lock))
        if self.halted:
            return
        self._pipeline(cycle, choose)
        if valid:
            self._sample(cycle, start, data)

    def _pipeline(self, cycle, choose):
        keep = []
        for due, kind, symbol in self.pending:
            if due != cycle:
                keep.append((due, kind, symbol))
                continue
            config = self.config
            if choose is not None and kind in ("decide", "update"):
                config = choose(kind, symbol, cycle, config)
            if kind == "decide":
                self._decide(symbol, config)
            elif kind == "update":
                self._update(symbol, config)
            elif kind == "apply":
                self.derotator_freq = symbol.freq
        self.pending = keep

    def _sample(self, cycle, start, data):
        zi, zq = slot_sums(data, self.phase, self.derotator_freq, self.segments)
        self.phase = (self.phase + 8 * self.derotator_freq) & 0xFFFF
        if start:
            self.in_symbol = True
            self.slot = 0
            self.sums = []
        if not self.in_symbol:
            return
        if self.slot < DATA_SLOTS:
            self.sums.append((zi, zq))
            self.slot += 1
            if self.slot == DATA_SLOTS:
                symbol = Symbol(index=0, end_cycle=cycle, decision=0,
                                metrics=[], record=0)
                symbol.sums = self.sums
                self.symbols.append(symbol)
                self.pending.append((cycle + DECIDE_EDGE, "decide", symbol))
                self.pending.append((cycle + UPDATE_EDGE, "update", symbol))
                self.pending.append((cycle + FREQ_LATENCY, "apply", symbol))
                self.in_symbol = False

    def _decide(self, symbol, config):
        energies = [slot_energy(zi, zq) for zi, zq in symbol.sums]
        symbol.energies = energies
        symbol.decision, emax = decide(energies)
        symbol.metrics = metrics(energies, emax, config.metric_scale)
        symbol.record = pack_record(symbol.decision, symbol.metrics)
        symbol.decide_config = config

    def _update(self, symbol, config):
        zi, zq = symbol.sums[symbol.decision]
        symbol.e = discriminator(zi, zq)
        self.loop = loop_update(self.loop, symbol.e, config)
        symbol.freq = self.loop.freq
        symbol.integrator = self.loop.integrator
        symbol.lock = self.loop.lock
        symbol.update_config = config
        self.loop_trace.append((symbol.end_cycle + UPDATE_EDGE, symbol.freq, symbol.lock))


# Input generation

def make_stream(rng, symbol_plan, offset, amplitude=(26.0, 26.0), noise=1.0, walk=0.001, leak=0.0):
    """Cycles of a PPM stream with a rotating, phase-walking carrier.

    symbol_plan is a list of (kind, argument): ("symbol", spacing) sends a
    symbol whose data slots are followed by spacing-16 guard slots,
    ("idle", n) adds n cycles with sample_valid low, ("junk", n) adds n valid
    noise slots without sample_start, ("abort", n) sends n data slots of a
    symbol that the next sample_start cuts off, ("gapped", n) sends a full
    symbol with n idle cycles inside its data slots. The carrier turns by
    offset (2^-16 cycles per sample) on every valid sample and walks
    randomly. Each pulse has an amplitude drawn from the amplitude range and
    leaks up to the given fraction of it into a neighbouring slot, as a
    pulse off the slot grid does. Returns (cycles, pulse slot of every full
    symbol).
    """
    cycles = []
    sent = []
    state = {"phase": rng.uniform(0, 2 * math.pi), "n": 0}

    def slot(pulse):
        """pulse is the amplitude of this slot's share of the pulse"""
        n = state["n"] + np.arange(8)
        walk_steps = np.cumsum(rng.normal(0.0, walk, 8))
        phase = state["phase"] + 2 * math.pi * offset * (n - state["n"]) / 65536 + walk_steps
        value = rng.normal(0.0, noise, 8) + 1j * rng.normal(0.0, noise, 8)
        if pulse:
            value = value + pulse * np.exp(1j * phase)
        state["phase"] = phase[-1] + 2 * math.pi * offset / 65536
        state["n"] += 8
        i_part = np.clip(np.rint(value.real), -32, 31).astype(np.int64)
        q_part = np.clip(np.rint(value.imag), -32, 31).astype(np.int64)
        return pack_lanes(i_part, q_part)

    for kind, argument in symbol_plan:
        if kind == "idle":
            cycles.extend([(0, 0, 0)] * argument)
        elif kind == "junk":
            for _ in range(argument):
                cycles.append((1, 0, slot(0.0)))
        elif kind == "blank":
            for k in range(DATA_SLOTS + 4):
                cycles.append((1, 1 if k == 0 else 0, 0))
            sent.append(0)
        elif kind in ("symbol", "abort", "gapped"):
            pulse = int(rng.integers(16))
            strength = rng.uniform(*amplitude)
            share = rng.uniform(0.0, leak)
            neighbour = pulse + 1 if pulse < 15 else pulse - 1
            level = [0.0] * DATA_SLOTS
            level[pulse] = strength * (1.0 - share)
            level[neighbour] = strength * share
            data_slots = argument if kind == "abort" else DATA_SLOTS
            gap_at = int(rng.integers(1, 15)) if kind == "gapped" else -1
            for k in range(data_slots):
                if k == gap_at:
                    cycles.extend([(0, 0, 0)] * argument)
                cycles.append((1, 1 if k == 0 else 0, slot(level[k])))
            if kind == "symbol":
                for _ in range(argument - DATA_SLOTS):
                    cycles.append((1, 0, slot(0.0)))
                sent.append(pulse)
            elif kind == "gapped":
                for _ in range(4):
                    cycles.append((1, 0, slot(0.0)))
                sent.append(pulse)
    return cycles, sent
