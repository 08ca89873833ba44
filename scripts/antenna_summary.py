import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--output", required=True)
parser.add_argument("--tolerance", action="append", default=[], metavar="LIMIT:ALLOWED")
parser.add_argument("--worst", type=int, default=20)
arguments = parser.parse_args()
tolerances = {float(limit): float(allowed) for limit, allowed in (entry.split(":") for entry in arguments.tolerance)}
lines = []


def finish(verdict, code):
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    sys.exit(code)


def cumulative_ratio(category, values):
    match = re.fullmatch(r"Ant\.([bdef])_(\w+)", category)
    if not match:
        return None
    layers, names = (METALS, METAL_RATIOS) if match.group(1) in "be" else (VIAS, VIA_RATIOS)
    if match.group(2) not in layers:
        return None
    needed = names[:layers.index(match.group(2)) + 1]
    if any(name not in values for name in needed):
        return None
    return sum(values[name] for name in needed)


# REPORT
try:
    root = ElementTree.parse(arguments.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    finish(f"ANTENNA STRICT FAILED: {arguments.report} cannot be read ({error})", 2)
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    finish(f"ANTENNA STRICT FAILED: {arguments.report} is no marker database", 2)

# CATEGORIES
categories = {}
for element in root.find("categories").iter("category"):
    name = element.findtext("name")
    if name is None:
        continue
    description = element.findtext("description") or ""
    limit = re.search(r"[=:]\s*([0-9.]+?)\.?\s*$", description)
    categories[name] = {"limit": float(limit.group(1)) if limit else None, "markers": []}
if not categories:
    finish(f"ANTENNA STRICT FAILED: {arguments.report} holds no rule categories", 2)

# MARKERS
gates = {}
for item in root.find("items").iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values, polygon = {}, None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        named = re.fullmatch(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
        if named:
            values[named.group(1)] = float(named.group(2))
        elif text.startswith("polygon:") or text.startswith("box:"):
            polygon = text
    if category not in categories:
        categories[category] = {"limit": None, "markers": []}
    # A marker stands only when its ratio lies within its rule's tolerance. Markers without a ratio (Ant.a,
    # Ant.c, Ant.g to Ant.i) and markers of a rule without a tolerance therefore always fail.
    ratio = cumulative_ratio(category, values)
    limit = categories[category]["limit"]
    allowed = tolerances.get(limit) if limit is not None else None
    over = ratio is None or allowed is None or ratio > allowed
    marker = {"category": category, "ratio": ratio, "over": over, "values": values}
    categories[category]["markers"].append(marker)
    if polygon:
        points = [tuple(map(float, point.split(","))) for point in re.findall(r"[-0-9.]+,[-0-9.]+", polygon)]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        gate = gates.setdefault(centre, {"centre": centre, "worst": None})
        if gate["worst"] is None or (ratio or 0) > (gate["worst"]["ratio"] or 0):
            gate["worst"] = marker

# PER CATEGORY
total = sum(len(entry["markers"]) for entry in categories.values())
failing = sum(marker["over"] for entry in categories.values() for marker in entry["markers"])
lines.append(f"report {arguments.report}")
lines.append(f"{'category':<18} {'limit':>9} {'allowed':>9} {'markers':>8} {'over':>6} {'worst':>10}")
for name, entry in categories.items():
    markers = entry["markers"]
    ratios = [marker["ratio"] for marker in markers if marker["ratio"] is not None]
    limit = f"{entry['limit']:g}" if entry["limit"] is not None else "-"
    allowed = tolerances.get(entry["limit"])
    allowed = f"{allowed:g}" if allowed is not None else "-"
    worst = f"{max(ratios):.1f}" if ratios else "-"
    lines.append(f"{name:<18} {limit:>9} {allowed:>9} {len(markers):>8} {sum(m['over'] for m in markers):>6} {worst:>10}")

# WORST GATES
# A net that breaks a lower metal's rule shows again under every higher one, so gates are counted once.
lines.append(f"gates with markers: {len(gates)}")
ranked = sorted(gates.values(), key=lambda gate: -(gate["worst"]["ratio"] or float("inf")))
for gate in ranked[:arguments.worst]:
    marker = gate["worst"]
    ratio = f"{marker['ratio']:.1f}" if marker["ratio"] is not None else "no ratio"
    layers = " ".join(f"{name.replace('_ratio', '')}={marker['values'][name]:.1f}" for name in METAL_RATIOS + VIA_RATIOS
                      if marker["values"].get(name, 0) > 0)
    lines.append(f"  {gate['centre'][0]:10.3f} {gate['centre'][1]:10.3f}  {marker['category']:<16} {ratio:>9}  {layers}")

if failing:
    finish(f"ANTENNA STRICT FAILED: {failing} of {total} markers over the allowed ratio or without one", 1)
finish(f"ANTENNA STRICT PASSED: {total} markers, none over the allowed ratio", 0)
