#!/usr/bin/env python3
"""Revision B's netlist change, derived from the patched copy's synthesis.

Reads the ECO's targets (eco/revb.eco), the patched copy's synthesized netlist and the cell LEFs, and writes a
Tcl plan for flow/revb_eco.tcl. Each target names a pin of a register that the patch changes:

    replace INSTANCE PIN         the pin's logic cone in the patched netlist replaces the one in the layout
    or      INSTANCE PIN NET     the cone of NET in the patched netlist is OR'ed into what drives the pin now

A cone is walked back from its net through combinational cells until it reaches the output of a register, a
latch, a clock gate, a macro or a pad, or a constant; those are its cut points, which the layout has under the
same instance names. Buffers are left out, their output nets standing for their inputs. The plan lists the cone's cells (renamed revb_*), its nets and its cut points. The script
stops on a target, net or master that it cannot find, and on a cut point that is not an instance's output.

    revb_cones.py TARGETS NETLIST PLAN LEF [LEF ...]
"""
import re
import sys

BUFFER_MASTERS = re.compile(r"^sg13g2_buf_\d+$")
STOP_MASTERS = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|sg13g2_IOPad|RM_IHPSG13)")


def fail(message):
    raise SystemExit(f"revb_cones: {message}")


def lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pin = fields[1], None
                    outputs.setdefault(macro, set())
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    if not outputs:
        fail("no MACRO in the LEFs")
    return outputs


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL)
    if not module:
        fail(f"{path} has no module")
    body = re.sub(r"/\*.*?\*/", "", module.group(0), flags=re.DOTALL)
    insts = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for match in pattern.finditer(body):
        master, name, ports = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", ports):
            pins[pin.group(1)] = unescape(pin.group(2).strip())
        insts[name] = (master, pins)
    assigns = {}
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.MULTILINE):
        assigns[unescape(match.group(1).strip())] = unescape(match.group(2).strip())
    if not insts:
        fail(f"{path} has no instances")
    return insts, assigns


def main():
    if len(sys.argv) < 5:
        fail("usage: revb_cones.py TARGETS NETLIST PLAN LEF [LEF ...]")
    targets_path, netlist_path, plan_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    outputs = lef_outputs(lefs)
    insts, assigns = read_netlist(netlist_path)
    drivers = {}
    for name, (master, pins) in insts.items():
        if master not in outputs:
            fail(f"{netlist_path}: master {master} of {name} is in no LEF")
        for pin, net in pins.items():
            if pin in outputs[master]:
                if net in drivers:
                    fail(f"{netlist_path}: net {net} has two drivers")
                drivers[net] = (name, pin)

    targets = []
    for number, line in enumerate(open(targets_path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "replace" and len(fields) == 3:
            targets.append(fields)
        elif fields[0] == "or" and len(fields) == 4:
            targets.append(fields)
        else:
            fail(f"{targets_path}:{number}: not a target: {line.strip()}")
    if not targets:
        fail(f"{targets_path} names no target")

    cone_cells = {}
    buffered = {}
    cuts = {}
    constants = {}

    def resolve(net):
        seen = set()
        while (net in assigns and net not in drivers) or net in buffered:
            if net in buffered:
                net = buffered[net]
                continue
            if net in seen:
                fail(f"assign loop at {net}")
            seen.add(net)
            net = assigns[net]
        return net

    def walk(net):
        net = resolve(net)
        if re.fullmatch(r"1'b[01]", net):
            constants[net] = net[-1]
            return net
        if net in cuts or net in cone_cells:
            return net
        if net in buffered:
            return buffered[net]
        if net not in drivers:
            fail(f"net {net} has no driver in {netlist_path}")
        inst, pin = drivers[net]
        master, pins = insts[inst]
        if STOP_MASTERS.match(master):
            cuts[net] = (inst, pin)
            return net
        if BUFFER_MASTERS.match(master):
            # A buffer changes no function: its output net stands for its input's in the plan.
            buffered[net] = walk(pins["A"])
            return buffered[net]
        cone_cells[net] = inst
        for other_pin, other_net in pins.items():
            if other_pin not in outputs[master]:
                walk(other_net)
        return net

    roots = []
    for target in targets:
        kind, inst, pin = target[:3]
        if inst not in insts:
            fail(f"target instance {inst} is not in {netlist_path}")
        if pin not in insts[inst][1]:
            fail(f"target {inst} has no pin {pin} in {netlist_path}")
        net = target[3] if kind == "or" else insts[inst][1][pin]
        if kind == "or" and resolve(net) not in drivers:
            fail(f"net {net} of target {inst}/{pin} has no driver in {netlist_path}")
        roots.append((kind, inst, pin, walk(net)))

    def tcl(word):
        return "{" + word + "}"

    with open(plan_path, "w") as plan:
        plan.write("# Generated by eco/revb_cones.py from the patched synthesis netlist; do not edit.\n")
        plan.write(f"# {len(cone_cells)} cone cells, {len(cuts)} cut points, {len(roots)} targets\n")
        plan.write("set revb_cells {\n")
        for net, inst in sorted(cone_cells.items(), key=lambda item: item[1]):
            master, pins = insts[inst]
            connections = " ".join(f"{pin} {tcl(resolve(pins[pin]))}" for pin in sorted(pins))
            plan.write(f"    {{{tcl(inst)} {master} {{{connections}}}}}\n")
        plan.write("}\nset revb_cuts {\n")
        for net, (inst, pin) in sorted(cuts.items()):
            plan.write(f"    {{{tcl(net)} {tcl(inst)} {pin}}}\n")
        plan.write("}\nset revb_constants {\n")
        for net, value in sorted(constants.items()):
            plan.write(f"    {{{tcl(net)} {value}}}\n")
        plan.write("}\nset revb_targets {\n")
        for kind, inst, pin, net in roots:
            plan.write(f"    {{{kind} {tcl(inst)} {pin} {tcl(net)}}}\n")
        plan.write("}\n")
    print(f"revb_cones: {len(cone_cells)} cone cells, {len(cuts)} cut points, {len(constants)} constants, "
          f"{len(roots)} targets -> {plan_path}")


if __name__ == "__main__":
    main()
