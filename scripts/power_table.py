#!/usr/bin/env python3
# Power table of a sign-off run

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_account import AccountError, attribute_units, read_lefs  # noqa: E402

KINDS = ["memories", "registers", "clock tree buffers", "clock gates", "repair buffers", "hold buffers", "logic",
         "fill, tap and decap"]

STD_CELL = re.compile(r"^([A-Za-z0-9]+?)_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|cts|clock_balance)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|split|load_slew|lumped_slew|max_cap|wire|input|output|remap)\d+$")

# Memory groups, each memory in exactly one
MEMORY_GROUPS = [
    ("bank memories", re.compile(r"^g_bank\[\d+\]\.u_bank_unit\.u_sram")),
    ("halo memories", re.compile(r"^u_tile_row_buffer\..*u_halo_")),
    ("window FIFO", re.compile(r"^u_tile_row_buffer\..*u_window_fifo")),
    ("correlator memories", re.compile(r"^u_phase_correlator\.")),
    ("position memory", re.compile(r"^u_position_solver\.")),
]

TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class TableError(Exception):
    pass


def progress(message):
    print(f"power_table: {message}", file=sys.stderr)


def parse_number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise TableError(f"{where}: '{text}' is not a finite number")
    return value


def need_file(path):
    if not path.is_file():
        raise TableError(f"{path} does not exist")
    return path


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return ({instance: master}, [(net, [(instance, pin)])], {clock net names})."""
    components = {}
    nets = []
    clock_nets = set()
    section = None
    statement = []
    net = None
    with open(need_file(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    if len(words) < 2 or not words[1].isdigit():
                        raise TableError(f"{path}:{line_number}: {words[0]} has no count")
                    section, expected = words[0], int(words[1])
                continue
            if words[:2] == ["END", section]:
                count = len(components) if section == "COMPONENTS" else len(nets)
                if count != expected:
                    raise TableError(f"{path}: {count} {section.lower()}, the header says {expected}")
                if statement or (net is not None and net[2]):
                    raise TableError(f"{path}:{line_number}: statement open at END {section}")
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise TableError(f"{path}:{line_number}: component not understood: {' '.join(statement)[:100]}")
                components[unescape(statement[1])] = statement[2]
                statement = []
                continue

            # Connections come first, then '+' options and routing
            if words[0] == "-":
                net = [unescape(words[1]), [], True]
                nets.append(net)
                words = words[2:]
            if net is None:
                raise TableError(f"{path}:{line_number}: net line outside a statement")
            index = 0
            while index < len(words):
                word = words[index]
                if net[2] and word == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        raise TableError(f"{path}:{line_number}: connection of net {net[0]} not understood")
                    net[1].append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                    continue
                if word == "+":
                    net[2] = False
                    if words[index + 1:index + 3] == ["USE", "CLOCK"]:
                        clock_nets.add(net[0])
                elif word == ";":
                    net[2] = False
                elif net[2]:
                    raise TableError(f"{path}:{line_number}: net {net[0]}: '{word}' not understood")
                index += 1
    if section is not None:
        raise TableError(f"{path}: {section} has no END")
    if not components:
        raise TableError(f"{path}: no COMPONENTS section")
    if not nets:
        raise TableError(f"{path}: no NETS section")
    if not clock_nets:
        raise TableError(f"{path}: no net has USE CLOCK")
    return components, [(name, pins) for name, pins, _open in nets], clock_nets


def kind_of(name, master, macros, on_clock_net):
    if master in macros:
        return "memories"
    match = STD_CELL.match(master)
    if not match:
        raise TableError(f"instance {name}: cell {master} is neither an ASAP7 standard cell nor a macro of the LEFs")
    base = match.group(1)
    if base.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, tap and decap"
    if REGISTER.match(base):
        return "registers"
    if base.startswith("ICG"):
        return "clock gates"
    if REPEATER.match(base):
        if name in on_clock_net or CLOCK_TREE_NAME.match(name):
            return "clock tree buffers"
        if HOLD_NAME.match(name):
            return "hold buffers"
        if REPAIR_NAME.match(name):
            return "repair buffers"
    return "logic"


def memory_group(name):
    groups = [label for label, pattern in MEMORY_GROUPS if pattern.search(name)]
    if len(groups) != 1:
        raise TableError(f"memory {name} falls in {len(groups)} memory groups: {groups or 'none'}")
    return groups[0]


def unit_row(unit):
    if unit.startswith("g_bank["):
        return "g_bank[*] (bank units)"
    if unit.startswith("g_lane["):
        return "g_lane[*] (blend lanes)"
    return unit


def read_instances(path):
    """Return {instance: (cell, internal, switching, leakage, total)} in mW."""
    rows = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in TSV_COLUMNS if column not in header]
        if missing:
            raise TableError(f"{path}: no column {', '.join(missing)} in the header {header}")
        index = [header.index(column) for column in TSV_COLUMNS]
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            if len(fields) != len(header):
                raise TableError(f"{where}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            if not name or not cell:
                raise TableError(f"{where}: empty instance or cell")
            internal, switching, leakage, total = (parse_number(fields[i], where) * 1e3 for i in index[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-6):
                raise TableError(f"{where}: internal, switching and leakage do not add up to total_w")
            if name in rows:
                raise TableError(f"{where}: {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise TableError(f"{path}: no instance")
    return rows


def read_figures(path):
    report = json.loads(need_file(path).read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise TableError(f"{path}: no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise TableError(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_activity(path, wanted):
    """Return {pin: (transitions per second, probability of a one)} for the wanted pins."""
    found = {}
    tail = False
    with open(need_file(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if match and tail:
                raise TableError(f"{path}:{line_number}: activity after the annotation loop")
            if not match:
                if not tail and not line.startswith("foreach"):
                    raise TableError(f"{path}:{line_number}: line not understood: {line.strip()[:100]}")
                tail = True
                continue
            name = unescape(match.group(1))
            if name in wanted:
                where = f"{path}:{line_number}"
                density, probability = parse_number(match.group(2), where), parse_number(match.group(3), where)
                if density < 0 or not 0 <= probability <= 1:
                    raise TableError(f"{where}: activity {density} {probability} out of range")
                found[name] = (density, probability)
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise TableError(f"{path}: no activity of {len(missing)} pins, such as {', '.join(missing[:3])}")
    return found


def read_macro_mw(path):
    limits = tomllib.loads(need_file(path).read_text())
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise TableError(f"{path}: no power.macro_mw")
    return {cell: float(value) for cell, value in table.items()}


class Table:
    def __init__(self, title, columns):
        self.title, self.columns, self.rows = title, columns, []

    def add(self, *cells):
        if len(cells) != len(self.columns):
            raise TableError(f"table {self.title}: {len(cells)} cells for {len(self.columns)} columns")
        self.rows.append([str(cell) for cell in cells])

    def rst(self):
        lines = [f".. list-table:: {rst_text(self.title)}", "   :header-rows: 1", ""]
        for row in [self.columns] + self.rows:
            lines.append(f"   * - {rst_text(row[0])}")
            lines.extend(f"     - {rst_text(cell)}" for cell in row[1:])
        return "\n".join(lines)

    def markdown(self):
        lines = [f"**{self.title}**", "", "| " + " | ".join(self.columns) + " |",
                 "|" + "|".join("---" for _ in self.columns) + "|"]
        lines.extend("| " + " | ".join(row) + " |" for row in self.rows)
        return "\n".join(lines)


def rst_text(text):
    """Escape what reST would take for markup in names such as g_bank[*] or input*."""
    text = re.sub(r"([*`|\\])", r"\\\1", text)
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Tables of a sign-off run's power by cell kind, unit and enable")
    parser.add_argument("--run", type=Path, required=True, help="the run folder, such as build/signoff/tigress_ste")
    parser.add_argument("--def", dest="def_file", type=Path,
                        help="the layout that the run judged; default: the run's own layout/final.def")
    parser.add_argument("--lefs", type=Path, required=True, help="file listing the LEFs")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with power.macro_mw")
    parser.add_argument("--format", choices=["rst", "markdown"], default="rst")
    parser.add_argument("--out", type=Path, help="also write the tables to this file")
    parser.add_argument("--csv", type=Path, help="write every table row to this CSV file")
    arguments = parser.parse_args()
    if arguments.def_file is None:
        arguments.def_file = arguments.run / "layout" / "final.def"

    try:
        tables, notes = build(arguments)
    except (TableError, AccountError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    # Write the tables
    title = f"Power of {arguments.run}"
    if arguments.format == "rst":
        render, blocks = Table.rst, [title + "\n" + "=" * len(title)]
    else:
        render, blocks = Table.markdown, [f"# {title}"]
    for table, note in zip(tables, notes):
        blocks.append(render(table))
        if note:
            blocks.append(rst_text(note) if arguments.format == "rst" else note)
    text = "\n\n".join(blocks) + "\n"
    print(text, end="")
    if arguments.out:
        arguments.out.write_text(text)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "column", "value"])
            for table in tables:
                for row in table.rows:
                    for column, cell in zip(table.columns[1:], row[1:]):
                        writer.writerow([table.title, row[0], column, cell])
    progress("done")


def build(arguments):
    run = arguments.run
    tables, notes = [], []

    # Read the run and the layout
    progress(f"reading {run / 'power' / 'instances.tsv'}")
    power = read_instances(run / "power" / "instances.tsv")
    figures = read_figures(run / "report.json")
    macro_mw = read_macro_mw(arguments.limits)
    masters = read_lefs(need_file(arguments.lefs))
    macros = {name for name, master in masters.items() if master["block"]}
    progress(f"reading {arguments.def_file}")
    components, nets, clock_nets = read_def(arguments.def_file)

    # Match the power rows to the layout
    extra = sorted(set(power) - set(components))
    if extra:
        raise TableError(f"{len(extra)} instances of instances.tsv are not in the layout, such as {extra[0]}")
    for name, row in power.items():
        if row[0] != components[name]:
            raise TableError(f"{name} is {row[0]} in instances.tsv and {components[name]} in the layout")

    # Sort every instance into its kind
    on_clock_net = set()
    for net, pins in nets:
        if net in clock_nets:
            on_clock_net.update(instance for instance, _pin in pins if instance != "PIN")
    kinds = {name: kind_of(name, master, macros, on_clock_net) for name, master in components.items()}
    absent = [name for name in components if name not in power and kinds[name] != "fill, tap and decap"]
    if absent:
        raise TableError(f"{len(absent)} instances of the layout have no row in instances.tsv, such as {absent[0]}")
    named_off_clock = sum(1 for name, kind in kinds.items()
                          if kind == "clock tree buffers" and name not in on_clock_net)

    # Power by kind
    count = Counter(kinds.values())
    listed = Counter(kinds[name] for name in power)
    totals = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for name, (_cell, *parts) in power.items():
        for index, value in enumerate(parts):
            totals[kinds[name]][index] += value
    grand = [sum(totals[kind][index] for kind in KINDS) for index in range(4)]
    table = Table("Power by cell kind (mW)", ["Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %"])
    for kind in KINDS:
        if listed[kind] == 0 and count[kind]:
            table.add(kind, count[kind], "not listed", "not listed", "not listed", "not listed", "-")
            continue
        if listed[kind] != count[kind]:
            raise TableError(f"{kind}: {count[kind]} in the layout, {listed[kind]} in instances.tsv")
        parts = totals[kind]
        table.add(kind, count[kind], *(mw(value) for value in parts), percent(parts[3], grand[3]))
    table.add("total", sum(listed.values()), *(mw(value) for value in grand), "100.0")
    tables.append(table)
    notes.append(f"Clock tree buffers are the buffers and inverters on the {len(clock_nets)} nets that the "
                 f"layout marks USE CLOCK, and {named_off_clock} more that carry a clock tree name on no clock "
                 "net. Repair buffers include the port buffers (input*, output*) and the remapped buffers and "
                 "inverters (remap*). Buffers from synthesis and the other remapped gates count as logic.")

    # Compare with the sign-off figures
    clock = totals["clock tree buffers"][3] + totals["clock gates"][3]
    sequential = totals["registers"][3]
    combinational = sum(totals[kind][3] for kind in ("repair buffers", "hold buffers", "logic"))
    macro_liberty = totals["memories"][3]
    macro_count = Counter(components[name] for name, kind in kinds.items() if kind == "memories")
    unknown = sorted(set(macro_count) - set(macro_mw))
    if unknown:
        raise TableError(f"no power.macro_mw for {', '.join(unknown)}")
    macro_constant = sum(macro_mw[cell] * instances for cell, instances in macro_count.items())
    table = Table("Total against the sign-off figures (mW)", ["Figure", "Sign-off", "instances.tsv",
                                                              "Configured macro", "Difference", "Summed from"])
    comparisons = [
        ("power_mw", sum(grand[:3]), macro_constant, "every instance, and the configured macro power"),
        ("internal_power_mw", grand[0], 0.0, "internal_w"),
        ("switching_power_mw", grand[1], 0.0, "switching_w"),
        ("leakage_power_mw", grand[2], 0.0, "leakage_w"),
        ("clock_power_mw", clock, 0.0, "clock tree buffers and clock gates"),
        ("sequential_power_mw", sequential, 0.0, "registers"),
        ("combinational_power_mw", combinational, 0.0, "logic, repair and hold buffers"),
        ("macro_power_mw", macro_liberty, macro_constant, "memories, and the configured macro power"),
    ]
    for figure, ours, configured, source in comparisons:
        table.add(figure, mw(figures[figure]), mw(ours), mw(configured) if configured else "-",
                  mw(figures[figure] - ours - configured), source)
    tables.append(table)

    # Split of the macro power
    gap = figures["macro_power_mw"] - macro_liberty
    tolerance = 0.001 * max(figures["macro_power_mw"], 1e-3)
    if abs(gap - macro_constant) <= tolerance:
        split = (f"macro_power_mw ({mw(figures['macro_power_mw'])} mW) is the Liberty part of instances.tsv "
                 f"({mw(macro_liberty)} mW) plus the configured constant ({mw(macro_constant)} mW)")
    elif abs(gap) <= tolerance:
        split = ("macro_power_mw is the Liberty part of instances.tsv alone, so the configured constant "
                 "is not in the sign-off power figures")
    else:
        split = (f"macro_power_mw exceeds the Liberty part of instances.tsv by {mw(gap)} mW, which is neither zero "
                 f"nor the configured constant")
    notes.append("The configured macro power is "
                 + ", ".join(f"{macro_mw[cell]} mW for each of {macro_count[cell]} {cell}"
                             for cell in sorted(macro_count))
                 + f", {mw(macro_constant)} mW in all. instances.tsv has Liberty power alone, and {split}. "
                 "The internal, switching and leakage figures hold no configured power. "
                 f"The workload lasted {figures['workload_ns']:.1f} ns.")

    # Power by memory
    table = Table("Memory power (mW)", ["Memories", "Count", "Internal", "Switching", "Leakage",
                                                           "Liberty total", "Configured", "Sum"])
    memory_rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, kind in kinds.items():
        if kind != "memories":
            continue
        cell = components[name]
        for label in (cell, memory_group(name)):
            row = memory_rows[label]
            row[0] += 1
            for index, value in enumerate(power[name][1:]):
                row[1 + index] += value
            row[5] += macro_mw[cell]
    for label in sorted(macro_count) + [label for label, _pattern in MEMORY_GROUPS]:
        if label not in memory_rows:
            raise TableError(f"no memory of {label} in the layout")
        row = memory_rows[label]
        table.add(label, row[0], *(mw(value) for value in row[1:]), mw(row[4] + row[5]))
    tables.append(table)
    notes.append(None)

    # Power by unit
    progress("attributing unnamed cells to units by connectivity")
    cells = {name: master for name, master in components.items() if kinds[name] != "fill, tap and decap"}
    skip = {"clock tree buffers"}
    units = attribute_units(cells, nets, masters, kinds, skip)
    by_name = {name for name in cells if "." in name}
    columns = ["memories", "registers", "clock gates", "buffers", "logic"]
    rows = defaultdict(lambda: {"cells": 0, "traced": 0, **{column: 0.0 for column in columns}})
    for name in cells:
        kind = kinds[name]
        unit = "clock tree" if kind in skip else unit_row(units[name])
        row = rows[unit]
        row["cells"] += 1
        row["traced"] += name not in by_name and kind not in skip
        column = "buffers" if kind in ("repair buffers", "hold buffers") else kind
        if column == "clock tree buffers":
            column = "buffers"
        row[column] += power[name][4]
    table = Table("Power by unit (mW)", ["Unit", "Cells", "By connectivity", "Memories", "Registers", "Clock gates",
                                         "Buffers", "Logic", "Total", "Share %"])
    order = sorted(rows, key=lambda unit: (unit in ("(top)", "clock tree"), unit))
    for unit in order:
        row = rows[unit]
        total = sum(row[column] for column in columns)
        table.add(unit, row["cells"], row["traced"], *(mw(row[column]) for column in columns), mw(total),
                  percent(total, grand[3]))
    table.add("total", sum(row["cells"] for row in rows.values()), sum(row["traced"] for row in rows.values()),
              *(mw(sum(row[column] for row in rows.values())) for column in columns), mw(grand[3]), "100.0")
    tables.append(table)
    traced = sum(row["traced"] for row in rows.values())
    notes.append(f"A unit is the first component of the instance name. The {traced} cells without a hierarchical "
                 "name (synthesis gates, repair and hold buffers) take the unit of the named cells that their "
                 "output reaches first, else of those that drive them, so their split between units is an "
                 "estimate. Cells that reach no named cell stand in (top).")

    # Enables of memories and clock gates
    memories = sorted(name for name, kind in kinds.items() if kind == "memories")
    gates = sorted(name for name, kind in kinds.items() if kind == "clock gates")
    wanted = {f"{name}.{pin}" for name in memories for pin in ("ce_in", "we_in", "clk")}
    wanted |= {f"{name}.{pin}" for name in gates for pin in ("CLK", "ENA", "GCLK")}
    progress(f"reading {run / 'activity' / 'activity.tcl'}")
    activity = read_activity(run / "activity" / "activity.tcl", wanted)
    table = Table("Memory enables in the workload", ["Memory", "Cell", "clk MHz", "ce_in duty %", "we_in duty %",
                                                     "Liberty mW"])
    for name in memories:
        clock_rate = activity[f"{name}.clk"][0] / 2
        if clock_rate <= 0:
            raise TableError(f"{name}: its clock pin never toggles in the workload")
        table.add(name, components[name], f"{clock_rate / 1e6:.1f}", f"{100 * activity[name + '.ce_in'][1]:.2f}",
                  f"{100 * activity[name + '.we_in'][1]:.2f}", mw(power[name][4]))
    tables.append(table)
    notes.append("A duty is the share of the workload's time that the pin is high, which is the probability that "
                 "the run annotated (activity.tcl). The simulation has no delays, so this is the share of the "
                 "ungated clock's cycles with the pin high. The clk rate is that of the memory's own clock pin, "
                 "which is gated for most memories, so an enable that is high while its clock is stopped "
                 "makes no access. The run keeps no per-cycle record, so the share of the memory's own clock "
                 "edges with ce_in high is not known.")
    table = Table("Clock gate enables in the workload", ["Clock gate", "Clock MHz", "ENA duty %",
                                                         "GCLK edges passed %", "mW"])
    for name in gates:
        clock_density, gated_density = activity[name + ".CLK"][0], activity[name + ".GCLK"][0]
        if clock_density <= 0:
            raise TableError(f"{name}: its CLK pin never toggles in the workload")
        table.add(name, f"{clock_density / 2e6:.1f}", f"{100 * activity[name + '.ENA'][1]:.2f}",
                  f"{100 * gated_density / clock_density:.2f}", mw(power[name][4]))
    tables.append(table)
    notes.append("The share of edges passed is the transition rate of GCLK over that of CLK. ENA is the share of "
                 "time high, and can differ from it because ENA is latched while CLK is low.")
    return tables, notes


if __name__ == "__main__":
    main()
