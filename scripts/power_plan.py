#!/usr/bin/env python3
"""Register and clock-tree power by unit from a sign-off power report, for the clock gating plan."""
import argparse
import collections
import csv
import re
import sys

# UNITS
# Each unit: its label, the register names it holds (first match wins), the register output whose duty on the
# workload is the enable's, and whether the enable is that output's complement. Synthesis names a register after
# the net it drives, so the phase counters appear as fold_addr, and it encodes the CRT combiner's states one-hot
# with state_q[0] high outside IDLE. Registers of no unit are counted
# under "other, free".
UNITS = [
    ("Fold S4 to S8 data, A units", r"u_core\.u_fold_a\d+\.(sample_s[45]|addr_s[45]|capture_q|write[123]_(addr|data)_q)", "u_core.fold_a_s2", False,
     "read enable, S4 and write valid bits"),
    ("Fold S4 to S8 data, B units", r"u_core\.u_fold_b\d+\.(sample_s[45]|addr_s[45]|capture_q|write[123]_(addr|data)_q)", "u_core.fold_b_s2", False,
     "read enable, S4 and write valid bits"),
    ("Fold phase counters", r"u_core\.u_fold_[ab]\d+\.(phase_q|fold_addr)", "u_core.carry_a_s2", False, "carry"),
    ("MBIST collars", r"u_core\.u_fold_[ab]\d+\.u_collar\.", "u_core.bist_en", False,
     "BIST_EN, clear, shift and the compare pipeline"),
    ("Clock correlators", r"u_core\.(sum_[iqp]_[ab]|count_[ab])\[", "u_core.fold_a_s2", False, "fold or start at S2"),
    ("Record register", r"u_core\.rec_data\[", "u_core.rec_valid", False, "record load"),
    ("Result transmitter record, free (60 MHz)", r"u_core\.u_result_tx\.(record_q|byte_count_q)", None, False, ""),
    ("CRT combiner", r"u_core\.(u_crt\.|peak_shifts|delta\[|tau\[|residues|dl_capture|ul_capture)", "u_core.u_crt.state_q[0]", False,
     "state not IDLE, or a start"),
    ("MBIST controller and status", r"u_core\.(u_mbist_ctrl\.|mbist_status\[|bist_addr\[)", "u_core.bist_en", False,
     "controller busy, status load"),
    ("Configuration registers", r"u_core\.(u_cfg_regs\.|int_length\[|int_gap\[)", "u_core.u_cfg_decoder.wr_valid", False,
     "register write or commit"),
    ("Downlink and uplink NCOs, free", r"u_core\.(u_dl_nco_[ab]|u_ul_nco|chip_[ab]_s1|bin_[ab]_s)", None, False, ""),
    ("Post-correlator control, and lanes with their own gates", r"u_core\.(u_post_corr|mem_addr)", None, False, ""),
    ("Fold valid and bypass flags, free", r"u_core\.u_fold_[ab]\d+\.", None, False, ""),
]
REGISTER_CELLS = re.compile(r"sg13g2_(s?dfrbp|dllr|dlhq|dfrbpq)")
LEAF_BUFFER = re.compile(r"clkbuf_leaf_|clock_lone_|clock_gate_out_")
# Registers clocked at 60 MHz save half as much per idle cycle.
HALF_RATE = re.compile(r"u_core\.u_result_tx\.|u_core\.u_ul_nco\.|u_core\.u_ul_codegen\.")


def read_netlist(path):
    """Instance name, cell and CLK (or the buffer's X) net of each instance that has one."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)", pins))
        cells[name] = (cell, {pin: net.lstrip("\\") for pin, net in connections.items()})
    if not cells:
        sys.exit(f"power_plan: no cell read from {path}")
    return cells


def read_power(path):
    power = {}
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for field in ("instance", "internal_w", "switching_w", "total_w"):
            if field not in rows.fieldnames:
                sys.exit(f"power_plan: {path} has no column {field}")
        for row in rows:
            power[row["instance"]] = float(row["total_w"])
    if not power:
        sys.exit(f"power_plan: {path} is empty")
    return power


def read_duties(path):
    duties = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        # The file ends with the loop that applies the table.
        if line.startswith("foreach {objects setter}"):
            break
        match = pattern.match(line.strip())
        if not match:
            sys.exit(f"power_plan: unparsed line in {path}: {line.strip()[:80]}")
        pin = match.group(1).replace("\\", "")
        duties[pin] = float(match.group(3))
    return duties


def register_duty(duties, register):
    """Duty of a register's output, by its pin name in the netlist, which carries Yosys's cell suffix."""
    for pin, duty in duties.items():
        if pin.endswith(".Q") and (pin.startswith(register + "$") or pin.startswith(register + "[0]$")):
            return duty
    sys.exit(f"power_plan: no activity for the enable register {register}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist of the run")
    parser.add_argument("instances", help="sign-off's power/instances.tsv of that run")
    parser.add_argument("activity", help="sign-off's activity/activity.tcl of that run")
    parser.add_argument("--run", required=True, help="name of the run, printed with the table")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    power = read_power(arguments.instances)
    duties = read_duties(arguments.activity)

    # LEAF BUFFERS BY CLOCK NET
    leaf_of_net = {}
    for name, (cell, pins) in cells.items():
        if LEAF_BUFFER.match(name) and "X" in pins:
            leaf_of_net[pins["X"]] = name

    # REGISTERS BY UNIT
    units = collections.OrderedDict((label, {"registers": 0, "register_w": 0.0, "leaves": collections.Counter(),
                                             "half": 0}) for label, *_ in UNITS)
    units["Other, free"] = {"registers": 0, "register_w": 0.0, "leaves": collections.Counter(), "half": 0}
    leaf_sinks = collections.Counter()
    for name, (cell, pins) in cells.items():
        if not REGISTER_CELLS.match(cell):
            continue
        label = next((label for label, pattern, *_ in UNITS if re.match(pattern, name)), "Other, free")
        unit = units[label]
        unit["registers"] += 1
        unit["register_w"] += power.get(name, 0.0)
        unit["half"] += bool(HALF_RATE.match(name))
        leaf = leaf_of_net.get(pins.get("CLK", ""))
        if leaf:
            unit["leaves"][leaf] += 1
            leaf_sinks[leaf] += 1

    tree_w = sum(watts for name, watts in power.items() if name.startswith(("clkbuf_", "clkload", "clock_")))
    total_w = sum(power.values())

    # TABLE
    print(f".. Generated by scripts/power_plan.py from {arguments.run}.\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit\n     - Registers\n     - Register power (mW)\n     - Leaf clock power (mW)\n"
          "     - Enable\n     - Active fraction\n     - Saving (mW)")
    saving_total = 0.0
    for label, pattern, enable, inverted, enable_text in UNITS + [("Other, free", None, None, False, "")]:
        unit = units[label]
        leaf_w = sum(power.get(leaf, 0.0) * count / leaf_sinks[leaf] for leaf, count in unit["leaves"].items())
        if enable:
            duty = register_duty(duties, enable)
            duty = 1.0 - duty if inverted else duty
            saving = (1.0 - duty) * (unit["register_w"] + leaf_w)
            saving_total += saving
            duty_text, saving_text = f"{duty:.3f}", f"{saving * 1e3:.2f}"
        else:
            duty_text, saving_text = "", ""
        print(f"   * - {label}\n     - {unit['registers']:,}\n     - {unit['register_w'] * 1e3:.2f}\n"
              f"     - {leaf_w * 1e3:.2f}\n     - {enable_text}\n     - {duty_text}\n     - {saving_text}")
    print(f"\nTotal {total_w * 1e3:.2f} mW, clock tree {tree_w * 1e3:.2f} mW, "
          f"expected saving from the gates {saving_total * 1e3:.2f} mW.")


if __name__ == "__main__":
    main()
