#!/usr/bin/env python3
"""Revision B: the registers whose next state sign-off's equivalence check left undecided keep revision A's logic.

Sign-off's equiv check proves revision A's final netlist against revision A's synthesis. For the registers listed
in REGISTERS (one name per line, '#' starts a comment), this check shows that nothing between them changed:

  1. the next-state cone of each register in revision B's final netlist is the same as in revision A's final
     netlist: the same cells, masters, pins and net names, back to registers, macros, pads and ports;
  2. the same holds between revision B's synthesis (the patched copy's) and revision A's synthesis;
  3. revision A's sign-off report (REPORT) has its equiv check passed.

Together these carry revision A's proof over to revision B for those registers. The check fails on any difference,
on a register that it cannot find in one of the netlists, on a netlist it cannot read and on a report without a
passed equiv check.

    revb_cone_check.py [--selftest] REGISTERS A_FINAL B_FINAL A_SYNTH B_SYNTH REPORT

With --selftest, the cell that drives the first register's D pin in revision B's final netlist is given another
master in memory, and the check must fail on that.
"""
import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
STOP_MASTERS = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|sg13g2_IOPad|RM_IHPSG13)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    raise SystemExit(f"revb_cone_check: FAIL: {message}")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    cells = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.MULTILINE))
    if len(cells) < 1000:
        fail(f"{path} holds only {len(cells)} cells")
    return cells, drivers, aliases


def cone(netlist, register):
    """The cone behind the register's D pin, as a sorted list of (cell, master, pins) and its end points."""
    cells, drivers, aliases = netlist
    if register not in cells:
        fail(f"no register {register}")
    master, pins = cells[register]
    if "D" not in pins:
        fail(f"{register} ({master}) has no D pin")
    seen_nets = set()
    seen_cells = {}
    ends = set()
    stack = [pins["D"]]
    while stack:
        net = stack.pop()
        hops = 0
        while net in aliases and net not in drivers and hops < 100:
            net = aliases[net]
            hops += 1
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net not in drivers:
            ends.add(("input", net))
            continue
        name, pin = drivers[net]
        master, cell_pins = cells[name]
        if STOP_MASTERS.match(master):
            ends.add(("register", f"{name}/{pin}"))
            continue
        seen_cells[name] = (master, tuple(sorted(cell_pins.items())))
        for cell_pin, cell_net in cell_pins.items():
            if cell_pin not in OUTPUT_PINS:
                stack.append(cell_net)
    return sorted(seen_cells.items()), sorted(ends)


def compare(label, first, second, registers):
    for register in registers:
        one = cone(first, register)
        two = cone(second, register)
        if one != two:
            only_one = set(one[0]) - set(two[0])
            only_two = set(two[0]) - set(one[0])
            fail(f"{label}: the cone of {register} differs ({len(only_one)} cells only in the first, "
                 f"{len(only_two)} only in the second; end points equal: {one[1] == two[1]})")
        print(f"{label}: {register}: {len(one[0])} cells, {len(one[1])} end points, identical")


def selftest(registers, a_final, b_final):
    netlist = read_netlist(b_final)
    cells, drivers, _ = netlist
    name, _ = drivers[cells[registers[0]][1]["D"]]
    master, pins = cells[name]
    cells[name] = (master + "_changed", pins)
    try:
        compare("selftest, final netlists A and B with one master changed", read_netlist(a_final), netlist, registers[:1])
    except SystemExit as failure:
        print(failure)
        print(f"revb_cone_check: selftest PASS: the check failed on {name} changed from {master}")
        return
    fail("selftest: the check passed on a changed netlist")


def main():
    args = sys.argv[1:]
    test = args[:1] == ["--selftest"]
    if test:
        args = args[1:]
    if len(args) != 6:
        fail("usage: revb_cone_check.py [--selftest] REGISTERS A_FINAL B_FINAL A_SYNTH B_SYNTH REPORT")
    registers_file, a_final, b_final, a_synth, b_synth, report = args
    registers = []
    for line in open(registers_file):
        line = line.split("#")[0].strip()
        if line:
            registers.append(line)
    if not registers:
        fail(f"{registers_file} lists no register")
    if test:
        selftest(registers, a_final, b_final)
        return
    compare("final netlists A and B", read_netlist(a_final), read_netlist(b_final), registers)
    compare("syntheses A and B", read_netlist(a_synth), read_netlist(b_synth), registers)
    try:
        equiv = json.load(open(report))["checks"]["equiv"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no equiv check in {report}: {error}")
    if equiv.get("status") != "pass":
        fail(f"revision A's equiv check is {equiv.get('status')} in {report}")
    print(f"revision A's equiv check passed in {report}")
    print(f"revb_cone_check: PASS: {len(registers)} registers keep revision A's proved logic")


if __name__ == "__main__":
    main()
