#!/bin/bash
set -u
good=$1
folder=build/check-routed-work
mkdir -p "$folder"
unset CHECK_SPEF CHECK_CORNER OUTPUT_TRAIL_MAX OUTPUT_TRAIL_MIN
run() {
    openroad -exit -no_splash scripts/check_routed.tcl > "$folder/$1.log" 2>&1
}

CHECK_ODB=$good run good || { echo "selftest: the check fails on the real database"; exit 1; }
grep -q "^note .*parasitics extracted" "$folder/good.log" || { echo "selftest: the real database was not extracted"; exit 1; }

rm -f "$folder/long_scan.odb" "$folder/high.odb" "$folder/unrouted.odb"
CHECK_ODB=$good LONG_ODB=$folder/long_scan.odb HIGH_ODB=$folder/high.odb UNROUTED_ODB=$folder/unrouted.odb \
    openroad -exit -no_splash scripts/break_routed.tcl > "$folder/break.log" 2>&1 \
    || { echo "selftest: the database could not be broken"; exit 1; }

if CHECK_ODB=$folder/long_scan.odb SRAM_CLOCK_EARLY=3.0 OUTPUT_TRAIL_MAX=0.01 OUTPUT_TRAIL_MIN=5.0 run broken; then
    echo "selftest: the check passes long scan nets, a 3 ns SRAM clock lead and impossible output limits"
    exit 1
fi
for reason in "FAIL scan nets .* 5% or more" "FAIL .* SRAM clocks .* target 3.00" \
        "FAIL .* trail out_clk by at most .* limit 0.010" "FAIL .* trail out_clk by at least .* limit 5.000"; do
    grep -q "$reason" "$folder/broken.log" || { echo "selftest: no '$reason' on the broken database"; exit 1; }
done

if CHECK_ODB=$folder/high.odb run high; then
    echo "selftest: the check passes a signal wire on TopMetal1"
    exit 1
fi
grep -q "FAIL .* wire above Metal5" "$folder/high.log" || { echo "selftest: the TopMetal1 wire failed for another reason"; exit 1; }

if CHECK_ODB=$folder/unrouted.odb run unrouted; then
    echo "selftest: the check passes a database without routing"
    exit 1
fi
grep -q "FAIL no detailed routing" "$folder/unrouted.log" || { echo "selftest: the unrouted database failed for another reason"; exit 1; }

grep -h "^FAIL" "$folder/broken.log" "$folder/high.log" "$folder/unrouted.log"
echo "selftest passed: the check fails on each bad input and passes the real database"
