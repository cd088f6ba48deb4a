#!/usr/bin/env python3
"""List of the hand-off files"""

import hashlib
import os
import sys

# Name each delivered file with its size and digest
folder = sys.argv[1]
skip = ("logs", "model", "work")
count = 0
print(f"handoff: wrote these files into {folder}")
for root, folders, files in os.walk(folder):
    folders[:] = sorted(name for name in folders if name not in skip)
    for name in sorted(files):
        path = os.path.join(root, name)
        if name == "handoff.log":
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        print(f"  {os.path.relpath(path, folder):48s} {os.path.getsize(path):>11d} bytes  sha256 {digest.hexdigest()[:16]}")
        count += 1
if count == 0:
    sys.exit(f"handoff: error: {folder} holds no file")
print(f"handoff: {count} files; logs of each step in {os.path.join(folder, 'logs')}")
