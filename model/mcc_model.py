# AMMONITE-MCC reference model

import numpy as np

CHAINS = 64
SUBCARRIERS = 32
PARTITIONS = 8
BANKS = 8
BANK_WORDS = 128
RESULT_WORDS = 256
BEATS = 128
LANES_IN = 16
SYMBOLS = 64
ONE = 16384

NORTH, EAST, SOUTH, WEST = 0, 1, 2, 3
DIRECTIONS = (NORTH, EAST, SOUTH, WEST)
OPPOSITE = (SOUTH, WEST, NORTH, EAST)

SINGLE = 0
HADAMARD = 1

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


# Fixed-point helpers

def sat16(x):
    return max(-32768, min(32767, x))


def sat32(x):
    return max(INT32_MIN, min(INT32_MAX, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def in16(word, shift):
    w_i = signed(word, 32)
    w_q = signed(word >> 32, 32)
    return (sat16(w_i >> shift), sat16(w_q >> shift))


def cmul(x, y):
    real = x[0] * y[0] - x[1] * y[1]
    imag = x[0] * y[1] + x[1] * y[0]
    return (sat16(real >> 14), sat16(imag >> 14))


def cjm(x, y):
    return ((x[0] * y[0] + x[1] * y[1]) >> 3, (x[0] * y[1] - x[1] * y[0]) >> 3)


def nrm(x):
    return (x[0] * x[0] + x[1] * x[1]) >> 3


def reciprocal(d):
    if not 0 < d < (1 << 32):
        raise ValueError("ratio divisor out of range: %d" % d)
    z = 0
    while (d << z) < (1 << 31):
        z += 1
    e = (d << z) >> 16
    return (1 << 31) // e, z


def ratio(c, d):
    rec, z = reciprocal(d)
    return tuple(sat16((part * rec) >> (33 - z)) for part in c)


# Array geometry

def neighbour(chain, direction):
    row, column = divmod(chain, 8)
    if direction == NORTH:
        row -= 1
    elif direction == EAST:
        column += 1
    elif direction == SOUTH:
        row += 1
    else:
        column -= 1
    if 0 <= row < 8 and 0 <= column < 8:
        return row * 8 + column
    return None


def neighbours(chain):
    return [(d, neighbour(chain, d)) for d in DIRECTIONS if neighbour(chain, d) is not None]


def reset_groups():
    return [((a % 8) + 3 * (a // 8)) % 8 for a in range(CHAINS)]


def group_registers(groups):
    words = []
    for k in range(8):
        word = 0
        for j in range(8):
            word |= (groups[8 * k + j] & 7) << (4 * j)
        words.append(word)
    return words


def table_is_legal(groups):
    for g in range(8):
        if groups.count(g) != 8:
            return False
    for a in range(CHAINS):
        for _, n in neighbours(a):
            if groups[a] == groups[n]:
                return False
    return True


def prb_is_legal(prb_pos, prb_count):
    if prb_count < 1:
        return False
    if any(p >= prb_count for p in prb_pos):
        return False
    return all(prb_pos[k] < prb_pos[k + 1] for k in range(SUBCARRIERS - 1))


# Pilot schedule

def pilot_context(mode, symbol, groups):
    if mode == SINGLE:
        return 1 << symbol, 0
    group, chip = divmod(symbol, 8)
    members = sorted(a for a in range(CHAINS) if groups[a] == group)
    tx_mask = 0
    sign_mask = 0
    for pos, a in enumerate(members):
        tx_mask |= 1 << a
        if bin(pos & chip).count("1") % 2:
            sign_mask |= 1 << a
    return tx_mask, sign_mask


def pilot_schedule(mode, groups):
    return [pilot_context(mode, k, groups) for k in range(SYMBOLS)]


# Channel and samples

class Channel:

    # Chain phases are drawn near a common value, as left by a factory calibration. The solver
    # starts from t = r = 1 and loses its precision when the phases of r/t spread over the circle.
    def __init__(self, seed, spread=0.3, slope=0.01):
        rng = np.random.default_rng(seed)
        k = np.arange(SUBCARRIERS)
        self.t = self._responses(rng, k, spread, slope)
        self.r = self._responses(rng, k, spread, slope)

        # Coupling is reciprocal, so each neighbour pair has one value per subcarrier
        self.coupling = {}
        for a in range(CHAINS):
            for _, n in neighbours(a):
                if n > a:
                    amplitude = rng.uniform(0.5, 1.0)
                    phase = rng.uniform(-np.pi, np.pi)
                    drift = rng.uniform(-0.1, 0.1)
                    self.coupling[(a, n)] = amplitude * np.exp(1j * (phase + drift * k))

    @staticmethod
    def _responses(rng, k, spread, slope):
        amplitude = rng.uniform(0.75, 1.0, CHAINS)
        phase = rng.uniform(-spread, spread, CHAINS)
        delay = rng.uniform(-slope, slope, CHAINS)
        return amplitude[:, None] * np.exp(1j * (phase[:, None] + delay[:, None] * k[None, :]))

    def link(self, transmitter, receiver):
        pair = (min(transmitter, receiver), max(transmitter, receiver))
        return self.r[receiver] * self.coupling[pair] * self.t[transmitter]

    def ratios(self):
        return self.r / self.t


def quantize(values):
    return [(sat16(int(round(v.real))), sat16(int(round(v.imag)))) for v in values]


def make_symbol(channel, tx_mask, sign_mask, amplitude, noise, rng):
    """Return one symbol as 128 beats of 16 (I, Q) samples."""
    beats = []
    for b in range(BEATS):
        chain, half = divmod(b, 2)
        k = 16 * half + np.arange(LANES_IN)
        if tx_mask >> chain & 1:
            # A transmitting chain hears its own pilot, which the decoder must ignore
            values = rng.uniform(-30000, 30000, LANES_IN) + 1j * rng.uniform(-30000, 30000, LANES_IN)
        else:
            values = np.zeros(LANES_IN, dtype=complex)
            for _, n in neighbours(chain):
                if tx_mask >> n & 1:
                    sign = -1.0 if sign_mask >> n & 1 else 1.0
                    values += sign * amplitude * channel.link(n, chain)[k]
            values += noise * (rng.standard_normal(LANES_IN) + 1j * rng.standard_normal(LANES_IN))
        beats.append(quantize(values))
    return beats


def make_measurement(channel, mode, groups, amplitude, noise, seed):
    rng = np.random.default_rng(seed)
    symbols = []
    for tx_mask, sign_mask in pilot_schedule(mode, groups):
        symbols.append(make_symbol(channel, tx_mask, sign_mask, amplitude, noise, rng))
    return symbols


# Ingress beat format

def pack_lane(sample):
    return (sample[1] & 0xFFFF) << 16 | (sample[0] & 0xFFFF)


def unpack_lane(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_beat(samples):
    value = 0
    for j, sample in enumerate(samples):
        value |= pack_lane(sample) << (32 * j)
    return value


def unpack_beat(value):
    return [unpack_lane(value >> (32 * j)) for j in range(LANES_IN)]


# Pair decoding and accumulation

def decode(chain, half, s0, s1, tx_mask, sign_mask):
    """Updates of one partition's beat as (bank, word, (I, Q))."""
    if tx_mask >> chain & 1:
        return []
    updates = []
    for s, sample in enumerate((s0, s1)):
        for d in DIRECTIONS:
            n = neighbour(chain, d)
            if n is None or not tx_mask >> n & 1:
                continue
            value = sample
            if sign_mask >> n & 1:
                value = (-sample[0], -sample[1])
            updates.append((4 * s + d, half << 6 | chain, value))
    return updates


class Partition:

    def __init__(self, index):
        self.index = index
        self.clear()
        self.results = [0] * RESULT_WORDS

    def clear(self):
        self.banks = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.overflow = False

    def spectra_word(self, bank, word):
        value = self.banks[bank][word]
        if value is None:
            return 0
        return (value[1] & 0xFFFFFFFF) << 32 | (value[0] & 0xFFFFFFFF)

    def update(self, bank, word, value):
        old = self.banks[bank][word] or (0, 0)
        total = []
        for old_part, part in zip(old, value):
            exact = old_part + part
            clipped = sat32(exact)
            if clipped != exact:
                self.overflow = True
            total.append(clipped)
        self.banks[bank][word] = tuple(total)

    def take_beat(self, chain, half, samples, tx_mask, sign_mask):
        s0 = samples[self.index]
        s1 = samples[self.index + 8]
        for bank, word, value in decode(chain, half, s0, s1, tx_mask, sign_mask):
            self.update(bank, word, value)

    # Solver

    def result(self, q, chain):
        word = self.results[q << 6 | chain]
        t = (signed(word, 16), signed(word >> 16, 16))
        r = (signed(word >> 32, 16), signed(word >> 48, 16))
        return t, r

    def store(self, q, chain, t, r):
        word = ((r[1] & 0xFFFF) << 48 | (r[0] & 0xFFFF) << 32 |
                (t[1] & 0xFFFF) << 16 | (t[0] & 0xFFFF))
        self.results[q << 6 | chain] = word

    def solve(self, iterations, shift):
        for q in range(4):
            s, h = q % 2, q // 2
            for a in range(CHAINS):
                self.store(q, a, (ONE, 0), (ONE, 0))
            for _ in range(iterations):
                for transmit_step in (True, False):
                    for a in range(CHAINS):
                        self._solve_chain(q, s, h, a, shift, transmit_step)

    def _solve_chain(self, q, s, h, a, shift, transmit_step):
        c_i = 0
        c_q = 0
        d = 0
        for direction, n in neighbours(a):
            f = in16(self.spectra_word(4 * s + OPPOSITE[direction], h << 6 | n), shift)
            r_spec = in16(self.spectra_word(4 * s + direction, h << 6 | a), shift)
            t_n, r_n = self.result(q, n)
            u = cmul(r_spec, r_n)
            v = cmul(f, t_n)
            if transmit_step:
                term = cjm(u, v)
                d += nrm(u)
            else:
                term = cjm(v, u)
                d += nrm(v)
            c_i += term[0]
            c_q += term[1]
        for total in (c_i, c_q, d):
            assert INT32_MIN <= total <= INT32_MAX
        if d == 0:
            return
        factor = ratio((c_i, c_q), d)
        t_a, r_a = self.result(q, a)
        if transmit_step:
            t_a = cmul(factor, r_a)
        else:
            r_a = cmul(factor, t_a)
        self.store(q, a, t_a, r_a)


class Calibrator:
    """The eight partitions and the top's conversion and stream."""

    def __init__(self):
        self.partitions = [Partition(p) for p in range(PARTITIONS)]

    def measure(self, symbols, contexts):
        for p in self.partitions:
            p.clear()
        for beats, (tx_mask, sign_mask) in zip(symbols, contexts):
            for b, samples in enumerate(beats):
                chain, half = divmod(b, 2)
                for p in self.partitions:
                    p.take_beat(chain, half, samples, tx_mask, sign_mask)

    def solve(self, iterations, shift):
        for p in self.partitions:
            p.solve(iterations, shift)

    def overflow(self):
        return any(p.overflow for p in self.partitions)

    def responses(self, k, chain):
        return self.partitions[k % 8].result(k // 8, chain)

    def coefficients(self):
        return [[convert(*self.responses(k, a)) for a in range(CHAINS)] for k in range(SUBCARRIERS)]

    def run(self, symbols, contexts, iterations, shift, prb_pos, prb_count):
        self.measure(symbols, contexts)
        self.solve(iterations, shift)
        return stream(interpolate(self.coefficients(), prb_pos, prb_count))


# Coefficients

def convert(t, r):
    m = t[0] * t[0] + t[1] * t[1]
    if m == 0:
        return (0, 0)
    p = (r[0] * t[0] + r[1] * t[1], r[1] * t[0] - r[0] * t[1])
    return ratio(p, m)


def interpolate(coefficients, prb_pos, prb_count):
    """Per-PRB coefficients, indexed [prb][chain]."""
    out = []
    for n in range(prb_count):
        if n <= prb_pos[0]:
            out.append(list(coefficients[0]))
            continue
        if n >= prb_pos[-1]:
            out.append(list(coefficients[-1]))
            continue
        k = max(i for i in range(SUBCARRIERS - 1) if prb_pos[i] <= n)
        w = ratio((n - prb_pos[k], 0), prb_pos[k + 1] - prb_pos[k])[0]
        row = []
        for a in range(CHAINS):
            low = coefficients[k][a]
            high = coefficients[k + 1][a]
            row.append(tuple(sat16(low[x] + (((high[x] - low[x]) * w) >> 14)) for x in range(2)))
        out.append(row)
    return out


def stream(per_prb):
    beats = []
    for row in per_prb:
        for m in range(16):
            value = 0
            for i in range(4):
                value |= pack_lane(row[4 * m + i]) << (32 * i)
            beats.append(value)
    return beats


# Host readback addresses

def spectra_address(partition, bank, word):
    return partition << 12 | bank << 8 | word


def results_address(partition, word):
    return partition << 12 | 1 << 11 | word


def readback_word(calibrator, address):
    partition = calibrator.partitions[address >> 12 & 7]
    if address >> 11 & 1:
        return partition.results[address & 0xFF]
    return partition.spectra_word(address >> 8 & 7, address & 0x7F)
