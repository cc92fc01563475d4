#!/bin/bash
# Seed-to-record latency of sxt_extend against the reference model, cycle by
# cycle. Exits non-zero unless the bench prints its pass line.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${LATENCY_BUILD:-$root/build/verif/latency}
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog
jobs=${JOBS:-4}

rm -rf "$build"
mkdir -p "$build/lib"

# the kit's fakeram model ORs a write into the old word, so the bench uses a
# run-time copy that replaces it
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$platform/fakeram_256x64.v" > "$build/lib/fakeram_256x64.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/lib/fakeram_256x64.v"; then
  echo "check_latency: fakeram_256x64 write not replaced" >&2
  exit 1
fi
cp "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$build/lib/"

cd "$root"
python3 model/make_cases.py --only extend --check

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module sxt_extend_tb -Mdir "$build/obj" \
  +libext+.sv+.v -y rtl -y models -y "$build/lib" \
  -v "$build/lib/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  rtl/sxt_pkg.sv tb/sxt_extend_tb.sv > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log" >&2
  echo "check_latency: build failed" >&2
  exit 1
}

status=0
"$build/obj/Vsxt_extend_tb" +period_ns=0.943 > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log" | grep -v '^$' | tail -30
if [ "$status" -ne 0 ] || ! grep -q '^LATENCY PASS' "$build/run.log"; then
  echo "check_latency: FAIL" >&2
  exit 1
fi
