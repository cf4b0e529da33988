#!/usr/bin/env bash
# Frame store testbench
# usage: tb/store/run.sh BUILDDIR
#   SHEAVE_RTL_ROOT selects another copy of the design, as for planted faults.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-store}
design=${SHEAVE_RTL_ROOT:-$root}

step() { echo "tb-store: $*"; }
fail() {
  step "$1"
  echo "tb-store: 0 passed, 1 failed"
  exit 1
}

# check tools and sources
command -v verilator > /dev/null || fail "verilator is not on PATH"
sources="$design/rtl/common/block_ram.sv $design/rtl/link/frame_store.sv $root/tb/store/frame_store_tb.sv"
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
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module frame_store_tb --Mdir "$build/obj" \
  -o frame_store_tb $sources > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "the testbench does not build"; }
step "built in $(( $(date +%s) - start )) s"

# run the cases in turn
step "running"
log=$build/frame_store_tb.log
timeout 300 "$build/obj/frame_store_tb" > "$log" 2>&1
status=$?
grep -E '^(tb-store|%Error|\[)' "$log"
summary=$(grep -E '^tb-store: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
[ -n "$summary" ] || fail "the simulation ended with exit status $status and no summary"
step "ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && [[ "$summary" == *" 0 failed" ]] || exit 1
