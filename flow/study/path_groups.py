#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_groups.py : worst setup paths grouped by cause
# ----------------------------------------------------------------------------
import argparse
import re
import sys

GROUPS = [
    ("adder", "tile adder stages"),
    ("bank", "bank read and forward select"),
    ("crossbar", "crossbar queues and picker"),
    ("residual", "residual reduction"),
    ("ports", "ports"),
    ("multiplier", "tile multipliers"),
    ("other", "other"),
]

FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
SUM_MACRO = "fakeregfile_128x64"
MACROS = (SUM_MACRO, "fakeram_256x64")
SUM_MACRO_PINS = re.compile(r"^u_mem\d\.u_sum[01]\.u_macro/")
TILE_PREFIX = re.compile(r"^u_tile\d/")
ADDERS = re.compile(r"^u_accumulate\.u_add\.|^u_apply\.u_(teleport|change|residual)\.")
MULTIPLIERS = re.compile(r"^u_scatter\.u_multiply\.|^u_apply\.u_damp\.")
# Registers whose fan-out is the A2 forward select or the A1 capture
SELECT_SOURCES = re.compile(r"^u_accumulate\.(sum[01]_rdata_q|a2_own_select|a2_other_select|hist[12]_|u_add\.sum\[)")
SELECT_ENDS = re.compile(r"^u_accumulate\.(sum[01]_rdata_q|a2_own_select|a2_other_select|a2_other_d1|a3_other)")
BANK_PORTS = re.compile(r"^(sum[01]_(rdata|ren|raddr|wen|waddr|wmask|wdata)|rank_)")


def flavour(master):
    if master in MACROS:
        return "SRAM"
    if master == "gas_tile":
        return "tile model"
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return "other"


def is_buffer(master):
    return re.match(r"^(BUF|INV|HB)", master) is not None


class Path:
    def __init__(self, line, source):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit("path_groups.py: %s: a line with %d fields, 7 expected" % (source, len(fields)))
        rank, slack, self.path_group, self.start, self.end, _, points = fields
        self.rank = int(rank)
        self.slack = float(slack)
        self.points = []
        for point in points.split(" "):
            parts = point.split("|")
            if len(parts) != 4:
                sys.exit("path_groups.py: %s: point %r not understood" % (source, point))
            pin, master, direction, arrival = parts
            self.points.append((pin, master, direction, float(arrival)))
        if not self.points:
            sys.exit("path_groups.py: %s: path %d has no points" % (source, self.rank))
        self.measure()

    def measure(self):
        _, first_master, _, first_arrival = self.points[0]
        launched_at_port = first_master == "port"
        start_time = first_arrival if launched_at_port else 0.0
        self.delay = self.points[-1][3] - start_time
        self.wire = 0.0
        self.cells = []
        if not launched_at_port:
            self.cells.append(first_master)
        for previous, point in zip(self.points, self.points[1:]):
            _, master, direction, arrival = point
            step = arrival - previous[3]
            if direction == "input" or master == "port":
                self.wire += step
            else:
                self.cells.append(master)
        # The launching register or macro is not a level of logic.
        stages = self.cells if launched_at_port else self.cells[1:]
        self.depth = len(stages)
        self.buffers = sum(1 for master in stages if is_buffer(master))
        self.flavours = {}
        for master in self.cells:
            kind = flavour(master)
            self.flavours[kind] = self.flavours.get(kind, 0) + 1
        self.masters = set(master for _, master, _, _ in self.points)
        self.rc_share = self.wire / self.delay if self.delay > 0 else 0.0
        self.wire_share = None

    # The wires' whole part: their own delay and the load they put on each
    # driver, from the same path timed with the wires cleared.
    def set_bare_arrival(self, arrival):
        effect = self.points[-1][3] - arrival
        self.wire_share = effect / self.delay if self.delay > 0 else 0.0

    def group(self, level):
        return classify(level, self.start, self.end, self.masters)



def classify(level, start_name, end_name, masters=()):
    start = TILE_PREFIX.sub("", start_name)
    end = TILE_PREFIX.sub("", end_name)
    start_port = "/" not in start_name and not start_name.startswith("u_")
    end_port = "/" not in end_name and not end_name.startswith("u_")
    if level == "tile":
        if (start_port and BANK_PORTS.match(start)) or (end_port and BANK_PORTS.match(end)):
            return "bank"
    if start_port or end_port:
        return "ports"
    if SUM_MACRO in masters or SUM_MACRO_PINS.match(start_name) or SUM_MACRO_PINS.match(end_name):
        return "bank"
    if SELECT_ENDS.match(end) or (SELECT_SOURCES.match(start) and ADDERS.match(end)):
        return "bank"
    if start_name.startswith("u_xbar") or end_name.startswith("u_xbar"):
        return "crossbar"
    if start_name.startswith("u_residual_sum") or end_name.startswith("u_residual_sum"):
        return "residual"
    if ADDERS.match(start) or ADDERS.match(end):
        return "adder"
    if MULTIPLIERS.match(start) or MULTIPLIERS.match(end):
        return "multiplier"
    return "other"


def read_paths(spec):
    level, files = spec.split("=", 1)
    file_name, _, bare_name = files.partition(",")
    with open(file_name) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["rank", "slack_ps"]:
            sys.exit("path_groups.py: %s has no path header" % file_name)
        paths = [Path(line, file_name) for line in stream if line.strip()]
    if not paths:
        sys.exit("path_groups.py: %s lists no path" % file_name)

    if not bare_name:
        return level, paths

    # Arrivals of the selected paths with the wires cleared
    bare = {}
    with open(bare_name) as stream:
        if stream.readline().rstrip("\n").split("\t") != ["rank", "arrival_ps"]:
            sys.exit("path_groups.py: %s has no arrival header" % bare_name)
        for line in stream:
            rank, arrival = line.split()
            bare[int(rank)] = float(arrival)
    for path in paths:
        if path.rank in bare:
            path.set_bare_arrival(bare[path.rank])
    return level, paths


def mix(counts):
    total = sum(counts.values())
    return ", ".join("%s %d%%" % (name, round(100.0 * count / total))
                     for name, count in sorted(counts.items(), key=lambda item: -item[1]))


def group_members(level, paths):
    by_group = {}
    for path in paths:
        by_group.setdefault(path.group(level), []).append(path)
    return by_group


# The endpoints read and each group's worst path, whose wires are measured
def selection(level, paths, read):
    ranks = set(path.rank for path in paths if path.rank <= read)
    for members in group_members(level, paths).values():
        ranks.add(min(members, key=lambda path: path.slack).rank)
    return sorted(ranks)


def wire_share(path):
    if path.wire_share is None:
        sys.exit("path_groups.py: path %d (%s) has no arrival without wires" % (path.rank, path.end))
    return 100 * path.wire_share


def describe(level, paths, read):
    lines = []
    summary = []
    chosen = [path for path in paths if path.rank <= read]
    lines.append("%s: worst %d of %d endpoints read, slack %.1f to %.1f ps; %d grouped, to %.1f ps"
                 % (level, len(chosen), len(paths), chosen[0].slack, chosen[-1].slack, len(paths), paths[-1].slack))
    by_group = group_members(level, paths)
    for key, name in GROUPS:
        members = by_group.get(key, [])
        read_members = [path for path in members if path.rank <= read]
        if not members:
            summary.append((level, name, "0", "-", "-", "-", "-", "-", "none in the worst %d" % len(paths)))
            continue

        # The group's worst path, also where it lies beyond the endpoints read
        worst = min(members, key=lambda path: path.slack)
        summary.append((level, name, str(len(read_members)), "%.1f" % worst.slack, str(worst.depth),
                        str(worst.buffers), mix(worst.flavours), "%.0f" % wire_share(worst),
                        "%s -> %s" % (worst.start, worst.end)))

        sample = read_members or members[:1]
        flavours = {}
        for path in sample:
            for kind, count in path.flavours.items():
                flavours[kind] = flavours.get(kind, 0) + count
        depths = [path.depth for path in sample]
        shares = [wire_share(path) for path in sample]
        rc_shares = [100 * path.rc_share for path in sample]
        lines.append("  %-30s %3d read, slack %.1f to %.1f ps, depth %d to %d, wires %.0f%% to %.0f%% "
                     "(their own delay %.0f%% to %.0f%%), cells: %s"
                     % (name, len(read_members), sample[0].slack, sample[-1].slack, min(depths), max(depths),
                        min(shares), max(shares), min(rc_shares), max(rc_shares), mix(flavours)))
    lines.append("")
    return lines, summary


# Worst slack of each group before and after a trial, and the trial's swaps
# counted against the group of the path that asked for them
def compare(spec):
    level, files = spec.split("=", 1)
    before_name, after_name, swaps_name = files.split(",")
    _, before = read_paths("%s=%s" % (level, before_name))
    _, after = read_paths("%s=%s" % (level, after_name))
    before_groups = group_members(level, before)
    after_groups = group_members(level, after)
    swaps = {}
    if swaps_name:
        with open(swaps_name) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header[:3] != ["phase", "round", "instance"]:
                sys.exit("path_groups.py: %s has no swap header" % swaps_name)
            for line in stream:
                phase, _, _, _, _, start, end = line.rstrip("\n").split("\t")
                key = (classify(level, start, end), phase)
                swaps[key] = swaps.get(key, 0) + 1
    rows = []
    for key, name in GROUPS:
        if key not in before_groups and key not in after_groups:
            continue
        worst = []
        for groups in (before_groups, after_groups):
            members = groups.get(key, [])
            worst.append("%.1f" % min(path.slack for path in members) if members else "-")
        rows.append((level, name, worst[0], worst[1], str(swaps.get((key, "LVT"), 0)),
                     str(swaps.get((key, "SLVT"), 0))))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Group the worst setup paths of each level by cause.")
    parser.add_argument("levels", nargs="+",
                        help="LEVEL=PATHS.tsv,NO_WIRES.tsv as written by path_dump.tcl (no NO_WIRES.tsv with --select)")
    parser.add_argument("--read", type=int, default=100, help="endpoints read at each level")
    parser.add_argument("--title", default="")
    parser.add_argument("--compare", action="store_true",
                        help="levels given as LEVEL=BEFORE.tsv,AFTER.tsv,SWAPS.tsv (SWAPS may be empty)")
    parser.add_argument("--select", action="store_true",
                        help="write only the ranks of the paths whose wires are to be measured")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if args.compare:
        rows = [("level", "group", "before_ps", "after_ps", "lvt_swaps", "slvt_swaps")]
        for spec in args.levels:
            rows += compare(spec)
        widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
        lines = ([args.title, ""] if args.title else [])
        lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
        text = "\n".join(lines) + "\n"
        with open(args.output, "w") as stream:
            stream.write(text)
        sys.stdout.write(text)
        return

    if args.select:
        if len(args.levels) != 1:
            sys.exit("path_groups.py: --select takes one level")
        level, paths = read_paths(args.levels[0])
        ranks = selection(level, paths, args.read)
        with open(args.output, "w") as stream:
            stream.write("\n".join(str(rank) for rank in ranks) + "\n")
        print("path_groups.py: %s: %d paths selected of %d" % (level, len(ranks), len(paths)))
        return

    lines = []
    if args.title:
        lines += [args.title, ""]
    summary = [("level", "group", "read", "worst_ps", "depth", "buffers", "cells_vt", "wire_pct", "worst path")]
    for spec in args.levels:
        level, paths = read_paths(spec)
        level_lines, level_summary = describe(level, paths, args.read)
        lines += level_lines
        summary += level_summary

    widths = [max(len(row[column]) for row in summary) for column in range(len(summary[0]) - 1)]
    for row in summary:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1])

    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
