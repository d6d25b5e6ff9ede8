"""Bit-exact reference model of Mestre-CDU.

Every value follows the integer arithmetic of the design specification, so the
RTL and this model must agree bit for bit on every lane word and every beat.

Charge conservation is checked on every deposit, in two steps.

(a) Exactly, with rational arithmetic on the quantized shape vectors. The
    unrounded current of an increment is ``E * T / (6 * 2**22)`` in units of one
    sum LSB (2**-8 of one unit of q), and its divergence at every grid point must
    equal ``-q * (P1 - P0) / 2**22``, where ``P = Sx * Sy * Sz`` is the density in
    units of 2**-30.

(b) For the rounded increments. With ``G = E/6 + E/(3 * 2**24) + r1`` (the
    constant 2796203 is ``(2**24 + 2) / 6``), ``H = T/128 + r2`` and
    ``J = G * H / 2**15 + r3``, where each rounding error ``|r| <= 1/2``, one
    increment misses its exact value by at most::

        beta(E, H) = 1/2 + (|E|/12 + (1/2 + |E|/(3 * 2**24)) * H) / 2**15

    An increment on the third plane (``G = 0``) is exact. The divergence at a
    point takes at most six increments (``J_a`` at the point and at its lower
    neighbour on axis ``a``), so the residual at that point is bounded by the sum
    of their ``beta``. With ``|E| <= 2**25`` and ``H <= 49152`` one ``beta`` is at
    most 1051/12 and the residual at most ``6 * 1051/12 = 525.5`` LSB
    (``GLOBAL_BOUND``). The check uses the per-point sum and raises
    ``ConservationError`` when it is exceeded.
"""

from dataclasses import dataclass
from fractions import Fraction

# formats
FRACTION_BITS = 14
CELL = 1 << FRACTION_BITS
TILE_CELLS = 6
COORDINATE_BITS = 24
COORDINATE_MASK = (1 << COORDINATE_BITS) - 1
POINTS = 8
SUM_BITS = 32
SUM_MASK = (1 << SUM_BITS) - 1
BANKS = 9
WORDS = 108
BEATS = 384
SIXTH = 2796203
LANES = 8

LANE_WORD_BITS = 95
LANE_BEAT_BITS = 138
TOP_BEAT_BITS = 160
FLUSH_WORD = 1

# other two axes of each component, in x, y, z order
OTHER_AXES = ((1, 2), (0, 2), (0, 1))


class ConservationError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# particle word

def pack_particle(old, new, q):
    word = 0
    for axis in range(3):
        word |= (old[axis] & COORDINATE_MASK) << (24 * axis)
        word |= (new[axis] & COORDINATE_MASK) << (72 + 24 * axis)
    return word | ((q & 0xFFFF) << 144)


def unpack_particle(word):
    old = tuple(bits_of(word, 24 * axis, 24) for axis in range(3))
    new = tuple(bits_of(word, 72 + 24 * axis, 24) for axis in range(3))
    return old, new, signed(word >> 144, 16)


# TILE registers

def pack_tile_register(tile, valid=True):
    return tile[0] | tile[1] << 10 | tile[2] << 20 | int(valid) << 31


def unpack_tile_register(value):
    tile = (bits_of(value, 0, 10), bits_of(value, 10, 10), bits_of(value, 20, 10))
    return tile, bool(value >> 31 & 1)


# top conversion

def tile_of_cell(cell):
    return (cell * 683) >> 12


@dataclass(frozen=True)
class LaneParticle:
    i_old: tuple
    f_old: tuple
    i_new: tuple
    f_new: tuple
    q: int


@dataclass(frozen=True)
class Conversion:
    tile: tuple
    w_old: tuple
    w_new: tuple
    q: int

    @property
    def accepted(self):
        for w_old, w_new in zip(self.w_old, self.w_new):
            if not (0 <= w_old < 7 * CELL and 0 <= w_new < 7 * CELL):
                return False
            if abs((w_old >> FRACTION_BITS) - (w_new >> FRACTION_BITS)) > 1:
                return False
        return True

    def lane_particle(self):
        assert self.accepted
        return LaneParticle(
            i_old=tuple(w >> FRACTION_BITS for w in self.w_old),
            f_old=tuple((w >> 4) & 0x3FF for w in self.w_old),
            i_new=tuple(w >> FRACTION_BITS for w in self.w_new),
            f_new=tuple((w >> 4) & 0x3FF for w in self.w_new),
            q=self.q)


def convert(p_data):
    old, new, q = unpack_particle(p_data)
    tile, w_old, w_new = [], [], []
    for axis in range(3):
        mid = (old[axis] + new[axis]) >> 1
        t = tile_of_cell(mid >> FRACTION_BITS)
        origin = t * TILE_CELLS * CELL - CELL // 2
        tile.append(t)
        w_old.append(old[axis] - origin)
        w_new.append(new[axis] - origin)
    return Conversion(tuple(tile), tuple(w_old), tuple(w_new), q)


# lane word

def pack_lane_word(particle):
    word = 0
    for axis in range(3):
        word |= (particle.i_old[axis] << 10 | particle.f_old[axis]) << (1 + 13 * axis)
        word |= (particle.i_new[axis] << 10 | particle.f_new[axis]) << (40 + 13 * axis)
    return word | (particle.q & 0xFFFF) << 79


def unpack_lane_word(word):
    """Return the particle of a lane word, or None for a flush command."""
    if word & 1:
        if word != FLUSH_WORD:
            raise ValueError(f"flush command with stray bits: {word:#x}")
        return None
    fields = [bits_of(word, 1 + 13 * k, 13) for k in range(6)]
    return LaneParticle(
        i_old=tuple(f >> 10 for f in fields[0:3]),
        f_old=tuple(f & 0x3FF for f in fields[0:3]),
        i_new=tuple(f >> 10 for f in fields[3:6]),
        f_new=tuple(f & 0x3FF for f in fields[3:6]),
        q=signed(word >> 79, 16))


# deposit

def window_points(base):
    """Yield (component, k, m, n, x, y, z) of the 81 points in write order."""
    for component in range(3):
        axis_b, axis_c = OTHER_AXES[component]
        for k in range(3):
            for m in range(3):
                for n in range(3):
                    point = [0, 0, 0]
                    point[component] = base[component] + k
                    point[axis_b] = base[axis_b] + m
                    point[axis_c] = base[axis_c] + n
                    yield (component, k, m, n, *point)


@dataclass
class Deposit:
    q: int
    base: tuple
    s_old: tuple
    s_new: tuple
    d: tuple
    e: tuple
    g: tuple
    t: tuple
    h: tuple
    increments: list


def shape(index, fraction, base):
    vector = [0, 0, 0]
    vector[index - base] = 1024 - fraction
    vector[index - base + 1] = fraction
    return tuple(vector)


def deposit(particle):
    q = particle.q
    base, s_old, s_new, d, e, g = [], [], [], [], [], []

    # shape vectors, differences, prefix sums
    for axis in range(3):
        i_old, i_new = particle.i_old[axis], particle.i_new[axis]
        if not (0 <= i_old <= 6 and 0 <= i_new <= 6 and abs(i_old - i_new) <= 1):
            raise ValueError(f"point indices {i_old}, {i_new} outside the window rule")
        b = min(i_old, i_new, 5)
        s0 = shape(i_old, particle.f_old[axis], b)
        s1 = shape(i_new, particle.f_new[axis], b)
        diff = tuple(s1[k] - s0[k] for k in range(3))
        prefix = (-q * diff[0], -q * (diff[0] + diff[1]))
        base.append(b)
        s_old.append(s0)
        s_new.append(s1)
        d.append(diff)
        e.append(prefix)
        g.append(tuple((value * SIXTH + (1 << 23)) >> 24 for value in prefix) + (0,))

    # cross terms
    t, h = [], []
    for component in range(3):
        axis_b, axis_c = OTHER_AXES[component]
        s0b, s1b = s_old[axis_b], s_new[axis_b]
        s0c, s1c = s_old[axis_c], s_new[axis_c]
        cross = tuple(
            tuple(s1b[m] * (2 * s1c[n] + s0c[n]) + s0b[m] * (s1c[n] + 2 * s0c[n])
                  for n in range(3))
            for m in range(3))
        t.append(cross)
        h.append(tuple(tuple((value + 64) >> 7 for value in row) for row in cross))

    # increments
    increments = []
    for component, k, m, n, x, y, z in window_points(base):
        j = (g[component][k] * h[component][m][n] + (1 << 14)) >> 15
        increments.append((component, x, y, z, j))

    return Deposit(q, tuple(base), tuple(s_old), tuple(s_new), tuple(d), tuple(e),
                   tuple(g), tuple(t), tuple(h), increments)


# charge conservation

def increment_bound(e, h):
    e = abs(e)
    return Fraction(1, 2) + (Fraction(e, 12) + (Fraction(1, 2) + Fraction(e, 3 << 24)) * h) / (1 << 15)


GLOBAL_BOUND = 6 * increment_bound(1 << 25, 49152)


def check_conservation(dep):
    """Check (a) exactly and (b) within the bound, and return the largest residual.

    Both sides are evaluated on the block from the window base to base + 3 on
    each axis. Outside it there is no current and no density, so both are zero.
    """
    q = dep.q
    base = dep.base
    exact, rounded, bound = {}, {}, {}
    for (component, k, m, n, x, y, z), (_, _, _, _, j) in zip(window_points(base), dep.increments):
        e = dep.e[component][k] if k < 2 else 0
        key = (component, x, y, z)
        exact[key] = Fraction(e * dep.t[component][m][n], 6 << 22)
        rounded[key] = j
        bound[key] = increment_bound(e, dep.h[component][m][n]) if k < 2 else 0
        if k == 2 and j != 0:
            raise ConservationError(f"third-plane increment {j} at {key}")

    def density(s, point):
        value = 1
        for axis in range(3):
            offset = point[axis] - base[axis]
            if not 0 <= offset < 3:
                return 0
            value *= s[axis][offset]
        return value

    largest = Fraction(0)
    for x in range(base[0], base[0] + 4):
        for y in range(base[1], base[1] + 4):
            for z in range(base[2], base[2] + 4):
                point = (x, y, z)
                target = Fraction(-q * (density(dep.s_new, point) - density(dep.s_old, point)), 1 << 22)
                div_exact = Fraction(0)
                div_rounded = 0
                limit = Fraction(0)
                for component in range(3):
                    lower = list(point)
                    lower[component] -= 1
                    here = (component, *point)
                    below = (component, *lower)
                    div_exact += exact.get(here, 0) - exact.get(below, 0)
                    div_rounded += rounded.get(here, 0) - rounded.get(below, 0)
                    limit += bound.get(here, 0) + bound.get(below, 0)
                if div_exact != target:
                    raise ConservationError(
                        f"exact divergence {div_exact} differs from {target} at {point}")
                residual = abs(div_rounded - target)
                if residual > limit:
                    raise ConservationError(
                        f"residual {float(residual):.3f} above bound {float(limit):.3f} at {point}")
                largest = max(largest, residual)
    return largest


# memory map

def bank_of(x, y, z):
    return 3 * ((x + z) % 3) + (y + z) % 3


def slot_of(component, x, y, z):
    return 72 * component + 9 * z + 3 * (x // 3) + y // 3


def locate(component, x, y, z, bank=bank_of):
    slot = slot_of(component, x, y, z)
    return bank(x, y, z), slot >> 1, slot & 1


# tile state

def flush_order():
    """Yield (component, z, x0, y0) of the 384 beats in order."""
    for component in range(3):
        for z in range(POINTS):
            for x0 in range(0, POINTS, 2):
                for y0 in range(0, POINTS, 2):
                    yield component, z, x0, y0


def beat_points(component, z, x0, y0):
    return ((component, x0, y0, z), (component, x0 + 1, y0, z),
            (component, x0, y0 + 1, z), (component, x0 + 1, y0 + 1, z))


class TileState:
    def __init__(self):
        self.banks = [[0] * WORDS for _ in range(BANKS)]

    def read(self, component, x, y, z):
        bank, word, half = locate(component, x, y, z)
        return (self.banks[bank][word] >> (32 * half)) & SUM_MASK

    def write(self, component, x, y, z, value):
        bank, word, half = locate(component, x, y, z)
        keep = self.banks[bank][word] & ~(SUM_MASK << (32 * half))
        self.banks[bank][word] = keep | (value & SUM_MASK) << (32 * half)

    def add(self, component, x, y, z, increment):
        self.write(component, x, y, z, self.read(component, x, y, z) + increment)

    def add_deposit(self, dep):
        for component, x, y, z, j in dep.increments:
            self.add(component, x, y, z, j)

    def flush(self):
        """Return the 384 beats as (component, z, x0, y0, sums) and clear the tile."""
        beats = []
        for component, z, x0, y0 in flush_order():
            sums = []
            for point in beat_points(component, z, x0, y0):
                sums.append(self.read(*point))
                self.write(*point, 0)
            beats.append((component, z, x0, y0, tuple(sums)))
        return beats

    def __eq__(self, other):
        return isinstance(other, TileState) and self.banks == other.banks

    def is_clear(self):
        return not any(any(bank) for bank in self.banks)


# current beats

def pack_beat(component, z, x0, y0, sums, lane=0, lane_last=False, flush_last=False):
    beat = 0
    for index, value in enumerate(sums):
        beat |= (value & SUM_MASK) << (32 * index)
    beat |= component << 128 | z << 130 | (y0 >> 1) << 133 | (x0 >> 1) << 135
    return beat | lane << 137 | int(lane_last) << 140 | int(flush_last) << 141


def lane_beat(top_beat):
    """cur_data of a lane: beat bits 136:0 with lane_last in bit 137."""
    return top_beat & ((1 << 137) - 1) | bits_of(top_beat, 140, 1) << 137


def unpack_beat(beat):
    return {
        "sums": tuple(bits_of(beat, 32 * k, 32) for k in range(4)),
        "component": bits_of(beat, 128, 2),
        "z": bits_of(beat, 130, 3),
        "y0": 2 * bits_of(beat, 133, 2),
        "x0": 2 * bits_of(beat, 135, 2),
        "lane": bits_of(beat, 137, 3),
        "lane_last": bits_of(beat, 140, 1),
        "flush_last": bits_of(beat, 141, 1),
    }


# lane

class Lane:
    def __init__(self, check=True):
        self.state = TileState()
        self.check = check
        self.largest_residual = Fraction(0)
        self.particles = 0

    def deposit(self, particle):
        dep = deposit(particle)
        if self.check:
            self.largest_residual = max(self.largest_residual, check_conservation(dep))
        self.state.add_deposit(dep)
        self.particles += 1
        return dep

    def flush_beats(self, lane=0, flush_last=False):
        """Flush into top beats (160 bits) carrying the lane number."""
        beats = self.state.flush()
        return [pack_beat(c, z, x0, y0, sums, lane=lane, lane_last=index == BEATS - 1,
                          flush_last=flush_last and index == BEATS - 1)
                for index, (c, z, x0, y0, sums) in enumerate(beats)]

    def receive(self, word):
        """Take one part_data word and return the cur_data beats it produces."""
        particle = unpack_lane_word(word)
        if particle is None:
            return [lane_beat(beat) for beat in self.flush_beats()]
        self.deposit(particle)
        return []


# subsystem

class Subsystem:
    def __init__(self, check=True):
        self.tile_registers = [0] * LANES
        self.lanes = [Lane(check) for _ in range(LANES)]
        self.dropped = 0
        self.deposited = 0

    def write_tile(self, lane, value):
        self.tile_registers[lane] = value & 0xFFFFFFFF

    def route(self, p_data):
        """Return the lane that takes the particle, or None if it is dropped."""
        conversion = convert(p_data)
        if not conversion.accepted:
            return None, conversion
        for lane, value in enumerate(self.tile_registers):
            tile, valid = unpack_tile_register(value)
            if valid and tile == conversion.tile:
                return lane, conversion
        return None, conversion

    def particle(self, p_data):
        lane, conversion = self.route(p_data)
        if lane is None:
            self.dropped = (self.dropped + 1) & 0xFFFFFFFF
            return None
        self.lanes[lane].deposit(conversion.lane_particle())
        self.deposited += 1
        return lane

    def flush(self, mask):
        mask &= 0xFF
        selected = [lane for lane in range(LANES) if mask >> lane & 1]
        beats = []
        for lane in selected:
            beats += self.lanes[lane].flush_beats(lane=lane, flush_last=lane == selected[-1])
        return beats

    @property
    def largest_residual(self):
        return max(lane.largest_residual for lane in self.lanes)
