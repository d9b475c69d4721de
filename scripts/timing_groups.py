# ==============================================================================
# timing_groups.py: slack by path group, flow beside sign-off
# ==============================================================================

import argparse
import csv
import math
import re
import sys
from pathlib import Path

UNITS = [
    ("g_core[", "core ports"),
    ("g_queue[", "queues"),
    ("u_issue.", "issue"),
    ("u_scoreboard.", "scoreboard"),
    ("u_regfile.", "register file"),
    ("u_operand.", "operand stage"),
    ("g_lane[", "lanes"),
    ("u_writeback.", "write-back"),
    ("u_axi.", "AXI4-Lite"),
    ("u_counters.", "counters"),
    ("u_reset_tree.", "reset tree"),
    ("scan_lockup", "lockup latches"),
]

CORNERS = {"slow": "SS", "fast": "FF"}


def is_port(pin):
    return "/" not in pin


def instance(pin):
    return pin.rsplit("/", 1)[0]


def port_group(port):
    if port in ("rst_n", "axi_rst_n") or port.startswith("scan_"):
        return "scan and reset"
    if port.startswith(("ld_", "st_")):
        return "ld_ and st_"
    for prefix in ("core_", "axi_"):
        if port.startswith(prefix):
            return prefix
    return "other ports"


def unit(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return "other"


def macro(name):
    if re.search(r"g_bank\[\d+\]\.u_bank\.u_macro$", name):
        return "banks"
    if re.search(r"u_body\.u_macro$", name):
        return "queue macros"
    return None


def group(start, end):
    if is_port(end):
        return "outputs, " + port_group(end)
    if is_port(start):
        return "inputs, " + port_group(start)
    if macro(instance(end)):
        return "into the " + macro(instance(end))
    if macro(instance(start)):
        return "out of the " + macro(instance(start))
    if end.endswith("/ENA"):
        if end.startswith("g_lane["):
            return "stall enable, lane stage gates"
        return "gate enables, " + unit(end)
    return "registers, " + unit(end)


def read_flow(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            # A table of several scenes holds one row of each; the worst counts.
            known = slacks[row["delay"]].get(row["endpoint"])
            if known is None or float(row["slack_ps"]) < known[1]:
                slacks[row["delay"]][row["endpoint"]] = (row["startpoint"], float(row["slack_ps"]))
    return slacks


def read_signoff(path):
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7:
                continue
            delay, slack, endpoint, startpoint = fields[1], float(fields[4]) * 1000.0, fields[5], fields[6]
            if endpoint not in slacks[delay] or slack < slacks[delay][endpoint][1]:
                slacks[delay][endpoint] = (startpoint, slack)
    return slacks


def summarize(slacks):
    groups = {}
    for endpoint, (startpoint, slack) in slacks.items():
        entry = groups.setdefault(group(startpoint, endpoint), [0, 0, math.inf, 0.0])
        entry[0] += 1
        entry[2] = min(entry[2], slack)
        if slack < 0:
            entry[1] += 1
            entry[3] += slack
    return groups


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def table(flow, signoff, delay):
    flow_groups = summarize(flow[delay])
    signoff_groups = summarize(signoff[delay]) if signoff else {}
    names = sorted(set(flow_groups) | set(signoff_groups), key=lambda name: flow_groups.get(name, [0, 0, math.inf])[2])
    lines = [f"{'Group':40} {'Ends':>6} {'Fail':>5} {'WNS':>8} {'TNS':>10}   {'Ends':>6} {'Fail':>5} {'WNS':>8} {'TNS':>10}"]
    for name in names:
        row = f"{name:40}"
        for groups in (flow_groups, signoff_groups):
            entry = groups.get(name)
            if entry:
                row += f" {entry[0]:6d} {entry[1]:5d} {entry[2]:8.1f} {entry[3]:10.1f}  "
            else:
                row += f" {'':6} {'':5} {'none':>8} {'':10}  "
        lines.append(row.rstrip())
    totals = []
    for groups in (flow_groups, signoff_groups):
        if groups:
            totals.append((sum(entry[0] for entry in groups.values()), sum(entry[1] for entry in groups.values()),
                           min(entry[2] for entry in groups.values()), sum(entry[3] for entry in groups.values())))
    lines.append(f"{'all':40}" + "".join(f" {t[0]:6d} {t[1]:5d} {t[2]:8.1f} {t[3]:10.1f}  " for t in totals).rstrip())
    return lines


def compare(flow, signoff, delay, count):
    common = [endpoint for endpoint in flow[delay] if endpoint in signoff[delay]]
    if not common:
        return ["no endpoint in both"]
    differences = [flow[delay][endpoint][1] - signoff[delay][endpoint][1] for endpoint in common]
    same_start = sum(1 for endpoint in common if flow[delay][endpoint][0] == signoff[delay][endpoint][0])
    mean = sum(differences) / len(differences)
    lines = [f"{len(common)} endpoints in both ({len(flow[delay])} flow, {len(signoff[delay])} sign-off), "
             f"{same_start} with the same startpoint; flow minus sign-off: mean {mean:+.1f} ps, "
             f"from {min(differences):+.1f} to {max(differences):+.1f} ps"]
    worst = sorted(flow[delay].items(), key=lambda item: item[1][1])[:count]
    for endpoint, (startpoint, slack) in worst:
        other = signoff[delay].get(endpoint)
        other_text = f"{other[1]:8.1f} from {other[0]}" if other else "    none"
        lines.append(f"  {endpoint:56} flow {slack:8.1f}  sign-off {other_text}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder of the endpoint tables of timing_groups.tcl")
    parser.add_argument("--signoff", type=Path, help="sign-off's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--runs", type=int, default=4, help="endpoint tables expected in the folder")
    arguments = parser.parse_args()

    tables = sorted(arguments.folder.glob("endpoints_*_*.tsv"))
    if len(tables) != arguments.runs:
        print(f"timing_groups: FAIL {len(tables)} endpoint tables in {arguments.folder}, {arguments.runs} expected")
        return 1
    for path in tables:
        mode, corner = path.stem.split("_")[1:3]
        flow = read_flow(path)
        signoff = None
        if arguments.signoff:
            signoff_path = arguments.signoff / mode / CORNERS[corner] / "sta.tsv"
            if not signoff_path.exists():
                print(f"timing_groups: FAIL no sign-off table {signoff_path}")
                return 1
            signoff = read_signoff(signoff_path)
        for delay, check in (("max", "setup"), ("min", "hold")):
            print(f"== {mode} {CORNERS[corner]} {check} (ps): flow" + (", then sign-off" if signoff else ""))
            print("\n".join(table(flow, signoff, delay)))
            if signoff:
                print("\n".join(compare(flow, signoff, delay, arguments.worst)))
            print()
    print(f"timing_groups: PASS tables of {len(tables)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
