#!/bin/bash
# equiv/check.sh REVISION_FOLDER FOLDER, exit 0 proved, 1 a counterexample, 2 no answer or no run
set -uo pipefail

revision=$1
folder=$2
reference=equiv/release_1_3

verdict() {
    echo "equivalence of $revision with release 1.3: $1"
    exit "${2:-2}"
}

for tool in yosys sby yosys-abc; do
    command -v $tool > /dev/null || verdict "$tool not found"
done

# partition files by name, each side reading them from its own folder
names=$(python3 - <<'PY'
import json, os, sys
design = json.load(open("designs/epe_channel.json"))
folders = {os.path.dirname(path) for path in design["files"]} | set(design["inc"])
if len(folders) != 1:
    sys.exit(f"files and include folders are not one folder: {sorted(folders)}")
print(" ".join(os.path.basename(path) for path in design["files"]))
PY
) || verdict "file list unreadable"

for name in $names epe_config.vh; do
    [ -f "$reference/$name" ] || verdict "$reference/$name missing"
    [ -f "$revision/$name" ] || verdict "$revision/$name missing"
done

rm -rf "$folder"
mkdir -p "$folder"
start=$SECONDS

yosys -q -l "$folder/miter.log" -y equiv/miter.py -- "$folder/miter.il" "$reference" "$revision" $names \
    > "$folder/miter.out" 2>&1 || { tail -5 "$folder/miter.out"; verdict "miter not built"; }
grep -E "register bits|SRAM macros" "$folder/miter.out"

cp equiv/channel.sby "$folder/"
status=0
(cd "$folder" && sby -f channel.sby > sby.log 2>&1) || status=$?
grep -E "summary: (engine|counterexample|  failed)" "$folder/sby.log" | sed 's/^.*summary: */  /'
seconds=$((SECONDS - start))

case $status in
    0)
        verdict "proved for every input sequence from reset (PDR, $seconds s)" 0 ;;
    2)
        verdict "NOT EQUIVALENT, counterexample in $folder/channel/engine_0/trace.vcd ($seconds s)" 1 ;;
    4)
        verdict "undecided, the engine gave no answer ($seconds s)" ;;
    8)
        verdict "undecided, time-out after $seconds s" ;;
    *)
        tail -20 "$folder/sby.log"
        verdict "the prover failed (sby exit $status)" ;;
esac
