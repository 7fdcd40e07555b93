#!/usr/bin/env python3
"""Cells and area of each unit, from the by-module cell report of synth_units.tcl and its netlist."""
import argparse
import re
import sys
from pathlib import Path

HIERARCHY = "design hierarchy"


def read_report(path):
    modules = {}
    name = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"=== (.+) ===$", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": None, "area": None, "flops": 0}
            continue
        cell = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)$", line)
        if cell and name and re.match(r"(S?DFF|SDF|DHL|DLL)", cell.group(2)):
            modules[name]["flops"] += int(cell.group(1))
            continue
        cells = re.match(r"\s+(\d+)\s+([\d.]+) cells$", line)
        if cells and name:
            modules[name]["cells"] = int(cells.group(1))
            modules[name]["listed_area"] = float(cells.group(2))
            continue
        area = re.match(r"\s+Chip area for module '\\?(\S+)': ([\d.]+)$", line)
        if area:
            if area.group(1) != name:
                sys.exit(f"{path}:{number}: area of {area.group(1)} inside the section of {name}")
            modules[name]["area"] = float(area.group(2))
    if not modules:
        sys.exit(f"{path}: no module section")
    for name, figures in modules.items():
        if name == HIERARCHY:
            if figures["cells"] is None:
                sys.exit(f"{path}: the design hierarchy section has no cell count")
            continue
        if figures["cells"] is None or figures["area"] is None:
            sys.exit(f"{path}: module {name} has no cell count or no area line")
    return modules


def read_instances(path, modules):
    children = {}
    current = None
    for line in path.read_text().splitlines():
        start = re.match(r"module (\S+?)\s*\(", line)
        if start:
            current = start.group(1)
            children[current] = []
            continue
        use = re.match(r"\s+(\S+)\s+\\?(\S+)\s*\($", line)
        if use and current and use.group(1) in modules:
            children[current].append((use.group(2), use.group(1)))
    return children


def total(module, modules, children):
    cells = modules[module]["cells"]
    area = modules[module]["area"]
    flops = modules[module]["flops"]
    for _, child in children.get(module, []):
        child_cells, child_area, child_flops = total(child, modules, children)
        cells += child_cells
        area += child_area
        flops += child_flops
    return cells, area, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    for path in (args.report, args.netlist):
        if not path.is_file():
            sys.exit(f"missing {path}")
    modules = read_report(args.report)
    children = read_instances(args.netlist, modules)
    if args.top not in modules or args.top not in children:
        sys.exit(f"top {args.top} is not in the report and the netlist")
    for module in children:
        if module not in modules:
            sys.exit(f"module {module} of the netlist has no section in the report")

    print(f"{'instance':32s} {'module':28s} {'cells':>8s} {'area um2':>10s} {'flops':>7s}")
    rows = sorted(children[args.top], key=lambda item: -total(item[1], modules, children)[1])
    for instance, module in rows:
        cells, area, flops = total(module, modules, children)
        print(f"{instance:32s} {module:28s} {cells:8d} {area:10.1f} {flops:7d}")
    own = modules[args.top]
    print(f"{'(top level logic)':32s} {args.top:28s} {own['cells']:8d} {own['area']:10.1f} {own['flops']:7d}")
    cells, area, flops = total(args.top, modules, children)
    print(f"{'total':32s} {'':28s} {cells:8d} {area:10.1f} {flops:7d}")

    # The sum over the instances must give the report's own total of the design.
    if HIERARCHY not in modules:
        sys.exit(f"{args.report}: no design hierarchy section")
    whole = modules[HIERARCHY]
    if flops == 0:
        sys.exit(f"{args.report}: no flip-flop in any module")
    if cells != whole["cells"] or abs(area - whole["listed_area"]) > 0.5:
        sys.exit(f"sum over the instances {cells} cells, {area:.1f} um2, against the report's total "
                 f"{whole['cells']} cells, {whole['listed_area']:.1f} um2")


if __name__ == "__main__":
    main()
