#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_model.py : engine timing model against flat timing at its ports
# ----------------------------------------------------------------------------
import argparse
import sys

HEADER = ["clock", "port", "check", "value_ps"]
CHECKS = {"setup": "inputs", "hold": "inputs", "late": "outputs", "early": "outputs"}


def read_figures(path):
    # {(clock, port, check): value or None} from a port_timing.tcl report.
    figures = {}
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"compare_model.py: {error}")
    with stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"compare_model.py: {path} does not start with the header {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in CHECKS:
            sys.exit(f"compare_model.py: unparsed line {number} of {path}: {line}")
        clock, port, check, value = fields
        if value == "none":
            figures[(clock, port, check)] = None
        else:
            try:
                figures[(clock, port, check)] = float(value)
            except ValueError:
                sys.exit(f"compare_model.py: unparsed value on line {number} of {path}: {line}")
    if not figures:
        sys.exit(f"compare_model.py: {path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Compare the engine's timing model with flat timing, port by port and corner by corner.")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"),
                        help="a corner with its flat and model reports")
    parser.add_argument("--tolerance", type=float, required=True, help="largest |model - flat| in ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    faults = []
    rows = []
    unread = set()
    for corner, flat_path, model_path in args.corner:
        flat = read_figures(flat_path)
        model = read_figures(model_path)
        if set(flat) != set(model):
            only = sorted(set(flat) ^ set(model))
            faults.append(f"{corner}: the reports list different checks, as {only[0]}")
        groups = {}
        for key in sorted(set(flat) & set(model)):
            clock, port, check = key
            if flat[key] is None and model[key] is None:
                unread.add(port)
                continue
            if flat[key] is None or model[key] is None:
                side = "flat timing" if flat[key] is None else "the model"
                faults.append(f"{corner} {port} {check}: no path in {side}")
                continue
            difference = model[key] - flat[key]
            groups.setdefault((clock, CHECKS[check], check), []).append((port, flat[key], difference))
            if abs(difference) > args.tolerance:
                faults.append(f"{corner} {port} {check}: model {model[key]:.2f} ps, flat {flat[key]:.2f} ps, "
                              f"{difference:+.2f} ps beyond {args.tolerance:g} ps")
        for (clock, side, check), items in sorted(groups.items()):
            values = [value for _, value, _ in items]
            worst = max(items, key=lambda item: abs(item[2]))
            rows.append((corner, clock, side, check, len(items), min(values), max(values),
                         min(item[2] for item in items), max(item[2] for item in items), worst[0]))

    verdict = "FAIL" if faults else "PASS"
    with open(args.output, "w") as out:
        out.write(f"compare_model: {verdict}, tolerance {args.tolerance:g} ps on |model - flat|\n\n")
        out.write(f"{'corner':<7}{'clock':<6}{'ports':<8}{'check':<6}{'count':>6}"
                  f"{'flat min':>10}{'flat max':>10}{'diff min':>10}{'diff max':>10}  worst port\n")
        for corner, clock, side, check, count, low, high, least, most, port in rows:
            out.write(f"{corner:<7}{clock:<6}{side:<8}{check:<6}{count:>6}"
                      f"{low:>10.2f}{high:>10.2f}{least:>+10.2f}{most:>+10.2f}  {port}\n")
        out.write("\nFigures in ps. Inputs: setup and hold checks at the port against its clock. "
                  "Outputs: late and early clock to output.\n")
        if unread:
            out.write(f"No path in either: {' '.join(sorted(unread))}\n")
        for fault in faults:
            out.write(f"fault: {fault}\n")
    print(f"compare_model: {verdict} ({len(faults)} faults, {args.output})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
