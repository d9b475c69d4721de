#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py: SLVT share of the standard cells in a DEF
# ==============================================================================

import argparse
import re
import sys

STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final DEF of the grade")
parser.add_argument("--limit", type=float, default=32.0, help="percent")
parser.add_argument("--macros", default="fakeram7_64x256,fakeregfile_32x46")
args = parser.parse_args()
macros = set(args.macros.split(","))


def fail(message):
    print(f"slvt_share: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Components section
# ------------------------------------------------------------------------------

try:
    with open(args.def_file) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")

section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"no COMPONENTS section in {args.def_file}")
declared = int(section.group(1))
statements = [s.strip() for s in section.group(2).split(";") if s.strip()]

# ------------------------------------------------------------------------------
# Count by class
# ------------------------------------------------------------------------------

counts = {"L": 0, "SL": 0, "R": 0}
physical = 0
macro_count = 0
unknown = []
for statement in statements:
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        fail(f"unparsed component: {statement[:80]}")
    master = words[2]
    if master in macros:
        macro_count += 1
    elif PHYSICAL.match(master):
        physical += 1
    elif STANDARD.search(master):
        counts[STANDARD.search(master).group(1)] += 1
    else:
        unknown.append(master)

if len(statements) != declared:
    fail(f"{len(statements)} components read, the header declares {declared}")
if unknown:
    fail(f"{len(unknown)} components of unknown masters, first {sorted(set(unknown))[:3]}")

cells = sum(counts.values())
if cells == 0:
    fail(f"no standard cells in {args.def_file}")

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

share = 100.0 * counts["SL"] / cells
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"read {args.def_file}: {declared} components, {physical} tap, fill and decap "
      f"and {macro_count} macros left out")
print(f"cells by threshold: LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}")
print(f"slvt_share: {verdict} {share:.1f} % SLVT of {cells} standard cells (limit {args.limit:g} %)")
print(f"FIGURE slvt_share_pct {share:.1f}")
sys.exit(0 if verdict == "PASS" else 1)
