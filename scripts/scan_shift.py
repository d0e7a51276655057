#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist of acq_corr or acq_top, placed or routed."""

import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARIES = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARY_FILES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]

# shift clock and the bench's drive and sample times within a cycle
PERIOD_NS = 5.0
DRIVE_NS = 0.5
SAMPLE_NS = 4.75


class CheckError(Exception):
    pass


def run(command, log, **options):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, **options)
    if result.returncode != 0:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (see {log}):\n" + "\n".join(tail))


def write_netlist(odb, netlist, work):
    if not odb.is_file():
        raise CheckError(f"no placed database {odb}")
    environment = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist))
    run(["openroad", "-exit", "-no_splash", str(ROOT / "tests/scan/write_netlist.tcl")],
        work / "write_netlist.log", env=environment)


def write_cell_models(models, work):
    reads = []
    for vt in ("RVT", "LVT", "SLVT"):
        for name in LIBRARY_FILES:
            path = LIBRARIES / name.format(vt=vt)
            if not path.is_file():
                raise CheckError(f"no library {path}")
            reads.append(f"read_liberty -ignore_miss_func {path}")
    script = "; ".join(reads + [f"write_verilog -noattr {models}"])
    run(["yosys", "-q", "-p", script], work / "cell_models.log")


# netlist reading

def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return text


def read_netlist(path, top):
    """Return the top module's ports, instances and assigns from an OpenROAD netlist."""
    text = path.read_text()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path} holds no module {top}")
    body = match.group(1)

    ports = {}
    instances = {}
    assigns = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire") or statement.startswith("("):
            continue
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            assigns[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise CheckError(f"{path}: cannot read statement '{statement[:80]}'")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pins[pin] = [net_name(part) for part in split_connection(value)]
        if len(pins) != len(re.findall(r"(?:^|[\s,])\.\w+\(", connections)):
            raise CheckError(f"{path}: cannot read the pins of {name.strip()}")
        instances[net_name(name)] = (cell, pins)
    return ports, instances, assigns


def read_outputs(models, extra):
    """Output pins of every cell model and macro, by module name."""
    outputs = dict(extra)
    module = None
    for line in models.read_text().splitlines():
        header = re.match(r"^module\s+(\w+)", line)
        if header:
            module = header.group(1)
            outputs.setdefault(module, set())
        port = re.match(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+);", line)
        if port and module:
            outputs[module].add(port.group(1))
    return outputs


def drivers(instances, assigns, outputs):
    driven = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise CheckError(f"no model for cell {cell} of {name}")
        for pin, nets in pins.items():
            if pin not in outputs[cell]:
                continue
            for bit, net in enumerate(reversed(nets)):
                if net in driven:
                    raise CheckError(f"net {net} has several drivers: {driven[net][0]} and {name}")
                driven[net] = (name, pin, bit)
    for net, source in assigns.items():
        if net in driven:
            raise CheckError(f"net {net} has several drivers: {driven[net][0]} and an assign")
        driven[net] = ("assign", source, None)
    return driven


def trace_chain(start, ports, instances, driven, scan_in):
    """Walk back from a scan output to its scan input; return the flops from input to output."""
    flops = []
    inverted = False
    net = start
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"loop at net {net}")
        seen.add(net)
        if ports.get(net) == "input":
            if net != scan_in:
                raise CheckError(f"reaches {net}, not {scan_in}")
            break
        if net not in driven:
            raise CheckError(f"net {net} has no driver")
        name, pin, bit = driven[net]
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        if cell.startswith("BUF") or cell.startswith("HB"):
            net = pins["A"][0]
        elif cell.startswith("INV"):
            inverted = not inverted
            net = pins["A"][0]
        elif cell.startswith("SDF") and pin == "QN":
            flops.append((name, cell))
            inverted = not inverted
            net = pins["SI"][0]
        elif cell == "acq_corr" and pin == "scan_out":
            flops.append((name, f"acq_corr chain {bit}"))
            net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
        else:
            raise CheckError(f"net {net} is driven by {cell} {name}/{pin}, not a scan path")
    flops.reverse()
    return flops, inverted


def latency(flops, partition):
    """Cycles from a bit on scan_in to the same bit on scan_out, as the bench samples it."""
    time_ns = DRIVE_NS
    for name, cell in flops:
        if cell.startswith("acq_corr"):
            chain = int(cell.split()[-1])
            for edge in partition[chain]:
                time_ns = next_edge(time_ns, edge)
            continue
        time_ns = next_edge(time_ns, "L" if cell.startswith("SDFL") else "H")
    return math.floor((time_ns - SAMPLE_NS) / PERIOD_NS) + 1


def next_edge(time_ns, edge):
    offset = 0.0 if edge == "H" else PERIOD_NS / 2
    return math.floor((time_ns - offset) / PERIOD_NS + 1) * PERIOD_NS + offset


def flow_report(level):
    """Chain lengths that the flow printed when it stitched the chains."""
    logs = ROOT / "build" / level / "logs" / "asap7" / level / "base"
    lengths = {}
    for log in sorted(logs.glob("3_*.log")):
        for k, count in re.findall(r"^scan_stitch: chain (\d+) has (\d+) flops", log.read_text(), re.M):
            lengths[int(k)] = int(count)
    if not lengths:
        raise CheckError(f"no scan_stitch report in {logs}")
    return lengths


def chains_of(level, netlist, models, extra_outputs):
    ports, instances, assigns = read_netlist(netlist, level)
    outputs = read_outputs(models, extra_outputs)
    driven = drivers(instances, assigns, outputs)
    count = sum(1 for port in ports if port.startswith("scan_out["))
    chains = []
    for k in range(count):
        try:
            flops, inverted = trace_chain(f"scan_out[{k}]", ports, instances, driven, f"scan_in[{k}]")
        except CheckError as error:
            raise CheckError(f"chain {k}: {error}")
        chains.append((flops, inverted))

    on_chain = {}
    for k, (flops, _) in enumerate(chains):
        for name, cell in flops:
            key = f"{name} {cell}" if cell.startswith("acq_corr") else name
            if key in on_chain:
                raise CheckError(f"{key} is on chains {on_chain[key]} and {k}")
            on_chain[key] = k
    missing = [name for name, (cell, _) in instances.items() if cell.startswith("SDF") and name not in on_chain]
    if missing:
        raise CheckError(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    return chains


def simulate(level, sources, chains, latencies, work):
    table = work / "chains.hex"
    with open(table, "w") as output:
        for (flops, inverted), cycles in zip(chains, latencies):
            output.write(f"{int(inverted):x} {cycles:x}\n")
    binary = work / "shift.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", f"{level}_shift_tb", *map(str, sources)],
        work / "compile.log")
    log = work / "shift.log"
    run(["vvp", "-n", str(binary), f"+chains={table}"], log)
    lines = log.read_text().splitlines()
    passed = [line for line in lines if re.match(r"^chain \d+ pass", line)]
    for line in lines:
        if line.startswith("chain ") or line.startswith("SCAN"):
            print(line)
    if len(passed) != len(chains) or "SCAN PASS" not in lines or any("FAIL" in line for line in lines):
        raise CheckError(f"shift simulation failed (see {log})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["acq_corr", "acq_top"])
    parser.add_argument("--netlist", type=pathlib.Path, help="use this netlist instead of writing one")
    parser.add_argument("--work", type=pathlib.Path)
    parser.add_argument("--stage", choices=["3_place", "6_final"], default="3_place",
                        help="database the netlists are written from")
    arguments = parser.parse_args()

    level = arguments.level
    work = (arguments.work or ROOT / "build" / "scan" / f"{level}_{arguments.stage}").resolve()
    if arguments.netlist:
        arguments.netlist = arguments.netlist.resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # netlists and cell models
    models = work / "cells.v"
    write_cell_models(models, work)
    netlists = {}
    for name in ["acq_corr"] + (["acq_top"] if level == "acq_top" else []):
        if name == level and arguments.netlist:
            netlists[name] = arguments.netlist
            continue
        netlists[name] = work / f"{name}.v"
        write_netlist(ROOT / "build" / name / "results/asap7" / name / f"base/{arguments.stage}.odb", netlists[name], work)

    # chains from the netlist, against the flow's report
    macros = {"ICGx2_ASAP7_75t_R": {"GCLK"}, "fakeram_256x64": {"rd_out"}, "fakeram7_256x256": {"rd_out"},
              "acq_pll": {"lock", "clk_out"}, "acq_corr": {"scan_out"}}
    partition = chains_of("acq_corr", netlists["acq_corr"], models, macros)
    partition_edges = [["L" if cell.startswith("SDFL") else "H" for _, cell in flops] for flops, _ in partition]
    chains = partition if level == "acq_corr" else chains_of(level, netlists[level], models, macros)
    report = flow_report(level)
    for k, (flops, inverted) in enumerate(chains):
        inner = [flop for flop in flops if flop[1].startswith("acq_corr")]
        expected = [(f"u_corr{k // 4}", f"acq_corr chain {k % 4}")] if k < 16 else []
        if level == "acq_top" and inner != expected:
            raise CheckError(f"chain {k} runs through {inner}, not {expected}")
        own = [flop for flop in flops if not flop[1].startswith("acq_corr")]
        if own and report.get(k) != len(own):
            raise CheckError(f"chain {k} has {len(own)} flops in the netlist, the flow reported {report.get(k)}")

    # A partition's chain counts with its own length and polarity.
    latencies = []
    for k, (flops, inverted) in enumerate(chains):
        length = 0
        for _, cell in flops:
            if cell.startswith("acq_corr"):
                inner = partition[int(cell.split()[-1])]
                inverted ^= inner[1]
                length += len(inner[0])
            else:
                length += 1
        chains[k] = (flops, inverted)
        latencies.append(latency(flops, partition_edges))
        print(f"chain {k}: {length} flops, {latencies[-1]} cycles, {'inverting' if inverted else 'true'}")

    # shift simulation
    sources = [ROOT / "tests/scan/scan_checker.sv", ROOT / f"tests/scan/{level}_shift_tb.sv",
               ROOT / "models/ICGx2_ASAP7_75t_R.sv", ROOT / "models/fakeram_256x64.sv", models,
               *netlists.values()]
    if level == "acq_top":
        sources += [ROOT / "models/fakeram7_256x256.sv", ROOT / "tests/scan/pll_bypassed.sv"]
    simulate(level, sources, chains, latencies, work)
    print(f"scan_shift {level}: pass, {len(chains)} chains in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError) as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
