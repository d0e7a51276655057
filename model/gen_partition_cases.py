"""Writes the partition bench cases in tests/cases (run: python3 -m model.gen_partition_cases)."""

import os
import random
from dataclasses import dataclass

from model import corr
from model import corr_ingest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, "tests", "cases")

# schedule of a command
AS_SOON_AS_FREE = 0
ALIGNED = 1


@dataclass
class Hypothesis:
    block: int
    beats: int
    lags: int
    weak: bool = False
    schedule: int = AS_SOON_AS_FREE
    offset: int = 0


def valid_lags(block):
    return 512 if block <= 48 else 49152 // block - 512


def reference_beats(generator, zero=False):
    beats = []
    for _ in range(128):
        word = 0
        for n in range(4):
            value = 0 if zero else generator.randint(-64, 64)
            word |= (value & 0xFFFF) << (16 * n)
        beats.append(word)
    return beats


def sample_beats(generator, count, weak):
    """Random {q, i} codes. Weak beats keep every sample at level 1, which raises the shift."""
    mask = 0xAAAAAAAAAAAAAAAA if weak else 0xFFFFFFFFFFFFFFFF
    return [generator.getrandbits(64) & mask for _ in range(count)]


def queue_windows():
    """Window 0 starts with three hypotheses sent as soon as a set is free, which give the
    bench its timing. Each later one is aligned so that its ingest ends near the end of the
    hypothesis before it, one cycle later each time, and the shifts alternate."""
    first = [Hypothesis(4, 256, lags, weak=(n % 2 == 0))
             for n, lags in enumerate((512, 37, 1))]
    sweep = [Hypothesis(4, 256, lags, weak=(n % 2 == 1), schedule=ALIGNED, offset=offset)
             for n, (offset, lags) in enumerate(zip(range(-2, 7),
                                                    (2, 511, 300, 64, 512, 5, 129, 450, 256)))]
    second = [Hypothesis(16, 1024, 200), Hypothesis(4, 256, 512, weak=True)]
    return [first + sweep, second]


def mixed_windows():
    """Every block size class, short captures and an all-zero reference in the last window."""
    return [
        [Hypothesis(1, 64, 512), Hypothesis(2, 20, 77), Hypothesis(3, 192, 512, weak=True)],
        [Hypothesis(5, 37, 512), Hypothesis(49, 3072, valid_lags(49)), Hypothesis(64, 500, 100)],
        [Hypothesis(16, 1, 512), Hypothesis(48, 3072, 512)],
    ]


def write_hex(directory, name, values, digits):
    with open(os.path.join(directory, name), "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, windows, seed):
    generator = random.Random(seed)
    partition = corr.Partition()
    commands = []
    beats = []
    references = []
    gates = []
    expected = []
    shifts = []
    tag = 0x5A
    for number, hypotheses in enumerate(windows):
        window_reference = reference_beats(generator, zero=(name == "mixed"
                                                            and number == len(windows) - 1))
        references.extend(window_reference)
        gates.append(len(commands))
        partition.load_reference(window_reference)
        for position, hypothesis in enumerate(hypotheses):
            assert 1 <= hypothesis.beats <= corr_ingest.beat_count(hypothesis.block)
            phase = generator.getrandbits(32)
            step = generator.getrandbits(32)
            data = sample_beats(generator, hypothesis.beats, hypothesis.weak)
            new_window = 1 if position == 0 else 0
            commands.append((hypothesis.schedule << 156) | ((hypothesis.offset & 0xFF) << 148)
                            | (hypothesis.beats << 136) | (tag << 128) | (new_window << 124)
                            | (hypothesis.block << 116) | (hypothesis.lags << 104)
                            | (phase << 72) | (step << 40) | (len(beats) << 16))
            beats.extend(data)
            points_i, points_q = corr_ingest.data_points(data, hypothesis.block, phase, step)
            shifts.append(corr_ingest.point_shift(points_i, points_q))
            result = partition.hypothesis(data, hypothesis.block, hypothesis.lags, phase, step,
                                          tag)
            expected.append((result["tag"] << 104) | ((result["exponent"] & 0xFF) << 96)
                            | (result["lag0"] << 80) | (result["lag1"] << 64)
                            | (result["peak0"] << 32) | result["peak1"])
            tag = (tag + 23) & 0xFF

    # the aligned sweep only shows a stale shift when neighbours differ
    if name == "queue":
        sweep = shifts[2:len(windows[0])]
        assert all(a != b for a, b in zip(sweep, sweep[1:])), shifts

    directory = os.path.join(CASES_DIR, f"partition_{name}")
    os.makedirs(directory, exist_ok=True)
    write_hex(directory, "counts.hex", [len(commands), len(gates)], 8)
    write_hex(directory, "commands.hex", commands, 40)
    write_hex(directory, "beats.hex", beats, 16)
    write_hex(directory, "references.hex", references, 16)
    write_hex(directory, "gates.hex", gates, 8)
    write_hex(directory, "expected.hex", expected, 28)
    print(f"partition_{name}: {len(commands)} hypotheses, {len(gates)} windows, "
          f"shifts {shifts}")


def main():
    write_case("queue", queue_windows(), 21)
    write_case("mixed", mixed_windows(), 22)


if __name__ == "__main__":
    main()
