#!/usr/bin/env bash
# Unit testbench build and run
#
# Sourced by tb/UNIT/run.sh after it sets unit, top, root, build, design, rtl and sources;
# the remaining arguments name the cases to run.

step() { echo "tb-$unit: $*"; }
fail() { step "$*"; echo "tb-$unit: 0 passed, 1 failed"; exit 1; }

mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)
for file in $rtl $sources; do
  [ -f "$file" ] || fail "missing $file"
done

# model library
step "building the model library"
if ! make -s -C "$root/model" BUILD="$build/model" "$build/model/libsheave_model.a" > "$build/model.log" 2>&1; then
  cat "$build/model.log"
  fail "the model library does not build"
fi

# verilate and compile, cached by the content of every input
flags="--cc --exe --build -j 8 --top-module $top -O3 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint
  -Wno-style -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O1 -MAKEFLAGS OPT_GLOBAL=-O1
  -CFLAGS -O2 -CFLAGS -std=c++17 -CFLAGS -I$root/model/include -CFLAGS -I$root/tb/common"
hash=$( { verilator --version; echo "$flags"; cat $rtl $sources "$root"/tb/common/*.hpp "$build/model/libsheave_model.a"; } \
  | sha256sum | cut -c1-16)
object=$build/obj-$hash
binary=$object/V$top
if [ -x "$binary" ]; then
  step "build $hash is cached"
else
  step "verilating $top ($hash)"
  start=$(date +%s)
  rm -rf "$object"
  # shellcheck disable=SC2086
  if ! verilator $flags -Mdir "$object" -o "V$top" $rtl $sources "$build/model/libsheave_model.a" \
      > "$build/build.log" 2>&1; then
    grep -E '%Error|error:' "$build/build.log" | head -20
    fail "the testbench does not build"
  fi
  step "built in $(( $(date +%s) - start )) s"
fi

# run every case, or those named
step "running"
start=$(date +%s)
timeout "${SHEAVE_UNIT_TIMEOUT:-300}" "$binary" "$@"
status=$?
[ $status -eq 124 ] && step "timed out"
[ $status -gt 128 ] && step "crashed with signal $(( status - 128 ))"
step "ran in $(( $(date +%s) - start )) s with exit status $status"
[ $status -eq 0 ] || { [ $status -ne 1 ] && echo "tb-$unit: 0 passed, 1 failed"; exit 1; }
