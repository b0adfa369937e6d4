#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["flops", "SRAMs", "clock tree", "repair buffers", "hold and delay", "spare cells", "tie cells",
           "antenna and fill", "other logic"]
REPAIR = re.compile(r"(rebuffer|fanout|input|output|load_slew|split|wire|max_length|max_cap|max_slew)\d+$")
CLOCK = re.compile(r"(clkbuf|clkload|clkinv|leaf_trim)|\w*_clock$")
SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|sdfbb|dl[hl])")
# the timer's own total also holds the input ports' nets, which no instance carries: a few nW
TOLERANCE = 1e-5


def fail(message):
    sys.exit(f"power_table: {message}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = []
    names = set()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}:1: header {header}, expected {COLUMNS}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError(f"{len(fields)} fields")
                powers = [float(field) for field in fields[2:]]
                if not all(math.isfinite(power) for power in powers):
                    raise ValueError("a power that is not finite")
            except ValueError as error:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}' ({error})")
            if fields[0] in names:
                fail(f"{path}:{number}: instance {fields[0]} is listed twice")
            names.add(fields[0])
            rows.append((fields[0], fields[1], *powers))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as stream:
        report = json.load(stream)
    figures = report.get("figures", report)
    if "power_mw" not in figures:
        fail(f"{path}: no power_mw")
    return figures


def classify(name, cell, clocks):
    if cell.startswith("RM_"):
        return "SRAMs"
    if not cell.startswith("sg13g2_"):
        return "partition"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "antenna and fill"
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"sg13g2_tie(hi|lo)", cell):
        return "tie cells"
    if CLOCK.match(name) or "lgcp" in cell or name in clocks:
        return "clock tree"
    if SEQUENTIAL.match(cell):
        return "flops"
    if name.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold and delay"
    if REPAIR.match(name):
        return "repair buffers"
    return "other logic"


def unit_of(name, kind):
    if "." in name:
        return name.split(".")[0]
    return "(top level)" if kind == "flops" else "(flat)"


def register_of(name):
    base = name.split("$")[0]
    return "(flat)" if re.fullmatch(r"_\d+_", base) else re.sub(r"\[\d+\]$", "", base)


def add(groups, key, row):
    entry = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += row[index + 2] * 1e3


# sums by class, unit and register, and each partition's power from its own report
def summarize(path, report=None, clock_file=None):
    rows = read_table(path)
    folder = os.path.dirname(os.path.abspath(path))
    report = report or os.path.join(os.path.dirname(folder), "report.json")
    clock_file = clock_file or os.path.join(folder, "clocks.log")
    level = {"path": path, "report": report, "figures": read_figures(report), "clock_file": None,
             "classes": {}, "units": {}, "registers": {}, "partitions": [], "rows": rows}
    clocks = set()
    if os.path.isfile(clock_file):
        level["clock_file"] = clock_file
        with open(clock_file) as stream:
            lines = [line.split() for line in stream]
        clocks = {words[-1] for words in lines if len(words) == 1 or words[:2] == ["GROUP", "clock"]}
    for row in rows:
        kind = classify(row[0], row[1], clocks)
        if kind == "partition":
            if any(power != 0.0 for power in row[2:]):
                fail(f"partition {row[0]} ({row[1]}) carries power in {path}, which would count twice")
            own = read_figures(os.path.join(os.path.dirname(os.path.dirname(folder)), row[1], "report.json"))
            level["partitions"].append([row[0], row[1], own["power_mw"]])
            continue
        add(level["classes"], kind, row)
        add(level["units"].setdefault(unit_of(row[0], kind), {}), kind == "flops", row)
        if kind == "flops":
            add(level["registers"], register_of(row[0]), row)
    level["own"] = sum(entry[4] for entry in level["classes"].values())
    level["inside"] = sum(row[2] for row in level["partitions"])
    return level


# a sign-off report adds the partitions' power to power_mw, beyond its internal, switching
# and leakage sums
def checks(level):
    figures, rows, lines = level["figures"], level["rows"], []
    expected = figures["power_mw"]
    parts = sum(figures.get(f"{part}_power_mw", 0.0) for part in ["internal", "switching", "leakage"])
    counted = bool(level["partitions"]) and abs(expected - parts) > TOLERANCE * max(1.0, expected)

    def check(label, found, wanted, tolerance=TOLERANCE):
        good = abs(found - wanted) <= tolerance * max(1.0, abs(wanted))
        lines.append(f"check {label}: {found:.6f} mW against {wanted:.6f} mW, {'equal' if good else 'DIFFERENT'}")
        return good

    good = check("classes against the sum of total_w", level["own"], sum(row[5] for row in rows) * 1e3, 1e-9)
    inside = level["inside"] if counted else 0.0
    label = "own cells plus partitions" if counted else "sum of total_w"
    good &= check(f"{label} against the report's power_mw", level["own"] + inside, expected)
    for index, part in enumerate(["internal", "switching", "leakage"]):
        if f"{part}_power_mw" in figures:
            found = sum(row[index + 2] for row in rows) * 1e3
            good &= check(f"sum of {part}_w", found, figures[f"{part}_power_mw"])
    if "macro_power_mw" in figures:
        sram = level["classes"].get("SRAMs", [0, 0.0, 0.0, 0.0, 0.0])[4]
        good &= check("SRAMs and counted partitions against macro_power_mw", sram + inside, figures["macro_power_mw"])
    return good, lines


def text_table(title, heads, rows):
    cells = [heads] + [[str(value) if isinstance(value, (int, str)) else f"{value:.3f}".replace("-0.000", "0.000")
                        for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths)))
    return [title, "", rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description="power of a level by cell class, unit and register")
    parser.add_argument("table", help="per-instance power (instances.tsv)")
    parser.add_argument("--report", help="report with power_mw; default report.json beside power/")
    parser.add_argument("--clocks", help="clock instances, one a line or as 'GROUP clock NAME'; "
                                         "default clocks.log beside the table, where present")
    parser.add_argument("--title", help="heading of the output")
    parser.add_argument("--csv", help="also write the tables as CSV to this file")
    options = parser.parse_args()
    if options.clocks and not os.path.isfile(options.clocks):
        fail(f"no file {options.clocks}")

    level = summarize(options.table, options.report, options.clocks)
    classes, total = level["classes"], level["own"]
    title = options.title or options.table
    lines = [title, "=" * len(title), ""]
    class_rows = [[kind, *classes[kind], 100 * classes[kind][4] / total] for kind in CLASSES if kind in classes]
    class_rows.append(["total", sum(row[1] for row in class_rows),
                       *[sum(row[index] for row in class_rows) for index in range(2, 6)], 100.0])
    lines += text_table("Cell classes", ["class", "cells", "internal mW", "switching mW", "leakage mW",
                                         "total mW", "share %"], class_rows)
    unit_rows = []
    for unit, parts in level["units"].items():
        flops, others = parts.get(True, [0, 0.0, 0.0, 0.0, 0.0]), parts.get(False, [0, 0.0, 0.0, 0.0, 0.0])
        unit_rows.append([unit, flops[0], flops[4], others[0], others[4], flops[4] + others[4]])
    unit_rows.sort(key=lambda row: -row[5])
    lines += text_table("Units", ["unit", "flops", "flops mW", "other cells", "other mW", "total mW"], unit_rows)
    register_rows = [[register, entry[0], entry[4], entry[4] / entry[0] * 1e3]
                     for register, entry in sorted(level["registers"].items(), key=lambda item: -item[1][4])]
    lines += text_table("Flops by register", ["register", "bits", "total mW", "uW per bit"], register_rows)
    if level["partitions"]:
        lines += text_table("Partitions, each from its own report", ["instance", "cell", "power mW"],
                            level["partitions"])
        lines.append(f"own cells {total:.4f} mW, partitions {level['inside']:.4f} mW, "
                     f"level {total + level['inside']:.4f} mW")

    good, results = checks(level)
    lines += results + [f"report {level['report']}"]
    if level["clock_file"]:
        lines.append(f"clock instances also taken from {level['clock_file']}")
    print("\n".join(lines))

    if options.csv:
        with open(options.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["table", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            units = {f"{unit} {'flops' if flops else 'other'}": entry
                     for unit, parts in level["units"].items() for flops, entry in parts.items()}
            for name, table in (("class", classes), ("unit", units), ("register", level["registers"])):
                for key, entry in table.items():
                    writer.writerow([name, key, entry[0], *(f"{value:.9g}" for value in entry[1:])])
            for name, cell, power in level["partitions"]:
                writer.writerow(["partition", name, 1, "", "", "", f"{power:.9g}"])
    if not good:
        fail("the table does not add up to the report")


if __name__ == "__main__":
    main()
