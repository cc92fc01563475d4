#!/bin/bash
# Longest delay from a tile FIFO's high-water mark to the hold of the residue
# broadcast, over the top bench's runs. An optional file of plusargs is passed
# on to every run (tests/cases/stall_bound_late.args).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${STALL_BUILD:-$root/build/checks/stall_bound}")

# the specification's bound, in core cycles
limit=7

fail() {
  echo "check_stall_bound: $*" >&2
  echo "STALL_BOUND FAIL: check did not run"
  exit 1
}

extra=()
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "missing $1"
  read -r -a extra < "$1"
fi

platform=$root/build/platform/asap7/verilog
[ -d "$platform" ] || platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
for file in "$platform/fakeram_256x64.v" "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "verilator not found"

rm -rf "$build"
mkdir -p "$build/lib"
cd "$root"

# the kit's fakeram model ORs a write into the old word, so the run uses a
# copy that replaces it
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$platform/fakeram_256x64.v" > "$build/lib/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/lib/fakeram_256x64.v" || fail "fakeram_256x64 write not replaced"

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" designs/sxt_top.json) \
  || fail "designs/sxt_top.json not read"

verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module sxt_stall_bench -Mdir "$build/obj" \
  $files models/fakeregfile_128x64.sv "$build/lib/fakeram_256x64.v" \
  -v "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tb/sxt_top_tb.sv tb/sxt_stall_bench.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log" >&2
  fail "build failed"
}

# every run of the top bench, with the plusargs that the design lists
runs=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" designs/sxt_top.json) \
  || fail "bench runs of designs/sxt_top.json not read"
grep -qx '+test=dense' <<< "$runs" || fail "designs/sxt_top.json lists no dense run"
figure=0
held=0
peak=0
failed_runs=0
while IFS= read -r run; do
  read -r -a args <<< "$run"
  log=$build/run_$(sed 's/^+//; s/[^A-Za-z0-9_=]/_/g' <<< "$run").log
  status=0
  "$build/obj/Vsxt_stall_bench" "${args[@]}" +period_ns=0.943 "${extra[@]}" < /dev/null > "$log" 2>&1 || status=$?
  run_figure=$(sed -n 's/^FIGURE stall_hold_cycles \([0-9][0-9]*\)$/\1/p' "$log")
  [ -n "$run_figure" ] || { tail -5 "$log" >&2; fail "run $run printed no FIGURE stall_hold_cycles (exit $status)"; }
  run_peak=$(sed -n 's/^skid FIFO peak \([0-9][0-9]*\) of [0-9]* entries$/\1/p' "$log")
  [ -n "$run_peak" ] || fail "run $run printed no skid FIFO peak"
  [ "$run_peak" -le "$peak" ] || peak=$run_peak
  verdict=passed
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q 'BENCH FAIL' "$log"; then
    verdict=failed
    failed_runs=$((failed_runs + 1))
  fi
  run_held=0
  for count in $(sed -n 's/^stall from .*, \([0-9][0-9]*\) held a running broadcast,.*/\1/p' "$log"); do
    run_held=$((run_held + count))
  done
  held=$((held + run_held))
  longest=$(sed -n 's/^stall from the \(.*\): .*, longest \([0-9][0-9]*\) cycles to the hold$/\1 \2/p' "$log" | paste -sd, - | sed 's/,/, /g')
  printf '%-20s bench %s, longest stall to hold %s cycles (%s), %s stalls held a running broadcast\n' \
    "$run" $verdict "$run_figure" "$longest" $run_held
  [ "$run_figure" -le "$figure" ] || figure=$run_figure
done <<< "$runs"

echo "FIGURE stall_hold_cycles $figure"
if [ "$figure" -gt "$limit" ]; then
  echo "STALL_BOUND FAIL: longest stall to hold $figure core cycles (at most $limit)"
  exit 1
fi
if [ "$failed_runs" -ne 0 ]; then
  echo "STALL_BOUND FAIL: $failed_runs bench runs failed, longest stall to hold $figure core cycles"
  exit 1
fi
if [ "$held" -eq 0 ]; then
  echo "STALL_BOUND FAIL: no stall met a running broadcast, so nothing was measured"
  exit 1
fi
echo "STALL_BOUND PASS: longest stall to hold $figure core cycles (at most $limit), $held stalls held a running broadcast, skid FIFO peak $peak entries"
