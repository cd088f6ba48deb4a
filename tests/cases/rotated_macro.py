#!/usr/bin/env python3
# Rotated memory case
"""Writes a copy of a placed DEF with one memory turned to R90, which the floorplan check must fail."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

placement = re.compile(r"^(\s*- \S+ fakeram\S* .*\+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(N|FN)( .*)$")
turned = None
with open(args.def_file) as source, open(args.out, "w") as target:
    for line in source:
        match = placement.match(line.rstrip("\n"))
        if match and turned is None:
            line = match.group(1) + "W" + match.group(3) + "\n"
            turned = line.split()[1]
        target.write(line)
if turned is None:
    sys.exit("rotated_macro: no memory found")
print(f"rotated_macro: {turned} turned to W (R90) in {args.out}")
