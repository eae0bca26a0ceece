# ----------------------------------------------------------------------------
# netlist_ports.py : port directions and widths of a Verilog module
# ----------------------------------------------------------------------------
import re
import sys


def module_ports(path, top):
    """Ports of module top in header order, as {name: (direction, width)}.

    Reads both netlist declarations (input [3:0] scan_in;) and ANSI headers
    (input logic [3:0] scan_in,), with packed ranges of numbers only."""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        sys.exit(f"netlist_ports.py: no module {top} in {path}")
    body = found.group(1)
    header = re.match(r"\s*(?:import\s+[\w:*,\s]+;\s*)?(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", body, re.S)
    if not header:
        sys.exit(f"netlist_ports.py: unparsed header of {top} in {path}")

    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?"
                             r"([A-Za-z_]\w*)")
    ports = {}
    for direction, msb, lsb, name in declaration.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)

    order = [name.strip() for name in re.sub(r"\b(input|output|inout|wire|logic|reg)\b|\[\d+:\d+\]", " ",
                                             header.group(1)).split(",")]
    order = [name.split()[-1] for name in order if name.split()]
    missing = [name for name in order if name not in ports]
    if missing:
        sys.exit(f"netlist_ports.py: no declaration of {', '.join(missing[:5])} in {top}")
    return {name: ports[name] for name in order}
