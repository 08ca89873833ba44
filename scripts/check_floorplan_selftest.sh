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
    grep -q "FAIL lockup latch .* not clocked by its launching flop's uninverted clock" "$folder/broken.log" \
        || { echo "selftest: the check passes a lockup latch on an inverted clock"; exit 1; }
fi
if grep -q "^ok   scan chain heads and tails" "$folder/good.log"; then
    grep -q "FAIL scan chain 0 tail" "$folder/broken.log" && grep -q "FAIL scan chain 1 head" "$folder/broken.log" \
        || { echo "selftest: the check passes a chain end far from its pad"; exit 1; }
fi

# A missing spare, a cluster moved two pitches and a spare flop taken into a chain.
cat > "$folder/break_spares.tcl" <<'EOF'
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set mux [$block findInst spare_2_2_mux0]
$mux setDoNotTouch 0
[[$mux findITerm S] getNet] setDoNotTouch 0
odb::dbInst_destroy $mux
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match spare_3_3_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - 2 * [$core dx] / 6}] $y
    }
}
set flop [$block findInst spare_0_0_flop0]
[[$flop findITerm SCD] getNet] setDoNotTouch 0
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect [[[$block findInst pad_scan_in_0] findITerm p2c] getNet]
write_db $::env(BROKEN_ODB)
EOF
rm -f "$folder/spares.odb"
CHECK_ODB=$good BROKEN_ODB=$folder/spares.odb openroad -exit -no_splash "$folder/break_spares.tcl" > "$folder/break_spares.log" 2>&1 \
    || { echo "selftest: the spare cells could not be broken"; exit 1; }
if CHECK_ODB=$folder/spares.odb run spares; then
    echo "selftest: the check passes a missing spare, a moved cluster and a stitched spare flop"
    exit 1
fi
grep -q "FAIL 1 of .* spare cells missing, first spare_2_2_mux0" "$folder/spares.log" \
    || { echo "selftest: the check passes a missing spare cell"; exit 1; }
grep -q "FAIL spare cluster 3 3 centre .* over one pitch" "$folder/spares.log" \
    || { echo "selftest: the check passes a spare cluster away from its grid point"; exit 1; }
grep -q "FAIL spare spare_0_0_flop0 input SCD is not tied" "$folder/spares.log" \
    || { echo "selftest: the check passes a spare flop on a scan chain"; exit 1; }

if CHECK_ODB=$good ROUTE_LAYERS=Metal2-TopMetal1 run layers; then
    echo "selftest: the check passes signal routing on TopMetal1"
    exit 1
fi
grep -q "FAIL signal routing layers" "$folder/layers.log" || { echo "selftest: the layer setting failed for another reason"; exit 1; }

grep -h "^FAIL" "$folder/broken.log" "$folder/spares.log" "$folder/layers.log"
echo "selftest passed: the check fails on the three bad inputs and passes the real database"
