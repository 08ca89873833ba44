#!/bin/bash
# Self-test of flow/split_nets.py on three small SPEFs written here: one net joined whole, the same net with a
# resistor that leaves the pin u3/A apart, and the net cut short. The check must pass the first, fail the second
# with the net named, and stop on the third.
set -u
folder=${1:-/tmp/split_nets_selftest}
mkdir -p "$folder"
cat > "$folder/whole.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "t"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n1
*2 u1
*3 u2
*4 u3

*D_NET *1 0.001
*CONN
*I *2:Y O *D inv
*I *3:A I *D inv
*I *4:A I *D inv
*CAP
1 *1:1 0.0005
2 *1:1 *9:2 0.0001
*RES
1 *2:Y *1:1 10
2 *1:1 *3:A 10
3 *1:1 *4:A 10
*END
SPEF
sed 's/^3 \*1:1 \*4:A 10$/3 *1:7 *4:A 10/' "$folder/whole.spef" > "$folder/split.spef"
sed '/^3 \*1:1 \*4:A 10$/,$d' "$folder/whole.spef" > "$folder/cut.spef"
echo "3 *1:1" >> "$folder/cut.spef"
python3 flow/split_nets.py "$folder/whole.spef" --fail > "$folder/whole.log" 2>&1 \
    || { echo "selftest: split_nets fails a net joined whole"; cat "$folder/whole.log"; exit 1; }
grep -q ": 0 of 1 nets split" "$folder/whole.log" || { echo "selftest: split_nets read the whole net wrongly"; exit 1; }
if python3 flow/split_nets.py "$folder/split.spef" --fail --list "$folder/split.txt" > "$folder/split.log" 2>&1; then
    echo "selftest: split_nets passes a net with a pin apart"; exit 1
fi
grep -qx "n1" "$folder/split.txt" || { echo "selftest: split_nets did not name the split net"; exit 1; }
python3 flow/split_nets.py "$folder/cut.spef" > "$folder/cut.log" 2>&1
[ $? -eq 2 ] || { echo "selftest: split_nets did not stop on a SPEF cut short"; cat "$folder/cut.log"; exit 1; }
echo "split_nets selftest: passes a whole net, fails a split one (n1), stops on a SPEF cut short"
