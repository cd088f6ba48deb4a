#!/usr/bin/env python3
# Long-life set-up of the constraints
#
# Each SDC runs in tclsh with its SDC commands recorded instead of executed, so the check reads
# what a timer would be told rather than the text.

import argparse
import gzip
import json
import math
import os
import subprocess
import sys
import tempfile
from pathlib import Path

# Derates and limits of the specification, section Timing budgets
CELL_DERATE = (1.1235, 0.9215)
NET_DERATE = (1.05, 0.95)
MACRO_DERATE = (1.177, 0.873)
DATA_TRANSITION_PS = 80
CLOCK_TRANSITION_PS = 50

# Commands only read for their result inside the derived file
QUERIES = {"get_lib_cells", "current_design", "all_clocks"}

HARNESS = r"""
set sdc_file [lindex $argv 0]
set ::env(LONGLIFE_DIR) [lindex $argv 1]
set ::file_stack [list [file normalize $sdc_file]]

proc record {kind words} {
  set line [join [concat [list $kind [lindex $::file_stack end]] $words] "\x1f"]
  puts [string map {"\n" " "} $line]
}

# Record a source; run only the long-life file
rename source tcl_source
proc source {args} {
  set path [file normalize [lindex $args end]]
  record SOURCE [list $path]
  if {[file tail $path] eq "longlife.tcl"} {
    if {![file isfile $path]} {
      record MISSING [list $path]
      return
    }
    lappend ::file_stack $path
    uplevel #0 [list tcl_source $path]
    set ::file_stack [lrange $::file_stack 0 end-1]
  }
}

# Record every other command and hand back a token for object queries
proc unknown {args} {
  set name [lindex $args 0]
  record CALL $args
  switch -- $name {
    get_lib_cells { return [list libcells [lindex $args end]] }
    current_design { return design }
    all_clocks { return clocks }
    default { return [list object $name] }
  }
}

tcl_source $sdc_file
record END {}
"""


def fail(message):
    print(f"check_longlife: FAIL: {message}")
    sys.exit(1)


def run_sdc(sdc, longlife_dir):
    """Return the recorded (kind, file, words) of one SDC."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(HARNESS)
        harness = handle.name
    try:
        result = subprocess.run(["tclsh", harness, str(sdc), str(longlife_dir)],
                                capture_output=True, text=True, timeout=60)
    finally:
        os.unlink(harness)
    if result.returncode != 0:
        fail(f"{sdc} does not run: {result.stderr.strip()[:300]}")
    records = []
    for line in result.stdout.splitlines():
        fields = line.split("\x1f")
        if len(fields) < 2 or fields[0] not in ("SOURCE", "MISSING", "CALL", "END"):
            fail(f"{sdc}: output line not understood: '{line[:80]}'")
        records.append((fields[0], fields[1], fields[2:]))
    if not records or records[-1][0] != "END":
        fail(f"{sdc} stopped before its end")
    return records


def parse_derate(words, where):
    """Return (kind, edge, value, objects) of a set_timing_derate command."""
    kind = edge = value = None
    objects = []
    for word in words[1:]:
        if word in ("-cell_delay", "-net_delay", "-cell_check"):
            kind = word[1:]
        elif word in ("-late", "-early"):
            edge = word[1:]
        elif value is None and is_number(word):
            value = float(word)
        elif word.startswith("-"):
            fail(f"{where}: set_timing_derate option {word} not expected")
        else:
            objects.append(word)
    if kind is None or edge is None or value is None:
        fail(f"{where}: set_timing_derate {' '.join(words[1:])} lacks kind, edge or value")
    return kind, edge, value, tuple(objects)


def is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def time_unit_ps(longlife_dir):
    """Return the picoseconds of the slow Liberty time unit."""
    listing = longlife_dir / "slow.libs"
    if not listing.is_file():
        fail(f"no kit list {listing}")
    first = Path(listing.read_text().split()[0])
    opener = gzip.open if first.suffix == ".gz" else open
    with opener(first, "rt") as handle:
        head = handle.read(8192)
    for unit, scale in (("1ps", 1.0), ("1ns", 1000.0)):
        if f'time_unit : "{unit}"' in head or f"time_unit : {unit}" in head:
            return scale
    fail(f"{first}: time unit not found")


def close(a, b):
    return math.isclose(a, b, rel_tol=1e-9, abs_tol=1e-9)


def main():
    parser = argparse.ArgumentParser(description="Check that the constraints carry the long-life set-up")
    parser.add_argument("--sdc", nargs="+", type=Path,
                        default=[Path("constraints/func.sdc"), Path("constraints/shift.sdc")])
    parser.add_argument("--longlife-dir", type=Path, default=Path("build/longlife"))
    parser.add_argument("--kit-dir", type=Path, default=Path("build/longlife"), help="kit lists, for the time unit")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    arguments = parser.parse_args()

    longlife_dir = arguments.longlife_dir.resolve()
    derived = longlife_dir / "longlife.tcl"
    if not derived.is_file():
        fail(f"no derived file {derived}")
    macros = json.loads(arguments.design.read_text())["macros"]
    if not macros:
        fail(f"{arguments.design} lists no macros")
    unit = time_unit_ps(arguments.kit_dir)
    print(f"check_longlife: derived file {derived}, macros {' '.join(macros)}, time unit {unit:g} ps")

    # Expected commands of the derived file
    expected = {
        ("cell_delay", "late", ()): CELL_DERATE[0],
        ("cell_delay", "early", ()): CELL_DERATE[1],
        ("net_delay", "late", ()): NET_DERATE[0],
        ("net_delay", "early", ()): NET_DERATE[1],
    }
    for macro in macros:
        target = (f"libcells */{macro}",)
        expected[("cell_delay", "late", target)] = MACRO_DERATE[0]
        expected[("cell_delay", "early", target)] = MACRO_DERATE[1]
    expected_transitions = {
        ("design",): DATA_TRANSITION_PS / unit,
        ("-clock_path", "clocks"): CLOCK_TRANSITION_PS / unit,
    }

    failures = []
    for sdc in arguments.sdc:
        if not sdc.is_file():
            fail(f"no SDC {sdc}")
        records = run_sdc(sdc, longlife_dir)

        # Find the source of the derived file
        sourced = [words[0] for kind, _, words in records if kind == "SOURCE" and words[0].endswith("longlife.tcl")]
        if any(kind == "MISSING" for kind, _, _ in records):
            failures.append(f"{sdc}: sources a long-life file that does not exist")
        if len(sourced) != 1:
            failures.append(f"{sdc}: sources the long-life file {len(sourced)} times")
            continue
        if not Path(sourced[0]).exists() or not Path(sourced[0]).samefile(derived):
            failures.append(f"{sdc}: sources {sourced[0]}, not {derived}")
            continue

        # Sort the commands of the derived file and of the SDC
        derates = {}
        transitions = {}
        for kind, origin, words in records:
            if kind != "CALL":
                continue
            where = f"{Path(origin).name}"
            name = words[0]
            inside = Path(origin) == derived
            if name in ("set_timing_derate", "set_max_transition") and not inside:
                failures.append(f"{sdc}: sets {name} {' '.join(words[1:])} outside the long-life file")
            elif name == "set_timing_derate":
                kind_, edge, value, objects = parse_derate(words, where)
                key = (kind_, edge, objects)
                if key in derates:
                    failures.append(f"{where}: derate {key} set twice")
                derates[key] = value
            elif name == "set_max_transition":
                values = [word for word in words[1:] if is_number(word)]
                if len(values) != 1:
                    fail(f"{where}: set_max_transition {' '.join(words[1:])} not understood")
                key = tuple(word for word in words[1:] if not is_number(word))
                transitions[key] = float(values[0])
            elif inside and name not in QUERIES:
                failures.append(f"{where}: unexpected command {' '.join(words)[:80]}")

        # Compare with the specification
        for key, value in expected.items():
            if key not in derates:
                failures.append(f"{sdc}: no derate {key[0]} {key[1]} {' '.join(key[2]) or '(global)'}")
            elif not close(derates[key], value):
                failures.append(f"{sdc}: derate {key[0]} {key[1]} {' '.join(key[2]) or '(global)'} "
                                f"is {derates[key]:g}, not {value:g}")
        for key in derates:
            if key not in expected:
                failures.append(f"{sdc}: derate not in the specification: {key}")
        for key, value in expected_transitions.items():
            if key not in transitions:
                failures.append(f"{sdc}: no set_max_transition {' '.join(key)}")
            elif not close(transitions[key], value):
                failures.append(f"{sdc}: set_max_transition {' '.join(key)} is {transitions[key]:g}, not {value:g}")
        for key in transitions:
            if key not in expected_transitions:
                failures.append(f"{sdc}: set_max_transition {' '.join(key)} not in the specification")
        print(f"check_longlife: {sdc}: sources {sourced[0]}, {len(derates)} derates, "
              f"{len(transitions)} transition limits")

    # Judge
    for failure in failures:
        print(f"  {failure}")
    if failures:
        fail(f"{len(failures)} findings")
    print(f"check_longlife: PASS: {len(arguments.sdc)} SDC files carry cells {CELL_DERATE[0]}/{CELL_DERATE[1]}, "
          f"nets {NET_DERATE[0]}/{NET_DERATE[1]}, macros {MACRO_DERATE[0]}/{MACRO_DERATE[1]}, "
          f"transitions {DATA_TRANSITION_PS}/{CLOCK_TRANSITION_PS} ps")


if __name__ == "__main__":
    main()
