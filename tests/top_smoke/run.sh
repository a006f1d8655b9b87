#!/bin/sh
# Build and run the top-level smoke test in Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/h2/top_smoke}
threads=${THREADS:-4}
slices=${SLICES:-8}

cd "$root"
mkdir -p "$build"

echo "top_smoke: building $slices slices in $build"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top_smoke -GNUM_SLICES="$slices" -Mdir "$build" \
  -f rtl/pdcp_top_models.f -f rtl/pdcp_top.f tests/top_smoke/tb_top_smoke.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "top_smoke: running"
"$build/Vtb_top_smoke"
