#!/usr/bin/env python3
# Long-life timing set-up

import argparse
import gzip
import json
import os
import re
import sys
import tomllib
from pathlib import Path

# Aging of a ten-year end-of-life grade, stacked on the on-chip variation
AGING_LATE = 1.07
AGING_EARLY = 0.97
CELL_OCV = 0.05
NET_OCV = 0.05
TYPICAL_ONLY_OCV = 0.10

# Threshold flavors, in the order synthesis reads them (the first gives flops and clock buffers)
VT_TAGS = ["R", "L", "SL"]

# Lowest layer of the clock trunks; the top comes from the routing limit
TRUNK_BOTTOM = "M5"


def fail(message):
    print(f"derive_longlife: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_make_vars(path):
    """Return the plain and '?=' assignments of a make file, continuation lines joined."""
    text = path.read_text().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*(\?=|:=|=|\+=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.split("#")[0].strip()
        if operator == "+=":
            found[name] = (found.get(name, "") + " " + value).strip()
        elif operator == "?=" and name in found:
            continue
        else:
            found[name] = value
    return found


def expand(value, variables):
    """Expand $(NAME) references from the given variables."""
    def replace(match):
        name = match.group(1)
        if name not in variables:
            fail(f"the platform's make file does not set {name}")
        return variables[name]
    for _ in range(8):
        value = re.sub(r"\$\(([A-Z0-9_]+)\)", replace, value)
    return value


def liberty_head(path):
    """Return the first 8 kB of a Liberty file, plain or gzip."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read(8192)


def liberty_attribute(head, name, path):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]+)\"?\s*;", head)
    if not match:
        fail(f"{path} has no {name}")
    return match.group(1).strip()


def time_in_unit(seconds, unit, path):
    """Convert a time in seconds into a Liberty time unit such as '1ps'."""
    match = re.fullmatch(r"(\d+)\s*(ps|ns)", unit)
    if not match:
        fail(f"{path}: time unit '{unit}' is not understood")
    scale = {"ps": 1e-12, "ns": 1e-9}[match.group(2)] * int(match.group(1))
    return seconds / scale


def corner_libs(template, variables, lib_dir, vt_tags):
    """Expand a platform template of Liberty files for each threshold flavor."""
    files = []
    for tag in vt_tags:
        for word in expand(template, dict(variables, LIB_DIR=str(lib_dir))).split():
            path = Path(word.replace("PLACEHOLDER", tag))
            if not path.is_file():
                fail(f"missing Liberty file {path}")
            files.append(path)
    return files


def routing_layers(tech_lef):
    layers = []
    current = None
    for line in tech_lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            current = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and current:
            layers.append(current)
    return layers


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Derive the long-life timing set-up from the installed kit")
    parser.add_argument("--out", default="build/longlife")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/tigress_ste.limits.toml")
    arguments = parser.parse_args()

    # Locate the platform
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    design = json.loads(Path(arguments.design).read_text())
    platform_dir = Path(flow_home) / "platforms" / design["platform"]
    config = platform_dir / "config.mk"
    if not config.is_file():
        fail(f"missing {config}")
    print(f"derive_longlife: reading {config}")
    variables = read_make_vars(config)
    variables["PLATFORM_DIR"] = str(platform_dir)
    lib_dir = Path(expand("$(PLATFORM_DIR)/lib/NLDM", variables))

    # Standard cells at the slow, fast and typical corners
    slow = corner_libs(variables["WC_NLDM_LIB_FILES_T"], variables, lib_dir, VT_TAGS)
    fast = corner_libs(variables["BC_NLDM_LIB_FILES_T"], variables, lib_dir, VT_TAGS)
    typical = corner_libs(variables["TC_NLDM_LIB_FILES_T"], variables, lib_dir, VT_TAGS)
    time_unit = liberty_attribute(liberty_head(slow[0]), "time_unit", slow[0])
    print(f"derive_longlife: {len(slow)} Liberty files a corner, time unit {time_unit}")

    # Macros, which ship one typical view each
    macro_libs = []
    macro_lefs = []
    typical_only = []
    typical_voltage = float(variables["TC_VOLTAGE"])
    for name in design["macros"]:
        lib = lib_dir / f"{name}.lib"
        lef = platform_dir / "lef" / f"{name}.lef"
        for path in (lib, lef):
            if not path.is_file():
                fail(f"missing macro view {path}")
        head = liberty_head(lib)
        conditions = re.findall(r"operating_conditions\s*\(\s*\"?([^\")]+)", head)
        voltage = float(liberty_attribute(head, "nom_voltage", lib))
        cells = re.findall(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)", lib.read_text())
        if len(set(conditions)) != 1 or not conditions[0].lower().startswith("tt") or voltage != typical_voltage:
            fail(f"{lib} is not a single typical view ({conditions}, {voltage} V); give it corner views")
        macro_libs.append(lib)
        macro_lefs.append(lef)
        typical_only.extend(cells)
    print(f"derive_longlife: typical-only macros {' '.join(typical_only)}")

    # Cell LEFs for each flavor, technology LEF first
    tech_lef = Path(expand(variables["TECH_LEF"], variables))
    cell_lefs = [platform_dir / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS]
    for path in [tech_lef] + cell_lefs:
        if not path.is_file():
            fail(f"missing LEF {path}")

    # Cells that the platform bars
    dont_use = variables.get("DONT_USE_CELLS", "").split()
    if not dont_use:
        fail(f"{config} sets no DONT_USE_CELLS")

    # Limits of the specification
    limits = tomllib.loads(Path(arguments.limits).read_text())
    data_slew = time_in_unit(limits["timing"]["max_slew_ns"] * 1e-9, time_unit, slow[0])
    clock_slew = time_in_unit(limits["limits"]["clock_slew_ps"] * 1e-12, time_unit, slow[0])
    top_layer = limits["routing"]["top_layer"]
    layers = routing_layers(tech_lef)
    if TRUNK_BOTTOM not in layers or top_layer not in layers:
        fail(f"{tech_lef} lacks routing layer {TRUNK_BOTTOM} or {top_layer}")
    trunk = layers[layers.index(TRUNK_BOTTOM):layers.index(top_layer) + 1]

    # Write the timing set-up
    cell_late = round(AGING_LATE * (1 + CELL_OCV), 6)
    cell_early = round(AGING_EARLY * (1 - CELL_OCV), 6)
    macro_late = round(AGING_LATE * (1 + TYPICAL_ONLY_OCV), 6)
    macro_early = round(AGING_EARLY * (1 - TYPICAL_ONLY_OCV), 6)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [
        "# Generated by scripts/derive_longlife.py from the installed kit; do not edit",
        "",
        f"# Ten-year aging ({AGING_LATE} late, {AGING_EARLY} early) on {CELL_OCV:.0%} cell variation",
        f"set_timing_derate -cell_delay -late {cell_late}",
        f"set_timing_derate -cell_delay -early {cell_early}",
        "",
        "# Wire variation",
        f"set_timing_derate -net_delay -late {1 + NET_OCV:g}",
        f"set_timing_derate -net_delay -early {1 - NET_OCV:g}",
        "",
        f"# Macros with a typical view only take {TYPICAL_ONLY_OCV:.0%} variation under the aging",
    ]
    lines += [
        "# A run without these views has no instance of them, since it could not link one; an empty",
        "# list would derate every cell, so the command is left out there.",
        f"foreach cell {tcl_list(typical_only)} {{",
        "  set views [get_lib_cells -quiet */$cell]",
        "  if {[llength $views]} {",
        f"    set_timing_derate -cell_delay -late {macro_late} $views",
        f"    set_timing_derate -cell_delay -early {macro_early} $views",
        "  }",
        "}",
        "",
        f"# Transition limits ({time_unit})",
        f"set_max_transition {data_slew:g} [current_design]",
        f"set_max_transition -clock_path {clock_slew:g} [all_clocks]",
        "",
        "# Clock trunk layers",
        f"set longlife_trunk_layers {tcl_list(trunk)}",
        "",
    ]
    (out / "longlife.tcl").write_text("\n".join(lines))

    # Write the kit lists
    lists = {
        "slow.libs": slow,
        "fast.libs": fast,
        "typical.libs": typical,
        "macro.libs": macro_libs,
        "lefs": [tech_lef] + cell_lefs + macro_lefs,
    }
    for name, paths in lists.items():
        (out / name).write_text("".join(f"{path}\n" for path in paths))
    make_lines = ["# Generated by scripts/derive_longlife.py from the installed kit; do not edit"]
    tcl_lines = list(make_lines)
    for tag in VT_TAGS:
        make_lines.append(f"KIT_SLOW_LIBS_{tag}VT := " + " ".join(str(p) for p in slow if f"_{tag}VT_" in p.name))
        make_lines.append(f"KIT_FAST_LIBS_{tag}VT := " + " ".join(str(p) for p in fast if f"_{tag}VT_" in p.name))
        make_lines.append(f"KIT_TYPICAL_LIBS_{tag}VT := " + " ".join(str(p) for p in typical if f"_{tag}VT_" in p.name))
        tcl_lines.append(f"set kit_slow_libs({tag}VT) {tcl_list(p for p in slow if f'_{tag}VT_' in p.name)}")
        tcl_lines.append(f"set kit_fast_libs({tag}VT) {tcl_list(p for p in fast if f'_{tag}VT_' in p.name)}")
        tcl_lines.append(f"set kit_typical_libs({tag}VT) {tcl_list(p for p in typical if f'_{tag}VT_' in p.name)}")
    make_lines += [
        "KIT_MACRO_LIBS := " + " ".join(str(p) for p in macro_libs),
        f"KIT_TECH_LEF := {tech_lef}",
        "KIT_CELL_LEFS := " + " ".join(str(p) for p in cell_lefs),
        "KIT_MACRO_LEFS := " + " ".join(str(p) for p in macro_lefs),
        "KIT_TRUNK_LAYERS := " + " ".join(trunk),
        "KIT_DONT_USE := " + " ".join(dont_use),
        "",
    ]
    tcl_lines += [
        f"set kit_macro_libs {tcl_list(macro_libs)}",
        f"set kit_tech_lef {tech_lef}",
        f"set kit_cell_lefs {tcl_list(cell_lefs)}",
        f"set kit_macro_lefs {tcl_list(macro_lefs)}",
        f"set kit_macro_cells {tcl_list(typical_only)}",
        f"set kit_trunk_layers {tcl_list(trunk)}",
        f"set kit_dont_use {tcl_list(dont_use)}",
        "",
    ]
    (out / "kit.mk").write_text("\n".join(make_lines))
    (out / "kit.tcl").write_text("\n".join(tcl_lines))
    print(f"derive_longlife: cells {cell_late}/{cell_early}, nets {1 + NET_OCV:g}/{1 - NET_OCV:g}, "
          f"macros {macro_late}/{macro_early}, slew {data_slew:g}/{clock_slew:g} {time_unit}, trunk {' '.join(trunk)}")
    print(f"derive_longlife: wrote {out}")


if __name__ == "__main__":
    main()
