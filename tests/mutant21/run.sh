#!/bin/sh
# Mutant 21 (clock root step counter, bit 3 held at 1 while not moving) against the clock root:
# the proof must pass, and the same mutation on the moving arm must fail.
set -e
cd "$(dirname "$0")"
mkdir -p build
yosys -q -l build/mutant.log mutant.ys
sby -f -d build/mutant prove.sby > build/mutant_sby.log 2>&1 || { echo "mutant 21: proof did not pass"; tail -3 build/mutant_sby.log; exit 1; }
echo "mutant 21: equivalent at the clock root's ports (PDR)"
yosys -q -l build/moved.log moved.ys
if sby -f -d build/moved prove.sby > build/moved_sby.log 2>&1; then
    echo "the mutation on the moving arm passed the proof, which it must not"; exit 1
fi
echo "the mutation on the moving arm fails the proof, as it must"
