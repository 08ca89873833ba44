#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SIDES = ("west", "east", "north", "south")


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read_text(path, what):
    need(os.path.isfile(path), f"{what}: no file {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    need(text.strip(), f"{what}: {path} is empty")
    return text


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value, what):
    try:
        result = float(value)
    except (TypeError, ValueError):
        raise Missing(f"{what}: {value!r} is not a number")
    need(math.isfinite(result), f"{what}: {value!r} is not a finite number")
    return result


def grouped(value):
    return f"{value:,}"


def size_text(size):
    if size >= 1 << 20:
        return f"{size / (1 << 20):.1f} MiB"
    if size >= 1 << 10:
        return f"{size / (1 << 10):.1f} KiB"
    return f"{size} B"


# TABLES
class Code(str):
    pass


class Mixed(str):
    def __new__(cls, *parts):
        text = "".join(str(part) for part in parts)
        value = super().__new__(cls, text)
        value.parts = parts
        return value


def escaped(text):
    return re.sub(r"([*_|`\\])", r"\\\1", text)


class Table:
    def __init__(self, key, title, header, rows, notes=()):
        need(rows, f"table {key}: no rows")
        for row in rows:
            need(len(row) == len(header), f"table {key}: row {row} does not match {header}")
        self.key = key
        self.title = title
        self.header = header
        self.rows = [[cell if isinstance(cell, str) else str(cell) for cell in row] for row in rows]
        self.notes = list(notes)

    def text(self, run):
        widths = [max(len(cell) for cell in column) for column in zip(self.header, *self.rows)]
        lines = [f"{self.title} ({run})  [{self.key}]"]
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(self.header, widths)).rstrip())
        lines.append("  ".join("-" * width for width in widths))
        for row in self.rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.extend(self.notes)
        return "\n".join(lines)

    def rst(self, run):
        def cell(value):
            if isinstance(value, Mixed):
                return "".join(cell(part) for part in value.parts)
            if isinstance(value, Code) and value:
                return f"``{value}``"
            return escaped(value)

        lines = [f".. list-table:: {self.title}, {run}", "   :header-rows: 1", ""]
        for row in [self.header] + self.rows:
            for index, value in enumerate(row):
                lines.append(f"   {'*' if index == 0 else ' '} - {cell(value)}".rstrip())
        for note in self.notes:
            lines += ["", escaped(note)]
        return "\n".join(lines)


# CHECKOUT AGAINST THE BUILD
def key_hashes(build):
    hashes = {}
    files = sorted(glob.glob(os.path.join(build, "*.key")))
    need(files, f"build {build} has no stage key files (*.key)")
    for path in files:
        for line in open(path):
            match = re.match(r"^([0-9a-f]{64}) (\S+)$", line.strip())
            if match:
                hashes.setdefault(match.group(2), {}).setdefault(match.group(1), []).append(os.path.basename(path))
    return hashes


def check_checkout(checkout, build, report):
    hashes = key_hashes(build)
    inputs = report["inputs"]
    files = ["flow/common.tcl", "flow/corners.tcl", "flow/floorplan.tcl", "flow/pdn.tcl"]
    files += sorted(os.path.relpath(path, checkout) for path in glob.glob(os.path.join(checkout, "flow/sdc/*.sdc")))
    need("flow/sdc/func.sdc" in files, f"checkout {checkout} has no flow/sdc/func.sdc")
    checked = []
    for name in files:
        path = os.path.join(checkout, name)
        digest = sha256(path)
        recorded = hashes.get(os.path.basename(name), {})
        need(recorded, f"no stage key of {build} records {os.path.basename(name)}")
        need(len(recorded) == 1, f"the stage keys of {build} record {len(recorded)} versions of {os.path.basename(name)}")
        need(digest in recorded, f"{path} differs from the {os.path.basename(name)} that built {build} "
             f"({', '.join(recorded[next(iter(recorded))])}); pass --checkout with the build's checkout")
        if name in inputs:
            need(inputs[name] == digest, f"{path} differs from the {name} that sign-off read")
        checked.append(name)
    return checked


# REPORT
def load_report(signoff):
    path = os.path.join(signoff, "report.json")
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise Missing(f"sign-off report {path} does not parse: {error}")
    for key in ("verdict", "version", "figures", "checks", "inputs"):
        need(key in report, f"sign-off report {path} has no {key!r} section")
    return report


def figure(report, name):
    need(name in report["figures"], f"sign-off report has no figure {name}")
    return number(report["figures"][name], f"sign-off figure {name}")


def check(report, name):
    need(name in report["checks"], f"sign-off report has no check {name!r}")
    result = report["checks"][name]
    need("status" in result and "items" in result, f"sign-off check {name!r} has no status or items")
    return result


def item(report, check_name, item_name):
    for entry in check(report, check_name)["items"]:
        if entry.get("name") == item_name:
            need("text" in entry and "status" in entry, f"sign-off item {check_name}/{item_name} has no text or status")
            return entry
    raise Missing(f"sign-off check {check_name!r} has no item {item_name!r}")


def shown_path(path, within=None):
    """A path as the note shows it: relative to the checkout, never the machine's own folders. A path inside the
    sign-off folder WITHIN (which sign-off writes as an absolute path) is shown under WITHIN as given."""
    if within is not None and os.path.isabs(path):
        inside = os.path.relpath(os.path.realpath(path), os.path.realpath(within))
        need(not inside.startswith(".."), f"{path} is not inside the sign-off folder {within}")
        return os.path.normpath(os.path.join(shown_path(within), inside))
    if os.path.isabs(path):
        relative = os.path.relpath(os.path.abspath(path), os.getcwd())
        need(not relative.startswith(".."), f"{path} is outside the checkout: pass a path inside it (build/ may be a link)")
        return relative
    return os.path.normpath(path)


def run_table(args, report, odb_digest, checked):
    verdicts = {}
    for name in report["checks"]:
        verdicts.setdefault(check(report, name)["status"], []).append(name)
    need("release" in report and "not_run" in report, "sign-off report has no release flag or not_run list")
    summary = ", ".join(f"{status} {len(names)}" for status, names in sorted(verdicts.items()))
    rows = [
        ["Run", args.run],
        ["Build folder", Code(shown_path(args.build))],
        ["Sign-off folder", Code(shown_path(args.signoff))],
        ["Sign-off verdict", f"SIGNOFF {report['verdict']} ({summary}), signoff {report['version']}, release {str(report['release']).lower()}"],
        ["Die", f"{figure(report, 'die_width_um'):,.2f} x {figure(report, 'die_height_um'):,.2f} um"],
        ["Core", f"{figure(report, 'core_width_um'):,.2f} x {figure(report, 'core_height_um'):,.2f} um, "
                 f"{grouped(int(figure(report, 'placed_cells')))} placed cells, {grouped(int(figure(report, 'registers')))} registers"],
        ["final.odb", f"sha256 {odb_digest[:12]}, the database that sign-off read"],
        ["Flow files", f"{len(checked)} flow files of the checkout that ran the script match the build's stage keys"],
    ]
    return Table("run", "Run", ["Item", "Value"], rows)


def signoff_tables(report):
    tables = []

    # Checks not passed
    rows = []
    for name, result in report["checks"].items():
        if result["status"] in ("pass", "n/a"):
            continue
        failing = [f"{entry['name']}: {entry['text']}" for entry in result["items"] if entry.get("status") != "pass"]
        need(failing, f"sign-off check {name!r} is {result['status']} but names no failing item")
        for text in failing:
            rows.append([name, result["status"], text])
    not_applicable = [name for name, result in report["checks"].items() if result["status"] == "n/a"]
    if not rows:
        rows.append(["(none)", "", "every check passed or is not applicable"])
    tables.append(Table("signoff_open", "Sign-off checks not passed", ["Check", "Status", "Item"], rows,
                        [f"Not applicable: {', '.join(not_applicable) or 'none'}. Not run: {', '.join(report['not_run']) or 'none'}."]))

    # Setup and hold per mode and corner
    rows = []
    modes = []
    corners = []
    for name in report["figures"]:
        match = re.match(r"^setup_slack_([a-z]+)_(\w+?)_ns$", name)
        if match and match.group(1) not in modes:
            modes.append(match.group(1))
        if match and match.group(2) not in corners:
            corners.append(match.group(2))
    need(modes and corners, "sign-off report has no setup_slack_<mode>_<corner>_ns figures")
    for mode in modes:
        for corner in corners:
            rows.append([mode, corner, f"{figure(report, f'setup_slack_{mode}_{corner}_ns'):+.3f}",
                         f"{figure(report, f'hold_slack_{mode}_{corner}_ns'):+.3f}"])
    tables.append(Table("slack", "Worst setup and hold slack by mode and corner (ns)",
                        ["Mode", "Corner", "Setup", "Hold"], rows))

    # DRC, LVS and antennas
    drc = check(report, "drc")
    lvs = check(report, "lvs")
    antenna = check(report, "antenna")
    need("seconds" in drc, "sign-off drc check has no run time")
    rows = [
        ["DRC", drc["status"], f"{grouped(int(figure(report, 'drc_violations')))} markers; {item(report, 'drc', 'deck')['text'].split(';')[0]}; {drc['seconds']} s"],
        ["LVS", lvs["status"], item(report, "lvs", "top/georgina")["text"]],
        ["Antenna", antenna["status"], item(report, "antenna", "nets")["text"]],
    ]
    for name in ("gds/wires", "gds/cells"):
        rows.append([f"GDS against database ({name})", item(report, "drc", name)["status"], item(report, "drc", name)["text"]])
    notes = [f"DRC: {note}" for note in drc.get("notes", [])] + [f"Antenna: {note}" for note in antenna.get("notes", [])]
    tables.append(Table("drc_lvs", "DRC, LVS and antenna verdicts", ["Check", "Status", "Result"], rows, notes))

    # Clock checks
    rows = [[entry["name"], entry["status"], entry["text"]] for entry in check(report, "clocks")["items"]
            if re.match(r"^\w+/(func|capture)\b", entry["name"])]
    need(rows, "sign-off clocks check has no func or capture item")
    tables.append(Table("signoff_clocks", "Sign-off clock checks, func and capture", ["Item", "Status", "Result"], rows))
    return tables


# POWER AND DROP
def power_tables(report, signoff):
    total = figure(report, "power_mw")
    parts = [
        ("Standard cells, clock tree", "clock_power_mw"),
        ("Standard cells, sequential", "sequential_power_mw"),
        ("Standard cells, combinational", "combinational_power_mw"),
        ("SRAM macros", "macro_power_mw"),
        ("Pad cells", "pad_power_mw"),
    ]
    rows = [["Total", f"{total:.2f}", "100.0%"]]
    split = 0.0
    for label, name in parts:
        value = figure(report, name)
        split += value
        rows.append([label, f"{value:.2f}", f"{100 * value / total:.1f}%"])
    for label, name in (("Internal", "internal_power_mw"), ("Switching", "switching_power_mw"), ("Leakage", "leakage_power_mw")):
        value = figure(report, name)
        rows.append([label, f"{value:.3f}", f"{100 * value / total:.1f}%"])
    need(abs(split - total) <= 0.005 * total, f"the power split adds up to {split:.3f} mW, not the total {total:.3f} mW")

    instances = os.path.join(signoff, "power", "instances.tsv")
    lines = read_text(instances, "power by instance").splitlines()
    need(lines[0].split("\t")[-1] == "total_w", f"{instances}: unknown header {lines[0]!r}")
    summed = sum(number(line.split("\t")[-1], f"{instances} line {index + 2}") for index, line in enumerate(lines[1:]))
    need(abs(summed * 1e3 - total) <= 0.005 * total, f"{instances} adds up to {summed * 1e3:.3f} mW, not {total:.3f} mW")

    run = item(report, "power", "total")["text"]
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", run)
    need(match, f"power total item {run!r} names no run, mode and corner")
    annotated = item(report, "power", "annotated")["text"]
    notes = [f"Activity of {match.group(1)} ({figure(report, 'workload_ns') / 1000:.1f} us), mode {match.group(2)}, "
             f"corner {match.group(3)}. Annotated pins: {annotated}. "
             f"{len(lines) - 1:,} instances in power/instances.tsv add up to {summed * 1e3:.2f} mW."]
    notes += [f"Sign-off note: {note}" for note in check(report, "power").get("notes", [])]
    tables = [Table("power", "Power on the workload (mW)", ["Part", "Power", "Share"], rows, notes)]

    rows = []
    drop = check(report, "ir")
    for entry in drop["items"]:
        match = re.match(r"^drop/(\S+)$", entry["name"])
        if not match:
            continue
        net = match.group(1)
        text = entry["text"]
        parsed = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$", text)
        need(parsed, f"drop item {entry['name']} does not parse: {text!r}")
        log = read_text(os.path.join(signoff, "ir", f"{net}.log"), f"drop analysis of {net}")
        values = {}
        for label in ("Supply voltage", "Worstcase IR drop", "Percentage drop", "Total power"):
            found = re.search(rf"^{label}\s*:\s*(\S+)", log, re.MULTILINE)
            need(found, f"ir/{net}.log has no '{label}' line")
            values[label] = number(found.group(1), f"ir/{net}.log {label}")
        need("SCRIPT FINISHED" in log, f"ir/{net}.log did not finish")
        percent = number(parsed.group(1), "drop percent")
        need(abs(percent - values["Percentage drop"]) < 0.01, f"ir/{net}.log gives {values['Percentage drop']} %, the report {percent} %")
        rows.append([net, entry["status"], f"{values['Worstcase IR drop'] * 1e3:.1f}", f"{percent:.3f}%", f"{parsed.group(2)}%",
                     Mixed(Code(parsed.group(4)), f" at ({parsed.group(5)}, {parsed.group(6)})"), f"{values['Total power'] * 1e3:.1f}"])
    need(rows, "sign-off ir check has no drop/<net> item")
    notes = [f"Sign-off note: {note}" for note in drop.get("notes", [])]
    tables.append(Table("drop", "Static drop per rail", ["Net", "Status", "Worst drop (mV)", "Drop", "Limit",
                                                          "Worst at (um)", "Power analysed (mW)"], rows, notes))
    return tables


# FINAL.DEF
def parse_def(path):
    need(os.path.isfile(path), f"pad map: no file {path}")
    design = {"components": {}, "pins": {}, "special": {}, "blockages": [], "units": None, "die": None, "regions": {}}
    section = None
    statement = None
    special = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!FIXED|PLACED|COVER)\S+\s+\S+\s+)*\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    declared = {}
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = values
                elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|REGIONS) ", line):
                    section = line.split()[0]
                    declared[section] = int(line.split()[1])
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                need(match or not line.lstrip().startswith("- "), f"{path}: component line does not parse: {line.strip()!r}")
                if match:
                    design["components"][match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "PINS":
                match = re.match(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if match:
                    statement = design["pins"].setdefault(match.group(1), {"net": match.group(2), "ports": 0})
                if statement is not None:
                    for field in ("DIRECTION", "USE"):
                        found = re.search(rf"\+\s+{field}\s+(\S+)", line)
                        if found:
                            statement[field] = found.group(1)
                    statement["ports"] += len(re.findall(r"\+\s+PORT\b", line))
            elif section == "REGIONS":
                match = re.match(r"^\s*-\s+(\S+)\s.*\+\s+TYPE\s+(\S+)", line)
                if match:
                    design["regions"][match.group(1)] = match.group(2)
            elif section == "BLOCKAGES":
                match = re.match(r"^\s*-\s+(LAYER\s+(\S+)|PLACEMENT).*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    layer = match.group(2) or "placement"
                    design["blockages"].append((layer, *(int(match.group(index)) for index in range(3, 7))))
            elif section == "SPECIALNETS":
                match = re.match(r"^\s*-\s+(\S+)\s+(.*)$", line)
                if match:
                    special = design["special"].setdefault(match.group(1), {"connections": [], "shapes": {}, "header": True})
                    line = match.group(2)
                if special is None:
                    continue
                if special["header"]:
                    head = line.split("+")[0]
                    special["connections"] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    if "+" in line:
                        special["header"] = False
                for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)", line):
                    if int(width):
                        key = (layer, shape, int(width))
                        special["shapes"][key] = special["shapes"].get(key, 0) + 1
    for key in ("units", "die"):
        need(design[key], f"{path} has no {key.upper()} line")
    for section, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("SPECIALNETS", "special"), ("REGIONS", "regions")):
        need(declared.get(section) == len(design[key]), f"{path}: {section} declares {declared.get(section)}, {len(design[key])} parsed")
    for key in ("components", "pins", "special", "blockages"):
        need(design[key], f"{path} has no {key.upper()} section or it is empty")
    return design


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
    return sizes


def placed_box(design, name, sizes):
    master, x, y, orientation = design["components"][name]
    need(master in sizes, f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    unit = design["units"]
    return (x / unit, y / unit, x / unit + width, y / unit + height)


SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
SUPPLY_PINS = {
    "VDD": "standard-cell rails", "VSS": "standard-cell rails",
    "VDD!": "SRAM periphery", "VDDARRAY!": "SRAM array", "VSS!": "SRAM ground",
    "vdd": "pad ring core rail", "vss": "pad ring core rail",
    "iovdd": "pad ring I/O rail", "iovss": "pad ring I/O rail",
}


def pad_ring(design, sizes):
    unit = design["units"]
    die_width = design["die"][2] / unit
    die_height = design["die"][3] / unit
    port_of_pad = {}
    net_of_bond = {}
    for net, special in design["special"].items():
        for instance, pin in special["connections"]:
            if instance == "PIN":
                continue
            if instance.startswith("IO_BOND_"):
                net_of_bond[instance] = net
            elif instance != "*" and pin == "pad":
                port_of_pad[instance] = net
    pads = []
    for name, (master, x, y, orientation) in design["components"].items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        box = placed_box(design, name, sizes)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        distances = {"west": centre[0], "east": die_width - centre[0], "south": centre[1], "north": die_height - centre[1]}
        side = min(distances, key=distances.get)
        bond_name = "IO_BOND_" + name
        need(bond_name in design["components"], f"pad {name} has no bond pad {bond_name}")
        bond_box = placed_box(design, bond_name, sizes)
        if master in SUPPLY_CELLS:
            net = net_of_bond.get(bond_name)
            need(net, f"supply pad {name}: its bond pad is on no supply net")
            need(net == SUPPLY_CELLS[master], f"supply pad {name} ({master}) is on {net}")
            direction = "supply"
        else:
            net = port_of_pad.get(name)
            need(net, f"signal pad {name} is on no port net")
            need(net in design["pins"], f"pad {name}: no port {net} in PINS")
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(design["pins"][net].get("DIRECTION"))
            need(direction, f"port {net} has no direction")
        pads.append({"instance": name, "cell": master, "side": side, "box": box, "name": net, "direction": direction,
                     "bond": ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)})
    need(pads, "final.def has no sg13g2_IOPad* component")
    for side in SIDES:
        members = [pad for pad in pads if pad["side"] == side]
        need(members, f"no pad on the {side} side")
        axis = 1 if side in ("west", "east") else 0
        members.sort(key=lambda pad: pad["box"][axis])
        for order, pad in enumerate(members, 1):
            pad["order"] = order
    return pads


def pad_label(pad):
    return f"{pad['side'][0].upper()}{pad['order']}"


def pad_tables(design, pads, sizes):
    tables = []
    for side in SIDES:
        members = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["order"])
        rows = [[str(pad["order"]), pad["name"] if pad["direction"] == "supply" else Code(pad["name"]), pad["direction"],
                 pad["cell"].replace("sg13g2_IOPad", ""), f"{pad['bond'][0]:.1f}, {pad['bond'][1]:.1f}"] for pad in members]
        order = "south to north" if side in ("west", "east") else "west to east"
        tables.append(Table(f"pads_{side}", f"Pads on the {side} side, {order}", ["No.", "Pad", "Dir", "Cell", "Bond pad centre (um)"], rows))

    cells = {}
    for pad in pads:
        cells.setdefault(pad["cell"], []).append(pad)
    rows = []
    for cell in sorted(cells):
        width, height = sizes[cell]
        directions = sorted({pad["direction"] for pad in cells[cell]})
        rows.append([Code(cell), str(len(cells[cell])), "/".join(directions), f"{width:g} x {height:g}"])
    signal = sum(1 for pad in pads if pad["direction"] != "supply")
    corners = sum(1 for master, *_ in design["components"].values() if master == "sg13g2_Corner")
    fillers = sum(1 for master, *_ in design["components"].values() if master.startswith("sg13g2_Filler"))
    bonds = sum(1 for master, *_ in design["components"].values() if master == "bondpad_70x70")
    need(bonds == len(pads), f"{bonds} bond pads for {len(pads)} pad cells")
    tables.append(Table("pad_cells", "Pad cells", ["Cell", "Pads", "Dir", "Size (um)"], rows,
                        [f"{len(pads)} pads: {signal} signal and {len(pads) - signal} supply; {bonds} bond pads "
                         f"(bondpad_70x70, {sizes['bondpad_70x70'][0]:g} x {sizes['bondpad_70x70'][1]:g} um), "
                         f"{corners} corner cells and {fillers} ring fillers."]))
    return tables


def netlist_table(design):
    groups = [
        ("SRAM input buffers", r"^sram_input_\d+$"),
        ("Antenna diodes on the SRAM input nets", r"^sram_diode_\d+$"),
        ("scan_en tree", r"^scan_en_tree_\d+_\d+$"),
        ("Clock gate output buffers", r"^clock_gate_out_\d+$"),
        ("Leaf buffers of lone trunk sinks", r"^clock_lone_\d+$"),
        ("Lockup latches and their ties", r"^scan_lockup_\d+_\d+(_tie)?$"),
        ("scan_out gates", r"^scan_out_gate_\d+$"),
    ]
    rows = []
    for label, pattern in groups:
        masters = {}
        levels = set()
        for name, (master, *_) in design["components"].items():
            if re.match(pattern, name):
                masters[master] = masters.get(master, 0) + 1
                level = re.match(r"^scan_en_tree_(\d+)_", name)
                if level:
                    levels.add(int(level.group(1)))
        need(masters, f"final.def has no instance of {label} ({pattern})")
        cells = ", ".join(f"{master} ({grouped(count)})" for master, count in sorted(masters.items()))
        if levels:
            cells += f"; {len(levels)} levels"
        rows.append([label, Code(pattern.strip("^$").replace("\\d+", "<n>").replace("(_tie)?", "[_tie]")), grouped(sum(masters.values())), cells])
    fences = {name: kind for name, kind in design["regions"].items() if name.startswith("fold_")}
    need(fences, "final.def has no fold_<unit> region")
    kinds = sorted(set(fences.values()))
    rows.append(["Fold-unit regions", Code("fold_<unit>"), str(len(fences)), f"regions of type {', '.join(kinds)} in final.def"])
    return Table("netlist_cells", "Named cells of the flow in the final netlist (final.def)", ["Group", "Instances", "Count", "Cells"], rows)


def corner_levels(checkout):
    text = read_text(os.path.join(checkout, "flow/corners.tcl"), "corner definitions")
    levels = {}
    for variable in ("suffix", "io_suffix"):
        match = re.search(rf"set {variable} \[dict get \{{([^}}]*)\}} \$corner\]", text)
        need(match, f"flow/corners.tcl has no {variable} table")
        pairs = match.group(1).split()
        need(len(pairs) % 2 == 0, f"flow/corners.tcl: {variable} table does not parse")
        levels[variable] = dict(zip(pairs[0::2], pairs[1::2]))
    return levels


def volts(name, index):
    found = re.findall(r"(\d+)p(\d+)V", name)
    need(len(found) > index, f"corner name {name} gives no supply level")
    whole, fraction = found[index]
    return float(f"{whole}.{fraction}")


def supply_tables(design, pads, checkout):
    levels = corner_levels(checkout)
    core = {corner: volts(name, 0) for corner, name in levels["suffix"].items()}
    ring = {corner: volts(name, 1) for corner, name in levels["io_suffix"].items()}
    for table in (core, ring):
        need({"slow", "typ", "fast"} <= set(table), "flow/corners.tcl lacks slow, typ or fast")
    rows = []
    for net in ("VDD", "VSS", "IOVDD", "IOVSS"):
        need(net in design["special"], f"final.def has no special net {net}")
        special = design["special"][net]
        members = sorted((pad for pad in pads if pad["name"] == net), key=lambda pad: (SIDES.index(pad["side"]), pad["order"]))
        need(members, f"no pad on {net}")
        pins = sorted({pin for instance, pin in special["connections"] if instance == "*"})
        for pin in pins:
            need(pin in SUPPLY_PINS, f"{net} connects pin {pin}, which the script does not know")
        feeds = "; ".join(f"{SUPPLY_PINS[pin]} ({pin})" for pin in pins)
        if net.startswith("IO"):
            level = f"{ring['typ']:.2f} V ({ring['slow']:.2f} to {ring['fast']:.2f} V)" if net == "IOVDD" else "0 V"
        else:
            level = f"{core['typ']:.2f} V ({core['slow']:.2f} to {core['fast']:.2f} V)" if net == "VDD" else "0 V"
        shapes = []
        for (layer, shape, width), count in sorted(special["shapes"].items()):
            shapes.append(f"{layer} {shape.lower()} {width / design['units']:g} um x {count}")
        rows.append([net, ", ".join(pad_label(pad) for pad in members), level, feeds, "; ".join(shapes) or "none (pad ring abutment)"])
    return [Table("supplies", "Supply nets, pads and routed grid", ["Net", "Pads", "Level", "Connects", "Routed shapes in final.def"], rows)]


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            start = index
            while index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            words.append(text[start + 1:index - 1])
            continue
        start = index
        while index < len(text) and not text[index].isspace():
            index += 1
        words.append(text[start:index])
    return words


def grid_table(checkout):
    path = os.path.join(checkout, "flow/pdn.tcl")
    text = read_text(path, "grid settings")
    rows = []
    grid_kind = {}
    for line in text.splitlines():
        words = tcl_words(line.split("#")[0].strip())
        if not words or not words[0].startswith(("define_pdn_grid", "add_pdn_")):
            continue
        options = {}
        flags = []
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("-") and index + 1 < len(words) and not words[index + 1].startswith("-"):
                options[word[1:]] = words[index + 1]
                index += 2
            else:
                flags.append(word.lstrip("-"))
                index += 1
        if words[0] == "define_pdn_grid":
            grid_kind[options.get("name")] = "over the SRAM macros" if "macro" in flags else "core area"
            continue
        grid = options.get("grid")
        need(grid in grid_kind, f"{path}: {words[0]} names no defined grid")
        kind = {"add_pdn_ring": "ring", "add_pdn_stripe": "straps", "add_pdn_connect": "vias"}.get(words[0])
        need(kind, f"{path}: unknown grid command {words[0]}")
        layers = options.get("layers", options.get("layer"))
        need(layers, f"{path}: {words[0]} without layers")
        settings = []
        for name, label in (("widths", "width"), ("width", "width"), ("pitch", "pitch"), ("spacings", "spacing"),
                            ("spacing", "spacing"), ("offset", "offset"), ("core_offsets", "outside the core by")):
            if name in options:
                settings.append(f"{label} {options[name]} um")
        settings += [flag.replace("_", " ") for flag in flags]
        rows.append([f"{grid} ({grid_kind[grid]})", kind, layers.replace(" ", ", "), "; ".join(settings)])
    need(any(row[1] == "ring" for row in rows), f"{path} has no add_pdn_ring")
    need(any(row[1] == "straps" for row in rows), f"{path} has no add_pdn_stripe")
    return Table("grid", "Power grid settings (flow/pdn.tcl)", ["Grid", "Item", "Layers", "Settings"], rows)


# KEEP-OUT
def floorplan_report(build):
    text = read_text(os.path.join(build, "floorplan.rpt"), "floorplan report")
    values = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in ("core_um", "die_um", "keepout_um", "utilization"):
            values[fields[0]] = [number(value, f"floorplan.rpt {fields[0]}") for value in fields[1:]]
    for key in ("core_um", "die_um", "keepout_um"):
        need(key in values, f"floorplan.rpt has no {key} line")
    return values


def config_value(checkout, name):
    text = read_text(os.path.join(checkout, "flow/config.mk"), "flow settings")
    match = re.search(rf"^{name}\s*\??=\s*(.+)$", text, re.MULTILINE)
    need(match, f"flow/config.mk has no {name}")
    return match.group(1).strip()


def floorplan_settings(build, checkout):
    makefile = read_text(os.path.join(checkout, "Makefile"), "Makefile")
    rule = re.search(r"^\$\(BUILD\)/floorplan\.key:.*\n\t\$\(call key,[^,]*,([^)]*(?:\)[^)]*)*?)\)\s*$", makefile, re.MULTILINE)
    need(rule, "the Makefile has no floorplan.key rule")
    names = re.findall(r"\$\((\w+)\)", rule.group(1))
    need(names, "the floorplan.key rule names no setting")
    lines = [line for line in read_text(os.path.join(build, "floorplan.key"), "floorplan key").splitlines() if line.strip()]
    values = lines[-1].split()
    need(len(values) == len(names), f"floorplan.key holds {len(values)} settings, the Makefile rule names {len(names)}")
    design = json.loads(read_text(os.path.join(checkout, "design.json"), "design description"))
    rows = []
    for name, value in zip(names, values):
        expected = design["flow"]["sdc"][0] if name == "FLOW_SDC" else config_value(checkout, name)
        need(expected == value, f"floorplan.key has {name} = {value}, the checkout {expected}")
        rows.append([Code(name), value])
    return Table("floorplan_settings", "Floorplan settings of the build (floorplan.key, flow/config.mk)", ["Setting", "Value"], rows)


def floorplan_setting(text, name):
    match = re.search(rf"^set {name} (\S+)$", text, re.MULTILINE)
    need(match, f"flow/floorplan.tcl has no 'set {name}'")
    return number(match.group(1), f"flow/floorplan.tcl {name}")


def keepout_tables(build, checkout, design, pads, sizes):
    report = floorplan_report(build)
    unit = design["units"]
    core_width, core_height = report["core_um"]
    die_width, die_height = report["die_um"]
    need(abs(die_width - design["die"][2] / unit) < 1e-6 and abs(die_height - design["die"][3] / unit) < 1e-6,
         "floorplan.rpt and final.def give different die sizes")
    side = report["keepout_um"][0]
    placement = [box for box in design["blockages"] if box[0] == "placement"]
    need(len(placement) == 1, f"final.def has {len(placement)} placement blockages, the keep-out needs one")
    box = [value / unit for value in placement[0][1:]]
    layers = sorted(layer for layer, *rect in design["blockages"] if layer != "placement" and [value / unit for value in rect] == box)
    need(layers, "final.def has no routing blockage over the keep-out")
    need(abs(box[2] - box[0] - side) < 1e-6 and abs(box[3] - box[1] - side) < 1e-6,
         f"the keep-out blockage is {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, floorplan.rpt gives {side:.2f} um")

    # Core origin from the floorplan settings
    floorplan = read_text(os.path.join(checkout, "flow/floorplan.tcl"), "floorplan settings")
    io_offset = floorplan_setting(floorplan, "io_offset")
    pad_depth = floorplan_setting(floorplan, "pad_depth")
    site = floorplan_setting(floorplan, "site_width")
    row = floorplan_setting(floorplan, "row_height")
    gap = number(config_value(checkout, "PAD_TO_CORE"), "PAD_TO_CORE")
    share = re.search(r"set keepout_side \[expr \{ceil\(([\d.]+) \* \$core_width", floorplan)
    need(share, "flow/floorplan.tcl: keep-out side does not parse")
    share = float(share.group(1))
    core_x = math.ceil((io_offset + pad_depth + gap) / site) * site
    core_y = math.ceil((io_offset + pad_depth + gap) / row) * row
    need(abs(core_x + core_width - box[2]) < 1e-3 and abs(core_y + core_height - box[3]) < 1e-3,
         f"the keep-out does not end at the core's northeast corner ({core_x + core_width:.2f}, {core_y + core_height:.2f})")
    sites = round(side / site)
    need(abs(sites - math.ceil(share * core_width / site - 1e-9)) == 0, "keep-out side is not the rounded share of the core width")

    rows = [
        ["Side", f"{share:g} x {core_width:,.2f} = {share * core_width:,.3f} um, rounded up to {sites} sites of {site:g} um = {side:,.2f} um"],
        ["Core origin in the die", f"({core_x:.2f}, {core_y:.2f}) um = {io_offset:g} + {pad_depth:g} + {gap:g} um rounded up to a site ({site:g} um) in x and a row ({row:g} um) in y"],
        ["Core coordinates", f"x {box[0] - core_x:,.2f} to {box[2] - core_x:,.2f} um, y {box[1] - core_y:,.2f} to {box[3] - core_y:,.2f} um"],
        ["Die coordinates", f"x {box[0]:,.2f} to {box[2]:,.2f} um, y {box[1]:,.2f} to {box[3]:,.2f} um"],
        ["Blockages in final.def", f"placement, and routing on {', '.join(layers)}"],
    ]
    macros = [name for name, (master, *_) in design["components"].items() if master.startswith("RM_IHPSG13")]
    need(macros, "final.def has no SRAM macro")
    inside = []
    for name in macros:
        macro = placed_box(design, name, sizes)
        if macro[0] < box[2] and macro[2] > box[0] and macro[1] < box[3] and macro[3] > box[1]:
            inside.append(name)
    rows.append(["Macros reaching it", ", ".join(inside) if inside else f"none of the {len(macros)}"])
    beside = []
    for pad in sorted(pads, key=lambda pad: (SIDES.index(pad["side"]), pad["order"])):
        low, high = (pad["box"][1], pad["box"][3]) if pad["side"] in ("west", "east") else (pad["box"][0], pad["box"][2])
        edge = (box[1], box[3]) if pad["side"] in ("west", "east") else (box[0], box[2])
        overlap = min(high, edge[1]) - max(low, edge[0])
        if pad["side"] in ("east", "north") and overlap > 0:
            beside.append(f"{pad_label(pad)} {pad['name']} ({overlap:.0f} of {high - low:.0f} um)")
    need(beside, "no pad lies beside the keep-out")
    rows.append(["Pads alongside", ", ".join(beside)])
    return [Table("keepout", "Process-monitor keep-out", ["Item", "Value"], rows)]


# TEST MODES AND CHAINS
def scan_tables(build):
    modes_path = os.path.join(build, "scan_modes.txt")
    settings = []
    chains = {}
    for line in read_text(modes_path, "test-mode settings").splitlines():
        if not line.strip():
            continue
        match = re.match(r"^chain (\d+)\s+scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops, (\d+) shift clocks$", line)
        if match:
            chains[int(match.group(1))] = {"flops": int(match.group(4)), "shift": int(match.group(5))}
            continue
        match = re.match(r"^(\S+)\s{2,}(.+)$", line)
        need(match, f"{modes_path}: line does not parse: {line!r}")
        settings.append([Code(match.group(1)), match.group(2)])
    for name in ("test_mode", "rst_n", "trst_n", "scan_en", "capture", "clk_core", "smp_clk", "tck"):
        need(any(row[0] == name for row in settings), f"{modes_path} has no {name} line")
    need(chains, f"{modes_path} has no chain lines")
    tables = [Table("test_settings", "Test-mode settings (scan_modes.txt)", ["Pin or step", "Setting"], settings)]

    chains_path = os.path.join(build, "scan_chains.txt")
    elements = {}
    for number_, line in enumerate(read_text(chains_path, "scan chain order").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        need(len(fields) == 5 and fields[0].isdigit() and fields[1].isdigit(), f"{chains_path} line {number_} does not parse: {line!r}")
        need(fields[4] in ("rise", "fall", "lockup"), f"{chains_path} line {number_}: unknown edge {fields[4]!r}")
        elements.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3], fields[4]))
    need(set(elements) == set(chains), f"scan_chains.txt has chains {sorted(elements)}, scan_modes.txt {sorted(chains)}")

    stitch_path = os.path.join(build, "stitch.rpt")
    stitch = {}
    totals = {}
    for line in read_text(stitch_path, "stitch report").splitlines():
        match = re.match(r"^chain (\d+) length (\d+) head_um (\d+) tail_um (\d+) longest_hop_um (\d+)$", line)
        if match:
            stitch[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif re.match(r"^(lockup_latches|synchronizers|scan_hops_um) \d+$", line):
            totals[line.split()[0]] = int(line.split()[1])
    need(set(stitch) == set(chains), f"stitch.rpt has chains {sorted(stitch)}, scan_modes.txt {sorted(chains)}")
    for key in ("lockup_latches", "synchronizers", "scan_hops_um"):
        need(key in totals, f"stitch.rpt has no {key} line")

    rows = []
    lockups = 0
    flops_total = 0
    for chain in sorted(chains):
        flops = [element for element in elements[chain] if element[3] != "lockup"]
        latches = [element for element in elements[chain] if element[3] == "lockup"]
        need([element[0] for element in flops] == list(range(1, len(flops) + 1)), f"scan_chains.txt chain {chain}: positions out of order")
        need(len(flops) == chains[chain]["flops"] == stitch[chain][0],
             f"chain {chain}: {len(flops)} flops in scan_chains.txt, {chains[chain]['flops']} in scan_modes.txt, {stitch[chain][0]} in stitch.rpt")
        edges = {(element[2], element[3]) for element in flops}
        groups = []
        for element in flops:
            clock, edge = element[2], element[3]
            label = f"{clock} fall" if edge == "fall" else f"{clock} rise" if (clock, "fall") in edges else clock
            if groups and groups[-1][0] == label:
                groups[-1][1] += 1
            else:
                groups.append([label, 1])
        lockups += len(latches)
        flops_total += len(flops)
        rows.append([str(chain), grouped(len(flops)), grouped(chains[chain]["shift"]),
                     ", ".join(f"{label} ({grouped(count)})" for label, count in groups),
                     " and ".join(f"{grouped(latch[0])} ({latch[2]})" for latch in latches) or "none",
                     grouped(stitch[chain][1]), grouped(stitch[chain][2]), grouped(stitch[chain][3]),
                     Code(flops[0][1]), Code(flops[-1][1])])
    need(lockups == totals["lockup_latches"], f"{lockups} lockup latches in scan_chains.txt, {totals['lockup_latches']} in stitch.rpt")
    tables.append(Table("chains", "Scan chains, chain k from scan_in[k] to scan_out[k]",
                        ["Chain", "Flops", "Shift clocks", "Clock groups in order (flops)", "Lockup latch after flop (launching clock)",
                         "Head from scan_in (um)", "Tail to scan_out (um)", "Longest hop (um)", "First flop", "Last flop"], rows,
                        [f"{grouped(flops_total)} scan flops, {lockups} lockup latches, {totals['synchronizers']} synchronizers; "
                         f"scan hops add up to {grouped(totals['scan_hops_um'])} um (stitch.rpt, Manhattan, pad pin to flop centre)."]))
    return tables, {chain: chains[chain]["flops"] for chain in chains}


# SIMULATIONS ON THE FINAL NETLIST
def simulated_netlist(vvp):
    need(os.path.isfile(vvp), f"no compiled simulation {vvp}")
    names = []
    with open(vvp, "rb") as handle:
        listing = False
        for line in handle:
            if line.startswith(b":file_names"):
                listing = True
                continue
            if listing:
                match = re.match(rb'^\s*"(.*)";\s*$', line)
                if not match:
                    break
                names.append(match.group(1).decode())
    need(names, f"{vvp} lists no source files")
    netlists = [name for name in names if os.path.basename(name) in ("final.v", "stitched.v", "synth.v")]
    need(len(netlists) == 1, f"{vvp} names netlists {netlists}")
    return netlists[0]


def gatesim_tables(report, signoff, build, lengths):
    tables = []
    folder = os.path.join(signoff, "gatesim", "final")
    logs = sorted(path for path in glob.glob(os.path.join(folder, "run.test=mbist.*.log")) if re.search(r"run\.test=mbist\.[^.,=]+\.log$", path))
    need(logs, f"no MBIST run (run.test=mbist.<seed>.log) in {folder}")
    netlist_cmd = read_text(os.path.join(folder, "flatten.log.cmd"), "gate-level netlist command")
    netlist = re.search(r'read_verilog "([^"]+)"', netlist_cmd)
    need(netlist, f"{folder}/flatten.log.cmd names no netlist")
    rows = []
    checks_seen = None
    cycles_seen = set()
    for path in logs:
        text = read_text(path, "MBIST simulation log")
        seed = re.search(r"run\.test=mbist\.([^.]+)\.log$", path).group(1)
        cycles = re.findall(r"^FIGURE mbist_cycles (\d+)$", text, re.MULTILINE)
        counts = re.search(r"^mbist: (\d+) checks passed, (\d+) failed$", text, re.MULTILINE)
        verdict = re.search(r"^BENCH (PASS|FAIL)\b", text, re.MULTILINE)
        period = re.search(r"test mbist, clk_core ([\d.]+) ns", text)
        need(len(cycles) == 1, f"{path}: {len(cycles)} 'FIGURE mbist_cycles' lines")
        need(counts and verdict and period, f"{path}: no check count, bench verdict or clock line")
        checks = [re.sub(r"^\[[\d.]+ ns\] checked: ", "", line) for line in text.splitlines() if re.match(r"^\[[\d.]+ ns\] checked: ", line)]
        need(len(checks) == int(counts.group(1)), f"{path}: {len(checks)} 'checked' lines for {counts.group(1)} checks passed")
        if checks_seen is None:
            checks_seen = checks
        need(checks == checks_seen, f"{path}: the checks differ from those of {logs[0]}")
        cycles_seen.add(int(cycles[0]))
        rows.append([seed, grouped(int(cycles[0])), f"{int(cycles[0]) * float(period.group(1)) / 1000:.1f}", counts.group(1),
                     counts.group(2), f"BENCH {verdict.group(1)}"])
    status = item(report, "gatesim", "final/test=mbist")
    rtl = (int(figure(report, "bench_min_mbist_cycles")), int(figure(report, "bench_max_mbist_cycles")))
    tables.append(Table("mbist", "MBIST over JTAG on the final netlist (gatesim/final, test=mbist)",
                        ["Start state", "MBIST cycles (sts_busy high)", "us at the bench period", "Checks passed", "Failed", "Verdict"], rows,
                        [f"Netlist {shown_path(netlist.group(1), signoff)}; sign-off gatesim final/test=mbist: {status['status']}, {status['text']}. "
                         f"RTL bench: {rtl[0]:,} to {rtl[1]:,} cycles (goal item: {item(report, 'goals', 'bench_mbist_cycles')['text']})."]))
    tables.append(Table("mbist_checks", "Checks of the MBIST-over-JTAG bench, in order", ["No.", "Check"],
                        [[str(index), text] for index, text in enumerate(checks_seen, 1)]))

    faults = sorted(glob.glob(os.path.join(folder, "run.test=mbist_fault,*.log")))
    need(faults, f"no MBIST fault run in {folder}")
    rows = []
    for path in faults:
        text = read_text(path, "MBIST fault simulation log")
        name = os.path.basename(path)
        seed = name.rsplit(".", 2)[-2]
        injected = re.search(r"^\[[\d.]+ ns\] checked: injected fault: (.+)$", text, re.MULTILINE)
        verdict = re.search(r"^BENCH (PASS|FAIL)\b", text, re.MULTILINE)
        need(injected and verdict, f"{path}: no injected-fault check or bench verdict")
        fault = re.search(r"run\.test=mbist_fault,(.+)\.[^.]+\.log$", name).group(1)
        rows.append([seed, fault.replace(",", ", "), injected.group(1), f"BENCH {verdict.group(1)}"])
    tables.append(Table("mbist_fault", "MBIST with an injected fault on the final netlist", ["Start state", "Fault", "Reported", "Verdict"], rows))

    rows = []
    for folder_name, log_name, what in (("scan_shift", "shift.log", "Scan shift through every chain"),
                                        ("fourstate", "fourstate.log", "Control outputs in reset and release")):
        folder = os.path.join(build, folder_name)
        netlist = simulated_netlist(os.path.join(folder, "shift.vvp" if folder_name == "scan_shift" else "fourstate.vvp"))
        need(os.path.basename(netlist) == "final.v", f"{folder} was simulated on {netlist}, not on final.v")
        text = read_text(os.path.join(folder, log_name), what)
        verdict = re.search(r"^(SCAN SHIFT|FOUR-STATE) (PASSED|FAILED)\b(.*)$", text, re.MULTILINE)
        need(verdict, f"{folder}/{log_name} has no PASSED or FAILED line")
        detail = verdict.group(0)
        if folder_name == "scan_shift":
            loaded = re.search(r"^loaded (\d+) cycles, (\d+) flop mismatches$", text, re.MULTILINE)
            need(loaded, f"{folder}/{log_name} has no 'loaded ... flop mismatches' line")
            shifted = re.search(r"six chains of ([\d ]+) flops", text)
            need(shifted, f"{folder}/{log_name} gives no chain lengths")
            simulated = [int(value) for value in shifted.group(1).split()]
            need(simulated == [lengths[chain] for chain in sorted(lengths)], f"the shift simulation ran chains of {simulated}, scan_chains.txt has {lengths}")
            detail = f"{verdict.group(0)}; {loaded.group(0)}"
        rows.append([what, Code(netlist), detail])
    tables.append(Table("netlist_sims", "Simulations on the final netlist (build folders scan_shift and fourstate)", ["Simulation", "Netlist", "Result"], rows))
    return tables


# HAND-OFF VIEWS
def views_table(build, report, corners):
    folder = os.path.join(build, "views")
    need(os.path.isdir(folder), f"no views folder {folder}")
    expected = ["georgina.lef", "georgina.v", "georgina.sdc", "georgina_slow.lib", "georgina_typ.lib", "georgina_fast.lib",
                "georgina_slow.spef", "georgina_typ.spef", "georgina_fast.spef", "scan_chains.txt", "scan_modes.txt"]
    present = sorted(os.listdir(folder))
    for name in expected:
        need(name in present, f"views folder {folder} has no {name}")
    rows = []
    for name in expected + [name for name in present if name not in expected]:
        path = os.path.join(folder, name)
        size = os.path.getsize(path)
        need(size > 0, f"view {path} is empty")
        if name.endswith(".lib"):
            with open(path) as handle:
                head = handle.read(4000)
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
            temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
            library = re.search(r"^library \((\S+)\)", head)
            need(voltage and temperature and library, f"{path} has no library name, nom_voltage or nom_temperature")
            found = [corner for corner in corners.values() if volts(corner, 0) == float(voltage.group(1)) and
                     re.search(rf"_m?{abs(int(float(temperature.group(1))))}C$", corner)]
            need(len(found) == 1, f"{path}: {voltage.group(1)} V and {temperature.group(1)} C match no corner of flow/corners.tcl")
            detail = f"timing model {library.group(1)}, {voltage.group(1)} V, {float(temperature.group(1)):g} C"
            corner = f"{found[0]}, func"
        elif name.endswith(".spef"):
            with open(path) as handle:
                head = handle.read(2000)
            unit = re.search(r"^\*C_UNIT (\S+) PF$", head, re.MULTILINE)
            need(unit, f"{path} has no capacitance unit")
            label = re.match(r"georgina_(\w+)\.spef$", name)
            need(label and label.group(1) in corners, f"{path}: no corner in its name")
            detail = f"parasitics, capacitance unit {unit.group(1)} pF"
            corner = corners[label.group(1)]
        elif name.endswith(".sdc"):
            text = read_text(path, "view constraints")
            cases = dict((pin, value) for value, pin in re.findall(r"set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]", text))
            need("test_mode" in cases and "scan_en" in cases, f"{path} sets no case analysis on test_mode and scan_en")
            bist = re.search(r"set_case_analysis 1 \[get_pins \{?u_core\.bist_en", text)
            if cases["test_mode"] == "0" and cases["scan_en"] == "0":
                corner = "mbist" if bist else "func"
            else:
                corner = "shift" if cases["scan_en"] == "1" else "capture"
            clocks = len(re.findall(r"^create_(?:generated_)?clock\b", text, re.MULTILINE))
            detail = f"constraints, {clocks} clocks"
        elif name.endswith(".lef"):
            text = read_text(path, "abstract")
            block = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
            need(block, f"{path} has no SIZE")
            pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.MULTILINE)
            supply = re.findall(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+\S+\s*;\s*\n\s*USE\s+(POWER|GROUND)", text, re.MULTILINE)
            detail = f"abstract, {float(block.group(1)):,.2f} x {float(block.group(2)):,.2f} um, {len(pins)} pins ({len(supply)} supply)"
            corner = "none"
        elif name.endswith(".v"):
            with open(path) as handle:
                head = handle.read(200000)
            module = re.search(r"^module (\w+) \(([^;]*)\);", head, re.MULTILINE)
            need(module, f"{path} has no module header")
            ports = len([port for port in module.group(2).replace("\n", " ").split(",") if port.strip()])
            bits = 0
            for low, high in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?\w+\s*;", head, re.MULTILINE):
                bits += abs(int(low) - int(high)) + 1 if low else 1
            need(bits, f"{path} declares no port")
            supply = re.findall(r"^\s*(?:input|inout)\s+(VDD|VSS|IOVDD|IOVSS)\s*;", head, re.MULTILINE)
            detail = f"netlist of module {module.group(1)}, {ports} ports of {bits} bits, {'no' if not supply else len(supply)} supply ports"
            corner = "none"
        elif name in ("scan_chains.txt", "scan_modes.txt"):
            same = open(path, "rb").read() == open(os.path.join(build, name), "rb").read()
            detail = "same as the build's" if same else "DIFFERS from the build's"
            corner = "shift" if name == "scan_chains.txt" else "shift, capture"
        else:
            detail = "not known to the script"
            corner = "unknown"
        rows.append([Code(name), size_text(size), corner, detail])
    gds = os.path.join(build, "final.gds")
    need(os.path.isfile(gds), f"no {gds}")
    signed = [value for key, value in report["inputs"].items() if key.endswith("/final.gds")]
    need(len(signed) == 1, "sign-off report records no final.gds input")
    rows.append([Code("final.gds"), size_text(os.path.getsize(gds)), "none",
                 "layout with seal ring and fill, " + ("the one that sign-off read" if sha256(gds) == signed[0] else "NOT the one that sign-off read")])
    return Table("views", "Hand-off views (build folder views, and final.gds)", ["File", "Size", "Corner or mode", "Content"], rows)


# TIMING SESSIONS
def timing_sessions(args, build, signoff, checkout, corners):
    environment = dict(os.environ)
    for name in ("PDK_ROOT", "FLOW_HOME"):
        need(environment.get(name), f"{name} is not set, which the timing sessions need")
    environment.update(THREADS="1", STAGE_DIR=os.path.abspath(build), TOP="georgina", SRAM_MACROS=config_value(checkout, "SRAM_MACROS"),
                       PLATFORM_DIR=os.path.join(environment["FLOW_HOME"], "platforms", "ihp-sg13g2"),
                       FIGURES_ODB=os.path.abspath(os.path.join(build, "final.odb")))
    sessions = {}
    for corner in ("slow", "fast"):
        spef = os.path.join(signoff, "parasitics", f"{corners[corner]}.spef")
        need(os.path.isfile(spef), f"no sign-off parasitics {spef}")
        environment.update(FIGURES_CORNER=corner, FIGURES_SPEF=os.path.abspath(spef))
        log = os.path.join(args.scratch, f"integration_clocks_{corner}.log") if args.scratch else None
        try:
            done = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", os.path.join(HERE, "integration_clocks.tcl")],
                                  cwd=checkout, env=environment, capture_output=True, text=True, timeout=1800)
        except FileNotFoundError:
            raise Missing("openroad is not on the PATH")
        except subprocess.TimeoutExpired:
            raise Missing(f"the {corner} timing session ran over 1800 s")
        if log:
            with open(log, "w") as handle:
                handle.write(done.stdout + done.stderr)
        errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("Error")]
        need(done.returncode == 0 and "FIGURES DONE" in done.stdout,
             f"the {corner} timing session failed (exit {done.returncode}): {' | '.join(errors[-3:]) or 'no FIGURES DONE line'}")
        figures = [line.split("\t")[1:] for line in done.stdout.splitlines() if line.startswith("figure\t")]
        sessions[corner] = figures
    return sessions


def session_rows(sessions, corner, kind):
    rows = [fields[1:] for fields in sessions[corner] if fields[0] == kind]
    need(rows, f"the {corner} timing session printed no {kind} figures")
    return rows


def signoff_liberty(signoff, corner_name):
    path = os.path.join(signoff, "timing", "func", corner_name, "sta.tcl")
    text = read_text(path, "sign-off timing script")
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    need(match, f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', match.group(1))


def timing_tables(sessions, report, signoff, corners):
    tables = []
    rows = []
    core_rows = {}
    for corner in ("slow", "fast"):
        for name, period, count, low, mean, high, skew, low_pin, high_pin in session_rows(sessions, corner, "clock"):
            rows.append([Code(name), f"{number(period, 'period'):.3f}", corner, grouped(int(count)), f"{number(low, 'latency'):.3f}",
                         f"{number(mean, 'latency'):.3f}", f"{number(high, 'latency'):.3f}", f"{number(skew, 'skew'):.3f}"])
    tables.append(Table("clock_latency", "Clock latency at the register clock pins, func (ns)",
                        ["Clock", "Period", "Corner", "Flops", "Min", "Mean", "Max", "Skew"], rows,
                        ["Late arrival at each flop's clock pin less the clock edge, from the clock pad, with the derate of flow/sdc/margins.sdc; "
                         "the clk_half flops count only under clk_half, and SRAM pins are listed apart."]))

    pins = {}
    for corner in ("slow", "fast"):
        for instance, pin, arrival, lead in session_rows(sessions, corner, "sram"):
            pins.setdefault((instance, pin), {})[corner] = (number(arrival, "SRAM arrival"), number(lead, "SRAM lead"))
    rows = []
    for (instance, pin), values in sorted(pins.items()):
        need(set(values) == {"slow", "fast"}, f"{instance}/{pin} is missing at a corner")
        unit = re.search(r"u_fold_(\w+)\.", instance)
        rows.append([Code(unit.group(1) if unit else instance), Code(pin)] +
                    [f"{values[corner][index]:.3f}" for corner in ("slow", "fast") for index in (0, 1)])
    leads = [values["slow"][1] for values in pins.values()]
    tables.append(Table("sram_clocks", "SRAM clock pins on clk_core, func (ns)",
                        ["Macro", "Pin", "Slow latency", "Slow lead", "Fast latency", "Fast lead"], rows,
                        [f"Lead is the clk_core flop mean less the pin's latency; at slow the {len(leads)} pins lead by "
                         f"{min(leads):.3f} to {max(leads):.3f} ns. Each macro is u_core.u_fold_<unit>.u_ram.g_macro.u_macro."]))

    labels = {"sample": "smp_data[11:0], smp_frame", "result": "out_data[7:0], out_valid, upl_*, sts_*", "jtag": "tms, tdi", "tdo": "tdo"}
    rows = []
    for corner in ("slow", "fast"):
        found = {}
        for group, count, side, slack, start, end in session_rows(sessions, corner, "port"):
            found[(group, side)] = (number(slack, "port slack"), start, end, count)
        for group in labels:
            need((group, "setup") in found and (group, "hold") in found, f"no setup or hold slack of port group {group} at {corner}")
            setup = found[(group, "setup")]
            hold = found[(group, "hold")]
            rows.append([Code(labels[group]), corner, f"{setup[0]:+.3f}", Mixed(Code(setup[1]), " to ", Code(setup[2])),
                         f"{hold[0]:+.3f}", Mixed(Code(hold[1]), " to ", Code(hold[2]))])
    tables.append(Table("port_slack", "Port groups as timed, func (ns)",
                        ["Ports", "Corner", "Setup slack", "Worst setup path", "Hold slack", "Worst hold path"], rows))

    trails = {}
    for corner in ("slow", "fast"):
        for port, side, value in session_rows(sessions, corner, "trail"):
            trails.setdefault(port, {})[corner] = number(value, "output trail")
    rows = []
    for port in sorted(trails, key=lambda name: (re.sub(r"\[\d+\]", "", name), int(re.search(r"\d+", name).group()) if "[" in name else 0)):
        need(set(trails[port]) == {"slow", "fast"}, f"output {port} has no trail at a corner")
        rows.append([Code(port), f"{trails[port]['slow']:.3f}", f"{trails[port]['fast']:.3f}"])
    latest = max(trails, key=lambda name: trails[name]["slow"])
    earliest = min(trails, key=lambda name: trails[name]["fast"])
    rows.append(["(worst)", f"{trails[latest]['slow']:.3f} ({latest})", f"{trails[earliest]['fast']:.3f} ({earliest})"])
    tables.append(Table("output_trail", "Outputs after out_clk at the pins (ns)", ["Output", "Slow, late", "Fast, early"], rows,
                        ["Each output's arrival at its pin less the out_clk arrival at its pin, both late at slow and both early "
                         "at fast, as scripts/check_routed.tcl measures it. The window is 0.050 to 8.917 ns "
                         "(16.667 ns less 7.5 ns of receiver setup and board skew and 0.25 ns of uncertainty)."]))

    rows = []
    for corner in ("slow", "fast"):
        session = session_rows(sessions, corner, "session")[0]
        liberty = [fields[0] for fields in session_rows(sessions, corner, "liberty")]
        worst = {fields[0]: number(fields[1], "session worst slack") for fields in session_rows(sessions, corner, "worst")}
        standard = [path for path in liberty if "sg13g2_stdcell" in os.path.basename(path)]
        signed = [path for path in signoff_liberty(signoff, corners[corner]) if "sg13g2_stdcell" in os.path.basename(path)]
        need(len(standard) == 1 and len(signed) == 1, f"no single standard-cell Liberty at {corner}")
        rows.append([corner, Code(standard[0]), f"{worst['setup']:+.3f}", f"{worst['hold']:+.3f}", Code(signed[0]),
                     f"{figure(report, f'setup_slack_func_{corners[corner]}_ns'):+.3f}", f"{figure(report, f'hold_slack_func_{corners[corner]}_ns'):+.3f}",
                     f"{session[3]}"])
    same = all(row[1] == row[4] for row in rows)
    tables.append(Table("timing_sessions", "Timing sessions of this script against sign-off, func (ns)",
                        ["Corner", "Standard cells here", "Setup here", "Hold here", "Standard cells at sign-off", "Setup at sign-off",
                         "Hold at sign-off", "Capacitance unit"], rows,
                        ["Each session reads final.odb, the corner's Liberty (read_corner_libs), flow/sdc/func.sdc with the tree "
                         "built and the sign-off parasitics of the corner. "
                         + ("Both time the standard cells with the same Liberty." if same else
                            "The standard-cell Liberty differs from the one sign-off read, so these sessions' slacks differ from sign-off's.")]))
    return tables


# DOCUMENT UPDATE
def update_document(path, tables, run, build, signoff):
    text = read_text(path, "document")
    known = {table.key: table for table in tables}
    blocks = re.findall(r"^\.\. BEGIN FIGURES (\S+)", text, re.MULTILINE)
    need(blocks, f"{path} has no '.. BEGIN FIGURES <table>' block")
    need(len(blocks) == len(set(blocks)), f"{path} repeats a figures block")
    for key in blocks:
        need(key in known or key == "substitutions", f"{path} has a block for {key}, which the script does not write")

    def replace(match):
        key = match.group("key")
        if key == "substitutions":
            body = (f".. |run| replace:: {run}\n.. |build| replace:: ``{shown_path(build)}``\n"
                    f".. |signoff| replace:: ``{shown_path(signoff)}``")
        else:
            body = known[key].rst(run)
        return f"{match.group('head')}\n\n{body}\n\n.. END FIGURES {key}"

    pattern = re.compile(r"^(?P<head>\.\. BEGIN FIGURES (?P<key>\S+)[^\n]*)$.*?^\.\. END FIGURES (?P=key)[ \t]*$", re.MULTILINE | re.DOTALL)
    updated, count = pattern.subn(replace, text)
    need(count == len(blocks), f"{path}: {len(blocks) - count} figures blocks have no matching END line")
    with open(path, "w") as handle:
        handle.write(updated)
    return blocks


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Figures of one build for the integration and test note.")
    parser.add_argument("build", help="build folder, holding final.def, final.odb, scan_chains.txt and views")
    parser.add_argument("signoff", help="sign-off output folder of that build, holding report.json")
    parser.add_argument("--run", required=True, help="run name printed on every table")
    parser.add_argument("--checkout", default=os.path.dirname(HERE), help="checkout whose flow files built the build (default: this one)")
    parser.add_argument("--format", choices=("text", "rst"), default="text")
    parser.add_argument("--update", metavar="DOC", help="rewrite the figures blocks of DOC")
    parser.add_argument("--scratch", help="folder for the timing session logs")
    args = parser.parse_args()

    try:
        need(os.path.isdir(args.build), f"no build folder {args.build}")
        need(os.path.isdir(args.signoff), f"no sign-off folder {args.signoff}")
        report = load_report(args.signoff)
        odb = os.path.join(args.build, "final.odb")
        need(os.path.isfile(odb), f"no {odb}")
        signed = [value for key, value in report["inputs"].items() if key.endswith("/final.odb")]
        need(len(signed) == 1, "sign-off report records no final.odb input")
        odb_digest = sha256(odb)
        need(odb_digest == signed[0], f"{odb} is not the database that {args.signoff} signed off")
        checked = check_checkout(args.checkout, args.build, report)
        corners = corner_levels(args.checkout)["suffix"]

        platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
        need(os.environ.get("FLOW_HOME") and os.environ.get("PDK_ROOT"), "FLOW_HOME and PDK_ROOT must be set")
        macros = config_value(args.checkout, "SRAM_MACROS").split()
        sizes = lef_sizes([os.path.join(platform, "lef", "sg13g2_io.lef"), os.path.join(platform, "lef", "bondpad_70x70.lef")] +
                          [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros])

        design = parse_def(os.path.join(args.build, "final.def"))
        pads = pad_ring(design, sizes)
        scan, lengths = scan_tables(args.build)
        tables = {table.key: table for table in [run_table(args, report, odb_digest, checked)] + pad_tables(design, pads, sizes)
                  + supply_tables(design, pads, args.checkout) + [grid_table(args.checkout)] + power_tables(report, args.signoff)
                  + scan + gatesim_tables(report, args.signoff, args.build, lengths)
                  + keepout_tables(args.build, args.checkout, design, pads, sizes) + [netlist_table(design), floorplan_settings(args.build, args.checkout)]
                  + [views_table(args.build, report, corners)] + signoff_tables(report)}
        sessions = timing_sessions(args, args.build, args.signoff, args.checkout, corners)
        tables.update((table.key, table) for table in timing_tables(sessions, report, args.signoff, corners))
        order = ["run", "pads_west", "pads_east", "pads_north", "pads_south", "pad_cells", "supplies", "grid", "power", "drop",
                 "clock_latency", "sram_clocks", "port_slack", "output_trail", "timing_sessions", "test_settings", "chains",
                 "netlist_sims", "mbist", "mbist_checks", "mbist_fault", "keepout", "floorplan_settings", "netlist_cells", "views", "slack", "drc_lvs",
                 "signoff_clocks", "signoff_open"]
        need(sorted(order) == sorted(tables), f"tables {sorted(set(tables) ^ set(order))} are not in the print order")
        tables = [tables[key] for key in order]

        if args.update:
            blocks = update_document(args.update, tables, args.run, args.build, args.signoff)
    except Missing as error:
        print(f"integration_figures: FAILED: {error}", file=sys.stderr)
        return 1

    render = (lambda table: table.rst(args.run)) if args.format == "rst" else (lambda table: table.text(args.run))
    print("\n\n".join(render(table) for table in tables))
    if args.update:
        print(f"\nupdated {len(blocks)} figures blocks of {args.update}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
