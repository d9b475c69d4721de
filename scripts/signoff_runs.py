#!/usr/bin/env python3
# ==============================================================================
# signoff_runs.py: run and commit columns of the sign-off record
# ==============================================================================

import argparse
import csv
import io
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("record", help="sign-off record, as sign-off's --record leaves it (runs/signoff.csv)")
parser.add_argument("--run", required=True, help="run that recorded the levels given, such as r40")
parser.add_argument("--commit", required=True, help="commit of that run's build")
parser.add_argument("--names", nargs="+", required=True, help="configurations that the run recorded")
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
        record = rows(handle.read(), args.record)
except OSError as error:
    fail(f"cannot read {args.record}: {error.strerror}")
if not record:
    fail(f"{args.record} holds no figure")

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
missing = [name for name in args.names if not any(row["name"] == name for row in record)]
if missing:
    fail(f"{args.record} has no figure of {' '.join(missing)}")
if unknown:
    fail(f"no run known for {len(unknown)} rows, first {unknown[0]}")

with open(args.record, "w", newline="") as handle:
    writer = csv.DictWriter(handle, ["name", "figure", "value", "run", "commit"], lineterminator="\n")
    writer.writeheader()
    writer.writerows({key: row[key] for key in ("name", "figure", "value", "run", "commit")} for row in record)
names = sorted({row["name"] for row in record})
print(f"signoff_runs: PASS {len(record)} rows of {' '.join(names)}, "
      f"{sum(row['name'] in args.names for row in record)} from {args.run} at {args.commit}")
