#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

SCALAR = {"0", "1", "x", "z", "X", "Z"}
VECTOR = {"b", "B"}
KNOWN = SCALAR | VECTOR | {"r", "R", "$", ""}
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    sys.exit(f"power_activity: {message}")


class Root:
    def __init__(self, path):
        self.path = path
        self.entries = []
        self.run = []
        self.start = None
        self.end = None


def bit_names(name, width, words):
    if words and re.fullmatch(r"\[-?\d+(:-?\d+)?\]", words[0]):
        bounds = [int(x) for x in words[0][1:-1].split(":")]
        first, last = bounds[0], bounds[-1]
        step = 1 if last >= first else -1
        names = [f"{name}[{index}]" for index in range(first, last + step, step)]
        if len(names) != width:
            fail(f"{name}: width {width} against range {words[0]}")
        return names
    if width != 1:
        fail(f"{name}: {width} bits without a range")
    return [name]


def read_header(stream, paths, run_name):
    roots = {path: Root(path) for path in paths}
    signals = {}
    stack = []
    timescale = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(stream).strip()
            match = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)\b", text)
            if not match:
                fail(f"cannot read the timescale '{text}'")
            timescale = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            stack.append(words[2][1:] if words[2].startswith("\\") else words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            # nets of a root and pins of the cells one level below it
            if ".".join(stack) in roots:
                root, instance = roots[".".join(stack)], ""
            elif ".".join(stack[:-1]) in roots:
                root, instance = roots[".".join(stack[:-1])], stack[-1]
            else:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            name = name[1:] if name.startswith("\\") else name
            names = bit_names(name, width, words[5:-1])
            bits = signals.setdefault(code, [None] * width)
            if len(bits) != width:
                fail(f"signal {code} is dumped with {len(bits)} and {width} bits")
            for position, bit_name in enumerate(reversed(names)):
                root.entries.append((instance, bit_name, code, position))
            if not instance and name == run_name:
                root.run = [(code, position) for position in range(width)]
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        fail("no timescale in the dump")
    for root in roots.values():
        if not root.entries:
            fail(f"scope {root.path} is not in the dump")
        if not root.run:
            fail(f"scope {root.path} has no signal {run_name}")
    return list(roots.values()), signals, timescale


def count_toggles(stream, roots, signals, end_time):
    scalars = {}
    vectors = {}
    count = 0
    for code, bits in signals.items():
        if len(bits) == 1:
            scalars[code] = count
        else:
            vectors[code] = list(range(count, count + len(bits)))
        count += len(bits)
    value = numpy.full(count, 2, dtype=numpy.int8)
    since = numpy.zeros(count, dtype=numpy.int64)
    low = numpy.zeros(count, dtype=numpy.int64)
    high = numpy.zeros(count, dtype=numpy.int64)
    toggles = numpy.zeros(count, dtype=numpy.int64)
    level = {"0": 0, "1": 1, "x": 2, "z": 2, "X": 2, "Z": 2}
    run_codes = set()
    for root in roots:
        root.run_bits = []
        for code, position in root.run:
            run_codes.add(code)
            root.run_bits.append(scalars[code] if code in scalars else vectors[code][position])
    snapshots = {}

    def snapshot(time):
        if time in snapshots:
            return
        elapsed = time - since
        low[value == 0] += elapsed[value == 0]
        high[value == 1] += elapsed[value == 1]
        since[:] = time
        snapshots[time] = (toggles.copy(), low.copy(), high.copy())

    def states(code, text):
        bits = vectors[code]
        width = len(bits)
        if len(text) < width:
            text = (text[0] if text[0] in "xXzZ" else "0") * (width - len(text)) + text
        return [(bit, level.get(text[width - 1 - position], 2)) for position, bit in enumerate(bits)]

    def watch(changes, time):
        for root in roots:
            before = all(value[bit] == 1 for bit in root.run_bits)
            now = all(changes.get(bit, value[bit]) == 1 for bit in root.run_bits)
            if now and not before:
                if root.start is not None:
                    fail(f"{root.path}: the run signal rises twice, at {root.start} and {time}")
                root.start = time
                snapshot(time)
            elif before and not now:
                if root.start is None or root.end is not None:
                    fail(f"{root.path}: the run signal falls at {time} outside one run")
                root.end = time
                snapshot(time)

    # a value counts once time moves on, so that steps within one instant make no toggle
    def settle(pending, time):
        changes = {scalars[code]: level[text] for code, text in pending.items() if code in scalars}
        for code in vectors.keys() & pending.keys():
            changes.update(states(code, pending[code]))
        if not changes:
            return
        # a run window opens and closes on the settled run value, before the changes land
        if not run_codes.isdisjoint(pending):
            watch(changes, time)
        bits = numpy.fromiter(changes.keys(), dtype=numpy.int64, count=len(changes))
        new = numpy.fromiter(changes.values(), dtype=numpy.int8, count=len(changes))
        old = value[bits]
        moved = old != new
        bits, new, old = bits[moved], new[moved], old[moved]
        elapsed = time - since[bits]
        low[bits] += numpy.where(old == 0, elapsed, 0)
        high[bits] += numpy.where(old == 1, elapsed, 0)
        toggles[bits] += (old + new == 1)
        value[bits] = new
        since[bits] = time

    # the dump is read in blocks of whole instants, each headed by its time
    time = 0
    pending = {}
    rest = ""
    while True:
        chunk = stream.read(1 << 26)
        text = rest + chunk
        cut = text.rfind("\n#") if chunk else len(text)
        if cut < 0:
            rest = text
            continue
        for block in text[:cut].split("\n#"):
            lines = block.lstrip("#").split("\n")
            if not lines[0].isdigit():
                fail(f"cannot read the time '{lines[0]}'")
            stamp = int(lines[0])
            if stamp != time:
                settle(pending, time)
                pending = {}
                time = stamp
            pending.update({line[1:]: line[0] for line in lines if line[:1] in SCALAR})
            pending.update(line[1:].split()[::-1] for line in lines if line[:1] in VECTOR)
            odd = [line for line in lines[1:] if line[:1] not in KNOWN]
            if odd:
                fail(f"cannot read the line '{odd[0]}'")
        if not chunk:
            break
        rest = text[cut + 1:]
    settle(pending, time)
    if end_time < time:
        fail(f"the run ends at {end_time}, before the last change at {time}")
    snapshot(end_time)
    return scalars, vectors, snapshots


def saif_name(name):
    # the timer matches the netlist's escaped names as they are, dots and brackets included
    if not re.fullmatch(r"[\w.$\[\]]+", name):
        fail(f"the name '{name}' needs escapes that the timer would not match")
    return name


def pool(roots, scalars, vectors, snapshots, window):
    totals = {}
    duration = 0
    for root in roots:
        first = snapshots[root.start] if window else None
        last = snapshots[root.end] if window else snapshots[max(snapshots)]
        duration += (root.end - root.start) if window else max(snapshots)
        for instance, name, code, position in root.entries:
            bit = scalars[code] if code in scalars else vectors[code][position]
            counts = totals.setdefault(instance, {}).setdefault(name, [0, 0, 0])
            for slot in range(3):
                counts[slot] += last[slot][bit] - (first[slot][bit] if first else 0)
    return totals, duration


def write_saif(path, design, duration, totals, timescale):
    def nets(stream, entries, indent):
        stream.write(f"{indent}(NET\n")
        for name, (toggles, low, high) in entries.items():
            unknown = duration - low - high
            stream.write(f"{indent}  ({saif_name(name)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}) (IG 0))\n")
        stream.write(f"{indent})\n")

    with open(path, "w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        stream.write(f'(DESIGN "{design}")\n(DIVIDER / )\n(TIMESCALE {round(timescale * 1000)} ps)\n')
        stream.write(f"(DURATION {duration})\n(INSTANCE {design}\n")
        nets(stream, totals.get("", {}), "  ")
        for instance, entries in totals.items():
            if instance:
                stream.write(f"  (INSTANCE {saif_name(instance)}\n")
                nets(stream, entries, "    ")
                stream.write("  )\n")
        stream.write(")\n)\n")


def main():
    parser = argparse.ArgumentParser(description="toggle counts of a dump over the whole run and the run window")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", action="append", required=True, help="dump scope of the design, repeated for copies")
    parser.add_argument("--run", required=True, help="run signal in each scope")
    parser.add_argument("--log", required=True, help="simulation log with the line 'power end NS'")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--whole", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    with open(options.log) as stream:
        ends = re.findall(r"^power end ([\d.]+)$", stream.read(), re.M)
    if len(ends) != 1:
        fail(f"{options.log}: {len(ends)} lines 'power end NS'")

    with open(options.vcd) as stream:
        roots, signals, timescale = read_header(stream, options.scope, options.run)
        end_time = round(float(ends[0]) / timescale)
        scalars, vectors, snapshots = count_toggles(stream, roots, signals, end_time)

    period = options.period_ns / timescale
    lines = []
    for root in roots:
        if root.start is None or root.end is None:
            fail(f"{root.path}: no whole run of {options.run} in the dump")
        cycles = (root.end - root.start) / period
        if abs(cycles - round(cycles)) > 1e-3:
            fail(f"{root.path}: the run window holds {cycles:.4f} clock periods")
        lines.append(f"{root.path} {options.run} from {root.start * timescale:.3f} ns "
                     f"to {root.end * timescale:.3f} ns, {round(cycles)} cycles")
    lines.append(f"whole run from 0 ns to {end_time * timescale:.3f} ns, {end_time / period:.2f} cycles")

    # copies of the design are pooled: their counts and durations add up
    for path, window in ((options.whole, False), (options.window, True)):
        totals, duration = pool(roots, scalars, vectors, snapshots, window)
        write_saif(path, options.design, duration, totals, timescale)
        pins = sum(len(entries) for instance, entries in totals.items() if instance)
        toggles = sum(counts[0] for entries in totals.values() for counts in entries.values())
        lines.append(f"{'window' if window else 'whole run'}: {len(totals.get('', {}))} nets and {pins} pins "
                     f"of {len(totals) - 1} instances, {toggles} toggles in {duration * timescale:.3f} ns "
                     f"of {len(roots)} copies")
    with open(options.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
