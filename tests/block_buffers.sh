#!/bin/bash
# ==========================================================================
# block_buffers.sh : pass-1 rate of the workload at another buffer count
# ==========================================================================
#
# Usage: tests/block_buffers.sh COUNT [BUILD_FOLDER]
#
# The testbench may not override parameters, so the lane's default
# BLOCK_BUFFERS is changed in a copy of rtl/lane.sv under the build folder,
# and the workload run is built and run from that copy in Verilator.

set -euo pipefail
cd "$(dirname "$0")/.."

count=${1:?buffer count 1 to 3}
folder=${2:-build/block_buffers/$count}
case "$count" in
  1|2|3) ;;
  *) echo "block_buffers: count must be 1, 2 or 3"; exit 2 ;;
esac

# lane copy
mkdir -p "$folder/rtl"
sed -E "s/(parameter +int +BLOCK_BUFFERS *= *)[0-9]+/\1$count/" rtl/lane.sv > "$folder/rtl/lane.sv"
grep -qE "parameter +int +BLOCK_BUFFERS *= *$count\b" "$folder/rtl/lane.sv" || { echo "block_buffers: parameter not found in rtl/lane.sv"; exit 1; }
sources=("$folder/rtl/lane.sv")
for file in rtl/*.sv; do
  [ "$file" = rtl/lane.sv ] || sources+=("$file")
done

# build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module fitzroy_tb --Mdir "$folder/obj" -o bench \
  "${sources[@]}" models/*.v -f tb/fitzroy_tb.f > "$folder/build.log" 2>&1 \
  || { echo "block_buffers: build failed, see $folder/build.log"; exit 1; }

# run
"$folder/obj/bench" +test=workload +period_ns=1.25 > "$folder/run.log" 2>&1 || true
# the simulator's closing report follows the bench's verdict
grep -q "^BENCH PASS" "$folder/run.log" && ! grep -q "BENCH FAIL" "$folder/run.log" \
  || { echo "block_buffers: workload failed, see $folder/run.log"; exit 1; }
figure=$(grep -E "^FIGURE pass1_block_cycles " "$folder/run.log" | awk '{print $3}')
[ -n "$figure" ] || { echo "block_buffers: no pass1_block_cycles figure in $folder/run.log"; exit 1; }
echo "BLOCK_BUFFERS $count pass1_block_cycles $figure"
[ "$figure" -le 56 ] || { echo "block_buffers: $figure cycles a block is over the limit of 56"; exit 1; }
