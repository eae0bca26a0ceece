#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : SLVT share of the cells of a netlist or DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys

LIMIT = 0.25
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of_def(text):
    found = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        sys.exit("vt_share.py: the DEF has no COMPONENTS section")
    return re.findall(r"^\s*- \S+ (\S+)", found.group(1), re.M)


def masters_of_verilog(text):
    # Cell instances: a master name, an instance name and an open bracket.
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    return [master for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
            if master not in keywords]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    text = open(args.design).read()
    masters = masters_of_def(text) if re.search(r"^DESIGN ", text, re.M) else masters_of_verilog(text)

    counts = {name: 0 for name in FLAVOURS.values()}
    other = {}
    for master in masters:
        if master.startswith(PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            other[master] = other.get(master, 0) + 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_share.py: no standard cell found in {args.design}")
    share = counts["SLVT"] / total
    print(f"vt_share.py: {args.design}: {total} cells, " +
          ", ".join(f"{name} {count} ({100 * count / total:.1f}%)" for name, count in counts.items() if count) +
          (f"; {sum(other.values())} others not counted ({', '.join(sorted(other)[:3])})" if other else ""))
    if share > args.limit:
        print(f"vt_share.py: FAIL, SLVT share {100 * share:.1f}% is over {100 * args.limit:.0f}%")
        sys.exit(1)
    print(f"vt_share.py: PASS, SLVT share {100 * share:.1f}% (limit {100 * args.limit:.0f}%)")


if __name__ == "__main__":
    main()
