#!/usr/bin/env bash
# Top-level testbench
set -uo pipefail

case_name=${1:-short}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${2:-$root/build/tb-top}
mkdir -p "$build"
build=$(cd "$build" && pwd)
# SHEAVE_JOBS caps the parallel builds on a shared machine
jobs=${SHEAVE_JOBS:-$(nproc 2>/dev/null || echo 4)}
init_cycles=${SHEAVE_INIT_CYCLES:-500}
cd "$root"

step() { echo "tb-top: $*"; }

# design files, packages first; SHEAVE_RTL_ROOT points at a copy of the design, as for planted faults
design=${SHEAVE_RTL_ROOT:-$root}
if [ -f "$design/rtl/files.f" ]; then
  rtl=$(sed -e 's/#.*//' "$design/rtl/files.f" | awk -v root="$design" 'NF { print root "/" $1 }')
else
  rtl="$design/rtl/common/sheave_pkg.sv $(find "$design/rtl" -name '*_pkg.sv' ! -name sheave_pkg.sv | sort) \
       $(find "$design/rtl" -name '*.sv' ! -name '*_pkg.sv' | sort)"
fi
simlib=$(ls "$design"/sim/ecp5/*.v)
design_options="-GINIT_CYCLES=$init_cycles"
probes=""
# the core assertions read a few signals that the RTL does not mark public
probe_config=$root/tb/top/probes.vlt

# SHEAVE_TB_NETLIST runs a Verilog netlist instead, with the Yosys cell models and the block RAM model
netlist=${SHEAVE_TB_NETLIST:-}
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    step "no netlist at $netlist"
    echo "tb-top: 0 passed, 1 failed: no netlist"
    exit 1
  fi
  cells=$(yosys-config --datdir)/ecp5
  rtl=$netlist
  simlib="$cells/common_sim.vh $cells/ccu2c_sim.vh $simlib $root/tb/top/DP16KD.v"
  # The Diamond cells that common_sim.vh would include are not used, and their BB would clash with ours.
  design_options="+define+NO_INCLUDES"
  # The netlist keeps no internal names, so the testbench is built without the reset monitor.
  probes=-DSHEAVE_NO_PROBES
  probe_config=""
  step "netlist $netlist, built for INIT_CYCLES $init_cycles, without the reset and crossing probes"
fi

# Small output files keep the C++ build parallel, which takes it from minutes to seconds.
vflags="--cc --timing --pins-inout-enables --timescale 1ns/1ps --top-module sheave_top \
  $design_options -O3 --x-assign fast --x-initial fast -Wno-fatal -Wno-lint -Wno-style \
  --output-split 3000 --output-split-cfuncs 300 \
  --build -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1"

# SHEAVE_COVERAGE=DIR builds with line coverage and writes each case's data to DIR/CASE.dat
coverage=${SHEAVE_COVERAGE:-}
coverage_define=""
if [ -n "$coverage" ]; then
  mkdir -p "$coverage"
  coverage=$(cd "$coverage" && pwd)
  vflags="$vflags --coverage-line"
  coverage_define=-DVM_COVERAGE=1
  step "line coverage to $coverage"
fi

# cache the Verilator build by the content of the design and the options
design_hash=$( { verilator --version; echo "$vflags"; for file in $probe_config $rtl $simlib; do echo "$file"; cat "$file"; done; } \
  | sha256sum | cut -c1-16)
verilated=$build/verilated/$design_hash
if [ -f "$verilated/done" ]; then
  step "design build $design_hash is cached"
else
  step "verilating sheave_top ($design_hash, INIT_CYCLES $init_cycles)"
  rm -rf "$verilated"
  mkdir -p "$verilated"
  start=$(date +%s)
  # shellcheck disable=SC2086
  if ! verilator $vflags -j "$jobs" -Mdir "$verilated/obj" $probe_config $rtl $simlib > "$verilated/build.log" 2>&1; then
    # the compiler's own messages first (an out-of-memory kill shows only here), then Verilator's
    grep -E -i 'error|killed|signal|cannot allocate|virtual memory' "$verilated/build.log" | grep -v '^%Error: Command Failed' | head -20
    step "the design does not build, so no case can run"
    echo "tb-top: 0 passed, 1 failed: the design does not build"
    exit 1
  fi
  touch "$verilated/done"
  step "design built in $(( $(date +%s) - start )) s"
fi

# model library
step "building the model library"
if ! make -s -C model BUILD="$build/model" "$build/model/libsheave_model.a" > "$build/model.log" 2>&1; then
  cat "$build/model.log"
  step "the model library does not build"
  echo "tb-top: 0 passed, 1 failed: the model library does not build"
  exit 1
fi

# testbench and the self-test of its models, cached by their sources, the model and the design build
common=$(ls tb/top/*.cpp | grep -v -e main.cpp -e selftest.cpp)
headers=$(ls tb/top/*.hpp model/include/sheave/*.hpp tb/common/label_clear.hpp)
tb_hash=$( { echo "$design_hash $init_cycles $probes $coverage_define"; cat tb/top/*.cpp $headers "$build/model/libsheave_model.a"; } \
  | sha256sum | cut -c1-16)
binary=$build/bin/sheave_tb_$tb_hash
selftest=$build/bin/sheave_selftest_$tb_hash
if [ ! -x "$binary" ] || [ ! -x "$selftest" ]; then
  step "compiling the testbench"
  start=$(date +%s)
  mkdir -p "$build/bin" "$build/obj"
  root_include=$(verilator --getenv VERILATOR_ROOT)/include
  cxxflags="-O2 -std=c++20 -fcoroutines -DSHEAVE_INIT_CYCLES=$init_cycles $probes $coverage_define -I$verilated/obj -I$root_include \
    -I$root_include/vltstd -Imodel/include -Itb/common -Wall -Wno-sign-compare -Wno-unused-parameter"
  # A bare wait returns 0 whatever its jobs did, so each compile is waited for by its own id.
  compiles=""
  for source in $common tb/top/main.cpp tb/top/selftest.cpp; do
    object=$build/obj/$(basename "$source" .cpp)_$tb_hash.o
    # shellcheck disable=SC2086
    g++ $cxxflags -c "$source" -o "$object" &
    compiles="$compiles $!"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
  done
  compiled=yes
  for compile in $compiles; do
    wait "$compile" || compiled=no
  done
  if [ $compiled = no ]; then
    step "the testbench does not compile"
    echo "tb-top: 0 passed, 1 failed: the testbench does not compile"
    exit 1
  fi
  common_objects=$(for source in $common; do echo "$build/obj/$(basename "$source" .cpp)_$tb_hash.o"; done)
  # shellcheck disable=SC2086
  if ! g++ -o "$binary" $common_objects "$build/obj/main_$tb_hash.o" "$verilated/obj/Vsheave_top__ALL.a" \
      "$verilated/obj/libverilated.a" "$build/model/libsheave_model.a" -pthread -latomic ||
     ! g++ -o "$selftest" $common_objects "$build/obj/selftest_$tb_hash.o" "$build/model/libsheave_model.a" \
       "$verilated/obj/libverilated.a" -pthread -latomic; then
    step "the testbench does not link"
    echo "tb-top: 0 passed, 1 failed: the testbench does not link"
    exit 1
  fi
  step "testbench compiled in $(( $(date +%s) - start )) s"
fi

passed=0
failed=0
failures=""

# the board, bridge chip and SDRAM models against their own counterparts
step "running the model self-test"
mkdir -p "$build/logs"
if "$selftest" > "$build/logs/selftest.log" 2>&1; then
  passed=$((passed + 1))
  grep -c '^selftest: ok' "$build/logs/selftest.log" | sed -e 's/^/tb-top: self-test checks passed: /'
else
  failed=$((failed + 1))
  failures="$failures selftest ($(grep -c 'FAIL' "$build/logs/selftest.log") self-test checks failed);"
  grep -E 'FAIL' "$build/logs/selftest.log"
fi

# pick the cases
case "$case_name" in
  all) cases=$("$binary" --list) ;;
  ci) cases=$("$binary" --list --ci) ;;
  *)
    # a name with numbered variants selects all of them
    cases=""
    for name in $case_name; do
      variants=$("$binary" --list | grep -x -E "${name}_[0-9]+" | tr '\n' ' ')
      cases="$cases ${variants:-$name}"
    done
    ;;
esac

# fail an empty selection
if [ -z "$cases" ]; then
  failed=$((failed + 1))
  failures="$failures no case selected by $case_name;"
fi

# run one case and leave its verdict in the results folder
results=$build/results
mkdir -p "$results"
run_case() {
  local name=$1 log=$build/logs/$1.log start status result coverage_file="" pid
  start=$(date +%s)
  rm -f "$results/$name"
  if [ -n "$coverage" ]; then
    rm -f "$coverage/$name.dat"
    coverage_file=+verilator+coverage+file+$coverage/$name.dat
  fi
  # A case that runs past its wall-clock limit is a failure, never a pass.
  # shellcheck disable=SC2086
  timeout "${SHEAVE_CASE_TIMEOUT:-14400}" "$binary" "$name" $coverage_file > "$log" 2>&1 &
  pid=$!
  if [ "$streams" -eq 1 ]; then
    tail -n +1 -f "$log" --pid=$pid 2>/dev/null | grep --line-buffered -E 'RESULT|ERROR|check:|segment|progress|summary|  ' &
  fi
  wait $pid
  status=$?
  sleep 0.2
  if [ $status -eq 0 ] && grep -q "^RESULT $name PASS" "$log"; then
    echo pass > "$results/$name"
  else
    result=$(grep -m1 "^RESULT $name FAIL" "$log" | sed -e 's/^RESULT [^ ]* FAIL (//' -e 's/)$//')
    if [ $status -eq 124 ]; then
      step "case $name timed out"
      result="timed out"
    elif [ -z "$result" ]; then
      result="exit status $status without a result"
    fi
    echo "$result" > "$results/$name"
  fi
  step "case $name finished in $(( $(date +%s) - start )) s with exit status $status: $(cat "$results/$name")"
}

# Run the cases one after another, or SHEAVE_STREAMS of them side by side with only their verdicts shown.
streams=${SHEAVE_STREAMS:-1}
runs=""
for name in $cases; do
  step "running case $name"
  run_case "$name" &
  runs="$runs $!"
  while [ "$(jobs -rp | wc -l)" -ge "$streams" ]; do sleep 1; done
done
for run in $runs; do wait "$run"; done

# collect the verdicts, a missing one as a failure
for name in $cases; do
  if [ ! -f "$results/$name" ]; then
    failed=$((failed + 1))
    failures="$failures $name (no verdict);"
  elif [ "$(cat "$results/$name")" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name ($(cat "$results/$name"));"
  fi
done

# sum up in one line
if [ $failed -eq 0 ]; then
  echo "tb-top: $passed passed, 0 failed"
else
  echo "tb-top: $passed passed, $failed failed:${failures%;}"
fi
[ $failed -eq 0 ]
