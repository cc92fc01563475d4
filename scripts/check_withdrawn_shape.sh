#!/usr/bin/env bash
# Fails if a netlist names the withdrawn SRAM shape, or if there is no netlist
# to check. Arguments are netlists or folders searched for *.v and *.v.gz.
set -euo pipefail

shape=fakeram_256x128

if [ $# -eq 0 ]; then
  echo "usage: $0 NETLIST_OR_FOLDER..." >&2
  exit 2
fi

netlists=()
for target in "$@"; do
  if [ -d "$target" ]; then
    while IFS= read -r -d '' file; do
      netlists+=("$file")
    done < <(find "$target" -type f \( -name '*.v' -o -name '*.v.gz' \) -print0 | sort -z)
  elif [ -f "$target" ]; then
    netlists+=("$target")
  else
    echo "check_withdrawn_shape: $target does not exist" >&2
    exit 1
  fi
done

if [ ${#netlists[@]} -eq 0 ]; then
  echo "check_withdrawn_shape: no netlist found under $*" >&2
  exit 1
fi

found=0
for netlist in "${netlists[@]}"; do
  if zgrep -qw "$shape" "$netlist"; then
    echo "check_withdrawn_shape: $shape found in $netlist"
    zgrep -nw "$shape" "$netlist" | head -5
    found=1
  fi
done

if [ $found -ne 0 ]; then
  exit 1
fi
echo "check_withdrawn_shape: ${#netlists[@]} netlists checked, none contains $shape"
