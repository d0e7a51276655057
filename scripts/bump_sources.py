#!/usr/bin/env python3
"""Bump feed points of the top's supplies for sign-off, as signoff/acq_top_sources.toml."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = ROOT / "flow/acq_top/config.mk"
PDN = ROOT / "flow/acq_top/pdn.tcl"
PLL_LEF = ROOT / "views/acq_pll.lef"

BUMP_PITCH = 35.0
PAD = 16.0
POINTS_ALONG_PAD = (-6.0, -2.0, 2.0, 6.0)


def area(name):
    text = CONFIG.read_text()
    match = re.search(rf"^export {name} = (.+)$", text, re.M)
    return [float(value) for value in match.group(1).split()]


def m9_straps(grid):
    """Centre of the first strap of each net and the pitch, as pdngen lays them out."""
    text = PDN.read_text()
    match = re.search(rf"^add_pdn_stripe -grid {grid} -layer M9 (.+)$", text, re.M)
    options = dict(re.findall(r"-(\w+) (\{[^}]*\}|\S+)", match.group(1)))
    width = float(options["width"])
    spacing = float(options["spacing"])
    offset = float(options["offset"])
    nets = options["nets"].strip("{}").split()
    starts = [offset + index * (width + spacing) for index in range(len(nets))]
    return dict(zip(nets, starts)), float(options["pitch"]), width


def pll_area(core):
    """The PLL sits in the core's lower-left corner, with its keep-out around it."""
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", PLL_LEF.read_text())
    keep_out = float(re.search(r"set keep_out \[expr \{round\(([\d.]+) \* \$dbu\)\}\]", PDN.read_text()).group(1))
    left, bottom = core[0], core[1]
    pll = (left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))
    return pll, (left, bottom, pll[2] + keep_out, pll[3] + keep_out)


def strap_centres(first, pitch, low, high):
    centres = []
    x = first
    while x <= high:
        if x >= low:
            centres.append(round(x, 4))
        x += pitch
    return centres


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "signoff/acq_top_sources.toml"
    die = area("DIE_AREA")
    core = area("CORE_AREA")
    core_nets, pitch, width = m9_straps("core")
    pll_nets, pll_pitch, _ = m9_straps("pll")
    pll, supply_area = pll_area(core)

    # Bump rows are centred on the die with every pad inside it. The columns are shifted
    # within the same room so that each pad covers as many straps of both rails as it can.
    reach = PAD / 2 - width / 2
    columns = int((die[2] - die[0] - PAD) // BUMP_PITCH) + 1
    rows = int((die[3] - die[1] - PAD) // BUMP_PITCH) + 1
    y0 = die[1] + (die[3] - die[1] - (rows - 1) * BUMP_PITCH) / 2
    lowest = die[0] + PAD / 2
    highest = die[2] - PAD / 2 - (columns - 1) * BUMP_PITCH

    def coverage(x):
        counts = []
        clearance = reach
        for net in ("VDD", "VSS"):
            centres = strap_centres(core[0] + core_nets[net], pitch, x - reach, x + reach)
            counts.append(len(centres))
            clearance = min([clearance] + [reach - abs(c - x) for c in centres])
        return (min(counts), round(clearance, 3), -abs(x - (lowest + highest) / 2))

    steps = int(round((highest - lowest) / 0.001))
    x0 = max((lowest + step * 0.001 for step in range(steps + 1)), key=coverage)
    sites = {(i, j): (x0 + i * BUMP_PITCH, y0 + j * BUMP_PITCH) for i in range(columns) for j in range(rows)}

    # Straps are trimmed near the top edge of the PLL area, so no point is put within one
    # pitch of it.
    def inside(x, y):
        return supply_area[0] <= x <= supply_area[2] - width / 2 and supply_area[1] <= y <= supply_area[3] - pitch

    def outside(x, y):
        return x >= supply_area[2] + pitch or y >= supply_area[3] + pitch

    def pll_points(cx, cy):
        first = supply_area[0] + pll_nets["VDD_PLL"]
        return [(x, round(cy + dy, 4)) for x in strap_centres(first, pll_pitch, cx - reach, cx + reach)
                for dy in POINTS_ALONG_PAD if inside(x, cy + dy)]

    # The PLL's bump is the site nearest the middle of its east edge, where its pins are,
    # whose pad covers a VDD_PLL strap of the PLL area. The site over the PLL itself has no
    # VDD strap, so it gets no points.
    pll_side = (pll[2], (pll[1] + pll[3]) / 2)
    pll_site = min((s for s in sites if pll_points(*sites[s])),
                   key=lambda s: (sites[s][0] - pll_side[0]) ** 2 + (sites[s][1] - pll_side[1]) ** 2)

    # A bump is four points 4 um apart along every strap of its own net under its pad.
    sources = {"VDD": [], "VSS": [], "VDD_PLL": []}
    for (i, j), (cx, cy) in sorted(sites.items()):
        if (i, j) == pll_site:
            net = "VDD_PLL"
        else:
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
        candidates = []
        if net in core_nets:
            first = core[0] + core_nets[net]
            candidates += [(x, outside) for x in strap_centres(first, pitch, cx - reach, cx + reach)]
        if net in pll_nets:
            first = supply_area[0] + pll_nets[net]
            candidates += [(x, inside) for x in strap_centres(first, pll_pitch, cx - reach, cx + reach)]
        for x, on_strap in candidates:
            for dy in POINTS_ALONG_PAD:
                y = round(cy + dy, 4)
                if on_strap(x, y):
                    sources[net].append((x, y))

    lines = [
        "# Generated by scripts/bump_sources.py from flow/acq_top/config.mk, flow/acq_top/pdn.tcl",
        "# and views/acq_pll.lef. Run it again after a change there instead of editing this file.",
        "",
        "# bump feed points on M9: layer, x and y in um",
        "[power]",
    ]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in sorted(set(points))]
        lines.append("]")
    output.write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{net} {len(set(points))}" for net, points in sources.items())
    print(f"{output.relative_to(ROOT) if output.is_relative_to(ROOT) else output}: {columns} x {rows} sites, points {counts}")


if __name__ == "__main__":
    main()
