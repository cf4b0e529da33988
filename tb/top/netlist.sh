#!/usr/bin/env bash
# Netlist smoke test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-netlist}
json=${2:-$root/build/synth/sheave_top.json}
case_name=${3:-short}
mkdir -p "$build/netlist"
build=$(cd "$build" && pwd)
cd "$root"

step() { echo "netlist: $*"; }

fail() {
  step "$*"
  echo "netlist: FAIL ($*)"
  exit 1
}

# find the synthesized design
[ -f "$json" ] || fail "no synthesized netlist at $json, run make synth first"
step "netlist $json"

# Verilator rejects the z test on T in the Yosys TRELLIS_IO model, so a bidirectional TRELLIS_IO is
# simulated with the BB model, which has the same ports and behaviour.
convert="read_json $json; select t:TRELLIS_IO r:DIR=BIDIR %i; tee -q -o $build/netlist/pads.txt select -count %;
  chtype -set BB; setparam -unset DIR; select -clear; select -assert-none t:TRELLIS_IO;
  tee -q -o $build/netlist/stat.txt stat"

# write it as Verilog, cached by the content of the netlist and the conversion
netlist_hash=$( { yosys -V; echo "$convert"; sha256sum < "$json"; } | sha256sum | cut -c1-16)
verilog=$build/netlist/sheave_top_$netlist_hash.v
if [ -f "$verilog" ]; then
  step "Verilog netlist $netlist_hash is cached"
else
  step "writing the Verilog netlist ($netlist_hash)"
  start=$(date +%s)
  if ! yosys -q -l "$build/netlist/write.log" -p "$convert; write_verilog -noattr $verilog.part" > /dev/null 2>&1; then
    grep -E 'ERROR' "$build/netlist/write.log" | head -5
    fail "Yosys cannot convert the netlist"
  fi
  mv "$verilog.part" "$verilog"
  step "written in $(( $(date +%s) - start )) s"
fi
step "$(sed -n -e 's/ objects\./ bidirectional TRELLIS_IO cells simulated with the BB model/p' "$build/netlist/pads.txt")"
grep -E '^ +[0-9]+ +(cells|LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$' "$build/netlist/stat.txt" \
  | sed -e 's/^ */netlist: /'

# The netlist keeps the default INIT_CYCLES of the design it was synthesized from.
design=${SHEAVE_RTL_ROOT:-$root}
init_cycles=$(sed -n -e 's/.*parameter int INIT_CYCLES *= *\([0-9]*\).*/\1/p' "$design/rtl/top/sheave_top.sv" | head -1)
[ -n "$init_cycles" ] || fail "no INIT_CYCLES default in $design/rtl/top/sheave_top.sv"

# Run the case on the netlist. The case has its own, shorter limit, because the limit of the whole run
# cannot reach the case process, which run.sh starts under a timeout of its own.
limit=${SHEAVE_NETLIST_TIMEOUT:-7200}
case_limit=${SHEAVE_CASE_TIMEOUT:-3600}
step "running case $case_name on the netlist, limits $case_limit s for the case and $limit s in all"
start=$(date +%s)
SHEAVE_TB_NETLIST=$verilog SHEAVE_INIT_CYCLES=$init_cycles SHEAVE_JOBS=${SHEAVE_JOBS:-3} SHEAVE_CASE_TIMEOUT=$case_limit \
  timeout "$limit" tb/top/run.sh "$case_name" "$build" 2>&1 | tee "$build/netlist/run.log"
status=${PIPESTATUS[0]}
elapsed=$(( $(date +%s) - start ))

# sum up
[ $status -eq 124 ] && fail "timed out after $elapsed s"
summary=$(grep '^tb-top: [0-9]* passed' "$build/netlist/run.log" | tail -1)
[ -n "$summary" ] || fail "the run ended with exit status $status and no summary"
[ $status -eq 0 ] || fail "${summary#tb-top: }"
grep -q "^tb-top: [1-9][0-9]* passed, 0 failed$" <<< "$summary" || fail "${summary#tb-top: }"
echo "netlist: PASS (case $case_name, ${summary#tb-top: }, $elapsed s)"
