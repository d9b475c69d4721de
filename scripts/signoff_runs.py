#!/usr/bin/env python3
# ==============================================================================
# signoff_runs.py: run and commit columns of the sign-off record
# ==============================================================================
#
# A sign-off run with --record writes runs/signoff.csv with the columns name,
# figure and value. This script adds the run and commit of each row. The rows
# of the levels named with --names take the run given, and only where they are
# that run's own figures: the record must be as sign-off left it (three
# columns), each named level's report.json must come from a run that recorded
# (its record check not applicable), and each of its rows must hold the value
# of that report, as sign-off writes it (six significant digits). The other
# rows keep the run and commit of the record before the run.

import argparse
import csv
import io
import json
import math
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("record", help="sign-off record, as sign-off's --record leaves it (runs/signoff.csv)")
parser.add_argument("--run", required=True, help="run that recorded the levels given, such as r40")
parser.add_argument("--commit", required=True, help="commit of that run's build")
parser.add_argument("--names", nargs="+", required=True, help="configurations that the run recorded")
parser.add_argument("--reports", default="build/signoff",
                    help="folder with the run's NAME/report.json for each name (default: build/signoff)")
parser.add_argument("--previous", help="the record before the run (default: the committed one)")
args = parser.parse_args()


def fail(message):
    print(f"signoff_runs: FAIL {message}")
    sys.exit(1)


def rows(text, source):
    table = list(csv.DictReader(io.StringIO(text)))
    if table and not {"name", "figure", "value"} <= set(table[0]):
        fail(f"{source} has no name, figure and value columns")
    return table


try:
    with open(args.record) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.record}: {error.strerror}")
record = rows(text, args.record)
if not record:
    fail(f"{args.record} holds no figure")
columns = next(csv.reader(io.StringIO(text)))
if columns != ["name", "figure", "value"]:
    fail(f"{args.record} has the columns {','.join(columns)}, not name,figure,value as a sign-off run "
         f"with --record leaves it, so its rows are not known to be {args.run}'s")

# ------------------------------------------------------------------------------
# The named levels' rows against their reports
# ------------------------------------------------------------------------------

for name in args.names:
    path = Path(args.reports) / name / "report.json"
    try:
        report = json.loads(path.read_text())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if report.get("name") != name:
        fail(f"{path} is the report of {report.get('name')!r}, not of {name}")
    recorded = report.get("checks", {}).get("record", {}).get("status")
    if recorded != "n/a":
        fail(f"{path} is not from a run with --record: its record check is {recorded or 'missing'}")
    figures = report.get("figures", {})
    level = [row for row in record if row["name"] == name]
    if not level:
        fail(f"{args.record} has no figure of {name}")
    for row in level:
        figure = figures.get(row["figure"])
        if not isinstance(figure, (int, float)):
            fail(f"{name} {row['figure']}: in {args.record}, not in {path}")
        try:
            value = float(row["value"])
        except ValueError:
            fail(f"{name} {row['figure']}: '{row['value']}' is not a number")
        if not math.isclose(value, float(f"{figure:.6g}"), rel_tol=1e-9, abs_tol=0.0):
            fail(f"{name} {row['figure']}: {row['value']} in {args.record}, {figure:.6g} in {path}")

# ------------------------------------------------------------------------------
# Run and commit of every row
# ------------------------------------------------------------------------------

# Sign-off rewrites the whole file with its own three columns, so the run and
# commit of the rows that this run left alone come from the record before it.
if args.previous:
    try:
        with open(args.previous) as handle:
            before = handle.read()
    except OSError as error:
        fail(f"cannot read {args.previous}: {error.strerror}")
else:
    shown = subprocess.run(["git", "show", f"HEAD:{args.record}"], capture_output=True, text=True)
    if shown.returncode != 0:
        fail(f"no committed {args.record}: {shown.stderr.strip()}")
    before = shown.stdout
earlier = {(row["name"], row["figure"]): (row.get("run") or "", row.get("commit") or "")
           for row in rows(before, "the record before the run")}

unknown = []
for row in record:
    if row["name"] in args.names:
        row["run"], row["commit"] = args.run, args.commit
    else:
        row["run"], row["commit"] = earlier.get((row["name"], row["figure"]), ("", ""))
        if not row["run"]:
            unknown.append(f"{row['name']} {row['figure']}")
if unknown:
    fail(f"no run known for {len(unknown)} rows, first {unknown[0]}")

with open(args.record, "w", newline="") as handle:
    writer = csv.DictWriter(handle, ["name", "figure", "value", "run", "commit"], lineterminator="\n")
    writer.writeheader()
    writer.writerows({key: row[key] for key in ("name", "figure", "value", "run", "commit")} for row in record)
names = sorted({row["name"] for row in record})
print(f"signoff_runs: PASS {len(record)} rows of {' '.join(names)}, "
      f"{sum(row['name'] in args.names for row in record)} from {args.run} at {args.commit}, "
      f"each equal to its report in {args.reports}")
