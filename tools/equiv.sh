#!/bin/bash
# tools/equiv.sh LEVEL NETLIST SYNTHESIS_FOLDER FOLDER
set -euo pipefail

level=$1
netlist=$2
synthesis=$3
folder=$4

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$folder"
work=$(readlink -f "$folder")
rm -rf "$work/in" "$work/passed"
mkdir -p "$work/in"

# the slow views of the kit; the cells' comes first and the SRAMs become boxes
libraries=$(echo 'source flow/common/kit.tcl; puts [kit_libs slow]' | tclsh)
listed=$(for library in $libraries; do printf "'%s', " "$(readlink -f $library)"; done)
files=${RTL_FILES:-$(python3 -c "import json,sys; print(' '.join(json.load(open('designs/$level.json'))['files']))")}

# reference from the RTL, without the scan outputs
gatesyn ref --top "$level" $(printf -- '--lib %s ' $libraries) -I rtl --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# the netlist's copy, with scan_out as an inner wire
python3 - "$netlist" "$work/in/net.v" "$level" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not head:
    sys.exit("no module %s in %s" % (top, source))
ports = [p.strip() for p in head.group(1).split(",")]
kept = [p for p in ports if p != "scan_out"]
if len(kept) == len(ports):
    sys.exit("no port scan_out in %s" % source)
text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("scan_out declared %d times in %s" % (count, source))
open(target, "w").write(text)
PY

cp -r "$synthesis/stages" "$work/in/stages"
sed -e "s|TOP|$level|g" -e "s|LIBERTIES|${listed%, }|" -e "s|THREADS|${THREADS:-8}|" \
    tools/equiv_job.yaml > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
    echo "equivalence of $netlist: not proved (eqcheck exit $status)"
    exit 1
fi
echo "equivalence of $netlist: proved"
touch passed
