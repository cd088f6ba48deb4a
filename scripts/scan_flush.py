#!/usr/bin/env python3
# Scan chain flush

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_trunk import lef_outputs  # noqa: E402

FLAVORS = ["R", "L", "SL"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
COMPARED_BITS = 96
CLOCK_TO_OUTPUT_NS = 0.05


def fail(message):
    print(f"scan_flush: FAIL: {message}")
    sys.exit(1)


# Netlist reading

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements_of(path):
    statement = []
    for token in tokens_of(Path(path).read_text()):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token[1] in ("endmodule",) and token[0] == "name":
            if statement:
                fail(f"{path}: statement without ';' before endmodule")
            yield [token]
        else:
            statement.append(token)
    if any(kind != "symbol" for kind, _ in statement):
        fail(f"{path}: text after the last statement")


def nets_of(tokens, where, widths):
    """Return the bit nets of a connection, most significant first."""
    values = [value for _, value in tokens]
    if not tokens:
        return []
    if values[0] == "{" and values[-1] == "}":
        nets = []
        depth = 0
        start = 1
        for index in range(1, len(values)):
            depth += {"{": 1, "}": -1}.get(values[index], 0)
            if (values[index] == "," and depth == 0) or index == len(values) - 1:
                nets += nets_of(tokens[start:index], where, widths)
                start = index + 1
        return nets
    if len(tokens) == 1 and tokens[0][0] == "const":
        size = int(values[0].split("'")[0])
        return [values[0]] * size if size > 1 else [values[0]]
    if len(tokens) == 1 and tokens[0][0] == "name":
        name = values[0]
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if len(tokens) == 4 and tokens[0][0] == "name" and values[1] == "[" and tokens[2][0] == "number" \
            and values[3] == "]":
        return [f"{values[0]}[{values[2]}]"]
    if len(tokens) == 6 and tokens[0][0] == "name" and values[1] == "[" and values[3] == ":" and values[5] == "]":
        msb, lsb = int(values[2]), int(values[4])
        step = -1 if msb >= lsb else 1
        return [f"{values[0]}[{index}]" for index in range(msb, lsb + step, step)]
    fail(f"{where}: connection {' '.join(values)} not understood")


def read_netlist(path, top):
    """Return (ports, instances, assigns) of the flat top module."""
    ports = {}
    widths = {}
    instances = []
    assigns = []
    module = None
    found = False
    for statement in statements_of(path):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = statement[1][1]
            found |= module == top
            continue
        if head == "endmodule":
            module = None
            continue
        if module != top:
            if module is None:
                fail(f"{path}: statement outside a module")
            fail(f"{path}: module {module} besides {top}; give a flat netlist")
        values = [value for _, value in statement]
        if head in ("input", "output", "inout", "wire"):
            width = None
            rest = statement[1:]
            if rest and rest[0][1] == "[":
                close = values.index("]", 1)
                msb, lsb = int(values[2]), int(values[4])
                width = (msb, lsb)
                rest = statement[close + 1:]
            names = [value for kind, value in rest if kind == "name"]
            if width is not None:
                widths.update((name, width) for name in names)
            if head != "wire":
                for name in names:
                    bits = [name] if width is None else \
                        [f"{name}[{index}]" for index in range(min(width), max(width) + 1)]
                    ports[name] = (head, bits)
            continue
        if head == "assign":
            equal = values.index("=")
            left = nets_of(statement[1:equal], "assign", widths)
            right = nets_of(statement[equal + 1:], "assign", widths)
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            assigns.extend(zip(left, right))
            continue
        if statement[0][0] != "name" or len(statement) < 3 or statement[2][1] != "(":
            fail(f"{path}: statement '{' '.join(values)[:80]}' not understood")
        cell, name = values[0], values[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if values[index] == ",":
                index += 1
                continue
            if values[index] != "." or values[index + 2] != "(":
                fail(f"{path}: instance {name}: only named connections are read")
            pin = values[index + 1]
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(values[end], 0)
                end += 1
            nets = nets_of(statement[index + 3:end - 1], f"instance {name} pin {pin}", widths)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                pins.update((f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets))
            index = end
        instances.append((cell, name, pins))
    if not found:
        fail(f"{path}: no module {top}")
    return ports, instances, assigns


# Chain tracing

class Design:
    def __init__(self, ports, instances, assigns, outputs):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        for cell, name, pins in instances:
            base = cell if cell in outputs else None
            if base is None and not cell.startswith(PHYSICAL_ONLY):
                fail(f"no LEF view of {cell} ({name})")
            for pin, net in pins.items():
                if net is not None and pin in outputs.get(cell, ()):
                    if net in self.driver:
                        fail(f"net {net} has several drivers")
                    self.driver[net] = (cell, name, pins, pin)
        for lhs, rhs in assigns:
            self.driver[lhs] = ("assign", "assign", {"A": rhs}, "Y")
        self.inputs = {bit for direction, bits in ports.values() if direction == "input" for bit in bits}

    def trace_chain(self, chain):
        """Return (flops from scan_in to scan_out, inverted) of one chain."""
        net = f"scan_out[{chain}]"
        flops = []
        inverted = False
        visited = set()
        while net != f"scan_in[{chain}]":
            if net in visited:
                fail(f"chain {chain}: loop at net {net}")
            visited.add(net)
            if net in self.inputs:
                fail(f"chain {chain}: reaches input {net} instead of scan_in[{chain}]")
            if net not in self.driver:
                fail(f"chain {chain}: net {net} has no driver (a cut chain)")
            cell, name, pins, pin = self.driver[net]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(name)
                inverted = not inverted
                net = pins.get("SI")
            elif cell == "assign" or cell.startswith(BUFFERS):
                net = pins.get("A")
            elif cell.startswith(INVERTERS):
                inverted = not inverted
                net = pins.get("A")
            else:
                fail(f"chain {chain}: {name} ({cell}) pin {pin} on the chain")
            if net is None:
                fail(f"chain {chain}: {name} ({cell}) has its chain input unconnected")
        flops.reverse()
        return flops, inverted

    def clock_of(self, net):
        """Return the clock port behind a clock net, through buffers and clock gates."""
        while True:
            if net in self.inputs:
                return net
            if net not in self.driver:
                fail(f"clock net {net} has no driver")
            cell, name, pins, pin = self.driver[net]
            if cell == "assign" or cell.startswith(BUFFERS):
                net = pins.get("A")
            elif cell.startswith("ICG"):
                net = pins.get("CLK")
            else:
                fail(f"clock net {net} is driven by {name} ({cell}); the flush needs plain clock paths")


# Testbench writing

def write_testbench(path, top, ports, chains, clocks):
    lines = ["// Scan chain flush testbench (generated by scripts/scan_flush.py; do not edit)",
             "`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    for name, (direction, bits) in sorted(ports.items()):
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or bits[0] != name else ""
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            lines.append(f"  logic {width}{name} = {value};")
        else:
            lines.append(f"  wire {width}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name} ({name})" for name in sorted(ports)))
    lines += ["  );", ""]
    lines += ["  // Drive both clocks from one process, cfg_clk at half the rate with rising edges aligned",
              "  initial begin",
              "    forever begin",
              "      #2.5;",
              f"      {clocks['core']} = 1'b1;",
              f"      {clocks['cfg']} = ~{clocks['cfg']};",
              "      #2.5;",
              f"      {clocks['core']} = 1'b0;",
              "    end",
              "  end", "",
              f"  bit finished [{len(chains)}];", ""]
    for index, chain in enumerate(chains):
        length = chain["length"]
        invert = int(chain["inverted"])
        clock = chain["clock"]
        lines += [
            f"  // Shift chain {index}: {length} flops on {clock}",
            "  initial begin",
            "    bit pattern [$];",
            "    int wrong;",
            "    int unknown;",
            "    wrong = 0;",
            "    unknown = 0;",
            f"    pattern.push_back(1'($urandom));",
            f"    scan_in[{index}] = pattern[$];",
            f"    for (int shift = 1; shift <= {length + COMPARED_BITS - 1}; shift++) begin",
            f"      @(negedge {clock});",
            f"      if (shift >= {length}) begin",
            f"        if ($isunknown(scan_out[{index}])) unknown++;",
            f"        else if (scan_out[{index}] !== (pattern[shift - {length}] ^ 1'b{invert})) wrong++;",
            "      end",
            f"      pattern.push_back(1'($urandom));",
            f"      scan_in[{index}] = pattern[$];",
            "    end",
            f"    $display(\"scan_flush: chain {index} length {length} compared {COMPARED_BITS} wrong %0d unknown %0d\","
            " wrong, unknown);",
            "    if (wrong != 0 || unknown != 0) begin",
            f"      $error(\"scan_flush: chain {index} does not shift\");",
            "    end",
            f"    finished[{index}] = 1'b1;",
            "  end", ""]
    lines += ["  // End when every chain is through",
              "  initial begin",
              f"    wait (finished.and() == 1'b1);",
              "    $display(\"scan_flush: done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def prepare(arguments):
    """Trace every chain and write a testbench that shifts a pattern through all of them."""
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    if not arguments.netlist.is_file():
        fail(f"no netlist {arguments.netlist}")
    lefs = [Path(line) for line in (arguments.longlife_dir / "lefs").read_text().split()] \
        if (arguments.longlife_dir / "lefs").is_file() else None
    if not lefs:
        fail(f"no kit list {arguments.longlife_dir / 'lefs'}")
    outputs = lef_outputs(lefs)
    ports, instances, assigns = read_netlist(arguments.netlist, arguments.top)
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            fail(f"{arguments.netlist}: no port {name}")
    if len(ports["scan_in"][1]) != arguments.chains or len(ports["scan_out"][1]) != arguments.chains:
        fail(f"scan ports are not {arguments.chains} bits wide")
    design = Design(ports, instances, assigns, outputs)
    print(f"scan_flush: {arguments.netlist}: {len(instances)} instances")

    # Trace every chain
    chains = []
    on_chain = {}
    scan_flops = {name for cell, name, _ in instances if SCAN_FLOP.match(cell)}
    pins_of = {name: pins for _, name, pins in instances}
    for chain in range(arguments.chains):
        flops, inverted = design.trace_chain(chain)
        if not flops:
            fail(f"chain {chain} holds no flop")
        clocks = {design.clock_of(pins_of[flop]["CLK"]) for flop in flops}
        if len(clocks) != 1:
            fail(f"chain {chain} mixes the clocks {' '.join(sorted(clocks))}")
        for flop in flops:
            if flop in on_chain:
                fail(f"{flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
        chains.append({"length": len(flops), "inverted": inverted, "clock": clocks.pop(), "first": flops[0],
                       "last": flops[-1]})
        print(f"scan_flush: chain {chain}: {len(flops)} flops on {chains[-1]['clock']}, "
              f"{'inverted' if inverted else 'true'} at scan_out")

    # Every flop must be a scan flop on a chain
    plain = [name for cell, name, _ in instances if re.match(r"^(DFF|DHL|DLL)", cell)]
    off_chain = sorted(scan_flops - set(on_chain))
    if plain:
        fail(f"{len(plain)} flops without scan, such as {plain[0]}")
    if off_chain:
        fail(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    print(f"scan_flush: {len(on_chain)} scan flops on {arguments.chains} chains, "
          f"lengths {min(c['length'] for c in chains)} to {max(c['length'] for c in chains)}")

    # Write the testbench and the file list
    clock_ports = {"core": arguments.core_clock, "cfg": arguments.cfg_clock}
    for port in clock_ports.values():
        if port not in ports:
            fail(f"no clock port {port}")
    write_testbench(out / "scan_flush_tb.sv", arguments.top, ports, chains, clock_ports)
    cells_dir = arguments.cells.resolve()
    used = {cell for cell, _, _ in instances}
    models = sorted(cells_dir.glob("*.v"))
    defined = set()
    for model in models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), flags=re.M))
    stubs = sorted(cell for cell in used if cell.startswith(PHYSICAL_ONLY) and cell not in defined)
    if stubs:
        (out / "physical_stubs.v").write_text(
            "// Empty modules of cells without logic (generated by scripts/scan_flush.py)\n"
            + "".join(f"module {cell} ();\nendmodule\n" for cell in stubs))
    extra = [Path(path).resolve() for path in arguments.model]
    missing = sorted(cell for cell in used - defined - set(stubs)
                     if not any(re.search(rf"^\s*module\s+{cell}\b", path.read_text(), flags=re.M) for path in extra))
    if missing:
        fail(f"no simulation model of {' '.join(missing[:6])}")
    files = [str(path) for path in models] + [str(path) for path in extra] + \
        ([str((out / "physical_stubs.v").resolve())] if stubs else []) + \
        [str(arguments.netlist.resolve()), str((out / "scan_flush_tb.sv").resolve())]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))
    (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    print(f"scan_flush: wrote {out / 'scan_flush_tb.sv'} and {out / 'files.f'}")


def judge(arguments):
    """Require every chain to deliver its pattern, with the traced length and polarity."""
    out = arguments.out
    chains = json.loads((out / "chains.json").read_text())
    log = out / "sim.log"
    if not log.is_file():
        fail(f"no simulation log {log}")
    results = {}
    done = False
    for line in log.read_text().splitlines():
        match = re.match(r"^scan_flush: chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+)$", line)
        if match:
            chain, length, compared, wrong, unknown = (int(value) for value in match.groups())
            results[chain] = (length, compared, wrong, unknown)
        elif line == "scan_flush: done":
            done = True
    status = (out / "sim.rc").read_text().strip() if (out / "sim.rc").is_file() else "missing"
    failures = []
    for chain, expected in enumerate(chains):
        if chain not in results:
            failures.append(f"chain {chain}: no result in the log")
            continue
        length, compared, wrong, unknown = results[chain]
        if length != expected["length"] or compared != COMPARED_BITS or wrong or unknown:
            failures.append(f"chain {chain}: length {length}, {compared} bits compared, {wrong} wrong, "
                            f"{unknown} unknown")
    if not done:
        failures.append("the simulation did not reach its end")
    if status != "0":
        failures.append(f"the simulator exited with {status}")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        fail(f"{len(failures)} findings in {log}")
    total = sum(chain["length"] for chain in chains)
    print(f"scan_flush: PASS: {len(chains)} chains, {total} flops, {COMPARED_BITS} bits through each "
          f"after its length, polarity as traced")


def cells(arguments):
    """Write run-time copies of the kit's cell models for every flavor, primitives once."""
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    sources = sorted(path for path in arguments.kit_models.glob("asap7sc7p5t_*.v"))
    if not sources:
        fail(f"no cell models in {arguments.kit_models}")
    primitives = {}
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        body = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M)

        # Delay the outputs of the sequential cells
        # In a zero-delay clock tree a flop's new value would race through to the next flop.
        def delay_outputs(match):
            return re.sub(r"\bbuf\s*\((\s*Q)", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1", match.group(0))
        body = re.sub(r"^module\s+(DFF|SDF|DHL|DLL)\w*.*?^endmodule", delay_outputs, body, flags=re.S | re.M)
        for flavor in FLAVORS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body)
            (out / f"{source.stem}_{flavor}.v").write_text(
                f"// Run-time copy of {source} for flavor {flavor}, written by scripts/scan_flush.py\n" + copy)
    (out / "primitives.v").write_text("// Primitives of the kit's cell models, written by scripts/scan_flush.py\n"
                                      + "\n\n".join(primitives.values()) + "\n")
    print(f"scan_flush: {len(sources)} model files in {len(FLAVORS)} flavors and {len(primitives)} primitives "
          f"written to {out}")


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("cells", help="write the run-time cell models")
    step.add_argument("--kit-models", type=Path, required=True)
    step.add_argument("--out", type=Path, required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the testbench")
    step.add_argument("--netlist", type=Path, required=True)
    step.add_argument("--top", default="tigress_ste")
    step.add_argument("--chains", type=int, default=32)
    step.add_argument("--core-clock", default="core_clk")
    step.add_argument("--cfg-clock", default="cfg_clk")
    step.add_argument("--cells", type=Path, required=True, help="folder of the run-time cell models")
    step.add_argument("--model", action="append", default=[], help="more models, such as the memories'")
    step.add_argument("--longlife-dir", type=Path, default=Path("build/longlife"))
    step.add_argument("--out", type=Path, required=True)
    step = commands.add_parser("judge", help="judge the simulation log")
    step.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    {"cells": cells, "prepare": prepare, "judge": judge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
