#!/usr/bin/env python3
"""Check that a patch only adds lines to the named folders."""

import re
import sys

if len(sys.argv) < 3:
    print("usage: check_patch_adds.py PATCH FOLDER...")
    sys.exit(2)
patch, folders = sys.argv[1], sys.argv[2:]

# Walk the hunks of every file under the folders
current = None
added = {}
removed = []
with open(patch) as stream:
    for number, line in enumerate(stream, 1):
        match = re.match(r"^diff --git a/(\S+) b/(\S+)$", line)
        if match:
            current = match.group(2)
            continue
        if current is None or line.startswith(("---", "+++")):
            continue
        if not any(current.startswith(folder.rstrip("/") + "/") for folder in folders):
            continue
        if line.startswith("-"):
            removed.append(f"{current}, patch line {number}: {line.rstrip()}")
        elif line.startswith("+"):
            added[current] = added.get(current, 0) + 1

# Report
for name in sorted(added):
    print(f"patch-adds: {name} gains {added[name]} lines")
if not added:
    print(f"patch-adds: FAIL, {patch} changes nothing under {' '.join(folders)}")
    sys.exit(1)
if removed:
    for entry in removed:
        print(f"patch-adds: removed or changed line in {entry}")
    print(f"patch-adds: FAIL, {len(removed)} lines under {' '.join(folders)} are removed or changed")
    sys.exit(1)
print(f"patch-adds: PASS, lines under {' '.join(folders)} are only added")
