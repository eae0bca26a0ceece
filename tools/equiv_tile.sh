#!/bin/sh
# ----------------------------------------------------------------------------
# equiv_tile.sh : eqcheck of the scanned tile netlist against the RTL
# ----------------------------------------------------------------------------
set -eu

if [ $# -lt 3 ]; then
  echo "usage: tools/equiv_tile.sh NETLIST SYNTH_DIR WORK_DIR [THREADS], from the project's root" >&2
  exit 5
fi

netlist=$1
synth_dir=$2
work_dir=$3
threads=${4:-4}

for input in "$netlist" "$synth_dir/equiv.yaml" "$synth_dir/reference.v" "$synth_dir/reference.v.boxes"; do
  if [ ! -f "$input" ]; then
    echo "equiv_tile.sh: $input is missing" >&2
    exit 5
  fi
done

# ----------------------------------------------------------------------------
# Job folder
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its working folder, so
# the job lies one folder below the real work folder.
rm -rf "$work_dir"
mkdir -p "$work_dir/job"
work_dir=$(realpath "$work_dir")
job_dir=$work_dir/job

# ----------------------------------------------------------------------------
# Reference and netlist without the scan outputs
# ----------------------------------------------------------------------------
# The RTL ties scan_out to 0 and the chains drive it, so the port is taken
# off the synthesis reference and off a copy of the netlist alike. The job
# holds scan_en at 0.
python3 - "$synth_dir/reference.v" "$job_dir/reference.v" "$netlist" "$job_dir/gas_tile.v" <<'EOF'
import re
import sys


def remove_port(source, target, port):
    text = open(source).read()
    header = re.search(r"module\s+gas_tile\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_tile.sh: no module gas_tile in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv_tile.sh: {source} has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    wire = re.search(r"\bwire\s+(\[\d+:\d+\]\s+)?" + port + r"\s*;", text)
    replacement = "" if wire else r"wire \1" + port + ";"
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?" + port + r"\s*;", replacement, text)
    if count != 1:
        sys.exit(f"equiv_tile.sh: the output {port} of {source} was not found once")
    open(target, "w").write(text)


remove_port(sys.argv[1], sys.argv[2], "scan_out")
remove_port(sys.argv[3], sys.argv[4], "scan_out")
EOF
cp "$synth_dir/reference.v.boxes" "$job_dir/reference.v.boxes"
cp -r "$synth_dir/stages" "$job_dir/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
python3 - "$synth_dir/equiv.yaml" "$job_dir/equiv.yaml" "$threads" <<'EOF'
import sys
import yaml

job = yaml.safe_load(open(sys.argv[1]))
lines = [
    "input_paths:",
    "  - ['job/reference.v', 'job/reference.v.boxes']",
    "  - ['job/gas_tile.v', 'job/reference.v.boxes']",
    "verilog_design1_top: 'gas_tile'",
    "verilog_design2_top: 'gas_tile'",
    "liberty_files: [" + ", ".join(f"'{path}'" for path in job["liberty_files"]) + "]",
    "mode: replace",
    f"golden_x: {job['golden_x']}",
    "coarse_cells: true",
    "clock: [" + ", ".join(f"'{clock}'" for clock in job["clock"]) + "]",
    "hints: ['job/stages']",
    "constants: {scan_en: 0}",
    f"threads: {sys.argv[3]}",
    "budget_wall_s: 1800",
    "report_json: 'report.json'",
]
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
status=0
(cd "$work_dir" && eqcheck --config job/equiv.yaml) > "$work_dir/eqcheck.log" 2>&1 || status=$?
tail -1 "$work_dir/eqcheck.log" | cut -c1-400
if [ "$status" -ne 0 ]; then
  echo "equiv_tile.sh: eqcheck exited with $status (only 0 passes)" >&2
fi
exit "$status"
