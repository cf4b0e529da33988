#!/usr/bin/env bash
# Crossing FIFO reset testbench
# usage: tb/cdc/run.sh BUILDDIR
#   SHEAVE_RTL_ROOT selects another copy of the design, as for planted faults.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/tb-cdc}
design=${SHEAVE_RTL_ROOT:-$root}
unit=cdc
top=cdc_fifo_tb
sources="$design/rtl/common/sync_bits.sv $design/rtl/common/cdc_fifo.sv $root/tb/cdc/cdc_fifo_tb.sv"
shown='^(tb-cdc|RESULT)'
cases=6

# shellcheck source=../common/run_sv.sh
. "$root/tb/common/run_sv.sh"
