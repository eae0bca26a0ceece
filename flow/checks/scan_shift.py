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
from scan_description import match_netlists, netlist_flops, read_description

TIMEOUT_S = 3600
PERIOD_NS = 10.0
PATTERN = [0, 0, 1, 1] * 8 + [1, 1, 0, 0] * 8
TAIL = 32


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
    # seen[k] is scan_out after k shift edges; listed length L and polarity p
    # give seen[k] = bits[k - L] ^ p for k >= L, and X before while the chain
    # still holds its unknown start.
    length = listed["length"]
    parity = listed["inverted"]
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


def balance(chains, clock, limit_pct):
    lengths = {number: entry["length"] for number, entry in chains.items() if entry["clock"] == clock}
    if not lengths:
        print(f"balance {clock}: FAIL, no chain on clock {clock}")
        return False
    mean = sum(lengths.values()) / len(lengths)
    longest = max(lengths, key=lengths.get)
    ratio = lengths[longest] / mean
    verdict = "pass" if ratio <= 1 + limit_pct / 100 else "FAIL"
    print(f"balance {clock}: {len(lengths)} chains, lengths {' '.join(str(lengths[n]) for n in sorted(lengths))}")
    print(f"balance {clock}: mean {mean:.1f}, longest {lengths[longest]} (chain {longest}), "
          f"ratio {ratio:.4f} against at most {1 + limit_pct / 100:.4f}: {verdict}")
    return verdict == "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist holding the top module")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that the top instantiates")
    parser.add_argument("--description", required=True, help="scan chain description of these netlists")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--balance", help="clock whose chains are held to the balance limit")
    parser.add_argument("--balance-limit-pct", type=float, default=5.0,
                        help="how far the longest chain may exceed the mean length")
    parser.add_argument("--simulator", required=True, help="wrapper command: --top T --log L FILES")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    description = read_description(args.description)
    if description["top"] != args.top:
        sys.exit(f"scan_shift.py: FAIL, the description is of {description['top']}, not {args.top}")
    match_netlists(description, [args.netlist] + args.blocks, "scan_shift.py")
    chains = description["chains"]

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
        if entry["clock"] not in args.clocks:
            sys.exit(f"scan_shift.py: chain {number} is clocked by {entry['clock']}, which the bench does not drive")

    # Every scan flip-flop stands in exactly one chain. A shortfall is
    # counted, and the chains are still shifted.
    named = [name for entry in chains.values() for name in entry["members"]]
    flops = netlist_flops(args.netlist, args.top, args.blocks)
    unlisted = set(flops) - set(named)
    absent = set(named) - set(flops)
    print(f"scan_shift.py: {len(flops)} scan flip-flops in {args.top}, {len(named)} in the description")
    for name in sorted(unlisted)[:5]:
        print(f"  on no chain: {name}")
    for name in sorted(absent)[:5]:
        print(f"  listed but not in the netlist: {name}")
    covered = not unlisted and not absent
    if not covered:
        print(f"scan_shift.py: {len(unlisted)} scan flip-flops on no chain, {len(absent)} listed that the netlist lacks")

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
                                            *args.models, *args.blocks, args.netlist, bench]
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
        print(f"chain {number:2d} listed {listed['length']:5d} inverted {listed['inverted']}: {found}: {verdict}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    balanced = balance(chains, args.balance, args.balance_limit_pct) if args.balance else True
    reasons = []
    if failed:
        reasons.append(f"{failed} of {len(chains)} chains broken or of the wrong length")
    if not covered:
        reasons.append("the description and the netlist name different flip-flops")
    if not balanced:
        reasons.append(f"the {args.balance} chains out of balance")
    if reasons:
        print(f"scan_shift.py: FAIL, {'; '.join(reasons)}")
        sys.exit(1)
    print(f"scan_shift.py: PASS, {len(chains)} chains shift at their listed lengths")


if __name__ == "__main__":
    main()
