#!/usr/bin/env python3
# ==============================================================================
# port_clocks_table.py: integration tables from the port clock logs
# ==============================================================================

import argparse
import re
import sys

CLOCKS = ["clk", "axi_clk"]
GROUPS = [
    ("core_in", "``core_*`` inputs"),
    ("core_out", "``core_*`` outputs"),
    ("ld_in", "``ld_*`` inputs"),
    ("ld_out", "``ld_*`` outputs"),
    ("st_in", "``st_*`` inputs"),
    ("st_out", "``st_*`` outputs"),
    ("axi_in", "``axi_*`` inputs"),
    ("axi_out", "``axi_*`` outputs"),
]
CORNERS = [("slow", "ss", "SS"), ("fast", "ff", "FF")]
CLOCK_FIGURES = ["edge_ps", "mean_ps", "reference_early_ps", "reference_late_ps"]
GROUP_FIGURES = ["registers", "register_early_ps", "register_late_ps", "setup_slack_ps",
                 "hold_slack_ps", "window_low_ps", "window_high_ps"]
SCAN_FIGURES = ["delay_max_ps", "setup_ps", "settling_ps", "pins_max", "delay_min_ps", "hold_ps", "pins_min"]

FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+(?:\.\d+)?)$")
TABLES = ["clock-reference", "port-clocks", "scan-enable"]

parser = argparse.ArgumentParser()
parser.add_argument("logs", nargs="+", help="logs of port_clocks.tcl, both modes at both corners")
parser.add_argument("--output", help="file for the three tables")
parser.add_argument("--doc", help="document whose generated tables are replaced")
parser.add_argument("--run", default="this build", help="run named in the tables")
parser.add_argument("--grade", default="vcp", help="speed grade; its tables carry its name unless it is vcp")
args = parser.parse_args()


def fail(message):
    print(f"port_clocks: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Expected figures and results
# ------------------------------------------------------------------------------

expected = {}
for corner, suffix, _ in CORNERS:
    for clock in CLOCKS:
        for name in CLOCK_FIGURES:
            expected[f"port_clock_{clock}_{name}_{suffix}"] = ("port_clocks", corner)
    for group, _ in GROUPS:
        for name in GROUP_FIGURES:
            expected[f"port_clock_{group}_{name}_{suffix}"] = ("port_clocks", corner)
    for name in SCAN_FIGURES:
        expected[f"scan_en_{name}_{suffix}"] = ("scan_enable", corner)

results = {(check, corner): None for check in ("port_clocks", "scan_enable") for corner, _, _ in CORNERS}
figures = {}

# ------------------------------------------------------------------------------
# Logs
# ------------------------------------------------------------------------------

RESULT = re.compile(r"^(port_clocks|scan_enable) (slow|fast): (PASS|FAIL)\b(.*)$")
for path in args.logs:
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    session = None
    for line in lines:
        match = RESULT.match(line)
        if match:
            check, corner, verdict, rest = match.groups()
            if results[(check, corner)] is not None:
                fail(f"two results for {check} at {corner}, the second in {path}")
            results[(check, corner)] = (verdict, rest.strip(), path)
            session = (check, corner)
            continue
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            name, value = match.group(1), float(match.group(2))
            if name not in expected:
                fail(f"unknown figure in {path}: {name}")
            if name in figures:
                fail(f"figure {name} given twice")
            figures[name] = (value, path)
        elif re.match(r"^(port_clocks|scan_enable)\b", line):
            fail(f"unparsed line in {path}: {line}")
    if session is None:
        fail(f"no result line in {path}")

for (check, corner), result in results.items():
    if result is None:
        fail(f"no {check} result at the {corner} corner")
    verdict, rest, path = result
    if verdict != "PASS":
        fail(f"{check} {corner} failed in {path}: {rest}")
for name, (check, corner) in expected.items():
    if name not in figures:
        fail(f"figure {name} missing")
    if results[(check, corner)][2] != figures[name][1]:
        fail(f"figure {name} comes from another log than the {check} {corner} result")


def value(name):
    return figures[name][0]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(widths, header_rows, rows):
    widths = [max([width] + [len(row[column]) for row in header_rows + rows]) for column, width in enumerate(widths)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    for row in header_rows:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def span(low, high):
    return f"{low:.1f} to {high:.1f}"


reference_rows = []
for clock in CLOCKS:
    for corner, suffix, label in CORNERS:
        prefix = f"port_clock_{clock}"
        reference_rows.append([
            f"``{clock}``" if suffix == "ss" else "",
            label,
            f"{value(f'{prefix}_mean_ps_{suffix}'):.1f}",
            span(value(f"{prefix}_reference_early_ps_{suffix}"), value(f"{prefix}_reference_late_ps_{suffix}")),
        ])
tables = {
    "clock-reference": table(
        [18, 6, 16, 26],
        [[f"Clock (run {args.run})", "Corner", "Mean arrival", "Reference register, early"],
         ["", "", "(ps)", "and late (ps)"]],
        reference_rows),
}

group_rows = []
for group, title in GROUPS:
    for corner, suffix, label in CORNERS:
        prefix = f"port_clock_{group}"
        group_rows.append([
            title if suffix == "ss" else "",
            label,
            span(value(f"{prefix}_register_early_ps_{suffix}"), value(f"{prefix}_register_late_ps_{suffix}")),
            f"{value(f'{prefix}_setup_slack_ps_{suffix}'):.1f}, {value(f'{prefix}_hold_slack_ps_{suffix}'):.1f}",
            span(value(f"{prefix}_window_low_ps_{suffix}"), value(f"{prefix}_window_high_ps_{suffix}")),
        ])
tables["port-clocks"] = table(
    [18, 6, 15, 13, 16],
    [[f"Ports (run {args.run})", "Corner", "Port registers", "Slack, setup", "Cluster"],
     ["", "", "(ps)", "and hold (ps)", "register (ps)"]],
    group_rows)

scan_rows = [
    ["Port to SE pin, latest", "delay_max_ps"],
    ["Port to SE pin, earliest", "delay_min_ps"],
    ["SE setup time at the limiting pin", "setup_ps"],
    ["Settling before the capture edge", "settling_ps"],
    ["Hold after the capture edge", "hold_ps"],
]
tables["scan-enable"] = table(
    [40, 10, 10],
    [[f"Figure, run {args.run} (ps)", "SS", "FF"]],
    [[title] + [f"{value(f'scan_en_{name}_{suffix}'):.1f}" for _, suffix, _ in CORNERS] for title, name in scan_rows])

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Each grade has its own copy of the tables in the document
def table_name(name):
    return name if args.grade == "vcp" else f"{name}-{args.grade}"


generated = {}
for name in TABLES:
    generated[name] = ([f".. begin generated table {table_name(name)}: scripts/port_clocks_table.py, run {args.run}", ""]
                       + tables[name] + ["", f".. end generated table {table_name(name)}"])

if args.output:
    with open(args.output, "w") as handle:
        for name in TABLES:
            handle.write("\n".join(generated[name]) + "\n\n")

if args.doc:
    with open(args.doc) as handle:
        text = handle.read()
    for name in TABLES:
        block = re.compile(rf"^\.\. begin generated table {re.escape(table_name(name))}:.*?"
                           rf"^\.\. end generated table {re.escape(table_name(name))}$", re.M | re.S)
        if len(block.findall(text)) != 1:
            fail(f"{args.doc} holds no single generated table {table_name(name)}")
        text = block.sub(lambda _: "\n".join(generated[name]), text)
    with open(args.doc, "w") as handle:
        handle.write(text)

settling = max(value(f"scan_en_settling_ps_{suffix}") for _, suffix, _ in CORNERS)
hold = max(value(f"scan_en_hold_ps_{suffix}") for _, suffix, _ in CORNERS)
narrowest = min((value(f"port_clock_{group}_window_high_ps_{suffix}") - value(f"port_clock_{group}_window_low_ps_{suffix}"),
                 group, label) for group, _ in GROUPS for _, suffix, label in CORNERS)
print(f"port_clocks: PASS 8 port groups at SS and FF, narrowest window {narrowest[0]:.1f} ps ({narrowest[1]}, "
      f"{narrowest[2]}); scan_en settles in {settling:.1f} ps and holds {hold:.1f} ps; tables for run {args.run}"
      + (f" in {args.output}" if args.output else "") + (f" and {args.doc}" if args.doc else ""))
