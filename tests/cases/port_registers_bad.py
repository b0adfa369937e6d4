#!/usr/bin/env python3

import argparse

parser = argparse.ArgumentParser(
    description="copy a SPEF with every resistance of the clock net at one register's clock pin scaled up")
parser.add_argument("--spef", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--register", required=True, help="instance whose clock net is scaled")
parser.add_argument("--pin", default="CLK", help="the register's clock pin")
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--sinks", help="file for the instances whose pins the scaled net reaches, one a line")
args = parser.parse_args()

lines = open(args.spef).read().splitlines(keepends=True)

# instance names in the name map carry the SPEF's escapes
names = {}
for line in lines:
    words = line.split()
    if line.startswith("*NAME_MAP"):
        continue
    if line.startswith("*D_NET"):
        break
    if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
        names[words[1].replace("\\", "")] = words[0]
if args.register not in names:
    raise SystemExit("%s: no instance %s in the name map" % (args.spef, args.register))
sink = "%s:%s" % (names[args.register], args.pin)

# the net whose connections hold the register's clock pin, and its resistances
output = []
net = section = None
nets = []
scaled = 0
sinks_of = {}
for line in lines:
    words = line.split()
    if words and words[0] == "*D_NET":
        net, section, sinks = words[1], None, []
    elif words and words[0] == "*END":
        net = None
    elif words and words[0] in ("*CONN", "*CAP", "*RES"):
        section = words[0]
    elif net and section == "*CONN" and words[:2] == ["*I", sink]:
        nets.append(net)
        sinks_of[net] = sinks
    elif net and section == "*CONN" and len(words) >= 2 and words[0] == "*I":
        sinks.append(words[1].rsplit(":", 1)[0])
    elif net and section == "*RES" and nets and nets[-1] == net and len(words) == 4:
        words[3] = "%.6g" % (float(words[3]) * args.factor)
        line = " ".join(words) + "\n"
        scaled += 1
    output.append(line)
if len(nets) != 1 or not scaled:
    raise SystemExit("%s: %s is on %d nets, %d resistances scaled" % (args.spef, sink, len(nets), scaled))
open(args.out, "w").writelines(output)
if args.sinks:
    instances = {index: name for name, index in names.items()}
    with open(args.sinks, "w") as stream:
        for index in sinks_of[nets[0]] + [names[args.register]]:
            stream.write(instances.get(index, index) + "\n")
print("%s: net %s at %s, %d resistances times %g" % (args.out, nets[0], args.register, scaled, args.factor))
