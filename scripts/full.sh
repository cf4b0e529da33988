#!/usr/bin/env bash
# Full-size runs: unit timing and four seeds of the whole design
# usage: scripts/full.sh OUTDIR NETLIST
set -uo pipefail
out=$1
netlist=$2
lpf=constraints/sheave.lpf
seeds=${SEEDS:-"1 2 3 4"}
mkdir -p "$out"
export TMPDIR=/tmp
status=0

# router2 doubles its weight on shared wires after every pass by default, and
# on this design nets then detour so far after about 20 passes that overuse
# grows again, so the weight rises more slowly
python3 scripts/route_settings.py "$netlist" "$out/routing_input.json" router2/currCongWeightMult=1.3 || exit 1

# place and route the whole design, one seed a core, started first as it takes longest
echo "full: place and route of the whole design, seeds $seeds"
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  ( start=$(date +%s)
    timeout "${ROUTE_LIMIT:-4h}" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --router router2 --seed "$seed" \
      --json "$out/routing_input.json" --lpf "$lpf" --pre-place scripts/floorplan.py --timing-allow-fail \
      --report "$out/seed$seed/report.json" --write "$out/seed$seed/routed.json" \
      --textcfg "$out/seed$seed/sheave_top.config" -l "$out/seed$seed/pnr.log" -q
    echo "nextpnr exit $? after $(( $(date +%s) - start )) s" > "$out/seed$seed/done.txt" ) &
done

# time every unit alone, side by side
echo "full: out-of-context timing of every unit"
while IFS=$'\t' read -r unit top freq files; do
  case "$unit" in ''|\#*) continue ;; esac
  scripts/ooc.sh "$top" "$freq" "$out/ooc/$unit" -- rtl/common/sheave_pkg.sv $files > "$out/ooc-$unit.txt" 2>&1 &
done < scripts/units.tsv

# wait for the units and every seed
wait
for result in "$out"/ooc-*.txt; do
  echo "== $(basename "$result" .txt)"; cat "$result"
  grep -q "MISSED\|Error\|error:" "$result" && status=1
done

# check timing, crossings and the bitstream of every seed
for seed in $seeds; do
  echo "== seed $seed: $(cat "$out/seed$seed/done.txt")"
  python3 scripts/timing_check.py "$out/seed$seed/report.json" || status=1
  grep -A30 "Device utilisation" "$out/seed$seed/pnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL" || status=1
  python3 scripts/placement_png.py "$out/seed$seed/routed.json" "$out/seed$seed/placement.png" || status=1
  ecppack --compress "$out/seed$seed/sheave_top.config" "$out/seed$seed/sheave_top.bit" && echo "bitstream packed" || status=1
done
exit $status
