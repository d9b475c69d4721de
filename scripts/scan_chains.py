#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py: scan chains traced through a gate-level netlist
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("layout_chains", help="chain file written by the scan stage")
parser.add_argument("expected", help="chain file for the shift simulation")
parser.add_argument("--chains", type=int, default=16)
args = parser.parse_args()


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


# ------------------------------------------------------------------------------
# Netlist: instances and their pin connections
# ------------------------------------------------------------------------------

try:
    with open(args.netlist) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {args.netlist}: {error.strerror}")

body = re.search(r"^module\s+\S+\s*\(.*?\);(.*)^endmodule", text, re.M | re.S)
if not body:
    fail(f"no module in {args.netlist}")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")

masters = {}
pins_of = {}
loads = defaultdict(list)
for statement in body.group(1).split(";"):
    if not statement.strip() or DECLARATION.match(statement):
        continue
    if statement.strip().startswith("assign"):
        fail(f"assign statements are not traced: {statement.strip()[:80]}")
    match = INSTANCE.match(statement)
    if not match:
        fail(f"unparsed statement: {statement.strip()[:80]}")
    master, instance, connections = match.groups()
    instance = net_name(instance)
    masters[instance] = master
    pins_of[instance] = {pin: net_name(net) for pin, net in PIN.findall(connections) if net.strip()}
    for pin, net in pins_of[instance].items():
        loads[net].append((instance, pin))


def kind(instance):
    master = masters[instance]
    if re.match(r"SDF[HL]x", master):
        return "flop"
    if re.match(r"DLLx", master):
        return "lockup"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    # Repair may use the kit's clock inverters (CKINVDC) on a chain too
    if re.match(r"(CK)?INV", master):
        return "inverter"
    return "other"


OUTPUT_PIN = {"buffer": "Y", "inverter": "Y", "flop": "QN", "lockup": "Q"}


# The next stage of a chain from a net, through buffers and inverters: an SI
# pin, a lockup latch D pin or the chain's scan output.
def next_stage(net):
    found = []
    inversions = {}
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for instance, pin in loads[net]:
            role = kind(instance)
            if role in ("buffer", "inverter") and pin == "A":
                output = pins_of[instance].get("Y")
                if output:
                    queue.append((output, inverted ^ (role == "inverter")))
            elif (role == "flop" and pin == "SI") or (role == "lockup" and pin == "D"):
                found.append((role, instance, inverted))
    return found


# ------------------------------------------------------------------------------
# Trace each chain from scan_in to scan_out
# ------------------------------------------------------------------------------

traced = []
visited = set()
for chain in range(args.chains):
    net = f"scan_in[{chain}]"
    if net not in loads:
        fail(f"scan_in[{chain}] drives nothing")
    flops = 0
    lockups = 0
    inverted = 0
    while True:
        stages = next_stage(net)
        if len(stages) != 1:
            fail(f"chain {chain} forks or stops after {flops} flops ({len(stages)} next stages)")
        role, name, inversion = stages[0]
        inverted ^= inversion
        if role == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {name}")
            break
        if name in visited:
            fail(f"chain {chain} passes {name} a second time")
        visited.add(name)
        if role == "flop":
            flops += 1
            inverted ^= 1
        else:
            lockups += 1
        net = pins_of[name].get(OUTPUT_PIN[role])
        if not net:
            fail(f"chain {chain} stops at the unconnected output of {name}")
    traced.append((chain, flops, lockups, inverted))

all_flops = [name for name in masters if kind(name) == "flop"]
if len(visited) - sum(t[2] for t in traced) != len(all_flops):
    fail(f"chains hold {len(visited) - sum(t[2] for t in traced)} of {len(all_flops)} scan flops")

# ------------------------------------------------------------------------------
# Against the layout's chain file
# ------------------------------------------------------------------------------

layout = {}
try:
    with open(args.layout_chains) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            layout[int(words[0])] = (int(words[1]), int(words[2]))
except (OSError, ValueError, IndexError) as error:
    fail(f"cannot read {args.layout_chains}: {error}")

differences = [f"chain {chain}: {flops} flops and {lockups} lockups traced, {layout.get(chain)} in the file"
               for chain, flops, lockups, inverted in traced
               if layout.get(chain) != (flops, lockups)]
if differences:
    fail(f"{len(differences)} chains differ from {args.layout_chains}, first {differences[0]}")

# ------------------------------------------------------------------------------
# Expected chains for the simulation
# ------------------------------------------------------------------------------

with open(args.expected, "w") as handle:
    for chain, flops, lockups, inverted in traced:
        handle.write(f"{chain} {flops} {inverted}\n")

lengths = [t[1] for t in traced]
print(f"scan_chains: PASS {len(traced)} chains traced in {args.netlist}, {min(lengths)} to {max(lengths)} flops, "
      f"{sum(t[2] for t in traced)} lockup latches, {sum(t[3] for t in traced)} inverting, "
      f"as in {args.layout_chains}")
