#!/usr/bin/env bash
# Tag filter unit testbench
#
# usage: tb/filter/run.sh BUILDDIR [CASE...]
#   SHEAVE_RTL_ROOT selects another copy of the design, as for planted faults.
set -uo pipefail

unit=filter
top=tag_filter
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-$unit}
shift || true
design=${SHEAVE_RTL_ROOT:-$root}
rtl="$design/rtl/common/sheave_pkg.sv $design/rtl/stream/stream_queue.sv $design/rtl/stream/tag_filter.sv"
sources="$root/tb/$unit/${unit}_bench.cpp"

# shellcheck source=../common/run_unit.sh
source "$root/tb/common/run_unit.sh"
