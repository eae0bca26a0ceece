#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_netlist.py : engine bench's BIST run on a netlist
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

TIMEOUT_S = 3600
MACROS = 24
BIST_RESULT = 0x024

# The wrapper reads the bench's own APB bus, so every BIST_RESULT read is
# logged as the bench saw it.
MONITOR = """`timescale 1ns/1ps

module bist_monitor_tb;

  gas_engine_tb bench ();

  always @(posedge bench.pclk) begin
    if (bench.psel && bench.penable && bench.pready && !bench.pwrite && bench.paddr[11:2] == 10'd{word})
      $display("BIST_RESULT read %h error %b at %0.3f ns", bench.prdata, bench.pslverr, $realtime);
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True, help="cells, macros, tiles, engine netlist and bench")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    monitor = os.path.join(args.work, "bist_monitor_tb.sv")
    open(monitor, "w").write(MONITOR.replace("{word}", str(BIST_RESULT // 4)))

    # The bench reads its cases from tests/cases, relative to the project root.
    log = os.path.join(args.work, "sim.log")
    command = shlex.split(args.simulator) + ["--top", "bist_monitor_tb", "--log", log, "--seed", args.seed,
                                            *args.files, monitor, "+test=bist"]
    start = time.time()
    try:
        status = subprocess.run(command, timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        sys.exit(f"bist_netlist.py: FAIL, the simulation ran past {TIMEOUT_S} s")
    print(f"bist_netlist.py: simulation took {time.time() - start:.0f} s, exit {status}")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    text = open(log).read()
    reads = [(int(value, 16), error, float(when))
             for value, error, when in re.findall(r"BIST_RESULT read ([0-9a-fA-F]{8}) error ([01]) at ([\d.]+) ns", text)]
    unknown = re.findall(r"BIST_RESULT read (\S*[xXzZ]\S*) ", text)
    completed = [(value, when) for value, error, when in reads if value >> 31 and error == "0"]
    bench_pass = re.search(r"^BENCH PASS\s*$", text, re.M) is not None
    bench_fail = re.findall(r"^(?:BENCH FAIL.*|ERROR.*)$", text, re.M)

    problems = []
    if status != 0:
        problems.append(f"the simulation exited with {status}")
    if unknown:
        problems.append(f"BIST_RESULT read as {unknown[0]}")
    if not completed:
        problems.append("no BIST_RESULT read shows a completed BIST")
    for value, when in completed:
        failing = [macro for macro in range(MACROS) if value >> macro & 1]
        print(f"bist_netlist.py: BIST_RESULT {value:08x} at {when:.3f} ns, "
              f"{MACROS - len(failing)} of {MACROS} macros pass")
        if failing:
            names = [f"tile {macro // 3} {('sum bank 0', 'sum bank 1', 'rank bank')[macro % 3]}" for macro in failing]
            problems.append(f"failing macros: {', '.join(names)}")
    if not bench_pass or bench_fail:
        problems.append("the bench did not pass" + (f": {bench_fail[0]}" if bench_fail else ""))

    if problems:
        for problem in problems:
            print(f"  {problem}")
        for line in bench_fail[1:10]:
            print(f"  {line}")
        print("bist_netlist.py: FAIL")
        sys.exit(1)
    print("bist_netlist.py: PASS, every macro passes March C- on the netlist and the bench passes")


if __name__ == "__main__":
    main()
