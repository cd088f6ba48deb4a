#!/usr/bin/env python3
# SLVT share of a netlist or layout

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_count import flat_cells, read_netlist  # noqa: E402

STD_CELL = re.compile(r"^([A-Za-z0-9]+?)_ASAP7_75t_(R|L|SL)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Fill, tap and decap cells hold no logic, so they are left out of the share
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"check_slvt: error: {message}", file=sys.stderr)
    sys.exit(1)


def def_components(path):
    """Return a Counter of masters from the COMPONENTS section of a DEF."""
    counts = Counter()
    declared = None
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 3 or parts[0] != "-":
                fail(f"{path}: component not understood: '{' '.join(parts)[:80]}'")
            counts[parts[2]] += 1
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if not inside or sum(counts.values()) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, read {sum(counts.values())}")
    return counts


def netlist_cells(path, top):
    modules = read_netlist(path)
    used = {cell for cells in modules.values() for cell, _ in cells}
    tops = [name for name in modules if name not in used]
    top = top or (tops[0] if len(tops) == 1 else None)
    if top not in modules:
        fail(f"{path}: name the top module with --top (candidates: {' '.join(tops)})")
    return Counter(cell for cell, _ in flat_cells(modules, top))


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the standard cells to a limit")
    parser.add_argument("source", type=Path, help="structural Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--top", help="top module of a netlist")
    parser.add_argument("--max-share", type=float, default=0.32)
    arguments = parser.parse_args()

    # Read the cells
    source = arguments.source
    if not source.is_file():
        fail(f"{source} does not exist")
    if source.suffix == ".def":
        counts = def_components(source)
    elif source.suffix == ".v":
        counts = netlist_cells(source, arguments.top)
    else:
        fail(f"{source}: give a .v netlist or a .def layout")
    print(f"check_slvt: {source}, {sum(counts.values())} instances")

    # Sort by flavor
    flavors = Counter()
    physical = 0
    macros = Counter()
    for cell, number in counts.items():
        match = STD_CELL.match(cell)
        if not match:
            macros[cell] += number
        elif cell.startswith(PHYSICAL_ONLY):
            physical += number
        else:
            flavors[FLAVORS[match.group(2)]] += number
    standard = sum(flavors.values())
    if standard == 0:
        fail(f"{source}: no standard cell found")
    for name, number in sorted(macros.items()):
        print(f"  left out: {number} x {name} (macro)")
    print(f"  left out: {physical} fill, tap and decap cells")
    for flavor in ("RVT", "LVT", "SLVT"):
        print(f"  {flavor:<5} {flavors[flavor]:>8}  {flavors[flavor] / standard:6.1%}")

    # Judge the share
    share = flavors["SLVT"] / standard
    verdict = "FAIL" if share > arguments.max_share else "PASS"
    print(f"check_slvt: {verdict}: SLVT {flavors['SLVT']} of {standard} standard cells = {share:.1%}, "
          f"limit {arguments.max_share:.0%}")
    sys.exit(1 if share > arguments.max_share else 0)


if __name__ == "__main__":
    main()
