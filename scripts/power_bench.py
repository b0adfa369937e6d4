#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="file list and dump bench of a netlist run of the locked testbench")
    parser.add_argument("--design", required=True, help="design description (designs/*.json)")
    parser.add_argument("--root", default=".", help="folder that the description's paths start from")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--dump", action="append", required=True, help="scope under the testbench, such as dut.u_ch0")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.design) as stream:
        design = json.load(stream)
    bench = design["bench"]
    runs = [words for words in bench["plusargs"] if f"+test={options.test}" in words.split()]
    if len(runs) != 1:
        sys.exit(f"power_bench: {options.design} holds {len(runs)} runs of the test {options.test}")
    period = design["clocks"][0]["period_ns"]

    # the level's netlists stand in for its own RTL
    sources = [path for path in bench["files"] if path not in design["files"]]
    folders = bench["inc"] + design.get("inc", [])
    root = os.path.abspath(options.root)
    for path in sources + folders:
        if not os.path.exists(os.path.join(root, path)):
            sys.exit(f"power_bench: {os.path.join(root, path)} is missing")
    for path in options.models + options.netlist:
        if not os.path.isfile(path):
            sys.exit(f"power_bench: {path} is missing")

    os.makedirs(options.out, exist_ok=True)
    module = os.path.join(options.out, "power_bench.sv")
    with open(module, "w") as stream:
        stream.write("`timescale 1ns/1ps\nmodule power_bench;\n")
        stream.write(f"  {bench['top']} bench ();\n\n")
        # nets of the level and the pins of its cells one level down
        stream.write("  initial begin\n")
        stream.write(f'    $dumpfile("{os.path.abspath(os.path.join(options.out, "run.vcd"))}");\n')
        for scope in options.dump:
            stream.write(f"    $dumpvars(2, bench.{scope});\n")
        stream.write("  end\n\n")
        stream.write('  final $display("power end %0.3f", $realtime);\n')
        stream.write("endmodule\n")

    lines = [f"-I {os.path.join(root, folder)}" for folder in dict.fromkeys(folders)]
    lines += [os.path.abspath(path) for path in options.models + options.netlist]
    lines += [os.path.join(root, path) for path in sources]
    lines += [os.path.abspath(module)]
    lines += runs[0].split() + [f"+period_ns={period}"]
    with open(os.path.join(options.out, "files.f"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "period_ns"), "w") as stream:
        stream.write(f"{period}\n")


if __name__ == "__main__":
    main()
