#!/bin/sh
# ----------------------------------------------------------------------------
# sim_netlist.sh : four-state Poppy run of a bench and netlists
# ----------------------------------------------------------------------------
set -eu

usage() {
  echo "usage: tools/sim_netlist.sh --top TOP --log LOG [--seed N] [--random-start N] FILE|+PLUSARG..." >&2
  exit 5
}

top=
log=
seed=1
start=
while [ $# -gt 0 ]; do
  case $1 in
    --top)          top=$2; shift 2 ;;
    --log)          log=$2; shift 2 ;;
    --seed)         seed=$2; shift 2 ;;
    --random-start) start=$2; shift 2 ;;
    --)             shift; break ;;
    -*)             usage ;;
    *)              break ;;
  esac
done
if [ -z "$top" ] || [ -z "$log" ] || [ $# -eq 0 ]; then
  usage
fi
for source in "$@"; do
  if [ "${source#+}" = "$source" ] && [ ! -f "$source" ]; then
    echo "sim_netlist.sh: $source is missing" >&2
    exit 5
  fi
done

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Registers start at X and cell timing is off, so the cells' own delays and
# checks never hide an unknown. THREADS caps both the run and the build.
# Exit 1 means an $error or a failed assertion.
threads=${THREADS:-4}
set -- --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" --top "$top" --seed "$seed" "$@"

# With --random-start N the state tables of the kit's flip-flops and latches
# start from values drawn from N instead of X. Registers of behavioural
# models, such as the SRAM models, still start at X.
if [ -n "$start" ]; then
  set -- -initreg "random:$start" "$@"
fi

mkdir -p "$(dirname "$log")"
status=0
poppy sim "$@" > "$log" 2>&1 || status=$?
echo "sim_netlist.sh: simulator exit $status, log $log" >> "$log"
exit $status
