#!/bin/sh
# Top-level smoke test
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/top/smoke
mkdir -p "$build"

# Use the partition RTL, or the stand-in that PARTITION names
if [ -n "$PARTITION" ]; then
  partition_files=$PARTITION
else
  partition_files=$(ls "$root"/rtl/part/*.sv)
fi

echo "building in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb -Mdir "$build" \
  "$root"/rtl/lib/*.sv "$root"/rtl/models/*.sv "$root"/tb/cells/kit_cells.sv \
  $partition_files "$root"/rtl/top/*.sv "$root"/tests/unit/top/top_smoke_tb.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "FAIL build"; exit 1; }

echo "running"
"$build/Vtop_smoke_tb" "$@" | tee "$build/run.log"
grep -q "^PASS top smoke test" "$build/run.log"
