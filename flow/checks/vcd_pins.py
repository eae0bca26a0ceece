#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vcd_pins.py : name a net dump's signals at the cell pins
# ----------------------------------------------------------------------------
import argparse
import re
import shutil
import sys

# Power analysis reads activity at cell pins, but a dump of the cells' own
# scopes is about a hundred times slower to simulate than a dump of the
# module's nets. The nets are dumped instead, and each cell pin on a scalar
# net is declared as an alias of that net's signal.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)


def cell_pins(netlist, top, cell_pattern):
    text = open(netlist).read()
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        sys.exit(f"vcd_pins.py: no module {top} in {netlist}")
    pins = {}
    cells = 0
    for master, instance, body in INSTANCE.findall(found.group(1)):
        if not re.match(cell_pattern, master):
            continue
        cells += 1
        name = instance[1:] if instance.startswith("\\") else instance
        for pin, net in CONNECTION.findall(body):
            if re.fullmatch(r"[A-Za-z_][\w$]*", net):
                pins.setdefault(net, []).append((name, pin))
            elif net.startswith("{") and net.endswith("}"):
                # A bus pin joined from nets, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if re.fullmatch(r"[A-Za-z_][\w$]*", bit):
                        pins.setdefault(bit, []).append((name, f"{pin}[{len(bits) - 1 - index}]"))
    return pins, cells


def alias(vcd, netlist, top, scope, output_path, cell_pattern=r".*"):
    """Write output_path with every pin on a dumped scalar net of scope as an
    alias of that net; return the number of pins named."""
    pins, cells = cell_pins(netlist, top, cell_pattern)
    path = scope.split("/")

    with open(vcd) as source, open(output_path, "w") as output:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            sys.exit(f"vcd_pins.py: no $enddefinitions in {vcd}")

        # Aliases go inside the dumped scope, ahead of its $upscope.
        scopes = []
        by_instance = {}
        found = set()
        closing = None
        for index, line in enumerate(header):
            words = line.split()
            if words[:1] == ["$scope"]:
                scopes.append(words[2])
            elif words[:1] == ["$upscope"]:
                if scopes == path:
                    closing = index
                scopes.pop()
            elif words[:1] == ["$var"] and scopes == path and int(words[2]) == 1 and words[4] in pins:
                found.add(words[4])
                for instance, pin in pins[words[4]]:
                    by_instance.setdefault(instance, []).append((words[3], pin))
        if closing is None:
            sys.exit(f"vcd_pins.py: no scope {scope} in {vcd}")

        aliases = []
        for instance, entries in by_instance.items():
            aliases.append(f"$scope module {instance} $end\n")
            aliases.extend(f"$var wire 1 {code} {pin} $end\n" for code, pin in entries)
            aliases.append("$upscope $end\n")
        output.writelines(header[:closing] + aliases + header[closing:])
        shutil.copyfileobj(source, output, 1 << 24)

    named = sum(len(entries) for entries in by_instance.values())
    print(f"vcd_pins.py: {output_path}: {named} pins of {len(by_instance)} of {cells} cells named, "
          f"{len(found)} of {len(pins)} scalar nets found in the dump")
    if len(found) < len(pins):
        missing = sorted(set(pins) - found)
        sys.exit(f"vcd_pins.py: nets missing from the dump: {', '.join(missing[:5])}")
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, help="dump of one module's nets")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module of the dumped scope")
    parser.add_argument("--scope", required=True, help="dumped scope, / between levels")
    parser.add_argument("--cells", default=r".*", help="masters whose pins are named")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    alias(args.vcd, args.netlist, args.top, args.scope, args.output, args.cells)


if __name__ == "__main__":
    main()
