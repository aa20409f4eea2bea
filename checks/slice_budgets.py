#!/usr/bin/env python3
"""Flat slack at the slice budgets"""

import os
import re
import sys

# The groups of the slice budget table, in its order
GROUPS = [
    ("arr_valid, arr_hdr", "in", ["arr_valid", "arr_hdr"]),
    ("arr_credit", "out", ["arr_credit"]),
    ("iss_valid, iss_req, iss_plane, iss_row", "out", ["iss_valid", "iss_req", "iss_plane", "iss_row"]),
    ("iss_credit", "in", ["iss_credit"]),
    ("cmt_valid, cmt_tag, cmt_outstanding", "in", ["cmt_valid", "cmt_tag", "cmt_outstanding"]),
    ("rsp_valid, rsp_plane, rsp_data, rsp_write, rsp_row", "out",
     ["rsp_valid", "rsp_plane", "rsp_data", "rsp_write", "rsp_row"]),
    ("rsp_credit", "in", ["rsp_credit"]),
    ("cfg_valid, cfg_write, cfg_addr, cfg_wdata", "in", ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata"]),
    ("cfg_rvalid, cfg_rdata", "out", ["cfg_rvalid", "cfg_rdata"]),
    ("rst_n", "in", ["rst_n"]),
    ("scan_in", "in", ["scan_in"]),
    ("scan_out", "out", ["scan_out"]),
]
# scan_en is held by case analysis in both modes, so no path through it is timed
CONSTANT = {"scan_en"}
SESSIONS = ["slow-func", "slow-shift", "fast-func", "fast-shift"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read one session's table: setup of the four slices, then hold of the four
def read_session(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing; run check-flat-timing first")
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("slack through each slice pin"):
        fail(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 9:
            fail(f"{path}:{number}: cannot read '{line}'")
        values = []
        for word in words[1:]:
            if word == "none":
                values.append(None)
            else:
                try:
                    values.append(float(word))
                except ValueError:
                    fail(f"{path}:{number}: cannot read '{word}'")
        rows[words[0]] = values
    if not rows:
        fail(f"{path}: no pin")
    return rows


folder = sys.argv[1]
output = sys.argv[2]
owner = {}
for label, _, bases in GROUPS:
    for base in bases:
        owner[base] = label

# Collect the worst slack of each group in each session
result = {label: {} for label, _, _ in GROUPS}
pins = {label: set() for label, _, _ in GROUPS}
for session in SESSIONS:
    rows = read_session(os.path.join(folder, session, "slice_pins.txt"))
    print(f"slice budgets: {session}, {len(rows)} slice pins read")
    for port, values in rows.items():
        base = re.sub(r"\[\d+\]$", "", port)
        if base in CONSTANT:
            continue
        if base not in owner:
            fail(f"{session}: slice pin {port} belongs to no budget group")
        label = owner[base]
        pins[label].add(port)
        for side, part in (("setup", values[:4]), ("hold", values[4:])):
            key = (session, side)
            for index, slack in enumerate(part):
                if slack is not None and (key not in result[label] or slack < result[label][key][0]):
                    result[label][key] = (slack, f"u_slice{index}/{port}")

# Judge each group: setup in the functional mode, hold in both modes
lines = []
header = f"{'group':<52} {'setup SS':>9} {'setup FF':>9} {'hold SS':>9} {'hold FF':>9}  worst pins"
lines.append("worst flat slack through each slice pin group, over the four slices (ps)")
lines.append(header)
verdict = "PASS"
for label, _, _ in GROUPS:
    if not pins[label]:
        fail(f"no slice pin of group {label} in the flat timing")
    cells = []
    names = []
    for corner in ("slow", "fast"):
        entry = result[label].get((f"{corner}-func", "setup"))
        if label.startswith("scan_"):
            entry = result[label].get((f"{corner}-shift", "setup"))
        cells.append(entry)
    for corner in ("slow", "fast"):
        entries = [result[label].get((f"{corner}-{mode}", "hold")) for mode in ("func", "shift")]
        entries = [entry for entry in entries if entry is not None]
        cells.append(min(entries) if entries else None)
    text = []
    for entry in cells:
        if entry is None:
            verdict = "FAIL"
            text.append(f"{'none':>9}")
        else:
            if entry[0] < 0:
                verdict = "FAIL"
            text.append(f"{entry[0]:9.1f}")
            if entry[1] not in names:
                names.append(entry[1])
    lines.append(f"{label:<52} {' '.join(text)}  {' '.join(names)}")
lines.append(f"slice budgets: {verdict}")
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict == "PASS" else 1)
