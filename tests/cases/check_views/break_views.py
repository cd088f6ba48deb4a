#!/usr/bin/env python3
"""Deliberately broken hand-off views for the read-back check"""

# deliberate test bug: every edit below breaks a good view in one way that the
# read-back check must report, and expected.txt lists the words it must print.

import argparse
import os
import re
import sys


def group_end(text, start):
    """Index just after the brace group that opens at or after start."""
    depth = 0
    at = text.index("{", start)
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at + 1
        at += 1


def timing_groups(text, pin):
    """Spans of the timing groups of one pin."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"break_views: no pin {pin}")
    end = group_end(text, start)
    spans = []
    at = start
    while True:
        at = text.find("timing()", at, end)
        if at < 0:
            return spans
        spans.append((at, group_end(text, at)))
        at = spans[-1][1]


def shift_values(group, delta):
    """Every delay and constraint entry of a group moved by delta, rows kept."""
    def shift_table(match):
        head, table = match.group(1), match.group(2)
        return head + re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", lambda m: f"{float(m.group(0)) + delta:.2f}", table)
    pattern = r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*)(values\([^)]*\))"
    return re.sub(pattern, shift_table, group)


def edit_group(text, pin, kind, change, early=None):
    for start, end in timing_groups(text, pin):
        group = text[start:end]
        if f"timing_type : {kind};" not in group:
            continue
        if early is not None and ("sdf_cond" in group) != early:
            continue
        return text[:start] + change(group) + text[end:]
    sys.exit(f"break_views: pin {pin} has no {kind} group")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    expected = []

    # Slow view: an input's setup 30 ps too short, and a lost hold check
    with open(os.path.join(args.views, "tigress_ste_ss.lib")) as handle:
        text = handle.read()
    text = edit_group(text, "tile_tvalid", "setup_rising", lambda group: shift_values(group, -30.0))
    expected.append("tile_tvalid setup any: the view reads")
    text = edit_group(text, "core_rst_n", "hold_rising", lambda group: "")
    expected.append("core_rst_n hold")
    with open(os.path.join(args.out, "tigress_ste_ss.lib"), "w") as handle:
        handle.write(text)

    # Fast view: an output's early clock-to-output 40 ps late, which hides hold at the top
    with open(os.path.join(args.views, "tigress_ste_ff.lib")) as handle:
        text = handle.read()
    text = edit_group(text, "axil_rdata[20]", "rising_edge", lambda group: shift_values(group, 40.0), early=True)
    expected.append("axil_rdata[20] hold any: the view reads")
    with open(os.path.join(args.out, "tigress_ste_ff.lib"), "w") as handle:
        handle.write(text)

    # Abstract: an obstruction over the notch, and a pin moved off its edge
    with open(os.path.join(args.views, "tigress_ste.lef")) as handle:
        lines = handle.read().splitlines()
    notch = re.search(r"notch from \(([\d.]+), ([\d.]+)\)", "\n".join(lines[:5]))
    if not notch:
        sys.exit("break_views: the abstract names no notch")
    x, y = float(notch.group(1)) + 10, float(notch.group(2)) + 10
    at = lines.index("    LAYER M3 ;")
    lines.insert(at + 1, f"      RECT {x:.3f} {y:.3f} {x + 5:.3f} {y + 5:.3f} ;")
    expected.append("obstruction on M3 at")
    start = lines.index("  PIN irq")
    for index in range(start, len(lines)):
        match = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", lines[index])
        if match:
            x0, y0, x1, y1 = map(float, match.groups()[1:])
            dx, dy = (-2.0, 0.0) if x1 - x0 > y1 - y0 else (0.0, -2.0)
            lines[index] = f"{match.group(1)}{x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"
            break
    expected.append("pin irq on")
    with open(os.path.join(args.out, "tigress_ste.lef"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    print(f"break_views: wrote broken views to {args.out}, {len(expected)} faults")


if __name__ == "__main__":
    main()
