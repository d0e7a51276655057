#!/usr/bin/env python3
"""Insertion delay and skew of core_clk across both levels, from the flat timing's clock pin arrivals."""

import argparse
import pathlib
import sys

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0


def read_arrivals(path):
    """Return the source row and the sink rows (pin, master, early, late) of one session."""
    source = None
    sinks = []
    with open(path) as table:
        header = table.readline().split()
        if header != ["pin", "master", "early_ps", "late_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path} line {number}: {len(fields)} fields")
            pin, master = fields[0], fields[1]
            early, late = float(fields[2]), float(fields[3])
            if master == "source":
                source = (pin, early, late)
            else:
                sinks.append((pin, master, early, late))
    if source is None:
        raise ValueError(f"{path}: no source row")
    if not sinks:
        raise ValueError(f"{path}: no clock pins")
    return source, sinks


def level(pin):
    head = pin.split("/", 1)[0]
    return head if head.startswith("u_corr") else "top"


def judge(corner, path):
    """Print the figures of one corner and return them, or None when the table can't be read."""
    try:
        source, sinks = read_arrivals(path)
    except (OSError, ValueError) as error:
        print(f"FAIL insertion {corner}: not measured ({error})")
        print(f"FAIL skew {corner}: not measured")
        return None

    # A pin's latency from the PLL output is taken midway between its early and late
    # arrival, as the SDC takes it for its mean clock arrival, so the OCV derates cancel.
    middle = (source[1] + source[2]) / 2
    latencies = [((early + late) / 2 - middle, pin) for pin, _, early, late in sinks]
    latest = max(latencies)
    earliest = min(latencies)
    skew = latest[0] - earliest[0]

    levels = {}
    for (latency, pin), (_, master, _, _) in zip(latencies, sinks):
        levels.setdefault(level(pin), []).append(latency)
        kind = "SRAM" if master.startswith("fakeram") else "registers"
        levels.setdefault(f"{level(pin)} {kind}", []).append((latency, pin))
    for name in sorted(levels):
        values = levels[name]
        if isinstance(values[0], tuple):
            low, high = min(values), max(values)
            print(f"    {corner} {name}: {len(values)} pins, {low[0]:.1f} at {low[1]} to {high[0]:.1f} at {high[1]}")
        else:
            print(f"  {corner} {name}: {len(values)} pins, {min(values):.1f} to {max(values):.1f} ps")
    spread = max(late for _, _, _, late in sinks) - min(early for _, _, early, _ in sinks)
    print(f"  {corner}: {spread:.1f} ps from the earliest early to the latest late arrival, derates included")

    passed = True
    line = f"insertion {corner}: {latest[0]:.1f} ps at {latest[1]}, limit {INSERTION_LIMIT_PS:.0f} ps"
    if latest[0] > INSERTION_LIMIT_PS:
        print("FAIL " + line)
        passed = False
    else:
        print("PASS " + line)
    line = (f"skew {corner}: {skew:.1f} ps ({earliest[0]:.1f} ps at {earliest[1]} to {latest[0]:.1f} ps), "
            f"limit {SKEW_LIMIT_PS:.0f} ps")
    if skew > SKEW_LIMIT_PS:
        print("FAIL " + line)
        passed = False
    else:
        print("PASS " + line)
    return passed, latest[0], skew, len(sinks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, type=pathlib.Path, help="clock_pins.tsv of the slow func session")
    parser.add_argument("--fast", required=True, type=pathlib.Path, help="clock_pins.tsv of the fast func session")
    parser.add_argument("--figures", type=pathlib.Path, help="table of the figures by corner")
    arguments = parser.parse_args()

    rows = []
    failed = False
    for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
        result = judge(corner, path)
        if result is None:
            failed = True
            continue
        passed, insertion, skew, pins = result
        failed = failed or not passed
        rows.append(f"{corner}\t{insertion:.1f}\t{skew:.1f}\t{pins}")

    if arguments.figures:
        arguments.figures.parent.mkdir(parents=True, exist_ok=True)
        arguments.figures.write_text("corner\tinsertion_ps\tskew_ps\tpins\n" + "".join(row + "\n" for row in rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
