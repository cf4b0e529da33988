#!/usr/bin/env bash
# Frame store testbench
# usage: tb/store/run.sh BUILDDIR
#   SHEAVE_RTL_ROOT selects another copy of the design, as for planted faults.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-store}
design=${SHEAVE_RTL_ROOT:-$root}
unit=store
top=frame_store_tb
sources="$design/rtl/common/block_ram.sv $design/rtl/link/frame_store.sv $root/tb/store/frame_store_tb.sv"
shown='^(tb-store|%Error|\[)'

# shellcheck source=../common/run_sv.sh
. "$root/tb/common/run_sv.sh"
