#!/usr/bin/env bash
# Full-size runs: unit timing and eight seeds of the whole design
# usage: scripts/full.sh OUTDIR NETLIST
#   SEEDS         seeds to route, "1 2 3 4 5 6 7 8" by default
#   COMMITTED_SEED  the seed the release is built from, 1 by default
#   FULL_DIAGNOSTIC=1  lets nextpnr finish and write its reports on missed timing; such a run
#                    never counts towards the release standard
set -uo pipefail
out=$1
netlist=$2
lpf=constraints/sheave.lpf
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
committed=${COMMITTED_SEED:-1}
mkdir -p "$out"
export TMPDIR=/tmp
status=0

# In diagnostic mode every seed folder, log line and verdict says so.
if [ "${FULL_DIAGNOSTIC:-0}" = 1 ]; then
  mode="full (DIAGNOSTIC, does not count towards the release standard)"
  allow_fail=--timing-allow-fail
  folder=diagnostic-seed
else
  mode=full
  allow_fail=
  folder=seed
fi
say() { echo "$mode: $*"; }

# check the seed list
case " $seeds " in *" $committed "*) ;; *) say "committed seed $committed is not among seeds $seeds"; exit 1 ;; esac
[ "$(wc -w <<< "$seeds")" -ge 2 ] || { say "at least two seeds are needed"; exit 1; }

# check the route limit before any seed starts, because timeout takes a number with one unit
route_limit=${ROUTE_LIMIT:-4h}
timeout "$route_limit" true 2> /dev/null || { say "ROUTE_LIMIT $route_limit is not a timeout interval (such as 150m)"; exit 1; }
nextpnr-ecp5 --version > "$out/nextpnr_version.txt" 2>&1 || { say "nextpnr-ecp5 does not run"; exit 1; }

# Route with router2's alternate weights, which keep the cost of a shared wire at 5 and weigh its
# history by 0.5. A cost that rises each pass (1.15 a pass, added) sends the nets around the
# N-fold unit on ever longer detours once it passes about 30, and the overuse then grows again
# after 25 to 70 passes; a higher fixed cost settles at more overused wires. The fixed cost of 5
# converges slowly, in several hundred passes or more, but without growing again. Each net may
# leave its bounding box by 6 tiles instead of 3, so that the last few nets in the crowded tiles
# find another way.
python3 scripts/route_settings.py "$netlist" "$out/routing_input.json" \
  router2/bbMargin/x=6 router2/bbMargin/y=6 || exit 1

# Place and route the whole design, two threads a seed, started first as it takes longest. The
# placement is for wire length alone (--no-tmdriv), because the timing-driven placement packs the
# link units, banks 2 and 3 and the register unit between the two lower block RAM rows more densely
# than router2 can route. The routing is timing-driven, which nextpnr allows only in a process of
# its own, since one setting drives both: the placed netlist is routed with timing_driven set and
# its clock constraints put back by scripts/route_clocks.py. Router2 writes the overuse of every
# net and tile after each pass, to find what does not route.
say "place and route of the whole design, seeds $seeds, committed seed $committed"
for seed in $seeds; do
  run=$out/$folder$seed
  rm -rf "$run"
  mkdir -p "$run"
  [ -n "$allow_fail" ] && echo "$mode: routed with --timing-allow-fail" > "$run/DIAGNOSTIC.txt"
  ( start=$(date +%s)
    # The placed netlist carries this run's settings, and they take precedence over the routing
    # run's command line, so the router is chosen here.
    # shellcheck disable=SC2086
    timeout "$route_limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --router router2 --router2-alt-weights --no-tmdriv \
      --threads 2 --seed "$seed" \
      --json "$out/routing_input.json" --lpf "$lpf" --pre-place scripts/floorplan.py --no-route \
      --write "$run/placed.json" -l "$run/place.log" -q
    code=$?
    if [ $code = 0 ]; then
      python3 scripts/route_clocks.py "$run/place.log" "$lpf" "$run/clocks.txt" \
        && python3 scripts/route_settings.py "$run/placed.json" "$run/route_input.json" \
             timing_driven=00000000000000000000000000000001 > /dev/null
      code=$?
    fi
    if [ $code = 0 ]; then
      # shellcheck disable=SC2086
      SHEAVE_CLOCKS=$run/clocks.txt timeout "$route_limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --router router2 --router2-alt-weights \
        --threads 2 --seed "$seed" --json "$run/route_input.json" --lpf "$lpf" --no-pack --no-place --pre-route scripts/route_clocks.py $allow_fail \
        --router2-heatmap "$run/heat" --report "$run/report.json" --write "$run/routed.json" --sdf "$run/routed.sdf" \
        --textcfg "$run/sheave_top.config" -l "$run/pnr.log" -q
      code=$?
      grep -q "^Info: Running router2\.\.\.$" "$run/pnr.log" || { echo "$mode: seed $seed was not routed by router2"; code=1; }
    fi
    echo "$code $(( $(date +%s) - start ))" > "$run/done.txt" ) &
done

# time every unit alone, side by side
say "out-of-context timing of every unit"
while IFS=$'\t' read -r unit top freq files; do
  case "$unit" in ''|\#*) continue ;; esac
  ( scripts/ooc.sh "$top" "$freq" "$out/ooc/$unit" -- rtl/common/sheave_pkg.sv $files > "$out/ooc-$unit.txt" 2>&1
    echo "ooc: exit $?" >> "$out/ooc-$unit.txt" ) &
done < scripts/units.tsv

# wait for the units and every seed
wait
for result in "$out"/ooc-*.txt; do
  echo "== $(basename "$result" .txt)"; cat "$result"
  tail -1 "$result" | grep -q "^ooc: exit 0$" || status=1
done

# Check timing, hold and crossings of every seed. Without --timing-allow-fail nextpnr exits 1 on
# a missed clock or a hold violation but still writes the report, the routed netlist and the
# configuration, so every seed is checked and packed. Crossings are judged path by path from the
# endpoint timing of the SDF.
passed=()
for seed in $seeds; do
  run=$out/$folder$seed
  read -r code seconds < "$run/done.txt"
  echo "== $mode: seed $seed: nextpnr exit $code after $seconds s"
  [ "$code" = 124 ] && echo "$mode: seed $seed timed out"
  python3 scripts/sta.py "$run/routed.json" "$run/routed.sdf" "$run/report.json" --json "$run/endpoint_timing.json" \
    > "$run/endpoint_timing.txt" 2>&1
  tail -3 "$run/endpoint_timing.txt" | sed -e "s/^/$mode: seed $seed: /"
  if python3 scripts/timing_check.py "$run/report.json" "$run/pnr.log" "$out/nextpnr_version.txt" \
      --endpoints "$run/endpoint_timing.json" --targets "$run/clocks.txt" 2>&1 \
      | sed -e "s/^/$mode: seed $seed: /" | tee "$run/timing_check.txt"; \
      [ "${PIPESTATUS[0]}" = 0 ] && [ "$code" = 0 ]; then
    passed+=("$seed")
  fi
  grep -A30 "Device utilisation" "$run/pnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL" || status=1
  python3 scripts/placement_png.py "$run/routed.json" "$run/placement.png" | sed -e "s/^/$mode: /"
  [ "${PIPESTATUS[0]}" = 0 ] || status=1
  bitstream=$run/sheave_top${allow_fail:+_diagnostic}.bit
  if ecppack --compress "$run/sheave_top.config" "$bitstream"; then
    say "seed $seed: bitstream packed into $bitstream"
  else
    status=1
  fi
done

# the release standard: every clock and hold met on the committed seed and one other
others=()
for seed in "${passed[@]}"; do [ "$seed" != "$committed" ] && others+=("$seed"); done
say "seeds meeting every clock and hold: ${passed[*]:-none} of $seeds"
case " ${passed[*]} " in
  *" $committed "*) committed_met=1 ;;
  *) committed_met=0 ;;
esac
if [ -n "$allow_fail" ]; then
  say "release standard NOT judged: a diagnostic run does not count"
  status=1
elif [ $committed_met = 1 ] && [ ${#others[@]} -gt 0 ]; then
  say "release standard MET on committed seed $committed and seed ${others[*]}"
else
  say "release standard NOT met (committed seed $committed $([ $committed_met = 1 ] && echo met || echo missed), ${#others[@]} other seeds met)"
  status=1
fi
exit $status
