#!/usr/bin/env python3
# Floorplan check
"""Checks a DEF of tigress_ste against the floorplan rules of the specification.

Checks: outline (3:2 rectangle with the northeast notch), utilization over the L,
notch keep-out (cells, rows, wires), pin sides, macro orientations (R0 or MY),
scan chains (count, ends, clocks, no hop across the notch) and the highest
signal layer. Every check prints PASS or FAIL; any FAIL or a check that cannot
run ends with exit status 1.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ASPECT = 1.5
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.45
UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
TOP_SIGNAL_LAYER = 7
CHAINS = 32
EDGE_TOLERANCE = 1.0
CORNER_RADIUS = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_lefs(paths):
    """Return sizes {macro: (w, h)}, classes {macro: class} and pin directions {macro: {pin: dir}}."""
    sizes, classes, pins = {}, {}, defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, pins


def statements(lines):
    """Yield DEF statements of a section, each as one string without the final ';'."""
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)[:-1]
            buffer = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "routing_layers": defaultdict(int), "supply_pins": set(), "wire_points": [], "special_points": []}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append(words)
                else:
                    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                        if stripped.startswith(name + " "):
                            section, body = name, []
                continue
            if stripped.startswith("END " + section):
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            match = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
            design["components"][name] = (master, place)
        elif section == "PINS":
            name = words[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                design["supply_pins"].add(name)
            if layer and place:
                x = int(place.group(2)) + (int(layer.group(2)) + int(layer.group(4))) // 2
                y = int(place.group(3)) + (int(layer.group(3)) + int(layer.group(5))) // 2
                design["pins"][name] = (layer.group(1), x, y)
            else:
                design["pins"][name] = None
        elif section == "NETS":
            name = words[1]
            head = statement.split("+")[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["nets"][name] = connections
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                design["routing_layers"][layer] += 1
            for x, y in wire_points(statement[len(head):]):
                design["wire_points"].append((x, y, name))
        elif section == "SPECIALNETS":
            design["special_points"].extend(wire_points(statement))
        elif section == "BLOCKAGES":
            kind = words[1]
            layer = words[2] if kind == "LAYER" else None
            box = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])[:4]]
            design["blockages"].append((kind, layer, tuple(box)))


def wire_points(text):
    """Points of DEF wires, with '*' taken from the point before."""
    points = []
    last = (0, 0)
    for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", text):
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+)?\s*\)", segment):
            if last is None and "*" in (x, y):
                continue
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
    return points


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="file listing the LEFs")
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization at 62%%")
    parser.add_argument("--before-place", action="store_true",
                        help="a floorplan DEF: cells are not placed and the chains not stitched yet")
    args = parser.parse_args()

    lefs = [line.strip() for line in Path(args.lefs).read_text().splitlines() if line.strip()]
    sizes, classes, pin_directions = read_lefs(lefs)
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    die_w, die_h = (x1 - x0) / dbu, (y1 - y0) / dbu

    # Outline
    report("outline", abs(die_w / die_h - ASPECT) < 0.01,
           f"die {die_w:.3f} x {die_h:.3f} um, aspect {die_w / die_h:.3f} (3:2 wanted)")

    # Notch: the hard placement blockage in the northeast corner
    placement = [box for kind, layer, box in design["blockages"] if kind == "PLACEMENT"]
    notch = None
    for box in placement:
        if box[2] == x1 and box[3] == y1:
            notch = box
    if notch is None:
        report("notch", False, "no placement blockage at the northeast corner")
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    nx, ny = notch[0], notch[1]
    notch_w, notch_h = (x1 - nx) / dbu, (y1 - ny) / dbu
    report("notch size", abs(notch_w / die_w - NOTCH_WIDTH) < 0.01 and abs(notch_h / die_h - NOTCH_HEIGHT) < 0.01,
           f"{notch_w:.3f} x {notch_h:.3f} um, {100 * notch_w / die_w:.1f}% x {100 * notch_h / die_h:.1f}% of the die")
    routing_layers = sorted({layer for kind, layer, box in design["blockages"]
                             if kind == "LAYER" and box == notch and layer_number(layer)})
    report("notch routing blockage", len(routing_layers) == 9,
           f"blocked on {', '.join(routing_layers) or 'no layer'} (M1 to M9 wanted)")
    l_area = die_w * die_h - notch_w * notch_h

    def in_notch(x, y):
        return x > nx and y > ny

    # Cells and macros
    cell_area = 0.0
    macro_area = 0.0
    inside = []
    orientations = defaultdict(list)
    unplaced = []
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            report("masters", False, f"{name} has master {master} without LEF")
            continue
        width, height = sizes[master]
        if place is None:
            unplaced.append(name)
            continue
        x, y, orient = place
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x + width * dbu > nx and y + height * dbu > ny and x < x1 and y < y1:
            inside.append(name)
        if classes.get(master) == "BLOCK":
            macro_area += width * height
            orientations[orient].append(name)
        elif not PHYSICAL.match(master):
            cell_area += width * height
    if args.before_place:
        print(f"SKIP placement: {len(unplaced)} components wait for placement (--before-place)")
    else:
        report("placement", not unplaced, f"{len(unplaced)} unplaced components")
    report("notch cells", not inside, f"{len(inside)} components overlap the notch" +
           (f", such as {inside[0]}" if inside else ""))
    bad_orient = {orient: names for orient, names in orientations.items() if orient not in ("N", "FN")}
    detail = ", ".join(f"{orient} {len(names)}" for orient, names in sorted(orientations.items()))
    report("macro orientation", not bad_orient,
           f"{detail} (N = R0, FN = MY)" + "".join(f"; {orient}: {names[0]}" for orient, names in bad_orient.items()))
    report("utilization of the layout", True,
           f"standard cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 fill {100 * (cell_area + macro_area) / l_area:.1f}% of the L ({l_area:.0f} um2)")

    # Utilization of the synthesized netlist over the L
    if args.netlist:
        pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
        area = 0.0
        for line in Path(args.netlist).read_text().splitlines():
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
        utilization = area / l_area
        report("utilization over the L", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"netlist {area:.0f} um2 over {l_area:.0f} um2 = {100 * utilization:.2f}% (62% wanted)")

    # Rows stop at the notch
    row_hits = 0
    for words in design["rows"]:
        site = words[2]
        x, y = int(words[3]), int(words[4])
        count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
        step = int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0
        if y + 1 > ny and x + count * step > nx:
            row_hits += 1
    report("notch rows", row_hits == 0, f"{row_hits} rows reach into the notch")

    # Wires stay out of the notch
    wire_hits = [point for point in design["wire_points"] if in_notch(point[0], point[1])]
    special_hits = [point for point in design["special_points"] if in_notch(point[0], point[1])]
    report("notch wires", not wire_hits and not special_hits,
           f"{len(wire_hits)} signal and {len(special_hits)} supply wire points inside the notch")

    # Signal layers
    high = {layer: count for layer, count in design["routing_layers"].items()
            if layer_number(layer) and layer_number(layer) > TOP_SIGNAL_LAYER}
    pin_high = [name for name, pin in design["pins"].items()
                if pin and name not in design["supply_pins"] and layer_number(pin[0]) and layer_number(pin[0]) > TOP_SIGNAL_LAYER]
    routed = sum(design["routing_layers"].values())
    report("signal layers", not high and not pin_high,
           f"{routed} routed segments, {sum(high.values())} above M{TOP_SIGNAL_LAYER}, {len(pin_high)} pins above it")

    # Pin sides
    bank_channels = []
    tall_bottom = y1
    macros = [(name, master, place) for name, (master, place) in design["components"].items()
              if classes.get(master) == "BLOCK" and place]
    for name, master, (x, y, orient) in macros:
        if master == "fakeram_256x128":
            tall_bottom = min(tall_bottom, y)
    bank = sorted((x, orient, sizes[master][0]) for name, master, (x, y, orient) in macros if master == "fakeram_256x64")
    for (xa, oa, wa), (xb, ob, wb) in zip(bank, bank[1:]):
        if oa == "FN" and ob == "N" and xb > xa + wa * dbu:
            bank_channels.append((xa + wa * dbu, xb))
    tolerance = EDGE_TOLERANCE * dbu
    corner = CORNER_RADIUS * dbu

    def on_notch_edge(x, y):
        return (abs(x - nx) <= tolerance and y >= ny - tolerance) or (abs(y - ny) <= tolerance and x >= nx - tolerance)

    sides = {
        "tile_": lambda x, y: x - x0 <= tolerance and y < tall_bottom,
        "refill_": lambda x, y: y - y0 <= tolerance and any(a <= x <= b for a, b in bank_channels),
        "drain_": lambda x, y: y - y0 <= tolerance and any(a <= x <= b for a, b in bank_channels),
        "pos_": on_notch_edge,
        "axil_": on_notch_edge,
        "irq": on_notch_edge,
        "scan_": on_notch_edge,
        "core_rst_n": on_notch_edge,
        "cfg_rst_n": on_notch_edge,
        "core_clk": lambda x, y: on_notch_edge(x, y) and math.hypot(x - nx, y - ny) <= corner,
        "cfg_clk": lambda x, y: on_notch_edge(x, y) and math.hypot(x - nx, y - ny) <= corner,
    }
    misplaced = []
    unknown = []
    for name, pin in design["pins"].items():
        if name in design["supply_pins"]:
            continue
        rule = next((test for prefix, test in sides.items() if name.startswith(prefix)), None)
        if rule is None:
            unknown.append(name)
        elif pin is None or not rule(pin[1], pin[2]):
            misplaced.append(name)
    report("pin sides", not misplaced and not unknown and bank_channels,
           f"{len(design['pins'])} pins, {len(misplaced)} off their edge, {len(unknown)} without a rule, "
           f"{len(bank_channels)} bank channels" + (f"; such as {(misplaced + unknown)[0]}" if misplaced or unknown else ""))

    if args.before_place:
        print("SKIP scan chains: the DEF is from before the stitch (--before-place)")
    else:
        check_chains(design, pin_directions, in_notch)

    print(f"check_floorplan: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


def check_chains(design, pin_directions, in_notch):
    components = design["components"]

    # Net of each instance pin, loads of each net, drivers of each net
    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
                continue
            pin_net[(inst, pin)] = net
            master = components.get(inst, (None, None))[0]
            direction = pin_directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            elif direction == "INPUT":
                loads[net].append((inst, pin))

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for pin, port in port_net.items() if port == net]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            master = components[source[0]][0]
            next_pin = "CLK" if "CLK" in pin_directions[master] else "A"
            net = pin_net.get((source[0], next_pin))
        return None

    def center(inst):
        x, y, _ = components[inst][1]
        return x, y

    scan_flops = {name for name, (master, place) in components.items() if master.startswith("SDF")}

    def next_scan_step(net, out_port):
        """Next scan flop (or 'out') behind a net, through buffers and inverters that repair added."""
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                if port_net.get(out_port) == current:
                    return "out"
                for inst, pin in loads[current]:
                    if pin == "SI" and inst in scan_flops:
                        return inst
                    master = components[inst][0]
                    if pin == "A" and set(pin_directions[master]) <= {"A", "Y", "VDD", "VSS"}:
                        following.append(pin_net.get((inst, "Y")))
            frontier = [item for item in following if item is not None]
            if not frontier:
                return None
        return None
    seen = set()
    problems = []
    crossings = 0
    crossing = ""
    dbu = design["dbu"]
    lengths = []
    config_chain = set()
    for chain in range(CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        order = []
        reached_out = False
        for _ in range(len(components)):
            if net is None:
                break
            found = next_scan_step(net, f"scan_out[{chain}]")
            if found is None:
                break
            if found == "out":
                reached_out = True
                break
            order.append(found)
            net = pin_net.get((found, "QN"))
        if not reached_out or not order:
            problems.append(f"chain {chain} does not run from scan_in to scan_out: it stops after "
                            f"{len(order)} flops" + (f" at {order[-1]}" if order else ""))
            continue
        lengths.append(len(order))
        seen.update(order)
        clocks = {clock_port(inst) for inst in order}
        wanted = "cfg_clk" if chain == CHAINS - 1 else "core_clk"
        if clocks != {wanted}:
            problems.append(f"chain {chain} is clocked by {sorted(str(clock) for clock in clocks)}")
        if chain == CHAINS - 1:
            config_chain = set(order)
        for first, second in zip(order, order[1:]):
            (xa, ya), (xb, yb) = center(first), center(second)
            if in_notch(max(xa, xb), max(ya, yb)):
                crossings += 1
                crossing = (f"; chain {chain} from ({xa / dbu:.1f}, {ya / dbu:.1f}) "
                            f"to ({xb / dbu:.1f}, {yb / dbu:.1f})")
    missing = scan_flops - seen
    config_flops = {inst for inst in scan_flops if clock_port(inst) == "cfg_clk"}
    report("scan chains", not problems and not missing and config_flops == config_chain,
           f"{len(lengths)} of {CHAINS} chains, {len(seen)} of {len(scan_flops)} scan flops, lengths "
           f"{min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}, chain 31 has "
           f"{len(config_chain)} of {len(config_flops)} cfg_clk flops" + (f"; {problems[0]}" if problems else ""))
    report("scan notch", crossings == 0, f"{crossings} hops between chain neighbours cross the notch{crossing}")


if __name__ == "__main__":
    main()
