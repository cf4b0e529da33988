#!/usr/bin/env bash
# SystemVerilog testbench build and run
#
# Sourced by tb/UNIT/run.sh after it sets unit, top, root, build and sources, and optionally
# shown, the pattern of log lines to print, and cases, the number of RESULT lines to expect.

step() { echo "tb-$unit: $*"; }
fail() {
  step "$1"
  echo "tb-$unit: 0 passed, 1 failed"
  exit 1
}

# check tools and sources
command -v verilator > /dev/null || fail "verilator is not on PATH"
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
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" --Mdir "$build/obj" \
  -o "$top" $sources > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "the testbench does not build"; }
step "built in $(( $(date +%s) - start )) s"

# run the cases
step "running"
log=$build/$top.log
timeout 300 "$build/obj/$top" > "$log" 2>&1
status=$?
grep -E "${shown:-^tb-$unit}" "$log"
summary=$(grep -E "^tb-$unit: [0-9]+ passed, [0-9]+ failed\$" "$log" | tail -1)
[ -n "$summary" ] || fail "the simulation ended with exit status $status and no summary"
if [ -n "${cases:-}" ]; then
  [ "$(grep -c '^RESULT ' "$log")" -eq "$cases" ] || fail "$(grep -c '^RESULT ' "$log") of $cases cases reported a result"
fi
step "ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] && [[ "$summary" == *" 0 failed" ]] || exit 1
