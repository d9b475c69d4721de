#!/usr/bin/env python3
# ==============================================================================
# port_clocks_shifted.py: one clock's arrivals moved in a table
# ==============================================================================

# Deliberately wrong: every arrival of CLOCK at CORNER in a tables.rst of
# make check-port-clocks (mean, reference register, port registers and
# cluster window) is moved by SHIFT ps, as a tree that came out that much
# earlier or later would move them. The slacks stay as they are.
import re
import sys

source, target, clock, corner, shift = sys.argv[1:6]
shift = float(shift)
groups = ["axi"] if clock == "axi_clk" else ["core", "ld", "st"]


def moved(match):
    return f"{float(match.group(0)) + shift:.1f}".rjust(len(match.group(0)))


def shift_spans(line):
    return re.sub(r"-?\d+\.\d(?= to )|(?<= to )-?\d+\.\d", moved, line)


lines = open(source).read().split("\n")
table = None
owner = None
changed = 0
for index, line in enumerate(lines):
    begin = re.match(r"^\.\. begin generated table ([\w-]+):", line)
    if begin:
        table = begin.group(1)
        continue
    row = re.match(r"^(``(\w+)``|``(\w+)_\*`` \w+)?\s+(SS|FF)\s", line)
    if not row:
        continue
    if row.group(1):
        owner = row.group(2) or row.group(3)
    if row.group(4) != corner:
        continue
    if table == "clock-reference" and owner == clock:
        mean = re.search(r"(?<=\s)-?\d+\.\d(?=\s)", line[len(row.group(0)):])
        start = len(row.group(0)) + mean.start()
        line = line[:start] + f"{float(mean.group(0)) + shift:.1f}" + line[start + len(mean.group(0)):]
        lines[index] = shift_spans(line)
        changed += 1
    elif table == "port-clocks" and owner in groups:
        lines[index] = shift_spans(line)
        changed += 1

if changed == 0:
    sys.exit(f"port_clocks_shifted: no {clock} row at {corner} in {source}")
open(target, "w").write("\n".join(lines))
print(f"port_clocks_shifted: {changed} rows of {clock} at {corner} moved by {shift:+.1f} ps into {target}")
