#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py: sign-off power by unit, clock, hold cells and VT
# ==============================================================================

import argparse
import gzip
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [
    ("lanes", ("g_lane",)),
    ("operand stage", ("u_operand",)),
    ("register file", ("u_regfile",)),
    ("issue and scoreboard", ("u_issue", "u_scoreboard")),
    ("queues", ("g_queue",)),
    ("write-back", ("u_writeback",)),
    ("AXI and counters", ("u_axi", "u_counters")),
    ("core ports", ("g_core",)),
    ("reset tree", ("u_reset_tree",)),
]
UNIT_OF_PREFIX = {prefix: unit for unit, prefixes in UNITS for prefix in prefixes}
UNIT_ORDER = {unit: index for index, (unit, _) in enumerate(UNITS)}

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Names that the layout flow gives its cells: repair_timing -hold names its
# buffers hold<N>, and buffer_ports names the port buffers input<N>, of which
# the place stage turns those of the data inputs into delay cells.
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^input\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|wire|split|input|output)\d+$")
DELAY_CELL = re.compile(r"^HB\d+xp67_")

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder of the grade")
parser.add_argument("--netlist", required=True, help="final netlist of the grade")
parser.add_argument("--delay-inputs", default="core_op_data* ld_data* axi_wdata*",
                    help="port patterns whose port buffers are delay cells (DELAY_INPUTS)")
parser.add_argument("--clocks", default="clk axi_clk", help="clock ports")
parser.add_argument("--slack", help="worst setup slack of each cell at SS (power_vt_slack.tcl)")
parser.add_argument("--slack-steps", default="40,60,100", help="slack thresholds of the VT swap (ps)")
parser.add_argument("--run", default="", help="name of the run, for the headings")
parser.add_argument("--max-leakage-uw", type=float, help="limit of the standard-cell leakage at TT (uW)")
parser.add_argument("--max-hold-cells", type=int, help="limit of the hold buffers and port delay cells")
args = parser.parse_args()


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def unit_of_name(name):
    if "." not in name:
        return None
    prefix = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    if prefix not in UNIT_OF_PREFIX:
        fail(f"no unit for the hierarchical name {name}")
    return UNIT_OF_PREFIX[prefix]


def mw(watts):
    return watts * 1e3


def uw(watts):
    return watts * 1e6


signoff = Path(args.signoff)

# ------------------------------------------------------------------------------
# Sign-off figures and instance power
# ------------------------------------------------------------------------------

try:
    report = json.loads(read_text(signoff / "report.json", "report"))
except json.JSONDecodeError as error:
    fail(f"{signoff / 'report.json'} is not JSON: {error}")
figures = report.get("figures", {})
for name in FIGURES:
    if not isinstance(figures.get(name), (int, float)):
        fail(f"report.json has no figure {name}")

table_lines = read_text(signoff / "power" / "instances.tsv", "power table").splitlines()
if not table_lines:
    fail("power/instances.tsv is empty")
header = table_lines[0].split("\t")
for column in COLUMNS:
    if column not in header:
        fail(f"power/instances.tsv has no column {column}")
index = {column: header.index(column) for column in COLUMNS}
power = {}
physical_cells = 0
for number, line in enumerate(table_lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(header):
        fail(f"power/instances.tsv line {number} has {len(fields)} fields, not {len(header)}")
    try:
        values = tuple(float(fields[index[column]]) for column in COLUMNS[2:])
    except ValueError:
        fail(f"power/instances.tsv line {number} is not numeric: {line[:80]}")
    if PHYSICAL.match(fields[index["cell"]]):
        physical_cells += 1
        continue
    power[fields[index["instance"]]] = (fields[index["cell"]],) + values

# ------------------------------------------------------------------------------
# Liberty views of sign-off's power run
# ------------------------------------------------------------------------------

power_script = read_text(signoff / "power" / "power.tcl", "power script")
listed = re.search(r"set ::so::libs \[list (.*?)\]\n", power_script)
if not listed:
    fail("power/power.tcl names no Liberty files (set ::so::libs)")
liberty_files = re.findall(r'"([^"]+)"', listed.group(1))
if not liberty_files:
    fail("power/power.tcl names no Liberty files")

CELL_START = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'\b(pin|bus)\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
LEAKAGE_GROUP = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")

cells = {}
for path in liberty_files:
    text = read_text(path, "Liberty file")
    starts = list(CELL_START.finditer(text))
    if not starts:
        fail(f"no cell in {path}")
    for number, start in enumerate(starts):
        chunk = text[start.end(): starts[number + 1].start() if number + 1 < len(starts) else len(text)]
        pins = {}
        clock_pins = set()
        functions = {}
        pin_starts = list(PIN_START.finditer(chunk))
        for pin_number, pin_start in enumerate(pin_starts):
            end = pin_starts[pin_number + 1].start() if pin_number + 1 < len(pin_starts) else len(chunk)
            pin_text = chunk[pin_start.end(): end]
            name = re.sub(r"\[\d+\]$", "", pin_start.group(2))
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_text)
            if direction and name not in pins:
                pins[name] = direction.group(1)
            if re.search(r"\bclock\s*:\s*true", pin_text):
                clock_pins.add(name)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_text)
            if function:
                functions[name] = function.group(1).replace(" ", "")
        leakage = 0.0
        found = False
        for group in LEAKAGE_GROUP.finditer(chunk):
            if "when" in group.group(1):
                continue
            value = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group.group(1))
            if value:
                leakage += float(value.group(1))
                found = True
        gate = "clock_gating_integrated_cell" in chunk
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        buffer = (len(inputs) == 1 and len(outputs) == 1
                  and functions.get(outputs[0]) in (inputs[0], "!" + inputs[0], f"({inputs[0]})", f"(!{inputs[0]})"))
        cells[start.group(1)] = {
            "pins": pins,
            "clock_pins": clock_pins,
            "gate": gate,
            "sequential": not gate and bool(re.search(r"\b(ff|latch)\s*\(", chunk)),
            "buffer": buffer,
            "leakage": leakage if found else None,
        }

# ------------------------------------------------------------------------------
# Final netlist
# ------------------------------------------------------------------------------

netlist = read_text(args.netlist, "netlist")
module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;", netlist, re.S)
if not module or "endmodule" not in netlist:
    fail(f"no module in {args.netlist}")
body = netlist[module.end(): netlist.rindex("endmodule")]

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s(){}]*)\s*\)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


ports = {}
instances = {}
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    declaration = DECLARATION.match(statement)
    if declaration:
        kind, _, high, low, names = declaration.groups()
        if kind == "wire":
            continue
        for name in (plain(word.strip()) for word in names.split(",")):
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
        continue
    found = INSTANCE.match(statement)
    if not found:
        fail(f"unparsed statement in {args.netlist}: {statement[:80]}")
    master, name, connections = found.group(1), plain(found.group(2)), found.group(3)
    if PHYSICAL.match(master):
        continue
    if CONNECTION.sub("", connections).replace(",", "").strip():
        fail(f"unparsed connections of {name}: {connections[:80]}")
    pins = []
    for pin, value in CONNECTION.findall(connections):
        nets = value[1:-1].split(",") if value.startswith("{") else [value]
        for net in (plain(net.strip()) for net in nets):
            if net and not re.match(r"^\d+'[bhd]", net):
                pins.append((pin, net))
    instances[name] = (master, pins)

unknown = sorted({master for master, _ in instances.values() if master not in cells})
if unknown:
    fail(f"{len(unknown)} cells of the netlist have no Liberty view, first {unknown[:3]}")

missing = [name for name in power if name not in instances]
extra = [name for name in instances if name not in power]
if missing or extra:
    fail(f"netlist and power table differ: {len(missing)} instances only in power/instances.tsv "
         f"(first {missing[:2]}), {len(extra)} only in the netlist (first {extra[:2]})")

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

driver = {}
loads = defaultdict(list)
port_loads = defaultdict(list)
for name, kind in ports.items():
    if kind == "input":
        driver[name] = ("port", name)
    elif kind == "output":
        port_loads[name].append(name)
outputs_of = defaultdict(list)
inputs_of = defaultdict(list)
for name, (master, pins) in instances.items():
    directions = cells[master]["pins"]
    for pin, net in pins:
        direction = directions.get(pin)
        if direction is None:
            fail(f"{name} connects pin {pin}, which {master} does not have")
        if direction == "output":
            if net in driver:
                fail(f"net {net} has two drivers, {driver[net]} and {name}/{pin}")
            driver[net] = (name, pin)
            outputs_of[name].append(net)
        elif direction == "input":
            loads[net].append((name, pin))
            inputs_of[name].append((pin, net))


macros = {name for name, (master, _) in instances.items() if master.startswith("fake")}
registers = {name for name, (master, _) in instances.items() if cells[master]["sequential"]}
gates = {name for name, (master, _) in instances.items() if cells[master]["gate"]}
standard = {name for name in instances if name not in macros and name in power}

# ------------------------------------------------------------------------------
# Clock network: buffers, gates and sinks from the clock ports
# ------------------------------------------------------------------------------

clock_buffers = {}          # buffer -> (clock, gate or None)
register_gate = {}          # register -> (clock, gate or None)
macro_clock_pins = 0
clock_other = []
for clock in args.clocks.split():
    if clock not in ports:
        fail(f"no clock port {clock} in the netlist")
    queue = [(clock, None)]
    while queue:
        net, gate = queue.pop()
        for load, pin in loads.get(net, []):
            master = instances[load][0]
            if load in macros:
                macro_clock_pins += 1
            elif load in gates and pin in cells[master]["clock_pins"]:
                queue.extend((output, load) for output in outputs_of[load])
            elif load in registers and pin in cells[master]["clock_pins"]:
                register_gate[load] = (clock, gate)
            elif cells[master]["buffer"]:
                clock_buffers[load] = (clock, gate)
                queue.extend((output, gate) for output in outputs_of[load])
            else:
                clock_other.append(f"{load}/{pin}")
if clock_other:
    fail(f"{len(clock_other)} clock network loads are neither buffer, gate, register nor macro, "
         f"first {clock_other[:3]}")
unclocked = sorted(registers - set(register_gate))
if unclocked:
    fail(f"{len(unclocked)} registers are reached by no clock port, first {unclocked[:3]}")

# ------------------------------------------------------------------------------
# Hold buffers and port delay cells
# ------------------------------------------------------------------------------

hold_buffers = {name for name in standard if HOLD_NAME.match(name)}
for name in hold_buffers:
    if not cells[instances[name][0]]["buffer"]:
        fail(f"hold buffer {name} is a {instances[name][0]}, not a buffer or delay cell")

delay_patterns = [re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
                  for pattern in args.delay_inputs.split()]


def first_cells(net):
    # the first cells behind a net, past any hold buffers
    found = []
    queue = [net]
    while queue:
        for load, pin in loads.get(queue.pop(), []):
            if load in hold_buffers:
                queue.extend(outputs_of[load])
            else:
                found.append(load)
    return found


port_delay_cells = set()
port_delay_other = set()
for port, kind in ports.items():
    if kind != "input":
        continue
    data_input = any(pattern.match(port) for pattern in delay_patterns)
    for load in first_cells(port):
        if PORT_BUFFER_NAME.match(load) and DELAY_CELL.match(instances[load][0]):
            (port_delay_cells if data_input else port_delay_other).add(load)
stray_delay = [name for name in standard if PORT_BUFFER_NAME.match(name) and DELAY_CELL.match(instances[name][0])
               and name not in port_delay_cells | port_delay_other]
if stray_delay:
    fail(f"{len(stray_delay)} port buffers are delay cells behind no input port, first {stray_delay[:3]}")


def sink_kind(load, pin):
    master = instances[load][0]
    if master.startswith("fakeram"):
        return "bank macro inputs"
    if master.startswith("fakeregfile"):
        return "queue macro inputs"
    if load in registers:
        return {"D": "register D, functional", "SI": "scan inputs"}.get(pin, f"register {pin}")
    if load in gates:
        return "clock gate enables"
    if PORT_BUFFER_NAME.match(load):
        return "register D, from input ports"
    return "logic inputs"


hold_kinds = {}
mixed_chains = 0
for name in hold_buffers:
    kinds = set()
    queue = [name]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for net in outputs_of[current]:
            if port_loads.get(net):
                kinds.add("output ports")
            for load, pin in loads.get(net, []):
                if load in hold_buffers:
                    queue.append(load)
                else:
                    kinds.add(sink_kind(load, pin))
    if not kinds:
        fail(f"hold buffer {name} reaches no sink")
    if len(kinds) > 1:
        mixed_chains += 1
    hold_kinds[name] = " and ".join(sorted(kinds))

# ------------------------------------------------------------------------------
# Units: by name, then by the cone of each cell
# ------------------------------------------------------------------------------

# A cell without a hierarchical name takes the unit of the named cells (registers,
# clock gates, macros, tie cells) that its output reaches through the fewest
# cells. Where several units are equally near, the one with the most pins at
# that depth wins, then the one listed first. Cells whose output reaches no
# named cell (output port buffers) take the unit of their nearest drivers the
# same way. The clock network is left out of both walks.
unit = {}
for name in instances:
    named = unit_of_name(name)
    if named:
        unit[name] = named
clock_network = set(clock_buffers) | gates
attributed_by = Counter({"name": len(unit)})


def pick(tally):
    return min(tally, key=lambda key: (-tally[key], UNIT_ORDER[key]))


frontier = set(unit)
while frontier:
    candidates = set()
    for name in frontier:
        for pin, net in inputs_of[name]:
            source = driver.get(net, ("port",))[0]
            if source != "port" and source not in unit and source not in clock_network:
                candidates.add(source)
    chosen = {}
    for name in candidates:
        tally = Counter(unit[load] for net in outputs_of[name] for load, _ in loads.get(net, []) if load in unit)
        if tally:
            chosen[name] = pick(tally)
    unit.update(chosen)
    frontier = set(chosen)
    attributed_by["fan-out cone"] += len(frontier)

frontier = set(unit)
while frontier:
    candidates = set()
    for name in frontier:
        for net in outputs_of[name]:
            for load, _ in loads.get(net, []):
                if load not in unit and load not in clock_network:
                    candidates.add(load)
    chosen = {}
    for name in candidates:
        tally = Counter(unit[driver[net][0]] for _, net in inputs_of[name]
                        if driver.get(net, ("port",))[0] in unit)
        if tally:
            chosen[name] = pick(tally)
    unit.update(chosen)
    frontier = set(chosen)
    attributed_by["fan-in cone"] += len(frontier)

unattributed = sorted(name for name in standard if name not in unit and name not in clock_network)

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------


def total(names, column=4):
    return sum(power[name][column] for name in names)


def leak(names):
    return total(names, 3)


std_total = total(standard)
std_leakage = leak(standard)
signoff_std = (figures["power_mw"] - figures["macro_power_mw"]) / 1e3
if abs(std_total - signoff_std) > 0.005 * signoff_std:
    fail(f"standard cells of power/instances.tsv sum to {mw(std_total):.3f} mW, "
         f"sign-off's power less macros is {mw(signoff_std):.3f} mW")

clock_cells = set(clock_buffers) | gates
sequential_cells = registers & standard
logic_cells = standard - clock_cells - sequential_cells
groups = [("clock_power_mw", clock_cells), ("sequential_power_mw", sequential_cells),
          ("combinational_power_mw", logic_cells)]
for figure, names in groups:
    if abs(mw(total(names)) - figures[figure]) > 0.01 * max(figures[figure], 0.1):
        fail(f"{figure}: {mw(total(names)):.3f} mW by this script's classes, {figures[figure]:.3f} mW in report.json")

title = f" ({args.run})" if args.run else ""
print(f"read {signoff / 'report.json'}, {signoff / 'power' / 'instances.tsv'} ({len(power)} instances, "
      f"{physical_cells} tap, fill and decap cells left out), {args.netlist} and {len(liberty_files)} Liberty files")
print()
print(f"Sign-off figures{title}")
print(f"  {'figure':34s} {'mW':>9s}")
for name in FIGURES:
    print(f"  {name:34s} {figures[name]:9.3f}")
print(f"  {'standard cells (power less macros)':34s} {mw(std_total):9.3f}")
print(f"  {'standard-cell leakage':34s} {mw(std_leakage):9.4f}")
print(f"  {'macro leakage (Liberty)':34s} {mw(leak(macros)):9.4f}")
for name in FIGURES:
    print(f"FIGURE {name} {figures[name]:.4f}")
print(f"FIGURE std_cell_power_mw {mw(std_total):.4f}")
print(f"FIGURE std_cell_leakage_mw {mw(std_leakage):.5f}")

# by unit
unit_rows = defaultdict(set)
for name in standard:
    if name in clock_cells:
        unit_rows["clock network"].add(name)
    elif name in hold_buffers:
        unit_rows["hold buffers"].add(name)
    elif name in port_delay_cells:
        unit_rows["port delay cells"].add(name)
    elif name in unit:
        unit_rows[unit[name]].add(name)
    else:
        unit_rows["unattributed"].add(name)
row_names = [name for name, _ in UNITS] + ["clock network", "hold buffers", "port delay cells", "unattributed"]
print()
print(f"Standard-cell power by unit{title}")
print(f"  {'unit':22s} {'cells':>7s} {'registers':>9s} {'reg mW':>8s} {'logic mW':>8s} {'total mW':>8s} "
      f"{'share':>6s} {'leak uW':>8s}")
for row in row_names:
    names = unit_rows.get(row, set())
    row_registers = names & sequential_cells
    print(f"  {row:22s} {len(names):7d} {len(row_registers):9d} {mw(total(row_registers)):8.3f} "
          f"{mw(total(names - row_registers)):8.3f} {mw(total(names)):8.3f} "
          f"{100 * total(names) / std_total:5.1f}% {uw(leak(names)):8.3f}")
    key = re.sub(r"[^a-z]+", "_", row.lower()).strip("_")
    print(f"FIGURE unit_{key}_power_mw {mw(total(names)):.4f}")
    print(f"FIGURE unit_{key}_leakage_uw {uw(leak(names)):.4f}")
print(f"  {'all':22s} {len(standard):7d} {len(sequential_cells):9d} {'':8s} {'':8s} {mw(std_total):8.3f}")
print(f"  units by name: {attributed_by['name']} cells, by fan-out cone: {attributed_by['fan-out cone']}, "
      f"by fan-in cone: {attributed_by['fan-in cone']}, unattributed: {len(unattributed)}"
      + (f" (first {unattributed[:3]})" if unattributed else ""))
print(f"FIGURE cells_unattributed {len(unattributed)}")

# ------------------------------------------------------------------------------
# Activity of the workload
# ------------------------------------------------------------------------------

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
activity = {}
for line in read_text(signoff / "activity" / "activity.tcl", "activity").splitlines():
    found = ACTIVITY.match(line)
    if found:
        activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
if not activity:
    fail("activity/activity.tcl sets no activity")


def rate(name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        fail(f"activity/activity.tcl has no activity of {key}")
    return activity[key][0]


cycle_rate = {}
for clock in args.clocks.split():
    if clock not in activity:
        fail(f"activity/activity.tcl has no activity of the clock port {clock}")
    cycle_rate[clock] = activity[clock][0] / 2

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# A register whose data pins and outputs never toggle spends its internal
# power at its clock pin alone. That energy per clock transition, taken for
# each register cell from such registers, prices the clock pins of all.
clock_energy = defaultdict(list)
register_clock_rate = {}
register_change = {}
for name in sequential_cells:
    master = instances[name][0]
    clock_pin = next(pin for pin in cells[master]["clock_pins"])
    register_clock_rate[name] = rate(name, clock_pin)
    clock = register_gate[name][0]
    changes = [rate(name, net_pin) for net_pin, net in instances[name][1]
               if cells[master]["pins"].get(net_pin) == "output"]
    register_change[name] = max(changes) / cycle_rate[clock] if changes else 0.0
    quiet = all(rate(name, pin) == 0 for pin, _ in instances[name][1] if pin != clock_pin)
    if quiet and register_clock_rate[name] > 0:
        clock_energy[master].append(power[name][1] / register_clock_rate[name])
energy = {master: statistics.median(values) for master, values in clock_energy.items()}
priced = [name for name in sequential_cells if instances[name][0] in energy]
clock_pin_power = sum(energy[instances[name][0]] * register_clock_rate[name] for name in priced)

print()
print(f"Clock network{title}")
print(f"  {'part':40s} {'cells':>7s} {'mW':>8s} {'internal':>8s} {'switch':>8s} {'leak uW':>8s}")
clock_parts = []
for clock in args.clocks.split():
    for gated, label in ((False, "tree to gates and sinks"), (True, "tree behind gates")):
        names = {name for name, (owner, gate) in clock_buffers.items() if owner == clock and (gate is not None) == gated}
        clock_parts.append((f"{clock} buffers, {label}", names))
clock_parts.append(("clock buffers, all", set(clock_buffers)))
clock_parts.append(("clock gates", gates))
for label, names in clock_parts:
    print(f"  {label:40s} {len(names):7d} {mw(total(names)):8.3f} {mw(total(names, 1)):8.3f} "
          f"{mw(total(names, 2)):8.3f} {uw(leak(names)):8.3f}")
print(f"  {'register clock pins (in registers)':40s} {len(priced):7d} {mw(clock_pin_power):8.3f}")
print(f"  clock pin energy per transition from {sum(len(values) for values in clock_energy.values())} quiet "
      f"registers of {len(energy)} cells; {len(sequential_cells) - len(priced)} registers of other cells not priced")
print(f"  sinks: {len(register_gate)} registers and latches, {macro_clock_pins} macro clock pins")
print(f"FIGURE clock_buffers {len(clock_buffers)}")
print(f"FIGURE clock_buffers_power_mw {mw(total(clock_buffers)):.4f}")
print(f"FIGURE clock_gates {len(gates)}")
print(f"FIGURE clock_gates_power_mw {mw(total(gates)):.4f}")
print(f"FIGURE clock_pins_power_mw {mw(clock_pin_power):.4f}")

# ------------------------------------------------------------------------------
# Hold cells
# ------------------------------------------------------------------------------

print()
print(f"Hold buffers by the sink at the end of their chain, and port delay cells{title}")
print(f"  {'cells':40s} {'count':>7s} {'uW':>8s} {'leak uW':>8s}")
by_kind = defaultdict(set)
for name, kind in hold_kinds.items():
    by_kind[kind].add(name)
for kind in sorted(by_kind, key=lambda key: -len(by_kind[key])):
    names = by_kind[kind]
    print(f"  {'hold buffers, ' + kind:40s} {len(names):7d} {uw(total(names)):8.2f} {uw(leak(names)):8.3f}")
    key = re.sub(r"[^a-z]+", "_", kind.lower()).strip("_")
    print(f"FIGURE hold_buffers_{key} {len(names)}")
print(f"  {'hold buffers, all':40s} {len(hold_buffers):7d} {uw(total(hold_buffers)):8.2f} "
      f"{uw(leak(hold_buffers)):8.3f}")
print(f"  {'port delay cells, data inputs':40s} {len(port_delay_cells):7d} {uw(total(port_delay_cells)):8.2f} "
      f"{uw(leak(port_delay_cells)):8.3f}")
print(f"  {'port buffers sized to delay cells':40s} {len(port_delay_other):7d} "
      f"{uw(total(port_delay_other)):8.2f} {uw(leak(port_delay_other)):8.3f}")
hold_cells = hold_buffers | port_delay_cells
print(f"  {'hold buffers and port delay cells':40s} {len(hold_cells):7d} {uw(total(hold_cells)):8.2f} "
      f"{uw(leak(hold_cells)):8.3f}")
masters = Counter(instances[name][0] for name in hold_buffers)
print("  hold buffer cells: " + ", ".join(f"{count} {master}" for master, count in masters.most_common()))
print(f"  chains that end at sinks of more than one kind: {mixed_chains}")
print(f"FIGURE hold_buffers {len(hold_buffers)}")
print(f"FIGURE port_delay_cells {len(port_delay_cells)}")
print(f"FIGURE port_buffers_sized_to_delay_cells {len(port_delay_other)}")
print(f"FIGURE hold_cells {len(hold_cells)}")
print(f"FIGURE hold_cells_power_mw {mw(total(hold_cells)):.4f}")

# ------------------------------------------------------------------------------
# Threshold voltage
# ------------------------------------------------------------------------------

by_vt = defaultdict(set)
for name in standard:
    found = VT_SUFFIX.search(instances[name][0])
    if not found:
        fail(f"{name} is a {instances[name][0]}, with no threshold suffix")
    by_vt[found.group(1)].add(name)
print()
print(f"Standard-cell power by threshold voltage{title}")
print(f"  {'VT':6s} {'cells':>7s} {'mW':>8s} {'share':>6s} {'leak uW':>8s} {'share':>6s}")
for vt in ("L", "R", "SL"):
    names = by_vt[vt]
    print(f"  {VT_NAMES[vt]:6s} {len(names):7d} {mw(total(names)):8.3f} {100 * total(names) / std_total:5.1f}% "
          f"{uw(leak(names)):8.3f} {100 * leak(names) / std_leakage:5.1f}%")
    print(f"FIGURE vt_{VT_NAMES[vt].lower()}_cells {len(names)}")
    print(f"FIGURE vt_{VT_NAMES[vt].lower()}_power_mw {mw(total(names)):.4f}")
    print(f"FIGURE vt_{VT_NAMES[vt].lower()}_leakage_uw {uw(leak(names)):.4f}")

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

# A gate is open in a cycle when its gated clock pulses, so its open fraction
# is the toggle rate of GCLK over that of CLK. The registers behind it change
# in at least as many cycles as the most active of them, and in at most the
# sum of theirs, which bounds the open cycles in which nothing changes.
def clock_pin_power(name):
    master = instances[name][0]
    return energy[master] * register_clock_rate[name] if master in energy else 0.0


behind = defaultdict(list)
for name, (clock, gate) in register_gate.items():
    if gate:
        behind[gate].append(name)
buffers_behind = defaultdict(set)
for name, (clock, gate) in clock_buffers.items():
    if gate:
        buffers_behind[gate].add(name)
gated_registers = sum(len(names) for names in behind.values())
gate_rows = []
for gate in sorted(gates):
    master = instances[gate][0]
    clock_pin = next(pin for pin in cells[master]["clock_pins"])
    gated_pin = next(pin for pin, direction in cells[master]["pins"].items() if direction == "output")
    clock_rate = rate(gate, clock_pin)
    open_fraction = rate(gate, gated_pin) / clock_rate if clock_rate else 0.0
    changes = [register_change[name] for name in behind[gate]]
    proven_idle = open_fraction - min(open_fraction, sum(changes))
    possible_idle = open_fraction - min(open_fraction, max(changes, default=0.0))
    gated_power = total(buffers_behind[gate]) + sum(clock_pin_power(name) for name in behind[gate])
    gate_rows.append((gate, open_fraction, proven_idle, possible_idle, len(behind[gate]), gated_power))

print()
print(f"Clock gating on the workload{title}")
share = 100.0 * gated_registers / len(register_gate)
print(f"  {gated_registers} of {len(register_gate)} registers and latches ({share:.1f} %) are clocked through "
      f"{len(gates)} clock gates")
print(f"FIGURE gated_register_share_pct {share:.2f}")
print(f"  {'gate group':44s} {'gates':>5s} {'regs':>5s} {'open':>6s} {'range':>13s} {'idle':>13s} "
      f"{'clock mW':>8s}")
groups = defaultdict(list)
for row in gate_rows:
    groups[re.sub(r"\[\d+\]", "[*]", row[0]).removesuffix(".u_cell")].append(row)
for group in sorted(groups, key=lambda key: UNIT_ORDER[unit_of_name(key.replace("[*]", "[0]"))]):
    rows = groups[group]
    opens = [row[1] for row in rows]
    mean_open = statistics.mean(opens)
    proven = statistics.mean(row[2] for row in rows)
    possible = statistics.mean(row[3] for row in rows)
    print(f"  {group:44s} {len(rows):5d} {sum(row[4] for row in rows):5d} {100 * mean_open:5.1f}% "
          f"{100 * min(opens):5.1f}-{100 * max(opens):5.1f}% {100 * proven:5.1f}-{100 * possible:5.1f}% "
          f"{mw(sum(row[5] for row in rows)):8.3f}")
    key = re.sub(r"[^a-z0-9]+", "_", group.replace("[*]", "").lower()).strip("_")
    print(f"FIGURE gate_open_pct_{key} {100 * mean_open:.2f}")
print("  open: cycles with a gated clock pulse; idle: open cycles in which no register behind the gate changes,")
print("  at least and at most; clock mW: the tree behind the gates and the clock pins of their registers")

idle_gates = [row for row in gate_rows if row[2] >= 0.05]
print(f"  gates open in at least 5 % of cycles with nothing to capture: {len(idle_gates)}")
for gate, open_fraction, proven, possible, count, gated_power in sorted(idle_gates, key=lambda row: -row[2]):
    print(f"    {gate:52s} open {100 * open_fraction:5.1f} %, idle at least {100 * proven:5.1f} %, "
          f"{count} registers, {mw(gated_power):.3f} mW behind it")
print(f"FIGURE gates_open_idle {len(idle_gates)}")

# Registers without a gate, and the leaf buffers that clock nothing else
ungated = defaultdict(list)
for name, (clock, gate) in register_gate.items():
    if gate is None:
        ungated[unit.get(name, "unattributed")].append(name)
quiet_ungated = {name for names in ungated.values() for name in names if register_change[name] < 0.01}
leaf_sinks = defaultdict(set)
for name in register_gate:
    master = instances[name][0]
    net = next(net for pin, net in instances[name][1] if pin in cells[master]["clock_pins"])
    leaf_sinks[driver[net][0]].add(name)
quiet_leaves = {buffer for buffer, sinks in leaf_sinks.items()
                if buffer in clock_buffers and sinks <= quiet_ungated
                and all(load in sinks for net in outputs_of[buffer] for load, _ in loads.get(net, []))}
print(f"  registers clocked in every cycle, by unit (change: mean changes per cycle; quiet: under 1 %)")
print(f"    {'unit':22s} {'regs':>6s} {'change':>7s} {'quiet':>6s} {'pins mW':>8s} {'leaves':>6s} "
      f"{'leaf mW':>8s}")
for row in [name for name, _ in UNITS] + ["unattributed"]:
    names = ungated.get(row, [])
    if names:
        mean_change = statistics.mean(register_change[name] for name in names)
        quiet = [name for name in names if name in quiet_ungated]
        leaves = {buffer for buffer in quiet_leaves if leaf_sinks[buffer] & set(quiet)}
        print(f"    {row:22s} {len(names):6d} {100 * mean_change:6.1f}% {len(quiet):6d} "
              f"{mw(sum(clock_pin_power(name) for name in quiet)):8.3f} {len(leaves):6d} {mw(total(leaves)):8.3f}")
ungated_count = sum(len(names) for names in ungated.values())
quiet_power = sum(clock_pin_power(name) for name in quiet_ungated) + total(quiet_leaves)
print(f"  {len(quiet_ungated)} of {ungated_count} registers without a gate change in under 1 % of cycles; their "
      f"clock pins and the {len(quiet_leaves)} leaf buffers that clock only them take {mw(quiet_power):.3f} mW")
print(f"FIGURE ungated_registers {ungated_count}")
print(f"FIGURE ungated_quiet_registers {len(quiet_ungated)}")
print(f"FIGURE ungated_quiet_clock_power_mw {mw(quiet_power):.4f}")

# ------------------------------------------------------------------------------
# Swap to RVT by slack
# ------------------------------------------------------------------------------

if args.slack:
    slack = {}
    for number, line in enumerate(read_text(args.slack, "slack table").splitlines()):
        fields = line.split("\t")
        if number == 0:
            if fields[:3] != ["instance", "cell", "slack_ps"]:
                fail(f"{args.slack} does not start with instance, cell and slack_ps")
            continue
        if len(fields) != 3:
            fail(f"{args.slack} line {number + 1} has {len(fields)} fields")
        slack[fields[0]] = float(fields[2]) if fields[2] != "none" else None
    missing = [name for name in standard if name not in slack]
    if missing:
        fail(f"{len(missing)} standard cells have no slack in {args.slack}, first {missing[:3]}")
    steps = [float(step) for step in args.slack_steps.split(",")]

    # The clock network, hold buffers and delay cells keep their cells, since
    # their delay is what they are there for.
    candidates = [name for name in standard - clock_cells - hold_buffers - port_delay_cells - port_delay_other
                  if VT_SUFFIX.search(instances[name][0]).group(1) in ("L", "SL")]
    no_variant = set()

    def saving(name, to):
        master = instances[name][0]
        other = VT_SUFFIX.sub(f"_ASAP7_75t_{to}", master)
        if other not in cells or not cells[master]["leakage"] or cells[other]["leakage"] is None:
            no_variant.add(master)
            return 0.0
        return power[name][3] * (1 - cells[other]["leakage"] / cells[master]["leakage"])

    def vt(name):
        return VT_SUFFIX.search(instances[name][0]).group(1)

    print()
    print(f"LVT and SLVT cells by worst setup slack through them at SS, functional mode{title}")
    print(f"  {'slack above':12s} {'LVT':>6s} {'SLVT':>6s} {'leak uW':>8s} {'to RVT uW':>9s} {'share':>6s} "
          f"{'SLVT to LVT uW':>14s} {'mW':>7s} {'LVT int':>7s} {'SLVT int':>8s}")
    for step in steps:
        chosen = [name for name in candidates if slack[name] is None or slack[name] > step]
        counts = Counter(vt(name) for name in chosen)
        gain = sum(saving(name, "R") for name in chosen)
        partial = sum(saving(name, "L") for name in chosen if vt(name) == "SL")
        print(f"  {step:8.0f} ps {counts['L']:6d} {counts['SL']:6d} {uw(leak(chosen)):8.3f} {uw(gain):9.3f} "
              f"{100 * gain / std_leakage:5.1f}% {uw(partial):14.3f} {mw(total(chosen)):7.3f} "
              f"{mw(total([name for name in chosen if vt(name) == 'L'], 1)):7.3f} "
              f"{mw(total([name for name in chosen if vt(name) == 'SL'], 1)):8.3f}")
        print(f"FIGURE vt_swap_{step:.0f}ps_cells {len(chosen)}")
        print(f"FIGURE vt_swap_{step:.0f}ps_leakage_saving_uw {uw(gain):.4f}")
        print(f"FIGURE vt_swap_{step:.0f}ps_slvt_to_lvt_saving_uw {uw(partial):.4f}")
    unconstrained = sum(1 for name in candidates if slack[name] is None)
    print(f"  {len(candidates)} LVT and SLVT cells outside the clock network and hold cells, {unconstrained} "
          f"on no constrained path; savings at TT from the Liberty leakage of the cell of the same function "
          f"and size" + (f"; no such cell for {sorted(no_variant)[:3]}" if no_variant else ""))
    print("  mW: power of the cells; int: their internal power in mW, LVT and SLVT")

    # Buffers that repair added, by the slack of their paths
    repair = [name for name in standard - clock_cells - hold_buffers - port_delay_cells - port_delay_other
              if REPAIR_NAME.match(name)]
    print()
    print(f"Buffers and inverters of the electrical and timing repair by worst setup slack at SS{title}")
    # Internal power of a buffer or inverter grows with its drive. The bound
    # takes each cell down to the least drive that the layout may use, BUFx2
    # or INVx1, and keeps its output net's switching power.
    def downsized(name):
        found = re.match(r"^(BUF|INV)x(\d+)", instances[name][0])
        if not found:
            return 0.0
        least = 2 if found.group(1) == "BUF" else 1
        return power[name][1] * max(0.0, 1 - least / int(found.group(2)))

    print(f"  {'slack above':12s} {'cells':>7s} {'mW':>8s} {'leak uW':>8s} {'to least drive mW':>17s}")
    for step in [0.0] + steps:
        chosen = [name for name in repair if slack[name] is None or slack[name] > step]
        bound = sum(downsized(name) for name in chosen)
        print(f"  {step:8.0f} ps {len(chosen):7d} {mw(total(chosen)):8.3f} {uw(leak(chosen)):8.3f} {mw(bound):17.3f}")
        print(f"FIGURE repair_buffers_{step:.0f}ps_power_mw {mw(total(chosen)):.4f}")
        print(f"FIGURE repair_buffers_{step:.0f}ps_downsize_bound_mw {mw(bound):.4f}")
    print("  to least drive: internal power that the cells would shed at BUFx2 or INVx1, an upper bound")

# Limits of the release
misses = []
if args.max_leakage_uw is not None and uw(std_leakage) > args.max_leakage_uw:
    misses.append(f"standard-cell leakage {uw(std_leakage):.2f} uW over {args.max_leakage_uw:.2f} uW")
if args.max_hold_cells is not None and len(hold_cells) > args.max_hold_cells:
    misses.append(f"{len(hold_cells)} hold cells over {args.max_hold_cells}")

print()
if misses:
    fail("; ".join(misses))
leakage_limit = f"limit {args.max_leakage_uw:.2f} uW" if args.max_leakage_uw is not None else "no limit, reported"
hold_limit = f"limit {args.max_hold_cells}" if args.max_hold_cells is not None else "no limit"
print(f"power_breakdown: {mw(std_total):.3f} mW of standard cells, {mw(std_leakage):.4f} mW leakage "
      f"({leakage_limit}), {len(hold_cells)} hold cells ({hold_limit}), {len(unattributed)} cells unattributed")
