#!/usr/bin/env bash
# usage: scripts/clock_tree_report.sh LEVEL CORNER [options]
#   LEVEL top (flat, with every tile) or tile, CORNER slow or fast
#   --port-percent P --port-ps T  port register window around the mean,
#                                 the wider of P% of the period and T ps (5, 30)
#   --skew-ps S --insertion-ps I  limits on each clock's skew and latest
#                                 arrival, none unless given
# Inputs and FLAT_WITHOUT_PARASITICS as for scripts/flat_timing.sh.
set -euo pipefail

usage() {
  sed -n '2,8s/^# \{0,1\}//p' "$0" >&2
  exit 2
}

[ $# -ge 2 ] || usage
case $1 in
  top) export FLAT_LEVEL=sxt_top ;;
  tile) export FLAT_LEVEL=sxt_tile ;;
  *) usage ;;
esac
export FLAT_CORNER=$2
export FLAT_MODE=func
shift 2
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --port-percent) export CLOCK_PORT_PERCENT=$2 ;;
    --port-ps) export CLOCK_PORT_PS=$2 ;;
    --skew-ps) export CLOCK_SKEW_PS=$2 ;;
    --insertion-ps) export CLOCK_INSERTION_PS=$2 ;;
    *) usage ;;
  esac
  shift 2
done

project=$(cd "$(dirname "$0")/.." && pwd)
export FLAT_OUT=${FLAT_OUT:-$project/build/flat/clock_tree_${FLAT_LEVEL}_${FLAT_CORNER}}
mkdir -p "$FLAT_OUT"
log=$FLAT_OUT/clock_tree_report.log

if ! command -v sta > /dev/null; then
  echo "clock_tree_report: OpenSTA (sta) is not on PATH" >&2
  echo "CLOCK TREE FAIL" | tee "$log"
  exit 1
fi

status=0
sta -no_init -no_splash -threads 2 -exit "$project/scripts/clock_tree_report.tcl" 2>&1 | tee "$log" || status=$?
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "CLOCK TREE PASS" ]; then
  if ! tail -n 1 "$log" | grep -q '^CLOCK TREE FAIL'; then
    echo "CLOCK TREE FAIL (the timer stopped with status $status)" | tee -a "$log"
  fi
  exit 1
fi
