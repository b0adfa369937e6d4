#!/usr/bin/env python3
# handoff_manifest.py FOLDER FILE...
# size and sha256 of every file under FOLDER into FOLDER/MANIFEST.txt; each FILE,
# relative to FOLDER, must be there and not empty, and nothing else may be
import hashlib
import os
import sys

folder = sys.argv[1]
expected = set(sys.argv[2:])
if not expected:
    sys.exit("no expected files given")

found = set()
for root, _, names in os.walk(folder):
    for name in names:
        path = os.path.relpath(os.path.join(root, name), folder)
        if path != "MANIFEST.txt":
            found.add(path)

faults = ["missing: %s" % path for path in sorted(expected - found)]
faults += ["not expected: %s" % path for path in sorted(found - expected)]
faults += ["empty: %s" % path for path in sorted(expected & found)
           if os.path.getsize(os.path.join(folder, path)) == 0]
if faults:
    sys.exit("%s:\n  %s" % (folder, "\n  ".join(faults)))

lines = []
for path in sorted(found):
    digest = hashlib.sha256()
    with open(os.path.join(folder, path), "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    lines.append("%s %12d %s\n" % (digest.hexdigest(), os.path.getsize(os.path.join(folder, path)), path))

with open(os.path.join(folder, "MANIFEST.txt"), "w") as target:
    target.write("# sha256 size path\n")
    target.writelines(lines)
print("%s/MANIFEST.txt: %d files" % (folder, len(lines)))
