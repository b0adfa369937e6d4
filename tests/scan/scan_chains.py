#!/usr/bin/env python3

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
OUTPUT_GATE = re.compile(r"sg13g2_and2_\d+$")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                name = re.sub(r"\[.*", "", pin.group(2))
                pins.setdefault(name, (direction.group(1) if direction else None,
                                       function.group(1).replace(" ", "") if function else None))
            sequential = re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) is not None
            cells[match.group(1)] = {"pins": pins, "sequential": sequential}
    return cells


def group_body(text, open_brace):
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:index]
    raise SystemExit("liberty: unbalanced braces")


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(path):
    for token in TOKEN.findall(open(path).read()):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def read_netlist(path):
    modules = {}
    stream = list(tokens(path))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position]

    def expect(word):
        got = take()
        if got != word:
            raise SystemExit(f"{path}: expected '{word}', found '{got}' at token {position}")

    def bits(module):
        # one connection, expanded to bit names, most significant first
        if peek() == "{":
            take()
            result = []
            while True:
                result += bits(module)
                if take() == "}":
                    return result
        if peek() == ")":
            return []
        name = take()
        if re.match(r"\d+'", name):
            width = int(name.split("'")[0])
            value = name.split("'")[1][1:].replace("_", "")
            if name.split("'")[1][0] in "bB":
                return [f"1'b{bit}" for bit in value.rjust(width, "0")]
            return [f"const:{name}"] * width
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(stream):
        word = take()
        if word != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = None
                if peek() == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    width = (high, low)
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if take() == ";":
                        break
                continue
            if word == "assign":
                raise SystemExit(f"{path}: assign statements are not handled ({module.name})")
            cell = word
            if peek() == "#":
                raise SystemExit(f"{path}: parameters on instances are not handled")
            name = take()
            expect("(")
            pins = {}
            while peek() != ")":
                expect(".")
                pin = take()
                expect("(")
                pins[pin] = bits(module)
                expect(")")
                if peek() == ",":
                    take()
            expect(")")
            expect(";")
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    return modules


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Level:
    def __init__(self, module, cells, partitions):
        self.module = module
        self.cells = cells
        self.partitions = partitions
        self.driver = {}
        self.errors = []
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                if self.direction(cell, pin) != "output":
                    continue
                if cell in partitions:
                    indexed = port_bits(partitions[cell]["module"], pin)
                else:
                    indexed = [pin] if len(nets) == 1 else [f"{pin}[{i}]" for i in range(len(nets) - 1, -1, -1)]
                for bit_pin, net in zip(indexed, nets):
                    if net in self.driver:
                        self.errors.append(f"net {net} has two drivers")
                    self.driver[net] = (cell, name, bit_pin, pins)

    def direction(self, cell, pin):
        if cell in self.partitions:
            return self.partitions[cell]["module"].ports.get(pin)
        if cell not in self.cells:
            raise SystemExit(f"no liberty view of cell {cell}")
        entry = self.cells[cell]["pins"].get(pin)
        return entry[0] if entry else None

    def through_buffers(self, net):
        # follow single-input buffers and inverters back to the first other driver
        inverted = False
        for _ in range(1000):
            found = self.driver.get(net)
            if not found:
                return net, None, inverted
            cell, name, pin, pins = found
            if cell in self.partitions:
                return net, found, inverted
            function = self.cells[cell]["pins"].get(pin.split("[")[0], (None, None))[1]
            inputs = [p for p in pins if self.direction(cell, p) == "input"]
            function = (function or "").replace("(", "").replace(")", "")
            if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}"):
                inverted ^= function.startswith("!")
                net = pins[inputs[0]][0]
                continue
            return net, found, inverted
        raise SystemExit(f"buffer loop at {net}")


def unused_spare(name, pins):
    return name.startswith("spare_") and pins.get("SCE", [""])[0].startswith("spare_")


def trace(level, limit, scan_in="scan_in", scan_out="scan_out", scan_en="scan_en"):
    module = level.module
    flops = {}
    gates = {}
    for cell, name, pins in module.instances:
        if cell in level.partitions:
            continue
        # unused spare cells stay off the chains, with scan enable and clock tied low. a
        # spare flop that an ECO takes joins a chain
        if unused_spare(name, pins):
            continue
        if level.cells[cell]["sequential"]:
            if SCAN_FLOP.match(cell):
                flops[name] = pins
            elif CLOCK_GATE.match(cell):
                gates[name] = pins
            else:
                level.errors.append(f"{name}: sequential cell {cell} is no scan flop")

    # scan enable of every flop, clock gate and partition
    enables = [(name, pins["SCE"][0]) for name, pins in list(flops.items()) + list(gates.items())]
    for cell, name, pins in module.instances:
        if cell in level.partitions:
            enables.append((name, pins[scan_en][0]))
    for name, net in enables:
        source, found, inverted = level.through_buffers(net)
        if found or inverted or source != scan_en:
            level.errors.append(f"{name}: SCE net {net} comes from {source}"
                                + (f" ({found[0]} {found[1]}/{found[2]})" if found else "")
                                + (" inverted" if inverted else ""))

    chains = []
    owner = {}
    for out_net in port_bits(module, scan_out):
        flops_on_chain = 0
        parts = []
        inverted = False
        net = out_net
        status = None
        while status is None:
            source, found, flip = level.through_buffers(net)
            inverted ^= flip
            if not found:
                if source.startswith(scan_in + "[") or source == scan_in:
                    status = source
                elif re.match(r"\d+'", source):
                    status = f"broken: tied to {source}"
                else:
                    status = f"broken: {source} has no driver"
                break
            cell, name, pin, pins = found
            # scan_out may be gated by an AND with scan_en after the chain's last flop
            if OUTPUT_GATE.match(cell) and flops_on_chain == 0 and not parts:
                enabled = [p for p in ("A", "B") if level.through_buffers(pins[p][0]) == (scan_en, None, False)]
                if len(enabled) == 1:
                    net = pins["B" if enabled == ["A"] else "A"][0]
                    parts.append(f"{name}&{scan_en}")
                    continue
            if cell in level.partitions:
                partition = level.partitions[cell]["chains"].get(pin)
                if partition is None:
                    status = f"broken: {name}/{pin} starts no partition chain"
                    break
                flops_on_chain += partition["length"]
                inverted ^= partition["inverted"]
                parts.append(f"{name}:{pin}<-{partition['start']}({partition['length']})")
                start_pin = partition["start"].split("[")[0]
                start_index = port_bits(level.partitions[cell]["module"], start_pin).index(partition["start"])
                net = pins[start_pin][start_index]
                if (name, pin) in owner:
                    status = f"broken: {name}/{pin} is on {owner[(name, pin)]} too"
                owner[(name, pin)] = out_net
                continue
            if name in flops and pin == "Q":
                if name in owner:
                    status = f"broken: {name} is on {owner[name]} too"
                    break
                owner[name] = out_net
                flops_on_chain += 1
                net = flops[name]["SCD"][0]
                continue
            status = f"broken: {source} is driven by {cell} {name}/{pin}"
        if status.startswith("broken"):
            level.errors.append(f"{out_net}: {status}")
        elif flops_on_chain > limit:
            level.errors.append(f"{out_net}: {flops_on_chain} flops, more than {limit}")
        elif flops_on_chain == 0:
            level.errors.append(f"{out_net}: no flop between {status} and {out_net}")
        chains.append({"out": out_net, "start": status, "length": flops_on_chain,
                       "inverted": inverted, "parts": parts})

    starts = [chain["start"] for chain in chains if not chain["start"].startswith("broken")]
    for start in sorted(set(starts)):
        if starts.count(start) > 1:
            level.errors.append(f"{start} starts {starts.count(start)} chains")
    for chain in chains:
        out_index = chain["out"].split("[")[-1]
        start_index = chain["start"].split("[")[-1]
        if not chain["start"].startswith("broken") and out_index != start_index:
            level.errors.append(f"{chain['out']} starts at {chain['start']}, not at the same index")
    missing = sorted(name for name in flops if name not in owner)
    for name in missing[:20]:
        level.errors.append(f"{name}: on no chain")
    if len(missing) > 20:
        level.errors.append(f"{len(missing) - 20} more flops on no chain")
    return chains, len(flops), len(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition", default="epe_channel")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    lines = []
    partitions = {}
    failed = False
    flop_count = 0
    if args.partition_netlist:
        module = read_netlist(args.partition_netlist)[args.partition]
        level = Level(module, cells, {})
        chains, flops, gates = trace(level, args.limit)
        lines.append(f"partition {args.partition} ({args.partition_netlist}): "
                     f"{flops} scan flops, {gates} clock gates")
        lines += [f"  {c['start']} -> {c['out']}: {c['length']} flops"
                  f"{', inverted' if c['inverted'] else ''}" for c in chains]
        lines += [f"  ERROR {error}" for error in level.errors]
        failed |= bool(level.errors)
        partitions[args.partition] = {"module": module, "chains": {
            c["out"]: c for c in chains if not c["start"].startswith("broken")}}

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"{args.netlist}: no module {args.top}")
    level = Level(modules[args.top], cells, partitions)
    instances = [name for cell, name, _ in level.module.instances if cell in partitions]
    unknown = sorted({cell for cell, _, _ in level.module.instances
                      if cell not in cells and cell not in partitions})
    if unknown:
        raise SystemExit(f"{args.netlist}: cells without a view: {' '.join(unknown)}")
    chains, flops, gates = trace(level, args.limit)
    flop_count = flops + len(instances) * (sum(
        1 for cell, name, pins in partitions[args.partition]["module"].instances
        if SCAN_FLOP.match(cell) and not unused_spare(name, pins))
        if partitions else 0)
    on_chains = sum(chain["length"] for chain in chains)
    lines.append(f"{args.top} ({args.netlist}): {flops} scan flops, {gates} clock gates"
                 + (f", partitions {' '.join(instances)}" if instances else ""))
    for chain in chains:
        through = f" through {' '.join(chain['parts'])}" if chain["parts"] else ""
        lines.append(f"  {chain['start']} -> {chain['out']}: {chain['length']} flops"
                     f"{', inverted' if chain['inverted'] else ''}{through}")
    lines += [f"  ERROR {error}" for error in level.errors]
    failed |= bool(level.errors)
    lengths = [chain["length"] for chain in chains]
    lines.append(f"chains {len(chains)}, flops on chains {on_chains} of {flop_count}, "
                 f"shortest {min(lengths)}, longest {max(lengths)}, limit {args.limit}")
    lines.append("scan chains FAIL" if failed else "scan chains PASS")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # chain table for the shift testbench, in scan_out order from bit 0
    ordered = list(reversed(chains))
    with open(args.include, "w") as include:
        include.write(f"// written by tests/scan/scan_chains.py from {args.netlist}\n")
        include.write(f"localparam int CHAINS = {len(ordered)};\n")
        include.write("localparam int LENGTH [CHAINS] = '{"
                      + ", ".join(str(c["length"]) for c in ordered) + "};\n")
        include.write("localparam bit INVERTED [CHAINS] = '{"
                      + ", ".join(str(int(c["inverted"])) for c in ordered) + "};\n")
        include.write(f"localparam int LONGEST = {max(lengths)};\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
