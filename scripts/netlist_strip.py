#!/usr/bin/env python3
# Netlist copy without some outputs
#
# Copies a flat structural netlist, turning the named output ports into plain wires and leaving
# out the cells that hold no logic (fill, tap and decap), for a comparison with a reference that
# lacks those outputs.

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s")


def fail(message):
    print(f"netlist_strip: error: {message}", file=sys.stderr)
    sys.exit(1)


def uncommented(text):
    return re.sub(r"//[^\n]*", " ", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))


def port_name(entry):
    words = entry.replace("[", " [").split()
    names = [word for word in words if re.match(r"^\\?[A-Za-z_]", word)
             and word not in ("input", "output", "inout", "wire", "logic", "reg")]
    return names[-1].lstrip("\\") if names else None


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist without some output ports")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--remove-port", action="append", default=[], required=True)
    parser.add_argument("-o", "--out", type=Path, required=True)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")
    statements = arguments.netlist.read_text().split(";")
    modules = [index for index, body in enumerate(statements) if re.search(r"(^|\s)module\s", uncommented(body))]
    if len(modules) != 1:
        fail(f"{arguments.netlist} holds {len(modules)} modules; give a flat netlist")
    removed_ports = set()
    dropped = 0
    declarations = []
    kept = []
    for index, body in enumerate(statements):
        # Drop the port from the header
        if index == modules[0]:
            match = re.match(r"^(.*?\bmodule\s+\\?[\w$]+\s*\()(.*)(\)\s*)$", body, flags=re.S)
            if not match:
                fail("module header not understood")
            entries = [entry for entry in match.group(2).split(",") if entry.strip()]
            left = []
            for entry in entries:
                name = port_name(entry)
                if name in arguments.remove_port:
                    removed_ports.add(name)
                    if re.search(r"\boutput\b", entry):
                        declarations.append(re.sub(r"\boutput\b(\s+(wire|logic|reg)\b)?", "wire", entry.strip()))
                else:
                    left.append(entry)
            kept.append(match.group(1) + ",".join(left) + match.group(3))
            kept.extend(f"\n  {declaration}" for declaration in declarations)
            continue

        # Turn the declaration into a wire
        declaration = re.match(r"^(\s*)output\b(.*)$", body, flags=re.S)
        if declaration and port_name(declaration.group(2)) in arguments.remove_port:
            kept.append(f"{declaration.group(1)}wire{declaration.group(2)}")
            continue

        # Leave out cells without logic
        if PHYSICAL_ONLY.match(body.lstrip("\n") + " "):
            dropped += 1
            continue
        kept.append(body)
    missing = set(arguments.remove_port) - removed_ports
    if missing:
        fail(f"no port {' '.join(sorted(missing))} in {arguments.netlist}")
    arguments.out.write_text(";".join(kept))
    print(f"netlist_strip: {arguments.out}: removed ports {' '.join(sorted(removed_ports))}, "
          f"left out {dropped} fill, tap and decap cells")


if __name__ == "__main__":
    main()
