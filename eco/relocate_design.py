#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="Point the design.json of a copied source tree at the copy, by paths from the project's root.")
parser.add_argument("folder", help="the copy, relative to the project's root")
arguments = parser.parse_args()

folder = Path(arguments.folder)
path = folder / "design.json"
design = json.loads(path.read_text())


def inside(names):
    return [str(folder / name) for name in names]


# The specification and the flow stay those of the project's root.
design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
design["model"] = str(folder / design["model"])

bench = design["bench"]
bench["files"] = inside(bench["files"])
bench["inc"] = inside(bench["inc"])
bench["data"] = inside(bench["data"])
bench["defines"] = {"CASE_FOLDER": json.dumps(f"{folder / 'tests' / 'cases'}/")}

path.write_text(json.dumps(design, indent=2) + "\n")
