#!/usr/bin/env python3
# Cell counts of a netlist

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STD_CELL = re.compile(r"^([A-Za-z0-9]+?)_ASAP7_75t_(R|L|SL|SRAM)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
USAGE_LINE = re.compile(r"^\s*(\d+)\s+([0-9.]+)\s+(\S+)\s*$")


def fail(message):
    print(f"cell_count: error: {message}", file=sys.stderr)
    sys.exit(1)


def kind_of(cell):
    """Sort a library cell into a kind, or None for a macro or module."""
    match = STD_CELL.match(cell)
    if not match:
        return None
    base = match.group(1)
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


def read_netlist(path):
    """Return {module: [(cell, instance)]} of a structural Verilog netlist."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    current = None
    for number, raw in enumerate(text.split(";")):
        statement = " ".join(raw.split())
        if statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] == "module":
            current = words[1].split("(")[0]
            modules[current] = []
            continue
        if current is None:
            fail(f"{path}: statement outside a module: '{statement[:80]}'")
        if words[0] in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"):
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if not match:
            fail(f"{path}: statement {number} not understood: '{statement[:80]}'")
        modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    if not modules:
        fail(f"{path}: no module found")
    return modules


def flat_cells(modules, top):
    """Yield (cell, instance path) for every leaf instance under top."""
    for cell, instance in modules[top]:
        if cell in modules:
            for leaf, path in flat_cells(modules, cell):
                yield leaf, f"{instance}.{path}"
        else:
            yield cell, instance


def read_usage(path):
    """Return Counter of cells from a synthesis cell-usage report."""
    counts = Counter()
    sections = 0
    total = None
    for line in path.read_text().splitlines():
        if line.startswith("==="):
            sections += 1
            continue
        match = USAGE_LINE.match(line)
        if not match:
            continue
        if match.group(3) == "cells":
            total = int(match.group(1))
        else:
            counts[match.group(3)] += int(match.group(1))
    if sections != 1 or total is None:
        fail(f"{path}: not the cell-usage report of one flat module")
    if sum(counts.values()) != total:
        fail(f"{path}: cell lines add up to {sum(counts.values())}, the report says {total}")
    return counts


def unit_of(instance):
    """Top-level unit of a flat instance name, or '(top)'."""
    return instance.split(".")[0] if "." in instance else "(top)"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist or of a cell-usage report")
    parser.add_argument("source", type=Path)
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--max-share", action="append", default=[], metavar="FLAVOR=SHARE",
                        help="fail if the flavor's share of the standard cells is above SHARE")
    parser.add_argument("--units", action="store_true", help="also count registers and cells by top-level unit")
    arguments = parser.parse_args()

    if not arguments.source.is_file():
        fail(f"{arguments.source} does not exist")
    units = Counter()
    unit_registers = Counter()
    if arguments.source.suffix in (".v", ".gz"):
        modules = read_netlist(arguments.source)
        used = {cell for cells in modules.values() for cell, _ in cells}
        tops = [name for name in modules if name not in used]
        top = arguments.top or (tops[0] if len(tops) == 1 else None)
        if top not in modules:
            fail(f"name the top module with --top (candidates: {' '.join(tops)})")
        counts = Counter()
        for cell, instance in flat_cells(modules, top):
            counts[cell] += 1
            units[unit_of(instance)] += 1
            if kind_of(cell) == "register":
                unit_registers[unit_of(instance)] += 1
        print(f"cell_count: {arguments.source} (top {top})")
    else:
        counts = read_usage(arguments.source)
        print(f"cell_count: {arguments.source} (cell-usage report)")

    # Sort by kind and flavor
    kinds = Counter()
    flavors = Counter()
    macros = Counter()
    for cell, number in counts.items():
        kind = kind_of(cell)
        if kind is None:
            macros[cell] += number
            continue
        kinds[kind] += number
        flavors[FLAVORS[STD_CELL.match(cell).group(2)]] += number
    standard = sum(kinds.values())
    total = standard + sum(macros.values())

    # Print the figures
    print(f"{'cells':<16}{total:>10}")
    print(f"{'standard cells':<16}{standard:>10}")
    print(f"{'logic_cells':<16}{total - kinds['buffer'] - kinds['tie']:>10}   (buffers and ties aside)")
    for kind in ("register", "clock_gate", "logic", "inverter", "buffer", "tie"):
        print(f"  {kind:<14}{kinds[kind]:>10}")
    for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
        share = flavors[flavor] / standard if standard else 0.0
        print(f"  {flavor:<14}{flavors[flavor]:>10}   {share:6.1%}")
    for cell, number in sorted(macros.items()):
        print(f"  macro {cell:<30}{number:>6}")
    if arguments.units and units:
        print("by unit (cells, registers):")
        for unit, number in sorted(units.items(), key=lambda item: -item[1]):
            print(f"  {unit:<30}{number:>10}{unit_registers[unit]:>10}")

    # Hold the flavor shares to their limits
    failed = False
    for limit in arguments.max_share:
        flavor, _, value = limit.partition("=")
        if flavor not in FLAVORS.values() or not value:
            fail(f"--max-share '{limit}' is not FLAVOR=SHARE")
        share = flavors[flavor] / standard if standard else 0.0
        verdict = "FAIL" if share > float(value) else "pass"
        failed |= share > float(value)
        print(f"{verdict}: {flavor} share {share:.1%} against at most {float(value):.0%}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
