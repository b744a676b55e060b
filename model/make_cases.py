#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import copy
import itertools
import math
import os
import sys
from collections import defaultdict
from dataclasses import fields, replace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ppmr_model import (DECIDE_EDGE, UPDATE_EDGE, Config, Receiver, make_stream,  # noqa: E402
                        pack_lanes)

# Registers
CTRL, FREQ_INIT, LOOP_GAIN, METRIC_SCALE, LOCK_THRESH, BURST = 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018
RESET_VALUES = {CTRL: 0x1, FREQ_INIT: 0x0, LOOP_GAIN: 0x804, METRIC_SCALE: 0x40, LOCK_THRESH: 0x40, BURST: 0x0}

# Signal and loop settings found by running the model: from 480 LSB off,
# both segment counts lock within 50 symbols; four segments see more
# discriminator noise and drop lock now and then.
OFFSET = -480
AMPLITUDE = (20.0, 30.0)
LEAK = 0.45
NOISE = 1.0
WALK = 0.001
TUNED_GAIN = 0x302          # KP_SHIFT 2, KI_SHIFT 3
TUNED_THRESH = 64
MATCHED_FREQ = OFFSET & 0xFFFF
SEED = 20240611

# Shared stream: regular symbols, then an irregular framing section and the
# integrator section
REGULAR_SYMBOLS = 1024
SYMBOL_CYCLES = 20
FRAMING_LINE = REGULAR_SYMBOLS * SYMBOL_CYCLES

# Integrator section: each pulse turns by a fixed step (radians)
# against the derotation that the model predicts for it, so e keeps one sign
# and the integrator runs into its limit, first upwards, then downwards.
# Entries are (symbols, step, samples per step). The last two entries turn
# each pair of samples, a segment at SEGMENTS 4, a quarter turn ahead of the
# pair before it. The three cross products then add up to more than 2^21 and
# e saturates, at +2047 and then at -2048. At SEGMENTS 2 no input reaches that
# limit, because the single cross product stays below 2^21 for any samples.
LIMIT_GAIN = 0x008          # KP_SHIFT 8, KI_SHIFT 0
LIMIT_CONFIG = Config(kp_shift=8, ki_shift=0)
LIMIT_PLAN = [(50, math.pi / 8, 1), (70, -math.pi / 8, 1), (10, math.pi / 2, 2), (10, -math.pi / 2, 2)]
LIMIT_AMPLITUDE = 28.0

# Frequency word loaded with the loop off in the track_hold run
HOLD_OFFSET = 800
HOLD_FREQ = (MATCHED_FREQ + HOLD_OFFSET) & 0xFFFF

# Program chunk kinds, as the testbench reads them
PLAY, IDLE, PAUSE, JUNK, HOLD = 0, 1, 2, 3, 4

# Timed items of a run, carried out in order by the testbench
(DROP_RANGE, DROP_EPOCH, LOOP_CHECK, ZERO_CHECK, PAUSED, RESUME, WRITES,
 SMP_RESET, DEC_RESET, STALL, READ_BURST, HCLK_CUT, DEC_STEP, DROP_STEP, DROP_BURST) = range(1, 16)
WRITE_AND_WAIT, HCLK_RESET_AND_WRITE, CAPTURE = 1, 2, 3

# Outcome sets of an expected record
ARRIVE, DROPPED, LOST = 1, 2, 4

# Configuration file layout
LIST_BASE, LIST_WORDS, LISTS = 32, 16, 4
ITEM_BASE, ITEM_WORDS, ITEMS = 96, 4, 128
CHUNK_BASE = ITEM_BASE + ITEM_WORDS * ITEMS
P_CHUNKS, P_ITEMS, P_RANDOM_READY, P_STATIC_TEST_CLK, P_END = 0, 1, 2, 3, 4

# Push of a record into the FIFO: after the decision, before the next symbol's energies
PUSH_FIRST, PUSH_LAST = DECIDE_EDGE + 1, SYMBOL_CYCLES + 5
# Edge counts below start at the edge that takes line 0. Line end_cycle is
# taken at E0, the record is set at E25 and the FIFO takes it at E26.
PUSH_EDGE = 27

# FIFO depth, and the edges after a dec reset at which each side takes up again
FIFO_DEPTH = 4
SMP_RESUME_EDGE = 16        # smp_clk edges after dec_rst_n rises, first push kept
DEC_RESUME_EDGE = 17        # dec_clk edges after dec_rst_n rises, first pop
SMP_BLOCK_EDGE = 3          # smp_clk edges after dec_rst_n falls, first push counted as dropped
POINTER_EDGES = 4           # smp_clk edges from a pop to the first push that its space takes

# Decoder clock in steps: one rising edge every STEP_CYCLES lines, at lines n
# with (n + 1) % STEP_CYCLES == STEP_PHASE
STEP_CYCLES = 40
STEP_PHASE = 8
STEP_EDGES = 30
WINDOW = 48                 # cycles in which a written set may be captured

# Loop state as the status snapshot takes it: a symbol's update loads the lock
# count at E12 and the frequency word at E13, so a snapshot taken at E13
# holds the new LOCK with the old FREQ_WORD.
LOCK_EDGE = UPDATE_EDGE
WORD_EDGE = UPDATE_EDGE + 1

# smp_clk periods of the speed grades and the hclk period, in ps
GRADES_PS = (12500, 10000)
HCLK_PS = 20000

# After an smp reset the hclk side sends the set again with the load flag.
# From the release of smp_rst_n the reset synchronizer takes up to 2 smp_clk
# cycles, the hclk side sees the release and raises the request within
# 4 hclk cycles, and the smp side captures the set and restarts the loop
# within 4 more smp_clk cycles. With no other set in transit the restart
# edge thus comes less than 4 hclk + 6 smp_clk cycles after the release:
# 155 ns or 12.4 lines at 12.5 ns, 140 ns or 14 lines at 10 ns.
RESEND_LINES = max(math.ceil((4 * HCLK_PS + 6 * period) / period) for period in GRADES_PS)

# A set cut by hresetn. The bench drops hresetn 1 ns after the set's request
# rises, at most 4 hclk cycles after the line of the cut is driven, and an smp
# edge that takes the request captures the held set two edges later. Past
# this many lines the set has been captured or never will be. The cut comes
# CUT_DELAY lines after the loop check before it, whose reads take up to 26
# hclk cycles (52 lines at 10 ns), and the bench fails if it starts late.
CUT_LINES = max(math.ceil((4 * HCLK_PS + 1000 + 2 * period) / period) for period in GRADES_PS) + 1
CUT_DELAY = 60

# Two bursts of back-to-back DROP_COUNT reads while the stepped dec reset
# drops every other symbol, from this many lines after the FIFO takes up again
DROP_READS = 60
DROP_READS_AFTER = 40

# A loop check this many lines after each LOCK change of the acquisition run
# reads FREQ_WORD and then STATUS about 200 ns after the change, inside the
# first snapshot period that carries the new LOCK in most phases at both
# grades.
LOCK_CHECK_LINES = 6


class Program:
    """What a testbench run drives, and the matching model input."""

    def __init__(self, stream, registers=None):
        self.stream = stream
        self.chunks = []
        self.lines = []
        self.events = defaultdict(list)
        self.params = {}
        self.lists = [[] for _ in range(LISTS)]
        self.items = []
        self.registers = dict(RESET_VALUES)
        self.registers.update(registers or {})
        self.initial = Config.from_registers(self.registers)
        self.lists[0] = sorted((registers or {}).items())
        self.bursts = []
        self.cuts = []
        # Lines between which a loop restart or reset that the model puts at
        # a cycle really happens, where the handshakes decide the edge
        self.spans = {}
        self.held_lines = set()

    @property
    def cycle(self):
        return len(self.lines)

    def play(self, first_line, count, junk=False):
        kind = JUNK if junk else PLAY
        last = self.chunks[-1] if self.chunks else None
        if last and last[0] == kind and last[2] + last[1] == first_line:
            self.chunks[-1] = (kind, last[1] + count, last[2])
        else:
            self.chunks.append((kind, count, first_line))
        for n in range(count):
            valid, start, data = self.stream[first_line + n]
            self.lines.append((valid, 0 if junk else start, data))

    def play_symbols(self, first, count):
        for symbol in range(first, first + count):
            self.play((symbol % REGULAR_SYMBOLS) * SYMBOL_CYCLES, SYMBOL_CYCLES)

    def idle(self, count):
        self.chunks.append((IDLE, count, 0))
        self.lines.extend([(0, 0, 0)] * count)

    def item(self, kind, a=0, b=0, at=None):
        self.items.append((self.cycle if at is None else at, len(self.items), kind, a, b))

    def pause(self, action, writes, registers=None, index=1):
        """Holds the stream while the testbench writes list index.

        The loop restarts when the set carries the load-frequency flag, which
        a FREQ_INIT write or an hclk reset raises.
        """
        self.chunks.append((PAUSE, 0, 0))
        self.item(PAUSED, action, index)
        self.lists[index] = list(writes)
        if registers is not None:
            self.registers = dict(registers)
        self.registers.update(writes)
        config = Config.from_registers(self.registers)
        load = action == HCLK_RESET_AND_WRITE or any(address == FREQ_INIT for address, _ in writes)
        self.events[self.cycle].append(("config", config, load))
        self.spans[self.cycle] = (self.cycle - 1, self.cycle)

    def burst(self, at, index, writes):
        """Back-to-back writes at cycle at, captured somewhere in the window."""
        self.lists[index] = list(writes)
        self.item(WRITES, index, at=at)
        prefixes = [Config.from_registers(self.registers)]
        for address, data in writes:
            self.registers[address] = data
            prefixes.append(Config.from_registers(self.registers))
        self.bursts.append((at, prefixes, WINDOW))
        self.events[at + WINDOW].append(("config", prefixes[-1], False))

    def cut(self, index, writes, at):
        """Writes list index at cycle at, then hresetn falls while its set is
        in transit.

        hresetn resets the held set, so the smp side may capture the set
        with any of its fields at the reset value, or not at all. Until the
        default set after the release, the smp copy is then the set before
        the write or one of those mixes. The load flag is the written set's.
        """
        self.lists[index] = list(writes)
        self.item(HCLK_CUT, index, at=at)
        sent = Config.from_registers({**self.registers, **dict(writes)})
        default = Config.from_registers(RESET_VALUES)
        names = [f.name for f in fields(Config) if getattr(sent, f.name) != getattr(default, f.name)]
        mixes = []
        for count in range(len(names) + 1):
            for chosen in itertools.combinations(names, count):
                mixes.append(replace(sent, **{name: getattr(default, name) for name in chosen}))
        self.cuts.append((at, Config.from_registers(self.registers), mixes))

    def smp_reset(self, hold, next_symbol):
        """Asserts smp_rst_n before the edge of the current cycle for hold edges.

        The stream goes on during the reset, with a sample_start in it, and
        the first sample_start after it is on the third edge after the
        release, with next_symbol.
        """
        at = self.cycle
        self.item(SMP_RESET, hold)
        self.events[at].append(("halt", None, None))
        self.spans[at] = (at - 1, at)
        self.play(next_symbol * SYMBOL_CYCLES - hold - 6, hold)
        self.play(next_symbol * SYMBOL_CYCLES - 6, 2, junk=True)
        self.events[self.cycle].append(("reset", Config.from_registers(self.registers), True))
        # Released between the edges that take the last line of the hold and
        # the first junk line, so the restart comes within RESEND_LINES lines
        # of the edge that takes the last line of the hold.
        self.spans[self.cycle] = (self.cycle - 3, self.cycle - 3 + RESEND_LINES)
        return at

    def capture(self, line, burst):
        """Holds line on the bus through a capture with the BURST register at burst.

        The smp domain takes the line once per smp pulse, and the model sees
        exactly those edges. Nothing of an earlier symbol may be due after
        this point except its FIFO push, because the dut's smp domain runs
        idle for an unknown number of edges around the capture.
        """
        pulses = min(2, burst & 3)
        self.chunks.append((HOLD, pulses, line))
        self.item(PAUSED, CAPTURE, burst)
        self.item(RESUME)
        for _ in range(pulses):
            self.held_lines.add(self.cycle)
            self.lines.append(self.stream[line])

    def sorted_items(self):
        return [(at, kind, a, b) for at, _, kind, a, b in sorted(self.items)]


# Model runs

def decide_cycle(symbol):
    return symbol.end_cycle + DECIDE_EDGE


def update_cycle(symbol):
    return symbol.end_cycle + UPDATE_EDGE


def restart_spans(program):
    """Spans of the loop restarts: frequency loads and smp reset releases."""
    return [program.spans[cycle] for cycle, events in program.events.items()
            for kind, _, load in events if kind == "reset" or (kind == "config" and load)]


def restart_wins(program, choose=None):
    """The configuration that a decision or loop update sees, where a restart
    on a symbol's lock edge wins over the symbol's update.

    The tracker then discards the whole update, while the model applies it
    after the restart. The model therefore runs that update with the loop
    off and the lock count cleared, which leaves the restarted loop as it is.
    """
    exact = set()
    for cycle, events in program.events.items():
        for kind, _, load in events:
            if (kind == "reset" or (kind == "config" and load)) and program.spans[cycle] == (cycle, cycle):
                exact.add(cycle)

    def pick(kind, symbol, cycle, default):
        config = default if choose is None else choose(kind, symbol, cycle, default)
        if kind == "update" and cycle in exact:
            return replace(config, track_en=0, lock_thresh=0)
        return config
    return pick


def run_model(program, segments, choose=None):
    receiver = Receiver(segments, program.initial)
    return receiver.run(program.lines, program.events, restart_wins(program, choose))


def candidates(program, segments):
    """Every outcome of the bursts and cut sets that the specification allows,
    without repeats.

    The set written by a burst reaches the smp side at an unknown cycle of
    its window, and a later write of the burst may come in a later set, so
    each decision and loop update inside the window sees one of the burst's
    prefixes, never an earlier one than the event before it. A cut set is
    either never captured, or one of its mixes is captured in its window and
    held after it, like a burst of one write.

    Returns the outcomes and, for each, a mask with bit c set when it can
    also come from a run in which cut c is never captured. The bench keeps
    only those outcomes when no smp_clk edge can have taken the cut's request.
    """
    results = {}
    uncut = defaultdict(int)
    for mixes in itertools.product(*([None] + mixes for _, _, mixes in program.cuts)):
        bursts = list(program.bursts)
        events = defaultdict(list, {cycle: list(items) for cycle, items in program.events.items()})
        mask = 0
        for number, ((at, before, _), mix) in enumerate(zip(program.cuts, mixes)):
            if mix is None:
                mask |= 1 << number
            else:
                bursts.append((at, [before, mix], CUT_LINES))
                events[at + CUT_LINES].append(("config", mix, False))
        if bursts:
            keys = window_candidates(program, segments, bursts, events, results)
        else:
            symbols = run_model(program, segments)
            keys = [tuple((s.record, s.freq, s.lock, s.e) for s in symbols)]
            results.setdefault(keys[0], symbols)
        for key in keys:
            uncut[key] |= mask
    return list(results.values()), [uncut[key] for key in results]


def window_candidates(program, segments, bursts, events, results):
    """Adds the outcomes of each choice of prefix per decision and loop update
    in the windows of bursts, given as (cycle, prefixes, lines), to results,
    and returns the keys of all the outcomes found."""
    base = Receiver(segments, program.initial).run(program.lines, events, restart_wins(program))
    first = min(at for at, _, _ in bursts)
    start = Receiver(segments, program.initial)
    start.run(program.lines, events, restart_wins(program), stop=first)
    windows = []
    for at, prefixes, lines in bursts:
        window = []
        for symbol in base:
            for kind, when in (("decide", decide_cycle(symbol)), ("update", update_cycle(symbol))):
                if at <= when < at + lines:
                    window.append((when, kind, symbol.end_cycle))
        window.sort()
        options = list(itertools.combinations_with_replacement(range(len(prefixes)), len(window)))
        windows.append((prefixes, window, options))

    keys = []
    for combination in itertools.product(*(options for _, _, options in windows)):
        table = {}
        for (prefixes, window, _), states in zip(windows, combination):
            for (when, kind, end_cycle), state in zip(window, states):
                table[(kind, end_cycle)] = prefixes[state]

        def choose(kind, symbol, cycle, default, table=table):
            return table.get((kind, symbol.end_cycle), default)

        receiver = copy.deepcopy(start)
        symbols = receiver.run(program.lines, events, restart_wins(program, choose), first=first)
        key = tuple((s.record, s.freq, s.lock, s.e) for s in symbols)
        if key not in results:
            results[key] = symbols
        keys.append(key)
    return keys


def index_after(symbols, cycle):
    """Index of the first symbol whose slot 15 is at or after cycle."""
    for symbol in symbols:
        if symbol.end_cycle >= cycle:
            return symbol.index
    return len(symbols)


def loop_states(program, symbols):
    """The loop states of a run in order, each as (earliest, latest, FREQ_WORD, LOCK).

    A state starts at the smp edge that takes a line from earliest to latest.
    Updates are exact. A restart or reset whose edge the handshakes decide
    takes the span that the program gives it, and the state before the first
    line (line -1) is the one that the initial set leaves.

    smp_rst_n asserted between a symbol's lock and word edges leaves the word
    as it was. A restart on the lock edge discards the update (restart_wins).
    A restart on the word edge, or one whose span holds either edge, has more
    than one outcome, which the model does not follow, so programs keep
    restarts clear of the loop updates.
    """
    changes = []
    halts = []
    for cycle, events in program.events.items():
        for kind, config, load in events:
            if kind == "halt":
                changes.append((program.spans[cycle], 0, 0, 0))
                halts.append(cycle)
            elif kind == "reset" or (kind == "config" and load):
                changes.append((program.spans[cycle], 0, config.freq_init, 0))
    restarts = restart_spans(program)
    for symbol in symbols:
        if symbol.update_config is None:
            continue
        lock_at = symbol.end_cycle + LOCK_EDGE
        word_at = symbol.end_cycle + WORD_EDGE
        for earliest, latest in restarts:
            assert (earliest, latest) == (lock_at, lock_at) or latest < lock_at or earliest > word_at, \
                "a restart in lines %d to %d meets the loop update at line %d" % (earliest, latest, lock_at)
        changes.append(((lock_at, lock_at), 1, None, symbol.lock))
        if not any(lock_at < halt <= word_at for halt in halts):
            changes.append(((word_at, word_at), 2, symbol.freq, None))
    changes.sort(key=lambda change: (change[0], change[1]))
    # The testbench times held lines at the end of their capture
    assert not any(line in program.held_lines for change in changes for line in change[0]), \
        "a loop state starts on a line held through a capture"

    states = [(-1, -1, program.initial.freq_init, 0)]
    previous = -1
    for (earliest, latest), _, freq, lock in changes:
        assert earliest >= previous, "loop state spans overlap at line %d" % earliest
        previous = latest
        _, _, word, locked = states[-1]
        state = (word if freq is None else freq, locked if lock is None else lock)
        if state != (word, locked):
            states.append((earliest, latest) + state)
    return states


def snapshot_ages(smp_ps, hclk_ps):
    """Age of the snapshot that a status read returns, from its smp edge to the
    hclk edge that starts the read's data phase: above the first bound and at
    most the second.

    A snapshot reaches the hclk register more than 2 and at most 3 hclk
    cycles after its edge, and the next one is taken at most 6 hclk plus
    6 smp_clk cycles later. The read sees the register until the hclk edge
    before the next load.
    """
    return 2 * hclk_ps, 8 * hclk_ps + 6 * smp_ps


def arrive_all(program, symbols):
    return [ARRIVE] * len(symbols), [0] * len(symbols)


def lock_checks(program, symbols):
    """A loop check LOCK_CHECK_LINES after each LOCK change of a loop update."""
    states = loop_states(program, symbols)
    for before, after in zip(states, states[1:]):
        earliest, latest, _, lock = after
        if earliest == latest and lock != before[3]:
            program.item(LOOP_CHECK, at=earliest + LOCK_CHECK_LINES)


# Runs

def tuned(**more):
    registers = {LOOP_GAIN: TUNED_GAIN, LOCK_THRESH: TUNED_THRESH}
    for name, value in more.items():
        registers[globals()[name]] = value
    return registers


def run_workload(stream):
    """Full input rate for three frames with met_ready always high."""
    program = Program(stream, tuned())
    program.play_symbols(0, 768)
    program.idle(400)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 0)
    return program, arrive_all


def run_acquisition(stream):
    """Lock from 480 LSB off, METRIC_SCALE while locked, FREQ_INIT rewritten."""
    program = Program(stream, tuned())
    for block in range(15):
        program.play_symbols(block * 10, 10)
        program.item(LOOP_CHECK)
        # Back-to-back FREQ_WORD reads while the word still moves every symbol
        if block == 1:
            program.item(READ_BURST, 40)

    # METRIC_SCALE while locked
    program.play_symbols(150, 1)
    program.burst(program.cycle + 4, 2, [(METRIC_SCALE, 0x30)])
    for block in range(7):
        program.play_symbols(151 + block * 10, 10)
        program.item(LOOP_CHECK)

    # FREQ_INIT rewritten with its own value restarts the loop
    program.idle(40)
    program.item(LOOP_CHECK, at=program.cycle - 1)
    program.pause(WRITE_AND_WAIT, [(FREQ_INIT, 0)])
    program.item(LOOP_CHECK)
    program.item(RESUME)
    for block in range(29):
        program.play_symbols(221 + block * 10, 10)
        program.item(LOOP_CHECK)
    program.play_symbols(511, 1)
    program.idle(400)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 0)

    def outcomes(program, symbols):
        lock_checks(program, symbols)
        return arrive_all(program, symbols)

    return program, outcomes


def run_stalls(stream):
    """Random met_ready, then two stalls beyond a frame until symbols are dropped.

    Covers DR-2 (stalls inside a frame, every word and met_last checked) and
    the drop half of DR-6 (frames stay 256 records across drops). The second
    stall starts as record 252 of a frame is offered, so the four read
    credits end exactly with that frame and the next frame is not read
    before the writer has filled both frames and waits on it.
    """
    program = Program(stream, tuned())
    program.params[P_RANDOM_READY] = 1
    program.params[P_STATIC_TEST_CLK] = 1
    program.play_symbols(0, 2280)
    program.idle(1200)
    program.item(DROP_EPOCH, 0)
    program.item(LOOP_CHECK)

    def outcomes(program, symbols):
        t = [s.end_cycle for s in symbols]
        # Frame 1 is being sent, frame 2 fills and the FIFO takes 768 to 771
        program.item(STALL, 1, at=t[511] + PUSH_LAST + 100)
        stall_end = t[800]
        program.item(STALL, 0, at=stall_end)
        last_drop = index_after(symbols, stall_end + 1600)
        result = [ARRIVE] * len(symbols)
        for k in range(772, last_drop + 1):
            result[k] = ARRIVE | DROPPED

        # Frame 3 ends between symbols 1023 and last_drop + 251 and has left
        # by symbol 1200, while frame 4 fills. The stall holds until the frame
        # after the one it stopped at, and the one after that, are written.
        latest_frame_3 = last_drop + 251
        assert latest_frame_3 + 40 < 1200 < 1023 + 256
        program.item(STALL, 1, 252, at=t[1200])
        stall_end = t[latest_frame_3 + 3 * 256 + 20]
        program.item(STALL, 0, at=stall_end)
        last_drop = index_after(symbols, stall_end + 1600)
        for k in range(1023 + 3 * 256, last_drop + 1):
            result[k] = ARRIVE | DROPPED
        assert last_drop + 260 < len(symbols)
        return result, [0] * len(symbols)

    return program, outcomes


def run_smp_reset(stream):
    """smp_rst_n alone with the FIFO part full, full and empty.

    Covers DR-6 (frames across the reset), DR-7 (the programmed set comes
    back after the reset: METRIC_SCALE 48 shows in every metric) and DR-9
    (no old record leaves the flushed FIFO), with a sample_start on the
    third edge after each release.
    """
    program = Program(stream, tuned(METRIC_SCALE=48))
    hold = 16

    # FIFO part full: frame 0 stuck mid-send, frame 1 full, FIFO holds 512 and 513
    program.play_symbols(0, 515)
    program.play(515 * SYMBOL_CYCLES, 1)
    reset_b = program.smp_reset(hold, 517)
    program.item(ZERO_CHECK, at=reset_b + 8)

    # FIFO full: the second segment fills it with 4 records and drops 4 more
    program.play_symbols(517, 8)
    program.item(DROP_RANGE, 1, 3)
    program.play_symbols(525, 1)
    program.play(526 * SYMBOL_CYCLES, 1)
    reset_c = program.smp_reset(hold, 528)
    program.item(ZERO_CHECK, at=reset_c + 8)

    # FIFO empty, in mid-traffic
    program.play_symbols(528, 378)
    program.play(906 * SYMBOL_CYCLES, 1)
    program.item(DROP_EPOCH, 2, at=program.cycle - 40)
    reset_a = program.smp_reset(hold, 907)
    program.item(ZERO_CHECK, at=reset_a + 8)
    program.play_symbols(907, 175)
    program.idle(600)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 3)

    def outcomes(program, symbols):
        t = [s.end_cycle for s in symbols]
        epochs = []
        for s in symbols:
            epochs.append(sum(1 for at in (reset_b, reset_c, reset_a) if s.end_cycle >= at))
        first = [epochs.index(e) for e in range(4)]
        assert first[1] == 514 and first[2] - first[1] == 8
        program.item(STALL, 1, at=t[255] + PUSH_LAST + 100)
        stall_end = t[first[2] + 10]
        program.item(STALL, 0, at=stall_end)
        result = [ARRIVE] * len(symbols)
        result[512] = LOST
        result[513] = LOST
        for k in range(first[1], first[1] + 4):
            result[k] = LOST
        for k in range(first[1] + 4, first[2]):
            result[k] = DROPPED
        # Third segment: the FIFO fills again until frame 0 drains after the stall
        last_drop = index_after(symbols, stall_end + 400)
        for k in range(first[2] + 4, last_drop + 1):
            result[k] = ARRIVE | DROPPED
        # Mid-traffic: the last record may still be in the FIFO
        result[first[3] - 1] = ARRIVE | LOST
        return result, epochs

    return program, outcomes


def dec_reset_outcomes(symbols, at, hold, result, before, after):
    """Records pushed around a dec reset asserted at cycle at for hold cycles."""
    release = at + hold + 6
    for s in symbols:
        first_push = s.end_cycle + PUSH_FIRST
        last_push = s.end_cycle + PUSH_LAST
        if last_push < at:
            result[s.index] = before
        elif first_push < at:
            result[s.index] = before | DROPPED
        elif last_push < release:
            result[s.index] = DROPPED
        elif first_push < release:
            result[s.index] = DROPPED | after
        else:
            break


def stepped_dec_reset(program, symbols, at, hold, result):
    """A dec reset with dec_clk in steps of STEP_CYCLES lines; returns the rise of DROP_COUNT.

    Pushes from SMP_BLOCK_EDGE after the fall to SMP_RESUME_EDGE after the
    rise are dropped. Then the FIFO takes FIFO_DEPTH records and holds them
    until the dec side pops at its DEC_RESUME_EDGE-th step after the rise.
    Two records arrive per step, so each pop makes room for exactly one. The
    steps and pushes are placed at least five edges apart, so every count is
    exact.
    """
    release = at + hold
    steps = [n for n in range(release, release + STEP_CYCLES * (STEP_EDGES + 1))
             if (n + 1) % STEP_CYCLES == STEP_PHASE]
    # back to 75 MHz half-way between two pushes
    restore = steps[STEP_EDGES - 1] + 24
    program.item(DEC_RESET, hold, at=at)
    program.item(DEC_STEP, STEP_CYCLES, STEP_PHASE, at=at + 2)
    program.item(DEC_STEP, 0, at=restore)

    pops = [n for n in steps[DEC_RESUME_EDGE - 1:] if n < restore]
    resume = release + SMP_RESUME_EDGE
    program.item(DROP_BURST, DROP_READS, at=resume + DROP_READS_AFTER)
    program.item(DROP_BURST, DROP_READS, at=resume + DROP_READS_AFTER)
    bounds = [at + SMP_BLOCK_EDGE, resume, restore + POINTER_EDGES + 1] + [n + POINTER_EDGES for n in pops]
    kept = 0
    dropped = 0
    space = 0
    next_pop = 0
    for s in symbols:
        push = s.end_cycle + PUSH_EDGE
        if push < at - 20:
            continue
        assert all(abs(push - b) >= 5 for b in bounds), "push at %d too close to a boundary" % push
        if push < at + SMP_BLOCK_EDGE:
            result[s.index] = LOST
        elif push < resume:
            result[s.index] = DROPPED
            dropped += 1
        elif push <= restore + POINTER_EDGES:
            while next_pop < len(pops) and pops[next_pop] + POINTER_EDGES < push:
                space += 1
                next_pop += 1
            if kept < FIFO_DEPTH:
                kept += 1
                result[s.index] = ARRIVE
            elif space > 0:
                space -= 1
                result[s.index] = ARRIVE
            else:
                result[s.index] = DROPPED
                dropped += 1
        else:
            break
    assert next_pop == len(pops) and space == 0, "a pop found no record to make room for"
    return dropped, restore


def run_dec_reset(stream):
    """dec_rst_n alone with the FIFO part full, full and empty (mid-frame).

    Covers DR-6 (a cut frame, then frames of 256 again) and DR-9 (nothing
    pushed before a reset leaves after it), with met_ready high in the first
    cycle after each release. A fourth reset runs dec_clk in steps, so that
    DROP_COUNT shows the exact edge at which each side of the FIFO takes up
    again, and two bursts of DROP_COUNT reads are judged against its exact
    drops.
    """
    program = Program(stream, tuned())
    program.params[P_STATIC_TEST_CLK] = 1
    hold = 25
    program.play_symbols(0, 1680)
    program.idle(600)
    program.item(LOOP_CHECK)

    def outcomes(program, symbols):
        t = [s.end_cycle for s in symbols]
        reset_b = t[514] + 6
        reset_c = t[1034] + 6
        reset_a = t[1296] + 12
        program.item(STALL, 1, at=t[255] + PUSH_LAST + 100)
        program.item(DEC_RESET, hold, at=reset_b)
        program.item(DEC_RESET, hold, at=reset_c)
        program.item(STALL, 0, at=reset_c + hold)
        program.item(DEC_RESET, hold, at=reset_a)
        result = [ARRIVE] * len(symbols)
        # Part full: frame 0 partly sent; frame 1 and FIFO entries 512, 513 lost
        for k in range(0, 256):
            result[k] = ARRIVE | LOST
        dec_reset_outcomes(symbols[256:], reset_b, hold, result, LOST, LOST)
        # Stalled again: frames from 515 or 516 on, the next four in the FIFO, then drops
        for k in range(516, 1031):
            result[k] = LOST
        result[1031] = LOST | DROPPED
        result[1032] = DROPPED
        result[1033] = DROPPED
        dec_reset_outcomes(symbols[1034:], reset_c, hold, result, LOST, ARRIVE)
        # Mid-frame: the frame being sent is cut off and the filling one is lost
        for k in range(1036, 1292):
            result[k] = ARRIVE | LOST
        for k in range(1292, 1296):
            result[k] = LOST
        dec_reset_outcomes(symbols[1296:], reset_a, hold, result, LOST, ARRIVE)
        # Stepped: the frame after reset_a leaves, the next one is cut off
        reset_d = t[1580] + 13
        program.item(DROP_EPOCH, 0, at=reset_d - 60)
        for k in range(1540, 1581):
            result[k] = ARRIVE | LOST
        dropped, restore = stepped_dec_reset(program, symbols[1560:], reset_d, hold, result)
        program.item(DROP_STEP, dropped, dropped, at=restore + 80)
        return result, [0] * len(symbols)

    return program, outcomes


def run_hclk_reset(stream):
    """hresetn alone after programming, while a frame is being sent.

    Covers DR-8 (a write and a read in the first cycle after the release)
    and DR-7 (the default set with the load flag reaches the loop). hresetn
    first falls just after a METRIC_SCALE write has raised its request, and
    stays low for 60 symbols. Until the default set comes after the release,
    smp keeps the programmed set or holds the cut set with any of its fields
    at their reset values, and only the programmed set when no smp_clk edge
    can have taken the request. STATUS and FREQ_WORD are read in the first two
    data phases after that release, and a second hresetn pulse in the same
    pause carries the DR-8 write.
    """
    program = Program(stream, tuned(FREQ_INIT=MATCHED_FREQ, METRIC_SCALE=40))
    program.play_symbols(0, 200)
    program.item(LOOP_CHECK)
    program.cut(2, [(METRIC_SCALE, 0x2C)], program.cycle + CUT_DELAY)
    program.play_symbols(200, 60)
    program.idle(40)
    program.pause(HCLK_RESET_AND_WRITE, [(METRIC_SCALE, 52)], registers=RESET_VALUES)
    program.item(LOOP_CHECK)
    program.item(RESUME)
    program.play_symbols(260, 252)
    program.idle(400)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 0)
    return program, arrive_all


def run_registers(stream):
    """Register access and errors, then irregular symbol framing."""
    program = Program(stream, tuned(FREQ_INIT=MATCHED_FREQ, METRIC_SCALE=0x50, CTRL=1, BURST=0))
    program.play(3 * SYMBOL_CYCLES + 9, 7)
    program.play(FRAMING_LINE, limit_line(stream) - FRAMING_LINE)
    program.play_symbols(0, 250)
    program.idle(400)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 0)
    return program, arrive_all


def run_config_burst(stream):
    """DR-1: back-to-back configuration writes during traffic."""
    program = Program(stream, tuned(FREQ_INIT=MATCHED_FREQ))
    program.play_symbols(0, 200)
    # Starts after symbol 199's loop update, so the window holds two symbols' decisions and updates
    program.burst(program.cycle + 11, 2, [(LOOP_GAIN, 0x201), (LOCK_THRESH, 0x050), (METRIC_SCALE, 0x38),
                                          (CTRL, 0), (CTRL, 1), (LOOP_GAIN, 0x504)])
    program.play_symbols(200, 30)

    # Second burst with a frequency load, in a gap of the sample stream
    at = program.cycle + 11
    program.idle(80)
    burst = [(FREQ_INIT, (MATCHED_FREQ + 4) & 0xFFFF), (LOOP_GAIN, TUNED_GAIN), (METRIC_SCALE, 0x40),
             (LOCK_THRESH, TUNED_THRESH), (CTRL, 1)]
    program.lists[3] = burst
    program.item(WRITES, 3, at=at)
    program.registers.update(burst)
    program.events[at + 50].append(("config", Config.from_registers(program.registers), True))
    program.spans[at + 50] = (at, at + 50)
    program.play_symbols(230, 26)
    program.idle(400)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 0)
    return program, arrive_all


def run_integrator_limit(stream):
    """The integrator held at its upper and then its lower limit (KI_SHIFT 0), then e at both of its limits."""
    program = Program(stream, {LOOP_GAIN: LIMIT_GAIN})
    first = limit_line(stream)
    symbols = sum(count for count, _, _ in LIMIT_PLAN)
    for block in range(symbols // 10):
        program.play(first + block * 10 * SYMBOL_CYCLES, 10 * SYMBOL_CYCLES)
        program.item(LOOP_CHECK)
    program.play_symbols(0, 150)
    program.idle(400)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 0)
    return program, arrive_all


def run_track_hold(stream):
    """CTRL.TRACK_EN cleared: the frequency word and the integrator hold, LOCK goes on.

    The loop locks from the carrier and holds its word with TRACK_EN at 0.
    Set again, it goes on from the held integrator. Then a frequency load
    with the loop off puts the word HOLD_OFFSET away from the carrier, where
    it stays and LOCK falls, until TRACK_EN pulls it in again.
    """
    program = Program(stream, tuned(FREQ_INIT=MATCHED_FREQ))
    phases = [(40, [(CTRL, 0)], 1), (40, [(CTRL, 1)], 2), (30, [(CTRL, 0), (FREQ_INIT, HOLD_FREQ)], 3),
              (30, [(CTRL, 1)], 2), (120, None, None)]
    next_symbol = 0
    for count, writes, index in phases:
        for block in range(count // 10):
            program.play_symbols(next_symbol, 10)
            program.item(LOOP_CHECK)
            next_symbol += 10
        if writes is None:
            break
        program.idle(40)
        program.item(LOOP_CHECK, at=program.cycle - 1)
        program.pause(WRITE_AND_WAIT, writes, index=index)
        program.item(LOOP_CHECK)
        program.item(RESUME)
    program.idle(400)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 0)
    return program, arrive_all


def run_capture_burst(stream):
    """At-speed capture bursts in mid-traffic, with the smp and dec counts apart.

    Each capture holds data slot 11 of a symbol whose pulse is at slot 11 or
    later, so every smp pulse adds a copy of that slot to the symbol. The
    dec pulses each move one record of the frame being sent, which the
    testbench accounts for when the capture ends.
    """
    program = Program(stream, tuned())
    program.params[P_STATIC_TEST_CLK] = 1
    receiver = Receiver(4, program.initial)
    decisions = [s.decision for s in receiver.run(stream[:FRAMING_LINE])]
    next_symbol = 0
    for start, burst in ((259, 0xE), (515, 0x1), (771, 0x4)):
        symbol = next(n for n in range(start, start + 20) if decisions[n] >= 11)
        program.play_symbols(next_symbol, symbol - next_symbol)
        line = symbol * SYMBOL_CYCLES
        program.play(line, 11)
        program.capture(line + 11, burst)
        program.play(line + 12, SYMBOL_CYCLES - 12)
        next_symbol = symbol + 1
        program.item(LOOP_CHECK, at=program.cycle + 100)
    program.play_symbols(next_symbol, 790 - next_symbol)
    program.idle(400)
    program.item(LOOP_CHECK)
    program.item(DROP_EPOCH, 0)
    return program, arrive_all


RUNS = [("workload", run_workload), ("acquisition", run_acquisition), ("stalls", run_stalls),
        ("smp_reset", run_smp_reset), ("dec_reset", run_dec_reset), ("hclk_reset", run_hclk_reset),
        ("registers", run_registers), ("config_burst", run_config_burst),
        ("integrator_limit", run_integrator_limit), ("capture_burst", run_capture_burst),
        ("track_hold", run_track_hold)]


# Stream

def framing_plan():
    """Irregular symbol spacing, gaps, cut-off symbols and ignored starts."""
    return [("symbol", 20), ("symbol", 16), ("symbol", 16), ("abort", 9), ("symbol", 20),
            ("gapped", 5), ("idle", 13), ("symbol", 31), ("abort", 15), ("symbol", 17),
            ("symbol", 16), ("idle", 3), ("gapped", 1), ("symbol", 25), ("abort", 1),
            ("symbol", 20), ("idle", 40), ("blank", 0), ("symbol", 18), ("symbol", 20)]


def limit_stream(rng):
    """Symbols that turn against the derotation of a loop fresh from reset.

    The model runs along with SEGMENTS 4 and LIMIT_CONFIG, so the residual
    turn of each pulse is the step of its plan entry whatever the frequency
    word has become.
    """
    receiver = Receiver(4, LIMIT_CONFIG)
    lines = []
    for count, step, group in LIMIT_PLAN:
        for _ in range(count):
            pulse = int(rng.integers(16))
            for slot in range(SYMBOL_CYCLES):
                cycle = len(lines)
                value = rng.normal(0.0, NOISE, 8) + 1j * rng.normal(0.0, NOISE, 8)
                if slot == pulse:
                    phase, freq = receiver.rotation(cycle)
                    lanes = np.arange(8)
                    rotation = 2 * math.pi * ((phase + lanes * freq) & 0xFFFF) / 65536
                    value = value + LIMIT_AMPLITUDE * np.exp(1j * (rotation + rng.uniform(0, 2 * math.pi)
                                                                   + (lanes // group) * step))
                i_part = np.clip(np.rint(value.real), -32, 31).astype(np.int64)
                q_part = np.clip(np.rint(value.imag), -32, 31).astype(np.int64)
                lines.append((1, 1 if slot == 0 else 0, pack_lanes(i_part, q_part)))
                receiver.run(lines, first=cycle, stop=cycle + 1)
    return lines


def limit_line(stream):
    return len(stream) - sum(count for count, _, _ in LIMIT_PLAN) * SYMBOL_CYCLES


def build_stream():
    rng = np.random.default_rng(SEED)
    regular, _ = make_stream(rng, [("symbol", 20)] * REGULAR_SYMBOLS, OFFSET,
                             amplitude=AMPLITUDE, noise=NOISE, walk=WALK, leak=LEAK)
    framing, _ = make_stream(rng, framing_plan(), OFFSET, amplitude=AMPLITUDE, noise=NOISE, walk=WALK, leak=LEAK)
    # sample_start with sample_valid low must be ignored
    for n, line in enumerate(framing):
        if line[0] == 0 and n % 5 == 2:
            framing[n] = (0, 1, line[2])
    return regular + framing + limit_stream(rng)


# Files

def header(note):
    return ("// generated by model/make_cases.py; %s\n"
            "// carrier offset %d LSB; loop KP_SHIFT %d, KI_SHIFT %d, LOCK_THRESH %d\n"
            % (note, OFFSET, TUNED_GAIN & 0xF, (TUNED_GAIN >> 8) & 0xF, TUNED_THRESH))


def write_stream(path, stream):
    with open(path, "w") as out:
        out.write(header("sample stream: {start, valid, sample_data} per smp_clk cycle"))
        for valid, start, data in stream:
            out.write("%025x\n" % ((start << 97) | (valid << 96) | data))


def entry_word(symbol, outcome, epoch):
    word = symbol.record
    word |= symbol.end_cycle << 100
    word |= outcome << 120
    word |= epoch << 123
    word |= (symbol.freq & 0xFFFF) << 128
    word |= (symbol.e & 0xFFF) << 144
    word |= symbol.lock << 156
    return word


def write_config(path, name, program):
    items = program.sorted_items()
    words = [0] * (CHUNK_BASE + 2 * len(program.chunks))
    program.params[P_CHUNKS] = len(program.chunks)
    program.params[P_ITEMS] = len(items)
    program.params[P_END] = program.cycle
    for key, value in program.params.items():
        words[key] = value
    for index, writes in enumerate(program.lists):
        assert len(writes) <= (LIST_WORDS - 1) // 2
        base = LIST_BASE + index * LIST_WORDS
        words[base] = len(writes)
        for n, (address, data) in enumerate(writes):
            words[base + 1 + 2 * n] = address
            words[base + 2 + 2 * n] = data
    assert len(items) <= ITEMS
    for index, item in enumerate(items):
        base = ITEM_BASE + index * ITEM_WORDS
        words[base:base + ITEM_WORDS] = item
    for index, (kind, count, start) in enumerate(program.chunks):
        words[CHUNK_BASE + 2 * index] = (kind << 28) | count
        words[CHUNK_BASE + 2 * index + 1] = start
    with open(path, "w") as out:
        out.write(header("run %s: parameters, write lists, timed items, program" % name))
        for word in words:
            out.write("%08x\n" % word)


def write_expected(path, name, program, results, uncut, outcomes, epochs):
    """Distinct entries, then per candidate its entry numbers after the common part,
    then per candidate its mask of cuts never captured, the first entry and count
    of its loop states, then the states."""
    pool = {}
    tables = []
    traces = []
    for symbols in results:
        table = []
        for symbol, outcome, epoch in zip(symbols, outcomes, epochs):
            table.append(pool.setdefault(entry_word(symbol, outcome, epoch), len(pool)))
        tables.append(table)
        traces.append(loop_states(program, symbols))
    count = len(results[0])
    assert all(len(table) == count for table in tables)
    common = 0
    while common < count and all(table[common] == common for table in tables):
        common += 1
    with open(path, "w") as out:
        out.write(header("run %s: expected records of %d candidate runs" % (name, len(results))))
        out.write("%040x\n" % ((common << 96) | (len(results) << 64) | (count << 32) | len(pool)))
        for word in sorted(pool, key=pool.get):
            out.write("%040x\n" % word)
        for table in tables:
            for number in table[common:]:
                out.write("%04x\n" % number)
        # Candidates with the same loop states share them
        firsts = {}
        size = 0
        for trace in map(tuple, traces):
            if trace not in firsts:
                firsts[trace] = size
                size += len(trace)
        for trace, mask in zip(traces, uncut):
            out.write("%016x\n" % ((mask << 64) | (firsts[tuple(trace)] << 32) | len(trace)))
        for trace in firsts:
            for earliest, latest, freq, lock in trace:
                out.write("%018x\n" % (((earliest & 0xFFFFFF) << 48) | ((latest & 0xFFFFFF) << 24)
                                        | (lock << 16) | freq))
    return len(pool), len(results), count, len(firsts)


def write_status_bounds(path, smp_ps, hclk_ps):
    low, high = snapshot_ages(smp_ps, hclk_ps)
    with open(path, "w") as out:
        out.write("// generated by model/make_cases.py; status snapshot age for smp_clk at %d ps and hclk at %d ps\n"
                  % (smp_ps, hclk_ps))
        out.write("// smp_clk period, hclk period, age above, age at most (ps)\n")
        for value in (smp_ps, hclk_ps, low, high):
            out.write("%08x\n" % value)


def self_check(stream):
    """Zero noise and offset decide every pulse; the tuned loop locks from the offset."""
    rng = np.random.default_rng(1)
    clean, sent = make_stream(rng, [("symbol", 20)] * 64, 0, amplitude=(26.0, 26.0), noise=0.0, walk=0.0)
    config = Config(kp_shift=TUNED_GAIN & 0xF, ki_shift=TUNED_GAIN >> 8, lock_thresh=TUNED_THRESH)
    for segments in (2, 4):
        symbols = Receiver(segments).run(clean + [(0, 0, 0)] * 40)
        assert [s.decision for s in symbols] == sent, "clean decisions"
        assert all(s.metrics[s.decision] >= 62 for s in symbols), "pulse metric"

        symbols = Receiver(segments, config).run(stream[:200 * SYMBOL_CYCLES] + [(0, 0, 0)] * 40)
        locked = [s.lock for s in symbols]
        assert 1 in locked[:100], "no lock within 100 symbols"
        assert np.mean(locked[100:]) > 0.75, "lock lost"
        error = [((s.freq - MATCHED_FREQ + 32768) & 0xFFFF) - 32768 for s in symbols[100:]]
        assert max(abs(e) for e in error) < 120, "frequency error"
        print("model: SEGMENTS %d locks at symbol %d, frequency error %.1f +- %.1f LSB"
              % (segments, locked.index(1), np.mean(error), np.std(error)))

    # The quarter-turn symbols of the integrator section saturate e at SEGMENTS 4
    symbols = Receiver(4, LIMIT_CONFIG).run(stream[limit_line(stream):] + [(0, 0, 0)] * 40)
    first = 0
    for count, step, group in LIMIT_PLAN:
        if group == 2:
            limit = 2047 if step > 0 else -2048
            assert all(s.e == limit for s in symbols[first:first + count]), "discriminator limit not reached"
            cross = [sum(zq[j + 1] * zi[j] - zi[j + 1] * zq[j] for j in range(3))
                     for zi, zq in (s.sums[s.decision] for s in symbols[first:first + count])]
            print("model: e at %d on %d symbols, cross sums %d to %d" % (limit, count, min(cross), max(cross)))
        first += count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()

    stream = build_stream()
    self_check(stream)
    os.makedirs(args.out, exist_ok=True)
    write_stream(os.path.join(args.out, "stream.hex"), stream)
    for smp_ps in GRADES_PS:
        write_status_bounds(os.path.join(args.out, "status_%d.hex" % smp_ps), smp_ps, HCLK_PS)

    for name, make in RUNS:
        if args.only and name not in args.only:
            continue
        program, outcomes = make(stream)
        for segments in (2, 4):
            folder = os.path.join(args.out, "seg%d" % segments)
            os.makedirs(folder, exist_ok=True)
            results, uncut = candidates(program, segments)
            symbols = results[0]
            items_before = len(program.items)
            result, epochs = outcomes(program, symbols)
            sizes = write_expected(os.path.join(folder, name + ".exp"), name, program, results, uncut, result, epochs)
            if segments == 2:
                del program.items[items_before:]
            print("%-13s SEGMENTS %d: %d symbols, %d candidates, %d entries, %d loop traces, %d cycles"
                  % (name, segments, sizes[2], sizes[1], sizes[0], sizes[3], program.cycle))
        write_config(os.path.join(args.out, name + ".cfg"), name, program)


if __name__ == "__main__":
    main()
