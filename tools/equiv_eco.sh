#!/bin/sh
# ----------------------------------------------------------------------------
# equiv_eco.sh : eqcheck of the patched engine netlist against synthesis
# ----------------------------------------------------------------------------
set -eu

if [ $# -lt 3 ]; then
  echo "usage: tools/equiv_eco.sh SYNTH_DIR PATCHED_NETLIST WORK_DIR [THREADS], from the project's root" >&2
  exit 5
fi

synth_dir=$1
patched=$2
work_dir=$3
threads=${4:-4}

for input in "$synth_dir/gas_engine.v" "$synth_dir/equiv.yaml" "$patched"; do
  if [ ! -f "$input" ]; then
    echo "equiv_eco.sh: $input is missing" >&2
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
# Netlists without the scan outputs
# ----------------------------------------------------------------------------
# The RTL ties scan_out to 0 and the chains drive it in the routed netlist,
# so the port is taken off both copies. The job holds scan_en at 0.
python3 - "$synth_dir/gas_engine.v" "$job_dir/golden.v" "$patched" "$job_dir/patched.v" <<'EOF'
import re
import sys


def remove_port(source, target, port):
    text = open(source).read()
    header = re.search(r"module\s+gas_engine\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv_eco.sh: no module gas_engine in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv_eco.sh: {source} has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    wire = re.search(r"\bwire\s+(\[\d+:\d+\]\s+)?" + port + r"\s*;", text)
    replacement = "" if wire else r"wire \1" + port + ";"
    text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?" + port + r"\s*;", replacement, text)
    if count != 1:
        sys.exit(f"equiv_eco.sh: the output {port} of {source} was not found once")
    open(target, "w").write(text)


remove_port(sys.argv[1], sys.argv[2], "scan_out")
remove_port(sys.argv[3], sys.argv[4], "scan_out")
EOF

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Both designs are netlists of library cells, so no word cells are read.
# Registers are free: the new ones sit on spare flip-flops of other names.
python3 - "$synth_dir/equiv.yaml" "$job_dir/equiv.yaml" "$threads" <<'EOF'
import sys
import yaml

job = yaml.safe_load(open(sys.argv[1]))
lines = [
    "input_paths:",
    "  - ['job/golden.v']",
    "  - ['job/patched.v']",
    "verilog_design1_top: 'gas_engine'",
    "verilog_design2_top: 'gas_engine'",
    "liberty_files: [" + ", ".join(f"'{path}'" for path in job["liberty_files"]) + "]",
    "mode: replace",
    "golden_x: free",
    "clock: [" + ", ".join(f"'{clock}'" for clock in job["clock"]) + "]",
    "constants: {scan_en: 0}",
    f"threads: {sys.argv[3]}",
    "budget_wall_s: 1800",
    "report_json: 'report.json'",
]
if len(job["clock"]) > 1:
    lines.append("control_rule: off")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
status=0
(cd "$work_dir" && eqcheck --config job/equiv.yaml) > "$work_dir/eqcheck.log" 2>&1 || status=$?
tail -1 "$work_dir/eqcheck.log" | cut -c1-400
if [ "$status" -ne 0 ]; then
  echo "equiv_eco.sh: eqcheck exited with $status (only 0 passes)" >&2
fi
exit "$status"
