#!/usr/bin/env python3
# ==============================================================================
# compare_designs.py: grade design files equal but for clock periods
# ==============================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="design file of the reference grade (design.json)")
parser.add_argument("other", help="design file of the other grade")
parser.add_argument("--sdc", default="constraints/vcp_func.sdc", help="functional constraints with the grade table")
parser.add_argument("--grades", nargs=2, default=["vcp", "vcp_1g25"], help="grades of the two files")
args = parser.parse_args()

# Keys of a clock entry that may differ between grades
PERIOD_KEYS = {"period_ns", "target_ns"}


def fail(message):
    print(f"compare_designs: FAIL {message}")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")


def differences(mine, theirs, path=""):
    if isinstance(mine, dict) and isinstance(theirs, dict):
        for key in sorted(set(mine) | set(theirs)):
            where = f"{path}.{key}" if path else key
            if key not in mine or key not in theirs:
                yield f"{where} only in {'the reference' if key in mine else 'the other'}"
            else:
                yield from differences(mine[key], theirs[key], where)
    elif isinstance(mine, list) and isinstance(theirs, list):
        if len(mine) != len(theirs):
            yield f"{path} has {len(mine)} entries against {len(theirs)}"
        for index, (first, second) in enumerate(zip(mine, theirs)):
            yield from differences(first, second, f"{path}[{index}]")
    elif mine != theirs or type(mine) is not type(theirs):
        yield f"{path} is {json.dumps(mine)} against {json.dumps(theirs)}"


reference = load(args.reference)
other = load(args.other)

# ------------------------------------------------------------------------------
# Everything but the clock periods
# ------------------------------------------------------------------------------

def clocks(design, path):
    entries = design.get("clocks")
    if not isinstance(entries, list) or not entries:
        fail(f"{path} has no clock list")
    for entry in entries:
        if not isinstance(entry, dict) or "port" not in entry or not PERIOD_KEYS <= set(entry):
            fail(f"{path} has a clock without port, period_ns and target_ns: {json.dumps(entry)}")
    return {entry["port"]: entry for entry in entries}


reference_clocks = clocks(reference, args.reference)
other_clocks = clocks(other, args.other)


def without_periods(design):
    return {**design, "clocks": [{key: value for key, value in entry.items() if key not in PERIOD_KEYS}
                                 for entry in design["clocks"]]}


found = list(differences(without_periods(reference), without_periods(other)))
for line in found:
    print(f"differs: {line}")

# ------------------------------------------------------------------------------
# Periods against the grade table of the constraints
# ------------------------------------------------------------------------------

# axi_clk is clk divided by two, and each clock's target is its period
try:
    with open(args.sdc) as handle:
        sdc = handle.read()
except OSError as error:
    fail(f"cannot read {args.sdc}: {error.strerror}")
periods = {}
for grade, path, entries in zip(args.grades, (args.reference, args.other), (reference_clocks, other_clocks)):
    row = re.search(rf"^\s*{re.escape(grade)}\s+\{{\s*(\d+)\s", sdc, re.M)
    if not row:
        fail(f"{args.sdc} gives no clk period for the grade {grade}")
    clk_ps = int(row.group(1))
    if "clk" not in entries or "axi_clk" not in entries:
        fail(f"{path} does not list both clk and axi_clk")
    clk, axi = entries["clk"], entries["axi_clk"]
    expected = {"clk": clk_ps / 1000, "axi_clk": 2 * clk_ps / 1000}
    for port, entry in (("clk", clk), ("axi_clk", axi)):
        for key in sorted(PERIOD_KEYS):
            if abs(entry[key] - expected[port]) > 1e-9:
                found.append(f"{path} {port} {key} {entry[key]} ns, not {expected[port]:g} ns of grade {grade}")
                print(f"differs: {found[-1]}")
    periods[grade] = f"{clk['period_ns']:g}/{axi['period_ns']:g} ns"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

if found:
    fail(f"{args.other} against {args.reference}: {len(found)} differences beyond the clock periods, "
         f"first: {found[0]}")
print(f"compare_designs: PASS {args.other} equals {args.reference} but for the clock periods "
      f"(clk/axi_clk {' against '.join(f'{periods[grade]} ({grade})' for grade in args.grades)}), "
      f"which match {args.sdc}")
