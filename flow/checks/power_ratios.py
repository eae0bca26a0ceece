#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_ratios.py : idle and two-tile power against full load
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

from vcd_pins import alias

FULL_LOAD = "workload"
WINDOWS = {
    "workload":    ("scatter_start_ns", "scatter_end_ns"),
    "idle":        ("idle_start_ns", "idle_end_ns"),
    "two_scatter": ("two_scatter_start_ns", "two_scatter_end_ns"),
}
LIMITS = {"idle": 0.15, "two_scatter": 0.35}
MIN_ANNOTATED = 0.95
TIMEOUT_S = 3600

# The dump starts at the window's first edge and the run stops at its end,
# so the activity is that of the window alone.
TRACE = """`timescale 1ns/1ps

module power_trace_tb;

  gas_engine_tb bench ();

  initial begin
    #{start:.3f};
    $dumpfile("{vcd}");
    $dumpvars(1, {scope});
    #{length:.3f};
    $finish;
  end

endmodule
"""


class CheckError(Exception):
    pass


def run(command, log=None, env=None):
    try:
        if log is None:
            return subprocess.run(command, env=env, timeout=TIMEOUT_S).returncode
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env,
                                  timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{' '.join(command[:2])} ran past {TIMEOUT_S} s")


def bench_run(args, name):
    log = os.path.join(args.work, name, "bench.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    command = shlex.split(args.simulator) + ["--top", "gas_engine_tb", "--log", log, *args.sim_files, f"+test={name}"]
    status = run(command, env=dict(os.environ, THREADS="1"))
    text = open(log).read()
    figures = dict((key, float(value)) for key, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)", text, re.M))
    if status != 0 or not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise CheckError(f"bench run {name} did not pass on the netlist (exit {status}, {log})")
    first, last = WINDOWS[name]
    if first not in figures or last not in figures or figures[last] <= figures[first]:
        raise CheckError(f"bench run {name} gave no window {first} to {last} ({log})")
    return figures[first], figures[last]


def measure(args, name, window, scope_name, instance):
    # One scope of one run: simulate with a net dump, name the pins, then
    # read the activity into the layout's power analysis.
    work = os.path.join(args.work, name, scope_name)
    os.makedirs(work, exist_ok=True)
    start, end = window
    scope = "bench.dut" + (f".{instance}" if instance else "")
    raw = os.path.abspath(os.path.join(work, "nets.vcd"))
    trace = os.path.join(work, "power_trace_tb.sv")
    open(trace, "w").write(TRACE.format(start=start, vcd=raw, scope=scope, length=end - start))
    sim_log = os.path.join(work, "trace.log")
    command = shlex.split(args.simulator) + ["--top", "power_trace_tb", "--log", sim_log,
                                            *args.sim_files, trace, f"+test={name}"]
    status = run(command, env=dict(os.environ, THREADS="1"))
    if status != 0 or not os.path.exists(raw):
        raise CheckError(f"{name} {scope_name}: the traced run failed (exit {status}, {sim_log})")

    vcd_scope = "power_trace_tb/" + scope.replace(".", "/")
    pins_vcd = os.path.join(work, "pins.vcd")
    level = "tile" if instance else "engine"
    netlist, top = (args.tile_netlist, "gas_tile") if instance else (args.engine_netlist, "gas_engine")
    try:
        named = alias(raw, netlist, top, vcd_scope, pins_vcd)
    except SystemExit as error:
        raise CheckError(f"{name} {scope_name}: {error}")
    os.remove(raw)
    first, last = dump_span(pins_vcd)
    if first > start * 1000 + 1 or last < (end - 1.0) * 1000:
        raise CheckError(f"{name} {scope_name}: the dump spans {first / 1000:.3f} to {last / 1000:.3f} ns, "
                         f"not the window {start:.3f} to {end:.3f} ns")

    report = os.path.join(work, "power")
    environment = dict(os.environ, POWER_LEVEL=level, POWER_REPORT=report, POWER_SCOPE=vcd_scope,
                       POWER_VCD=pins_vcd)
    if instance:
        environment.update(POWER_DEF=args.tile_def, POWER_SDC=args.tile_sdc, POWER_SPEF=args.tile_spef)
    else:
        environment.update(POWER_DEF=args.engine_def, POWER_SDC=args.engine_sdc, POWER_SPEF=args.engine_spef or "",
                           TILE_LEF=args.tile_lef, TILE_LIB=args.tile_lib)
    pnr_log = os.path.join(work, "power.log")
    status = run(shlex.split(args.pnr) + [args.power_script], pnr_log, environment)
    log_text = open(pnr_log).read()
    if status != 0 or not os.path.exists(report + ".json"):
        raise CheckError(f"{name} {scope_name}: power analysis failed (exit {status}, {pnr_log})")

    annotated = re.search(r"^Annotated (\d+) pin activities", log_text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", log_text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{name} {scope_name}: no annotation counts in {pnr_log}")
    annotated, unannotated = int(annotated.group(1)), int(unannotated.group(1))
    share = annotated / (annotated + unannotated)
    if annotated < named or share < MIN_ANNOTATED:
        raise CheckError(f"{name} {scope_name}: {annotated} pins annotated of {named} named "
                         f"({100 * share:.1f}% of all pins)")
    os.remove(pins_vcd)

    groups = json.load(open(report + ".json"))
    macros = json.load(open(report + ".macros.json")) if os.path.exists(report + ".macros.json") else []
    macro_total = sum(entry["total"] for entry in macros)
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            raise CheckError(f"{name} {scope_name}: no {group} row in {report}.json")
    kinds = top_kinds(report) if not instance else {}
    return {
        "kinds": kinds,
        "total": groups["Total"]["total"],
        "cells": groups["Total"]["total"] - macro_total,
        "macros": macro_total,
        "sequential": groups["Sequential"]["total"],
        "combinational": groups["Combinational"]["total"],
        "clock": groups["Clock"]["total"],
        "annotated": share,
    }


def top_kinds(report):
    # Power and count of the top's standard cells by kind, from the kind
    # that the power script gave each cell and each cell's own power.
    kind_of = {}
    try:
        for line in open(report + ".kinds.txt"):
            name, _, kind = line.rstrip("\n").partition("\t")
            if not kind:
                raise CheckError(f"unparsed line in {report}.kinds.txt: {line.strip()}")
            kind_of[name.replace("\\", "")] = kind
        entries = json.load(open(report + ".instances.json"))
    except (OSError, ValueError) as error:
        raise CheckError(f"no power by kind: {error}")
    if len(entries) != len(kind_of):
        raise CheckError(f"{len(entries)} cells with power against {len(kind_of)} with a kind ({report})")
    kinds = {}
    for entry in entries:
        name = entry["name"].replace("\\", "")
        if name not in kind_of:
            raise CheckError(f"{name} has power but no kind in {report}.kinds.txt")
        power, count = kinds.get(kind_of[name], (0.0, 0))
        kinds[kind_of[name]] = (power + entry["total"], count + 1)
    return kinds


def dump_span(path):
    first = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                first = int(line[1:])
                break
        stream.seek(0, os.SEEK_END)
        stream.seek(max(0, stream.tell() - (1 << 16)))
        stamps = re.findall(r"^#(\d+)", stream.read(), re.M)
    if first is None or not stamps:
        raise CheckError(f"no time stamp in {path}")
    return first, int(stamps[-1])


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
        # The layout pictures in runs/ are redrawn by every layout run.
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                                ":(exclude)runs/*.png"],
                               capture_output=True, text=True).stdout.strip()
        return commit + (" with local changes" if dirty else "")
    except OSError:
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim-files", nargs="+", required=True, help="cells, macros, netlists and bench")
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--engine-sdc", required=True)
    parser.add_argument("--engine-spef", help="extracted wires of a routed engine; without it they are estimated")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile-lib", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--power-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", nargs="*", default=[], help="RUN=RATIO, to override a limit")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    limits = dict(LIMITS)
    for item in args.limit:
        name, _, value = item.partition("=")
        limits[name] = float(value)
    for path in [*args.sim_files, args.engine_def, args.tile_def, args.tile_spef, args.tile_lef, args.tile_lib]:
        if not path.startswith("+") and not os.path.exists(path):
            sys.exit(f"power_ratios.py: FAIL, {path} is missing")

    # The flows may rewrite a netlist while this runs, so every step reads
    # one copy of each input.
    os.makedirs(args.work, exist_ok=True)
    copies = {}
    inputs = os.path.join(args.work, "inputs")
    os.makedirs(inputs, exist_ok=True)
    for path in [*args.sim_files, args.engine_netlist, args.engine_def, args.engine_spef, args.tile_netlist,
                 args.tile_def, args.tile_spef, args.tile_lef, args.tile_lib]:
        if path and not path.startswith("+") and path not in copies:
            copies[path] = os.path.join(inputs, f"{len(copies):02d}_{os.path.basename(path)}")
            shutil.copyfile(path, copies[path])
    original = {name: getattr(args, name) for name in ("engine_netlist", "engine_def", "engine_spef", "tile_netlist",
                                                        "tile_def", "tile_spef")}
    digest = {path: hashlib.sha256(open(copy, "rb").read()).hexdigest()[:12] for path, copy in copies.items()}
    args.sim_files = [copies.get(path, path) for path in args.sim_files]
    for name in ("engine_netlist", "engine_def", "engine_spef", "tile_netlist", "tile_def", "tile_spef",
                 "tile_lef", "tile_lib"):
        if getattr(args, name):
            setattr(args, name, copies[getattr(args, name)])
    text = open(args.engine_netlist).read()
    tiles = sorted(re.findall(r"^\s*gas_tile\s+(\w+)\s*\(", text, re.M))
    if len(tiles) != 8:
        sys.exit(f"power_ratios.py: FAIL, {len(tiles)} tile instances in {args.engine_netlist}")
    begun = time.time()
    try:
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            windows = dict(zip(WINDOWS, pool.map(lambda name: bench_run(args, name), WINDOWS)))
            jobs = {(name, scope): pool.submit(measure, args, name, windows[name], scope, instance)
                    for name in WINDOWS
                    for scope, instance in [("top", None)] + [(tile, tile) for tile in tiles]}
            # Stop at the first failure; jobs already running finish.
            done, pending = concurrent.futures.wait(jobs.values(), return_when=concurrent.futures.FIRST_EXCEPTION)
            for job in pending:
                job.cancel()
            for job in done:
                if job.exception():
                    raise job.exception()
            figures = {key: job.result() for key, job in jobs.items()}
    except CheckError as error:
        sys.exit(f"power_ratios.py: FAIL, {error}")

    # ------------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------------
    runs = {}
    for name in WINDOWS:
        top = figures[(name, "top")]
        tile_cells = sum(figures[(name, tile)]["cells"] for tile in tiles)
        runs[name] = {"top": top["cells"], "tiles": tile_cells, "cells": top["cells"] + tile_cells,
                      "macros": top["macros"], "clock": top["clock"]}
    full = runs[FULL_LOAD]["cells"]
    for name in WINDOWS:
        by_kind = sum(power for power, _ in figures[(name, "top")]["kinds"].values())
        if abs(by_kind - runs[name]["top"]) > 0.005 * runs[name]["top"]:
            sys.exit(f"power_ratios.py: FAIL, {name}: the top's cells by kind add to {1e3 * by_kind:.3f} mW "
                     f"against {1e3 * runs[name]['top']:.3f} mW")

    lines = [
        "Standard-cell power at TT from bench activity on the final netlists",
        "",
        f"commit            {git_commit()}",
        f"engine netlist    {original['engine_netlist']} (sha256 {digest[original['engine_netlist']]})",
        f"tile netlist      {original['tile_netlist']} (sha256 {digest[original['tile_netlist']]})",
        "activity          engine bench runs on the engine netlist with the tile netlist in every tile,",
        "                  four-state simulation from X, nets dumped over each run's FIGURE window",
        f"tile power        {original['tile_def']} with extracted wires from {original['tile_spef']}",
        f"top power         {original['engine_def']}, " + (
            f"extracted wires from {original['engine_spef']}" if original["engine_spef"] else
            "placed only: wires estimated from the placement, no clock tree"),
        "full load         workload run, scatter_start_ns to scatter_end_ns (all eight tiles scattering)",
        "standard cells    every cell but the SRAM macros and the tiles' timing models; SRAM power is listed apart",
        "",
        f"{'run':12s} {'window (ns)':>22s} {'top (mW)':>9s} {'tiles (mW)':>11s} {'cells (mW)':>11s} "
        f"{'ratio':>6s} {'limit':>6s} {'SRAMs (mW)':>11s}  verdict",
    ]
    failed = []
    for name in WINDOWS:
        figure = runs[name]
        ratio = figure["cells"] / full
        limit = limits.get(name)
        verdict = "full load" if name == FULL_LOAD else ("pass" if ratio <= limit else "FAIL")
        if verdict == "FAIL":
            failed.append(f"{name} {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")
        start, end = windows[name]
        lines.append(f"{name:12s} {start:10.3f} - {end:9.3f} {1e3 * figure['top']:9.3f} {1e3 * figure['tiles']:11.3f} "
                     f"{1e3 * figure['cells']:11.3f} {ratio:6.3f} {('%.2f' % limit) if limit else '-':>6s} "
                     f"{1e3 * figure['macros']:11.3f}  {verdict}")
    lines += ["", "Each tile's standard-cell power in mW, and the share of pins annotated from the dump:", "",
              f"{'scope':10s} " + " ".join(f"{name:>12s}" for name in WINDOWS)]
    for scope in ["top"] + tiles:
        lines.append(f"{scope:10s} " + " ".join(
            f"{1e3 * figures[(name, scope)]['cells']:7.3f} {100 * figures[(name, scope)]['annotated']:3.0f}%"
            for name in WINDOWS))
    lines += ["", "The top's standard-cell power by kind of cell in mW, and the count of each kind:", "",
              f"{'kind':28s} " + " ".join(f"{name:>12s}" for name in WINDOWS) + f" {'cells':>8s}"]
    kinds = figures[(FULL_LOAD, "top")]["kinds"]
    for kind in sorted(kinds, key=lambda item: -kinds[item][0]):
        lines.append(f"{kind:28s} " + " ".join(
            f"{1e3 * figures[(name, 'top')]['kinds'].get(kind, (0.0, 0))[0]:12.3f}" for name in WINDOWS)
            + f" {kinds[kind][1]:8d}")
    lines.append("")

    # Power by place and unit
    places = os.path.join(args.work, "places.txt")
    if os.path.exists(places):
        os.remove(places)
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_places.py"),
               "--work", args.work, "--output", places, "--windows", *WINDOWS]
    if subprocess.run(command).returncode != 0 or not os.path.exists(places):
        sys.exit("power_ratios.py: FAIL, no power by place and unit")
    lines += open(places).read().rstrip("\n").split("\n") + [""]
    lines.append("verdict           " + ("FAIL: " + "; ".join(failed) if failed else "PASS"))
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power_ratios.py: {time.time() - begun:.0f} s")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
