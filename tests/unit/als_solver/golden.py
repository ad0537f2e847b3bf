# Solver golden model and test vectors
import argparse
import cmath
import math
import random
from pathlib import Path

NORTH, EAST, SOUTH, WEST = range(4)


def sat16(value):
    return max(-32768, min(32767, value))


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def in16(word, shift):
    return (sat16(signed32(word) >> shift), sat16(signed32(word >> 32) >> shift))


def cmul(x, y):
    return (sat16((x[0] * y[0] - x[1] * y[1]) >> 14), sat16((x[0] * y[1] + x[1] * y[0]) >> 14))


def cjm(x, y):
    return ((x[0] * y[0] + x[1] * y[1]) >> 3, (x[0] * y[1] - x[1] * y[0]) >> 3)


def nrm(x):
    return (x[0] * x[0] + x[1] * x[1]) >> 3


def ratio_component(numerator, den):
    shift = 32 - den.bit_length()
    divisor = (den << shift) >> 16
    reciprocal = (1 << 31) // divisor
    return sat16((numerator * reciprocal) >> (33 - shift))


def ratio(numerator, den):
    if den == 0:
        return (0, 0)
    return (ratio_component(numerator[0], den), ratio_component(numerator[1], den))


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


def pack(t, r):
    values = (t[0], t[1], r[0], r[1])
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(values))


def solve(banks, iterations, shift):
    """Return the 256 result words for banks[bank][word] and the settings."""
    results = [0] * 256
    for subcarrier in range(4):
        sample, half = subcarrier % 2, subcarrier // 2
        t = [(16384, 0)] * 64
        r = [(16384, 0)] * 64
        for _ in range(iterations):
            for receive_step in (False, True):
                for chain in range(64):
                    numerator = [0, 0]
                    den = 0
                    for direction in range(4):
                        other = neighbour(chain, direction)
                        if other is None:
                            continue
                        forward = in16(banks[4 * sample + (direction ^ 2)][half * 64 + other], shift)
                        reverse = in16(banks[4 * sample + direction][half * 64 + chain], shift)
                        u = cmul(reverse, r[other])
                        v = cmul(forward, t[other])
                        term = cjm(v, u) if receive_step else cjm(u, v)
                        numerator[0] += term[0]
                        numerator[1] += term[1]
                        den += nrm(v) if receive_step else nrm(u)
                    assert -(1 << 31) <= min(numerator) and max(numerator) < (1 << 31) and den < (1 << 32)
                    if den == 0:
                        continue
                    if receive_step:
                        r[chain] = cmul(ratio(numerator, den), t[chain])
                    else:
                        t[chain] = cmul(ratio(numerator, den), r[chain])
        for chain in range(64):
            results[subcarrier * 64 + chain] = pack(t[chain], r[chain])
    return results


def word(i_value, q_value):
    return (i_value & 0xFFFFFFFF) | ((q_value & 0xFFFFFFFF) << 32)


def synthetic_banks(rng, scale, noise, zero_share=0.0):
    """Spectra of responses near 1 with random phase and symmetric coupling."""
    banks = [[word(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(128)] for _ in range(8)]
    for subcarrier in range(4):
        sample, half = subcarrier % 2, subcarrier // 2
        transmit = [rng.uniform(0.7, 1.3) * cmath.exp(1j * rng.uniform(-math.pi, math.pi)) for _ in range(64)]
        receive = [rng.uniform(0.7, 1.3) * cmath.exp(1j * rng.uniform(-math.pi, math.pi)) for _ in range(64)]
        coupling = {}
        for chain in range(64):
            for direction in range(4):
                other = neighbour(chain, direction)
                if other is None:
                    continue
                pair = (min(chain, other), max(chain, other))
                if pair not in coupling:
                    coupling[pair] = rng.uniform(0.4, 1.0) * cmath.exp(1j * rng.uniform(-math.pi, math.pi))
                value = transmit[other] * coupling[pair] * receive[chain] * scale
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
                if rng.random() < zero_share:
                    value = 0
                banks[4 * sample + direction][half * 64 + chain] = word(round(value.real), round(value.imag))
    return banks


def make_cases(seed):
    rng = random.Random(seed)
    cases = []
    cases.append(("random", synthetic_banks(rng, 1 << 20, 1 << 12), 2, 6))
    sparse = synthetic_banks(rng, 1 << 19, 1 << 12, zero_share=0.15)
    for direction in range(4):
        sparse[direction][27] = 0
        sparse[4 + direction][64 + 36] = 0
    cases.append(("sparse", sparse, 3, 5))
    cases.append(("zero", [[0] * 128 for _ in range(8)], 2, 6))
    full_range = [[word(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(128)] for _ in range(8)]
    cases.append(("saturate", full_range, 2, 1))
    cases.append(("strong", synthetic_banks(rng, 1 << 19, 1 << 14), 2, 4))
    cases.append(("no_iterations", synthetic_banks(rng, 1 << 20, 1 << 12), 0, 6))
    return cases


def ratio_vectors(seed, count):
    rng = random.Random(seed)
    edges_den = [0, 1, 2, 3, (1 << 15), (1 << 16) - 1, 1 << 16, (1 << 31) - 1, 1 << 31, (1 << 32) - 1]
    edges_num = [0, 1, -1, (1 << 33) - 1, -(1 << 33), (1 << 31), -(1 << 31), 12345, -12345]
    vectors = []
    for den in edges_den:
        for numerator in edges_num:
            vectors.append((numerator, -numerator if numerator != -(1 << 33) else numerator, den))
    while len(vectors) < count:
        den_bits = rng.randint(0, 32)
        den = rng.getrandbits(den_bits) if den_bits else 0
        num_bits = rng.randint(0, 33)
        numerator_i = rng.randint(-(1 << num_bits), (1 << num_bits) - 1)
        numerator_q = rng.randint(-(1 << num_bits), (1 << num_bits) - 1)
        vectors.append((numerator_i, numerator_q, den))
    return vectors


def write_hex(path, values, width):
    digits = (width + 3) // 4
    mask = (1 << width) - 1
    path.write_text("".join(f"{value & mask:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description="Write the solver and ratio test vectors.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--ratio-count", type=int, default=4000)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Write the solver cases
    cases = make_cases(arguments.seed)
    settings = [len(cases)]
    for index, (name, banks, iterations, shift) in enumerate(cases):
        expected = solve(banks, iterations, shift)
        rng = random.Random(arguments.seed * 100 + index)
        write_hex(arguments.out / f"case{index}_banks.hex", [value for bank in banks for value in bank], 64)
        write_hex(arguments.out / f"case{index}_expected.hex", expected, 64)
        write_hex(arguments.out / f"case{index}_garbage.hex", [rng.getrandbits(64) for _ in range(256)], 64)
        settings += [iterations, shift]
        changed = sum(1 for value in expected if value != pack((16384, 0), (16384, 0)))
        print(f"golden: case {index} {name}, {iterations} iterations, shift {shift}, {changed} of 256 words moved")
    write_hex(arguments.out / "cases.hex", settings, 8)

    # Write the ratio vectors
    vectors = ratio_vectors(arguments.seed, arguments.ratio_count)
    lines = []
    for numerator_i, numerator_q, den in vectors:
        result = ratio((numerator_i, numerator_q), den)
        lines.append((numerator_i & ((1 << 34) - 1)) << 98 | (numerator_q & ((1 << 34) - 1)) << 64
                     | den << 32 | (result[0] & 0xFFFF) << 16 | (result[1] & 0xFFFF))
    write_hex(arguments.out / "ratio_vectors.hex", lines, 132)
    write_hex(arguments.out / "ratio_count.hex", [len(vectors)], 32)
    print(f"golden: {len(vectors)} ratio vectors")


if __name__ == "__main__":
    main()
