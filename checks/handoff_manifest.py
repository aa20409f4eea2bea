#!/usr/bin/env python3
"""Hand-off manifest"""

import hashlib
import json
import os
import subprocess
import sys

# The build records no commit, so the commit named on the command line is held to the sources that
# each sign-off run hashed: every one of them must read the same in that commit.


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


root, folder, commit = sys.argv[1:4]
reports = sys.argv[4:]

# Resolve the commit
result = subprocess.run(["git", "-C", root, "rev-parse", "--verify", f"{commit}^{{commit}}"],
                        capture_output=True, text=True)
if result.returncode:
    fail(f"{commit} is not a commit of {root}")
full_commit = result.stdout.strip()

# Compare the sign-off runs' sources with the commit
for report in reports:
    if not os.path.isfile(report):
        fail(f"{report} is missing")
    with open(report) as handle:
        inputs = json.load(handle).get("inputs")
    if not inputs:
        fail(f"{report} lists no inputs")
    sources = 0
    for path, expected in sorted(inputs.items()):
        if path.startswith("build/"):
            continue
        shown = subprocess.run(["git", "-C", root, "show", f"{full_commit}:{path}"], capture_output=True)
        if shown.returncode:
            fail(f"{path}, read by {report}, is not in commit {commit}")
        if hashlib.sha256(shown.stdout).hexdigest() != expected:
            fail(f"{path} differs between {report} and commit {commit}")
        sources += 1
    print(f"handoff: {sources} sources of {report} match commit {full_commit[:12]}")

# List every file
entries = []
for directory, _, names in os.walk(folder):
    for name in names:
        path = os.path.join(directory, name)
        relative = os.path.relpath(path, folder)
        if relative == "MANIFEST":
            continue
        entries.append((relative, os.path.getsize(path), digest(path)))
entries.sort()
with open(os.path.join(folder, "MANIFEST"), "w") as handle:
    handle.write(f"wagga_sb hand-off views of commit {full_commit}\n")
    handle.write("written by make handoff from the final databases and the sign-off outputs\n\n")
    handle.write(f"{'bytes':>12}  {'sha256':<64}  file\n")
    for relative, size, value in entries:
        handle.write(f"{size:>12}  {value}  {relative}\n")
print(f"handoff: MANIFEST lists {len(entries)} files, {sum(size for _, size, _ in entries)} bytes")
