# -----------------------------------------------------------------------------
# xtc_model.py : bit-exact transaction model of the canceller
# -----------------------------------------------------------------------------

import heapq

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

LANES = 4
PORTS = 4
TONES = 2048
LATENCY = 11
MAX_SKEW = 16
ACCESS_TIMEOUT = 4096
CLEAR_STEPS = 2048
MIN_SYMBOL = 32
MIN_TONE_DISTANCE = 64

ONE = 0x4000

REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_STATUS = 0x0008
REG_PORT_MAP = 0x000C
REG_SKEW = 0x0010
REG_BAND = 0x0020
REG_SKIPPED = 0x0040
REG_ERR_DROPPED = 0x0044
REG_COEF = 0x8000

ID_VALUE = 0x58544305
IDENTITY_MAP = 0xE4
BAND_RESET = (8 << 16) | 2047

# A write to ERR_DROPPED with this bit set clears STATUS.drop_seen.
DROP_SEEN_CLEAR = 0x80000000

# A return captured at edge c that finds the write buffer full is counted
# in ERR_DROPPED, and sets STATUS.drop_seen, at edge c + DROP_DELAY.
DROP_DELAY = 2


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def split(word):
    return to_signed16(word >> 16), to_signed16(word)


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def identity_row(lane):
    return [pack(ONE, 0) if column == lane else 0 for column in range(LANES)]


def lane_output(row, vector):
    sum_i = 0
    sum_q = 0
    for coefficient, sample in zip(row, vector):
        c_i, c_q = split(coefficient)
        x_i, x_q = split(sample)
        sum_i += c_i * x_i - c_q * x_q
        sum_q += c_i * x_q + c_q * x_i
    return pack(sat16((sum_i + (1 << 13)) >> 14), sat16((sum_q + (1 << 13)) >> 14))


def updated_row(row, sign, previous, shift):
    sign_i = -1 if sign & 2 else 1
    sign_q = -1 if sign & 1 else 1
    result = []
    for coefficient, sample in zip(row, previous):
        c_i, c_q = split(coefficient)
        x_i, x_q = split(sample)
        term_i = sign_i * x_i + sign_q * x_q
        term_q = sign_q * x_i - sign_i * x_q
        step_i = (term_i + (1 << shift)) >> (shift + 1)
        step_q = (term_q + (1 << shift)) >> (shift + 1)
        result.append(pack(sat16(c_i - step_i), sat16(c_q - step_q)))
    return result


def map_ports(port_map):
    return [(port_map >> (2 * line)) & 3 for line in range(LANES)]


def is_permutation(port_map):
    return sorted(map_ports(port_map)) == list(range(PORTS))


def coef_address(lane, column, tone):
    return REG_COEF | (lane << 13) | (column << 11) | tone


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

class Symbol:
    def __init__(self, index, skew, lines, new_map, epoch, first_beat):
        self.index = index
        self.skew = skew
        self.lines = lines
        self.new_map = new_map
        self.epoch = epoch
        self.first_beat = first_beat
        self.started = False
        self.tones = set()


class Pending:
    def __init__(self, beat, tone, symbol):
        self.beat = beat
        self.tone = tone
        self.symbol = symbol
        self.samples = [None] * PORTS


class Pass:
    def __init__(self, tone, cycle, vector, symbol):
        self.tone = tone
        self.cycle = cycle
        self.launch = cycle + LATENCY
        self.vector = vector
        self.symbol = symbol
        self.previous = None
        self.previous_certain = True
        self.rows = None
        self.sign = None
        self.sign_epoch = None
        self.same_map = False
        self.fresh = [False] * LANES
        self.new_rows = [None] * LANES
        self.written = False


class Access:
    def __init__(self, index, start, op, address, data):
        self.index = index
        self.start = start
        self.op = op
        self.address = address
        self.data = data
        self.arrival = None
        self.result = None
        self.done = None
        self.error = False
        self.timed_out = False

    @property
    def is_coef(self):
        return bool(self.address & REG_COEF)

    @property
    def lane(self):
        return (self.address >> 13) & 3

    @property
    def column(self):
        return (self.address >> 11) & 3

    @property
    def tone(self):
        return self.address & 0x7FF


# -----------------------------------------------------------------------------
# Canceller
# -----------------------------------------------------------------------------

class Canceller:
    """Beat and cycle level model of xtc_top with its four lanes.

    ring_latency is the core cycle at which a ring access takes effect,
    counted from the start of its request frame. form_offset and
    writeback_offset place the update decision after the output launch and
    the coefficient write-back after the tone's capture. They are free in the
    specification, so the case generator runs every case at several values
    and refuses a case whose results depend on them.
    """

    EVENT_RING, EVENT_ERROR, EVENT_BEAT, EVENT_READ, EVENT_OUTPUT, \
        EVENT_FORM, EVENT_WRITEBACK, EVENT_TIMEOUT, EVENT_DROP = range(9)

    def __init__(self, ring_latency=90, form_offset=3, writeback_offset=20, bursts=False):
        if writeback_offset <= LATENCY + form_offset:
            raise ModelError("write-back must follow the update decision")
        self.ring_latency = ring_latency
        self.form_offset = form_offset
        self.writeback_offset = writeback_offset

        # With bursts, error returns may come in consecutive cycles, faster
        # than the stated rate, so that the write buffer fills and drops.
        self.bursts = bursts

        # registers
        self.adapt = 0
        self.port_map = IDENTITY_MAP
        self.skew = 0
        self.skew_in_force = 0
        self.bands = [BAND_RESET] * 8
        self.map_pending = False
        self.skew_pending = False
        self.skipped = 0
        self.err_dropped = 0
        self.drop_seen = False
        self.skipped_write = None

        # stores
        self.coef = [[identity_row(lane) for _ in range(TONES)] for lane in range(LANES)]
        self.history = [[0] * PORTS for _ in range(TONES)]
        self.history_certain = [True] * TONES
        self.sign_store = [0] * TONES
        self.sign_epoch = [0] * TONES
        self.flag = [False] * TONES

        # Map flag of each tone: set by its pass, and cleared for every tone
        # by the first pass under a changed map. A clear leaves it.
        self.map_flag = [False] * TONES

        # error-sign write buffer: entries held, the last cycle applied, the
        # cycles in which a pass reads the sign store, and drops by the edge
        # that counts them
        self.buffer_count = 0
        self.buffer_cycle = None
        self.sign_reads = set()
        self.drops = {}

        # clear engine
        self.clear_start = None
        self.clear_counter_cycle = None
        self.clear_count = 0
        self.clear_end = None
        self.broadcast_busy = set()

        # alignment and passes
        self.symbols = []
        self.current_symbol = None
        self.epoch = 0
        self.lines = map_ports(IDENTITY_MAP)
        self.waiting = {}
        self.beat_index = 0
        self.last_pass_epoch = 0
        self.last_pass_cycle = {}
        self.passes = []
        self.in_flight = {}
        self.outputs = []

        # ring accesses
        self.accesses = []
        self.coef_waiting = [[] for _ in range(LANES)]
        self.skip_marker = [None] * LANES

        self.queue = []
        self.sequence = 0

    # -------------------------------------------------------------------------
    # Event queue
    # -------------------------------------------------------------------------

    def schedule(self, cycle, kind, payload):
        heapq.heappush(self.queue, (cycle, kind, self.sequence, payload))
        self.sequence += 1

    # -------------------------------------------------------------------------
    # Configuration before traffic
    # -------------------------------------------------------------------------

    def configure(self, writes):
        for address, data in writes:
            if self.register_write(address, data, None):
                raise ModelError("configuration write refused: %04x" % address)

    # -------------------------------------------------------------------------
    # Traffic
    # -------------------------------------------------------------------------

    def run(self, beats, returns, accesses):
        previous = None
        for cycle, first, tone, fields in beats:
            if previous is not None and cycle - previous < 2:
                raise ModelError("fft beats closer than two cycles at %d" % cycle)
            previous = cycle
            self.schedule(cycle, self.EVENT_BEAT, (first, tone, fields))
        if beats and not beats[0][1]:
            raise ModelError("traffic must open with fft_first")

        previous = None
        for cycle, tone, sign in returns:
            if previous is not None and cycle - previous < (1 if self.bursts else 2):
                raise ModelError("error returns closer than %s at %d"
                                 % ("one cycle" if self.bursts else "two cycles", cycle))
            previous = cycle
            self.schedule(cycle, self.EVENT_ERROR, (tone, sign))

        for index, (start, op, address, data) in enumerate(accesses):
            access = Access(index, start, op, address, data)
            self.accesses.append(access)
            self.schedule(start + self.ring_latency, self.EVENT_RING, access)

        handlers = {
            self.EVENT_RING: self.on_ring,
            self.EVENT_ERROR: self.on_error,
            self.EVENT_BEAT: self.on_beat,
            self.EVENT_READ: self.on_read,
            self.EVENT_OUTPUT: self.on_output,
            self.EVENT_FORM: self.on_form,
            self.EVENT_WRITEBACK: self.on_writeback,
            self.EVENT_TIMEOUT: self.on_timeout,
            self.EVENT_DROP: self.on_drop,
        }
        while self.queue:
            cycle, kind, _, payload = heapq.heappop(self.queue)
            handlers[kind](cycle, payload)

        for symbol in self.symbols:
            if len(symbol.tones) < MIN_SYMBOL:
                raise ModelError("symbol %d holds fewer than %d vectors" % (symbol.index, MIN_SYMBOL))
        for lane in range(LANES):
            if self.coef_waiting[lane]:
                raise ModelError("coefficient access never completed")

    # -------------------------------------------------------------------------
    # Clear engine
    # -------------------------------------------------------------------------

    def clear_running(self, cycle):
        if self.clear_start is None:
            return False
        while self.clear_end is None and self.clear_counter_cycle < cycle:
            self.clear_counter_cycle += 1
            if self.clear_counter_cycle not in self.broadcast_busy:
                self.clear_count += 1
                if self.clear_count == CLEAR_STEPS:
                    self.clear_end = self.clear_counter_cycle
        return self.clear_start < cycle and (self.clear_end is None or cycle <= self.clear_end)

    def start_clear(self, cycle):
        if self.clear_running(cycle) or self.clear_running(cycle + 1):
            return
        if any(self.coef_waiting[lane] for lane in range(LANES)):
            raise ModelError("clear started with a coefficient access waiting in a lane")
        self.clear_start = cycle
        self.clear_counter_cycle = cycle
        self.clear_count = 0
        self.clear_end = None
        for lane in range(LANES):
            self.coef[lane] = [identity_row(lane) for _ in range(TONES)]
        self.history = [[0] * PORTS for _ in range(TONES)]
        self.history_certain = [True] * TONES
        self.sign_store = [0] * TONES
        self.flag = [False] * TONES
        self.buffer_count = 0
        self.buffer_cycle = cycle

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def band_shift(self, tone):
        for word in self.bands:
            if tone <= (word & 0x7FF):
                return (word >> 16) & 0xF
        return (self.bands[7] >> 16) & 0xF

    def register_write(self, address, data, cycle):
        """Returns True when the write is refused."""
        if address == REG_CONTROL:
            self.adapt = data & 0xF
            if data & 0x100:
                self.start_clear(cycle if cycle is not None else -1)
            return False
        if address == REG_PORT_MAP:
            if not is_permutation(data & 0xFF) or data >> 8:
                return True
            self.port_map = data & 0xFF
            self.map_pending = map_ports(self.port_map) != self.lines
            return False
        if address == REG_SKEW:
            fields = [(data >> (5 * port)) & 0x1F for port in range(PORTS)]
            if max(fields) > MAX_SKEW or data >> 20:
                return True
            self.skew = data & 0xFFFFF
            self.skew_pending = self.skew != self.skew_in_force
            return False
        if REG_BAND <= address < REG_BAND + 32 and address % 4 == 0:
            self.bands[(address - REG_BAND) // 4] = data & 0x000F07FF
            return False

        # A counter write takes its data off the count, stopping at zero. A
        # skip cannot meet the write.
        if address == REG_SKIPPED:
            self.skipped = max(0, self.skipped - (data & 0xFFFF))
            self.skipped_write = cycle
            return False
        # A drop counted in the write's own edge is taken into the same sum,
        # and sets drop_seen even where bit 31 clears it.
        if address == REG_ERR_DROPPED:
            dropped = self.drops.pop(cycle, 0) if cycle is not None else 0
            self.err_dropped = min(0xFFFF, max(0, self.err_dropped + dropped - (data & 0xFFFF)))
            self.drop_seen = dropped > 0 or (self.drop_seen and not data & DROP_SEEN_CLEAR)
            return False
        return True

    def register_read(self, address, cycle):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.adapt
        if address == REG_STATUS:
            busy = 1 if self.clear_running(cycle) else 0
            return (busy | (int(self.map_pending) << 1) | (int(self.skew_pending) << 2)
                    | (int(self.drop_seen) << 3))
        if address == REG_PORT_MAP:
            return self.port_map
        if address == REG_SKEW:
            return self.skew
        if REG_BAND <= address < REG_BAND + 32 and address % 4 == 0:
            return self.bands[(address - REG_BAND) // 4]
        if address == REG_SKIPPED:
            return self.skipped
        if address == REG_ERR_DROPPED:
            return self.err_dropped
        return None

    # -------------------------------------------------------------------------
    # Ring accesses
    # -------------------------------------------------------------------------

    def on_ring(self, cycle, access):
        if access.arrival is None:
            access.arrival = cycle

        if not access.is_coef:
            if access.op == 1:
                access.error = self.register_write(access.address, access.data, cycle)
            else:
                access.result = self.register_read(access.address, cycle)
                access.error = access.result is None
            access.done = cycle + 4
            return

        # Coefficient accesses wait in the top while a clear runs.
        if self.clear_running(cycle) or self.clear_running(cycle + 1):
            self.schedule(cycle + 1, self.EVENT_RING, access)
            return

        access.arrival = cycle
        self.coef_waiting[access.lane].append(access)
        self.schedule(cycle + ACCESS_TIMEOUT, self.EVENT_TIMEOUT, access)

    def take_waiting(self, lane, tone, op, before):
        for access in self.coef_waiting[lane]:
            if access.tone == tone and access.op == op and access.arrival < before:
                self.coef_waiting[lane].remove(access)
                return access
        return None

    def on_timeout(self, cycle, access):
        if access.done is not None or access not in self.coef_waiting[access.lane]:
            return
        lane = access.lane

        # A write whose tone sits in the row FIFO waits for that write-back.
        if access.op == 1:
            for held in self.in_flight.values():
                if held.tone == access.tone and not held.written:
                    return

        self.coef_waiting[lane].remove(access)
        access.timed_out = True
        row = self.coef[lane][access.tone]
        if access.op == 1:
            row[access.column] = access.data
        else:
            access.result = row[access.column]
        access.done = cycle + 4
        self.skip_marker[lane] = cycle

    # -------------------------------------------------------------------------
    # Error returns
    # -------------------------------------------------------------------------

    def buffer_accepts(self, cycle):
        """Write buffer at the cycle of a return: the oldest entry is written
        in every cycle without a read, and a return that finds both entries
        still held after that write is dropped."""
        if self.buffer_cycle is None:
            self.buffer_cycle = cycle - 1
        while self.buffer_cycle < cycle - 1 and self.buffer_count:
            self.buffer_cycle += 1
            if self.buffer_cycle not in self.sign_reads:
                self.buffer_count -= 1
        drain = self.buffer_count > 0 and cycle not in self.sign_reads
        self.buffer_cycle = cycle
        if self.buffer_count == 2 and not drain:
            return False
        self.buffer_count += 1 - int(drain)
        return True

    def on_error(self, cycle, payload):
        tone, sign = payload
        if self.clear_running(cycle):
            return
        if not self.buffer_accepts(cycle):
            self.drops[cycle + DROP_DELAY] = self.drops.get(cycle + DROP_DELAY, 0) + 1
            self.schedule(cycle + DROP_DELAY, self.EVENT_DROP, None)
            return
        self.sign_store[tone] = sign
        self.sign_epoch[tone] = self.last_pass_epoch
        self.flag[tone] = True

    def on_drop(self, cycle, _):
        # A drop already taken by a write to ERR_DROPPED in this edge is gone.
        dropped = self.drops.pop(cycle, 0)
        if dropped:
            self.err_dropped = min(0xFFFF, self.err_dropped + dropped)
            self.drop_seen = True

    # -------------------------------------------------------------------------
    # Input, skew alignment and port map
    # -------------------------------------------------------------------------

    def on_beat(self, cycle, payload):
        first, tone, fields = payload
        beat = self.beat_index
        self.beat_index += 1

        if first:
            skew = [(self.skew >> (5 * port)) & 0x1F for port in range(PORTS)]
            new_map = self.map_pending
            if self.map_pending:
                self.lines = map_ports(self.port_map)
                self.epoch += 1
            self.skew_in_force = self.skew
            self.map_pending = False
            self.skew_pending = False
            self.current_symbol = Symbol(len(self.symbols), skew, list(self.lines), new_map, self.epoch,
                                         beat)
            self.symbols.append(self.current_symbol)
        symbol = self.current_symbol
        if symbol is None:
            raise ModelError("beat before the first fft_first")
        if tone in symbol.tones:
            raise ModelError("tone %d twice in symbol %d" % (tone, symbol.index))
        symbol.tones.add(tone)

        # Where a lowered skew makes one field serve both symbols, the new
        # symbol's tone takes it and the old tone gives no output.
        entry = Pending(beat, tone, symbol)
        for port in range(PORTS):
            key = (beat + symbol.skew[port], port)
            loser = self.waiting.get(key)
            if loser is not None:
                for other in [other for other, held in self.waiting.items() if held is loser]:
                    del self.waiting[other]
            self.waiting[key] = entry

        completed = []
        for port in range(PORTS):
            waiting = self.waiting.pop((beat, port), None)
            if waiting is None:
                continue
            waiting.samples[port] = fields[port]
            if all(sample is not None for sample in waiting.samples):
                completed.append(waiting)
        if len(completed) > 1:
            raise ModelError("two vectors complete at beat %d" % beat)
        if completed:
            self.start_pass(cycle, completed[0])

    def start_pass(self, cycle, entry):
        symbol = entry.symbol
        last = self.last_pass_cycle.get(entry.tone)
        if last is not None and cycle - last < MIN_TONE_DISTANCE:
            raise ModelError("tone %d passes twice within %d cycles" % (entry.tone, MIN_TONE_DISTANCE))
        self.last_pass_cycle[entry.tone] = cycle
        vector = [entry.samples[symbol.lines[line]] for line in range(LANES)]
        current = Pass(entry.tone, cycle, vector, symbol)
        self.last_pass_epoch = symbol.epoch

        # The design marks the symbol's first vector as the start of a new
        # map, so a case in which another vector of it passes first is refused.
        if symbol.new_map and not symbol.started:
            if entry.beat != symbol.first_beat:
                raise ModelError("symbol %d: first vector under a new map does not pass first" % symbol.index)
            self.map_flag = [False] * TONES
        symbol.started = True
        current.same_map = self.map_flag[entry.tone]
        self.map_flag[entry.tone] = True

        current.previous = self.history[entry.tone]
        current.previous_certain = self.history_certain[entry.tone]
        self.history[entry.tone] = list(vector)
        self.history_certain[entry.tone] = not self.clear_running(cycle)

        self.passes.append(current)
        # The error-sign store's read at E11 takes the write port from the
        # return captured at E10, one edge before the pass's deadline.
        self.sign_reads.add(current.launch - 1)
        self.broadcast_busy.add(cycle + 2)
        self.schedule(cycle + 4, self.EVENT_READ, current)
        self.schedule(current.launch, self.EVENT_OUTPUT, current)
        self.schedule(current.launch + self.form_offset, self.EVENT_FORM, current)
        self.schedule(cycle + self.writeback_offset, self.EVENT_WRITEBACK, current)

    # -------------------------------------------------------------------------
    # Lane read, output and update
    # -------------------------------------------------------------------------

    def on_read(self, cycle, current):
        self.in_flight[id(current)] = current
        if self.clear_running(cycle - 1):
            current.rows = [identity_row(lane) for lane in range(LANES)]
        else:
            current.rows = [list(self.coef[lane][current.tone]) for lane in range(LANES)]
        for lane in range(LANES):
            while True:
                access = self.take_waiting(lane, current.tone, 0, cycle - 1)
                if access is None:
                    break
                access.result = current.rows[lane][access.column]
                access.done = cycle + 8

    def on_output(self, cycle, current):
        corrected = [lane_output(current.rows[line], current.vector) for line in range(LANES)]
        data = 0
        for line in range(LANES):
            data |= corrected[line] << (32 * current.symbol.lines[line])
        self.outputs.append((cycle, current.tone, data))

        if self.flag[current.tone]:
            current.sign = self.sign_store[current.tone]
            current.sign_epoch = self.sign_epoch[current.tone]
        self.flag[current.tone] = False

    def on_form(self, cycle, current):
        if current.sign is None or not current.same_map or self.clear_running(cycle):
            return
        shift = self.band_shift(current.tone)
        for lane in range(LANES):
            if not (self.adapt >> lane) & 1:
                continue
            if current.sign_epoch != current.symbol.epoch:
                raise ModelError("tone %d: sign taken under another port map" % current.tone)
            if not current.previous_certain:
                raise ModelError("tone %d: update uses history written during a clear" % current.tone)
            port = current.symbol.lines[lane]
            sign = (current.sign >> (2 * port)) & 3
            current.fresh[lane] = True
            current.new_rows[lane] = updated_row(current.rows[lane], sign, current.previous, shift)

    def on_writeback(self, cycle, current):
        current.written = True
        del self.in_flight[id(current)]
        clearing = self.clear_running(cycle)
        for lane in range(LANES):
            access = self.take_waiting(lane, current.tone, 1, cycle)
            if clearing:
                if access is not None:
                    raise ModelError("coefficient write met a running clear")
                continue

            marker = self.skip_marker[lane]
            if marker is not None and cycle - marker > 4:
                self.skip_marker[lane] = marker = None
            if marker is not None:
                self.skip_marker[lane] = None
                if access is not None:
                    raise ModelError("timed-out access displaced a ring write")
                if current.fresh[lane]:
                    if cycle == self.skipped_write:
                        raise ModelError("a skip met a write of SKIPPED at cycle %d" % cycle)
                    self.skipped = min(self.skipped + 1, 0xFFFF)
                continue

            row = self.coef[lane][current.tone]
            if current.fresh[lane]:
                row[:] = current.new_rows[lane]
            if access is not None:
                row[access.column] = access.data
                access.done = cycle + 4

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    def coefficient(self, lane, column, tone):
        return self.coef[lane][tone][column]

    def read_after_traffic(self, address):
        if address & REG_COEF:
            return self.coefficient((address >> 13) & 3, (address >> 11) & 3, address & 0x7FF)
        value = self.register_read(address, float("inf"))
        if value is None:
            raise ModelError("read of unknown address %04x" % address)
        return value
