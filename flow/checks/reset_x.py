#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py : no unknown control output after minimum resets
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
RUN_OUT_NS = 1000.0


def pairs(items, kind):
    result = {}
    for item in items:
        name, _, value = item.partition("=")
        if not value:
            sys.exit(f"reset_x.py: {kind} {item} is not NAME=VALUE")
        result[name] = value
    return result


def write_bench(path, top, ports, clocks, resets, outputs, unknown, check_from_ns, end_ns):
    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in resets:
            lines.append(f"  logic {name} = 1'b0;")
        else:
            lines.append(f"  logic {vector}{name} = {chr(39)}{'x' if name in unknown else '0'};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    # Clocks start in phase with no offset: the reset rule counts edges.
    lines.append("  // Clocks")
    for name, period in clocks.items():
        lines.append(f"  always #{float(period) / 2:.4f} {name} = ~{name};")
    lines.append("")
    lines.append("  // Resets held for their minimum lengths from time 0")
    for name, length in resets.items():
        lines.append(f"  initial #{float(length):.4f} {name} = 1'b1;")
    lines.append("")

    # Each control output is sampled at both edges of every clock once both
    # resets have been held for their minimum lengths.
    lines.append("  // Samples")
    lines.append("  int unknown_count = 0;")
    lines.append("  task automatic sample();")
    lines.append(f"    if ($realtime >= {check_from_ns:.4f}) begin")
    for name in outputs:
        lines.append(f"      if ($isunknown({name})) begin")
        lines.append("        unknown_count++;")
        lines.append(f"        if (unknown_count <= 50) $display(\"unknown {name} %b at %0.3f ns\", {name}, $realtime);")
        lines.append("      end")
    lines.append("    end")
    lines.append("  endtask")
    for name in clocks:
        lines.append(f"  always @({name}) begin")
        lines.append("    #0.001;")
        lines.append("    sample();")
        lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{end_ns:.4f};")
    for name in outputs:
        lines.append(f"    $display(\"final {name} %b\", {name});")
    lines.append("    $display(\"unknown samples %0d\", unknown_count);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports-from", required=True, help="file holding the top module")
    parser.add_argument("--files", nargs="+", required=True, help="design, cell and macro files")
    parser.add_argument("--clock", nargs="+", required=True, help="NAME=PERIOD_NS")
    parser.add_argument("--reset", nargs="+", required=True, help="NAME=MINIMUM_NS, active low")
    parser.add_argument("--outputs", nargs="+", required=True, help="control outputs that must be known")
    parser.add_argument("--unknown-inputs", nargs="*", default=[], help="data inputs driven with X")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    clocks = pairs(args.clock, "clock")
    resets = pairs(args.reset, "reset")
    ports = module_ports(args.ports_from, args.top)
    for name in list(clocks) + list(resets) + args.outputs + args.unknown_inputs:
        if name not in ports:
            sys.exit(f"reset_x.py: {args.top} has no port {name}")
    for name in args.outputs:
        if ports[name][0] != "output":
            sys.exit(f"reset_x.py: {name} is not an output")

    check_from_ns = max(float(length) for length in resets.values())
    end_ns = check_from_ns + RUN_OUT_NS
    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "reset_x_tb.sv")
    write_bench(bench, args.top, ports, clocks, resets, args.outputs, set(args.unknown_inputs), check_from_ns, end_ns)

    log = os.path.join(args.work, "sim.log")
    command = shlex.split(args.simulator) + ["--top", "reset_x_tb", "--log", log, *args.files, bench]
    print(f"reset_x.py: {args.top}, resets {', '.join(f'{n} {v} ns' for n, v in resets.items())}, "
          f"outputs checked from {check_from_ns:g} to {end_ns:g} ns")
    start = time.time()
    try:
        status = subprocess.run(command, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"reset_x.py: FAIL, the simulation ran past {TIMEOUT_S} s")
    print(f"reset_x.py: simulation took {time.time() - start:.0f} s, exit {status}")
    if status != 0:
        subprocess.run(["tail", "-n", "20", log])
        sys.exit(f"reset_x.py: FAIL, the simulation exited with {status}")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    final = {}
    unknown_lines = []
    count = None
    for line in open(log):
        if line.startswith("unknown samples"):
            count = int(line.split()[2])
        elif line.startswith("unknown "):
            unknown_lines.append(line.strip())
        elif line.startswith("final "):
            _, name, value = line.split()
            final[name] = value
    if count is None or sorted(final) != sorted(args.outputs):
        sys.exit("reset_x.py: FAIL, the bench did not report every output")
    for name in args.outputs:
        print(f"  {name:16s} {final[name]}")
    if count:
        for line in unknown_lines[:20]:
            print(f"  {line}")
        print(f"reset_x.py: FAIL, {count} samples of control outputs unknown after the minimum resets")
        sys.exit(1)
    print(f"reset_x.py: PASS, {len(args.outputs)} control outputs known at every edge after the minimum resets")


if __name__ == "__main__":
    main()
