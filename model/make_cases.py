# Testbench vector generator

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mcc_model as m

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

ADDR_CTRL = 0x004
ADDR_SOLVER = 0x00C
ADDR_PRB_COUNT = 0x010
ADDR_STROBE_INTERVAL = 0x014
ADDR_HOLDOFF = 0x018
ADDR_GROUP = 0x040
ADDR_PRB_POS = 0x080

SAMPLE_SETS = {
    "pilots_hadamard": dict(mode=m.HADAMARD, amplitude=6000, seed=21),
    "pilots_single": dict(mode=m.SINGLE, amplitude=12000, seed=22),
}
SET_INDEX = {"pilots_hadamard": 0, "pilots_single": 1}
CHANNEL_SEED = 20
NOISE = 20.0



def positions(first, gaps):
    """PRB positions one apart, except the gaps given by index."""
    pos = [first]
    for k in range(m.SUBCARRIERS - 1):
        pos.append(pos[-1] + gaps.get(k, 1))
    return pos


# Short streams with a few wide gaps, so that interpolation sees weights other than 0 and 1/2
DEFAULT_POS = [8 * k + 4 for k in range(m.SUBCARRIERS)]
POS36A = positions(1, {6: 3, 19: 2})
POS36B = positions(0, {9: 5})
POS40 = positions(2, {4: 3, 12: 5})
POS32 = positions(0, {})
POS48 = positions(1, {3: 8, 14: 3, 25: 2})
ROWS = [a // 8 for a in range(m.CHAINS)]
SHIFTED = [(g + 1) % 8 for g in m.reset_groups()]


def run_config(samples, mode, iterations, shift, prb_count=273, prb_pos=DEFAULT_POS,
               strobe_interval=128, holdoff=1024, groups=None, first_kept=0):
    return dict(samples=samples, mode=mode, iterations=iterations, shift=shift,
                prb_count=prb_count, prb_pos=prb_pos, strobe_interval=strobe_interval,
                holdoff=holdoff, groups=groups or m.reset_groups(), first_kept=first_kept)


RUNS = {
    "sustained": [run_config("pilots_hadamard", m.HADAMARD, 0, 2, 36, POS36A)],
    "single": [run_config("pilots_single", m.SINGLE, 1, 0, 48, POS48, strobe_interval=140)],
    "readback_stall": [run_config("pilots_hadamard", m.HADAMARD, 1, 3, 36, POS36B)],
    "back_to_back": [
        run_config("pilots_hadamard", m.HADAMARD, 0, 1, 36, POS36A),
        run_config("pilots_hadamard", m.HADAMARD, 0, 2, 40, POS40, strobe_interval=136, groups=SHIFTED),
    ],
    "resets": [run_config("pilots_single", m.SINGLE, 0, 0, 36, POS36B, holdoff=600)],
    "reset_all": [run_config("pilots_hadamard", m.HADAMARD, 0, 2, 32, POS32)],
    "shift": [run_config("pilots_hadamard", m.HADAMARD, 0, 3, 36, POS36A)],
    # MBIST between symbols 11 and 12 wipes the spectra of the symbols before it
    "mbist": [run_config("pilots_hadamard", m.HADAMARD, 0, 2, 32, POS32, first_kept=12)],
    "stray_symbol": [run_config("pilots_hadamard", m.HADAMARD, 0, 1, 40, POS40)],
    "illegal_config": [run_config("pilots_single", m.SINGLE, 0, 0, 32, POS32, groups=ROWS)],
    "solve_readback": [run_config("pilots_hadamard", m.HADAMARD, 1, 2, 36, POS36B)],
}
RESET_CONFIG = run_config(None, m.SINGLE, 2, 0)


# Register writes of a run, from the reset values or from the run before it

def register_writes(config, before):
    writes = [(ADDR_SOLVER, config["shift"] << 8 | config["iterations"]),
              (ADDR_PRB_COUNT, config["prb_count"])]
    if config["mode"] != before["mode"]:
        writes.append((ADDR_CTRL, config["mode"] << 1))
    if config["strobe_interval"] != before["strobe_interval"]:
        writes.append((ADDR_STROBE_INTERVAL, config["strobe_interval"]))
    if config["holdoff"] != before["holdoff"]:
        writes.append((ADDR_HOLDOFF, config["holdoff"]))
    words = zip(m.group_registers(config["groups"]), m.group_registers(before["groups"]))
    for k, (word, old) in enumerate(words):
        if word != old:
            writes.append((ADDR_GROUP + 4 * k, word))
    for k, (position, old) in enumerate(zip(config["prb_pos"], before["prb_pos"])):
        if position != old:
            writes.append((ADDR_PRB_POS + 4 * k, position))
    return writes


# Readback samples

def final_spectra_words(calibrator, groups, mode, last_symbol, rng, count, corner=True):
    """Spectra words that no symbol after the given one changes."""
    choices = []
    for p in range(m.PARTITIONS):
        for bank in range(m.BANKS):
            for word in range(m.BANK_WORDS):
                chain = word & 63
                n = m.neighbour(chain, bank & 3)
                if n is not None:
                    last_update = 8 * groups[n] + 7 if mode == m.HADAMARD else n
                    if last_update > last_symbol:
                        continue
                choices.append(m.spectra_address(p, bank, word))
    picked = rng.sample(choices, count)
    if not corner:
        return picked

    # Keep a few words that no pair ever writes, which must read as zero
    corner_word = m.spectra_address(rng.randrange(8), 4 * rng.randrange(2), rng.randrange(2) << 6 | rng.randrange(8))
    return picked + [corner_word]


def results_words(rng, count):
    return [m.results_address(rng.randrange(8), rng.randrange(256)) for _ in range(count)]


# The bench reads the first words of a list once the given symbol is in, and
# the rest after the solve. The first word of the MBIST run's list has pairs
# that transmit only in symbols that the test wipes, and is read during it.
EARLY_SYMBOL = 31
MBIST_EARLY_SYMBOL = 39
SOLVE_RESULTS = 4


def readback_entries(name, calibrator, config, rng):
    """Readback words, how many of them are final early, and after which symbol."""
    groups = config["groups"]
    mode = config["mode"]
    if name == "readback_stall":
        early = []
        late = final_spectra_words(calibrator, groups, mode, EARLY_SYMBOL, rng, 15) + results_words(rng, 2)
    elif name == "solve_readback":
        early = []
        late = results_words(rng, SOLVE_RESULTS) + final_spectra_words(calibrator, groups, mode, 63, rng, 3)
    elif name == "mbist":
        wiped = final_spectra_words(calibrator, groups, mode, 8 * (config["first_kept"] // 8) - 1, rng, 1, corner=False)
        early = wiped + final_spectra_words(calibrator, groups, mode, MBIST_EARLY_SYMBOL, rng, 5)
        late = results_words(rng, 2)
    elif name in ("resets", "reset_all", "shift"):
        early = final_spectra_words(calibrator, groups, mode, EARLY_SYMBOL, rng, 6)
        late = results_words(rng, 1)
    else:
        early = final_spectra_words(calibrator, groups, mode, EARLY_SYMBOL, rng, 1)
        late = results_words(rng, 2)
    symbol = MBIST_EARLY_SYMBOL if name == "mbist" else EARLY_SYMBOL
    entries = [(a, m.readback_word(calibrator, a)) for a in early + late]
    return entries, len(early), symbol if early else 0


def idle_pairs(calibrator, rng):
    """Two words of different value in each result memory, and in bank p of
    partition p, for readbacks in capture mode, where the memories stay idle."""
    pairs = []
    for p in range(m.PARTITIONS):
        candidates = [m.results_address(p, word) for word in range(256)]
        pairs.append(pick_pair(calibrator, candidates, rng))
    for p in range(m.PARTITIONS):
        candidates = [m.spectra_address(p, p, word) for word in range(m.BANK_WORDS)]
        pairs.append(pick_pair(calibrator, candidates, rng))
    return [entry for pair in pairs for entry in pair]


def pick_pair(calibrator, candidates, rng):
    words = [(a, m.readback_word(calibrator, a)) for a in candidates]
    words = [entry for entry in words if entry[1] != 0]
    first = rng.choice(words)
    second = rng.choice([entry for entry in words if entry[1] != first[1]])
    return [first, second]


# File writers

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("  wrote %s (%d lines)" % (os.path.relpath(path, ROOT), len(lines)))


def write_run(folder, suffix, config, before, beats, readback, symbol_map, overflow, early):
    writes = register_writes(config, before)
    write_lines(os.path.join(folder, "regs%s.hex" % suffix),
                ["%011x" % len(writes)] + ["%03x%08x" % w for w in writes])
    info = [config["mode"], len(beats), config["strobe_interval"], config["holdoff"],
            SET_INDEX[config["samples"]], int(overflow), len(readback), early[0], early[1], 0]
    write_lines(os.path.join(folder, "run%s.hex" % suffix), ["%08x" % x for x in info])
    write_lines(os.path.join(folder, "coef%s.hex" % suffix), ["%032x" % b for b in beats])
    write_lines(os.path.join(folder, "map%s.hex" % suffix), ["%02x" % s for s in symbol_map])
    if readback:
        write_lines(os.path.join(folder, "readback%s.hex" % suffix),
                    ["%04x%016x" % entry for entry in readback])


def symbol_map(config, sample_contexts):
    """Sample-set symbol to send for each strobe of this run."""
    wanted = m.pilot_schedule(config["mode"], config["groups"])
    mapping = []
    for context in wanted:
        if context not in sample_contexts:
            raise ValueError("no sample symbol has the context of this run")
        mapping.append(sample_contexts.index(context))
    return mapping


def main():
    channel = m.Channel(CHANNEL_SEED)
    sets = {}
    for name, spec in SAMPLE_SETS.items():
        print("generating %s" % name)
        contexts = m.pilot_schedule(spec["mode"], m.reset_groups())
        symbols = m.make_measurement(channel, spec["mode"], m.reset_groups(), spec["amplitude"], NOISE, spec["seed"])
        sets[name] = (symbols, contexts)
        folder = os.path.join(CASES, name)
        os.makedirs(folder, exist_ok=True)
        write_lines(os.path.join(folder, "samples.hex"),
                    ["%0128x" % m.pack_beat(beat) for symbol in symbols for beat in symbol])

    for name, configs in RUNS.items():
        print("generating %s" % name)
        rng = random.Random(name)
        folder = os.path.join(CASES, name)
        os.makedirs(folder, exist_ok=True)
        before = RESET_CONFIG
        for index, config in enumerate(configs):
            if config["mode"] == m.HADAMARD:
                assert m.table_is_legal(config["groups"])
            assert m.prb_is_legal(config["prb_pos"], config["prb_count"])
            symbols, contexts = sets[config["samples"]]
            mapping = symbol_map(config, contexts)
            run_contexts = m.pilot_schedule(config["mode"], config["groups"])
            calibrator = m.Calibrator()
            kept = config["first_kept"]
            beats = calibrator.run([symbols[s] for s in mapping][kept:], run_contexts[kept:], config["iterations"],
                                   config["shift"], config["prb_pos"], config["prb_count"])
            readback, early_count, early_symbol = readback_entries(name, calibrator, config, rng)
            suffix = "" if index == 0 else str(index + 1)
            write_run(folder, suffix, config, before, beats, readback, mapping, calibrator.overflow(),
                      (early_count, early_symbol))
            if name == "solve_readback":
                pairs = idle_pairs(calibrator, random.Random(name + " idle"))
                write_lines(os.path.join(folder, "idle.hex"), ["%04x%016x" % entry for entry in pairs])
            before = config
    print("done")


if __name__ == "__main__":
    main()
