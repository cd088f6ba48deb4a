#!/usr/bin/env python3
# Cell account of a layout or netlist

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Kinds in the order of the tables
KINDS = ["logic", "ties", "registers", "clock gates", "memories", "clock buffers", "hold buffers", "port buffers",
         "repair buffers", "repair logic", "taps", "fill and decap"]

STD_CELL = re.compile(r"^([A-Za-z0-9]+?)_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNTH_NAME = re.compile(r"^_\d+_$")
TIE_COPY = re.compile(r"^_\d+__\d+$")


class AccountError(Exception):
    pass


def master_base(master):
    match = STD_CELL.match(master)
    return match.group(1) if match else None


def kind_rules(name, master, is_macro):
    """Every kind whose rule the instance meets; exactly one must."""
    base = master_base(master)
    combinational = base is not None and not REGISTER.match(base) and not base.startswith(("ICG", "TAPCELL",
                                                                                            "FILLER", "DECAP", "TIE"))
    buffer = base is not None and bool(BUFFER.match(base))
    hierarchical = "." in name
    kinds = []
    if base and base.startswith(("FILLER", "DECAP")) and name.startswith("FILLER_"):
        kinds.append("fill and decap")
    if base and base.startswith("TAPCELL") and name.startswith(("PHY_EDGE_ROW_", "TAP_TAPCELL_ROW_")):
        kinds.append("taps")
    if is_macro and hierarchical:
        kinds.append("memories")
    if base and REGISTER.match(base):
        kinds.append("registers")
    if base and base.startswith("ICG"):
        kinds.append("clock gates")
    if base and base.startswith("TIE") and (SYNTH_NAME.match(name) or TIE_COPY.match(name) or hierarchical):
        kinds.append("ties")
    if buffer and name.startswith(("clkbuf_", "clock_balance_", "clkload")):
        kinds.append("clock buffers")
    if buffer and re.match(r"^hold\d+$", name):
        kinds.append("hold buffers")
    if buffer and re.match(r"^(input|output)\d+$", name):
        kinds.append("port buffers")
    if buffer and re.match(r"^(rebuffer|load_slew|lumped_slew|wire|split)\d+$", name):
        kinds.append("repair buffers")
    if combinational and re.match(r"^remap\d+$", name):
        kinds.append("repair logic")
    if combinational and (SYNTH_NAME.match(name) or hierarchical):
        kinds.append("logic")
    return kinds


def kind_of(name, master, is_macro):
    kinds = kind_rules(name, master, is_macro)
    if len(kinds) != 1:
        raise AccountError(f"instance {name} ({master}) meets {len(kinds)} kinds: {kinds or 'none'}")
    return kinds[0]


def unit_of(name):
    """Top-level unit named by a hierarchical instance name, or None."""
    if "." not in name:
        return None
    return name.split(".")[0]


def read_lefs(list_file):
    """Return {master: {"size": (w, h), "block": bool, "pins": {pin: direction}}} from a list of LEFs."""
    masters = {}
    for line in Path(list_file).read_text().splitlines():
        path = Path(line.strip())
        if not line.strip():
            continue
        if not path.is_file():
            raise AccountError(f"LEF {path} listed in {list_file} does not exist")
        macro = pin = None
        for raw in path.read_text().splitlines():
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"size": None, "block": False, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not masters:
        raise AccountError(f"no MACRO in the LEFs of {list_file}")
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets=False):
    """Return a dict with units, die, rows, components {name: (master, x, y, orient)} and, if asked,
    nets [(name, [(instance, pin)])], ports taken as instance 'PIN'."""
    design = {"components": {}, "nets": [], "rows": [], "die": None, "dbu": None}
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    design["dbu"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif head == "COMPONENTS":
                    section = "components"
                    expected = int(words[1])
                elif head == "NETS" and with_nets:
                    section = "nets"
                    expected_nets = int(words[1])
                continue
            if section == "components":
                if head == "END":
                    if len(design["components"]) != expected:
                        raise AccountError(f"{path}: {len(design['components'])} components, the header says {expected}")
                    section = None
                    continue
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-":
                    raise AccountError(f"{path}: component statement not understood: {' '.join(statement)[:100]}")
                name, master = unescape(statement[1]), statement[2]
                x = y = orient = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER"):
                        x, y, orient = int(statement[index + 2]), int(statement[index + 3]), statement[index + 5]
                design["components"][name] = (master, x, y, orient)
                statement = []
            elif section == "nets":
                if head == "END" and len(words) > 1 and words[1] == "NETS":
                    if len(design["nets"]) != expected_nets:
                        raise AccountError(f"{path}: {len(design['nets'])} nets, the header says {expected_nets}")
                    section = None
                    if net is not None:
                        raise AccountError(f"{path}: net statement open at END NETS")
                    continue
                if head == "-":
                    if net is not None:
                        raise AccountError(f"{path}: net {net[0]} not closed")
                    net = (unescape(words[1]), [])
                    design["nets"].append(net)
                    words = words[2:]
                    collecting = True
                if net is None:
                    raise AccountError(f"{path}: net line outside a statement: {line.strip()[:100]}")
                if collecting:
                    index = 0
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            net[1].append((unescape(words[index + 1]), words[index + 2]))
                            index += 4
                            continue
                        if word in ("+", ";"):
                            collecting = False
                            break
                        raise AccountError(f"{path}: net {net[0]}: '{word}' not understood")
                if words and words[-1] == ";":
                    net = None
    if design["dbu"] is None or design["die"] is None:
        raise AccountError(f"{path}: no UNITS or DIEAREA")
    if not design["components"]:
        raise AccountError(f"{path}: no COMPONENTS section")
    if with_nets and not design["nets"]:
        raise AccountError(f"{path}: no NETS section")
    return design


def read_netlist(path):
    """Return ({instance: cell}, [(net, [(instance, pin)])]) of a flat structural Verilog netlist."""
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+([\w$]+)", text)
    if len(modules) != 1:
        raise AccountError(f"{path}: {len(modules)} modules, a flat netlist has one")
    cells = {}
    nets = defaultdict(list)
    instance_pattern = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for number, raw in enumerate(body.split(";")):
        statement = " ".join(raw.split())
        if not statement:
            continue
        first = statement.split()[0]
        if first in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        match = instance_pattern.match(statement)
        if not match:
            raise AccountError(f"{path}: statement {number} not understood: '{statement[:100]}'")
        cell, instance, connections = match.groups()
        instance = unescape(instance)
        cells[instance] = cell
        for pin, net in pin_pattern.findall(connections):
            if net:
                nets[unescape(net.strip())].append((instance, pin))
    if not cells:
        raise AccountError(f"{path}: no instance")
    return cells, list(nets.items())


def attribute_units(cells, nets, masters, kinds, skip_kinds):
    """Give each cell without a unit in its name the unit of the named cells that its output
    reaches first, going forward level by level, else of those that reach its inputs first.
    Returns {instance: unit}; cells left without one get '(top)'."""
    units = {}
    for name in cells:
        if kinds[name] in skip_kinds:
            continue
        unit = unit_of(name)
        if unit is not None:
            units[name] = unit

    # Drivers and loads of every net, by pin direction
    loads_of = defaultdict(list)
    drivers_of = defaultdict(list)
    for net, pins in nets:
        drivers, loads = [], []
        for instance, pin in pins:
            if instance == "PIN" or instance not in cells:
                continue
            if kinds[instance] in skip_kinds:
                continue
            direction = masters.get(cells[instance], {}).get("pins", {}).get(pin)
            if direction is None:
                raise AccountError(f"no direction of pin {pin} of {cells[instance]}")
            if direction == "OUTPUT":
                drivers.append(instance)
            elif direction == "INPUT" and pin not in ("CLK", "clk"):
                loads.append(instance)
        for driver in drivers:
            loads_of[driver].extend(loads)
        for load in loads:
            drivers_of[load].extend(drivers)

    # Spread level by level; a cell takes the unit named most often at its first level
    for neighbours in (loads_of, drivers_of):
        frontier = {name for name in units}
        while frontier:
            votes = defaultdict(Counter)
            reverse = drivers_of if neighbours is loads_of else loads_of
            for name in frontier:
                for other in reverse.get(name, ()):
                    if other not in units:
                        votes[other][units[name]] += 1
            frontier = set()
            for name, counter in votes.items():
                best = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                units[name] = best
                frontier.add(name)
    for name in cells:
        if kinds[name] not in skip_kinds and name not in units:
            units[name] = "(top)"
    return units


def unit_group(unit):
    """Unit row of the tables: the bank units are summed."""
    if unit.startswith("g_bank["):
        return "g_bank[*].u_bank_unit"
    if unit.startswith("g_lane["):
        return unit + ".u_blend_lane"
    return unit


def account_def(path, masters=None):
    design = read_def(path, with_nets=masters is not None)
    kinds = {}
    for name, (master, _x, _y, _orient) in design["components"].items():
        is_macro = bool(masters and masters.get(master, {}).get("block")) or master.startswith("fakeram")
        kinds[name] = kind_of(name, master, is_macro)
    return design, kinds


def print_stage_table(stages):
    names = list(stages)
    width = max(12, *(len(name) for name in names))
    print(f"{'kind':<16}" + "".join(f"{name:>{width}}" for name in names))
    for kind in KINDS:
        print(f"{kind:<16}" + "".join(f"{stages[name][kind]:>{width}}" for name in names))
    print(f"{'total':<16}" + "".join(f"{sum(stages[name].values()):>{width}}" for name in names))


def print_unit_table(rows, columns):
    print(f"{'unit':<26}" + "".join(f"{column:>15}" for column in columns) + f"{'total':>10}")
    totals = Counter()
    for unit in sorted(rows, key=lambda item: (item == "(top)", item)):
        counts = rows[unit]
        totals.update(counts)
        print(f"{unit:<26}" + "".join(f"{counts[column]:>15}" for column in columns) + f"{sum(counts.values()):>10}")
    print(f"{'total':<26}" + "".join(f"{totals[column]:>15}" for column in columns) + f"{sum(totals.values()):>10}")


def main():
    parser = argparse.ArgumentParser(description="Count a layout's cells by kind, and a netlist's by unit")
    parser.add_argument("--def", dest="defs", action="append", default=[], type=Path, metavar="DEF",
                        help="layout to count by kind; give it again for each stage")
    parser.add_argument("--layout-dir", type=Path, help="count the DEFs of the stages in this folder")
    parser.add_argument("--units", action="store_true", help="also count the last DEF's cells by unit (needs --lefs)")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist to count by unit")
    parser.add_argument("--lefs", type=Path, help="file listing the LEFs, for pin directions")
    arguments = parser.parse_args()

    try:
        defs = list(arguments.defs)
        if arguments.layout_dir:
            for stage in ("floorplan", "place", "cts", "route", "eco", "fix", "final"):
                path = arguments.layout_dir / f"{stage}.def"
                if path.is_file():
                    defs.append(path)
            if not defs:
                raise AccountError(f"no stage DEF in {arguments.layout_dir}")
        if not defs and not arguments.netlist:
            raise AccountError("give --def, --layout-dir or --netlist")
        if (arguments.units or arguments.netlist) and not arguments.lefs:
            raise AccountError("--units and --netlist need --lefs")
        masters = read_lefs(arguments.lefs) if arguments.lefs else None

        # Kinds of each stage
        stages = {}
        for index, path in enumerate(defs):
            if not path.is_file():
                raise AccountError(f"{path} does not exist")
            print(f"cell_account: reading {path}", file=sys.stderr)
            last = index == len(defs) - 1
            design, kinds = account_def(path, masters if (arguments.units and last) else None)
            stages[path.stem] = Counter(kinds.values())
            if arguments.units and last:
                cells = {name: value[0] for name, value in design["components"].items()}
                skip = {"fill and decap", "taps", "clock buffers"}
                units = attribute_units(cells, design["nets"], masters, kinds, skip)
                rows = defaultdict(Counter)
                for name, unit in units.items():
                    rows[unit_group(unit)][kinds[name]] += 1
                unit_columns = [kind for kind in KINDS if kind not in skip]
        if stages:
            print("Cells by kind, " + ", ".join(str(path) for path in defs))
            print_stage_table(stages)
        if arguments.units and defs:
            print(f"\nCells of {defs[-1]} by unit (fill, taps and the clock tree aside)")
            print_unit_table(rows, unit_columns)

        # Units of the synthesized netlist
        if arguments.netlist:
            if not arguments.netlist.is_file():
                raise AccountError(f"{arguments.netlist} does not exist")
            print(f"cell_account: reading {arguments.netlist}", file=sys.stderr)
            cells, nets = read_netlist(arguments.netlist)
            kinds = {}
            for name, cell in cells.items():
                kinds[name] = kind_of(name, cell, bool(masters.get(cell, {}).get("block")))
            units = attribute_units(cells, nets, masters, kinds, set())
            rows = defaultdict(Counter)
            for name, unit in units.items():
                rows[unit_group(unit)][kinds[name]] += 1
            named = sum(1 for name in cells if unit_of(name))
            print(f"\nCells of {arguments.netlist} by unit ({len(cells)} cells, {named} with the unit in their name)")
            print_unit_table(rows, ["registers", "clock gates", "memories", "logic", "ties"])
    except AccountError as error:
        print(f"cell_account: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    print("cell_account: done", file=sys.stderr)


if __name__ == "__main__":
    main()
