#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True, help="PIN, or PIN[INDEX] of a bus pin")
    args = parser.parse_args()

    text = open(args.netlist).read()
    name = re.escape(args.instance)
    match = re.search(rf"(?:\\{name}|\b{name})\s+\(", text)
    if not match:
        sys.exit(f"no instance {args.instance} in {args.netlist}")
    end = text.index(";", match.end())
    statement = text[match.start():end]

    pin, _, index = args.pin.partition("[")
    connection = re.search(rf"\.{re.escape(pin)}\s*\(\s*(\{{.*?\}}|[^()]*?)\s*\)", statement, re.S)
    if not connection:
        sys.exit(f"{args.instance} has no pin {pin}")
    value = connection.group(1)
    if index:
        bits = [bit.strip() for bit in value.strip("{}").split(",")]
        position = len(bits) - 1 - int(index.rstrip("]"))
        old = bits[position]
        bits[position] = "1'b0"
        value = "{" + ", ".join(bits) + "}"
    else:
        old = value
        value = "1'b0"
    changed = statement[:connection.start(1)] + value + statement[connection.end(1):]
    open(args.output, "w").write(text[:match.start()] + changed + text[end:])
    print(f"{args.instance}/{args.pin}: {old} -> 1'b0 in {args.output}")


if __name__ == "__main__":
    main()
