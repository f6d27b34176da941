import math

# BASE SEQUENCES
# phi(n) of TS 38.211 table 5.2.2.2-2 (sequence length 12), one row per group u
PHI = (
    (-3, 1, -3, -3, -3, 3, -3, -1, 1, 1, 1, -3),
    (-3, 3, 1, -3, 1, 3, -1, -1, 1, 3, 3, 3),
    (-3, 3, 3, 1, -3, 3, -1, 1, 3, -3, 3, -3),
    (-3, -3, -1, 3, 3, 3, -3, 3, -3, 1, -1, -3),
    (-3, -1, -1, 1, 3, 1, 1, -1, 1, -1, -3, 1),
    (-3, -3, 3, 1, -3, -3, -3, -1, 3, -1, 1, 3),
    (1, -1, 3, -1, -1, -1, -3, -1, 1, 1, 1, -3),
    (-1, -3, 3, -1, -3, -3, -3, -1, 1, -1, 1, -3),
    (-3, -1, 3, 1, -3, -1, -3, 3, 1, 3, 3, 1),
    (-3, -1, -1, -3, -3, -1, -3, 3, 1, 3, -1, -3),
    (-3, 3, -3, 3, 3, -3, -1, -1, 3, 3, 1, -3),
    (-3, -1, -3, -1, -1, -3, 3, 3, -1, -1, 1, -3),
    (-3, -1, 3, -3, -3, -1, -3, 1, -1, -3, 3, 3),
    (-3, 1, -1, -1, 3, 3, -3, -1, -1, -3, -1, -3),
    (1, 3, -3, 1, 3, 3, 3, 1, -1, 1, -1, 3),
    (-3, 1, 3, -1, -1, -3, -3, -1, -1, 3, 1, -3),
    (-1, -1, -1, -1, 1, -3, -1, 3, 3, -1, -3, 1),
    (-1, 1, 1, -1, 1, 3, 3, -1, -1, -3, 1, -3),
    (-3, 1, 3, 3, -1, -1, -3, 3, 3, -3, 3, -3),
    (-3, -3, 3, -3, -1, 3, 3, 3, -1, -3, 1, -3),
    (3, 1, 3, 1, 3, -3, -1, 1, 3, 1, -1, -3),
    (-3, 3, 1, 3, -3, 1, 1, 1, 1, 3, -3, 3),
    (-3, 3, 3, 3, -1, -3, -3, -1, -3, 1, 3, -3),
    (3, -1, -3, 3, -3, -1, 3, 3, 3, -3, -1, -3),
    (-3, -1, 1, -3, 1, 3, 3, 3, -1, -3, 3, 3),
    (-3, 3, 1, -1, 3, 3, -3, 1, -1, 1, -1, 1),
    (-1, 1, 3, -3, 1, -1, 1, -1, -1, -3, 1, -1),
    (-3, -3, 3, 3, 3, -3, -1, 1, -3, 3, 1, -3),
    (1, -1, 3, 1, 1, -1, -1, -1, 1, 3, -3, 1),
    (-3, 3, -3, 3, -3, -3, 3, -1, -1, 1, 3, -3),
)

ROTATION = {1: (1, -1), -1: (1, 1), 3: (-1, -1), -3: (-1, 1)}
INVERSE = (0, 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192, 7282, 6554, 5958, 5461)
SQRT3 = 14189
MAX21 = (1 << 21) - 1
ALL_SHIFTS = (1 << 12) - 1

ID_VALUE = 0x50554330
DESC_BIT = 0
ORPHAN_BIT = 1


# NUMBER FORMATS
def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def usat(value, bits):
    return min(max(value, 0), (1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# LANE DATAPATH
def rotate(samples, group):
    out = []
    for n, (re, im) in enumerate(samples):
        c_re, c_im = ROTATION[PHI[group][n]]
        out.append((c_re * re - c_im * im, c_im * re + c_re * im))
    return out


def narrow18(value):
    return (sat(rnd(value[0], 2), 18), sat(rnd(value[1], 2), 18))


def idft12(y):
    z = [[None] * 3 for _ in range(4)]
    for n2 in range(4):
        a, b, c = (y[(4 * n1 + 3 * n2) % 12] for n1 in range(3))
        s = (b[0] + c[0], b[1] + c[1])
        d = (b[0] - c[0], b[1] - c[1])
        p = (2 * a[0] - s[0], 2 * a[1] - s[1])
        q = (rnd(SQRT3 * d[0], 13), rnd(SQRT3 * d[1], 13))
        x0 = (2 * a[0] + 2 * s[0], 2 * a[1] + 2 * s[1])
        x1 = (p[0] - q[1], p[1] + q[0])
        x2 = (p[0] + q[1], p[1] - q[0])
        for k1, x in enumerate((x0, x1, x2)):
            z[n2][k1] = narrow18(x)
    t = [None] * 12
    for k1 in range(3):
        a, b, c, d = (z[n2][k1] for n2 in range(4))
        x0 = (a[0] + b[0] + c[0] + d[0], a[1] + b[1] + c[1] + d[1])
        x1 = (a[0] - b[1] - c[0] + d[1], a[1] + b[0] - c[1] - d[0])
        x2 = (a[0] - b[0] + c[0] - d[0], a[1] - b[1] + c[1] - d[1])
        x3 = (a[0] + b[1] - c[0] - d[1], a[1] - b[0] - c[1] + d[0])
        for k2, x in enumerate((x0, x1, x2, x3)):
            t[(4 * k1 + 9 * k2) % 12] = narrow18(x)
    return t


def reindex(t, n_cs):
    return [t[(-j - n_cs) % 12] for j in range(12)]


def suppress(v, coef_a, coef_b):
    w = []
    for j in range(12):
        a = coef_a[j]
        b = coef_b[j]
        left = v[(j - 1) % 12]
        right = v[(j + 1) % 12]
        p_re = (v[j][0] << 11) - (a[0] * left[0] - a[1] * left[1]) - (b[0] * right[0] - b[1] * right[1])
        p_im = (v[j][1] << 11) - (a[0] * left[1] + a[1] * left[0]) - (b[0] * right[1] + b[1] * right[0])
        w.append((sat(rnd(p_re, 11), 18), sat(rnd(p_im, 11), 18)))
    return w


def energy(value):
    return usat(rnd(value[0] * value[0] + value[1] * value[1], 14), 21)


def process_entry(samples, group, n_cs, config):
    """One RB-antenna-symbol: returns the 12 energies and the 12 profile increments."""
    v = reindex(idft12(rotate(samples, group)), n_cs)
    increments = [rnd(energy(tap), 8) for tap in v]
    w = v if config.bypass else suppress(v, config.coef_a, config.coef_b)
    return [energy(tap) for tap in w], increments


def noise_estimate(window, mask, noise_floor):
    unused = [j for j in range(12) if not (mask >> j) & 1]
    if not unused:
        return noise_floor
    total = sum(window[j] for j in unused)
    return usat(rnd(total * INVERSE[len(unused)], 19), 18)


def detect(window, mask, threshold, noise):
    flags = 0
    for j in range(12):
        if (mask >> j) & 1 and 32 * window[j] > threshold * noise:
            flags |= 1 << j
    return flags


def pack_record(record):
    word = 0
    for j, value in enumerate(record["energy"]):
        word |= value << (21 * j)
    word |= record["detected"] << 252
    word |= record["noise"] << 264
    word |= record["cell"] << 282
    word |= record["rb"] << 283
    return word


# STIMULUS
# The testbench builds the same samples from these recipes, so a load needs no sample file.
COS24 = tuple(round(32767 * math.cos(2 * math.pi * i / 24)) for i in range(24))
SIN24 = tuple(round(32767 * math.sin(2 * math.pi * i / 24)) for i in range(24))


def xorshift(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def draw(state, bits):
    """Next generator state and a signed value of the given width (0 for width 0)."""
    state = xorshift(state)
    if bits == 0:
        return state, 0
    return state, (state & ((1 << bits) - 1)) - (1 << (bits - 1))


class User:
    """A user at absolute cyclic shift `shift`, with a random complex gain per antenna.

    `leak` adds components at the neighboring shifts: 1 at shift-1 with a quarter of the
    amplitude, 2 at shift-1 with half, 3 at shift-1 and shift+1 with a quarter each.
    """

    def __init__(self, shift, gain_bits, leak=0):
        self.shift = shift
        self.gain_bits = gain_bits
        self.leak = leak

    def components(self):
        parts = [(self.shift, 0)]
        if self.leak == 1:
            parts.append(((self.shift - 1) % 12, 2))
        elif self.leak == 2:
            parts.append(((self.shift - 1) % 12, 1))
        elif self.leak == 3:
            parts.append(((self.shift - 1) % 12, 2))
            parts.append(((self.shift + 1) % 12, 2))
        return parts


class Recipe:
    """Samples of one RB of a load: generated users and noise, a constant, or a fixed pattern."""

    GENERATED = 0
    CONSTANT = 1
    PATTERN = 2

    def __init__(self, users=(), noise_bits=0, mode=GENERATED, value=0):
        assert len(users) <= 4
        self.users = list(users)
        self.noise_bits = noise_bits
        self.mode = mode
        self.value = value


def generate_samples(seed, group, recipes, patterns):
    """Entries of a load in port order, each a list of 12 (I, Q) samples."""
    state = seed
    entries = []
    for recipe in recipes:
        for _ in range(64):
            if recipe.mode == Recipe.CONSTANT:
                re = signed(recipe.value & 0xFFFF, 16)
                im = signed(recipe.value >> 16, 16)
                entries.append([(re, im)] * 12)
                continue
            if recipe.mode == Recipe.PATTERN:
                entries.append(list(patterns[recipe.value]))
                continue
            gains = []
            for user in recipe.users:
                state, g_re = draw(state, user.gain_bits)
                state, g_im = draw(state, user.gain_bits)
                gains.append((g_re, g_im))
            samples = []
            for n in range(12):
                acc_re = 0
                acc_im = 0
                for user, (g_re, g_im) in zip(recipe.users, gains):
                    for shift, scale in user.components():
                        i = (3 * PHI[group % 30][n] + 2 * shift * n) % 24
                        acc_re += (g_re * COS24[i] - g_im * SIN24[i]) >> (15 + scale)
                        acc_im += (g_re * SIN24[i] + g_im * COS24[i]) >> (15 + scale)
                state, n_re = draw(state, recipe.noise_bits)
                state, n_im = draw(state, recipe.noise_bits)
                samples.append((sat(acc_re + n_re, 16), sat(acc_im + n_im, 16)))
            entries.append(samples)
    return entries


def stimulus_checksum(entries):
    total = 0
    for samples in entries:
        for re, im in samples:
            total = (total * 31 + ((re & 0xFFFF) | ((im & 0xFFFF) << 16))) & 0xFFFFFFFF
    return total


# DESCRIPTOR
class Descriptor:
    FIELDS = (
        ("cell", 0, 1), ("slot", 1, 5), ("symbol", 6, 4), ("first_symbol", 10, 4),
        ("last_symbol", 14, 4), ("first_rb", 18, 5), ("two_rb", 23, 1), ("u", 24, 5),
        ("n_cs", 29, 4), ("mask0", 33, 12), ("mask1", 45, 12), ("slot_start", 57, 1),
        ("reserved", 58, 6),
    )

    def __init__(self, **fields):
        for name, _, _ in self.FIELDS:
            setattr(self, name, fields.pop(name, 0))
        assert not fields, fields

    def pack(self):
        word = 0
        for name, low, width in self.FIELDS:
            value = getattr(self, name)
            assert 0 <= value < (1 << width), (name, value)
            word |= value << low
        return word

    @property
    def rb_count(self):
        return 2 if self.two_rb else 1

    def valid(self):
        return (self.slot <= 19 and self.u <= 29 and self.n_cs <= 11
                and self.first_rb + self.two_rb <= 31
                and self.first_symbol <= self.symbol <= self.last_symbol <= 13)

    def rbs(self):
        return [rb for rb in (self.first_rb, self.first_rb + 1)[:self.rb_count] if rb <= 31]

    def mask(self, index):
        return self.mask1 if index else self.mask0


# CONFIGURATION
class CellConfig:
    def __init__(self):
        self.bypass = 0
        self.threshold = 0
        self.noise_floor = 0
        self.coef_a_words = [0] * 12
        self.coef_b_words = [0] * 12

    def copy(self):
        other = CellConfig()
        other.bypass = self.bypass
        other.threshold = self.threshold
        other.noise_floor = self.noise_floor
        other.coef_a_words = list(self.coef_a_words)
        other.coef_b_words = list(self.coef_b_words)
        return other

    @staticmethod
    def coefficient(word):
        return (signed(word & 0xFFF, 12), signed((word >> 16) & 0xFFF, 12))

    @property
    def coef_a(self):
        return [self.coefficient(word) for word in self.coef_a_words]

    @property
    def coef_b(self):
        return [self.coefficient(word) for word in self.coef_b_words]


def decode_address(address):
    """Register name, cell and index of a byte address, or None when it is not listed."""
    address &= 0xFFC
    plain = {0x000: "ID", 0x004: "CTRL", 0x008: "STATUS", 0x00C: "ERROR", 0x010: "COMMIT",
             0x014: "PROFILE_CLEAR", 0x018: "PROFILE_SEL", 0x01C: "RESET_STATUS"}
    if address in plain:
        return plain[address], None, None
    if 0x040 <= address <= 0x06C:
        return "PROFILE_TAP", None, (address - 0x040) >> 2
    for cell in (0, 1):
        base = 0x100 + 0x100 * cell
        offset = address - base
        if offset == 0x000:
            return "CELL_CFG", cell, None
        if offset == 0x004:
            return "THRESHOLD", cell, None
        if offset == 0x008:
            return "NOISE_FLOOR", cell, None
        if 0x040 <= offset <= 0x06C:
            return "COEF_A", cell, (offset - 0x040) >> 2
        if 0x080 <= offset <= 0x0AC:
            return "COEF_B", cell, (offset - 0x080) >> 2
    return None


READ_ONLY = {"ID", "STATUS", "PROFILE_TAP"}
PER_CELL = {"CELL_CFG", "THRESHOLD", "NOISE_FLOOR", "COEF_A", "COEF_B"}


class Ambiguous(Exception):
    """The case leaves an outcome to the block's timing that the model can't predict."""


# PROFILE WORDS
class ProfileWord:
    """One antenna's profile word, with the updates of loads still in flight.

    Each candidate is (taps, applied, saturated): the taps after `applied` of the queued
    updates, and the loads whose updates saturated on that path. A clear or a snapshot
    can fall anywhere between queued updates, so it branches over every later position.
    """

    LIMIT = 24

    def __init__(self):
        self.candidates = {((0,) * 12, 0, frozenset())}
        self.queue = []
        self.unknown = False

    @staticmethod
    def apply(taps, increments):
        out = []
        saturated = False
        for old, add in zip(taps, increments):
            total = old + add
            if total > MAX21:
                saturated = True
                total = MAX21
            out.append(total)
        return tuple(out), saturated

    def advance(self, candidate, upto):
        taps, applied, saturated = candidate
        for load, increments in self.queue[applied:upto]:
            taps, hit = self.apply(taps, increments)
            if hit:
                saturated = saturated | {load}
        return (taps, upto, saturated)

    def branches(self):
        out = set()
        for candidate in self.candidates:
            for upto in range(candidate[1], len(self.queue) + 1):
                out.add(self.advance(candidate, upto))
        return out

    def limit(self):
        if len(self.candidates) > self.LIMIT:
            self.unknown = True
            self.candidates = {max(self.candidates, key=lambda c: c[1])}

    def update(self, load, increments):
        self.queue.append((load, tuple(increments)))

    def clear(self):
        self.candidates = {((0,) * 12, upto, saturated) for _, upto, saturated in self.branches()}
        self.unknown = False
        self.limit()

    def snapshot(self):
        self.candidates = self.branches()
        values = {taps for taps, _, _ in self.candidates}
        self.limit()
        return values, self.unknown

    def complete(self, load):
        count = 0
        while count < len(self.queue) and self.queue[count][0] == load:
            count += 1
        outcomes = set()
        candidates = set()
        for candidate in self.candidates:
            if candidate[1] < count:
                candidate = self.advance(candidate, count)
            taps, applied, saturated = candidate
            outcomes.add(load in saturated)
            candidates.add((taps, applied - count, saturated - {load}))
        self.candidates = candidates
        self.queue = self.queue[count:]
        if self.unknown and count:
            outcomes = {True, False}
        return outcomes

    def may_saturate(self, load):
        for candidate in self.candidates:
            if load in self.advance(candidate, len(self.queue))[2]:
                return True
        return False

    def definite(self):
        if self.unknown or self.queue or len(self.candidates) != 1:
            return None
        return next(iter(self.candidates))[0]


# BLOCK
class InFlight:
    def __init__(self, index, desc, commits, qualifies, sets):
        self.index = index
        self.desc = desc
        self.commits = commits
        self.qualifies = qualifies
        self.sets = sets
        self.started = False
        self.complete = False


class Block:
    """Register and datapath state of pucch_det as firmware and the ports see it."""

    def __init__(self):
        self.reset_status = {1}
        self.window = [[0] * 12 for _ in range(64)]
        self.profile = [[ProfileWord() for _ in range(64)] for _ in range(2)]
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.shadow = [CellConfig(), CellConfig()]
        self.active = [CellConfig(), CellConfig()]
        self.maybe = {}
        self.pending = [False, False]
        self.pending_until = [None, None]
        self.first_after_reset = [True, True]
        self.enable = {0}
        self.profile_sel = {0}
        self.snapshot = {(0,) * 12}
        self.snapshot_unknown = False
        self.error = {DESC_BIT: 0, ORPHAN_BIT: 0, 2: 0, 3: 0}
        self.open = [False] * 64
        for cell in range(2):
            for antenna in range(64):
                self.profile[cell][antenna] = ProfileWord()
        self.inflight = []
        self.reset_status = {1}

    def apb_reset(self):
        self.reset_status = {1}

    # LOADS
    def submit_load(self, index, desc, entries):
        """Processes a load in its place in the load order and returns its records."""
        records = []
        sets = {}
        commits = False
        qualifies = False
        cell = desc.cell
        if not desc.valid():
            for rb in desc.rbs():
                self.open[32 * cell + rb] = False
            sets[DESC_BIT] = "yes"
            flight = InFlight(index, desc, False, False, sets)
            self.inflight.append(flight)
            return records, flight
        qualifies = bool(desc.slot_start) or self.first_after_reset[cell]
        self.first_after_reset[cell] = False
        if qualifies and self.pending[cell]:
            if cell in self.maybe_cells():
                raise Ambiguous("commit of a shadow copy that an interrupted write may have changed")
            self.active[cell] = self.shadow[cell].copy()
            self.pending[cell] = False
            commits = True
        config = self.active[cell]
        flight = InFlight(index, desc, commits, qualifies, sets)
        if commits:
            self.pending_until[cell] = flight
        first = desc.symbol == desc.first_symbol
        last = desc.symbol == desc.last_symbol
        for position, rb in enumerate(desc.rbs()):
            merged = [0] * 12
            for antenna in range(64):
                energies, increments = process_entry(entries[64 * position + antenna], desc.u, desc.n_cs, config)
                merged = [a + b for a, b in zip(merged, energies)]
                self.profile[cell][antenna].update(index, increments)
            merged = [min(value, MAX21) for value in merged]
            address = 32 * cell + rb
            if first:
                window = merged
                if not last:
                    self.window[address] = window
                    self.open[address] = True
                    continue
                self.open[address] = False
            else:
                if not self.open[address]:
                    sets[ORPHAN_BIT] = "yes"
                    continue
                window = [min(a + b, MAX21) for a, b in zip(self.window[address], merged)]
                if not last:
                    self.window[address] = window
                    continue
                self.open[address] = False
            mask = desc.mask(position)
            noise = noise_estimate(window, mask, config.noise_floor)
            records.append({"energy": window, "detected": detect(window, mask, config.threshold, noise),
                            "noise": noise, "cell": cell, "rb": rb, "position": position})
        if any(self.profile[cell][a].may_saturate(index) for a in range(64)):
            sets[2 + cell] = "maybe"
        self.inflight.append(flight)
        return records, flight

    def started(self, flight):
        flight.started = True
        for cell in range(2):
            if self.pending_until[cell] is flight:
                self.pending_until[cell] = None

    def completed(self, flight):
        self.started(flight)
        flight.complete = True
        if flight.desc.valid():
            cell = flight.desc.cell
            outcomes = set()
            for antenna in range(64):
                outcomes |= self.profile[cell][antenna].complete(flight.index)
            bit = 2 + cell
            if True in outcomes:
                definite = outcomes == {True} and flight.sets.get(bit) != "raced"
                flight.sets[bit] = "yes" if definite else "maybe"
            else:
                flight.sets.pop(bit, None)
        for bit, how in flight.sets.items():
            if self.error[bit] != 0:
                continue
            self.error[bit] = 1 if how == "yes" else None
        self.inflight.remove(flight)

    def setters(self, bit):
        return [f for f in self.inflight if bit in f.sets]

    def maybe_cells(self):
        return {info[1] for info in self.maybe if info[1] is not None}

    # APB
    def write(self, address, data):
        """Returns True when the write completes with pslverr."""
        decoded = decode_address(address)
        if decoded is None:
            return True
        name, cell, index = decoded
        if name in READ_ONLY:
            return True
        if name in PER_CELL:
            if self.pending_until[cell] is not None:
                raise Ambiguous(f"write to cell {cell} while its commit may or may not have been taken")
            if self.pending[cell]:
                return True
            self.maybe.pop(decoded, None)
            config = self.shadow[cell]
            if name == "CELL_CFG":
                config.bypass = data & 1
            elif name == "THRESHOLD":
                config.threshold = data & 0xFFFF
            elif name == "NOISE_FLOOR":
                config.noise_floor = data & 0x3FFFF
            elif name == "COEF_A":
                config.coef_a_words[index] = data & 0x0FFF0FFF
            else:
                config.coef_b_words[index] = data & 0x0FFF0FFF
            return False
        if name == "CTRL":
            self.enable = {data & 1}
        elif name == "ERROR":
            for bit in range(4):
                if (data >> bit) & 1:
                    self.error[bit] = 0
                    for flight in self.setters(bit):
                        flight.sets[bit] = "raced"
        elif name == "COMMIT":
            cells = [cell for cell in range(2) if (data >> cell) & 1]
            for cell in cells:
                if self.pending_until[cell] is not None:
                    raise Ambiguous(f"commit request for cell {cell} while its last commit may be pending")
                for flight in self.inflight:
                    if flight.desc.cell == cell and flight.qualifies and not flight.started:
                        raise Ambiguous(f"commit request for cell {cell} with a qualifying load not yet started")
            for cell in cells:
                self.pending[cell] = True
        elif name == "PROFILE_CLEAR":
            for cell in range(2):
                if (data >> cell) & 1:
                    for word in self.profile[cell]:
                        word.clear()
        elif name == "PROFILE_SEL":
            value = data & 0x13F
            self.profile_sel = {value}
            values, unknown = self.profile[value >> 8][value & 0x3F].snapshot()
            self.snapshot = values
            self.snapshot_unknown = unknown
        elif name == "RESET_STATUS":
            if data & 1:
                self.reset_status = {0}
        return False

    def maybe_write(self, address, data):
        """A write that an APB reset interrupted: performed in full or not at all."""
        decoded = decode_address(address)
        name, cell, index = decoded
        assert name in PER_CELL | {"PROFILE_SEL"}, name
        if name == "PROFILE_SEL":
            old_sel = set(self.profile_sel)
            old_snapshot = set(self.snapshot)
            old_unknown = self.snapshot_unknown
            self.write(address, data)
            self.profile_sel |= old_sel
            self.snapshot |= old_snapshot
            self.snapshot_unknown |= old_unknown
            return
        if self.pending[cell] or self.pending_until[cell] is not None:
            raise Ambiguous("interrupted write to a cell with a commit pending")
        before = self.read(address)[0]
        self.write(address, data)
        after = self.read(address)[0]
        self.maybe[decoded] = before | after

    def read(self, address):
        """Returns (values, mask, error): the set of possible read values and the bits that are certain."""
        decoded = decode_address(address)
        if decoded is None:
            return {0}, 0xFFFFFFFF, True
        name, cell, index = decoded
        full = 0xFFFFFFFF
        if name == "ID":
            return {ID_VALUE}, full, False
        if name == "CTRL":
            return set(self.enable), full, False
        if name == "STATUS":
            value = 0
            mask = full
            for c in range(2):
                if self.pending_until[c] is not None:
                    mask &= ~(1 << c)
                elif self.pending[c]:
                    value |= 1 << c
            if self.inflight:
                mask &= ~0x100
            else:
                value |= 0x100
            return {value}, mask, False
        if name == "ERROR":
            value = 0
            mask = full
            for bit in range(4):
                state = self.error[bit]
                if state == 1:
                    value |= 1 << bit
                elif state is None or self.setters(bit):
                    mask &= ~(1 << bit)
            return {value}, mask, False
        if name in ("COMMIT", "PROFILE_CLEAR"):
            return {0}, full, False
        if name == "PROFILE_SEL":
            return set(self.profile_sel), full, False
        if name == "RESET_STATUS":
            return set(self.reset_status), full, False
        if name == "PROFILE_TAP":
            if self.snapshot_unknown:
                return {0}, 0, False
            return {taps[index] for taps in self.snapshot}, full, False
        if decoded in self.maybe:
            return set(self.maybe[decoded]), full, False
        config = self.shadow[cell]
        if name == "CELL_CFG":
            return {config.bypass}, full, False
        if name == "THRESHOLD":
            return {config.threshold}, full, False
        if name == "NOISE_FLOOR":
            return {config.noise_floor}, full, False
        if name == "COEF_A":
            return {config.coef_a_words[index]}, full, False
        return {config.coef_b_words[index]}, full, False
