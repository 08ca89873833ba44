#!/bin/bash
set -u
good=$1
folder=$(dirname "$good")/selftest
mkdir -p "$folder"
cp "$(dirname "$good")/floorplan.rpt" "$folder/"
run() {
    openroad -exit -no_splash scripts/check_floorplan.tcl > "$folder/$1.log" 2>&1
}

CHECK_ODB=$good run good || { echo "selftest: the check fails on the real database"; exit 1; }

rm -f "$folder/placed.odb"
CHECK_ODB=$good BROKEN_ODB=$folder/placed.odb openroad -exit -no_splash scripts/break_floorplan.tcl > "$folder/break.log" 2>&1 \
    || { echo "selftest: the database could not be broken"; exit 1; }
if CHECK_ODB=$folder/placed.odb run broken; then
    echo "selftest: the check passes a turned macro, a missing keep-out, a unit on the far side and an off-grid blockage"
    exit 1
fi
grep -q "FAIL macro .* is R90" "$folder/broken.log" && grep -q "FAIL keep-out .* has no hard placement blockage" "$folder/broken.log" \
    || { echo "selftest: the broken database failed for another reason"; exit 1; }
grep -q "FAIL fold unit b15: .* on the pin side" "$folder/broken.log" \
    || { echo "selftest: the check passes a fold unit moved to the far side of its macro"; exit 1; }
grep -q "FAIL .* obstruction coordinates off the 5 nm grid" "$folder/broken.log" \
    || { echo "selftest: the check passes a blockage off the manufacturing grid"; exit 1; }
if grep -q "^ok   six scan chains" "$folder/good.log"; then
    grep -q "FAIL chain .* without a lockup latch" "$folder/broken.log" && grep -q "FAIL chain .* leaves synchronizer first stage" "$folder/broken.log" \
        || { echo "selftest: the check passes a bypassed lockup latch or a split synchronizer"; exit 1; }
fi
if grep -q "^ok   scan chain heads and tails" "$folder/good.log"; then
    grep -q "FAIL scan chain 0 tail" "$folder/broken.log" && grep -q "FAIL scan chain 1 head" "$folder/broken.log" \
        || { echo "selftest: the check passes a chain end far from its pad"; exit 1; }
fi

if CHECK_ODB=$good ROUTE_LAYERS=Metal2-TopMetal1 run layers; then
    echo "selftest: the check passes signal routing on TopMetal1"
    exit 1
fi
grep -q "FAIL signal routing layers" "$folder/layers.log" || { echo "selftest: the layer setting failed for another reason"; exit 1; }

grep -h "^FAIL" "$folder/broken.log" "$folder/layers.log"
echo "selftest passed: the check fails on both bad inputs and passes the real database"
