#!/bin/sh
# Build and run the slice testbench with Verilator
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/h1/slice_tb}

cd "$root"
mkdir -p "$build"

echo "slice: building in $build"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_pdcp_slice -Mdir "$build" \
  -f rtl/pdcp_slice.f -f rtl/pdcp_slice_models.f tests/slice/tb_pdcp_slice.sv \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

echo "slice: running"
"$build/Vtb_pdcp_slice"
