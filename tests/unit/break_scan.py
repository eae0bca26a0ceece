#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_scan.py : spoiled scan descriptions and netlists for the scan checks
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../flow/checks"))
from scan_description import read_description  # noqa: E402


def fail(text):
    sys.exit(f"break_scan.py: {text}")


def chain_lines(path):
    """Description lines grouped as header lines and one [header, positions] list a chain."""
    head = []
    chains = []
    for line in open(path).read().splitlines():
        if line.startswith("chain "):
            chains.append([line, []])
        elif chains:
            chains[-1][1].append(line)
        else:
            head.append(line)
    return head, chains


def write_chains(path, head, chains):
    lines = list(head)
    for header, positions in chains:
        renumbered = [f"{k} {line.split()[1]} {line.split()[2]}" for k, line in enumerate(positions)]
        header = re.sub(r" length \d+ ", f" length {len(positions)} ", header)
        lines += [header] + renumbered
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Descriptions
# ----------------------------------------------------------------------------
def break_description(source, positions, work):
    head, chains = chain_lines(source)
    if len(chains) < 3:
        fail(f"{source} holds {len(chains)} chains, three are needed")

    # One chain a flip-flop short
    short = [list(chain) for chain in chains]
    short[1] = [short[1][0], short[1][1][:-1]]
    write_chains(os.path.join(work, "short.chains"), head, short)
    print(f"short.chains: chain {short[1][0].split()[1]} without its last position")

    # Two positions swapped: equal loads and different captures in the
    # first round, so the direct run holds the ports run's state there and
    # the unloaded values must differ, and different loads in the second
    # round, so the load through the ports must differ.
    rows = {}
    for line in open(positions):
        if line.startswith("#"):
            continue
        words = line.split()
        rows.setdefault(int(words[0]), []).append(words)
    first = int(chains[0][0].split()[1])
    pair = None
    for i, left in enumerate(rows.get(first, [])):
        for right in rows[first][i + 1:]:
            if left[2][0] == right[2][0] and left[2][1] != right[2][1] and left[3][0] != right[3][0]:
                pair = (left, right)
                break
        if pair:
            break
    if not pair:
        fail(f"no two positions of chain {first} in {positions} fit the swap")
    swapped = [[chain[0], list(chain[1])] for chain in chains]
    left, right = int(pair[0][1]), int(pair[1][1])
    members = swapped[0][1]
    polarity_left, polarity_right = members[left].split()[1], members[right].split()[1]
    members[left] = f"{left} {polarity_left} {pair[1][-1]}"
    members[right] = f"{right} {polarity_right} {pair[0][-1]}"
    write_chains(os.path.join(work, "swapped.chains"), head, swapped)
    print(f"swapped.chains: chain {first} positions {left} and {right} swapped ({pair[0][-1]}, {pair[1][-1]}); "
          f"round 0 loaded {pair[0][2][0]} and {pair[1][2][0]}, captured {pair[0][2][1]} and {pair[1][2][1]}; "
          f"round 1 loaded {pair[0][3][0]} and {pair[1][3][0]}")

    # One flip-flop left out in the middle of a chain
    left_out = [[chain[0], list(chain[1])] for chain in chains]
    middle = len(left_out[2][1]) // 2
    name = left_out[2][1].pop(middle).split()[2]
    write_chains(os.path.join(work, "left_out.chains"), head, left_out)
    print(f"left_out.chains: chain {left_out[2][0].split()[1]} without position {middle} ({name})")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.text = open(path).read()

    def block(self, name):
        found = re.search(r"^\s*SDFH\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", self.text, re.M | re.S)
        if not found:
            fail(f"no scan flip-flop {name} in the netlist")
        return found

    def pin(self, name, pin):
        found = re.search(r"\." + pin + r"\(([^()]*)\)", self.block(name).group(1))
        if not found:
            fail(f"{name} has no pin {pin}")
        return found.group(1).strip()

    def connect(self, name, pin, net):
        block = self.block(name)
        inner = re.sub(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", block.group(1), count=1)
        self.text = self.text[:block.start(1)] + inner + self.text[block.end(1):]

    def add(self, lines):
        place = self.text.rindex("endmodule")
        self.text = self.text[:place] + "".join(f" {line}\n" for line in lines) + self.text[place:]

    def write(self, path):
        with open(path, "w") as output:
            output.write(self.text)


def break_netlist(source, description, work):
    chains = read_description(description)["chains"]
    member = {number: chain["members"] for number, chain in chains.items()}
    if len(member) < 4 or min(len(names) for names in member.values()) < 120:
        fail(f"{description} needs four chains of 120 flip-flops or more")

    netlist = Netlist(source)
    netlist.connect(member[0][20], "SI", netlist.pin(member[0][10], "SI"))
    netlist.write(os.path.join(work, "fork.v"))
    print("fork.v: SI of chain 0 position 20 on the net of position 10")

    netlist = Netlist(source)
    left, right = netlist.pin(member[0][5], "SI"), netlist.pin(member[1][5], "SI")
    netlist.connect(member[0][5], "SI", right)
    netlist.connect(member[1][5], "SI", left)
    netlist.write(os.path.join(work, "crossed.v"))
    print("crossed.v: chains 0 and 1 cross at position 5")

    netlist = Netlist(source)
    netlist.add([f"AND2x2_ASAP7_75t_R scan_fault_gate (.A({netlist.pin(member[2][50], 'SI')}), .B(1'b1), "
                 ".Y(scan_fault_gated));"])
    netlist.connect(member[2][50], "SI", "scan_fault_gated")
    netlist.write(os.path.join(work, "gate.v"))
    print("gate.v: an AND gate ahead of SI of chain 2 position 50")

    netlist = Netlist(source)
    netlist.add([f"INVx1_ASAP7_75t_R scan_fault_inverter (.A({netlist.pin(member[3][100], 'SI')}), "
                 ".Y(scan_fault_inverted));"])
    netlist.connect(member[3][100], "SI", "scan_fault_inverted")
    netlist.write(os.path.join(work, "inverter.v"))
    print("inverter.v: an inverter ahead of SI of chain 3 position 100")

    netlist = Netlist(source)
    netlist.add(["SDFHx1_ASAP7_75t_R scan_fault_flop (.CLK(1'b0), .D(1'b0), .SE(1'b0), .SI(1'b0), .QN());"])
    netlist.write(os.path.join(work, "unchained.v"))
    print("unchained.v: one scan flip-flop more, on no chain")

    netlist = Netlist(source)
    netlist.add([f"assign scan_fault_wire = {netlist.pin(member[0][1], 'QN')} & {netlist.pin(member[0][2], 'QN')};"])
    netlist.write(os.path.join(work, "unparsed.v"))
    print("unparsed.v: an assign with an AND")


def break_clocks(source, description, output):
    """A flip-flop of another clock's chain moved into a chain of the first clock."""
    chains = read_description(description)["chains"]
    clocks = sorted({chain["clock"] for chain in chains.values()})
    if len(clocks) < 2:
        fail(f"{description} has chains of {len(clocks)} clock")

    def top_level(number):
        names = chains[number]["members"]
        for k in range(1, len(names) - 1):
            if all("/" not in name for name in names[k - 1:k + 2]):
                return k
        return None

    host = next(((n, top_level(n)) for n, chain in sorted(chains.items()) if chain["clock"] == clocks[0]
                 and top_level(n) is not None), None)
    guest = next(((n, top_level(n)) for n, chain in sorted(chains.items()) if chain["clock"] == clocks[1]
                  and top_level(n) is not None), None)
    if not host or not guest:
        fail(f"{description} has no chain of each clock with flip-flops of the top")
    netlist = Netlist(source)
    (host_chain, k), (guest_chain, j) = host, guest
    host_names, guest_names = chains[host_chain]["members"], chains[guest_chain]["members"]
    moved = guest_names[j]
    netlist.connect(guest_names[j + 1], "SI", netlist.pin(moved, "SI"))
    netlist.connect(moved, "SI", netlist.pin(host_names[k], "QN"))
    netlist.connect(host_names[k + 1], "SI", netlist.pin(moved, "QN"))
    netlist.write(output)
    print(f"{os.path.basename(output)}: {moved} of chain {guest_chain} ({clocks[1]}) moved into chain {host_chain} "
          f"({clocks[0]}) after position {k}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True)
    parser.add_argument("--positions", help="position table of a passing capture check")
    parser.add_argument("--netlist", help="netlist to spoil")
    parser.add_argument("--clocks", help="write a netlist with a chain of two clocks here")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if args.positions:
        break_description(args.description, args.positions, args.work)
    if args.netlist and args.clocks:
        break_clocks(args.netlist, args.description, args.clocks)
    elif args.netlist:
        break_netlist(args.netlist, args.description, args.work)


if __name__ == "__main__":
    main()
