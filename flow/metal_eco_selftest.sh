#!/bin/bash
set -u
input=$1
folder=$2
mkdir -p "$folder"

run() {
    METAL_ECO_INPUT=$input METAL_ECO_OUT=$folder/$1 ECO_FILE=$folder/$1.tcl METAL_ECO_STOP=edits \
        openroad -exit -no_splash flow/metal_eco.tcl > "$folder/$1.log" 2>&1
}

# GOOD EDIT
# The spare inverter moves to another tie and drives a new net: the edits pass their checks. The ties are
# dont_touch, as flow/spares.tcl leaves them.
cat > "$folder/good.tcl" <<'TCL'
foreach name {spare_0_0_tie_inv0_lo spare_0_0_tie_inv1_lo} {
    [[ord::get_db_block] findNet $name] setDoNotTouch 1
}
connect spare_0_0_inv0 A spare_0_0_tie_inv1_lo
drive spare_0_0_inv0 Y selftest_open
TCL
run good || { echo "selftest: metal_eco fails a good edit ($folder/good.log)"; exit 1; }

# BAD EDITS
cat > "$folder/logic.tcl" <<'TCL'
connect scan_out_gate_0 A spare_0_0_tie_inv1_lo
TCL
cat > "$folder/added.tcl" <<'TCL'
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_inv_2] selftest_inverter
connect spare_0_0_inv0 A spare_0_0_tie_inv1_lo
TCL
cat > "$folder/moved.tcl" <<'TCL'
set spare [[ord::get_db_block] findInst spare_0_0_inv1]
$spare setLocation [expr {[lindex [$spare getLocation] 0] + 480}] [lindex [$spare getLocation] 1]
connect spare_0_0_inv0 A spare_0_0_tie_inv1_lo
TCL
for case in logic added moved; do
    if run $case; then
        echo "selftest: metal_eco passes the $case edit"
        exit 1
    fi
done
grep -q "connect names scan_out_gate_0, which is no spare cell" "$folder/logic.log" \
    || { echo "selftest: the edit on a logic cell failed for another reason"; exit 1; }
grep -q "cells added, removed, moved or resized by the edits, first: {selftest_inverter added" "$folder/added.log" \
    || { echo "selftest: the new cell failed for another reason"; exit 1; }
grep -q "spare_0_0_inv1 changed from" "$folder/moved.log" \
    || { echo "selftest: the moved spare failed for another reason"; exit 1; }

grep -h "metal_eco:" "$folder/logic.log" "$folder/added.log" "$folder/moved.log" | grep -v "^\[" | sort -u
echo "selftest passed: metal_eco refuses a logic cell, a new cell and a moved cell, and passes a spare edit"
