"""Bit-exact reference model of the Lagan-BCU base-conversion unit."""

import random
from fractions import Fraction

NUM_TILES = 16
MAX_LIMBS = 32
COEFFICIENTS = 16
LOW_MODULUS = 2**30 + 3
HIGH_MODULUS = 4294967291
MASK32 = (1 << 32) - 1

WITNESSES = (2, 3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37)


# Primes

def is_prime(n):
    # These witnesses make Miller-Rabin exact for every n below 3.3e24
    if n < 2:
        return False
    for w in WITNESSES:
        if n % w == 0:
            return n == w
    d = n - 1
    s = 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for w in WITNESSES:
        x = pow(w, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def next_prime(n):
    n += 1
    while not is_prime(n):
        n += 1
    return n


def previous_prime(n):
    n -= 1
    while not is_prime(n):
        n -= 1
    return n


def random_prime(rng, exclude):
    while True:
        n = rng.randrange(2**30 + 1, 2**32, 2)
        if n not in exclude and is_prime(n):
            return n


def check_modulus(p):
    assert 2**30 < p < 2**32 and p % 2 == 1 and is_prime(p), p


# Reciprocals

def reciprocal(q):
    return (1 << 64) // q


def mu(p):
    return (1 << 64) // p


# Barrett reduction of the tile

def barrett(x, p, mu_value):
    q1 = x >> 30
    q2 = q1 * mu_value
    q3 = q2 >> 34
    r = (x - q3 * p) % (1 << 34)
    if r >= 2 * p:
        t = r - 2 * p
    elif r >= p:
        t = r - p
    else:
        t = r
    return r, t


def quotient_deficit(p, x):
    # Lower bound of q3 is x/p minus this, from the three floors and mu's truncation
    mu_low = Fraction((1 << 64) - (p - 1), p)
    q1_low = Fraction(x - (2**30 - 1), 2**30)
    q3_low = q1_low * mu_low / 2**34 - Fraction(2**34 - 1, 2**34)
    return Fraction(x, p) - q3_low


def check_remainder_bound(p, rng, samples=20000):
    """Returns the quotient deficit at the largest product and the largest r // p seen."""
    check_modulus(p)
    mu_value = mu(p)
    assert 2**32 <= mu_value < 2**34

    # Analytic bound at the largest product
    x_max = MASK32 * MASK32
    deficit = quotient_deficit(p, x_max)
    assert deficit < 3, (p, float(deficit))
    assert quotient_deficit(p, (1 << 64) - 1) < 3

    # Products near the extremes and near multiples of p
    values = [0, 1, p - 1, p, p + 1, x_max, MASK32 * (p - 1), (p - 1) * (p - 1)]
    top = x_max // p
    for k in range(top - 200, top + 1):
        values += [k * p - 1, k * p, k * p + p - 1]
    for _ in range(samples):
        values.append(rng.randrange(0, x_max + 1))
        values.append(rng.randrange(0, 2**32) * rng.randrange(0, 2**32))
    worst = 0
    for x in values:
        if x > x_max:
            continue
        r, t = barrett(x, p, mu_value)
        assert r < 3 * p and r < 2**34, (p, x, r)
        assert t == x % p, (p, x, t)
        worst = max(worst, r // p)
    return float(deficit), worst


# Estimate of v in the top

def estimate_sum(residues, recips):
    total = 0
    for y, recip in zip(residues, recips):
        total += (y * recip) >> 24
    return total


def estimate_v(residues, recips):
    total = estimate_sum(residues, recips)
    # The specification keeps the sum below 32 * 2^40, so the 5-bit v is exact
    assert total < 32 << 40, total
    return total >> 40


# Constant sets

def product(values):
    result = 1
    for value in values:
        result *= value
    return result


def crt_factors(sources, targets):
    """factors[j][i] = (Q / q[j]) mod p[i] for the sources given."""
    total = product(sources)
    return [[(total // q) % p for p in targets] for q in sources]


def correction_table(sources, p):
    total = product(sources)
    return [(v * total) % p for v in range(32)]


def scaled_residues(value, sources):
    """y[j] = x[j] * (Q / q[j])^-1 mod q[j] for an integer below Q."""
    total = product(sources)
    residues = []
    for q in sources:
        partial = total // q
        residues.append((value % q) * pow(partial % q, -1, q) % q)
    return residues


# Configuration and state of the unit

class Configuration:
    """Ring registers of one job: targets, source basis, L and constant set."""

    def __init__(self, targets, basis, limbs, constant_set):
        assert len(targets) == NUM_TILES and len(basis) == MAX_LIMBS
        assert 1 <= limbs <= MAX_LIMBS and constant_set in (0, 1)
        for p in targets + basis:
            check_modulus(p)
        self.targets = list(targets)
        self.basis = list(basis)
        self.limbs = limbs
        self.constant_set = constant_set
        self.sources = self.basis[:limbs]
        self.recips = [reciprocal(q) for q in self.basis]
        self.mus = [mu(p) for p in self.targets]
        self.corrections = [correction_table(self.sources, p) for p in self.targets]

    def job_word(self):
        return (self.limbs - 1) | (self.constant_set << 8)

    def largest_v(self):
        """The largest v that any 32-bit residues give with this basis and L."""
        total = estimate_sum([MASK32] * self.limbs, self.recips[:self.limbs])
        return min(31, total >> 40)

    def ring_writes(self, largest_v=None):
        """(hop, address, data) of the datapath registers that the job reads, CORR up to largest_v."""
        if largest_v is None:
            largest_v = self.largest_v()
        writes = []
        for j in range(self.limbs):
            writes.append((0, 0x00 + j, self.recips[j] & MASK32))
            writes.append((0, 0x20 + j, self.recips[j] >> 32))
        writes.append((0, 0x40, self.job_word()))
        for i, p in enumerate(self.targets):
            hop = 1 + i
            writes.append((hop, 0x00, p))
            writes.append((hop, 0x01, self.mus[i] & MASK32))
            writes.append((hop, 0x02, self.mus[i] >> 32))
            for v in range(largest_v + 1):
                writes.append((hop, 0x20 + v, self.corrections[i][v]))
        return writes

    def genuine_factors(self):
        return crt_factors(self.sources, self.targets)


class ConstantStore:
    """64 words of 16 factors: words 0 to 31 ModUp, 32 to 63 ModDown."""

    def __init__(self):
        self.words = [[0] * NUM_TILES for _ in range(64)]

    def write_beat(self, address, data):
        word = address >> 1
        half = address & 1
        for k in range(8):
            self.words[word][8 * half + k] = (data >> (32 * k)) & MASK32

    def factors(self, constant_set, limb):
        return self.words[32 * constant_set + limb]


def constant_beats(word, factors):
    """Two constant beats (address, data) that write one word of 16 factors."""
    beats = []
    for half in (0, 1):
        data = 0
        for k in range(8):
            data |= (factors[8 * half + k] & MASK32) << (32 * k)
        beats.append((2 * word + half, data))
    return beats


# Arithmetic of one coefficient

def tile_result(residues, factors, p, mu_value, corrections, v):
    acc = 0
    for j, (y, f) in enumerate(zip(residues, factors)):
        r, t = barrett(y * f, p, mu_value)
        assert t == (y * f) % p
        acc = t if j == 0 else (acc + t) % p
    return (acc - corrections[v]) % p


def coefficient_results(config, store, residues):
    assert len(residues) == config.limbs
    for y in residues:
        assert 0 <= y <= MASK32
    v = estimate_v(residues, config.recips[:config.limbs])
    results = []
    for i in range(NUM_TILES):
        factors = [store.factors(config.constant_set, j)[i] for j in range(config.limbs)]
        results.append(tile_result(residues, factors, config.targets[i], config.mus[i],
                                   config.corrections[i], v))
    return results, v


def pack_output(results):
    beat = 0
    for i, value in enumerate(results):
        beat |= value << (32 * i)
    return beat


def block_input_beats(block, limbs):
    """block[c][j] for 16 coefficients; returns 2L limb-major beats."""
    assert len(block) == COEFFICIENTS
    beats = []
    for j in range(limbs):
        for group in (0, 1):
            data = 0
            for k in range(8):
                data |= block[8 * group + k][j] << (32 * k)
            beats.append(data)
    return beats


def block_outputs(config, store, block):
    beats = []
    values = []
    for residues in block:
        results, v = coefficient_results(config, store, residues)
        beats.append(pack_output(results))
        values.append(v)
    return beats, values


# Stream of data and constant beats, as the input port sees it

class Stream:
    """Runs an ordered list of beats against the model and keeps the expected output."""

    def __init__(self, config, store):
        self.config = config
        self.store = store
        self.items = []
        self.outputs = []
        self.v_values = []
        self.filling = 0

    def segment(self):
        self.items.append(("segment", None, None))

    def constant(self, address, data):
        # Inside a block the beat is taken and dropped
        if self.filling == 0:
            self.store.write_beat(address, data)
        self.items.append(("constant", address, data))

    def constant_word(self, word, factors):
        for address, data in constant_beats(word, factors):
            self.constant(address, data)

    def block(self, block, inside=None):
        """inside: (position, address, data) of a constant beat sent within the block."""
        limbs = self.config.limbs
        beats, values = block_outputs(self.config, self.store, block)
        self.outputs += beats
        self.v_values.append(values)
        for position, data in enumerate(block_input_beats(block, limbs)):
            if inside is not None and inside[0] == position:
                self.filling = position
                self.constant(inside[1], inside[2])
            self.items.append(("data", position == 0, data))
        self.filling = 0
        return values


# Self-check

def check_realism(config, store, rng, count=40):
    """With genuine factors, out = X mod p whenever v equals floor(sum y/q)."""
    total = product(config.sources)
    for _ in range(count):
        value = rng.randrange(total)
        residues = scaled_residues(value, config.sources)
        results, v = coefficient_results(config, store, residues)
        exact = sum(Fraction(y, q) for y, q in zip(residues, config.sources))
        assert abs(v - int(exact)) <= 1
        if v == int(exact):
            assert results == [value % p for p in config.targets]
        else:
            shifted = value + (int(exact) - v) * total
            assert results == [shifted % p for p in config.targets]


def main():
    rng = random.Random(7)
    for p in (LOW_MODULUS, HIGH_MODULUS):
        deficit, worst = check_remainder_bound(p, rng)
        print(f"p = {p}: mu = {mu(p)} ({mu(p).bit_length()} bits), r below {deficit:.9f} p, "
              f"largest r // p seen {worst}")

    used = {LOW_MODULUS, HIGH_MODULUS}
    targets = [LOW_MODULUS] + [random_prime(rng, used) for _ in range(14)] + [HIGH_MODULUS]
    basis = []
    for _ in range(MAX_LIMBS):
        basis.append(random_prime(rng, used | set(targets) | set(basis)))
    for limbs in (1, 2, 3, 32):
        config = Configuration(targets, basis, limbs, 0)
        store = ConstantStore()
        for j, factors in enumerate(config.genuine_factors()):
            for address, data in constant_beats(j, factors):
                store.write_beat(address, data)
        check_realism(config, store, rng)
    print("model self-check passed")


if __name__ == "__main__":
    main()
