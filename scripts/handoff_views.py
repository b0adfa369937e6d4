#!/usr/bin/env python3
# timing checks of a level's hand-off views
import argparse
import math
import os
import re
import sys

WRAPPER = "view_wrapper"


def fail(message):
    sys.exit("error: " + message)


def liberty_pins(path, cell):
    """Non-supply pins of a cell as {name: direction}, bus bits by their own names."""
    pins = {}
    buses = {}
    stack = []
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
    with open(path) as source:
        for line in source:
            opened = group.match(line)
            if opened:
                stack.append(opened.groups())
                inside = len(stack) >= 3 and stack[1] == ("cell", cell)
                if inside and stack[-1][0] == "pin":
                    pins[stack[-1][1]] = buses.get(stack[-2][1]) if stack[-2][0] == "bus" else None
                elif inside and stack[-1][0] == "bus":
                    buses[stack[-1][1]] = None
                continue
            found = attribute.match(line)
            if found and len(stack) >= 3 and stack[1] == ("cell", cell):
                kind, name = stack[-1]
                if kind == "pin":
                    pins[name] = found.group(1)
                elif kind == "bus":
                    buses[name] = found.group(1)
            for _ in range(line.split("/*")[0].count("}")):
                if stack:
                    stack.pop()
    for name, direction in pins.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        if direction is None and bus in buses:
            pins[name] = buses[bus]
    if not pins:
        fail("%s holds no pins of cell %s" % (path, cell))
    unknown = sorted(name for name, direction in pins.items() if direction not in ("input", "output"))
    if unknown:
        fail("%s: pins of cell %s without input or output direction: %s" % (path, cell, " ".join(unknown[:10])))
    return pins


def write_wrapper(arguments):
    pins = liberty_pins(arguments.liberty, arguments.cell)
    ports = {}
    for name, direction in pins.items():
        bit = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bit:
            ports.setdefault(bit.group(1), [direction, []])[1].append(int(bit.group(2)))
        elif re.match(r"^\w+$", name):
            ports[name] = [direction, None]
        else:
            fail("pin name %s is neither a word nor a bus bit" % name)
    declarations = []
    connections = []
    for name in sorted(ports):
        direction, bits = ports[name]
        width = ""
        if bits is not None:
            if sorted(bits) != list(range(len(bits))):
                fail("bus %s has bits %s" % (name, sorted(bits)))
            width = "[%d:0] " % (len(bits) - 1)
        declarations.append("  %s wire %s%s" % (direction, width, name))
        connections.append("    .%s(%s)" % (name, name))
    with open(arguments.verilog, "w") as target:
        target.write("module %s (\n%s\n);\n" % (WRAPPER, ",\n".join(declarations)))
        target.write("  %s u_view (\n%s\n  );\nendmodule\n" % (arguments.cell, ",\n".join(connections)))
    print("%s: %d ports of %s" % (arguments.verilog, len(pins), arguments.cell))


def number(text):
    value = float(text)
    return None if math.isinf(value) else value


def read_timing(path):
    """Summary and ports of a session's report, every line read or an error."""
    summary = {}
    ports = {}
    columns = None
    ended = False
    if not os.path.isfile(path):
        fail("%s is missing, so its session did not finish" % path)
    with open(path) as source:
        for count, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if ended:
                fail("%s:%d: text after the end" % (path, count))
            if words[0] == "summary" and len(words) == 4 and words[1] in ("setup", "hold"):
                summary[words[1]] = (number(words[2]), float(words[3]))
            elif words[0] == "columns":
                columns = words[3:]
            elif words[0] == "port" and columns and len(words) == 3 + len(columns):
                ports[words[1]] = dict(direction=words[2], **{
                    column: number(value) for column, value in zip(columns, words[3:])})
            elif words == ["end"]:
                ended = True
            else:
                fail("%s:%d: cannot read: %s" % (path, count, line.strip()))
    if not ended:
        fail("%s has no end line, so the session stopped early" % path)
    if set(summary) != {"setup", "hold"}:
        fail("%s lacks the setup or hold summary" % path)
    if not ports:
        fail("%s lists no ports" % path)
    return summary, ports


def write_constraints(arguments):
    with open(arguments.sdc) as source:
        lines = source.read().splitlines()
    clock = re.search(r"^create_clock -name (\S+) -period ([\d.]+) ", "\n".join(lines), re.M)
    if not clock or len(re.findall(r"^create_clock ", "\n".join(lines), re.M)) != 1:
        fail("%s must hold exactly one create_clock" % arguments.sdc)
    name, period = clock.group(1), float(clock.group(2))
    uncertainty = {}
    for side in ("setup", "hold"):
        found = re.search(r"^set_clock_uncertainty -%s ([\d.]+) %s$" % (side, re.escape(name)), "\n".join(lines), re.M)
        uncertainty[side] = float(found.group(1)) if found else 0.0
    _, ports = read_timing(arguments.ports)

    kept = [line for line in lines
            if line.strip() and not line.startswith("#")
            and not line.startswith(("set_input_delay", "set_output_delay", "current_design"))]
    added = 0
    for port in sorted(ports):
        timing = ports[port]
        target = "[get_ports {%s}]" % port
        if timing["direction"] == "clock":
            continue
        if timing["direction"] == "input":
            late = [timing[key] for key in ("arrival_max_rise", "arrival_max_fall") if timing[key] is not None]
            early = [timing[key] for key in ("arrival_min_rise", "arrival_min_fall") if timing[key] is not None]
            if late:
                kept.append("set_input_delay %.6f -clock %s -max -add_delay %s" % (max(late), name, target))
            if early:
                kept.append("set_input_delay %.6f -clock %s -min -add_delay %s" % (min(early), name, target))
        else:
            late = [timing[key] for key in ("required_max_rise", "required_max_fall") if timing[key] is not None]
            early = [timing[key] for key in ("required_min_rise", "required_min_fall") if timing[key] is not None]
            if late:
                delay = period - uncertainty["setup"] - min(late)
                kept.append("set_output_delay %.6f -clock %s -max -add_delay %s" % (delay, name, target))
            if early:
                delay = uncertainty["hold"] - max(early)
                kept.append("set_output_delay %.6f -clock %s -min -add_delay %s" % (delay, name, target))
        added += bool(late) + bool(early)
    if not added:
        fail("%s gives no port a budget" % arguments.ports)
    with open(arguments.out, "w") as target:
        target.write("\n".join(kept) + "\n")
    print("%s: %d port budgets as numbers" % (arguments.out, added))


def show(value):
    return "untimed" if value is None else "%.4f" % value


def compare_ports(arguments):
    _, layout = read_timing(arguments.layout)
    _, view = read_timing(arguments.view)
    column = {"setup": "slack_max", "hold": "slack_min"}[arguments.check]
    faults = []
    if set(layout) != set(view):
        faults.append("ports differ: %d in the layout only, %d in the view only"
                      % (len(set(layout) - set(view)), len(set(view) - set(layout))))
    rows = []
    groups = {}
    view_only = []
    untimed = []
    clocks = [port for port in layout if layout[port]["direction"] == "clock"]
    if not clocks or any(view.get(port, {}).get("direction") != "clock" for port in clocks):
        faults.append("the clock ports differ: %s in the layout" % " ".join(clocks))
    for port in sorted(set(layout) & set(view) - set(clocks)):
        ours, theirs = layout[port][column], view[port][column]
        group = groups.setdefault(re.sub(r"\[\d+\]$", "", port), dict(ports=0, layout=None, view=None, worst=0.0))
        group["ports"] += 1
        if ours is None and theirs is None:
            untimed.append(port)
            continue
        if ours is None:
            view_only.append(port)
            rows.append((port, ours, theirs, None))
            continue
        if theirs is None:
            faults.append("%s: %s slack %.4f ns in the layout, untimed in the view" % (port, arguments.check, ours))
            rows.append((port, ours, theirs, None))
            continue
        difference = theirs - ours
        rows.append((port, ours, theirs, difference))
        group["layout"] = ours if group["layout"] is None else min(group["layout"], ours)
        group["view"] = theirs if group["view"] is None else min(group["view"], theirs)
        if abs(difference) > abs(group["worst"]):
            group["worst"] = difference
        if difference > arguments.optimism or -difference > arguments.pessimism:
            faults.append("%s: view %.4f, layout %.4f, difference %+.4f ns" % (port, theirs, ours, difference))
    compared = [row for row in rows if row[3] is not None]
    if not compared:
        faults.append("no port is timed in both the layout and the view")

    worst = max(compared, key=lambda row: abs(row[3])) if compared else None
    with open(arguments.report, "w") as target:
        target.write("%s\n" % arguments.title)
        target.write("%s slack at each port, read through the timing view and on the full layout,\n" % arguments.check)
        target.write("the view may stand %.3f ns above the layout and %.3f ns below it\n\n"
                     % (arguments.optimism, arguments.pessimism))
        target.write("%-24s %6s %12s %12s %12s\n" % ("port group", "ports", "layout", "view", "worst diff"))
        for name in sorted(groups):
            group = groups[name]
            target.write("%-24s %6d %12s %12s %12s\n" % (
                name, group["ports"], show(group["layout"]), show(group["view"]),
                "-" if group["layout"] is None else "%+.4f" % group["worst"]))
        target.write("\n%-28s %12s %12s %12s\n" % ("port", "layout", "view", "difference"))
        for port, ours, theirs, difference in rows:
            target.write("%-28s %12s %12s %12s\n" % (
                port, show(ours), show(theirs), "-" if difference is None else "%+.4f" % difference))
        target.write("\n%d ports compared, %d timed in the view only, %d untimed in both\n"
                     % (len(compared), len(view_only), len(untimed)))
        if view_only:
            target.write("timed in the view only: %s\n" % " ".join(view_only))
        if worst:
            target.write("worst difference %+.4f ns at %s\n" % (worst[3], worst[0]))
        target.write("FAIL\n  %s\n" % "\n  ".join(faults) if faults else "pass\n")
    print("%s: %d ports, worst difference %s ns%s" % (
        arguments.title, len(compared), "%+.4f" % worst[3] if worst else "none",
        ", FAIL" if faults else ", pass"))
    if faults:
        for fault in faults[:10]:
            print("  " + fault)
        sys.exit(1)


def compare_parasitics(arguments):
    handoff, _ = read_timing(arguments.handoff)
    signoff, _ = read_timing(arguments.signoff)
    faults = []
    lines = []
    for check in ("setup", "hold"):
        for index, what, tolerance in ((0, "worst slack", arguments.worst_tolerance),
                                       (1, "TNS", arguments.tns_tolerance)):
            ours, theirs = handoff[check][index], signoff[check][index]
            if ours is None or theirs is None:
                faults.append("%s %s is untimed" % (check, what))
                lines.append("%-6s %-12s %12s %12s %12s" % (check, what, show(ours), show(theirs), "-"))
                continue
            difference = ours - theirs
            lines.append("%-6s %-12s %12.4f %12.4f %+12.4f" % (check, what, ours, theirs, difference))
            if abs(difference) > tolerance:
                faults.append("%s %s: hand-off %.4f, sign-off %.4f, difference %+.4f ns, over %.3f"
                              % (check, what, ours, theirs, difference, tolerance))
    with open(arguments.report, "w") as target:
        target.write("%s\n" % arguments.title)
        target.write("tolerance %.3f ns on worst slack, %.3f ns on TNS\n\n"
                     % (arguments.worst_tolerance, arguments.tns_tolerance))
        target.write("%-6s %-12s %12s %12s %12s\n" % ("check", "", "hand-off", "sign-off", "difference"))
        target.write("\n".join(lines) + "\n")
        target.write("FAIL\n  %s\n" % "\n  ".join(faults) if faults else "pass\n")
    for line in lines:
        print("%s: %s" % (arguments.title, line))
    if faults:
        for fault in faults:
            print("  FAIL " + fault)
        sys.exit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser(
    "wrapper", help="a netlist with one instance of the view's cell, each pin on a port of its name")
command.add_argument("--liberty", required=True)
command.add_argument("--cell", required=True)
command.add_argument("--verilog", required=True)
command.set_defaults(run=write_wrapper)

command = commands.add_parser(
    "constraints", help="the level's constraints with the port budgets as plain numbers")
command.add_argument("--sdc", required=True, help="the level's constraints as the timer writes them")
command.add_argument("--ports", required=True, help="port timing of the full layout")
command.add_argument("--out", required=True)
command.set_defaults(run=write_constraints)

command = commands.add_parser(
    "ports", help="port slack through the view against that of the full layout")
command.add_argument("--layout", required=True)
command.add_argument("--view", required=True)
command.add_argument("--check", choices=("setup", "hold"), required=True)
command.add_argument("--optimism", type=float, required=True, help="most that the view's slack may exceed the layout's")
command.add_argument("--pessimism", type=float, required=True, help="most that it may fall short of it")
command.add_argument("--title", required=True)
command.add_argument("--report", required=True)
command.set_defaults(run=compare_ports)

command = commands.add_parser(
    "parasitics", help="worst slack and TNS on the hand-off parasitics against the sign-off's")
command.add_argument("--handoff", required=True)
command.add_argument("--signoff", required=True)
command.add_argument("--worst-tolerance", type=float, required=True)
command.add_argument("--tns-tolerance", type=float, required=True)
command.add_argument("--title", required=True)
command.add_argument("--report", required=True)
command.set_defaults(run=compare_parasitics)

arguments = parser.parse_args()
arguments.run(arguments)
