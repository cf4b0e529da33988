#!/usr/bin/env bash
# Pack for the device with the real constraints
# usage: scripts/pack.sh NETLIST LPF OUTDIR
set -euo pipefail
netlist=$1; lpf=$2; out=$3
mkdir -p "$out"

# check every port against the pin and bank plan
echo "pack: checking pins and I/O standards"
python3 scripts/check_pins.py "$netlist" "$lpf"

# pack only, every I/O constrained
echo "pack: nextpnr-ecp5 --pack-only on LFE5U-85F-8 CABGA756"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --pack-only \
  --json "$netlist" --lpf "$lpf" -l "$out/pack.log" -q
grep -A40 "Device utilisation" "$out/pack.log" | grep -E "TRELLIS_IO|DCCA|EHXPLLL|DP16KD|TRELLIS_COMB|TRELLIS_FF|IDDRX2F|ODDRX1F|CLKDIVF|ECLKSYNCB" || {
  echo "pack: no utilisation section in the log" >&2; exit 1; }
echo "pack: passed"
