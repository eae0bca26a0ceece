#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : flush every scan chain of a netlist
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from netlist_ports import module_ports

TIMEOUT_S = 3600
PERIOD_NS = 10.0
PATTERN = [0, 0, 1, 1] * 8 + [1, 1, 0, 0] * 8
TAIL = 32


def read_chains(path):
    chains = {}
    for line in open(path):
        found = re.match(r"chain (\d+) length (\d+) in (\S+) out (\S+) inversions (\d+)", line)
        member = re.match(r"(\d+) (\d+) (\S+)\s*$", line)
        if found:
            number, length, port_in, port_out, inversions = found.groups()
            chains[int(number)] = {"length": int(length), "in": port_in, "out": port_out,
                                   "inversions": int(inversions), "members": []}
        elif member and int(member.group(1)) in chains:
            chains[int(member.group(1))]["members"].append(member.group(3))
        elif line.strip() and not line.startswith("#"):
            sys.exit(f"scan_shift.py: unparsed line in {path}: {line.strip()}")
    if not chains:
        sys.exit(f"scan_shift.py: no chain header in {path}")
    for number, entry in chains.items():
        if len(entry["members"]) != entry["length"]:
            sys.exit(f"scan_shift.py: chain {number} lists {len(entry['members'])} members for length {entry['length']}")
    return chains


def scan_flops(path, top):
    # Every scan flip-flop of the top module, by the name the chain files use
    text = open(path).read()
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        sys.exit(f"scan_shift.py: no module {top} in {path}")
    names = re.findall(r"^\s*SDF\w*_ASAP7_75t_\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", found.group(1), re.M)
    return [name.lstrip("\\") for name in names]


def stream(chain, count):
    # Pattern first, then a chain-own pseudo-random tail so that equal chains
    # swapped at the ports do not match each other's data.
    bits = list(PATTERN)
    state = ((0xACE1 ^ 0x1D3 * (chain + 1)) & 0xFFFF) or 1
    while len(bits) < count:
        feedback = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(state & 1)
    return bits[:count]


def write_bench(path, top, ports, clocks, cycles, stimulus):
    width_of = {name: width for name, (direction, width) in ports.items()}
    scan_width = width_of["scan_in"]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name == "scan_en" or name in ("rst_n", "presetn") else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    lines.append(f"  logic [{scan_width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{stimulus}\", stimulus);")
    lines.append("    scan_in = stimulus[0];")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    lines.append(f"      #{PERIOD_NS / 2 - 1};")
    lines.append("      $display(\"shift %0d %b\", cycle, scan_out);")
    lines.append(f"      #{PERIOD_NS / 2 + 1};")
    lines.append(f"      if (cycle + 1 < {cycles})")
    lines.append("        scan_in = stimulus[cycle + 1];")
    lines.append("    end")
    lines.append("    $display(\"shift done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def judge(listed, bits, seen):
    # seen[k] is scan_out after k shift edges; listed length L and parity p
    # give seen[k] = bits[k - L] ^ p for k >= L, and X before while the chain
    # still holds its unknown start.
    length = listed["length"]
    parity = listed["inversions"] % 2
    problems = []
    early = [k for k in range(min(length, len(seen))) if seen[k] in "01"]
    if early:
        problems.append(f"known value after {early[0]} shifts, before the listed length {length}")
    wrong = [k for k in range(length, len(seen)) if seen[k] != str(bits[k - length] ^ parity)]
    if wrong:
        problems.append(f"{len(wrong)} of {len(seen) - length} shifted bits wrong, first after {wrong[0]} shifts "
                        f"(got {seen[wrong[0]]})")

    # The delay that the data really takes, for the report
    measured = None
    for lag in range(1, len(seen) - TAIL):
        for polarity in (0, 1):
            if all(seen[k] == str(bits[k - lag] ^ polarity) for k in range(lag, len(seen))):
                measured = (lag, polarity)
                break
        if measured:
            break
    return problems, measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist holding the top module")
    parser.add_argument("--chains", nargs="+", required=True, help="chain files of the top's own chains")
    parser.add_argument("--tile-chains", help="chain file of the tile, repeated for each tile instance")
    parser.add_argument("--tiles", type=int, default=0)
    parser.add_argument("--models", nargs="*", default=[], help="cell, macro and block models")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--simulator", required=True, help="wrapper command: --top T --log L FILES")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    chains = {}
    for path in args.chains:
        chains.update(read_chains(path))
    if args.tile_chains:
        tile = read_chains(args.tile_chains)
        for t in range(args.tiles):
            for number, entry in tile.items():
                chains[len(tile) * t + number] = dict(entry, **{"in": f"scan_in[{len(tile) * t + number}]",
                                                               "out": f"scan_out[{len(tile) * t + number}]"})

    ports = module_ports(args.netlist, args.top)
    for name in ("scan_in", "scan_out", "scan_en") + tuple(args.clocks):
        if name not in ports:
            sys.exit(f"scan_shift.py: {args.top} has no port {name}")
    scan_width = ports["scan_in"][1]
    if sorted(chains) != list(range(scan_width)):
        sys.exit(f"scan_shift.py: chains {sorted(chains)} listed for {scan_width} scan ports")
    for number, entry in chains.items():
        if entry["in"] != f"scan_in[{number}]" or entry["out"] != f"scan_out[{number}]":
            sys.exit(f"scan_shift.py: chain {number} runs from {entry['in']} to {entry['out']}")

    # Every scan flip-flop of the top stands in exactly one of its own chains.
    own = [name for path in args.chains for entry in read_chains(path).values() for name in entry["members"]]
    flops = scan_flops(args.netlist, args.top)
    repeated = len(own) - len(set(own))
    unlisted = set(flops) - set(own)
    absent = set(own) - set(flops)
    print(f"scan_shift.py: {len(flops)} scan flip-flops in {args.top}, {len(own)} listed in its own chains")
    if repeated or unlisted or absent:
        for name in sorted(unlisted)[:5]:
            print(f"  on no chain: {name}")
        for name in sorted(absent)[:5]:
            print(f"  listed but not in the netlist: {name}")
        sys.exit(f"scan_shift.py: FAIL, {len(unlisted)} scan flip-flops on no chain, {len(absent)} listed "
                 f"that the netlist lacks, {repeated} listed twice")

    longest = max(entry["length"] for entry in chains.values())
    cycles = longest + len(PATTERN) + TAIL
    bits = {number: stream(number, cycles) for number in chains}

    os.makedirs(args.work, exist_ok=True)
    stimulus = os.path.join(args.work, "stimulus.mem")
    with open(stimulus, "w") as output:
        for k in range(cycles):
            output.write("".join(str(bits[number][k]) for number in reversed(range(scan_width))) + "\n")
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_bench(bench, args.top, ports, args.clocks, cycles, os.path.abspath(stimulus))

    log = os.path.join(args.work, "sim.log")
    command = shlex.split(args.simulator) + ["--top", "scan_shift_tb", "--log", log,
                                            *args.models, args.netlist, bench]
    print(f"scan_shift.py: {len(chains)} chains, longest {longest}, {cycles} shift cycles at {PERIOD_NS:g} ns")
    start = time.time()
    try:
        status = subprocess.run(command, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"scan_shift.py: FAIL, the simulation ran past {TIMEOUT_S} s")
    print(f"scan_shift.py: simulation took {time.time() - start:.0f} s, exit {status}")
    if status != 0:
        subprocess.run(["tail", "-n", "20", log])
        sys.exit(f"scan_shift.py: FAIL, the simulation exited with {status}")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    seen = {number: [] for number in chains}
    done = False
    for line in open(log):
        found = re.match(r"shift (\d+) ([01xzXZ]+)\s*$", line)
        if found:
            value = found.group(2).lower()
            if len(value) != scan_width or int(found.group(1)) != len(seen[0]):
                sys.exit(f"scan_shift.py: FAIL, unparsed line: {line.strip()}")
            for number in chains:
                seen[number].append(value[scan_width - 1 - number])
        elif line.startswith("shift done"):
            done = True
    if not done or len(seen[0]) != cycles:
        sys.exit(f"scan_shift.py: FAIL, the bench reported {len(seen[0])} of {cycles} shift cycles")

    failed = 0
    for number in sorted(chains):
        listed = chains[number]
        problems, measured = judge(listed, bits[number], seen[number])
        found = f"measured {measured[0]}, inverted {measured[1]}" if measured else "no consistent delay found"
        verdict = "FAIL" if problems else "pass"
        print(f"chain {number:2d} listed {listed['length']:5d} inversions {listed['inversions'] % 2}: {found}: {verdict}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    if failed:
        print(f"scan_shift.py: FAIL, {failed} of {len(chains)} chains broken or of the wrong length")
        sys.exit(1)
    print(f"scan_shift.py: PASS, {len(chains)} chains shift at their listed lengths")


if __name__ == "__main__":
    main()
