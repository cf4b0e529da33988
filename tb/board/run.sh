#!/usr/bin/env bash
# Board unit testbench
#
# usage: tb/board/run.sh BUILDDIR [CASE...]
#   SHEAVE_RTL_ROOT selects another copy of the design, as for planted faults.
#   The case late_return stands for its four G targets.
set -uo pipefail

unit=board
top=board_unit
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-$unit}
shift || true
design=${SHEAVE_RTL_ROOT:-$root}
rtl="$design/rtl/common/sheave_pkg.sv $design/rtl/link/board_unit.sv"
sources="$root/tb/$unit/${unit}_bench.cpp"

# shellcheck source=../common/run_unit.sh
source "$root/tb/common/run_unit.sh"
