#!/usr/bin/env python3
# Netlist with one wrong gate
#
# Copies a flat netlist and turns one inverter that drives a flop's D pin into a buffer, so that
# an equivalence check must find a difference.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one inverter made a buffer")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    statements = arguments.netlist.read_text().split(";")
    data_nets = set()
    for body in statements:
        if re.search(r"^\s*(SDF|DFF)\w+\s", body):
            match = re.search(r"\.D\(\s*([^)\s]+)\s*\)", body)
            if match:
                data_nets.add(match.group(1))
    for index, body in enumerate(statements):
        match = re.match(r"^(\s*)INVx\w*?_ASAP7_75t_(R|L|SL)(\s.*)$", body, flags=re.S)
        if not match:
            continue
        output = re.search(r"\.Y\(\s*([^)\s]+)\s*\)", body)
        if output and output.group(1) in data_nets:
            statements[index] = f"{match.group(1)}BUFx2_ASAP7_75t_{match.group(2)}{match.group(3)}"
            arguments.out.write_text(";".join(statements))
            name = match.group(3).split()[0]
            print(f"mutate: {name} now buffers {output.group(1)} instead of inverting it")
            return
    sys.exit("mutate: no inverter drives a flop's D pin")


if __name__ == "__main__":
    main()
