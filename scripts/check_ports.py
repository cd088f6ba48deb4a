#!/usr/bin/env python3
# Port register check
"""Check that every input port goes straight to flops and every output comes straight from one.

Reads a synthesized flat netlist and the Liberty files of its cells. Buffers and
inverters count as wire. An input passes when each load it reaches is a flop pin,
or one gate whose output reaches flop pins only (the load enable or synchronous
reset of a register, since the kit's flops have neither). An output passes when
its driver is a flop output or a tie cell. Clock and scan ports are left out,
unconnected inputs are reported, and the reset ports are listed as waived.
"""

import argparse
import gzip
import re
import sys

# Clocks, and scan ports that the scan insertion connects later
SKIP_PORTS = {"core_clk", "cfg_clk", "scan_en", "scan_in", "scan_out"}

# The reset tree holds the port handshake flops from the cycle the reset pin
# falls, so each reset pin also meets the hold term of its tree (waived, listed)
WAIVED_PORTS = {"core_rst_n", "cfg_rst_n"}

# The drain ready pin loads every drain data register, so its fanout is reported
FANOUT_REPORT = 16


def read_directions(lib_paths):
    """Return {cell: {pin: direction}} from Liberty files."""
    cells = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        heads = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for index, match in enumerate(heads):
            following = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            body = text[match.end():following]
            pins = cells.setdefault(match.group(1), {})
            names = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for number, pin in enumerate(names):
                stop = names[number + 1].start() if number + 1 < len(names) else len(body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():stop])
                if direction:
                    pins[pin.group(1)] = direction.group(1)
    return cells


def parse_netlist(path, top):
    """Return port directions and instances (cell, name, {pin: [nets]}) of module top."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"FAIL module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    body = re.sub(r"/\*.*?\*/", "", body, flags=re.S)
    statements = body.split(";")
    ports = {}
    instances = []
    assigns = []
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement)
        if head:
            for name in head.group(5).split(","):
                name = name.strip()
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head.group(1)
                else:
                    ports[name] = head.group(1)
            continue
        if statement.startswith("wire") or statement.startswith("(") and statement.endswith(")"):
            continue
        if statement.startswith("assign"):
            assigns.append(statement)
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not cell:
            sys.exit(f"FAIL unparsed netlist statement: {statement[:120]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", cell.group(3)):
            net = pin.group(2).strip()
            if net:
                pins[pin.group(1)] = net
        instances.append((cell.group(1), cell.group(2), pins))
    if assigns:
        sys.exit(f"FAIL {len(assigns)} assign statements; the check reads cell connections only: {assigns[0][:120]}")
    return ports, instances


def classify(cell):
    """Name the role of a cell in the trace."""
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "flop"
    if cell.startswith(("BUF", "INV", "HB")):
        return "wire"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--top", default="tigress_ste")
    args = parser.parse_args()

    directions = read_directions(args.lib)
    print(f"check_ports: {len(directions)} Liberty cells read")
    ports, instances = parse_netlist(args.netlist, args.top)
    print(f"check_ports: {len(ports)} port bits, {len(instances)} instances in {args.netlist}")
    if not ports or not instances:
        sys.exit("FAIL empty netlist")

    drivers = {}
    loads = {}
    for cell, name, pins in instances:
        if cell not in directions:
            sys.exit(f"FAIL cell {cell} ({name}) is in no Liberty file given")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"FAIL pin {pin} of {cell} has no direction")
            if direction == "output":
                drivers[net] = (cell, name, pin)
            else:
                loads.setdefault(net, []).append((cell, name, pin))

    def trace_loads(net, seen):
        """Yield the non-wire loads reached from net through buffers and inverters."""
        for cell, name, pin in loads.get(net, []):
            if classify(cell) == "wire":
                out = [n for p, n in dict(instances_by_name[name]).items() if directions[cell][p] == "output"]
                for next_net in out:
                    if next_net not in seen:
                        seen.add(next_net)
                        yield from trace_loads(next_net, seen)
            else:
                yield cell, name, pin

    instances_by_name = {name: pins for _, name, pins in instances}
    failures = []
    unused = []
    waived = []
    fanout = []
    for port, direction in sorted(ports.items()):
        if port.split("[")[0] in SKIP_PORTS:
            continue
        if direction == "input":
            reached = list(trace_loads(port, {port}))
            if not reached:
                unused.append(port)
                continue
            flops = 0
            gates = 0
            for cell, name, pin in reached:
                if classify(cell) == "flop":
                    flops += 1
                    continue
                gates += 1
                outputs = [n for p, n in instances_by_name[name].items() if directions[cell][p] == "output"]
                behind = [hit for net in outputs for hit in trace_loads(net, {net})]
                deeper = [hit for hit in behind if classify(hit[0]) != "flop"]
                flops += len(behind) - len(deeper)
                if deeper or not behind:
                    message = f"input {port} reaches {cell} {name}/{pin}, then {deeper[0][0] + ' ' + deeper[0][1] if deeper else 'nothing'}"
                    if port in WAIVED_PORTS:
                        waived.append(message)
                    else:
                        failures.append(message)
            if gates or flops > FANOUT_REPORT:
                fanout.append(f"{port}: {flops} flop pins, {gates} gates ahead of them")
        else:
            net = port
            while True:
                driver = drivers.get(net)
                if driver is None:
                    failures.append(f"output {port} has no driver")
                    break
                cell, name, pin = driver
                role = classify(cell)
                if role == "wire":
                    ins = [n for p, n in instances_by_name[name].items() if directions[cell][p] != "output"]
                    net = ins[0]
                    continue
                if role not in ("flop", "tie"):
                    failures.append(f"output {port} driven by {cell} {name}/{pin}")
                break

    for line in fanout:
        print(f"check_ports: fanout {line}")
    if unused:
        print(f"check_ports: {len(unused)} input bits unconnected: {' '.join(unused[:16])}")
    for line in waived:
        print(f"check_ports: WAIVED reset port, {line}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"check_ports: FAIL, {len(failures)} port paths through logic")
        sys.exit(1)
    print("check_ports: PASS, every port bit meets a flop directly")


if __name__ == "__main__":
    main()
