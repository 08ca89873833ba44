#!/usr/bin/env python3
"""Proves that listed registers' next-state functions are the same in two gate netlists, on decision diagrams.

Revision B's own proof for the registers that sign-off's equiv check leaves undecided (signoff/pending): the record
checksum byte, whose XOR trees the patched copy's synthesis builds differently from revision A's synthesis, which
the layout keeps. A parity function has a decision diagram of linear size in any variable order, where a SAT
search on two differently grouped XOR trees of 75 bytes finds no shared internal points and runs out of conflicts.

For each register in REGISTERS (one instance name per line, '#' starts a comment) the cone behind its D pin is
walked in both netlists back to the outputs of registers, latches, clock gates, macros and pads, to undriven nets
and to constants. Those cut points are matched by instance and pin name (a Q_N output is the inverse of its
register's Q); a cut point that only one cone reads is a free input of the other, so the functions must agree for
each of its values. Both cones are written out as modules over
the same cut points, with the cells' functions from the Liberty file; Yosys builds their miter, and ABC collapses
it into decision diagrams (collapse) and then proves that no input sets its output (sat). The check fails on
anything else: a register or cell that it cannot find, a cell without a function, a tool error or time-out, and
an answer that it cannot read.

    cone_equiv.py [--selftest] REGISTERS GOLD GATE LIBERTY WORKDIR

GOLD is the reference (files.synth), GATE the final netlist. With --selftest the gate cone of the first register
is inverted, and the proof must fail.
"""
import os
import re
import subprocess
import sys
import time

import revb_cone_check as netlists

CONSTANT = re.compile(r"^(\d+)'[bh]([01])$")
TIMEOUT = 1800


def fail(message):
    raise SystemExit(f"cone_equiv: FAIL: {message}")


def resolve(netlist, net):
    _, drivers, aliases = netlist
    hops = 0
    while net in aliases and net not in drivers and hops < 100:
        net = aliases[net]
        hops += 1
    return net


def cut_point(netlist, net):
    """(variable, inverted) for a net that ends a cone, or None where a combinational cell drives it."""
    cells, drivers, _ = netlist
    constant = CONSTANT.match(net)
    if constant:
        return ("const", constant.group(2) == "1")
    if net not in drivers:
        return (f"net:{net}", False)
    name, pin = drivers[net]
    master, _ = cells[name]
    if not netlists.STOP_MASTERS.match(master):
        return None
    if pin == "Q_N":
        return (f"{name}/Q", True)
    return (f"{name}/{pin}", False)


def cone(netlist, registers):
    """The combinational cells behind the registers' D pins, the cut points, and the D nets."""
    cells, _, _ = netlist
    heads = []
    for register in registers:
        if register not in cells:
            fail(f"no register {register}")
        master, pins = cells[register]
        if "D" not in pins:
            fail(f"{register} ({master}) has no D pin")
        heads.append(resolve(netlist, pins["D"]))
    inner = {}
    ends = {}
    stack = list(heads)
    seen = set()
    while stack:
        net = resolve(netlist, stack.pop())
        if net in seen:
            continue
        seen.add(net)
        end = cut_point(netlist, net)
        if end is not None:
            ends[net] = end
            continue
        name, _ = netlist[1][net]
        master, pins = cells[name]
        inner[name] = (master, pins)
        for pin, pin_net in pins.items():
            if pin not in netlists.OUTPUT_PINS:
                stack.append(pin_net)
    return inner, ends, heads


def write_module(out, module, netlist, inner, ends, heads, variables, invert_first):
    names = {}

    def wire(net):
        net = resolve(netlist, net)
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    lines = []
    for name, (master, pins) in sorted(inner.items()):
        ports = ", ".join(f".{pin}({wire(net)})" for pin, net in sorted(pins.items()) if net)
        lines.append(f"  {master} c{len(lines)} ({ports});")
    for net, (variable, inverted) in sorted(ends.items()):
        if variable == "const":
            lines.append(f"  assign {wire(net)} = 1'b{int(inverted)};")
        else:
            lines.append(f"  assign {wire(net)} = {'~' if inverted else ''}v[{variables[variable]}];")
    for index, net in enumerate(heads):
        invert = "~" if invert_first and index == 0 else ""
        lines.append(f"  assign d[{index}] = {invert}{wire(net)};")
    out.write(f"module {module} (input [{len(variables) - 1}:0] v, output [{len(heads) - 1}:0] d);\n")
    for name in sorted(names.values(), key=lambda text: int(text[1:])):
        out.write(f"  wire {name};\n")
    out.write("\n".join(lines) + "\nendmodule\n\n")


def run(command, log_path):
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError as error:
        fail(f"cannot run {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {TIMEOUT} s")
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} exited {result.returncode} (see {log_path})")
    return result.stdout, time.time() - start


def prove(registers, gold_path, gate_path, liberty, workdir, invert_first):
    os.makedirs(workdir, exist_ok=True)
    gold = netlists.read_netlist(gold_path)
    gate = netlists.read_netlist(gate_path)
    gold_cone = cone(gold, registers)
    gate_cone = cone(gate, registers)
    gold_vars = {v for v, _ in gold_cone[1].values() if v != "const"}
    gate_vars = {v for v, _ in gate_cone[1].values() if v != "const"}
    # A point that only one cone reads is a free input of the other: the functions must still agree on every value.
    one_sided = sorted(gold_vars ^ gate_vars)
    variables = {name: index for index, name in enumerate(sorted(gold_vars | gate_vars))}
    cones_v = os.path.join(workdir, "cones.v")
    with open(cones_v, "w") as out:
        out.write("// Generated by scripts/cone_equiv.py: the next-state cones of the listed registers over their\n")
        out.write("// shared cut points (v), from the reference (gold) and the final netlist (gate).\n")
        for index, name in sorted((index, name) for name, index in variables.items()):
            out.write(f"// v[{index}] = {name}\n")
        for index, register in enumerate(registers):
            out.write(f"// d[{index}] = {register}/D\n")
        write_module(out, "gold", gold, *gold_cone, variables, False)
        write_module(out, "gate", gate, *gate_cone, variables, invert_first)
    aig = os.path.join(workdir, "miter.aig")
    script = "; ".join([
        f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}",
        f"read_verilog {cones_v}",
        "hierarchy -check",
        "flatten gold gate",
        "miter -equiv -flatten gold gate miter",
        "hierarchy -top miter",
        "opt_clean",
        "select -assert-none miter/t:$_DFF* miter/t:$_SDFF* miter/t:$_DLATCH* miter/t:$dff miter/t:$adff",
        "techmap; opt -fast; aigmap",
        f"write_aiger {aig}",
    ])
    yosys_log = os.path.join(workdir, "yosys.log")
    run(["yosys", "-q", "-p", script], yosys_log)
    # The miter's only free bits must be the cut points: a cell without a function would add its outputs.
    free = re.search(r"Treating a total of (\d+) undriven bits", open(yosys_log).read())
    if not free or int(free.group(1)) != len(variables):
        fail(f"the miter has {free.group(1) if free else 'no count of'} free bits for {len(variables)} cut points "
             f"(see {yosys_log})")
    stdout, seconds = run(["yosys-abc", "-c", f"read_aiger {aig}; print_stats; collapse; print_stats; strash; sat -v"],
                          os.path.join(workdir, "abc.log"))
    if "UNSATISFIABLE" in stdout:
        verdict = True
    elif "SATISFIABLE" in stdout:
        verdict = False
    else:
        fail(f"ABC's answer has no SAT verdict (see {workdir}/abc.log)")
    gold_cells, gate_cells = len(gold_cone[0]), len(gate_cone[0])
    print(f"cone_equiv: {len(registers)} registers, {len(variables)} cut points ({len(one_sided)} read by one cone "
          f"only: {', '.join(one_sided[:3]) or 'none'}), {gold_cells} cells in {gold_path}, {gate_cells} in {gate_path}; "
          f"decision diagrams and SAT in {seconds:.1f} s")
    return verdict


def main():
    args = sys.argv[1:]
    test = args[:1] == ["--selftest"]
    if test:
        args = args[1:]
    if len(args) != 5:
        fail("usage: cone_equiv.py [--selftest] REGISTERS GOLD GATE LIBERTY WORKDIR")
    registers_file, gold, gate, liberty, workdir = args
    try:
        registers = [line.split("#")[0].strip() for line in open(registers_file)]
    except OSError as error:
        fail(f"cannot read {registers_file}: {error}")
    registers = [name for name in registers if name]
    if not registers:
        fail(f"{registers_file} lists no register")
    if not os.path.isfile(liberty):
        fail(f"no Liberty file {liberty}")
    equal = prove(registers, gold, gate, liberty, workdir, test)
    if test:
        if equal:
            fail("selftest: the proof passed with the gate cone of the first register inverted")
        print(f"cone_equiv: selftest PASS: the proof fails with {registers[0]}'s gate cone inverted")
        return
    if not equal:
        fail(f"a register's next state differs between the netlists (the miter is satisfiable; {workdir}/abc.log)")
    print(f"cone_equiv: PASS: {len(registers)} registers' next states are equal in both netlists")


if __name__ == "__main__":
    main()
