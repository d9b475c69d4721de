#!/usr/bin/env python3
# ==============================================================================
# route_demand.py: global-route demand and capacity by layer and net group
# ==============================================================================
#
# python3 scripts/route_demand.py DEMAND GUIDES CONGESTION LOG
# DEMAND is the output of route_demand.tcl, GUIDES the route guides and
# CONGESTION the congestion report of one global route, and LOG the log of
# route_demand.tcl, which holds the router's capacity with each region cut
# out. Demand is counted on gcell edges, one track for each net whose guide
# runs across the edge on that layer.

import math
import re
import sys
from collections import defaultdict

import numpy

if len(sys.argv) != 5:
    print("route_demand: FAIL usage: route_demand.py DEMAND GUIDES CONGESTION LOG")
    sys.exit(1)
demand_file, guide_file, congestion_file, log_file = sys.argv[1:5]
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
GROUPS = ("strip bank data", "load and store", "operand buses", "lanes", "scan", "clock", "delay cells", "other")


def fail(message):
    print(f"route_demand: FAIL {message}")
    sys.exit(1)


for path in (demand_file, guide_file, congestion_file, log_file):
    try:
        open(path).close()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Layout, regions and nets
# ------------------------------------------------------------------------------

direction = {}
regions = {}
nets = {}
with open(demand_file) as handle:
    for line in handle:
        fields = line.split()
        if fields[0] == "layer":
            direction[fields[1]] = fields[2]
        elif fields[0] == "region":
            regions.setdefault(fields[1], []).append(tuple(int(value) for value in fields[2:6]))
        elif fields[0] == "net":
            nets[fields[1]] = [pin.split("|") for pin in fields[3:]]
if not regions or not nets:
    fail(f"{demand_file} has no regions or no nets")

gcell = None
with open(guide_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5 and fields[4] == "M1":
            gcell = int(fields[2]) - int(fields[0])
            break
if not gcell:
    fail(f"no gcell found in {guide_file}")


# ------------------------------------------------------------------------------
# Net groups
# ------------------------------------------------------------------------------

def unit(instance, master, pin):
    if instance == "PORT":
        for prefix, name in (("ld_", "load"), ("st_", "store"), ("scan_", "scan")):
            if master.startswith(prefix):
                return name
        return "port"
    bank = re.match(r"u_regfile\.g_bank\\\[(\d)\\\]", instance)
    if bank:
        return "strip bank" if bank.group(1) in "13" else "bank"
    for prefix, name in (("g_lane", "lane"), ("u_operand", "operand"), ("u_regfile", "load"),
                         ("u_writeback.st_", "store"), ("u_writeback.spare_", "store")):
        if instance.startswith(prefix):
            return name
    return "control"


def sequential(master):
    return master.startswith(("SDF", "DFF", "DLL", "DHL", "ICG", "fake")) or master == "PORT"


CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
drivers = {}
loads = defaultdict(list)
outputs = defaultdict(list)
inputs = defaultdict(list)
for net, pins in nets.items():
    for instance, master, pin, io in pins:
        if io == "out":
            drivers[net] = (instance, master, pin)
            outputs[instance].append(net)
        else:
            loads[net].append((instance, master, pin))
            inputs[instance].append(net)
masters = {instance: master for pins in nets.values() for instance, master, _, _ in pins}

sys.setrecursionlimit(200000)
ends_of = {}
starts_of = {}


def ends(net):
    if net not in ends_of:
        ends_of[net] = set()
        found = set()
        for instance, master, pin in loads[net]:
            if sequential(master):
                found.add("scan" if pin in ("SI", "SE") else unit(instance, master, pin))
            else:
                for output in outputs[instance]:
                    found |= ends(output)
        ends_of[net] = found
    return ends_of[net]


def starts(net):
    if net not in starts_of:
        starts_of[net] = set()
        found = set()
        if net in drivers:
            instance, master, pin = drivers[net]
            if sequential(master):
                found.add(unit(instance, master, pin))
            else:
                for input_net in inputs[instance]:
                    found |= starts(input_net)
        starts_of[net] = found
    return starts_of[net]


def group(net):
    pins = nets[net]
    if any(pin in CLOCK_PINS and io == "in" for _, _, pin, io in pins) or \
            any(pin == "GCLK" for _, _, pin, _ in pins):
        return "clock"
    if ends(net) == {"scan"}:
        return "scan"
    if any(master.startswith("HB") for _, master, _, _ in pins):
        return "delay cells"
    if any(unit(instance, master, pin) == "strip bank" for instance, master, pin, _ in pins):
        return "strip bank data"
    if "operand" in starts(net) or "operand" in ends(net):
        return "operand buses"
    if "lane" in starts(net):
        return "lanes"
    if starts(net) & {"load"} or ends(net) & {"store"} or "load" in ends(net):
        return "load and store"
    return "other"


net_group = {net: group(net) for net in nets}

# ------------------------------------------------------------------------------
# Demand on gcell edges from the guides
# ------------------------------------------------------------------------------

# usage[layer][group] is a map of edges, indexed by the gcell that the edge
# leaves towards higher x (horizontal layers) or higher y (vertical layers).
rows = columns = int(math.ceil(200000 / gcell)) + 1
usage = {layer: {name: numpy.zeros((rows, columns)) for name in GROUPS} for layer in LAYERS}
net = None
edges = set()


def flush(net, edges):
    if net is None:
        return
    name = net_group.get(net, "other")
    for layer, row, column in edges:
        usage[layer][name][row, column] += 1


with open(guide_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            flush(net, edges)
            net = fields[0]
            edges = set()
        elif len(fields) == 5 and fields[4] in LAYERS:
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            c0, c1 = x0 // gcell, (x1 - 1) // gcell
            r0, r1 = y0 // gcell, (y1 - 1) // gcell
            if direction[fields[4]] == "HORIZONTAL":
                edges.update((fields[4], r0, column) for column in range(c0, c1))
            else:
                edges.update((fields[4], row, c0) for row in range(r0, r1))
    flush(net, edges)

# ------------------------------------------------------------------------------
# Router figures: the stage's report and the capacity of each region
# ------------------------------------------------------------------------------

text = open(log_file).read()
runs = []
for name, table in re.findall(r"route_demand: capacity run (\S+)\n.*?Final congestion report:(.*?)\nTotal", text, re.S):
    resources = dict(re.findall(r"^(M\d)\s+(\d+)\s+\d+", table, re.M))
    runs.append((name, {layer: int(resources[layer]) for layer in LAYERS}))
if [name for name, _ in runs] != ["all"] + list(regions):
    fail(f"{log_file} lacks a capacity run (found {[name for name, _ in runs]})")

# Each run cuts out one more region, so a region's capacity is what its run
# lost against the run before. The strap columns and the columns between
# them were cut out ahead of the rest of the channel.
capacity = {name: {layer: runs[index][1][layer] - runs[index + 1][1][layer] for layer in LAYERS}
            for index, name in enumerate(regions)}
for layer in LAYERS:
    capacity["channel"][layer] += capacity["straps"][layer] + capacity["between"][layer]

report = open(congestion_file).read()
violations = re.findall(r"violation type: (\w+) congestion\n\tsrcs: ([^\n]*)\n\tcomment: capacity:(\d+) usage:(\d+) "
                        r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)", report)
if not violations:
    fail(f"no congested edge in {congestion_file}")

# A gcell belongs to a region where its centre lies in one of the boxes.
masks = {}
centres = (numpy.arange(rows) + 0.5) * gcell
for name, boxes in list(regions.items()) + [("die", [(0, 0, rows * gcell, rows * gcell)])]:
    mask = numpy.zeros((rows, columns), bool)
    for x0, y0, x1, y1 in boxes:
        mask |= ((centres[:, None] >= y0) & (centres[:, None] < y1) & (centres[None, :] >= x0) & (centres[None, :] < x1))
    masks[name] = mask

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

print(f"gcell {gcell / 1000:.2f} um")
for name, boxes in regions.items():
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    print(f"region {name}: {len(boxes)} boxes within x {x0 / 1000:.1f} to {x1 / 1000:.1f} um, "
          f"y {y0 / 1000:.1f} to {y1 / 1000:.1f} um, {masks[name].sum()} gcells")

order = ("neck", "channel", "straps", "between")


def demand(name, layers, groups=GROUPS):
    return sum((usage[layer][group_name] * masks[name]).sum() for layer in layers for group_name in groups)


print("\nDemand and capacity by layer (tracks over the region's gcell edges)")
print(f"{'region':10s} {'layer':5s} {'capacity':>9s} {'demand':>9s} {'use':>6s}")
for name in ("neck", "channel"):
    for layer in LAYERS:
        total = demand(name, (layer,))
        print(f"{name:10s} {layer:5s} {capacity[name][layer]:9d} {total:9.0f} "
              f"{100 * total / max(capacity[name][layer], 1):5.1f}%")

# The router cuts a narrow box out by its own gcells, so the columns are
# compared with each other and not with their demand.
print("\nColumns of the M5 strap pairs against columns of the same width between them (tracks)")
print(f"{'layer':5s} {'capacity':>9s} {'between':>9s} {'ratio':>6s} {'demand':>9s} {'between':>9s} {'ratio':>6s}")
for layer in LAYERS:
    straps, between = capacity["straps"][layer], capacity["between"][layer]
    used, used_between = demand("straps", (layer,)), demand("between", (layer,))
    print(f"{layer:5s} {straps:9d} {between:9d} {straps / max(between, 1):6.2f} "
          f"{used:9.0f} {used_between:9.0f} {used / max(used_between, 1):6.2f}")

print("\nDemand by net group (tracks, horizontal M2+M4+M6 / vertical M3+M5+M7)")
print(f"{'group':16s} " + " ".join(f"{name + ' H':>11s} {name + ' V':>11s}" for name in order))
for group_name in GROUPS:
    cells = []
    for name in order:
        for layers in (("M2", "M4", "M6"), ("M3", "M5", "M7")):
            cells.append(demand(name, layers, (group_name,)))
    print(f"{group_name:16s} " + " ".join(f"{value:11.0f}" for value in cells))

print("\nOverflow of the congested gcell edges by region, and the nets through them by group")
for name in order + ("die",):
    counts = defaultdict(int)
    overflow = {"Horizontal": 0, "Vertical": 0}
    for kind, sources, _, _, over, x, y in violations:
        row, column = int(float(y) * 1000 + 1) // gcell, int(float(x) * 1000 + 1) // gcell
        if not masks[name][row, column]:
            continue
        overflow[kind] += int(over)
        for source in sources.split():
            counts[net_group.get(source.removeprefix("net:"), "other")] += 1
    total = sum(counts.values()) or 1
    shares = ", ".join(f"{group_name} {100 * counts[group_name] / total:.0f}%" for group_name in GROUPS)
    print(f"{name}: horizontal {overflow['Horizontal']}, vertical {overflow['Vertical']} tracks; nets: {shares}")

print("\nDemand of the whole die by layer (tracks)")
print("  " + ", ".join(f"{layer} {sum(usage[layer][g].sum() for g in GROUPS):.0f}" for layer in LAYERS))
print("route_demand: done")
