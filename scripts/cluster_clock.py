#!/usr/bin/env python3
# ==============================================================================
# cluster_clock.py: port windows of every level at one target
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["SS", "FF"]
GROUPS = ["core", "ld", "st", "axi"]

REFERENCE_ROW = re.compile(r"^(``(?P<clock>\w+)``)?\s+(?P<corner>SS|FF)\s+(?P<mean>-?\d+\.\d)\s+"
                           r"(?P<early>-?\d+\.\d) to (?P<late>-?\d+\.\d)$")
GROUP_ROW = re.compile(r"^(``(?P<group>\w+)_\*`` (?P<direction>inputs|outputs))?\s+(?P<corner>SS|FF)\s+"
                       r"(?P<first>-?\d+\.\d) to (?P<last>-?\d+\.\d)\s+(?P<setup>-?\d+\.\d), (?P<hold>-?\d+\.\d)\s+"
                       r"(?P<low>-?\d+\.\d) to (?P<high>-?\d+\.\d)$")

# Figures of the tables are rounded to 0.1 ps, so a window may differ from
# the reference and slack that it is made of by two roundings.
ROUNDING = 0.11


class TableError(Exception):
    pass


def generated_rows(text, name, path):
    block = re.search(rf"^\.\. begin generated table {name}:.*?$(.*?)^\.\. end generated table {name}$",
                      text, re.M | re.S)
    if not block:
        raise TableError(f"no table {name} in {path}")
    lines = [line for line in block.group(1).splitlines() if line.strip()]
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"[= ]+", line)]
    if len(rules) != 3:
        raise TableError(f"table {name} in {path} has {len(rules)} rules, 3 expected")
    return lines[rules[1] + 1:rules[2]]


def read_level(path):
    if not path.exists():
        raise TableError(f"no port clock table {path}")
    text = path.read_text()

    reference = {}
    clock = None
    for line in generated_rows(text, "clock-reference", path):
        match = REFERENCE_ROW.match(line)
        if not match:
            raise TableError(f"unparsed row in {path}: {line.strip()}")
        clock = match.group("clock") or clock
        if clock is None:
            raise TableError(f"row without a clock in {path}: {line.strip()}")
        early, late = float(match.group("early")), float(match.group("late"))
        reference[(clock, match.group("corner"))] = {"mean": float(match.group("mean")), "early": early,
                                                     "late": late, "middle": (early + late) / 2}

    groups = {}
    name = None
    for line in generated_rows(text, "port-clocks", path):
        match = GROUP_ROW.match(line)
        if not match:
            raise TableError(f"unparsed row in {path}: {line.strip()}")
        if match.group("group"):
            name = (match.group("group"), match.group("direction"))
        if name is None:
            raise TableError(f"row without a port group in {path}: {line.strip()}")
        groups[name + (match.group("corner"),)] = {key: float(match.group(key))
                                                   for key in ("setup", "hold", "low", "high")}

    for clock_name in ("clk", "axi_clk"):
        for corner in CORNERS:
            if (clock_name, corner) not in reference:
                raise TableError(f"no {clock_name} reference at {corner} in {path}")
    for group in GROUPS:
        for direction in ("inputs", "outputs"):
            for corner in CORNERS:
                if (group, direction, corner) not in groups:
                    raise TableError(f"no {group}_* {direction} at {corner} in {path}")
    return reference, groups


# Range of the cluster register's arrival, midway between early and late,
# within which both slacks of a group stay positive. The cluster register is
# taken to spread between early and late as the block's reference register
# does at that corner.
def arrival_range(reference, group, direction, path):
    setup, hold, low, high = group["setup"], group["hold"], group["low"], group["high"]
    if direction == "inputs":
        expected = (reference["early"] - hold, reference["late"] + setup)
    else:
        expected = (reference["late"] - setup, reference["early"] + hold)
    if abs(expected[0] - low) > ROUNDING or abs(expected[1] - high) > ROUNDING:
        raise TableError(f"window {low:.1f} to {high:.1f} ps in {path} is not the reference and slack "
                         f"({expected[0]:.1f} to {expected[1]:.1f} ps)")
    return low + reference["middle"] - reference["early"], high - (reference["late"] - reference["middle"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=TABLES, the tables.rst of make check-port-clocks")
    parser.add_argument("--target-ss", type=float, required=True, help="cluster register arrival at SS (ps)")
    parser.add_argument("--target-ff", type=float, required=True, help="cluster register arrival at FF (ps)")
    arguments = parser.parse_args()
    target = {"SS": arguments.target_ss, "FF": arguments.target_ff}

    failures = []
    rows = []
    for item in arguments.levels:
        level, _, table = item.partition("=")
        if not level or not table:
            failures.append(f"level '{item}' is not LEVEL=TABLES")
            continue
        try:
            reference, groups = read_level(Path(table))
            for (group, direction, corner), figures in sorted(groups.items()):
                clock = "axi_clk" if group == "axi" else "clk"
                low, high = arrival_range(reference[(clock, corner)], figures, direction, table)
                rows.append((level, f"{group}_* {direction}", corner, clock, low, high))
        except TableError as error:
            failures.append(f"{level}: {error}")

    print(f"{'Level':12} {'Ports':16} {'Corner':6} {'Clock':8} {'Arrival range (ps)':>20} "
          f"{'Target':>7} {'Early side':>10} {'Late side':>10}")
    smallest = None
    for level, name, corner, clock, low, high in rows:
        early_side, late_side = target[corner] - low, high - target[corner]
        margin = min(early_side, late_side)
        print(f"{level:12} {name:16} {corner:6} {clock:8} {low:9.1f} to {high:7.1f} {target[corner]:7.1f} "
              f"{early_side:10.1f} {late_side:10.1f}")
        if margin < 0:
            side = "early" if early_side < late_side else "late"
            failures.append(f"{level} {name} at {corner}: target {target[corner]:.1f} ps is {-margin:.1f} ps "
                            f"outside {low:.1f} to {high:.1f} ps on the {side} side")
        if smallest is None or margin < smallest[0]:
            smallest = (margin, f"{level} {name} {corner}")

    for corner in CORNERS:
        ranges = [(low, high) for _, _, row_corner, _, low, high in rows if row_corner == corner]
        if ranges:
            low, high = max(low for low, _ in ranges), min(high for _, high in ranges)
            print(f"FIGURE cluster_clock_range_low_ps_{corner.lower()} {low:.1f}")
            print(f"FIGURE cluster_clock_range_high_ps_{corner.lower()} {high:.1f}")
            print(f"common range at {corner}: {low:.1f} to {high:.1f} ps, target {target[corner]:.1f} ps")
    if smallest:
        print(f"FIGURE cluster_clock_margin_ps {smallest[0]:.1f}")

    levels = " ".join(item.partition("=")[0] for item in arguments.levels)
    stated = f"target {target['SS']:.1f} ps at SS and {target['FF']:.1f} ps at FF after the port edge"
    if failures:
        print(f"cluster_clock: FAIL {stated}, levels {levels}: " + "; ".join(failures))
        return 1
    print(f"cluster_clock: PASS {stated}, levels {levels}: {len(rows)} windows positive, "
          f"smallest margin {smallest[0]:.1f} ps ({smallest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
