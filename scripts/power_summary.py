#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import CLASSES, checks, fail, summarize, text_table  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="sign-off, whole-run and run-window power of a level side by side")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off's instances.tsv")
    parser.add_argument("--whole", required=True, help="instances.tsv of the whole run")
    parser.add_argument("--window", required=True, help="instances.tsv of the run window")
    options = parser.parse_args()

    # one clock list for all three, so that the classes hold the same instances
    clocks = os.path.join(os.path.dirname(os.path.abspath(options.signoff)), "clocks.log")
    levels = [summarize(path, clock_file=clocks) for path in (options.signoff, options.whole, options.window)]
    for level in levels:
        good, lines = checks(level)
        if not good:
            fail(f"{level['path']} does not add up to its report:\n" + "\n".join(lines))
    signoff, whole, window = levels
    if sorted(row[0] for row in signoff["rows"]) != sorted(row[0] for row in whole["rows"]):
        fail(f"{options.whole} holds other instances than {options.signoff}")

    # changes of classes below a microwatt are noise
    def row(name, values):
        first, second, third = values
        against_signoff = 100 * (second - first) / first if abs(first) >= 1e-3 else "-"
        against_whole = 100 * (third - second) / second if abs(second) >= 1e-3 else "-"
        return [name, first, second, against_signoff, third, against_whole]

    rows = [row(kind, [level["classes"].get(kind, [0, 0.0, 0.0, 0.0, 0.0])[4] for level in levels])
            for kind in CLASSES if kind in signoff["classes"]]
    rows.append(row("own cells", [level["own"] for level in levels]))
    if signoff["partitions"]:
        rows.append(row("partitions", [level["inside"] for level in levels]))
        rows.append(row("level", [level["own"] + level["inside"] for level in levels]))
    heads = ["class", "sign-off mW", "whole run mW", "against sign-off %", "run words mW", "against whole run %"]
    lines = text_table(f"{options.level}: sign-off, whole run and run words", heads, rows)
    lines.append(f"sign-off report {signoff['report']}, power_mw {signoff['figures']['power_mw']:.4f} mW")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
