#!/usr/bin/env python3
# Lumped reading of a SPEF, for a pessimistic slew check of long wires
#
# The layout's extraction cuts a long straight wire into pieces of about 50 ohms, each with its
# share of the capacitance, so the timer sees a distributed line. A reading that keeps each
# unbranched run as one resistor, with the run's capacitance at its far end, gives a slower edge
# at the loads: on the release 1.2 layout such a reading put 83.6 ps at a register's D where the
# distributed line gave under 60. This script writes that reading: in every net whose resistors
# form a tree from its driver, each run of pieces of a cut wire becomes one resistor, and the
# ground and coupling capacitance along the run moves to the node at its far end, as ground
# capacitance. Nets without a driver or with a loop stay as they are. The timer
# then reads the result in place of the extracted SPEF, for a report only.
#
# Usage: lump_spef.py IN.spef OUT.spef

import sys
from collections import defaultdict

# The layout's extraction cuts a straight wire into pieces of up to 50 ohms; pieces from 45 ohms
# up are taken as parts of one run
PIECE_OHMS = 45.0


def fail(message):
    print(f"lump_spef: FAIL: {message}")
    sys.exit(1)


def lump_net(header, conn, caps, ress):
    """Return the lines of one net's sections after lumping, or None to keep it."""
    net_id = header.split()[1]
    own_prefix = net_id + ":"
    pins = {}
    driver = None
    for line in conn:
        words = line.split()
        if words[0] not in ("*I", "*P") or len(words) < 3:
            continue
        pins[words[1]] = words[2]
        # A cell's output or a block's input port drives the net
        if (words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I"):
            if driver is not None:
                return None
            driver = words[1]
    if driver is None or not ress:
        return None

    def own(node):
        return node in pins or node.startswith(own_prefix)

    node_cap = defaultdict(float)
    for line in caps:
        words = line.split()
        if len(words) == 3:
            node_cap[words[1]] += float(words[2])
        elif len(words) == 4:
            if own(words[1]):
                node_cap[words[1]] += float(words[3])
            elif own(words[2]):
                node_cap[words[2]] += float(words[3])
            else:
                fail(f"net {net_id}: coupling line with no node of the net: {line.strip()}")
        else:
            fail(f"net {net_id}: unparsed capacitance line: {line.strip()}")
    neighbours = defaultdict(list)
    edges = 0
    for line in ress:
        words = line.split()
        if len(words) != 4:
            fail(f"net {net_id}: unparsed resistance line: {line.strip()}")
        a, b, value = words[1], words[2], float(words[3])
        neighbours[a].append((b, value))
        neighbours[b].append((a, value))
        edges += 1
    nodes = set(neighbours) | set(node_cap) | set(pins)
    if driver not in neighbours or edges != len(neighbours) - 1 or not set(node_cap) <= set(neighbours) | set(pins):
        return None

    # Walk the tree from the driver
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    if len(parent) != len(neighbours):
        return None

    # A node joins the run through it when it is internal, has two neighbours, and both of its
    # resistors are pieces of a cut wire (at least PIECE_OHMS each); every other node is kept
    def absorbed(node):
        if node == driver or node in pins or len(neighbours[node]) != 2:
            return False
        return all(value >= PIECE_OHMS for _, value in neighbours[node])

    kept = {node for node in neighbours if not absorbed(node)}
    new_caps = defaultdict(float)
    new_ress = []
    for node in order:
        if node not in kept:
            continue
        new_caps[node] += node_cap.get(node, 0.0)
        if node == driver:
            continue
        resistance = 0.0
        step = node
        while True:
            up, value = parent[step]
            resistance += value
            if up in kept:
                break
            new_caps[node] += node_cap.get(up, 0.0)
            step = up
        new_ress.append((up, node, resistance))
    for node in nodes - set(neighbours):
        new_caps[node] += node_cap.get(node, 0.0)

    lines = ["*CAP\n"]
    for index, node in enumerate(sorted(new_caps), 1):
        lines.append(f"{index} {node} {new_caps[node]:.6g}\n")
    lines.append("*RES\n")
    for index, (a, b, value) in enumerate(new_ress, 1):
        lines.append(f"{index} {a} {b} {value:.6g}\n")
    return lines


def main():
    if len(sys.argv) != 3:
        fail("usage: lump_spef.py IN.spef OUT.spef")
    source, target = sys.argv[1], sys.argv[2]
    nets = lumped = 0
    try:
        handle = open(source)
    except OSError as error:
        fail(f"cannot read {source}: {error}")
    with handle, open(target, "w") as out:
        section = None
        header = None
        conn, caps, ress = [], [], []
        for line in handle:
            stripped = line.strip()
            if header is None:
                if stripped.startswith("*D_NET"):
                    header = line
                    section = None
                    conn, caps, ress = [], [], []
                else:
                    out.write(line)
                continue
            if stripped in ("*CONN", "*CAP", "*RES"):
                section = stripped
                continue
            if stripped == "*END":
                nets += 1
                result = lump_net(header, conn, caps, ress)
                out.write(header)
                out.write("*CONN\n")
                out.writelines(conn)
                if result is None:
                    out.write("*CAP\n")
                    out.writelines(caps)
                    out.write("*RES\n")
                    out.writelines(ress)
                else:
                    lumped += 1
                    out.writelines(result)
                out.write(line)
                header = None
                continue
            if not stripped:
                continue
            if section == "*CONN":
                conn.append(line)
            elif section == "*CAP":
                caps.append(line)
            elif section == "*RES":
                ress.append(line)
            else:
                fail(f"line outside a section in {header.split()[1]}: {stripped[:80]}")
        if header is not None:
            fail(f"{source} ends inside net {header.split()[1]}")
    if nets == 0:
        fail(f"{source} holds no net")
    print(f"lump_spef: {nets} nets, {lumped} lumped, {nets - lumped} kept as they were; wrote {target}")


if __name__ == "__main__":
    main()
