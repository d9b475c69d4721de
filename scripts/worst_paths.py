#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py: worst endpoints, sign-off beside the flow
# ==============================================================================

import argparse
import csv
import sys
from pathlib import Path

# Mode, corner of the flow's table, sign-off's corner folder, delay, check
RUNS = [
    ("func", "slow", "SS", "max", "setup"),
    ("shift", "slow", "SS", "max", "setup"),
    ("func", "fast", "FF", "min", "hold"),
    ("shift", "fast", "FF", "min", "hold"),
]


class Missing(Exception):
    pass


def pin_name(name):
    return name.replace("\\", "")


def read_flow(path, delay):
    if not path.exists():
        raise Missing(f"no flow table {path}")
    slacks = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["delay", "endpoint", "startpoint", "slack_ps"]:
            raise Missing(f"{path} has no endpoint table header")
        for row in reader:
            if row["delay"] != delay:
                raise Missing(f"{path} holds a {row['delay']} row, {delay} expected")
            try:
                slack = float(row["slack_ps"])
            except (TypeError, ValueError):
                raise Missing(f"unparsed row in {path}: {row}")
            endpoint = pin_name(row["endpoint"])
            if endpoint not in slacks or slack < slacks[endpoint][1]:
                slacks[endpoint] = (pin_name(row["startpoint"]), slack)
    if not slacks:
        raise Missing(f"no endpoint in {path}")
    return slacks


# Sign-off's facts file: "slack DELAY ROLE PORT SLACK_NS ENDPOINT STARTPOINT"
# for every endpoint and "worst DELAY SLACK_NS" once
def read_signoff(path, delay):
    if not path.exists():
        raise Missing(f"no sign-off table {path}")
    slacks = {}
    worst = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == delay:
                worst = float(fields[2]) * 1000.0
                continue
            if fields[0] != "slack" or fields[1] != delay:
                continue
            if len(fields) != 7:
                raise Missing(f"unparsed slack line in {path}: {line.strip()}")
            slack = float(fields[4]) * 1000.0
            endpoint = pin_name(fields[5])
            if endpoint not in slacks or slack < slacks[endpoint][1]:
                slacks[endpoint] = (pin_name(fields[6]), slack)
    if not slacks:
        raise Missing(f"no {delay} slack in {path}")
    if worst is None:
        raise Missing(f"no worst {delay} slack in {path}")
    lowest = min(slack for _, slack in slacks.values())
    if abs(lowest - worst) > 0.001:
        raise Missing(f"{path} gives a worst {delay} slack of {worst:.3f} ps, its endpoints {lowest:.3f} ps")
    return slacks


def ranked(slacks):
    return sorted(slacks, key=lambda endpoint: (slacks[endpoint][1], endpoint))


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def compare(flow, signoff, count):
    unmatched = [endpoint for endpoint in ranked(signoff)[:count] if endpoint not in flow]
    unmatched += [endpoint for endpoint in ranked(flow)[:count] if endpoint not in signoff]
    flow_rank = {endpoint: rank for rank, endpoint in enumerate(ranked(flow), 1)}
    signoff_rank = {endpoint: rank for rank, endpoint in enumerate(ranked(signoff), 1)}
    rows = []
    for endpoint in ranked(signoff)[:count] + [name for name in ranked(flow)[:count] if signoff_rank.get(name, 0) > count]:
        if endpoint not in flow or endpoint not in signoff:
            continue
        start, slack = signoff[endpoint]
        flow_start, flow_slack = flow[endpoint]
        rows.append([str(signoff_rank[endpoint]), str(flow_rank[endpoint]), endpoint,
                     start if start == flow_start else f"{start} (flow: {flow_start})",
                     f"{slack:.1f}", f"{flow_slack:.1f}", f"{flow_slack - slack:+.1f}"])
    common = [endpoint for endpoint in signoff if endpoint in flow]
    differences = [flow[endpoint][1] - signoff[endpoint][1] for endpoint in common]
    summary = f"{len(common)} of {len(signoff)} sign-off endpoints in the flow's {len(flow)}"
    if differences:
        summary += (f"; flow less sign-off {sum(differences) / len(differences):+.2f} ps on average, "
                    f"{min(differences):+.1f} to {max(differences):+.1f} ps")
    return rows, unmatched, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=Path, help="folder of worst_paths.tcl's endpoint tables")
    parser.add_argument("signoff", type=Path, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--grade", default="vcp")
    parser.add_argument("--run", default="this build", help="run named in the tables")
    parser.add_argument("--output", type=Path, help="file for the tables")
    arguments = parser.parse_args()

    out = []
    failures = []
    worst = []
    for mode, corner, signoff_corner, delay, check in RUNS:
        try:
            flow = read_flow(arguments.flow / f"endpoints_{mode}_{corner}.tsv", delay)
            signoff = read_signoff(arguments.signoff / mode / signoff_corner / "sta.tsv", delay)
        except Missing as error:
            failures.append(str(error))
            continue
        rows, unmatched, summary = compare(flow, signoff, arguments.count)
        for endpoint in unmatched:
            failures.append(f"{mode} {signoff_corner} {check}: {endpoint} is in one source only")
        title = f"{arguments.grade}, {mode} mode, {check} at {signoff_corner}, run {arguments.run}"
        out += [title, "-" * len(title), "",
                f"The {arguments.count} worst endpoints of sign-off, then any of the flow's {arguments.count} "
                "worst that sign-off ranks lower, with the slack of each source (ps).", ""]
        out += table(["Sign-off", "Flow", "Endpoint", "Startpoint (sign-off)", "Sign-off", "Flow", "Flow less"],
                     rows)
        out += ["", summary + ".", ""]
        print(f"{mode} {signoff_corner} {check}: sign-off worst {signoff[ranked(signoff)[0]][1]:.1f} ps at "
              f"{ranked(signoff)[0]}, flow worst {flow[ranked(flow)[0]][1]:.1f} ps at {ranked(flow)[0]}; {summary}")
        worst.append(f"{mode} {check} {signoff[ranked(signoff)[0]][1]:.1f} ps")

    if failures:
        print(f"worst_paths: FAIL {len(failures)} problems: " + "; ".join(failures))
        return 1
    if arguments.output:
        arguments.output.write_text("\n".join(out))
    print(f"worst_paths: PASS {len(RUNS)} runs of {arguments.grade} matched, sign-off worst "
          + ", ".join(worst) + (f"; tables in {arguments.output}" if arguments.output else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
