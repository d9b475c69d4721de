#!/usr/bin/env python3
# ==============================================================================
# check_routed.py: macros, routed nets and slack of the final layout
# ==============================================================================

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="final layout (9_final.def)")
parser.add_argument("finish_log", help="log of the finish stage, with its slack lines")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
parser.add_argument("--pending", default="signoff/pending", help="list of open items")
parser.add_argument("--level", required=True, help="level, as named in the pending list")
args = parser.parse_args()

SCENES = ["slow", "fast", "shift slow", "shift fast"]
LEGAL_ORIENTS = {"N", "FN", "S", "FS"}


def stop(message):
    print(f"routed: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Macro sizes
# ------------------------------------------------------------------------------

sizes = {}
for path in args.lef:
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", read(path), re.M | re.S):
        sizes[name] = (float(width), float(height))
if not sizes:
    stop(f"no macro size in {' '.join(args.lef)}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

units = None
outline = []
macros = []
nets = 0
unrouted = []

section = None
statement = []
with open(args.def_file) as handle:
    for line in handle:
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
            elif re.match(r"(COMPONENTS|NETS) \d+", text):
                section = text.split()[0]
            continue
        if text == f"END {section}":
            section = None
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        body = " ".join(statement)
        statement = []

        # A component: - NAME MASTER + STATUS ( X Y ) ORIENT
        if section == "COMPONENTS":
            fields = body.split()
            if len(fields) > 2 and fields[2] in sizes:
                placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                macros.append((fields[1], fields[2], placement))
            continue

        # A net: its connections come before the first keyword
        header = body.split(" + ")[0]
        if re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        pins = re.findall(r"\(\s*\S+\s+\S+\s*\)", header)
        if len(pins) < 2:
            continue
        nets += 1
        if not re.search(r"\+ (ROUTED|FIXED|COVER) ", body):
            unrouted.append(header.split()[1])

if units is None or len(outline) < 2:
    stop(f"{args.def_file} has no units or outline")
if section is not None:
    stop(f"{args.def_file} ends inside its {section} section")
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

results = []

# ------------------------------------------------------------------------------
# Macros: placed, not rotated, inside the outline, apart
# ------------------------------------------------------------------------------


def inside(x, y):
    crossings = 0
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and min(ay, by) <= y < max(ay, by) and x < ax:
            crossings += 1
        if (ax == bx == x and min(ay, by) <= y <= max(ay, by)) or (ay == by == y and min(ax, bx) <= x <= max(ax, bx)):
            return True
    return crossings % 2 == 1


problems = []
boxes = []
for name, master, placement in macros:
    if not placement:
        problems.append(f"{name} is not placed")
        continue
    status, x, y, orient = placement.group(1), int(placement.group(2)), int(placement.group(3)), placement.group(4)
    width, height = (round(size * units) for size in sizes[master])
    box = (x, y, x + width, y + height)
    if orient not in LEGAL_ORIENTS:
        problems.append(f"{name} rotated ({orient})")
    corners = [(box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])]
    if not all(inside(*corner) for corner in corners) or \
            any(box[0] < vx < box[2] and box[1] < vy < box[3] for vx, vy in outline):
        problems.append(f"{name} leaves the outline at {box[0] / units:.3f} {box[1] / units:.3f}")
    for other, other_box in boxes:
        if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
            problems.append(f"{name} overlaps {other}")
    boxes.append((name, box))

counts = {}
for _, master, _ in macros:
    counts[master] = counts.get(master, 0) + 1
described = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
if not macros:
    problems.append("no macro in the layout")
if problems:
    results.append(("macros", False, f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} "
                                     f"({described}): {'; '.join(problems[:5])}"))
else:
    results.append(("macros", True, f"{len(macros)} macros ({described}) placed, not rotated, inside the outline, apart"))

# ------------------------------------------------------------------------------
# Nets of two pins or more
# ------------------------------------------------------------------------------

if nets == 0:
    results.append(("nets", False, f"no net of two pins or more in {args.def_file}"))
elif unrouted:
    results.append(("nets", False, f"{len(unrouted)} of {nets} nets of two pins or more unrouted, first {' '.join(unrouted[:5])}"))
else:
    results.append(("nets", True, f"{nets} nets of two pins or more, 0 unrouted"))

# ------------------------------------------------------------------------------
# Slack of the finish stage, against the pending list
# ------------------------------------------------------------------------------

listed = []
for row in read(args.pending).splitlines():
    key = row.split()[0] if row.strip() and not row.startswith("#") else ""
    parts = key.split(":")
    if len(parts) >= 2 and parts[1] == "slack" and \
            (fnmatch.fnmatch(args.level, parts[0]) or args.level.startswith(parts[0] + "-")):
        listed.append(key)

slack = {}
for scene, setup, hold in re.findall(r"^final (.+?): setup WNS (\S+) ps TNS \S+ ps, hold WNS (\S+) ps TNS \S+ ps$",
                                     read(args.finish_log), re.M):
    slack[scene] = (float(setup), float(hold))
missing = [scene for scene in SCENES if scene not in slack]
negative = [f"{scene} {kind} {value:+.1f} ps" for scene in SCENES if scene in slack
            for kind, value in zip(("setup", "hold"), slack[scene]) if value < 0]
figures = ", ".join(f"{scene} {slack[scene][0]:+.1f} / {slack[scene][1]:+.1f} ps" for scene in SCENES if scene in slack)
if missing:
    results.append(("slack", False, f"no slack line of {', '.join(missing)} in {args.finish_log}"))
elif negative and not listed:
    results.append(("slack", False, f"negative and not in {args.pending}: {', '.join(negative)} (setup / hold: {figures})"))
elif negative:
    results.append(("slack", True, f"negative, listed in {args.pending} ({' '.join(listed)}): {', '.join(negative)}"))
else:
    results.append(("slack", True, f"setup / hold {figures}"))

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

for name, passed, text in results:
    print(f"routed {name}: {'PASS' if passed else 'FAIL'} {text}")
failed = [name for name, passed, _ in results if not passed]
if failed:
    print(f"routed: FAIL {len(failed)} of {len(results)} items ({', '.join(failed)}) in {args.def_file}")
    sys.exit(1)
print(f"routed: PASS macros, nets and slack of {args.def_file}")
