#!/bin/bash
# Four-state reset simulation of sxt_tile or sxt_top in Icarus: no control
# output may be unknown after reset. Without netlists the RTL is simulated,
# with them the gate-level netlist of the level (the top needs both levels).
set -euo pipefail

usage="usage: $0 tile|top [NETLIST...]"
level=${1:?$usage}
shift
case $level in
  tile|top) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
top=sxt_$level
netlists=()
for netlist in "$@"; do
  netlists+=("$(realpath -m "$netlist")")
done
if [ ${#netlists[@]} -eq 0 ]; then view=rtl; else view=netlist; fi
build=$(realpath -m "${RESET_X_BUILD:-$root/build/checks/reset_x/$level-$view}")

fail() {
  echo "check_reset_x: $*" >&2
  echo "RESET_X FAIL $top $view: check did not run"
  exit 1
}

# the run-time platform copy, else the installed one
platform=$root/build/platform/asap7
[ -d "$platform/verilog" ] || platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
stdcell=$platform/verilog/stdcell
liberty=$platform/lib/NLDM
for file in "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$platform/verilog/fakeram_256x64.v" \
            "$liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" "$liberty/fakeram_256x64.lib" \
            "$liberty/fakeregfile_128x64.lib" "$root/models/fakeregfile_128x64.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "missing netlist $netlist"
done
for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rm -rf "$build"
mkdir -p "$build/cells"
cd "$root"

# Icarus cannot parse the timing checks of the kit's SRAM model, so a copy
# without its specify block is simulated
sed '/^\s*specify/,/^\s*endspecify/d' "$platform/verilog/fakeram_256x64.v" > "$build/cells/fakeram_256x64.v"
! grep -q specify "$build/cells/fakeram_256x64.v" || fail "specify block of fakeram_256x64 not removed"
models=("$root/models/fakeregfile_128x64.sv" "$build/cells/fakeram_256x64.v")

if [ $view = rtl ]; then
  # Icarus cannot read the RTL's indexing of packed arrays, so the design is
  # elaborated by read_slang into plain Verilog first. Flops keep their
  # clocks, while enables and synchronous resets become multiplexers that
  # pass an unknown select on like gates do.
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "designs/$top.json") \
    || fail "designs/$top.json not read"
  yosys -q -l "$build/elaborate.log" -p "
    read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $liberty/fakeram_256x64.lib $liberty/fakeregfile_128x64.lib
    read_slang -j 1 --keep-hierarchy --top $top $files
    chformal -remove
    write_verilog -noattr $build/${top}_rtl.v
  " > /dev/null 2>&1 || { tail -20 "$build/elaborate.log" >&2; fail "elaboration failed"; }
  design=("$build/${top}_rtl.v")
  cells=("$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  # the kit models only the RVT cells, so the LVT and SLVT names get copies
  design=("${netlists[@]}")
  cells=()
  for file in "$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/empty.v"; do
    [ -f "$file" ] || fail "missing $file"
    cells+=("$file")
    for vt in L SL; do
      copy=$build/cells/$(basename "$file" .v)_$vt.v
      sed -E '/^\s*primitive/,/^\s*endprimitive/d; s/^(\s*module\s+[A-Za-z0-9_]+_ASAP7_75t_)R\b/\1'$vt'/' "$file" > "$copy"
      cells+=("$copy")
    done
  done
fi

# build and run
iverilog -g2012 -gsupported-assertions -o "$build/sim.vvp" -s ${top}_reset_x_tb \
  "tb/${top}_reset_x_tb.sv" "${design[@]}" "${models[@]}" "${cells[@]}" > "$build/compile.log" 2>&1 \
  || { grep -v 'ifnone with an edge' "$build/compile.log" | tail -20 >&2; fail "Icarus build failed"; }

status=0
vvp -n "$build/sim.vvp" > "$build/run.log" 2>&1 || status=$?
grep -v '^warning: ce_in' "$build/run.log" | tail -15
summary=$(grep -E '^checked .* clock edges, [0-9]+ unknown$' "$build/run.log" || true)
unknown=$(sed -E 's/.* ([0-9]+) unknown$/\1/' <<< "$summary")
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
  fail "simulation ended without its summary (exit $status)"
fi
if grep -q '^RESET_X PASS$' "$build/run.log" && ! grep -q '^RESET_X FAIL$' "$build/run.log"; then
  echo "RESET_X PASS $top $view: $unknown unknown control outputs ($summary)"
else
  echo "RESET_X FAIL $top $view: $unknown unknown control outputs ($summary)"
  exit 1
fi
