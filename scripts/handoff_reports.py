#!/usr/bin/env python3
"""Sign-off and own-check reports for the hand-off"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tomllib


def fail(message):
    sys.exit(f"handoff_reports: error: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_config(path):
    """A sign-off configuration with its included files merged."""
    with open(need(path), "rb") as handle:
        config = tomllib.load(handle)
    merged = {}
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        merged = merge(merged, read_config(include))
    return merge(merged, config)


def merge(base, extra):
    out = dict(base)
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(out.get(key), dict):
            out[key] = merge(out[key], value)
        else:
            out[key] = value
    return out


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    fail(f"the sign-off report has no item {check}/{name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    parser.add_argument("--checks", required=True, help="the own checks' folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout the reports must be of")
    parser.add_argument("--signed-def", required=True, help="the name under which sign-off read that layout")
    parser.add_argument("--trunk", required=True, help="output of the trunk-layer check on that layout")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = need(os.path.join(args.signoff, "report.json"))
    with open(report_path) as handle:
        report = json.load(handle)
    os.makedirs(os.path.join(args.out, "timing"), exist_ok=True)
    index = [f"# Reports of the hand-off, collected by scripts/handoff_reports.py",
             f"sign-off run\t{args.signoff}\tverdict {report.get('verdict')}"]

    # Refuse reports of another layout
    layout_hash = sha256(need(args.def_file))
    signed = report.get("inputs", {}).get(os.path.normpath(args.signed_def))
    if signed is None:
        fail(f"the sign-off run lists no input {args.signed_def}")
    if signed != layout_hash:
        fail(f"the sign-off run judged another {args.signed_def} (sha256 {signed[:12]}, the hand-off's {layout_hash[:12]}): "
             "run sign-off on this layout, then make handoff-reports")
    index.append(f"layout\t{args.def_file}\tsha256 {layout_hash}")
    print(f"handoff_reports: sign-off run {args.signoff} ({report.get('verdict')}) is of the hand-off's {args.def_file}")

    # Setup and hold of each mode and corner, with the derates and uncertainty in force
    summary = ["# Worst slack of each mode and corner at sign-off, with the constraints in force", ""]
    for mode in args.modes:
        for corner in args.corners:
            folder = os.path.join(args.signoff, "timing", mode, corner)
            effective = need(os.path.join(folder, "effective.sdc"))
            with open(effective) as handle:
                held = [line.strip() for line in handle
                        if re.match(r"set_(timing_derate|clock_uncertainty)\b|set_clock_latency -source", line)]
            if not any(line.startswith("set_timing_derate") for line in held):
                fail(f"{effective} holds no derate")
            if not any(line.startswith("set_clock_uncertainty") for line in held):
                fail(f"{effective} holds no clock uncertainty")
            summary.append(f"{mode} {corner}")
            for check in ("setup", "hold", "output_setup", "output_hold"):
                entry = item(report, "slack", f"{check}/{mode}/{corner}")
                summary.append(f"  {check:13s} {entry['status']:5s} {entry['text']}")
            summary += [f"  in force: {line}" for line in held]
            summary.append("")
            for check in ("setup", "hold"):
                source = need(os.path.join(folder, f"{check}.rpt"))
                with open(source) as handle:
                    text = handle.read()
                if "slack" not in text or "clock uncertainty" not in text:
                    fail(f"{source} shows no slack or no clock uncertainty")
                target = os.path.join(args.out, "timing", f"{mode}_{corner.lower()}_{check}.rpt")
                shutil.copyfile(source, target)
                index.append(f"{target}\tfrom {source}")
    with open(os.path.join(args.out, "timing_summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    index.append(f"{os.path.join(args.out, 'timing_summary.txt')}\tfrom {report_path} and timing/*/*/effective.sdc")

    # Static drop of each rail, with the macro powers that it used
    config = read_config(args.config)
    macro_mw = config.get("power", {}).get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.config} sets no macro power")
    ir = ["# Static IR drop of each rail at sign-off", ""]
    rails = [entry for entry in report["checks"].get("ir", {}).get("items", []) if entry["name"].startswith("drop/")]
    if not rails:
        fail("the sign-off report has no IR drop item")
    for entry in rails:
        ir.append(f"{entry['name'][5:]:4s} {entry['status']:5s} {entry['text']}")
        log = need(os.path.join(args.signoff, "ir", f"{entry['name'][5:]}.log"))
        shutil.copyfile(log, os.path.join(args.out, f"ir_{entry['name'][5:]}.log"))
        index.append(f"{os.path.join(args.out, 'ir_' + entry['name'][5:] + '.log')}\tfrom {log}")
    ir += [f"note: {note}" for note in report["checks"]["ir"].get("notes", [])]
    ir += ["", "Macro power in the drop: the Liberty power of the workload plus the configured power of each macro", ""]
    liberty = {}
    with open(need(os.path.join(args.signoff, "power", "instances.tsv"))) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in macro_mw:
                liberty.setdefault(fields[1], []).append(float(fields[5]) * 1e3)
    for cell, added in sorted(macro_mw.items()):
        values = liberty.get(cell)
        if not values:
            fail(f"no instance of {cell} in the sign-off power report")
        ir.append(f"{cell:18s} {len(values):3d} instances, Liberty {min(values):.2f} to {max(values):.2f} mW, "
                  f"plus {added} mW each: {min(values) + added:.2f} to {max(values) + added:.2f} mW")
    with open(os.path.join(args.out, "ir_drop.txt"), "w") as handle:
        handle.write("\n".join(ir) + "\n")
    index.append(f"{os.path.join(args.out, 'ir_drop.txt')}\tfrom {report_path}, {args.config} and power/instances.tsv")

    # Skew over all core_clk sinks, from the own check at each corner
    skew = ["# Skew over all core_clk sinks, registers and memories, from the own skew check", ""]
    def_time = os.path.getmtime(args.signed_def)
    for corner in args.corners:
        log = need(os.path.join(args.checks, f"skew_{corner.lower()}.log"))
        if os.path.getmtime(log) < def_time:
            fail(f"{log} is older than {args.signed_def}: run make check-skew again")
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.startswith("check_skew:")]
        verdict = [line for line in lines if "PASS" in line or "FAIL" in line]
        if not verdict:
            fail(f"{log} holds no verdict")
        skew += lines + [""]
        index.append(f"{os.path.join(args.out, 'skew.txt')}\tfrom {log}")
    with open(os.path.join(args.out, "skew.txt"), "w") as handle:
        handle.write("\n".join(skew) + "\n")

    # Trunk layers, from the trunk check run on this layout
    with open(need(args.trunk)) as handle:
        trunk = handle.read()
    if not re.search(r"^check_trunk: (PASS|FAIL)", trunk, re.M):
        fail(f"{args.trunk} holds no verdict")
    shutil.copyfile(args.trunk, os.path.join(args.out, "trunk.txt"))
    index.append(f"{os.path.join(args.out, 'trunk.txt')}\tfrom scripts/check_trunk.py on {args.def_file}")

    with open(os.path.join(args.out, "index.txt"), "w") as handle:
        handle.write("\n".join(index) + "\n")
    for line in index[1:]:
        print(f"handoff_reports: {line}")


if __name__ == "__main__":
    main()
