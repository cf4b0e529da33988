#!/usr/bin/env bash
# Synthesis of the whole design
# usage: scripts/synth.sh OUTDIR RTL...
set -euo pipefail
out=$1; shift
mkdir -p "$out"
export TMPDIR=/tmp

# map to LFE5U-85F cells
echo "synth: synth_ecp5 -nowidelut on $# files"
start=$(date +%s)
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/synth.log" -p "read_slang --top sheave_top -v $cells -v scripts/ecp5_io_cells.v $*; synth_ecp5 -nowidelut -top sheave_top -json $out/sheave_top.json; tee -o $out/stat.txt stat"
echo "synth: done in $(( $(date +%s) - start )) s"

# report the cell counts
grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4|MULT18X18D|EHXPLLL|IDDRX2F|ODDRX1F|CCU2C|LUT4" "$out/stat.txt" | tail -n 12 || {
  echo "synth: no cell counts in stat.txt" >&2; exit 1; }
