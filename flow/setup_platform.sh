#!/usr/bin/env bash
set -euo pipefail

withdrawn=fakeram_256x128
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: setup_platform.sh TARGET_DIR}

[ -d "$source_dir" ] || { echo "setup_platform: no platform at $source_dir" >&2; exit 1; }

mkdir -p "$(dirname "$target_dir")"
staging=$(mktemp -d "$(dirname "$target_dir")/.asap7.XXXXXX")
trap 'rm -rf "$staging"' EXIT
cp -a "$source_dir/." "$staging/"

# views of the withdrawn shape
find "$staging" -name "*${withdrawn}*" -printf "removed %P\n" -delete

# configuration lines that name it
{ grep -rlI --null "$withdrawn" "$staging" || true; } | xargs -0 -r sed -i "/${withdrawn}/d"

# a compressed Liberty or any other file still naming the shape stops the setup
left=$( (grep -rl "$withdrawn" "$staging" || true; find "$staging" -name "*.gz" -exec zgrep -l "$withdrawn" {} + || true) | sort -u)
if [ -n "$left" ]; then
  echo "setup_platform: $withdrawn still named in:" >&2
  echo "$left" >&2
  exit 1
fi

rm -rf "$target_dir"
mv "$staging" "$target_dir"
trap - EXIT
echo "setup_platform: $target_dir ready without $withdrawn"
