#!/usr/bin/env python3
"""Block abstract with the L outline"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"handoff_lef: error: {message}")


def read_tech(path):
    """Routing layers in order, with direction and the spacing that a pin's access keeps."""
    layers = {}
    order = []
    name = None
    with open(path) as handle:
        text = handle.read()
    for block in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
        if not kind:
            continue
        order.append((name, kind.group(1)))
        if kind.group(1) != "ROUTING":
            continue
        body = re.sub(r"#.*", "", body)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        spacings = [float(value) for value in re.findall(r"\bSPACING (\d*\.?\d+)", body)]
        spacings += [float(value) for value in re.findall(r"\bENDTOEND (\d*\.?\d+)", body)]
        width = re.search(r"^\s*WIDTH (\d*\.?\d+) ;", body, re.M)
        if not spacings and width:
            spacings = [float(width.group(1))]
        layers[name] = {
            "direction": direction.group(1) if direction else "",
            "margin": max(spacings) if spacings else 0.0,
        }
    return order, layers


def read_def(path):
    """Die area, placement blockages, supply pins and the layers that signal wires use."""
    die = None
    units = None
    blockages = []
    signal_layers = set()
    special_wires = []
    section = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        fail("the die area is not a rectangle")
                    die = numbers
                elif line.startswith("BLOCKAGES"):
                    section = "blockages"
                elif line.startswith("SPECIALNETS"):
                    section = "special"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "blockages":
                match = re.match(r"\s*- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    blockages.append([int(value) for value in match.groups()])
            elif section == "nets":
                for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", line):
                    signal_layers.add(layer)
            elif section == "special":
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    layer, width, shape, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    half = int(width) // 2
                    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                    if x0 == x1:
                        box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
                    else:
                        box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
                    special_wires.append((layer, shape, box))
    if die is None or units is None:
        fail(f"{path} has no die area or units")
    return units, die, blockages, signal_layers, special_wires


def read_abstract(path):
    """The macro's lines up to its obstructions, its pins, size and obstruction layers."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    head = []
    pins = {}
    current = None
    layer = None
    at = 0
    while at < len(lines):
        line = lines[at]
        if line.strip() == "OBS":
            break
        head.append(line)
        match = re.match(r"\s*PIN (\S+)$", line)
        if match:
            current = {"name": match.group(1), "shapes": [], "use": "", "direction": ""}
            pins[current["name"]] = current
        elif current is not None:
            if re.match(r"\s*END " + re.escape(current["name"]) + r"$", line):
                current = None
            elif re.match(r"\s*USE (\S+) ;", line):
                current["use"] = line.split()[1]
            elif re.match(r"\s*DIRECTION (\S+) ;", line):
                current["direction"] = line.split()[1]
            elif re.match(r"\s*LAYER (\S+) ;", line):
                layer = line.split()[1]
            elif re.match(r"\s*RECT ", line):
                current["shapes"].append((layer, [float(value) for value in line.split()[1:5]]))
        at += 1
    else:
        fail(f"{path} has no OBS section")
    obstruction_layers = []
    for line in lines[at:]:
        match = re.match(r"\s*LAYER (\S+) ;", line)
        if match:
            obstruction_layers.append(match.group(1))
    size = None
    for line in head:
        match = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
    if size is None:
        fail(f"{path} has no SIZE")
    return head, pins, size, obstruction_layers


def subtract(regions, holes):
    """Rectangles that cover the regions without the holes, merged into rows."""
    ys = sorted({value for box in regions + holes for value in (box[1], box[3])})
    rows = []
    for y0, y1 in zip(ys, ys[1:]):
        middle = (y0 + y1) / 2
        spans = sorted((b[0], b[2]) for b in regions if b[1] < middle < b[3])
        cuts = sorted((b[0], b[2]) for b in holes if b[1] < middle < b[3])
        runs = []
        for start, end in spans:
            for cut_start, cut_end in cuts:
                if cut_end <= start or cut_start >= end:
                    continue
                if cut_start > start:
                    runs.append((start, cut_start))
                start = max(start, cut_end)
            if start < end:
                runs.append((start, end))
        rows.append((y0, y1, runs))

    # Merge rows with equal runs
    boxes = []
    open_runs = {}
    for y0, y1, runs in rows:
        next_open = {}
        for run in runs:
            if run in open_runs and open_runs[run][1] == y0:
                next_open[run] = (open_runs.pop(run)[0], y1)
            else:
                next_open[run] = (y0, y1)
        for run, (start, end) in open_runs.items():
            boxes.append((run[0], start, run[1], end))
        open_runs = next_open
    for run, (start, end) in open_runs.items():
        boxes.append((run[0], start, run[1], end))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def edge_of(box, outline):
    """The outline edge nearest a pin, and the gap to it."""
    width, height, notch_x, notch_y = outline
    x0, y0, x1, y1 = box
    candidates = [("west", x0), ("south", y0)]
    if y1 <= notch_y + 1e-9:
        candidates.append(("east", width - x1))
    if x1 <= notch_x + 1e-9:
        candidates.append(("north", height - y1))
    if y0 >= notch_y - 1e-9:
        candidates.append(("notch west", notch_x - x1))
    if x0 >= notch_x - 1e-9:
        candidates.append(("notch south", notch_y - y1))
    return min(candidates, key=lambda item: abs(item[1]))


def access(box, edge, margin, outline):
    """The hole that leaves a pin and its way out to the edge free of obstruction."""
    width, height, notch_x, notch_y = outline
    x0, y0, x1, y1 = box
    x0, y0, x1, y1 = x0 - margin, y0 - margin, x1 + margin, y1 + margin
    if edge == "west":
        x0 = 0.0
    elif edge == "south":
        y0 = 0.0
    elif edge == "east":
        x1 = width
    elif edge == "north":
        y1 = height
    elif edge == "notch west":
        x1 = notch_x
    elif edge == "notch south":
        y1 = notch_y
    return (x0, y0, x1, y1)


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the tool's abstract of the layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--max-edge-gap", type=float, default=0.1,
                        help="largest distance (um) between a signal pin and its outline edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    order, routing = read_tech(args.tech_lef)
    units, die, blockages, signal_layers, special_wires = read_def(args.def_file)
    head, pins, size, obstruction_layers = read_abstract(args.abstract)
    print(f"handoff_lef: read {args.abstract}: {len(pins)} pins, size {size[0]} x {size[1]} um")

    # Find the notch: the placement blockage at the die's northeast corner
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if abs(width - size[0]) > 1e-6 or abs(height - size[1]) > 1e-6:
        fail(f"abstract size {size} differs from the die {width} x {height}")
    corner = [box for box in blockages if box[2] == die[2] and box[3] == die[3]]
    if len(corner) != 1:
        fail(f"expected one placement blockage at the northeast corner, found {len(corner)}")
    notch_x, notch_y = corner[0][0] / units, corner[0][1] / units
    outline = (width, height, notch_x, notch_y)
    print(f"handoff_lef: L outline {number(width)} x {number(height)} um, notch from ({number(notch_x)}, {number(notch_y)})")
    l_shape = [(0.0, 0.0, width, notch_y), (0.0, notch_y, notch_x, height)]

    # Split the layers: signal layers are closed over the L, supply-only layers hold only the pins
    routing_order = [name for name, kind in order if kind == "ROUTING"]
    used = [name for name in routing_order if name in signal_layers]
    if not used:
        fail("no signal wiring found in the layout")
    top_signal = max(routing_order.index(name) for name in used)
    closed = set(routing_order[:top_signal + 1])
    supply_pins = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
    if not supply_pins:
        fail("the abstract has no supply pins")
    pin_boxes = {}
    for pin in supply_pins:
        for layer, box in pin["shapes"]:
            pin_boxes.setdefault(layer, []).append(box)
    for pin in supply_pins:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        print(f"handoff_lef: supply pin {pin['name']} ({pin['use'].lower()}): {len(pin['shapes'])} straps on {' '.join(layers)}")

    # Check that every supply wire above the signal layers is a pin
    above = 0
    for layer, shape, box in special_wires:
        if layer not in routing_order or layer in closed:
            continue
        micro = [value / units for value in box]
        if not any(p[0] <= micro[0] + 1e-6 and p[1] <= micro[1] + 1e-6 and micro[2] <= p[2] + 1e-6
                   and micro[3] <= p[3] + 1e-6 for p in pin_boxes.get(layer, [])):
            fail(f"supply wire on {layer} at {micro} is not inside a supply pin, so it needs an obstruction")
        above += 1
    print(f"handoff_lef: signal wiring on {used[0]} to {routing_order[top_signal]}; "
          f"{above} supply wires above it, each inside a supply pin")

    # Place every signal pin on its edge, with a free way out
    holes = {}
    edges = {}
    for pin in pins.values():
        if pin in supply_pins:
            continue
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no shape")
        for layer, box in pin["shapes"]:
            if layer not in closed:
                fail(f"signal pin {pin['name']} is on {layer}, above the signal layers")
            edge, gap = edge_of(box, outline)
            if gap < -1e-6 or gap > args.max_edge_gap + 1e-6:
                fail(f"pin {pin['name']} on {layer} lies {gap:.3f} um from the {edge} edge")
            edges.setdefault((edge, layer, round(gap, 3)), []).append(pin["name"])
            holes.setdefault(layer, []).append(access(box, edge, routing[layer]["margin"], outline))
    for (edge, layer, gap), names in sorted(edges.items()):
        print(f"handoff_lef: {len(names)} pins on the {edge} edge, {layer}, {gap} um inside it")

    # Write the abstract with new obstructions
    keep = [layer for layer in obstruction_layers if layer in closed or layer not in routing_order]
    dropped = [layer for layer in obstruction_layers if layer not in keep]
    body = [line for line in head if not line.startswith("# generated-by")]
    out = [
        "# Abstract of the block, generated by scripts/handoff_lef.py from the place-and-route tool's abstract",
        "# and the DEF of the final layout; do not edit",
        f"# The outline is an L. SIZE is its bounding rectangle, and the notch from ({number(notch_x)}, {number(notch_y)})",
        f"# to ({number(width)}, {number(height)}) is free on every layer. The technology LEF has no OVERLAP layer.",
    ] + body + ["  OBS"]
    count = 0
    for layer in keep:
        boxes = subtract(l_shape, holes.get(layer, []))
        out.append(f"    LAYER {layer} ;")
        for box in boxes:
            out.append("      RECT " + " ".join(number(value) for value in box) + " ;")
        count += len(boxes)
    out += ["  END", f"END {head_macro(head)}", "END LIBRARY"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"handoff_lef: obstructions on {' '.join(keep)} ({count} rectangles), none on {' '.join(dropped) or 'no layer'}")
    print(f"handoff_lef: wrote {args.out}")


def head_macro(head):
    for line in head:
        match = re.match(r"MACRO (\S+)", line)
        if match:
            return match.group(1)
    fail("the abstract names no macro")


if __name__ == "__main__":
    main()
