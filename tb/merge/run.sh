#!/usr/bin/env bash
# Merge unit testbench
#
# usage: tb/merge/run.sh BUILDDIR [CASE...]
#   SHEAVE_RTL_ROOT selects another copy of the design, as for planted faults.
set -uo pipefail

unit=merge
top=merge
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-$unit}
shift || true
design=${SHEAVE_RTL_ROOT:-$root}
rtl="$design/rtl/common/sheave_pkg.sv $design/rtl/merge/merge_pkg.sv $design/rtl/merge/merge_input.sv
     $design/rtl/merge/merge_node.sv $design/rtl/merge/merge.sv"
sources="$root/tb/$unit/${unit}_bench.cpp"

# shellcheck source=../common/run_unit.sh
source "$root/tb/common/run_unit.sh"
