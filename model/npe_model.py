# Wroxham-NPE reference model: bit-exact arithmetic and cycle-exact top

from math import isqrt

# sizes
ORDER = 2
NCOL = ORDER + 1
NENT = NCOL * (NCOL + 1) // 2
NTILES = 8
NCOLUMNS = 4
NPATTERNS = 32
NHEADS = 16

# row schedule
ROW_CYCLES = 16
ROW_STRIDE = ROW_CYCLES + 1
SLOT_CYCLES = 4
INTERLOCK_CYCLES = ROW_CYCLES
UPDATE_LATENCY = ORDER * ROW_STRIDE + ROW_CYCLES
QUEUE_DEPTH = 4

# forgetting factor: round(sqrt(1 - 2^-k) * 2^17)
BETA = {2: 113512, 3: 122607, 4: 126910, 5: 129008, 6: 130044,
        7: 130559, 8: 130816, 9: 130944, 10: 131008}
K_MIN = 2
K_MAX = 10

# word formats
SAMPLE_BITS = 10
NOISE_BITS = 12
ENTRY_BITS = 24
TAP_BITS = 12
ENTRY_FRACTION = 6
TAP_FRACTION = 10
COEF_ONE = 8191


# rounding and saturation

def rhu(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat24(value):
    return saturate(value, ENTRY_BITS)


def sat12(value):
    return saturate(value, NOISE_BITS)


def sat14(value):
    return saturate(value, 14)


def div(numerator, denominator):
    assert denominator > 0
    return (2 * numerator + denominator) // (2 * denominator)


def sqrt_rhu(value):
    assert value >= 0
    return (isqrt(4 * value) + 1) >> 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp_k(k):
    return max(K_MIN, min(K_MAX, k))


# boundary unit

def boundary(a, x, k):
    """Rotation (c, s), reciprocal inv and exponent p for diagonal a and input x."""
    magnitude = a | abs(x)
    if magnitude == 0:
        return COEF_ONE, 0, 0, 0
    p = magnitude.bit_length() - 1

    if p >= 15:
        ah = a >> (p - 15)
        xh = x >> (p - 15)
    else:
        ah = a << (15 - p)
        xh = x << (15 - p)

    square = ah * ah
    dh = square - (square >> k) + xh * xh
    ab = rhu(ah * BETA[k], 17)

    rh = sqrt_rhu(dh)

    c = min(COEF_ONE, div(ab << 13, rh))
    s = max(-8192, min(8191, div(xh << 13, rh)))
    inv = div(1 << 30, rh)
    return c, s, inv, p


# row operation

def row_op(row_entries, x, k, events=None):
    """One row of the Givens update.

    row_entries and x hold columns i..ORDER of row i (diagonal first).
    Returns the new entries, the rotated inputs for columns i+1..ORDER,
    and the reciprocal (inv, p) of the new diagonal.
    """
    assert len(row_entries) == len(x)
    c, s, inv, p = boundary(row_entries[0], x[0], k)

    new_entries = []
    x_out = []
    for column, (entry, value) in enumerate(zip(row_entries, x)):
        scaled = rhu(entry * BETA[k], 17)
        rotated = rhu(c * scaled + s * value, 13)
        new_entries.append(sat24(rotated))
        if events is not None and rotated != sat24(rotated):
            events["sat24"] = events.get("sat24", 0) + 1
        if column > 0:
            passed = rhu(c * value - s * scaled, 13)
            x_out.append(sat24(passed))
            if events is not None and passed != sat24(passed):
                events["sat24"] = events.get("sat24", 0) + 1
    return new_entries, x_out, inv, p


# back-substitution

def back_substitute(rows, invs, ps, events=None):
    """Taps w_0..w_{ORDER-1} from rows 0..ORDER-1 of the new factor.

    rows[i] holds columns i..ORDER of row i.
    """
    order = len(invs)
    taps = [0] * order
    for i in range(order - 1, -1, -1):
        numerator = rows[i][order - i]
        for j in range(i + 1, order):
            numerator -= rhu(rows[i][j - i] * taps[j], 10)
        if invs[i] == 0:
            taps[i] = 0
            continue
        exact = rhu(numerator * invs[i], 5 + ps[i])
        taps[i] = sat12(exact)
        if events is not None and exact != taps[i]:
            events["sat12_tap"] = events.get("sat12_tap", 0) + 1
    return taps


# noise formation

def noise(sample, symbols, target):
    """e_n = sat12(y_n - sum g_i a_{n-i}); symbols = (a_n, a_{n-1}, a_{n-2})."""
    response = sum(g * a for g, a in zip(target, symbols))
    return sat12(sample - response)


def symbol(bit):
    return 2 * bit - 1


# factor and update

def initial_factor(delta):
    """delta * I as rows of columns i..ORDER."""
    return [[delta] + [0] * (NCOL - 1 - i) for i in range(NCOL)]


def update(factor, noise_vector, k, events=None):
    """One QR-RLS update of a pattern's factor.

    noise_vector = (x_0 .. x_ORDER) in noise LSBs: (e_{n-1}, .., e_{n-ORDER}, e_n).
    Returns the new factor and the taps.
    """
    x = [value << ENTRY_FRACTION for value in noise_vector]
    new_factor = []
    invs = []
    ps = []
    for i in range(NCOL):
        entries, x_out, inv, p = row_op(factor[i], x, k, events)
        new_factor.append(entries)
        invs.append(inv)
        ps.append(p)
        x = x_out
    taps = back_substitute(new_factor[:ORDER], invs[:ORDER], ps[:ORDER], events)
    return new_factor, taps


def factor_word(factor):
    """Context word: upper triangle row-major, entry e at bits [24e +: 24]."""
    word = 0
    position = 0
    for row in factor:
        for entry in row:
            word |= to_unsigned(entry, ENTRY_BITS) << (ENTRY_BITS * position)
            position += 1
    return word


def factor_from_word(word):
    factor = []
    position = 0
    for i in range(NCOL):
        row = []
        for _ in range(NCOL - i):
            row.append(to_signed(word >> (ENTRY_BITS * position), ENTRY_BITS))
            position += 1
        factor.append(row)
    return factor


# cycle-exact top

FEED_LATENCY = 6
RESET_SYNC_DELAY = 2
FEEDER_PAIRS = 1024
STREAMS = 8
MAX_LAG = 480
DRAIN_CYCLES = 192
CONTEXT_CYCLES = 16
SWITCH_CYCLES = DRAIN_CYCLES + CONTEXT_CYCLES
COUNTER_MAX = 0xFFFF

# bench file formats
STIM_BITS = 64
REGISTER_ADDRESS = {"CONTROL": 0x00, "FORGET_K": 0x01, "INIT_DIAG": 0x02,
                    "TARGET0": 0x03, "TARGET1": 0x04, "TARGET2": 0x05}
CONFIG_ORDER = ["CONTROL", "FORGET_K", "INIT_DIAG", "TARGET0", "TARGET1", "TARGET2"]


class Config:
    """Datapath settings: enable, k, delta and the three target taps."""

    def __init__(self, enable=0, k=6, delta=64, target=(0, 0, 0)):
        self.enable = enable
        self.k = k
        self.delta = delta
        self.target = tuple(target)

    def copy(self):
        return Config(self.enable, self.k, self.delta, self.target)

    def write(self, address, data):
        target = list(self.target)
        if address == 0x00:
            self.enable = data & 1
        elif address == 0x01:
            self.k = clamp_k(data & 0xF)
        elif address == 0x02:
            self.delta = data & 0xFFFF
        elif 0x03 <= address <= 0x05:
            target[address - 0x03] = to_signed(data, SAMPLE_BITS)
        self.target = tuple(target)

    @classmethod
    def from_registers(cls, words):
        config = cls()
        for name, data in zip(CONFIG_ORDER, words):
            config.write(REGISTER_ADDRESS[name], data)
        return config


class Inputs:
    """Detector-side inputs of one main-clock cycle."""

    def __init__(self, word=0):
        self.smp_valid = word & 1
        self.smp_first = (word >> 1) & 1
        self.smp_stream = (word >> 2) & 7
        self.smp_data = (word >> 5) & 0xFFFFF
        self.dec_valid = (word >> 25) & 1
        self.dec_first = (word >> 26) & 1
        self.dec_stream = (word >> 27) & 7
        self.dec_bits = (word >> 30) & 3
        self.head_valid = (word >> 32) & 1
        self.head_id = (word >> 33) & 0xF
        self.reset = (word >> 37) & 1
        self.ring_write = (word >> 38) & 1
        assert word >> 39 == 0

    def samples(self):
        return (to_signed(self.smp_data, SAMPLE_BITS), to_signed(self.smp_data >> SAMPLE_BITS, SAMPLE_BITS))

    def quiet(self):
        word = Inputs()
        word.ring_write = self.ring_write
        return word


def stim_word(smp_valid=0, smp_first=0, smp_stream=0, samples=(0, 0),
              dec_valid=0, dec_first=0, dec_stream=0, dec_bits=(0, 0),
              head_valid=0, head_id=0, reset=0, ring_write=0):
    data = to_unsigned(samples[0], SAMPLE_BITS) | (to_unsigned(samples[1], SAMPLE_BITS) << SAMPLE_BITS)
    bits = dec_bits[0] | (dec_bits[1] << 1)
    return (smp_valid | (smp_first << 1) | (smp_stream << 2) | (data << 5)
            | (dec_valid << 25) | (dec_first << 26) | (dec_stream << 27) | (bits << 30)
            | (head_valid << 32) | (head_id << 33) | (reset << 37) | (ring_write << 38))


class Pair:
    """One parked sample pair."""

    def __init__(self, index, samples, first, stream, head_id=None):
        self.index = index
        self.samples = samples
        self.first = first
        self.stream = stream
        self.head_id = head_id


class Vector:
    def __init__(self, pattern, noise_vector, lane, cycle):
        self.pattern = pattern
        self.noise = tuple(noise_vector)
        self.lane = lane
        self.cycle = cycle

    @property
    def tile(self):
        return self.pattern >> 2

    @property
    def local(self):
        return self.pattern & 3


class Feeder:
    """Parked pairs, stream table and the noise history of the current stream."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.parked = {}
        self.write_index = 0
        self.read_index = 0
        self.table = [None] * STREAMS
        self.aligned = False
        self.started = False
        self.position = 0
        self.history = []

    def count(self):
        return self.write_index - self.read_index

    def take(self):
        """Read the oldest parked pair and retire the stream table entries that the read passes."""
        pair = self.parked.pop(self.read_index)
        self.read_index += 1
        self.retire_table()
        return pair

    def jump(self, target_index):
        """Discard parked pairs before target_index; returns the discarded pairs."""
        skipped = []
        while self.read_index < target_index:
            skipped.append(self.parked.pop(self.read_index))
            self.read_index += 1
        return skipped

    def retire_table(self):
        for stream in range(STREAMS):
            if self.table[stream] is not None and self.table[stream] < self.read_index:
                self.table[stream] = None

    def park(self, samples, first, stream, head_id):
        pair = Pair(self.write_index, samples, first, stream, head_id)
        self.parked[self.write_index] = pair
        self.write_index += 1
        if first:
            self.table[stream] = pair.index
        return pair


class Tile:
    """Vector queue, interlock, issue and the four patterns' factors."""

    def __init__(self, index):
        self.index = index
        self.reset(64)

    def reset(self, delta):
        self.queue = []
        self.last_issue = [None] * 4
        self.factors = [initial_factor(delta) for _ in range(4)]
        self.peak = 0
        self.last_busy = None

    def free(self, local, cycle):
        last = self.last_issue[local]
        return last is None or cycle - last >= INTERLOCK_CYCLES

    def issue(self, cycle, k, events):
        for position, vector in enumerate(self.queue):
            if self.free(vector.local, cycle):
                del self.queue[position]
                self.last_issue[vector.local] = cycle
                factor, taps = update(self.factors[vector.local], vector.noise, k, events)
                self.factors[vector.local] = factor
                self.last_busy = cycle + UPDATE_LATENCY
                return vector, taps
        return None, None

    def arrive(self, vectors):
        drops = 0
        for vector in vectors:
            if len(self.queue) < QUEUE_DEPTH:
                self.queue.append(vector)
            else:
                drops += 1
        self.peak = max(self.peak, len(self.queue))
        return drops

    def idle(self, cycle):
        return not self.queue and (self.last_busy is None or self.last_busy < cycle)


class Update:
    def __init__(self, cycle, pattern, taps, k, vector_cycle):
        self.cycle = cycle
        self.pattern = pattern
        self.taps = taps
        self.k = k
        self.vector_cycle = vector_cycle

    def word(self):
        value = self.pattern
        for j, tap in enumerate(self.taps):
            value |= to_unsigned(tap, TAP_BITS) << (5 + TAP_BITS * j)
        return value


class StimulusError(Exception):
    """The stimulus breaks a rule that the bench files rely on."""


class Top:
    """The block, one main-clock cycle per step, at the detector and ring ports."""

    RESET_CONFIG = Config()

    def __init__(self, config_words, ring_words=()):
        self.ring_registers = Config.from_registers(config_words)
        self.ring_words = list(ring_words)
        self.ring_next = 0
        self.tiles = [Tile(i) for i in range(NTILES)]
        self.feeder = Feeder()
        self.updates = []
        self.events = {}
        self.cycle = 0
        self.in_reset = False
        self.ever_reset = False
        self.release = None
        self.reset_state()

    # reset

    def reset_state(self):
        self.staged = self.RESET_CONFIG.copy()
        self.active = self.RESET_CONFIG.copy()
        self.feeder.reset()
        for tile in self.tiles:
            tile.reset(self.active.delta)
        self.arrivals = {}
        self.head = 0
        self.saved = {}
        self.pending_head = None
        self.switch_start = None
        self.busy = False
        self.vec_dropped = 0
        self.dec_dropped = 0
        self.smp_dropped = 0
        self.update_count = 0
        self.drops_by_cycle = {}
        self.issues_by_cycle = {}
        self.vectors = []
        self.staged_since = None
        self.switch_log = []
        self.noise_cycles = []
        self.log = []

    def check_quiet_for_reset(self):
        # which in-flight updates still send taps depends on the tap latency
        for tile in self.tiles:
            if not tile.idle(self.cycle - 40):
                raise StimulusError(f"cycle {self.cycle}: reset with updates in flight at tile {tile.index}")
        if self.arrivals:
            raise StimulusError(f"cycle {self.cycle}: reset with vectors on the dispatch bus")

    # configuration

    def ring_write(self):
        word = self.ring_words[self.ring_next]
        self.ring_next += 1
        address = (word >> 16) & 0x7F
        assert (word >> 23) & 1 == 1
        if address == 0x00:
            raise StimulusError("CONTROL is not written during a run")
        self.ring_registers.write(address, word & 0xFFFF)
        self.staged.write(address, word & 0xFFFF)
        self.staged_since = self.cycle

    def activate(self, checked=True):
        if checked and self.staged_since is not None and self.cycle - self.staged_since < 300:
            raise StimulusError(f"cycle {self.cycle}: ring write at {self.staged_since} applied too early")
        if checked:
            self.staged_since = None
        enable = self.active.enable
        self.active = self.staged.copy()
        self.active.enable = enable

    # counters

    def count(self, name, amount=1):
        setattr(self, name, min(COUNTER_MAX, getattr(self, name) + amount))

    # one cycle

    def phase(self, cycle):
        return (cycle - self.release - RESET_SYNC_DELAY) % SLOT_CYCLES

    def step(self, inputs):
        cycle = self.cycle

        if cycle == 0 and not inputs.reset:
            raise StimulusError("a run starts with rst_n low")

        # main reset
        if inputs.reset:
            if not self.in_reset and self.ever_reset:
                self.check_quiet_for_reset()
            self.in_reset = True
            self.ever_reset = True
            self.reset_state()
            if inputs.ring_write:
                self.ring_write()
            self.cycle += 1
            return
        if self.in_reset:
            self.in_reset = False
            self.release = cycle
            self.release_config()

        # detector ports wait for the reset synchronizer
        if cycle < self.release + RESET_SYNC_DELAY:
            inputs = inputs.quiet()

        # ring write
        if inputs.ring_write:
            self.ring_write()

        # configuration in effect
        self.active.enable = self.staged.enable
        if not self.active.enable:
            self.activate(checked=False)

        # head switch
        if self.switch_start is not None:
            if cycle == self.switch_start + DRAIN_CYCLES:
                self.load_point()
            if cycle == self.switch_start + SWITCH_CYCLES:
                self.switch_start = None
                self.busy = False

        # decision, ahead of the pair of the same cycle
        formed = []
        if inputs.dec_valid:
            formed = self.decide(inputs)
        for vector in formed:
            column = vector.tile % NCOLUMNS
            self.arrivals.setdefault(cycle + FEED_LATENCY + column + 1, []).append(vector)

        # sample
        if inputs.smp_valid:
            self.sample(inputs)

        # tiles
        self.step_tiles(cycle)

        self.cycle += 1

    def release_config(self):
        # the ring side sends the whole configuration again after rst_n
        self.staged = self.ring_registers.copy()
        self.active = self.staged.copy()

    def decide(self, inputs):
        feeder = self.feeder
        bits = (inputs.dec_bits & 1, inputs.dec_bits >> 1)

        if inputs.dec_first:
            target = feeder.table[inputs.dec_stream]
            if target is None:
                self.count("dec_dropped")
                self.log.append((self.cycle, "dec_dropped", "marked"))
                feeder.aligned = False
                return []
            skipped = feeder.jump(target)
            self.log.append((self.cycle, "jump", len(skipped)))
            feeder.table[inputs.dec_stream] = None
            feeder.aligned = True
            for pair in skipped:
                self.reach(pair)
        elif not feeder.aligned or feeder.count() == 0:
            self.count("dec_dropped")
            self.log.append((self.cycle, "dec_dropped", "aligned" if feeder.aligned else "unaligned"))
            feeder.aligned = False
            return []

        pair = feeder.take()
        self.reach(pair)
        return self.form(pair, bits)

    def reach(self, pair):
        if self.pending_head is not None and self.pending_head[0] == pair.index:
            self.switch_start = self.cycle
            self.switch_log.append([self.cycle, self.head, self.pending_head[1]])
            self.log.append((self.cycle, "switch", self.pending_head[1]))
            self.pending_head = None

    def form(self, pair, bits):
        feeder = self.feeder
        if pair.first:
            feeder.position = 0
            feeder.history = []
        switching = self.switch_start is not None
        formed = []
        for lane in range(2):
            n = feeder.position
            feeder.position += 1
            history = feeder.history
            symbols = [symbol(bits[lane])] + [symbol(b) for b, _, _ in reversed(history[-2:])]
            symbols += [-1] * (3 - len(symbols))
            value = noise(pair.samples[lane], symbols, self.active.target)
            history.append((bits[lane], value, self.cycle))
            del history[:-(5 + ORDER)]
            if n < 4 or not self.active.enable:
                continue
            pattern = 0
            for age in range(5):
                pattern |= history[-1 - age][0] << age
            columns = [history[-2 - j][1] for j in range(ORDER)] + [history[-1][1]]
            if switching:
                self.count("vec_dropped")
                self.log.append((self.cycle, "switch_drop", pattern))
                continue
            self.check_noise_window(history)
            vector = Vector(pattern, columns, lane, self.cycle)
            formed.append(vector)
            self.vectors.append(vector)
        return formed

    def check_noise_window(self, history):
        # noise of a pair read just before a target change must not reach a vector
        for load in self.noise_cycles[-1:]:
            for _, _, cycle in history[-(ORDER + 1):]:
                if load - 16 <= cycle < load:
                    raise StimulusError(f"cycle {self.cycle}: vector uses noise formed at {cycle}, "
                                        f"just before the load at {load}")

    def sample(self, inputs):
        feeder = self.feeder
        if not feeder.started and not inputs.smp_first:
            return
        if inputs.smp_first and self.cycle - self.release < 300:
            raise StimulusError(f"cycle {self.cycle}: marked pair within 300 cycles of the end of rst_n")
        # A full parking discards its oldest pair to take the new one.
        if feeder.count() >= FEEDER_PAIRS:
            oldest = feeder.take()
            self.count("smp_dropped")
            self.log.append((self.cycle, "smp_dropped", oldest.index))
            self.reach(oldest)
        head_id = None
        if inputs.head_valid and not self.busy:
            head_id = inputs.head_id
        pair = feeder.park(inputs.samples(), inputs.smp_first, inputs.smp_stream, head_id)
        feeder.started = True
        if head_id is not None:
            self.pending_head = (pair.index, head_id)
            self.busy = True

    def load_point(self):
        cycle = self.cycle
        for tile in self.tiles:
            if not tile.idle(cycle - 40):
                raise StimulusError(f"cycle {cycle}: tile {tile.index} not idle at the head-switch load point")
        if any(when <= cycle + 1 for when in self.arrivals):
            raise StimulusError(f"cycle {cycle}: vectors in flight at the head-switch load point")
        self.activate()
        self.noise_cycles.append(cycle)
        new_head = self.switch_log[-1][2]
        for tile in self.tiles:
            for local in range(4):
                pattern = tile.index * 4 + local
                self.saved[(self.head, pattern)] = [row[:] for row in tile.factors[local]]
        for tile in self.tiles:
            for local in range(4):
                pattern = tile.index * 4 + local
                stored = self.saved.get((new_head, pattern))
                tile.factors[local] = [row[:] for row in stored] if stored else initial_factor(self.active.delta)
        self.head = new_head

    def step_tiles(self, cycle):
        arriving = self.arrivals.pop(cycle, [])
        issue_cycle = self.phase(cycle) == 0
        issued = 0
        drops = 0
        for tile in self.tiles:
            if issue_cycle:
                vector, taps = tile.issue(cycle, self.active.k, self.events)
                if vector is not None:
                    self.updates.append(Update(cycle, vector.pattern, taps, self.active.k, vector.cycle))
                    self.update_count += 1
                    issued += 1
            mine = [v for v in arriving if v.tile == tile.index]
            mine.sort(key=lambda v: v.lane)
            if self.active.enable:
                dropped = tile.arrive(mine)
                drops += dropped
        if drops:
            self.count("vec_dropped", drops)
            self.drops_by_cycle[cycle] = drops
        if issued:
            self.issues_by_cycle[cycle] = issued

    def drain(self, limit=2000):
        """Run idle cycles until nothing is left in flight."""
        idle = Inputs(0)
        for _ in range(limit):
            if not self.arrivals and self.switch_start is None and all(t.idle(self.cycle) for t in self.tiles):
                return
            self.step(idle)
        raise StimulusError("the block did not drain")

    def counts(self, cycles):
        return [self.update_count & 0xFFFFFFFF, self.vec_dropped, self.dec_dropped,
                self.smp_dropped, self.head, cycles]


def run(stim_words, config_words, ring_words=()):
    """Simulate a whole stimulus; returns the finished Top."""
    top = Top(config_words, ring_words)
    for word in stim_words:
        top.step(Inputs(word))
    top.drain()
    return top
