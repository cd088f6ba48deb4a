#!/usr/bin/env python3
# Clock trunk layers of a routed layout
#
# The trunk nets follow the clock tree script's rule: starting at the clock port's net, every net
# of the clock network whose loads are all buffers, inverters or clock gates. The walk goes down
# through buffers and inverters but stops at the clock gates, so the trunk ends at the last buffer
# level ahead of the leaf buffers and clock gates. The port's own net always counts. The share of
# the trunk's routed wirelength on the trunk layers must reach the limit.

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

DEFAULT_LAYERS = ["M5", "M6", "M7"]
REPEATERS = ("BUF", "HB", "INV", "CKINV")
GATES = ("ICG",)


def fail(message):
    print(f"check_trunk: FAIL: {message}")
    sys.exit(1)


def statements(handle, section):
    """Yield the ';'-terminated statements of one DEF section, as token lists."""
    inside = False
    tokens = []
    for line in handle:
        words = line.split()
        if not inside:
            if words[:1] == [section]:
                inside = True
            continue
        if words[:2] == ["END", section]:
            if tokens:
                fail(f"{section}: statement without ';' at the end: {' '.join(tokens)[:80]}")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";"):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    if inside:
        fail(f"{section} has no END")
    fail(f"no {section} section")


def lef_outputs(paths):
    """Return {master: set of output pins} from LEF files."""
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def wire_lengths(tokens, net):
    """Return a Counter of routed length by layer (DEF units) from a net's routing tokens."""
    lengths = Counter()
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word not in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        point = None
        via_seen = False
        while index < count and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word in ("TAPER", "VIRTUAL"):
                index += 1 if word == "TAPER" else 5
                point = None if word == "VIRTUAL" else point
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "RECT":
                index += 7
            elif word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3) or via_seen:
                    fail(f"net {net}: routing point not understood: {' '.join(tokens[index:close + 1])}")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None:
                    lengths[layer] += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                index = close + 1
            elif re.match(r"^[A-Za-z_][\w\[\]./-]*$", word):
                via_seen = True
                index += 1
            else:
                fail(f"net {net}: routing word '{word}' not understood")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Share of the clock trunk's wirelength on the trunk layers")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--clock-port", default="core_clk")
    parser.add_argument("--pattern", help="also count the nets driven by cells of these instance names")
    parser.add_argument("--layers", nargs="+", help="trunk layers (default: KIT_TRUNK_LAYERS of the kit lists)")
    parser.add_argument("--longlife-dir", type=Path, default=Path("build/longlife"))
    parser.add_argument("--lef", action="append", type=Path, help="LEF files (default: the kit lists)")
    parser.add_argument("--min-share", type=float, default=0.95)
    arguments = parser.parse_args()

    # Find the layers and the cell views
    layers = arguments.layers
    kit_mk = arguments.longlife_dir / "kit.mk"
    if not layers and kit_mk.is_file():
        for line in kit_mk.read_text().splitlines():
            if line.startswith("KIT_TRUNK_LAYERS"):
                layers = line.split(":=")[1].split()
    layers = layers or DEFAULT_LAYERS
    lefs = arguments.lef
    if not lefs:
        listing = arguments.longlife_dir / "lefs"
        if not listing.is_file():
            fail(f"no LEF given and no kit list {listing}")
        lefs = [Path(line) for line in listing.read_text().split()]
    outputs = lef_outputs(lefs)
    if not arguments.def_file.is_file():
        fail(f"{arguments.def_file} does not exist")
    print(f"check_trunk: {arguments.def_file}, trunk layers {' '.join(layers)}, clock {arguments.clock_port}")

    # Read the cells, the clock pin and the connections
    with open(arguments.def_file) as handle:
        masters = {}
        for tokens in statements(handle, "COMPONENTS"):
            if len(tokens) < 3 or tokens[0] != "-":
                fail(f"component not understood: {' '.join(tokens)[:80]}")
            masters[tokens[1]] = tokens[2]
        root = None
        for tokens in statements(handle, "PINS"):
            if tokens[:2] == ["-", arguments.clock_port] and "NET" in tokens:
                root = tokens[tokens.index("NET") + 1]
        if root is None:
            fail(f"no pin {arguments.clock_port}")
        loads = {}
        output_net = {}
        for tokens in statements(handle, "NETS"):
            if len(tokens) < 2 or tokens[0] != "-":
                fail(f"net not understood: {' '.join(tokens)[:80]}")
            end = tokens.index("+") if "+" in tokens else len(tokens)
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(tokens[2:end])):
                if inst == "PIN":
                    continue
                if inst not in masters:
                    fail(f"net {tokens[1]} names an unknown instance {inst}")
                if masters[inst] not in outputs:
                    fail(f"no LEF view of {masters[inst]} ({inst})")
                if pin in outputs[masters[inst]]:
                    output_net[inst] = tokens[1]
                else:
                    loads.setdefault(tokens[1], []).append(inst)

    # Walk the clock network from the port
    trunk = {root}
    frontier = [root]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        cells = [masters[inst] for inst in loads.get(net, [])]
        if cells and all(cell.startswith(REPEATERS + GATES) for cell in cells):
            trunk.add(net)
        for inst in loads.get(net, []):
            if masters[inst].startswith(REPEATERS) and inst in output_net:
                frontier.append(output_net[inst])
    if arguments.pattern:
        trunk.update(net for inst, net in output_net.items() if fnmatch.fnmatchcase(inst, arguments.pattern))

    # Measure the trunk nets
    by_layer = Counter()
    by_net = {}
    with open(arguments.def_file) as handle:
        for tokens in statements(handle, "NETS"):
            if tokens[1] not in trunk:
                continue
            end = tokens.index("+") if "+" in tokens else len(tokens)
            lengths = wire_lengths(tokens[end:], tokens[1])
            if not lengths:
                fail(f"trunk net {tokens[1]} has no routing")
            by_net[tokens[1]] = lengths
            by_layer.update(lengths)

    # Report
    if root not in by_net:
        fail(f"root net {root} not found in NETS")
    missing = sorted(trunk - set(by_net))
    if missing:
        fail(f"{len(missing)} trunk nets not found in NETS, such as {missing[0]}")
    print(f"check_trunk: {len(by_net)} trunk nets (root {root})")
    total = sum(by_layer.values())
    if total == 0:
        fail("the trunk nets have no wirelength")
    for layer, length in sorted(by_layer.items()):
        print(f"  {layer:<4} {length / 1000:10.1f} um  {length / total:6.1%}")
    shares = sorted((sum(v for k, v in lengths.items() if k in layers) / sum(lengths.values()), name)
                    for name, lengths in by_net.items())
    for share, name in shares[:5]:
        print(f"  lowest: {name} {share:.1%} of {sum(by_net[name].values()) / 1000:.1f} um")

    # Judge
    share = sum(length for layer, length in by_layer.items() if layer in layers) / total
    verdict = "PASS" if share >= arguments.min_share else "FAIL"
    print(f"check_trunk: {verdict}: {share:.1%} of {total / 1000:.1f} um on {' '.join(layers)}, "
          f"at least {arguments.min_share:.0%} required")
    sys.exit(0 if share >= arguments.min_share else 1)


if __name__ == "__main__":
    main()
