#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py : writes the testbench cases under tests/cases
# -----------------------------------------------------------------------------

import argparse
import os
import random
import sys

from xtc_model import (ACCESS_TIMEOUT, MIN_TONE_DISTANCE, Canceller, ModelError, REG_BAND, REG_CONTROL,
                       REG_ERR_DROPPED, REG_PORT_MAP, REG_SKEW, REG_SKIPPED, REG_STATUS, TONES, coef_address, pack)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# The ring latency brackets the 150 cycles allowed for a request frame to
# reach the core. The other two offsets bracket the update timing.
VARIANTS = [
    dict(ring_latency=20, form_offset=1, writeback_offset=13),
    dict(ring_latency=90, form_offset=3, writeback_offset=20),
    dict(ring_latency=160, form_offset=8, writeback_offset=32),
]

# Cycles between the core finishing one ring access and the next request frame,
# enough for the acknowledge to cross and a poll to return DONE.
RING_GAP = 250

AMPLITUDE = 12000


def band(index, edge, shift):
    return (REG_BAND + 4 * index, (shift << 16) | edge)


def skew_word(skews):
    return sum(value << (5 * port) for port, value in enumerate(skews))


def map_word(lines):
    return sum(port << (2 * line) for line, port in enumerate(lines))


# -----------------------------------------------------------------------------
# Case under construction
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.config = []
        self.beats = []
        self.returns = []
        self.accesses = []
        self.after_reads = []
        self.next_cycle = 0
        self.symbol_starts = []
        self.last_beat = {}
        self.summary = {}

        # error returns faster than the stated rate, which the write buffer drops
        self.bursts = False

    def sample(self):
        return pack(self.rng.randint(-AMPLITUDE, AMPLITUDE - 1),
                    self.rng.randint(-AMPLITUDE, AMPLITUDE - 1))

    def add_symbol(self, tones, spacing=2):
        # A tone that came less than MIN_TONE_DISTANCE / 2 beats ago is moved
        # later in the symbol. Beats are at least two cycles apart, so its
        # passes are then far enough apart at any skew.
        self.symbol_starts.append(self.next_cycle)
        waiting = list(tones)
        first = True
        while waiting:
            earliest = len(self.beats) - MIN_TONE_DISTANCE // 2
            ready = next((index for index, tone in enumerate(waiting)
                          if self.last_beat.get(tone, earliest) <= earliest), None)
            if ready is None:
                raise ModelError("%s: no tone can pass at cycle %d" % (self.name, self.next_cycle))
            tone = waiting.pop(ready)
            fields = [self.sample() for _ in range(4)]
            self.beats.append((self.next_cycle, first, tone, fields))
            self.last_beat[tone] = len(self.beats) - 1
            first = False
            self.next_cycle += spacing() if callable(spacing) else spacing

    def gap(self, cycles):
        self.next_cycle += cycles

    def zero_vector(self, beat_cycle):
        for index, beat in enumerate(self.beats):
            if beat[0] == beat_cycle:
                self.beats[index] = (beat[0], beat[1], beat[2], [0, 0, 0, 0])
                return
        raise ModelError("no beat at cycle %d" % beat_cycle)

    # -------------------------------------------------------------------------
    # Model runs
    # -------------------------------------------------------------------------

    def simulate(self, variant, returns=None):
        model = Canceller(bursts=self.bursts, **variant)
        model.configure(self.config)
        model.run(self.beats, self.returns if returns is None else returns,
                  [(start, op, address, data) for start, op, address, data in self.accesses])
        return model

    def passes(self):
        """Pass schedule, which no error return can change."""
        model = self.simulate(VARIANTS[1], returns=[])
        by_tone = {}
        for current in model.passes:
            by_tone.setdefault(current.tone, []).append(current)
        for chain in by_tone.values():
            for earlier, later in zip(chain, chain[1:]):
                earlier.next_launch = later.launch
            chain[-1].next_launch = None
        return model.passes

    def check(self):
        results = []
        for variant in VARIANTS:
            model = self.simulate(variant)
            results.append((model, [
                [(tone, data) for _, tone, data in model.outputs],
                [(access.result, access.error) for access in model.accesses],
                [model.read_after_traffic(address) for address in self.after_reads],
            ]))
        reference = results[1][1]
        for model, observed in results:
            for label, mine, theirs in zip(("outputs", "ring results", "final reads"), observed, reference):
                if mine != theirs:
                    raise ModelError("%s: %s depend on the model's free timing" % (self.name, label))

        for model, _ in results:
            for earlier, later in zip(model.accesses, model.accesses[1:]):
                if earlier.done is None or later.start < earlier.done + RING_GAP:
                    raise ModelError("%s: ring access %d starts before access %d is done"
                                     % (self.name, later.index, earlier.index))
            for access in model.accesses:
                if access.error:
                    raise ModelError("%s: ring access %d refused" % (self.name, access.index))

        model = results[1][0]
        for index, access in enumerate(model.accesses):
            if access.op == 0:
                start, op, address, _ = self.accesses[index]
                self.accesses[index] = (start, op, address, access.result)
        return model

    # -------------------------------------------------------------------------
    # Error returns
    # -------------------------------------------------------------------------

    def place_returns(self, wanted, kept=()):
        """Keeps every return in kept and as many of wanted as the two-cycle rule allows."""
        taken = {}
        for cycle, tone, sign in kept:
            if any(neighbour in taken for neighbour in (cycle - 1, cycle, cycle + 1)):
                raise ModelError("%s: required returns collide at %d" % (self.name, cycle))
            taken[cycle] = (tone, sign)
        dropped = 0
        for cycle, tone, sign in sorted(wanted):
            if any(neighbour in taken for neighbour in (cycle - 1, cycle, cycle + 1)):
                dropped += 1
                continue
            taken[cycle] = (tone, sign)
        self.returns = [(cycle, tone, sign) for cycle, (tone, sign) in sorted(taken.items())]
        return dropped

    def random_sign(self):
        return self.rng.randrange(256)

    # -------------------------------------------------------------------------
    # Output files
    # -------------------------------------------------------------------------

    def write(self, model, command):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)

        config = ["%04x%08x" % (address, data) for address, data in self.config]
        fft = []
        for cycle, first, tone, fields in self.beats:
            data = sum(word << (32 * port) for port, word in enumerate(fields))
            fft.append("%06x%01x%03x%032x" % (cycle, 0, (int(first) << 11) | tone, data))
        err = ["%06x%04x%02x" % (cycle, tone, sign) for cycle, tone, sign in self.returns]
        expect = ["%03x%032x" % (tone, data) for _, tone, data in model.outputs]
        coef = ["%04x%08x" % (address, model.read_after_traffic(address)) for address in self.after_reads]
        ring = ["%06x%01x0%04x%08x" % (start, op, address, data) for start, op, address, data in self.accesses]
        sizes = ["%08x" % len(lines) for lines in (config, fft, err, expect, coef, ring)]

        for name, lines in (("sizes.hex", sizes), ("config.hex", config), ("fft.hex", fft),
                            ("err.hex", err), ("expect.hex", expect), ("coef.hex", coef),
                            ("ring.hex", ring)):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        with open(os.path.join(folder, "README"), "w") as handle:
            handle.write("Written by the case generator. Regenerate rather than edit.\n")
            handle.write(command + "\n")

        last = max([self.beats[-1][0]] + [cycle for cycle, _, _ in self.returns]
                   + [start for start, _, _, _ in self.accesses] + [cycle for cycle, _, _ in model.outputs])
        self.summary.update(cycles=last + 1, beats=len(fft), returns=len(err), outputs=len(expect),
                            ring=len(ring), reads=len(coef))


# -----------------------------------------------------------------------------
# Helpers on the pass schedule
# -----------------------------------------------------------------------------

def next_pass(passes, tone, after):
    for current in passes:
        if current.tone == tone and current.cycle > after:
            return current
    return None


def pick_tone(case, passes, lower, upper, exclude=()):
    choices = [current for current in passes
               if lower <= current.cycle <= upper and current.tone not in exclude
               and not any(other.tone == current.tone and lower - 200 <= other.cycle < lower
                           for other in passes)]
    if not choices:
        raise ModelError("%s: no tone passes between %d and %d" % (case.name, lower, upper))
    return case.rng.choice(choices)


def clear_start(passes, tone, earliest):
    """First start at or after earliest whose arrival window meets no read or
    write-back of the tone."""
    start = earliest
    for current in passes:
        if current.tone == tone and current.cycle - 157 <= start <= current.cycle + 12:
            start = current.cycle + 13
    return start


def done_estimate(kind, start, current=None):
    if kind == "register":
        return start + 160 + 4
    if kind == "read":
        return current.cycle + 4 + 8
    if kind == "write":
        return current.cycle + 32 + 4
    return start + 160 + 4096 + 4


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_workload(case):
    case.config = [band(0, 2047, 3), (REG_CONTROL, 0xF)]
    for _ in range(4):
        case.add_symbol(range(TONES))
    passes = case.passes()
    case.returns = [(current.launch + 601, current.tone, case.random_sign())
                    for current in passes if current.symbol.index < 3]
    case.after_reads = [coef_address(lane, column, tone)
                        for lane, column, tone in ((1, 3, 777), (2, 2, 1500))]
    case.after_reads += [REG_ERR_DROPPED, REG_SKIPPED]


def case_skew(case):
    segments = [(0, 0, 0, 0), (5, 0, 2, 4), (11, 3, 11, 7), (16, 16, 13, 9)]
    case.config = [(REG_SKEW, skew_word(segments[0])), band(0, 1023, 3), band(1, 2047, 4),
                   (REG_CONTROL, 0xF)]
    firsts = []
    for _ in segments:
        firsts.append(case.next_cycle)
        case.add_symbol(range(512))
        case.add_symbol(range(512))
    case.add_symbol(range(32))
    case.accesses = [(firsts[index] - 600, 1, REG_SKEW, skew_word(skews))
                     for index, skews in enumerate(segments) if index > 0]
    passes = case.passes()
    last = passes[-1].symbol.index
    case.returns = [(current.launch + 77, current.tone, case.random_sign())
                    for current in passes if current.symbol.index < last]
    case.after_reads = [coef_address(3, 2, 511), REG_ERR_DROPPED]


def case_history(case):
    tones = case.rng.sample(range(TONES), 256)
    case.config = [band(0, 1023, 2), band(1, 2047, 4), (REG_CONTROL, 0xF)]
    for _ in range(4):
        order = list(tones)
        case.rng.shuffle(order)
        case.add_symbol(order)
    passes = case.passes()
    case.returns = [(current.launch + 7, current.tone, case.random_sign())
                    for current in passes if current.symbol.index < 3]
    case.after_reads = [coef_address(lane, (lane + 1) % 4, tones[lane]) for lane in (0, 3)]


def case_deadline(case):
    tones = sorted(case.rng.sample(range(TONES), 128))
    case.config = [band(0, 2047, 4), (REG_CONTROL, 0xF)]
    for _ in range(5):
        case.add_symbol(tones)
    passes = case.passes()
    groups = [(0, lambda p: p.launch + 40), (16, lambda p: p.next_launch - 12),
              (40, lambda p: p.next_launch - 11), (64, lambda p: p.next_launch - 1),
              (88, lambda p: p.next_launch), (112, lambda p: p.next_launch + 1)]
    wanted = []
    for current in passes:
        if current.symbol.index > 3:
            continue
        position = tones.index(current.tone)
        offset = [rule for lower, rule in groups if position >= lower][-1]
        wanted.append((offset(current), current.tone, case.random_sign()))
    case.summary["dropped returns"] = case.place_returns(wanted)
    case.after_reads = [coef_address(2, 2, tones[70])]


def case_signs(case):
    tones = case.rng.sample(range(TONES), 128)
    case.config = [band(0, 2047, 3), (REG_CONTROL, 0xF)]
    for _ in range(4):
        case.add_symbol(tones)
    for _ in range(3):
        case.add_symbol(tones[:64])
    case.add_symbol(tones)
    clear_at = case.next_cycle + 100
    case.gap(2600)
    resume = case.next_cycle
    case.add_symbol(tones)
    case.add_symbol(tones)
    case.accesses = [(clear_at, 1, REG_CONTROL, 0x10F),
                     (clear_at + 500, 0, REG_STATUS, 0),
                     (clear_at + 1000, 1, coef_address(0, 3, tones[0]), case.rng.getrandbits(32))]
    passes = case.passes()

    # Return windows are laid out so that the categories rarely meet at the
    # two-cycle limit: one return per tone, two for tones 61 to 72, none for
    # tone 60 and tones 112 to 127.
    never = tones[60]
    wanted = []
    kept = []
    for current in passes:
        index = current.symbol.index
        position = tones.index(current.tone)
        later = current.next_launch
        if later is None or later > clear_at:
            later = None
        if index == 7 or index == 8:
            wanted.append((current.launch + 5, current.tone, case.random_sign()))
            continue
        if index > 8 or position == 60 or position >= 112:
            continue
        if position < 20:
            wanted.append((current.launch + 1, current.tone, case.random_sign()))
        elif position < 40 and later is not None:
            wanted.append((later, current.tone, case.random_sign()))
        elif position < 60 and later is not None:
            wanted.append((later + 1, current.tone, case.random_sign()))
        elif position < 73 and later is not None:
            kept.append((current.launch + 3, current.tone, case.random_sign()))
            kept.append((later - 150, current.tone, case.random_sign()))
        elif position >= 73:
            wanted.append((current.launch + 3, current.tone, case.random_sign()))
    kept = [entry for entry in kept if entry[0] < clear_at]
    wanted = [entry for entry in wanted if entry[0] < clear_at or entry[0] > resume]
    case.summary["dropped returns"] = case.place_returns(wanted, kept)
    case.after_reads = [coef_address(0, 3, tones[0]), REG_STATUS]


def case_ring_traffic(case):
    tones = case.rng.sample(range(TONES), 1201)
    late = tones.pop(1040)
    spare = tones.pop()
    absent = [tone for tone in range(TONES) if tone not in tones and tone not in (late, spare)]
    missing = case.rng.choice(absent)
    case.config = [band(0, 2047, 4), (REG_CONTROL, 0xD)]
    case.add_symbol(tones[:1040] + [spare] + tones[1040:])
    with_late = tones[:1040] + [late] + tones[1040:]
    for _ in range(9):
        case.add_symbol(with_late)

    # The late tone first passes about 4,096 cycles after the first request
    # arrives, so the access may time out, wait in the row FIFO or attach
    # normally. Lane 1 does not adapt and the pass carries a zero sample on
    # line 2, so every order gives the same outputs and coefficients.
    arrival = case.symbol_starts[1] + 2 * 1040
    for index, beat in enumerate(case.beats):
        if beat[0] == arrival:
            case.beats[index] = (beat[0], beat[1], beat[2], beat[3][:2] + [0] + beat[3][3:])
    passes = case.passes()

    accesses = []
    start = arrival - 4096 - 80
    accesses.append((start, 1, coef_address(1, 2, late), case.rng.getrandbits(32)))
    done = done_estimate("timeout", start)

    start = done + RING_GAP
    written = pick_tone(case, passes, start + 180, start + 400)
    accesses.append((start, 1, coef_address(0, 2, written.tone), case.rng.getrandbits(32)))
    done = done_estimate("write", start, written)

    start = done + RING_GAP
    read = pick_tone(case, passes, start + 180, start + 400)
    accesses.append((start, 0, coef_address(2, 0, read.tone), 0))
    done = done_estimate("read", start, read)

    start = done + RING_GAP
    passed = max((current for current in passes if current.cycle <= start - 40), key=lambda p: p.cycle)
    again = next_pass(passes, passed.tone, start)
    accesses.append((start, 1, coef_address(3, 3, passed.tone), case.rng.getrandbits(32)))
    done = done_estimate("write", start, again)

    start = done + RING_GAP
    quiet = pick_tone(case, passes, start + 180, start + 400)
    accesses.append((start, 1, coef_address(1, 0, quiet.tone), case.rng.getrandbits(32)))
    done = done_estimate("write", start, quiet)

    start = done + RING_GAP
    read_back = pick_tone(case, passes, start + 180, start + 400, exclude=(quiet.tone,))
    accesses.append((start, 0, coef_address(3, 3, read_back.tone), 0))
    done = done_estimate("read", start, read_back)

    # The missing tone never passes, so these two time out while tones pass at
    # full rate and only every second cycle is free. Six extra cycles put the
    # second timeout on the other phase of the beats, so one of the two expires
    # in a read cycle and must take the next free one. Lane 0 adapts, so tones
    # whose next pass falls near either timeout get no error return. A fresh
    # update there would be dropped at a cycle that the free timing chooses.
    timeouts = []
    start = done + RING_GAP
    accesses.append((start, 1, coef_address(0, 1, missing), case.rng.getrandbits(32)))
    timeouts.append(start)
    done = done_estimate("timeout", start)

    start = done + RING_GAP + 6
    accesses.append((start, 0, coef_address(0, 1, missing), 0))
    timeouts.append(start)
    done = done_estimate("timeout", start)

    end = done + 200
    case.accesses = accesses
    case.beats = [beat for beat in case.beats if beat[0] < end]
    last_start = max(begin for begin in case.symbol_starts if begin < end)
    if sum(1 for beat in case.beats if beat[0] >= last_start) < 32:
        raise ModelError("ring_traffic: last symbol too short")
    passes = case.passes()
    last = passes[-1].symbol.index
    near_timeout = [(begin + ACCESS_TIMEOUT - 40, begin + ACCESS_TIMEOUT + 200) for begin in timeouts]
    case.returns = [(current.launch + 33, current.tone, case.random_sign())
                    for current in passes if current.symbol.index < last
                    and not any(lower <= (current.next_launch or 0) <= upper for lower, upper in near_timeout)]
    case.after_reads = [coef_address(1, 2, late), coef_address(3, 3, passed.tone), REG_ERR_DROPPED,
                        REG_SKIPPED]
    case.summary.update(late=late, missing=missing, written=written.tone, read=read.tone,
                        passed=passed.tone, quiet=quiet.tone, read_back=read_back.tone)


def case_adapt_gate(case):
    tones = case.rng.sample(range(TONES), 256)
    case.config = [band(0, 2047, 3), (REG_CONTROL, 0xF)]
    for _ in range(18):
        case.add_symbol(tones)
    passes = case.passes()

    # Tones whose update decision may fall either side of a CONTROL write get a
    # zero previous vector, so the update is a no-op and the outcome is the same.
    def quiet_window(start):
        window = [current for current in passes if start - 10 <= current.launch <= start + 200]
        for current in window:
            earlier = [other for other in passes
                       if other.tone == current.tone and other.cycle < current.cycle]
            case.zero_vector(earlier[-1].cycle)
        return window

    accesses = []
    clear_at = case.symbol_starts[2] + 200
    accesses.append((clear_at, 1, REG_CONTROL, 0xB))
    window = quiet_window(clear_at)
    targets = [window[index * len(window) // 8].tone for index in range(8)]
    done = done_estimate("register", clear_at)

    for index, tone in enumerate(targets):
        start = clear_start(passes, tone, done + RING_GAP)
        again = next_pass(passes, tone, start + 160)
        accesses.append((start, 1, coef_address(2, index % 4, tone), case.rng.getrandbits(32)))
        done = done_estimate("write", start, again)

    set_at = done + RING_GAP
    accesses.append((set_at, 1, REG_CONTROL, 0xF))
    quiet_window(set_at)
    case.accesses = accesses

    last_needed = next(index for index, begin in enumerate(case.symbol_starts) if begin > set_at) + 2
    case.beats = [beat for beat in case.beats if beat[0] < case.symbol_starts[last_needed]]
    passes = case.passes()
    last = passes[-1].symbol.index
    case.returns = [(current.launch + 21, current.tone, case.random_sign())
                    for current in passes if current.symbol.index < last]
    case.after_reads = [coef_address(2, index % 4, tone) for index, tone in enumerate(targets[:2])]
    case.summary.update(targets=targets, symbols=last + 1)


def case_spacing(case):
    tones = case.rng.sample(range(TONES), 128)
    case.config = [(REG_SKEW, skew_word((0, 0, 16, 0))), band(0, 2047, 5), (REG_CONTROL, 0xF)]
    for _ in range(3):
        case.add_symbol(tones, spacing=3)
    case.add_symbol(tones[:32], spacing=3)
    passes = case.passes()
    case.returns = [(current.launch + 31, current.tone, case.random_sign())
                    for current in passes if current.symbol.index < 2]
    case.after_reads = [coef_address(2, 2, tones[3])]


def case_map_change(case):
    tones = case.rng.sample(range(TONES), 256)
    case.config = [band(0, 2047, 3), (REG_CONTROL, 0xF)]
    for index in range(6):
        if index == 4:
            case.gap(600)
        case.add_symbol(tones)
    swapped = map_word((1, 0, 2, 3))
    map_at = case.symbol_starts[2] - 300
    case.accesses = [(map_at, 1, REG_PORT_MAP, swapped),
                     (map_at + 160 + 4 + RING_GAP, 0, REG_PORT_MAP, 0)]
    passes = case.passes()

    returns = []
    for current in passes:
        index = current.symbol.index
        if index < 3:
            returns.append((current.launch + 15, current.tone, case.random_sign()))
        elif index == 4:
            returns.append((current.launch + 16, current.tone, case.random_sign()))
    burst = passes[-1 - 2 * 256].launch + 1
    third = [current for current in passes if current.symbol.index == 3]
    for offset, current in enumerate(reversed(third)):
        returns.append((burst + 2 * offset, current.tone, case.random_sign()))
    case.returns = sorted(returns)
    case.after_reads = [coef_address(1, 0, tones[200]), REG_PORT_MAP, REG_ERR_DROPPED]


def case_random(case):
    rng = case.rng
    skews = [rng.randint(0, 16) for _ in range(4)]
    lines = list(range(4))
    rng.shuffle(lines)
    edges = sorted(rng.sample(range(64, 2047), 7)) + [2047]
    case.config = [(REG_SKEW, skew_word(skews)), (REG_PORT_MAP, map_word(lines))]
    case.config += [band(index, edge, rng.randint(0, 12)) for index, edge in enumerate(edges)]
    case.config.append((REG_CONTROL, 0xF))

    def spacing():
        return rng.choice((2, 2, 2, 3, 4, 5))

    # Tones just above each band edge check the edge comparison bit by bit.
    near = [edge + offset for edge in edges[:7] for offset in range(1, 9)]
    pool = list(dict.fromkeys(near))
    pool += rng.sample(sorted(set(range(TONES)) - set(pool)), 300 - len(pool))
    for _ in range(5):
        size = rng.randint(48, 240)
        order = rng.sample(pool, size)
        case.add_symbol(order, spacing)
        case.gap(rng.choice((0, 0, 7, 40)))
    case.add_symbol(rng.sample(pool, 32), spacing)
    passes = case.passes()

    wanted = []
    for current in passes:
        if current.symbol.index > 4:
            continue
        choice = rng.random()
        if choice < 0.1:
            continue
        if current.next_launch is None or choice < 0.7:
            wanted.append((current.launch + rng.randint(1, 300), current.tone, case.random_sign()))
        elif choice < 0.85:
            wanted.append((current.next_launch + rng.randint(-3, 3), current.tone, case.random_sign()))
        else:
            wanted.append((current.launch + rng.randint(1, 40), current.tone, case.random_sign()))
            wanted.append((current.launch + rng.randint(41, 200), current.tone, case.random_sign()))
    case.summary["dropped returns"] = case.place_returns(wanted)
    case.after_reads = [coef_address(lane, rng.randrange(4), rng.choice(pool)) for lane in (lines[0], lines[3])]
    case.summary.update(skews=skews, lines=lines)


def case_counters(case):
    # Lane 2 adapts alone, and a coefficient access to a tone that never
    # passes times out in the last symbol before a clear and again in the last
    # symbol of the case. Each drops one fresh update of lane 2, and the tone
    # that lost it does not pass again before the clear or the end, so the
    # outcome does not depend on which tone that was.
    lane = 2
    tones = case.rng.sample(range(TONES), 1024)
    missing = case.rng.choice(sorted(set(range(TONES)) - set(tones)))
    case.config = [band(0, 2047, 4), (REG_CONTROL, 1 << lane)]
    for _ in range(3):
        case.add_symbol(tones)

    # After the first timeout, a write of 0 right after its DONE keeps the
    # skip, a write of ERR_DROPPED leaves SKIPPED alone, and 0x8000 is more
    # than the count.
    accesses = [(100, 0, coef_address(lane, 1, missing), 0)]
    done = done_estimate("timeout", 100)
    for op, address, data in ((1, REG_SKIPPED, 0), (0, REG_SKIPPED, 0), (1, REG_ERR_DROPPED, 1),
                              (0, REG_SKIPPED, 0), (1, REG_SKIPPED, 0x8000), (0, REG_SKIPPED, 0),
                              (0, REG_ERR_DROPPED, 0)):
        start = done + RING_GAP
        accesses.append((start, op, address, data))
        done = done_estimate("register", start)
    clear_at = max(case.next_cycle + 100, done + RING_GAP)
    accesses.append((clear_at, 1, REG_CONTROL, 0x100 | (1 << lane)))
    case.gap(clear_at + 3000 - case.next_cycle)
    for _ in range(2):
        case.add_symbol(tones)
    passes = case.passes()
    case.returns = [(current.launch + 33, current.tone, case.random_sign())
                    for current in passes if current.symbol.index in (0, 1, 3)]

    # The second access starts after the clear, which ends within 2,210
    # cycles of its request without traffic. A write of 2 right after its
    # DONE must leave 0, and a skip counted after the write would leave 1.
    start = clear_at + 2400
    accesses.append((start, 1, coef_address(lane, 3, missing), case.rng.getrandbits(32)))
    case.accesses = accesses
    done = max(case.simulate(variant).accesses[-1].done for variant in VARIANTS)
    for op, address, data in ((1, REG_SKIPPED, 2), (0, REG_SKIPPED, 0), (0, REG_ERR_DROPPED, 0)):
        start = done + RING_GAP
        accesses.append((start, op, address, data))
        done = done_estimate("register", start)
    case.accesses = accesses
    case.after_reads = [REG_SKIPPED, REG_ERR_DROPPED, coef_address(lane, 3, missing)]

    model = case.simulate(VARIANTS[1])
    skipped = [access.result for access in model.accesses if access.op == 0 and access.address == REG_SKIPPED]
    if skipped != [1, 1, 0, 0] or model.skipped != 0:
        raise ModelError("counters: SKIPPED reads %s, expected [1, 1, 0, 0]" % skipped)
    case.summary.update(missing=missing, skipped=skipped)


def case_drop_seen(case):
    # STATUS.drop_seen against drops from bursts of returns in consecutive
    # cycles under full-rate traffic. Five returns lose exactly one and nine
    # lose three, whichever phase of the sign reads a burst starts on. Four
    # lose one where the first meets no read and none where it meets one,
    # which checks the model's buffer against the design's. The returns are
    # for tones that never pass, and no lane adapts, so a drop changes
    # nothing but ERR_DROPPED and the flag. Each burst falls between two ring
    # accesses, clear of both at every ring latency, and the clear runs with
    # traffic, so that a burst inside it is ignored.
    tones = case.rng.sample(range(TONES), 1024)
    absent = sorted(set(range(TONES)) - set(tones))
    case.config = [band(0, 2047, 4)]
    for _ in range(9):
        case.add_symbol(tones)
    case.bursts = True
    reads = {current.launch - 1 for current in case.passes()}

    steps = [
        ("read", REG_STATUS, 0),
        ("burst", 5, 0),
        ("read", REG_STATUS, 0),
        ("read", REG_STATUS, 0),
        ("read", REG_ERR_DROPPED, 0),
        ("write", REG_ERR_DROPPED, 0x00000000),
        ("read", REG_STATUS, 0),
        ("write", REG_ERR_DROPPED, 0x7FFF0000),
        ("read", REG_STATUS, 0),
        ("write", REG_SKIPPED, 0x80000000),
        ("write", REG_CONTROL, 0x80000000),
        ("read", REG_STATUS, 0),
        ("read", REG_ERR_DROPPED, 0),
        ("write", REG_ERR_DROPPED, 0x80000000),
        ("read", REG_STATUS, 0),
        ("read", REG_ERR_DROPPED, 0),
        ("burst", 9, 0),
        ("read", REG_STATUS, 0),
        ("read", REG_ERR_DROPPED, 0),
        ("write", REG_ERR_DROPPED, 0x80000002),
        ("read", REG_STATUS, 0),
        ("read", REG_ERR_DROPPED, 0),
        ("burst", 5, 0),
        ("write", REG_CONTROL, 0x00000100),
        ("read", REG_STATUS, 0),
        ("burst", 5, 0),
        ("read", REG_ERR_DROPPED, 0),
        ("wait", 3600, 0),
        ("read", REG_STATUS, 0),
        ("read", REG_SKIPPED, 0),
        ("write", REG_ERR_DROPPED, 0x8000FFFF),
        ("read", REG_STATUS, 0),
        ("burst", 4, "read"),
        ("read", REG_STATUS, 0),
        ("read", REG_ERR_DROPPED, 0),
        ("burst", 4, "free"),
        ("read", REG_STATUS, 0),
        ("read", REG_ERR_DROPPED, 0),
    ]
    accesses = []
    returns = []
    start = 200
    previous = None
    for kind, first, second in steps:
        if kind == "burst":
            at = previous + 250
            if second and (at in reads) != (second == "read"):
                at += 1
            for offset in range(first):
                returns.append((at + offset, case.rng.choice(absent), case.random_sign()))
            continue
        if kind == "wait":
            start += first
            continue
        accesses.append((start, 1 if kind == "write" else 0, first, second))
        previous = start
        start = done_estimate("register", start) + RING_GAP
    if start > case.next_cycle:
        raise ModelError("drop_seen: traffic ends before the last access")
    case.accesses = accesses
    case.returns = returns
    case.after_reads = [REG_STATUS, REG_ERR_DROPPED, REG_SKIPPED]

    model = case.simulate(VARIANTS[1])
    status = [access.result for access in model.accesses if access.op == 0 and access.address == REG_STATUS]
    dropped = [access.result for access in model.accesses if access.op == 0 and access.address == REG_ERR_DROPPED]
    if status != [0, 8, 8, 8, 8, 8, 0, 8, 0, 9, 8, 0, 0, 8] or dropped != [1, 1, 1, 4, 2, 3, 0, 1]:
        raise ModelError("drop_seen: STATUS reads %s, ERR_DROPPED reads %s" % (status, dropped))
    case.summary.update(status=status, dropped=dropped)



def case_sign_flags(case):
    # Three returns in consecutive cycles, captured at the edge that launches a
    # pass's output and the two edges after it, so that the first meets the
    # pass's flag clear and the second meets the edge after it. Their tones
    # passed earlier in the symbol, have no return waiting and pass next well
    # after the third, and each of those next passes must update. The tone
    # order is fixed, so each tone passes every 64 cycles. The tones come four
    # from each of eight flag groups of 32, and in every second burst the
    # first return's tone shares the group of the pass that it meets. That
    # pass has a return of its own, so a clear lost to the set would leave its
    # flag up for its next pass.
    groups = case.rng.sample(range(TONES // 32), 8)
    tones = [32 * group + offset for group in groups for offset in case.rng.sample(range(32), 4)]
    case.rng.shuffle(tones)
    case.config = [band(0, 2047, 0), (REG_CONTROL, 0xF)]
    for _ in range(12):
        case.add_symbol(tones)
    case.bursts = True
    passes = case.passes()

    returns = []
    waiting = {}
    targets = []
    for index in range(1, 10):
        symbol = [current for current in passes if current.symbol.index == index]
        anchor = symbol[(7 * index + 3) % len(symbol)]
        launch = anchor.launch
        candidates = [current for current in passes
                      if current.launch < launch - 1 and current.next_launch is not None
                      and current.next_launch > launch + 20 and current.tone != anchor.tone
                      and waiting.get(current.tone, 0) < launch
                      and not any(other.tone == current.tone and launch - 1 <= other.launch <= current.launch
                                  for other in passes if other is not current)]
        if index % 2:
            same = [current for current in candidates if current.tone >> 5 == anchor.tone >> 5]
            first = case.rng.choice(same)
            chosen = [first] + case.rng.sample([current for current in candidates if current is not first], 2)
        else:
            chosen = case.rng.sample(candidates, 3)
        returns.append((launch - 21, anchor.tone, case.random_sign()))
        targets.append((anchor.tone, launch))
        for offset, current in enumerate(chosen):
            returns.append((launch + offset, current.tone, case.random_sign()))
            waiting[current.tone] = current.next_launch
            targets.append((current.tone, current.next_launch))
    case.returns = sorted(returns)
    last = targets[-4:]
    case.after_reads = [coef_address(lane, (lane + 2) % 4, tone) for lane, (tone, _) in enumerate(last)]
    case.after_reads += [REG_ERR_DROPPED, REG_STATUS]

    model = case.simulate(VARIANTS[1])
    if model.err_dropped:
        raise ModelError("sign_flags: %d returns dropped" % model.err_dropped)
    for tone, launch in targets:
        current = next(other for other in model.passes if other.tone == tone and other.launch == launch)
        if current.sign is None or not all(current.fresh):
            raise ModelError("sign_flags: tone %d makes no update at launch %d" % (tone, launch))
    case.summary.update(bursts=len(targets) // 4)


def case_map_tones(case):
    # Sets A and B of 32 tones each pass in every symbol, in a new order each
    # time, with a return for every pass. While the input is held at a symbol
    # boundary PORT_MAP changes, and the first symbol under the new map holds
    # only set A, so the first pass of each tone of B under the new map comes
    # one symbol later. Each tone's first pass under the new map makes no
    # update, and its next pass does.
    tones = case.rng.sample(range(TONES), 64)
    set_a = tones[:32]
    case.config = [(REG_PORT_MAP, 0xE4), band(0, 2047, 3), (REG_CONTROL, 0xF)]
    for _ in range(3):
        case.add_symbol(case.rng.sample(tones, len(tones)))
    map_at = case.next_cycle + 40
    case.gap(600)
    case.add_symbol(case.rng.sample(set_a, len(set_a)))
    for _ in range(4):
        case.add_symbol(case.rng.sample(tones, len(tones)))
    case.accesses = [(map_at, 1, REG_PORT_MAP, 0x6C)]
    passes = case.passes()

    case.returns = [(current.launch + 15, current.tone, case.random_sign())
                    for current in passes if current.next_launch is not None]
    set_b = tones[32:]
    case.after_reads = [coef_address(0, 1, set_b[0]), coef_address(3, 2, set_b[1]), coef_address(1, 3, set_a[0]),
                        REG_PORT_MAP]

    model = case.simulate(VARIANTS[1])
    first = {}
    for current in model.passes:
        if current.symbol.epoch == 1 and current.tone not in first:
            first[current.tone] = current
    for tone in tones:
        later = next(other for other in model.passes if other.tone == tone and other.cycle > first[tone].cycle)
        if any(first[tone].fresh) or not all(later.fresh):
            raise ModelError("map_tones: tone %d updates at its first pass under the new map, or not after it" % tone)
    late = sum(1 for tone in set_b if first[tone].symbol.index == 4 and first[tone].sign is not None)
    case.summary.update(late_tones_with_signs=late)


def case_map_skew(case):
    # With a largest skew of 16 and symbols back to back, the last 16 tones of
    # each symbol leave the FIFOs after the next symbol's fft_first beat. The
    # map changes at symbols 2 and 3, so the old tones that leave late in
    # symbol 1 still update under the old map and make no update at their
    # next pass, and symbol 2's tones make none in symbol 3 either. Each
    # write lands inside the symbol before its change at every ring latency,
    # which takes symbols of 188 tones or more.
    tones = case.rng.sample(range(TONES), 208)
    case.config = [(REG_SKEW, skew_word((9, 3, 16, 0))), band(0, 2047, 3), (REG_CONTROL, 0xF)]
    for _ in range(6):
        case.add_symbol(case.rng.sample(tones, len(tones)))
    first_at = case.symbol_starts[2] - 200
    second_at = first_at + 160 + 4 + RING_GAP
    case.accesses = [(first_at, 1, REG_PORT_MAP, map_word((0, 3, 2, 1))),
                     (second_at, 1, REG_PORT_MAP, map_word((1, 0, 3, 2)))]
    passes = case.passes()
    case.returns = [(current.launch + 15, current.tone, case.random_sign())
                    for current in passes if current.next_launch is not None]

    # Old tones from the new fft_first beat on update
    model = case.simulate(VARIANTS[1])
    late = [current for current in model.passes
            if current.symbol.index == 1 and current.cycle >= case.symbol_starts[2]]
    if len(late) < 16 or not all(all(current.fresh) for current in late):
        raise ModelError("map_skew: old tones after the new fft_first beat do not all update")

    # First passes under either new map
    for epoch in (1, 2):
        first = {}
        for current in model.passes:
            if current.symbol.epoch == epoch and current.tone not in first:
                first[current.tone] = current
        if len(first) != len(tones) or any(any(current.fresh) for current in first.values()):
            raise ModelError("map_skew: a tone updates at its first pass under map %d" % epoch)
    if not all(all(current.fresh) for current in model.passes if current.symbol.index == 4):
        raise ModelError("map_skew: a tone makes no update in symbol 4")

    case.after_reads = [coef_address(2, 0, late[0].tone), coef_address(0, 3, late[-1].tone),
                        coef_address(1, 2, tones[0]), REG_PORT_MAP]
    case.summary.update(late_old_tones=len(late))


CASE_LIST = [
    ("workload", case_workload, 101),
    ("skew", case_skew, 102),
    ("history", case_history, 103),
    ("deadline", case_deadline, 104),
    ("signs", case_signs, 105),
    ("ring_traffic", case_ring_traffic, 106),
    ("adapt_gate", case_adapt_gate, 107),
    ("spacing", case_spacing, 108),
    ("map_change", case_map_change, 109),
    ("random", case_random, 110),
    ("counters", case_counters, 111),
    ("drop_seen", case_drop_seen, 112),
    ("sign_flags", case_sign_flags, 113),
    ("map_tones", case_map_tones, 114),
    ("map_skew", case_map_skew, 115),
]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all when none given)")
    arguments = parser.parse_args()
    known = {name for name, _, _ in CASE_LIST}
    unknown = set(arguments.names) - known
    if unknown:
        parser.error("unknown case: " + ", ".join(sorted(unknown)))

    failed = False
    for name, build, seed in CASE_LIST:
        if arguments.names and name not in arguments.names:
            continue
        case = Case(name, seed)
        try:
            build(case)
            model = case.check()
        except ModelError as error:
            print("%-13s FAIL %s" % (name, error))
            failed = True
            continue
        case.write(model, "python3 model/make_cases.py " + name)
        details = ", ".join("%s %s" % item for item in case.summary.items())
        print("%-13s %s" % (name, details))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
