#!/usr/bin/env bash
# Scan shift simulation of every chain of one level's netlist. The expected
# length of each chain comes from scripts/scan_chain_lengths.tcl (the scan
# flop count split as the stitch splits it), and tb/scan/scan_shift_tb.sv
# compares scan_out with scan_in delayed and inverted accordingly.
#
# usage: scripts/check_scan_shift.sh [--patch SED] sxt_tile TILE_NETLIST
#        scripts/check_scan_shift.sh [--patch SED] sxt_top TOP_NETLIST TILE_NETLIST
# --patch edits a copy of the level's own netlist first (a bad-input case).
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
jobs=${JOBS:-2}
build_limit=${SCAN_BUILD_LIMIT:-900}
run_limit=${SCAN_RUN_LIMIT:-600}

fail() {
  echo "check_scan_shift: $*"
  echo "SCAN FAIL"
  exit 1
}

patch=
if [ "${1:-}" = "--patch" ]; then
  patch=${2:-}
  shift 2 || fail "--patch needs a sed script"
  [ -f "$patch" ] || fail "patch $patch does not exist"
fi

level=${1:-}
case "$level" in
  sxt_tile)
    [ $# -eq 2 ] || fail "usage: $0 [--patch SED] sxt_tile TILE_NETLIST"
    level_netlist=$2
    tile_netlist=$2
    ;;
  sxt_top)
    [ $# -eq 3 ] || fail "usage: $0 [--patch SED] sxt_top TOP_NETLIST TILE_NETLIST"
    level_netlist=$2
    tile_netlist=$3
    ;;
  *)
    fail "usage: $0 [--patch SED] sxt_tile|sxt_top NETLIST [TILE_NETLIST]"
    ;;
esac
for netlist in "$level_netlist" "$tile_netlist"; do
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
done
for tool in yosys sta verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

build=$root/build/scan/$level
if [ -n "$patch" ]; then
  build=$build-$(basename "$patch" .sed)
fi
rm -rf "$build"
mkdir -p "$build"
echo "check_scan_shift: $level, build in $build"

# netlists, the level's own one patched for a bad-input case
if [ "$level" = sxt_top ]; then
  cp "$tile_netlist" "$build/sxt_tile.v" || fail "cannot copy $tile_netlist"
fi
if [ -n "$patch" ]; then
  sed -f "$patch" "$level_netlist" > "$build/$level.v" || fail "patch $patch failed"
  if cmp -s "$level_netlist" "$build/$level.v"; then
    fail "patch $patch changed nothing in $level_netlist"
  fi
else
  cp "$level_netlist" "$build/$level.v" || fail "cannot copy $level_netlist"
fi
netlists=("$build/sxt_tile.v")
if [ "$level" = sxt_top ]; then
  netlists+=("$build/sxt_top.v")
fi

# typical-corner Liberty of each threshold, and the SRAMs
platform=$root/build/platform/asap7
liberty=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT RVT; do
    matches=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    [ ${#matches[@]} -eq 1 ] && [ -f "${matches[0]}" ] \
      || fail "expected one $group $vt typical Liberty in $platform/lib/NLDM"
    liberty+=("${matches[0]}")
  done
done
macros=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeregfile_128x64.lib")
sram_models=("$platform/verilog/fakeram_256x64.v" "$root/models/fakeregfile_128x64.sv")
for file in "${macros[@]}" "${sram_models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# cell models from the Liberty functions
{
  for file in "${liberty[@]}"; do
    echo "read_liberty -ignore_miss_func $file"
  done
  echo "write_verilog -noattr $build/cells.v"
} > "$build/cells.ys"
yosys -q -l "$build/cells.log" "$build/cells.ys" > /dev/null 2>&1 \
  || fail "yosys could not model the cells, see $build/cells.log"

# Cells without a Liberty function: clock gates get the written model,
# physical-only cells an empty module, and any other one stops the check.
defined=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$build/cells.v" | sort -u)
used=$(awk '/^ [A-Za-z_][A-Za-z0-9_]* +[^ ]/ && $1 !~ /^(input|output|inout|wire|assign)$/ {
         print $1, ($0 ~ /\(\);[ \t]*$/ ? "empty" : "connected")
       }' "${netlists[@]}" | sort -u)
: > "$build/extra_cells.sv"
while read -r master connection; do
  case "$master" in
    sxt_tile|fakeram_256x64|fakeregfile_128x64) continue ;;
  esac
  if grep -qx "$master" <<< "$defined"; then
    continue
  fi
  if [[ "$master" =~ ^ICGx[0-9a-zA-Z]+_ASAP7_75t_(L|SL|R)$ ]]; then
    sed "s/ICGx1_ASAP7_75t_R/$master/" "$root/tb/scan/ICGx1_ASAP7_75t_R.sv" >> "$build/extra_cells.sv"
  elif [ "$connection" = empty ]; then
    echo "module $master; endmodule" >> "$build/extra_cells.sv"
  else
    fail "no simulation model for cell $master"
  fi
done <<< "$used"

# expected chains
(
  cd "$build" &&
  SCAN_LEVEL=$level SCAN_NETLISTS="${netlists[*]}" SCAN_LIBERTY="${liberty[*]} ${macros[*]}" \
    SCAN_EXPECTED="$build/chains.txt" \
    timeout "$run_limit" sta -no_init -no_splash -exit "$root/scripts/scan_chain_lengths.tcl"
) > "$build/chains.log" 2>&1
status=$?
grep -E '^(sxt_|scan_chain_lengths:)' "$build/chains.log"
[ $status -eq 0 ] && [ -s "$build/chains.txt" ] || fail "chain lengths not found, see $build/chains.log"
chains=$(head -n 1 "$build/chains.txt")

# Testbench, its C++ built without optimization: that builds four times
# faster, and the shift still runs in seconds.
options=()
if [ "$level" = sxt_top ]; then
  options+=(+define+SXT_TOP --hierarchical "$root/tb/scan/sxt_tile_hier.vlt")
fi
timeout "$build_limit" verilator --binary --timing -j "$jobs" --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb -Mdir "$build/obj" "${options[@]}" \
  "$build/cells.v" "$build/extra_cells.sv" "${sram_models[@]}" "${netlists[@]}" \
  "$root/tb/scan/scan_shift_tb.sv" \
  > "$build/build.log" 2>&1 || {
  tail -n 20 "$build/build.log"
  fail "testbench build failed or timed out, see $build/build.log"
}

# A net with two drivers takes one of them in Verilator without an error, so
# a shift through it proves nothing and the net fails the check.
doubled=$(grep -E "^%Warning-MULTIDRIVEN: $build/sxt_(tile|top)\.v:" "$build/build.log" \
  | sed -e "s|^%Warning-MULTIDRIVEN: $build/||" -e 's/ have multiple.*//')
if [ -n "$doubled" ]; then
  sed 's/^/drivers FAIL /' <<< "$doubled"
fi

timeout "$run_limit" "$build/obj/Vscan_shift_tb" +chains="$build/chains.txt" > "$build/run.log" 2>&1
status=$?
grep -E '^(chain|flops) ' "$build/run.log"
passed=$(grep -cE '^chain [0-9]+ clk_[a-z]+ PASS ' "$build/run.log")
if [ $status -ne 0 ] || [ "$passed" -ne "$chains" ] || grep -q 'FAIL' "$build/run.log" \
  || ! grep -q '^flops PASS ' "$build/run.log" || [ -n "$doubled" ]; then
  [ $status -eq 0 ] || tail -n 5 "$build/run.log"
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
