#!/usr/bin/env python3

import os
import random
import sys
from dataclasses import dataclass

LANES = 2
RESIDUE_BITS = 28
RESIDUE_MASK = (1 << RESIDUE_BITS) - 1
SUM_MASK = (1 << 64) - 1
MU_BITS = 37
LOW_BITS = 30
TABLE_ENTRIES = 16
MAX_PAIRS = 512
MAX_DIGITS = 256
QUEUE_DEPTH = 24

ID_VALUE = (0x4B53 << 16) | (LANES << 8) | 0x01

ADDRESS_ID = 0x00
ADDRESS_GEOMETRY = 0x04
ADDRESS_CONTROL = 0x08
ADDRESS_STATUS = 0x0C
ADDRESS_BEAT_COUNT = 0x10
ADDRESS_RESULT_COUNT = 0x14
ADDRESS_STALL_COUNT = 0x18
ADDRESS_PRIME = 0x40

STATUS_GEOMETRY_REFUSED = 1 << 0
STATUS_PRIME_REFUSED = 1 << 1
STATUS_INVALID_PRIME = 1 << 2
STATUS_LAST_MISMATCH = 1 << 3
STATUS_TILE_OPEN = 1 << 8
STATUS_STICKY = 0xF


# PRIMES

def is_prime(n):
    if n < 2:
        return False
    for p in (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37):
        if n % p == 0:
            return n == p
    d = n - 1
    r = 0
    while d % 2 == 0:
        d //= 2
        r += 1
    for a in (2, 3, 5, 7, 11, 13, 17):
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(r - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def prime_shift(q):
    return q.bit_length() - 1


def prime_mu(q):
    return (1 << (prime_shift(q) + MU_BITS)) // q


def prime_refused(q):
    return q % 2 == 0 or q < 3


@dataclass
class PrimeEntry:
    q: int
    s: int
    mu: int


class PrimeTable:
    def __init__(self):
        self.entries = [None] * TABLE_ENTRIES

    def write(self, index, value):
        q = value & RESIDUE_MASK
        if prime_refused(q):
            return False
        self.entries[index] = PrimeEntry(q, prime_shift(q), prime_mu(q))
        return True

    def read(self, index):
        entry = self.entries[index]
        if entry is None:
            return 0
        return (1 << 31) | entry.q


# BARRETT REDUCTION

def barrett_estimate(x, s, mu):
    top = x >> s
    assert top < 1 << MU_BITS, "shifted sum exceeds 37 bits"
    return (top * mu) >> MU_BITS


def barrett(x, entry):
    q, s, mu = entry.q, entry.s, entry.mu
    assert 0 <= x < 1 << (s + MU_BITS), f"sum {x:#x} not below 2^(s+37) for q={q}"
    estimate = barrett_estimate(x, s, mu)
    low_mask = (1 << LOW_BITS) - 1
    remainder = ((x & low_mask) - ((estimate * q) & low_mask)) & low_mask
    for _ in range(2):
        if remainder >= q:
            remainder -= q
    return remainder


def reduce_checked(x, entry):
    residue = barrett(x, entry)
    quotient = x // entry.q
    estimate = barrett_estimate(x, entry.s, entry.mu)
    if not quotient - 2 <= estimate <= quotient:
        raise AssertionError(f"estimate {estimate} not within two of {quotient} (q={entry.q}, x={x:#x})")
    if residue != x % entry.q:
        raise AssertionError(f"residue {residue} != {x % entry.q} (q={entry.q}, x={x:#x})")
    return residue


# GEOMETRY AND WALK

@dataclass(frozen=True)
class Geometry:
    pairs: int = 512
    slots: int = 1
    digits: int = 3
    order: int = 0

    @property
    def pair_count(self):
        return self.pairs * self.slots

    @property
    def beat_count(self):
        return self.pair_count * self.digits

    def encode(self):
        return ((self.pairs - 1)
                | (self.slots - 1) << 9
                | (self.digits - 1) << 18
                | self.order << 27)

    @staticmethod
    def decode(value):
        return Geometry(pairs=(value & 0x1FF) + 1,
                        slots=((value >> 9) & 0x1FF) + 1,
                        digits=((value >> 18) & 0x1FF) + 1,
                        order=(value >> 27) & 1)

    def allowed(self):
        return self.pair_count <= MAX_PAIRS and self.digits <= MAX_DIGITS


@dataclass(frozen=True)
class Beat:
    pair: int
    digit: int
    final: bool

    @property
    def bank(self):
        return self.pair & 1

    @property
    def word(self):
        return self.pair >> 1


def beat_at(geometry, index):
    if geometry.order == 0:
        pair, digit = divmod(index, geometry.digits)
    else:
        digit, pair = divmod(index, geometry.pair_count)
    return Beat(pair, digit, digit == geometry.digits - 1)


def walk(geometry):
    for index in range(geometry.beat_count):
        yield beat_at(geometry, index)


# SLICE

def pack_lanes(values, width=RESIDUE_BITS):
    word = 0
    for lane, value in enumerate(values):
        word |= value << (width * lane)
    return word


class Slice:
    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.table = PrimeTable()
        self.geometry = Geometry()
        self.status = 0
        self.beat_count = 0
        self.result_count = 0
        self.clear()

    def clear(self):
        self.sums = [[[0] * LANES for _ in range(MAX_PAIRS)] for _ in range(2)]
        self.position = 0

    @property
    def tile_open(self):
        return self.position != 0

    def next_beat(self):
        return beat_at(self.geometry, self.position)

    # register port

    def write_register(self, address, value):
        if address == ADDRESS_GEOMETRY:
            geometry = Geometry.decode(value)
            if self.tile_open or not geometry.allowed():
                self.status |= STATUS_GEOMETRY_REFUSED
            else:
                self.geometry = geometry
        elif address == ADDRESS_CONTROL:
            if value & 1:
                self.clear()
        elif address == ADDRESS_STATUS:
            self.status &= ~(value & STATUS_STICKY)
        elif ADDRESS_PRIME <= address < ADDRESS_PRIME + 4 * TABLE_ENTRIES and address % 4 == 0:
            if not self.table.write((address - ADDRESS_PRIME) // 4, value):
                self.status |= STATUS_PRIME_REFUSED

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_GEOMETRY:
            return self.geometry.encode()
        if address == ADDRESS_STATUS:
            return self.status | (STATUS_TILE_OPEN if self.tile_open else 0)
        if address == ADDRESS_BEAT_COUNT:
            return self.beat_count & 0xFFFFFFFF
        if address == ADDRESS_RESULT_COUNT:
            return self.result_count & 0xFFFFFFFF
        if address == ADDRESS_STALL_COUNT:
            # stalls depend on cycle timing, which this model leaves to schedule()
            return 0
        if ADDRESS_PRIME <= address < ADDRESS_PRIME + 4 * TABLE_ENTRIES and address % 4 == 0:
            return self.table.read((address - ADDRESS_PRIME) // 4)
        return 0

    # digit beat with its key pairs, keys given per lane as (k0, k1)

    def accept(self, digits, keys, prime_index=0, last=None):
        beat = self.next_beat()
        if last is not None and bool(last) != beat.final:
            self.status |= STATUS_LAST_MISMATCH
        self.beat_count += 1
        self.position = (self.position + 1) % self.geometry.beat_count

        for component in range(2):
            for lane in range(LANES):
                product = digits[lane] * keys[lane][component]
                sums = self.sums[component][beat.pair]
                sums[lane] = (sums[lane] + product) & SUM_MASK

        if not beat.final:
            return []

        entry = self.table.entries[prime_index]
        if entry is None:
            self.status |= STATUS_INVALID_PRIME
        results = []
        for component in range(2):
            sums = self.sums[component][beat.pair]
            if entry is None:
                residues = [0] * LANES
            else:
                residues = [reduce_checked(sums[lane], entry) for lane in range(LANES)]
            results.append(pack_lanes(residues))
            self.sums[component][beat.pair] = [0] * LANES
        self.result_count += len(results)
        return results


# ACCEPTANCE SCHEDULE WITH IDEAL NEIGHBOURS

def schedule(geometry, tiles=4, depth=QUEUE_DEPTH):
    beats = []
    for tile in range(tiles):
        beats += [(beat, tile) for beat in walk(geometry)]

    accepted = {}
    credit_returns = {}
    credits = depth
    previous = None
    last_final = None
    met_conflict = False
    first_edges = []
    edge = 0
    index = 0
    while index < len(beats):
        edge += 1
        credits += credit_returns.pop(edge, 0)
        beat, tile = beats[index]

        older = accepted.get(edge - 3)
        conflict = older is not None and older.bank == beat.bank and older.pair != beat.pair
        others = True
        if beat.final and last_final == edge - 1:
            others = False
        if beat.final and credits < 2:
            others = False
        if conflict and others:
            met_conflict = True
        held = met_conflict and previous is not None and edge < previous + 3
        if not (others and not conflict and not held):
            continue

        accepted[edge] = beat
        if beat.final:
            credits -= 2
            last_final = edge
            # result beats rise at +16, +17, transfer one edge later, credit usable two edges after that
            for offset in (19, 20):
                credit_returns[edge + offset] = credit_returns.get(edge + offset, 0) + 1
        if index == 0 or beats[index - 1][1] != tile:
            first_edges.append(edge)
        previous = edge
        met_conflict = False
        index += 1
    return first_edges


def tile_cycles(geometry):
    first_edges = schedule(geometry)
    return first_edges[-1] - first_edges[-2]


def tile_cycles_formula(geometry):
    n = geometry.pair_count
    d = geometry.digits
    if d == 1:
        return 2 * n
    if geometry.order == 0:
        if d == 2:
            if n <= 2:
                return 2 * n
            return 3 * n if n % 2 == 0 else 3 * n + 1
        return n * d + (3 if n % 2 == 1 and n >= 3 else 0)
    if n <= 3:
        return (d + 1) * n - 1
    if n % 2 == 0:
        return (d + 1) * n + 2
    return (d + 1) * n + 3 * d - 2


# SELF-TEST

class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}")

    def run(self, function, message):
        try:
            function()
            self.passed += 1
        except AssertionError as error:
            self.failed += 1
            print(f"FAIL {message}: {error}")


LISTED_PRIMES = [3, 5, 7, 17, 7681, 12289, 134215681, 268369921, 268435399]


def ntt_primes(count):
    found = []
    for bits in range(26, 26 - count, -1):
        candidate = ((1 << bits) - 1) // 2048 * 2048 + 1
        while not is_prime(candidate):
            candidate -= 2048
        found.append(candidate)
    return found


def case_primes():
    return LISTED_PRIMES + ntt_primes(TABLE_ENTRIES - len(LISTED_PRIMES))


def direct_tile(geometry, entries, data):
    # Reference by coefficient, independent of the walk and of Barrett
    expected = {}
    for pair in range(geometry.pair_count):
        for component in range(2):
            residues = []
            for lane in range(LANES):
                total = sum(data["digits"][digit][pair][lane] * data["keys"][digit][pair][lane][component]
                            for digit in range(geometry.digits))
                entry = entries[data["prime"][pair]]
                residues.append(0 if entry is None else total % entry.q)
            expected[(pair, component)] = pack_lanes(residues)
    return expected


def random_tile_data(geometry, table, generator, extreme=False, prime_index=None):
    if prime_index is None:
        prime_index = [generator.randrange(TABLE_ENTRIES) for _ in range(geometry.pair_count)]
    digits = []
    keys = []
    for digit in range(geometry.digits):
        digit_row = []
        key_row = []
        for pair in range(geometry.pair_count):
            entry = table.entries[prime_index[pair]]
            limit = entry.q if entry is not None else 1 << RESIDUE_BITS
            if extreme:
                digit_row.append([limit - 1] * LANES)
                key_row.append([(limit - 1, limit - 1)] * LANES)
            else:
                digit_row.append([generator.randrange(limit) for _ in range(LANES)])
                key_row.append([(generator.randrange(limit), generator.randrange(limit)) for _ in range(LANES)])
        digits.append(digit_row)
        keys.append(key_row)
    return {"prime": prime_index, "digits": digits, "keys": keys}


def run_tile(model, data):
    results = []
    finals = []
    for beat in walk(model.geometry):
        lane_digits = data["digits"][beat.digit][beat.pair]
        lane_keys = data["keys"][beat.digit][beat.pair]
        beats = model.accept(lane_digits, lane_keys, data["prime"][beat.pair], beat.final)
        if beat.final:
            finals.append(beat.pair)
            results += beats
    return finals, results


def check_tile(checker, model, data, label):
    geometry = model.geometry
    expected = direct_tile(geometry, model.table.entries, data)
    try:
        finals, results = run_tile(model, data)
    except AssertionError as error:
        checker.check(False, f"{label}: {error}")
        return
    want = []
    for pair in finals:
        want += [expected[(pair, 0)], expected[(pair, 1)]]
    checker.check(results == want, f"{label}: result beats differ")
    checker.check(len(results) == 2 * geometry.pair_count, f"{label}: result beat count")
    checker.check(not model.tile_open, f"{label}: walk not back at a tile start")


def selftest(seed):
    checker = Checker()
    generator = random.Random(seed)

    # prime table handling
    for q in case_primes():
        checker.check(is_prime(q), f"{q} is not prime")
        checker.check(q < 1 << RESIDUE_BITS, f"{q} is not below 2^28")
    checker.check(not is_prime(2**28 - 1) and is_prime(2**28 - 57), "primality test")
    table = PrimeTable()
    for value in (0, 1, 2, 4, 268435454, 1 << 28):
        checker.check(not table.write(0, value), f"q={value} accepted")
    checker.check(table.read(0) == 0, "refused write changed the entry")
    checker.check(table.write(0, 3 | 0xF0000000), "q=3 refused")
    checker.check(table.read(0) == (1 << 31) | 3, "upper bits of a prime write kept")
    odd_moduli = case_primes() + [2**28 - 1, 2**27 + 1, 9, 2**20 - 1] + [generator.randrange(3, 1 << 28) | 1 for _ in range(200)]
    for q in odd_moduli:
        mu = prime_mu(q)
        checker.check(mu.bit_length() == MU_BITS, f"mu of {q} has {mu.bit_length()} bits")
        checker.check(2**prime_shift(q) <= q < 2**(prime_shift(q) + 1), f"shift of {q}")

    # Barrett against x % q, corners and random sums
    for q in odd_moduli:
        entry = PrimeEntry(q, prime_shift(q), prime_mu(q))
        top = 1 << (entry.s + MU_BITS)
        corners = [0, 1, q - 1, q, q + 1, top - 1, top - q, top // q * q, top // q * q - 1,
                   256 * (q - 1) ** 2, min(top - 1, SUM_MASK)]
        corners += [generator.randrange(top) for _ in range(40)]
        for x in corners:
            if 0 <= x < top:
                checker.run(lambda: reduce_checked(x, entry), f"barrett q={q} x={x:#x}")

    # the bound must catch a 257th maximum product
    q = 2**28 - 1
    entry = PrimeEntry(q, prime_shift(q), prime_mu(q))
    total = 257 * (q - 1) ** 2
    checker.check(total >= 1 << (entry.s + MU_BITS), "257 maximum products stay below the bound")
    checker.check((total & SUM_MASK) % q != total % q, "a wrapped 64-bit sum keeps its residue")
    try:
        barrett(total, entry)
        checker.check(False, "barrett took a sum above the bound")
    except AssertionError:
        checker.passed += 1

    # bank and word mapping covers every word once
    places = {(beat.bank, beat.word) for beat in walk(Geometry(512, 1, 1, 0))}
    checker.check(len(places) == 512 and max(word for _, word in places) == 255, "bank and word mapping")

    # register map
    model = Slice()
    checker.check(model.read_register(ADDRESS_ID) == 0x4B530201, "ID value")
    checker.check(model.read_register(ADDRESS_GEOMETRY) == 0x000801FF, "GEOMETRY reset value")
    checker.check(model.read_register(0x1C) == 0 and model.read_register(0x41) == 0, "unmapped address")
    model.write_register(ADDRESS_GEOMETRY, Geometry(512, 2, 3, 0).encode())
    checker.check(model.read_register(ADDRESS_STATUS) & STATUS_GEOMETRY_REFUSED, "T*P > 512 accepted")
    model.write_register(ADDRESS_STATUS, STATUS_GEOMETRY_REFUSED)
    model.write_register(ADDRESS_GEOMETRY, Geometry(4, 1, 257, 0).encode())
    checker.check(model.read_register(ADDRESS_STATUS) & STATUS_GEOMETRY_REFUSED, "D = 257 accepted")
    checker.check(model.geometry == Geometry(), "refused geometry changed the register")
    model.write_register(ADDRESS_PRIME + 4 * 7, 12)
    checker.check(model.read_register(ADDRESS_STATUS) & STATUS_PRIME_REFUSED, "even prime accepted")
    model.write_register(ADDRESS_STATUS, 0xFFFFFFFF)
    checker.check(model.read_register(ADDRESS_STATUS) == 0, "W1C of STATUS")

    # full-size and small tiles in both orders, with every listed prime
    primes = case_primes()
    for index, q in enumerate(primes):
        model.write_register(ADDRESS_PRIME + 4 * index, q)
    geometries = [Geometry(), Geometry(512, 1, 3, 1), Geometry(1, 1, 1, 0), Geometry(2, 1, 1, 1),
                  Geometry(1, 1, 256, 0), Geometry(3, 5, 2, 1), Geometry(7, 3, 4, 0)]
    geometries += [Geometry(generator.randint(1, 16), generator.randint(1, 8), generator.randint(1, 6),
                            generator.randint(0, 1)) for _ in range(30)]
    for geometry in geometries:
        model.write_register(ADDRESS_GEOMETRY, geometry.encode())
        checker.check(model.geometry == geometry, f"{geometry} refused")
        for repeat in range(2):
            data = random_tile_data(geometry, model.table, generator)
            check_tile(checker, model, data, f"{geometry} tile {repeat}")

    # 256 maximum digits at the largest and the smallest primes
    model.write_register(ADDRESS_GEOMETRY, Geometry(4, 2, 256, 0).encode())
    for q in (268435399, 3, 2**28 - 1):
        model.write_register(ADDRESS_PRIME, q)
        data = random_tile_data(model.geometry, model.table, generator, extreme=True,
                                prime_index=[0] * model.geometry.pair_count)
        check_tile(checker, model, data, f"256 digits of q-1 at q={q}")

    # invalid entry and digit_last mismatch
    model.core_reset()
    model.write_register(ADDRESS_GEOMETRY, Geometry(1, 1, 2, 0).encode())
    model.accept([1, 2], [(3, 4), (5, 6)], prime_index=9, last=1)
    checker.check(model.read_register(ADDRESS_STATUS) & STATUS_LAST_MISMATCH, "last_mismatch not set")
    checker.check(model.read_register(ADDRESS_STATUS) & STATUS_TILE_OPEN, "tile_open not set")
    model.write_register(ADDRESS_GEOMETRY, Geometry().encode())
    checker.check(model.read_register(ADDRESS_STATUS) & STATUS_GEOMETRY_REFUSED, "geometry accepted in an open tile")
    results = model.accept([1, 2], [(3, 4), (5, 6)], prime_index=9, last=1)
    checker.check(results == [0, 0], "invalid entry gave nonzero residues")
    checker.check(model.read_register(ADDRESS_STATUS) & STATUS_INVALID_PRIME, "invalid_prime not set")

    # CLEAR abandons the tile and zeroes the sums
    model.write_register(ADDRESS_PRIME, 17)
    model.accept([5, 5], [(5, 5), (5, 5)])
    model.write_register(ADDRESS_CONTROL, 1)
    model.accept([1, 1], [(1, 2), (3, 4)])
    results = model.accept([1, 1], [(1, 2), (3, 4)], prime_index=0)
    checker.check(results == [pack_lanes([2, 6]), pack_lanes([4, 8])], "CLEAR left a sum behind")

    # throughput figures of the specification
    checker.check(tile_cycles(Geometry()) == 1536, "limb-major 1,024 coefficients, three digits")
    for order in (0, 1):
        for digits in (1, 2, 3, 4, 5):
            for pairs in list(range(1, 14)) + [511, 512]:
                geometry = Geometry(pairs, 1, digits, order)
                checker.check(tile_cycles(geometry) == tile_cycles_formula(geometry),
                              f"{geometry}: {tile_cycles(geometry)} cycles, table gives {tile_cycles_formula(geometry)}")
    checker.check(tile_cycles(Geometry(64, 8, 3, 0)) == 1536, "slots change no figure")

    print(f"selftest: {checker.passed} checks passed, {checker.failed} failed")
    return checker.failed == 0


# CASE FILES

def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    lines = ["// generated by model/ksip_model.py cases, one prime a line: q, then decimal q, s and mu"]
    for q in case_primes():
        if not is_prime(q) or prime_refused(q) or q >= 1 << RESIDUE_BITS:
            raise SystemExit(f"{q} is not a usable prime")
        lines.append(f"{q:07x} // {q} s={prime_shift(q)} mu={prime_mu(q)}")
    path = os.path.join(directory, "primes.memh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


def print_throughput(arguments):
    if arguments:
        pairs, slots, digits, order = (int(value) for value in arguments)
        geometries = [Geometry(pairs, slots, digits, order)]
    else:
        geometries = [Geometry(512, 1, digits, order) for order in (0, 1) for digits in (1, 2, 3, 4)]
        geometries += [Geometry(511, 1, 3, 0), Geometry(511, 1, 3, 1)]
    for geometry in geometries:
        order = "digit-major" if geometry.order else "limb-major"
        print(f"{order:12} P={geometry.pairs:3} T={geometry.slots:3} D={geometry.digits:3} "
              f"cycles per tile {tile_cycles(geometry)}")


def main(arguments):
    if len(arguments) >= 1 and arguments[0] == "selftest":
        seed = int(arguments[1]) if len(arguments) > 1 else 1
        return 0 if selftest(seed) else 1
    if len(arguments) == 2 and arguments[0] == "cases":
        write_cases(arguments[1])
        return 0
    if len(arguments) in (1, 5) and arguments[0] == "throughput":
        print_throughput(arguments[1:])
        return 0
    print("usage: ksip_model.py selftest [seed] | cases DIRECTORY | throughput [P T D ORDER]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
