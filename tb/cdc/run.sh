#!/usr/bin/env bash
# Crossing FIFO reset testbench
# usage: tb/cdc/run.sh BUILDDIR
#   SHEAVE_RTL_ROOT selects another copy of the design, as for planted faults.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-cdc}
design=${SHEAVE_RTL_ROOT:-$root}

step() { echo "tb-cdc: $*"; }
fail() {
  step "$1"
  echo "tb-cdc: 0 passed, 1 failed"
  exit 1
}

# check tools and sources
command -v verilator > /dev/null || fail "verilator is not on PATH"
sources="$design/rtl/common/sync_bits.sv $design/rtl/common/cdc_fifo.sv $root/tb/cdc/cdc_fifo_tb.sv"
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

# build
step "building with $(verilator --version | cut -d' ' -f1-2)"
start=$(date +%s)
rm -rf "$build/obj"
# shellcheck disable=SC2086
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module cdc_fifo_tb --Mdir "$build/obj" \
  -o cdc_fifo_tb $sources > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "the testbench does not build"; }
step "built in $(( $(date +%s) - start )) s"

# run every case side by side
step "running"
log=$build/cdc_fifo_tb.log
timeout 300 "$build/obj/cdc_fifo_tb" > "$log" 2>&1
status=$?
grep -E '^(tb-cdc|RESULT)' "$log"
summary=$(grep -E '^tb-cdc: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
[ -n "$summary" ] || fail "the simulation ended with exit status $status and no summary"
[ "$(grep -c '^RESULT ' "$log")" -eq 6 ] || fail "$(grep -c '^RESULT ' "$log") of 6 cases reported a result"
step "ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && [[ "$summary" == *" 0 failed" ]] || exit 1
