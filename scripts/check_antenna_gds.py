# ============================================================================
# check_antenna_gds.py
# Antenna ratios of a merged GDS, macros included
# ============================================================================
#
# $PYTHON_EXE scripts/check_antenna_gds.py GDS TOPCELL --out FOLDER
#     [--def DEF --lef LEF ...] [--threads N] [--fraction F]

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_gds.drc")
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


# ----------------------------------------------------------------------------
# Instances of the DEF, to name a gate by the cell it lies in
# ----------------------------------------------------------------------------

def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_instances(def_path, sizes):
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL  no COMPONENTS in {def_path}")
    instances = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match or match.group(2) not in sizes:
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        instances.append((x, y, x + width, y + height, name.replace("\\", ""), master))
    return instances


def cell_at(instances, x, y):
    found = [entry for entry in instances if entry[0] <= x <= entry[2] and entry[1] <= y <= entry[3]]
    if not found:
        return "?"
    smallest = min(found, key=lambda entry: (entry[2] - entry[0]) * (entry[3] - entry[1]))
    return f"{smallest[4]} ({smallest[5]})"


# ----------------------------------------------------------------------------
# The report
# ----------------------------------------------------------------------------

def read_report(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    nets = {}
    for item in items.findall("item"):
        layer = item.findtext("category")
        values = {}
        centre = None
        for value in item.find("values").findall("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\]\s+\w+:\s+(\S+)", text)
            if tagged:
                values[tagged.group(1)] = tagged.group(2)
            elif text.startswith("polygon:"):
                points = [tuple(map(float, point.split(","))) for point in text[len("polygon: ("):-1].split(";")]
                centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for key in ("ratio", "limit", "side_area", "gate_area", "diffusion_area"):
            if key not in values:
                raise ValueError(f"item on {layer} without {key}")
        if layer not in LAYERS or centre is None:
            raise ValueError(f"unparsed item on {layer}")

        # Every gate of a net carries the net's figures, so they name it.
        key = (layer, values["side_area"], values["gate_area"], values["diffusion_area"])
        if key not in nets:
            nets[key] = {"layer": layer, "ratio": float(values["ratio"]), "limit": float(values["limit"]),
                         "gate_area": float(values["gate_area"]), "centre": centre}
    return list(nets.values())


def main():
    parser = argparse.ArgumentParser(description="antenna ratios of a merged GDS")
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--fraction", type=float, default=1.0,
                        help="list the nets whose ratio exceeds this fraction of the limit; only those over the limit fail")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        print(f"FAIL  no GDS {arguments.gds}")
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)
    # KLayout takes a relative report path from the layout's folder.
    report = os.path.abspath(os.path.join(arguments.out, f"{arguments.topcell}_antenna.lyrdb"))
    log = os.path.join(arguments.out, f"{arguments.topcell}_antenna.log")
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(arguments.gds)}", "-rd", f"topcell={arguments.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={arguments.threads}",
               "-rd", f"fraction={arguments.fraction}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"FAIL  klayout ended with {result.returncode}, see {log}")
        sys.exit(1)
    try:
        nets = read_report(report)
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"FAIL  report {report} unread: {error}")
        sys.exit(1)

    instances = []
    if arguments.def_path:
        instances = placed_instances(arguments.def_path, macro_sizes(arguments.lef))

    nets.sort(key=lambda net: net["ratio"] / net["limit"], reverse=True)
    over = [net for net in nets if net["ratio"] > net["limit"]]
    for layer in LAYERS:
        count = sum(1 for net in over if net["layer"] == layer)
        print(f"{'FAIL' if count else 'PASS'}  {layer:<5} {count} nets over the limit")
    if arguments.fraction < 1.0:
        print(f"      {len(nets)} nets above {arguments.fraction:g} of their limit")
    for net in nets[:20]:
        x, y = net["centre"]
        where = cell_at(instances, x, y) if instances else ""
        print(f"      {net['layer']:<5} ratio {net['ratio']:8.0f} against {net['limit']:6.0f}"
              f"  gate area {net['gate_area']:.4f} um2 at ({x:.2f}, {y:.2f}) {where}")
    print(f"ANTENNA GDS {'FAIL' if over else 'PASS'} ({len(over)} nets over the limit, {arguments.gds})")
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
