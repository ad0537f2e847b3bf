# Reference model self-check

import os
import random
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mcc_model as m

failures = []


def check(condition, message):
    if condition:
        return
    failures.append(message)
    print("FAIL", message)


def test_ratio():
    rng = random.Random(7)
    cases = [((1, -1), 1), ((0, 5), 3), ((1 << 30, -(1 << 30)), (1 << 32) - 1),
             ((-(1 << 31), (1 << 31) - 1), 1 << 28), ((12345, -6789), 98765)]
    for _ in range(20000):
        d = rng.randrange(1, 1 << rng.randrange(1, 33))
        c = (rng.randrange(-(1 << 31), 1 << 31), rng.randrange(-(1 << 31), 1 << 31))
        cases.append((c, d))
    worst = Fraction(0)
    for c, d in cases:
        result = m.ratio(c, d)
        for part, got in zip(c, result):
            exact = Fraction(part * m.ONE, d)
            clipped = min(max(exact, Fraction(-32768)), Fraction(32767))
            error = abs(got - clipped)
            bound = 1 + abs(clipped) / 8192
            worst = max(worst, error / bound)
            check(error <= bound, "ratio(%s, %d) = %s, exact %.3f" % (c, d, result, float(exact)))
    try:
        m.ratio((1, 1), 0)
        check(False, "ratio accepted a zero divisor")
    except ValueError:
        pass
    print("ratio: %d cases within 1 + |x|/8192 of exact, worst at %.2f of the bound" % (len(cases), float(worst)))


def test_arithmetic():
    check(m.cmul((m.ONE, 0), (1234, -567)) == (1234, -567), "cmul by one")
    check(m.cmul((0, m.ONE), (1000, 2000)) == (-2000, 1000), "cmul by j")
    check(m.cmul((32767, 32767), (32767, 32767)) == (0, 32767), "cmul saturation")
    check(m.cjm((3, 4), (3, 4)) == (3, 0), "cjm of a value with itself")
    check(m.nrm((-32768, -32768)) == 1 << 28, "nrm range")
    check(m.in16(0x80000000_7FFFFFFF, 0) == (32767, -32768), "in16 saturation")
    check(m.in16(0xFFFFFFF0_00000050, 4) == (5, -1), "in16 arithmetic shift")
    check(m.convert((m.ONE, 0), (0, m.ONE)) == (0, m.ONE), "convert j over one")
    check(m.convert((0, 0), (m.ONE, 0)) == (0, 0), "convert with zero transmit response")
    print("arithmetic: fixed cases pass")


def test_decode():
    # Chain 9 sits at row 1, column 1, with 1 north, 10 east, 17 south and 8 west
    lanes = [(0, 0)] * 16
    lanes[3] = (-32768, 100)
    lanes[11] = (7, -8)
    beat = m.pack_beat(lanes)
    check(m.unpack_beat(beat) == lanes, "beat pack and unpack")
    text = "%0128x" % beat
    check(text[-32:-24] == "0064" + "8000", "lane 3 position in the beat")
    tx_mask = 1 << 1 | 1 << 10 | 1 << 40
    sign_mask = 1 << 10
    partition = m.Partition(3)
    partition.take_beat(9, 1, m.unpack_beat(beat), tx_mask, sign_mask)
    word = 1 << 6 | 9
    expected = {
        (0, word): (-32768, 100),
        (1, word): (32768, -100),
        (4, word): (7, -8),
        (5, word): (-7, 8),
    }
    for bank in range(m.BANKS):
        for w in range(m.BANK_WORDS):
            got = partition.banks[bank][w]
            check(got == expected.get((bank, w)), "decode bank %d word %d gave %s" % (bank, w, got))
    check(partition.spectra_word(1, word) == (0xFFFFFF9C << 32 | 0x8000), "spectra word layout")
    check(m.decode(1, 0, (5, 5), (5, 5), tx_mask, sign_mask) == [], "a transmitting receiver gives no update")
    print("decode: hand-made beat gives the four expected updates")


def test_saturation():
    partition = m.Partition(0)
    partition.update(2, 5, (m.INT32_MAX - 10, -20))
    check(not partition.overflow, "overflow raised early")
    partition.update(2, 5, (32767, -32768))
    check(partition.banks[2][5] == (m.INT32_MAX, -32788), "saturated sum")
    check(partition.overflow, "overflow flag")
    partition.clear()
    check(not partition.overflow and partition.spectra_word(2, 5) == 0, "clear")
    print("accumulation: saturation and overflow flag pass")


def test_hadamard_spectra(channel):
    groups = m.reset_groups()
    check(m.table_is_legal(groups), "reset group table is legal")
    rows = [a // 8 for a in range(m.CHAINS)]
    check(not m.table_is_legal(rows), "rows as groups are illegal")
    single = m.Calibrator()
    single.measure(m.make_measurement(channel, m.SINGLE, groups, 6000, 0.0, 1), m.pilot_schedule(m.SINGLE, groups))
    hadamard = m.Calibrator()
    hadamard.measure(m.make_measurement(channel, m.HADAMARD, groups, 6000, 0.0, 2), m.pilot_schedule(m.HADAMARD, groups))
    mismatches = 0
    used = 0
    for p in range(m.PARTITIONS):
        for bank in range(m.BANKS):
            for word in range(m.BANK_WORDS):
                s = single.partitions[p].banks[bank][word]
                h = hadamard.partitions[p].banks[bank][word]
                if s is None or h is None:
                    check(s is None and h is None, "word used in one mode only")
                    continue
                used += 1
                if h != (8 * s[0], 8 * s[1]):
                    mismatches += 1
    check(used == 8 * 2 * 2 * 224, "used words %d" % used)
    check(mismatches == 0, "Hadamard spectra differ from 8 times single-antenna in %d words" % mismatches)
    print("pilots: %d Hadamard words equal 8 times their single-antenna sums" % used)


def float_solve(calibrator, p, iterations, shift):
    partition = calibrator.partitions[p]
    results = {}
    for q in range(4):
        s, h = q % 2, q // 2
        t = np.ones(m.CHAINS, dtype=complex)
        r = np.ones(m.CHAINS, dtype=complex)
        for _ in range(iterations):
            for transmit_step in (True, False):
                for a in range(m.CHAINS):
                    c = 0j
                    d = 0.0
                    for direction, n in m.neighbours(a):
                        f = complex(*m.in16(partition.spectra_word(4 * s + m.OPPOSITE[direction], h << 6 | n), shift))
                        rs = complex(*m.in16(partition.spectra_word(4 * s + direction, h << 6 | a), shift))
                        u = rs * r[n]
                        v = f * t[n]
                        if transmit_step:
                            c += np.conj(u) * v
                            d += abs(u) ** 2
                        else:
                            c += np.conj(v) * u
                            d += abs(v) ** 2
                    if transmit_step:
                        t[a] = c / d * r[a]
                    else:
                        r[a] = c / d * t[a]
        results[q] = (t, r)
    return results


def test_solver(channel):
    groups = m.reset_groups()
    calibrator = m.Calibrator()
    calibrator.measure(m.make_measurement(channel, m.SINGLE, groups, 12000, 0.0, 3), m.pilot_schedule(m.SINGLE, groups))

    # Compare the fixed-point solver with the same sweeps in floating point
    calibrator.solve(2, 0)
    worst = 0.0
    for p in (0, 5):
        reference = float_solve(calibrator, p, 2, 0)
        for q in range(4):
            for a in range(m.CHAINS):
                t, r = calibrator.partitions[p].result(q, a)
                worst = max(worst, abs(complex(*t) / m.ONE - reference[q][0][a]),
                            abs(complex(*r) / m.ONE - reference[q][1][a]))
    check(worst < 0.005, "fixed-point solver departs from floating point by %.4f" % worst)
    print("solver: two iterations within %.4f of floating point" % worst)

    # Check the coefficients against r/t after fifteen iterations
    calibrator.solve(15, 0)
    coefficients = calibrator.coefficients()
    truth = channel.ratios()
    worst = 0.0
    for k in range(m.SUBCARRIERS):
        got = np.array([complex(*c) for c in coefficients[k]]) / m.ONE
        want = truth[:, k]
        factor = np.vdot(want, got) / np.vdot(want, want)
        worst = max(worst, float(np.max(np.abs(got - factor * want) / np.abs(factor * want))))
    check(worst < 0.03, "coefficients differ from r/t by %.4f" % worst)
    print("solver: fifteen iterations match r/t up to one factor per subcarrier within %.4f (limit 0.03)" % worst)
    return calibrator


def test_interpolation(calibrator):
    coefficients = calibrator.coefficients()
    prb_pos = [3 + 2 * k + (k > 20) for k in range(m.SUBCARRIERS)]
    per_prb = m.interpolate(coefficients, prb_pos, 72)
    check(per_prb[0] == coefficients[0] and per_prb[3] == coefficients[0], "below the first position")
    check(per_prb[71] == coefficients[31] and per_prb[prb_pos[31]] == coefficients[31], "above the last position")
    for k in range(m.SUBCARRIERS):
        check(per_prb[prb_pos[k]] == coefficients[k], "coefficient at position %d" % k)
    middle = per_prb[prb_pos[4] + 1]
    for a in range(m.CHAINS):
        for x in range(2):
            low = coefficients[4][a][x]
            high = coefficients[5][a][x]
            check(middle[a][x] == low + ((high - low) * 8192 >> 14), "midpoint of chain %d" % a)
    beats = m.stream(per_prb)
    check(len(beats) == 72 * 16, "stream length")
    lane = beats[16 * 10 + 7] >> 64 & 0xFFFFFFFF
    check(m.unpack_lane(lane) == per_prb[10][30], "stream lane order")
    check(m.prb_is_legal(prb_pos, 72) and not m.prb_is_legal(prb_pos, 66), "PRB position check")
    print("interpolation and stream: positions, midpoints and lane order pass")


def main():
    channel = m.Channel(11)
    test_ratio()
    test_arithmetic()
    test_decode()
    test_saturation()
    test_hadamard_spectra(channel)
    calibrator = test_solver(channel)
    test_interpolation(calibrator)
    if failures:
        print("MODEL FAIL: %d checks failed" % len(failures))
        sys.exit(1)
    print("MODEL PASS")


if __name__ == "__main__":
    main()
