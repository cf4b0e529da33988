#!/usr/bin/env bash
# Time base unit testbench
#
# usage: tb/timebase/run.sh BUILDDIR [CASE...]
#   SHEAVE_RTL_ROOT selects another copy of the design, as for planted faults.
set -uo pipefail

unit=timebase
top=timebase_tb
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-$unit}
shift || true
design=${SHEAVE_RTL_ROOT:-$root}
rtl="$design/rtl/common/sheave_pkg.sv $design/rtl/common/sync_bits.sv $design/rtl/host/refgen.sv $design/rtl/host/timebase.sv"
sources="$root/tb/$unit/timebase_tb.sv $root/tb/$unit/${unit}_bench.cpp $root/tb/$unit/probes.vlt"

# shellcheck source=../common/run_unit.sh
source "$root/tb/common/run_unit.sh"
