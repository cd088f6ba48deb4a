#!/usr/bin/env python3
# Layout gate of the routed layout
"""Judges the figures of the routed layout (route or ECO stage) against the pending list of sign-off."""

import argparse
import sys
from pathlib import Path

# Figures by section, and the kind of each value
SECTIONS = {
    "constraints": {"sdc_warnings": int, "sdc_unmatched": int, "unconstrained_endpoints": int},
    "timing": {"setup_wns_ss": float, "hold_wns_ss": float, "setup_wns_ff": float, "hold_wns_ff": float},
    "placement": {"placement_faults": int, "macros": int, "macro_faults": int},
    "supply": {"unconnected_supply_pins": int},
    "routing": {"unrouted_nets": int, "router_violations": int},
}

# Lines that name the items behind a count
DETAILS = {
    "unconstrained_endpoint", "setup_worst_end_ss", "hold_worst_end_ss", "setup_worst_end_ff",
    "hold_worst_end_ff", "macro_fault", "unconnected_supply_pin", "unrouted_net",
}

# Each rule: pending key, figure, test that passes, what it means
RULES = [
    ("layout_unconstrained_endpoints", "unconstrained_endpoints", lambda v: v == 0, "unconstrained endpoints"),
    ("layout_sdc_unmatched", "sdc_unmatched", lambda v: v == 0, "constraints that matched nothing"),
    ("layout_placement", "placement_faults", lambda v: v == 0, "placement faults"),
    ("layout_macros", "macro_faults", lambda v: v == 0, "illegal or overlapping macros"),
    ("layout_macros", "macros", lambda v: v > 0, "macros found"),
    ("layout_supply", "unconnected_supply_pins", lambda v: v == 0, "unconnected supply pins"),
    ("layout_unrouted", "unrouted_nets", lambda v: v == 0, "unrouted nets"),
    ("layout_router_violations", "router_violations", lambda v: v == 0, "router violations"),
    ("layout_setup_wns", "setup_wns_ss", lambda v: v >= 0.0, "setup WNS at SS (ps)"),
    ("layout_setup_wns", "setup_wns_ff", lambda v: v >= 0.0, "setup WNS at FF (ps)"),
    ("layout_hold_wns", "hold_wns_ss", lambda v: v >= 0.0, "hold WNS at SS (ps)"),
    ("layout_hold_wns", "hold_wns_ff", lambda v: v >= 0.0, "hold WNS at FF (ps)"),
]


def read_report(path):
    """Returns the figures, the detail lines and the faults of reading."""
    figures = {}
    details = []
    faults = []
    unreadable = set()
    section = None
    seen_sections = set()
    ended = False
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 1)
        key = words[0]
        value = words[1] if len(words) > 1 else ""
        if key == "section":
            if value not in SECTIONS:
                faults.append(f"line {number}: unknown section '{value}'")
            section = value
            seen_sections.add(value)
        elif key == "end" and not value:
            ended = True
        elif key in DETAILS:
            details.append(line)
        elif section in SECTIONS and key in SECTIONS[section]:
            try:
                figures[key] = SECTIONS[section][key](value)
            except ValueError:
                unreadable.add(key)
                faults.append(f"line {number}: {key} has no readable value: '{value}'")
        else:
            faults.append(f"line {number}: cannot read '{line}'")
    for name, keys in SECTIONS.items():
        if name not in seen_sections:
            faults.append(f"section {name} is missing")
            continue
        for key in keys:
            if key not in figures and key not in unreadable:
                faults.append(f"figure {key} is missing")
    if not ended:
        faults.append("the report has no end line (cut short)")
    return figures, details, faults


def read_pending(path):
    """Returns the project's own pending rows (keys without a colon) by key."""
    rows = {}
    if not path.is_file():
        return rows
    for raw in path.read_text().splitlines():
        words = raw.split(None, 1)
        if words and ":" not in words[0]:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="gate report of a routed stage (eco_checks.rpt)")
    parser.add_argument("--pending", default="signoff/pending", help="sign-off pending list")
    args = parser.parse_args()

    report = Path(args.report)
    if not report.is_file():
        print(f"check_layout: FAIL: no report {report}")
        return 1
    print(f"check_layout: reading {report}")
    figures, details, faults = read_report(report)
    for fault in faults:
        print(f"check_layout: FAIL: {fault}")
    pending = read_pending(Path(args.pending))

    failed = bool(faults)
    for key, figure, test, meaning in RULES:
        if figure not in figures:
            continue
        value = figures[figure]
        if test(value):
            print(f"check_layout: pass: {meaning}: {value}")
        elif key in pending:
            print(f"check_layout: pending: {meaning}: {value} ({args.pending} {key}: {pending[key]})")
        else:
            print(f"check_layout: FAIL: {meaning}: {value}")
            failed = True
    if "sdc_warnings" in figures:
        print(f"check_layout: note: {figures['sdc_warnings']} warnings while reading the constraints")
    for line in details[:40]:
        print(f"check_layout:   {line}")

    print("check_layout: FAIL" if failed else "check_layout: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
