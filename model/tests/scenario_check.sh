#!/usr/bin/env bash
# Scenario files through the command-line tools
set -euo pipefail
build=${1:?usage: scenario_check.sh BUILD_DIRECTORY}
here=$(cd "$(dirname "$0")" && pwd)
work=$build/cases
mkdir -p "$work"

# predict the hand-worked bounds case
echo "scenario: predicting the bounds case"
"$build/sheave_predict" "$here/cases/bounds.scn" "$work/bounds.prediction"
if ! diff -u "$here/cases/bounds.expected" "$work/bounds.prediction"; then
    echo "scenario: FAIL bounds case differs from the hand-worked prediction"
    exit 1
fi

# generate a short run and predict it again from its file
echo "scenario: generating a short run with a drop-out"
"$build/sheave_gen" --seed 5 --run-us 20 300 --end-us 320 --singles-all 2 --pair 0 9 1 12.5 0.1 \
    --hammer 3 14 4 2.5 --dnl 17 0.5 --narrow 5 --clock 1 0 15 40 --cable 2 3.25 \
    --event 2 dropout 120 10 --reg 0x11 6 --reg 0x40 0x8090 --reg 0x41 0x83E0 --reg 0x12 0x0201 \
    --reg 0x13 0x00000E93 --reg 0x14 0x0F --reg 0x80 400 --reg 0x81 400 --reg 0xA0 0xFFFFFFFE \
    -o "$work/short.scn" --predict "$work/short.direct"
echo "scenario: predicting the short run from its file"
"$build/sheave_predict" "$work/short.scn" "$work/short.prediction"
if ! cmp -s "$work/short.direct" "$work/short.prediction"; then
    echo "scenario: FAIL prediction from the file differs from the direct one"
    exit 1
fi
if ! grep -q '^hist ' "$work/short.prediction" || ! grep -q '^label ' "$work/short.prediction"; then
    echo "scenario: FAIL short run predicts no histogram or label counts"
    exit 1
fi
echo "scenario: pass"
