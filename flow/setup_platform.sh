#!/usr/bin/env bash
# Usage: flow/setup_platform.sh TARGET_DIR
set -euo pipefail

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:?usage: $0 TARGET_DIR}
withdrawn=fakeram_256x128

# COPY
rm -rf "$target" "$target.partial"
mkdir -p "$(dirname "$target")"
cp -rL "$source_dir" "$target.partial"

# WITHDRAWN MACRO
# Every view of the withdrawn macro goes, whatever its format, so that no
# stage can find a LEF, Liberty, GDS or model for it.
find "$target.partial" -iname "*${withdrawn}*" -print -exec rm -rf {} +
if find "$target.partial" -iname "*${withdrawn}*" | grep -q .; then
  echo "error: a file named after $withdrawn is still in the platform copy" >&2
  exit 1
fi
if grep -rIl "$withdrawn" "$target.partial"; then
  echo "error: the files above still name $withdrawn" >&2
  exit 1
fi
for packed in "$target.partial"/lib/NLDM/*.gz; do
  if zgrep -q "$withdrawn" "$packed"; then
    echo "error: $packed names $withdrawn" >&2
    exit 1
  fi
done

mv "$target.partial" "$target"
echo "platform copy at $target without $withdrawn"
