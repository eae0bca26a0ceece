#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_capture.py : capture through the described chains
# ----------------------------------------------------------------------------
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

from netlist_ports import module_ports
from scan_description import instances_under, match_netlists, netlist_flops, read_description, read_library

TIMEOUT_S = 3600
PERIOD_NS = 10
SHOWN     = 5
UNSCANNED = re.compile(r"^(?:DFF|DHL|DLL)\w*_ASAP7_75t_(?:R|L|SL)$")

# Shift cycles of the direct run ahead of its forced edge. They bring the
# reset synchronizers from their drawn start to the state of the ports run.
SETTLE_CYCLES = 4


def reference(name):
    """Hierarchical reference below dut of a description name."""
    parts = []
    for part in name.split("/"):
        parts.append(part if re.fullmatch(r"[A-Za-z_][\w$]*", part) else f"\\{part} ")
    return "dut." + ".".join(parts)


def model_registers(paths):
    """Registers of each behavioural model as {module: [(name, width, rows or None, first row)]}."""
    registers = {}
    for path in paths:
        text = re.sub(r"//.*", "", open(path).read())
        for found in re.finditer(r"^\s*module\s+([A-Za-z_]\w*)(.*?)^\s*endmodule", text, re.M | re.S):
            entries = []
            for msb, lsb, name, first, last in re.findall(
                    r"^\s*reg\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*(?:\[(\d+):(\d+)\])?\s*;", found.group(2), re.M):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                rows = abs(int(last) - int(first)) + 1 if first else None
                entries.append((name, width, rows, int(first) if first else 0))
            if not entries:
                sys.exit(f"scan_capture.py: no register found in model {found.group(1)} of {path}")
            registers[found.group(1)] = entries
    return registers


def bench_head(top, ports, clocks, held, chains, present, unchained):
    lines = ["`timescale 1ns/1ps", "", "module scan_capture_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction != "input":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  logic {name} = 1'b0;")
        elif name in held:
            lines.append(f"  logic {vector}{name} = {held[name]};")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS // 2} {clock} = ~{clock};")
    lines.append("")

    # States of the described flip-flops, position 0 rightmost, and of the
    # sequential cells outside the chains. They are read in a task, because
    # wires this wide would be evaluated in every shift cycle.
    lines.append("  task show(input string label);")
    for number, chain in sorted(chains.items()):
        terms = [f"~{reference(name)}.QN" if name in present else "1'bx" for name in reversed(chain["members"])]
        lines.append(f"    $display(\"state %s {number} %b\", label, {{{', '.join(terms)}}});")
    if unchained:
        terms = [f"{reference(name)}.{pin}" for name, pin in reversed(unchained)]
        lines.append(f"    $display(\"unscanned %s %b\", label, {{{', '.join(terms)}}});")
    lines.append("  endtask")
    lines.append("")
    return lines


def inputs_of(ports, clocks, held):
    return [name for name, (direction, _) in ports.items() if direction == "input"
            and name not in clocks and name not in held and name not in ("scan_in", "scan_en")]


def write_ports_bench(path, head, ports, drawn_inputs, chains, rounds, length, work, memories, draw):
    scan_width = ports["scan_in"][1]
    lines = list(head)
    lines.append(f"  logic [{scan_width - 1}:0] stimulus [0:{(rounds + 1) * length - 1}];")
    if drawn_inputs:
        width = sum(ports[name][1] for name in drawn_inputs)
        lines.append(f"  logic [{width - 1}:0] inputs [0:{rounds - 1}];")
    lines.append("")

    # Drawn model contents
    lines.append("  initial begin")
    for instance, registers in memories:
        for name, width, rows, first in registers:
            if rows is None:
                lines.append(f"    {reference(instance)}.{name} = {width}'h{draw.getrandbits(width):x};")
            else:
                for row in range(rows):
                    lines.append(f"    {reference(instance)}.{name}[{first + row}] = "
                                 f"{width}'h{draw.getrandbits(width):x};")
    lines.append("  end")
    lines.append("")
    # A read of the row written at the same edge leaves the model's read
    # register unknown. Before a capture it takes a drawn value instead, so
    # that the unknown cannot mask the flip-flops that capture it.
    lines.append("  task define_models(input int round);")
    for index, (instance, registers) in enumerate(memories):
        for name, width, rows, first in registers:
            if rows is None:
                lines.append(f"    if (^{reference(instance)}.{name} === 1'bx) begin")
                lines.append("      case (round)")
                for round_number in range(rounds):
                    lines.append(f"        {round_number}: {reference(instance)}.{name} = "
                                 f"{width}'h{draw.getrandbits(width):x};")
                lines.append("      endcase")
                lines.append(f"      $display(\"defined %0d {index} {name}\", round);")
                lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task keep_models(input int round);")
    for index, (instance, registers) in enumerate(memories):
        for name, width, rows, first in registers:
            if rows is None:
                lines.append(f"    $display(\"model %0d {index} {name} %h\", round, {reference(instance)}.{name});")
            else:
                lines.append(f"    $writememh($sformatf(\"{work}/model_%0d_{index}_{name}.hex\", round), "
                             f"{reference(instance)}.{name});")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{work}/stimulus.mem\", stimulus);")
    if drawn_inputs:
        lines.append(f"    $readmemb(\"{work}/inputs.mem\", inputs);")
    lines.append(f"    for (int round = 0; round <= {rounds}; round++) begin")
    if drawn_inputs:
        lines.append(f"      if (round < {rounds})")
        lines.append(f"        {{{', '.join(drawn_inputs)}}} = inputs[round];")
    lines.append(f"      for (int shift = 0; shift < {length}; shift++) begin")
    lines.append("        scan_en = 1'b1;")
    lines.append(f"        scan_in = stimulus[round * {length} + shift];")
    lines.append("        #4;")
    lines.append("        $display(\"shift %0d %0d %b\", round, shift, scan_out);")
    lines.append("        #6;")
    lines.append("      end")
    lines.append(f"      if (round < {rounds}) begin")
    lines.append("        scan_en = 1'b0;")
    lines.append("        #1;")
    lines.append("        define_models(round);")
    lines.append("        #3;")
    lines.append("        show($sformatf(\"loaded %0d\", round));")
    lines.append("        keep_models(round);")
    lines.append("        #5;")
    lines.append("        show($sformatf(\"captured %0d\", round));")
    lines.append("        #1;")
    lines.append("      end")
    lines.append("    end")
    lines.append("    $display(\"capture done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def write_direct_bench(path, head, ports, drawn_inputs, chains, present, rounds, work, memories, kept):
    lines = list(head)
    if drawn_inputs:
        width = sum(ports[name][1] for name in drawn_inputs)
        lines.append(f"  logic [{width - 1}:0] inputs [0:{rounds - 1}];")
    for number, chain in sorted(chains.items()):
        lines.append(f"  logic [{chain['length'] - 1}:0] target{number} [0:{rounds - 1}];")
        lines.append(f"  logic [{chain['length'] - 1}:0] load{number};")
    lines.append("")

    # Direct load
    lines.append("  task force_targets;")
    for number, chain in sorted(chains.items()):
        for position, name in enumerate(chain["members"]):
            if name in present:
                lines.append(f"    force {reference(name)}.SI = load{number}[{position}];")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task release_targets;")
    for number, chain in sorted(chains.items()):
        for name in chain["members"]:
            if name in present:
                lines.append(f"    release {reference(name)}.SI;")
    lines.append("  endtask")
    lines.append("")

    # Model contents from the ports run
    lines.append("  task restore_models(input int round);")
    for index, (instance, registers) in enumerate(memories):
        for name, width, rows, first in registers:
            if rows is None:
                for round_number in range(rounds):
                    lines.append(f"    if (round == {round_number}) {reference(instance)}.{name} = "
                                 f"{width}'h{kept[(round_number, index, name)]};")
            else:
                lines.append(f"    $readmemh($sformatf(\"{work}/model_%0d_{index}_{name}.hex\", round), "
                             f"{reference(instance)}.{name});")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    if drawn_inputs:
        lines.append(f"    $readmemb(\"{work}/inputs.mem\", inputs);")
    for number in sorted(chains):
        lines.append(f"    $readmemb(\"{work}/target{number}.mem\", target{number});")
    lines.append(f"    for (int round = 0; round < {rounds}; round++) begin")
    if drawn_inputs:
        lines.append(f"      {{{', '.join(drawn_inputs)}}} = inputs[round];")
    for number in sorted(chains):
        lines.append(f"      load{number} = target{number}[round];")
    lines.append("      scan_en = 1'b1;")
    lines.append(f"      for (int shift = 0; shift < {SETTLE_CYCLES}; shift++) begin")
    lines.append("        #2;")
    lines.append(f"        if (shift == {SETTLE_CYCLES - 1})")
    lines.append("          force_targets;")
    lines.append("        #4;")
    lines.append(f"        if (shift == {SETTLE_CYCLES - 1})")
    lines.append("          release_targets;")
    lines.append("        #4;")
    lines.append("      end")
    lines.append("      scan_en = 1'b0;")
    lines.append("      #1;")
    lines.append("      restore_models(round);")
    lines.append("      #3;")
    lines.append("      show($sformatf(\"loaded %0d\", round));")
    lines.append("      #5;")
    lines.append("      show($sformatf(\"captured %0d\", round));")
    lines.append("      #1;")
    lines.append("    end")
    lines.append("    $display(\"capture done\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def simulate(args, files, label):
    log = os.path.join(args.work, f"{label}.log")
    command = shlex.split(args.simulator) + ["--top", "scan_capture_tb", "--log", log,
                                            "--random-start", str(args.seed), *files]
    start = time.time()
    try:
        status = subprocess.run(command, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"scan_capture.py: FAIL, the {label} run went past {TIMEOUT_S} s")
    print(f"scan_capture.py: {label} run took {time.time() - start:.0f} s, exit {status}")
    if status != 0:
        subprocess.run(["tail", "-n", "20", log])
        sys.exit(f"scan_capture.py: FAIL, the {label} run exited with {status}")
    return log


def read_log(path, chains, rounds, shift_count, scan_width, unchained):
    shifts = {}
    states = {}
    kept = {}
    replaced = []
    done = False
    for line in open(path):
        found = re.match(r"shift (\d+) (\d+) ([01xzXZ]+)\s*$", line)
        state = re.match(r"state ((?:loaded|captured) \d+) (\d+) ([01xzXZ]+)\s*$", line)
        unscanned = re.match(r"unscanned ((?:loaded|captured) \d+) ([01xzXZ]+)\s*$", line)
        model = re.match(r"model (\d+) (\d+) (\w+) ([0-9a-fA-FxXzZ]+)\s*$", line)
        defined = re.match(r"defined (\d+) (\d+) (\w+)\s*$", line)
        if found:
            value = found.group(3).lower()
            if len(value) != scan_width:
                sys.exit(f"scan_capture.py: FAIL, unparsed line in {path}: {line.strip()}")
            shifts[(int(found.group(1)), int(found.group(2)))] = value
        elif state:
            number = int(state.group(2))
            value = state.group(3).lower()
            if number not in chains or len(value) != chains[number]["length"]:
                sys.exit(f"scan_capture.py: FAIL, unparsed line in {path}: {line.strip()}")
            states[(state.group(1), number)] = value[::-1]
        elif unscanned:
            value = unscanned.group(2).lower()
            if len(value) != len(unchained):
                sys.exit(f"scan_capture.py: FAIL, unparsed line in {path}: {line.strip()}")
            states[(unscanned.group(1), "unscanned")] = value[::-1]
        elif model:
            kept[(int(model.group(1)), int(model.group(2)), model.group(3))] = model.group(4).lower()
        elif defined:
            replaced.append((int(defined.group(1)), int(defined.group(2)), defined.group(3)))
        elif line.startswith("capture done"):
            done = True
    expected = (len(chains) + bool(unchained)) * 2 * rounds
    if not done or len(shifts) != shift_count or len(states) != expected:
        sys.exit(f"scan_capture.py: FAIL, {path} holds {len(shifts)} of {shift_count} shift lines and "
                 f"{len(states)} of {expected} state lines")
    return shifts, states, kept, replaced


class Tally:
    def __init__(self, title):
        self.title = title
        self.compared = 0
        self.unknown = 0
        self.wrong = []

    def add(self, place, expected, seen):
        self.compared += 1
        if expected not in "01" or seen not in "01":
            self.unknown += 1
            self.wrong.append((place, expected, seen))
        elif expected != seen:
            self.wrong.append((place, expected, seen))

    def report(self):
        verdict = "pass" if not self.wrong else "FAIL"
        print(f"{self.title}: {self.compared} positions compared, {len(self.wrong)} differ "
              f"({self.unknown} unknown): {verdict}")
        for (round_number, number, position, name), expected, seen in self.wrong[:SHOWN]:
            print(f"  round {round_number} chain {number} position {position} {name}: expected {expected}, got {seen}")
        return not self.wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="netlist holding the top module")
    parser.add_argument("--blocks", nargs="*", default=[], help="netlists of the blocks that the top instantiates")
    parser.add_argument("--description", required=True, help="scan chain description of these netlists")
    parser.add_argument("--models", nargs="*", default=[], help="cell models")
    parser.add_argument("--memories", nargs="*", default=[], help="behavioural models whose registers start drawn")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--held", nargs="*", default=["rst_n=1", "presetn=1"], help="inputs held at a value")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, help="wrapper command: --top T --log L FILES")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    begin = time.time()

    description = read_description(args.description)
    if description["top"] != args.top:
        sys.exit(f"scan_capture.py: FAIL, the description is of {description['top']}, not {args.top}")
    match_netlists(description, [args.netlist] + args.blocks, "scan_capture.py")
    chains = description["chains"]

    ports = module_ports(args.netlist, args.top)
    for name in ("scan_in", "scan_out", "scan_en") + tuple(args.clocks):
        if name not in ports:
            sys.exit(f"scan_capture.py: {args.top} has no port {name}")
    scan_width = ports["scan_in"][1]
    if sorted(chains) != list(range(scan_width)):
        sys.exit(f"scan_capture.py: chains {sorted(chains)} listed for {scan_width} scan ports")
    for number, chain in chains.items():
        if chain["in"] != f"scan_in[{number}]" or chain["out"] != f"scan_out[{number}]":
            sys.exit(f"scan_capture.py: chain {number} runs from {chain['in']} to {chain['out']}")
        if chain["clock"] not in args.clocks:
            sys.exit(f"scan_capture.py: chain {number} is clocked by {chain['clock']}, which the bench does not drive")
    held = {}
    for item in args.held:
        name, _, value = item.partition("=")
        if name in ports and ports[name][0] == "input":
            held[name] = f"{ports[name][1]}'d{int(value)}"

    # Flip-flops that the description names but the netlist lacks stay in
    # the comparison as unknown states, so they fail.
    flops = set(netlist_flops(args.netlist, args.top, args.blocks))
    named = [name for chain in chains.values() for name in chain["members"]]
    present = flops & set(named)
    covered = len(present) == len(flops) == len(named)
    print(f"scan_capture.py: {len(flops)} scan flip-flops in {args.top}, {len(named)} in the description, "
          f"{len(flops - set(named))} on no described chain, {len(set(named) - flops)} not in the netlist")

    # ------------------------------------------------------------------------
    # Patterns
    # ------------------------------------------------------------------------
    # Drawn states and load streams
    draw = random.Random(args.seed)
    length = max(chain["length"] for chain in chains.values())
    targets = {number: [[draw.getrandbits(1) for _ in range(chain["length"])] for _ in range(args.rounds)]
               for number, chain in chains.items()}
    streams = {}
    for number, chain in chains.items():
        bits = []
        for round_number in range(args.rounds + 1):
            for shift in range(length):
                position = length - 1 - shift
                if round_number < args.rounds and position < chain["length"]:
                    bits.append(targets[number][round_number][position] ^ chain["complement"][position])
                else:
                    bits.append(draw.getrandbits(1))
        streams[number] = bits

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "stimulus.mem"), "w") as output:
        for k in range((args.rounds + 1) * length):
            output.write("".join(str(streams[number][k]) for number in reversed(range(scan_width))) + "\n")
    for number, chain in chains.items():
        with open(os.path.join(work, f"target{number}.mem"), "w") as output:
            for round_number in range(args.rounds):
                output.write("".join(str(bit) for bit in reversed(targets[number][round_number])) + "\n")
    drawn_inputs = inputs_of(ports, args.clocks, held)
    width = sum(ports[name][1] for name in drawn_inputs)
    with open(os.path.join(work, "inputs.mem"), "w") as output:
        for _ in range(args.rounds if width else 0):
            output.write(format(draw.getrandbits(width), f"0{width}b") + "\n")

    # Models and unchained cells
    registers = model_registers(args.memories)
    memories = [(instance, registers[cell]) for cell, instance in
                instances_under(args.netlist, args.top, args.blocks, lambda cell: cell in registers)]
    library = read_library(args.models)
    unchained = []
    for cell, instance in instances_under(args.netlist, args.top, args.blocks, UNSCANNED.match):
        outputs = [pin for pin, (direction, _, _) in library.get(cell, {}).items() if direction == "output"]
        if len(outputs) != 1:
            sys.exit(f"scan_capture.py: no single output pin of {cell} in the cell models")
        unchained.append((instance, outputs[0]))
    head = bench_head(args.top, ports, args.clocks, held, chains, present, unchained)
    print(f"scan_capture.py: {len(chains)} chains, longest {length}, {args.rounds} rounds, "
          f"{len(memories)} models started drawn, {len(unchained)} sequential cells outside the chains, "
          f"{len(drawn_inputs)} inputs drawn each round")

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------
    # The direct run does not repeat the ports run's load. A forced net
    # slows the simulator in every cycle of a run, so the direct run is kept
    # to a few cycles and takes the models' contents from the ports run.
    ports_bench = os.path.join(work, "ports_tb.sv")
    write_ports_bench(ports_bench, head, ports, drawn_inputs, chains, args.rounds, length, work, memories, draw)
    ports_log = simulate(args, [*args.models, *args.memories, *args.blocks, args.netlist, ports_bench], "ports")
    ports_shifts, ports_states, kept, replaced = read_log(ports_log, chains, args.rounds, (args.rounds + 1) * length,
                                                          scan_width, unchained)
    scalars = sum(rows is None for _, registers in memories for _, _, rows, _ in registers)
    if len(kept) != scalars * args.rounds:
        sys.exit(f"scan_capture.py: FAIL, {ports_log} holds {len(kept)} of {scalars * args.rounds} model register lines")
    if replaced:
        print(f"scan_capture.py: {len(replaced)} model read registers were unknown before a capture and took drawn "
              f"values, first {', '.join(f'{memories[index][0]}.{name} in round {r}' for r, index, name in replaced[:3])}")
    direct_bench = os.path.join(work, "direct_tb.sv")
    write_direct_bench(direct_bench, head, ports, drawn_inputs, chains, present, args.rounds, work, memories, kept)
    direct_log = simulate(args, [*args.models, *args.memories, *args.blocks, args.netlist, direct_bench], "direct")
    _, direct_states, _, _ = read_log(direct_log, chains, args.rounds, 0, scan_width, unchained)

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    loaded = Tally("loaded through the ports as described")
    forced = Tally("loaded directly as described")
    alike = Tally("sequential cells outside the chains alike in both runs")
    captured = Tally("unloaded through the ports as captured directly")
    changed = 0
    rows = []
    for number in sorted(chains):
        chain = chains[number]
        for position, name in enumerate(chain["members"]):
            row = []
            for round_number in range(args.rounds):
                place = (round_number, number, position, name)
                target = str(targets[number][round_number][position])
                loaded.add(place, target, ports_states[(f"loaded {round_number}", number)][position])
                forced.add(place, target, direct_states[(f"loaded {round_number}", number)][position])
                seen = ports_shifts[(round_number + 1, chain["length"] - 1 - position)][scan_width - 1 - number]
                unloaded = str(int(seen) ^ chain["inverted"] ^ chain["complement"][position]) if seen in "01" else seen
                direct = direct_states[(f"captured {round_number}", number)][position]
                captured.add(place, direct, unloaded)
                changed += target != direct
                row.append(f"{target}{direct}")
            rows.append(f"{number} {position} {' '.join(row)} {name}")
    for round_number in range(args.rounds):
        for label in (f"loaded {round_number}", f"captured {round_number}"):
            for index, (instance, pin) in enumerate(unchained):
                alike.add((round_number, "-", index, f"{instance}/{pin}"), ports_states[(label, "unscanned")][index],
                          direct_states[(label, "unscanned")][index])
    with open(os.path.join(work, "positions.txt"), "w") as output:
        output.write("# chain, position, loaded and captured state in each round, name\n")
        output.write("\n".join(rows) + "\n")

    tallies = (loaded, forced, alike, captured)
    results = [tally.report() for tally in tallies]
    print(f"scan_capture.py: {changed} of {captured.compared} positions changed state at their capture")
    elapsed = time.time() - begin
    reasons = [f"{len(tally.wrong)} differ in '{tally.title}'" for tally, result in zip(tallies, results) if not result]
    if not covered:
        reasons.append("the description and the netlist name different flip-flops")
    if reasons:
        print(f"scan_capture.py: FAIL after {elapsed:.0f} s, {'; '.join(reasons)}")
        sys.exit(1)
    print(f"scan_capture.py: PASS, {captured.compared} captured positions in {args.rounds} rounds unloaded as "
          f"described, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
