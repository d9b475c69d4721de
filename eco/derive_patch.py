#!/usr/bin/env python3
# ==============================================================================
# derive_patch.py: gate-level edit list of a functional ECO
# ==============================================================================
"""Compares the synthesized netlist of the patched RTL with the final
netlist of the signed-off layout and writes the edits that give the layout
the new function.

Both netlists are simulated on the same random words: every register,
latch, clock gate, macro output and input port is a leaf with a word drawn
from its name, so a net of either netlist is known by its word. A pin of a
register or macro, or an output port, whose word differs is a change point.
Each change point is driven from a copy of the new logic behind it, cut at
every net whose word (or its complement) some net of the final netlist
already carries. Gates of the final netlist that then drive nothing are
removed. The edited final netlist is simulated again, and every change point
must then carry the new word. Equal words are evidence, not proof: the ECO
netlist is proved against the patched RTL afterwards.
"""

import argparse
import gzip
import os
import hashlib
import re
import sys
from collections import defaultdict

WIDTH = 1 << 17
MASK = (1 << WIDTH) - 1


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def compile_function(text):
    """Liberty function to a Python expression over the dict p."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(M ^ %s)" % primary()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError("unbalanced function: " + text)
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = "p[%r]" % token
        while peek() == "'":
            take()
            value = "(M ^ %s)" % value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, conjunction())
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, exclusive())
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError("unparsed function: " + text)
    return result


def groups(text, start, end):
    """Groups (kind, name, body) directly inside text[start:end]."""
    header = re.compile(r"([A-Za-z_]+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{")
    index = start
    while True:
        match = header.search(text, index, end)
        if not match:
            return
        depth = 1
        position = match.end()
        while depth:
            brace = text.find("{", position, end)
            close = text.find("}", position, end)
            if close == -1:
                raise ValueError("unbalanced Liberty group " + match.group(2))
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1), match.group(2).strip(), text[match.end():position - 1]
        index = position


def read_liberty(paths):
    """Cell name to (sequential, {output: function}, [inputs], [outputs])."""
    cells = {}
    for path in paths:
        text = liberty_text(path)
        library = next(groups(text, 0, len(text)))
        bus_types = {}
        for kind, name, body in groups(library[2], 0, len(library[2])):
            if kind == "type":
                width = int(re.search(r"bit_width\s*:\s*(\d+)", body).group(1))
                high = int(re.search(r"bit_from\s*:\s*(\d+)", body).group(1))
                low = int(re.search(r"bit_to\s*:\s*(\d+)", body).group(1))
                bus_types[name] = (max(high, low), min(high, low), width)
        for kind, name, body in groups(library[2], 0, len(library[2])):
            if kind != "cell" or name in cells:
                continue
            sequential = False
            outputs = {}
            inputs = []
            for pin_kind, pin_name, pin_body in groups(body, 0, len(body)):
                if pin_kind in ("ff", "latch", "statetable", "memory"):
                    sequential = True
                    continue
                if pin_kind not in ("pin", "bus"):
                    continue
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else "input"
                function = re.search(r"(?:^|\n)\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if pin_kind == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body).group(1)
                    high, low, width = bus_types[bus_type]
                    names = ["%s[%d]" % (pin_name, bit) for bit in range(low, high + 1)]
                    function = None
                else:
                    names = [pin_name]
                for pin in names:
                    if direction == "output":
                        outputs[pin] = function.group(1) if function else None
                    elif direction == "input":
                        inputs.append(pin)
            if "clock_gating_integrated_cell" in body:
                sequential = True
            if any(function is None for function in outputs.values()):
                sequential = True
            compiled = {}
            if not sequential:
                for output, function in outputs.items():
                    compiled[output] = eval("lambda p, M: " + compile_function(function))
            cells[name] = (sequential, compiled, inputs, sorted(outputs))
    return cells


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

def odb_name(verilog_name):
    """A Verilog identifier as the layout database spells an instance."""
    if verilog_name.startswith("\\"):
        verilog_name = verilog_name[1:]
    return verilog_name.replace("[", "\\[").replace("]", "\\]")


def net_name(verilog_name):
    name = verilog_name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self):
        self.masters = {}                    # instance -> master
        self.pins = {}                       # instance -> {pin: net}
        self.inputs = []                     # input port nets
        self.outputs = []                    # output port nets


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    header = text.find(");")
    body = text[header + 2:]
    for direction, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (netlist.inputs if direction == "input" else netlist.outputs).extend(bits)
    instance = re.compile(r"\n\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
    for master, name, connections in instance.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = odb_name(name)
        netlist.masters[name] = master
        pins = {}
        for pin, net in connection.findall(connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = net_name(bit)
            elif net:
                pins[pin] = net_name(net)
        netlist.pins[name] = pins
    if re.search(r"\n\s*assign\s", body):
        raise SystemExit("derive_patch: FAIL the synthesized netlist holds assign statements, which are not read")
    return netlist


def read_dump(path):
    netlist = Netlist()
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "port":
            name, direction, net = fields[1:4]
            if net != "-":
                (netlist.inputs if direction == "INPUT" else netlist.outputs).append(net)
        elif fields[0] == "inst":
            current = fields[1]
            netlist.masters[current] = fields[2]
            netlist.pins[current] = {}
        elif fields[0] == "pin":
            if fields[3] != "-":
                netlist.pins[current][fields[1]] = fields[3]
    return netlist


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Each leaf word is made of segments in which a bit is 1 with probability
# 1/2, 1/4 to 1/32, or 3/4 and 7/8. Uniform bits alone meet an equality of
# three 6-bit register fields in one word bit of 260,000.
SEGMENTS = (("and", 1), ("and", 2), ("and", 3), ("and", 4), ("and", 5), ("or", 2), ("or", 3), ("or", 4),
            ("and", 2), ("and", 3), ("and", 4), ("or", 2), ("or", 3), ("and", 6), ("or", 5), ("and", 1))


def word(key, seed):
    bits = WIDTH // len(SEGMENTS)
    value = 0
    for index, (kind, count) in enumerate(SEGMENTS):
        segment = None
        for stream in range(count):
            digest = hashlib.shake_256(("%s/%s/%d/%d" % (seed, key, index, stream)).encode()).digest(bits // 8)
            part = int.from_bytes(digest, "little")
            if segment is None:
                segment = part
            elif kind == "and":
                segment &= part
            else:
                segment |= part
        value |= segment << (index * bits)
    return value


class Simulation:
    """Words of every net of a netlist."""

    def __init__(self, netlist, cells, seed):
        self.netlist = netlist
        self.cells = cells
        self.seed = seed
        self.driver = {}
        self.words = {}
        self.levels = defaultdict(int)
        for net in netlist.inputs:
            self.words[net] = word("port:" + net, seed)
        for name, master in netlist.masters.items():
            cell = cells.get(master)
            if cell is None:
                continue
            sequential, functions, inputs, outputs = cell
            for pin in outputs:
                net = netlist.pins[name].get(pin)
                if net is None:
                    continue
                if net in self.driver or net in netlist.inputs:
                    raise SystemExit("derive_patch: FAIL net %s has two drivers" % net)
                self.driver[net] = (name, pin)
                if sequential:
                    self.words[net] = word("leaf:%s/%s" % (name, pin), seed)

    def value(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.words[current] = 0
                stack.pop()
                continue
            name, pin = driver
            sequential, functions, inputs, outputs = self.cells[self.netlist.masters[name]]
            pins = self.netlist.pins[name]
            missing = [pins[input_pin] for input_pin in inputs
                       if input_pin in pins and pins[input_pin] not in self.words]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.words.get(pins.get(input_pin), 0) for input_pin in inputs}
            level = 1 + max([self.levels[pins[input_pin]] for input_pin in inputs if input_pin in pins], default=-1)
            for output in outputs:
                if output in pins:
                    self.words[pins[output]] = functions[output](values, MASK)
                    self.levels[pins[output]] = level
            stack.pop()
        return self.words[net]

    def evaluate_all(self):
        for net in list(self.driver):
            self.value(net)


# ------------------------------------------------------------------------------
# Derivation
# ------------------------------------------------------------------------------

# Outputs that the layout rewires (scan), compared by the scan checks
INSERTED_PORTS = re.compile(r"^scan_out\[")


# A net that is nearly constant on the words is never matched, since a rare
# condition (three register fields equal, say) can hide in its few ones; its
# gate is copied instead, down to nets that are matched safely.
RARE = 256


# Gate levels by which a reused net of the layout may lie deeper than the
# net of the new synthesis that it stands for. The layout's nets carry
# repair buffers that synthesis does not have.
LEVEL_ALLOWANCE = int(os.environ.get("ECO_LEVEL_ALLOWANCE", "2"))


def informative(value):
    ones = value.bit_count()
    return RARE <= ones <= WIDTH - RARE


def inserted(port):
    return INSERTED_PORTS.match(port) is not None


BUFFER_MASTER = re.compile(r"^(BUF|HB|CKBUF|CKINVDC|INV)")


def derive(new, final, cells, seed, log, extra):
    for netlist, label in ((new, "synthesized"), (final, "final")):
        unknown = sorted({master for master in netlist.masters.values() if master not in cells})
        for master in unknown:
            if any(netlist.pins[name] for name, m in netlist.masters.items() if m == master):
                signal = [name for name, m in netlist.masters.items() if m == master and netlist.pins[name]]
                raise SystemExit("derive_patch: FAIL %s netlist: no Liberty for %s (%d instances with pins)"
                                 % (label, master, len(signal)))

    new_sim = Simulation(new, cells, seed)
    final_sim = Simulation(final, cells, seed)

    # Leaves of the synthesized netlist must stand in the final one
    new_leaves = sorted(name for name, master in new.masters.items() if cells[master][0])
    missing = [name for name in new_leaves if name not in final.masters]
    if missing:
        raise SystemExit("derive_patch: FAIL %d registers or macros of the synthesized netlist are not in the "
                         "layout, first %s" % (len(missing), missing[0]))

    # Change points: inputs of leaves and output ports whose word differs
    changes = []
    for name in new_leaves:
        sequential, functions, inputs, outputs = cells[new.masters[name]]
        for pin in inputs:
            new_net = new.pins[name].get(pin)
            final_net = final.pins[name].get(pin)
            new_word = new_sim.value(new_net) if new_net else 0
            final_word = final_sim.value(final_net) if final_net else 0
            if new_word != final_word or (name, pin) in extra:
                changes.append((name, pin, new_net))
    for port in new.outputs:
        if inserted(port):
            continue
        if new_sim.value(port) != final_sim.value(port):
            raise SystemExit("derive_patch: FAIL output port %s changes function; only register and macro "
                             "inputs are edited" % port)
    log.append("change points: %d pins of %d registers or macros"
               % (len(changes), len({name for name, pin, net in changes})))

    # Nets of the final netlist by word, the one fewest gates from the leaves
    # first. A net is reused only where the layout has it in no more gate
    # levels than the new synthesis, so that no path through the change grows
    # longer than synthesis made it.
    final_sim.evaluate_all()
    by_word = {}
    for net in sorted(final_sim.words, key=lambda n: (final_sim.levels[n], BUFFER_MASTER.match(
            final.masters.get(final_sim.driver.get(n, ("", ""))[0], "")) is not None, n)):
        if net in final_sim.driver or net in final.inputs:
            by_word.setdefault(final_sim.words[net], net)

    def reusable(value, level, extra=0):
        return (informative(value) and value in by_word
                and final_sim.levels[by_word[value]] + extra <= level + LEVEL_ALLOWANCE)

    edits_cells = []
    edits_nets = []
    edits_connect = []
    created = {}
    mapped = {}
    counter = [0]

    def new_instance(master):
        counter[0] += 1
        name = "eco_%d" % counter[0]
        edits_cells.append((name, master))
        return name

    def new_net():
        net = "eco_net_%d" % (len(edits_nets) + 1)
        edits_nets.append(net)
        return net

    inverter = "INVx1_ASAP7_75t_R"

    def map_net(net):
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            value = new_sim.value(current)
            level = new_sim.levels[current]
            if reusable(value, level):
                mapped[current] = by_word[value]
                stack.pop()
                continue
            if reusable(MASK ^ value, level, 1):
                instance = new_instance(inverter)
                output = new_net()
                edits_connect.append((instance, "A", by_word[MASK ^ value]))
                edits_connect.append((instance, "Y", output))
                mapped[current] = output
                stack.pop()
                continue
            driver = new_sim.driver.get(current)
            if driver is None or cells[new.masters[driver[0]]][0]:
                raise SystemExit("derive_patch: FAIL net %s of the synthesized netlist has no match in the "
                                 "layout and no gate to copy" % current)
            name, pin = driver
            sequential, functions, inputs, outputs = cells[new.masters[name]]
            pending = [new.pins[name][input_pin] for input_pin in inputs
                       if new.pins[name].get(input_pin) and new.pins[name][input_pin] not in mapped]
            if pending:
                stack.extend(pending)
                continue
            if name not in created:
                instance = new_instance(new.masters[name])
                created[name] = instance
                for input_pin in inputs:
                    source = new.pins[name].get(input_pin)
                    if source is None:
                        raise SystemExit("derive_patch: FAIL input %s/%s is open" % (name, input_pin))
                    edits_connect.append((instance, input_pin, mapped[source]))
            instance = created[name]
            output = new_net()
            edits_connect.append((instance, pin, output))
            mapped[current] = output
            stack.pop()
        return mapped[net]

    disconnects = []
    for name, pin, new_net_name in changes:
        target = map_net(new_net_name) if new_net_name else None
        if final.pins[name].get(pin):
            disconnects.append((name, pin))
        if target is None:
            raise SystemExit("derive_patch: FAIL change point %s/%s becomes open" % (name, pin))
        edits_connect.append((name, pin, target))

    # Gates of the final netlist left without a load
    loads = defaultdict(int)
    for name, pins in final.pins.items():
        cell = cells.get(final.masters[name])
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell[2]:
                loads[net] += 1
    for net in final.outputs:
        loads[net] += 1
    for instance, pin, net in edits_connect:
        cell = cells[dict(edits_cells).get(instance) or final.masters[instance]]
        if pin in cell[2]:
            loads[net] += 1
    work = []
    for name, pin in disconnects:
        net = final.pins[name][pin]
        loads[net] -= 1
        work.append(net)
    # Removed in the order found, each gate after the gates that it drove
    removed = []
    removed_set = set()
    while work:
        net = work.pop()
        if loads[net] > 0 or net not in final_sim.driver:
            continue
        name, pin = final_sim.driver[net]
        cell = cells[final.masters[name]]
        if name in removed_set or cell[0]:
            continue
        outputs = [final.pins[name].get(output) for output in cell[3]]
        if any(output and loads[output] > 0 for output in outputs):
            continue
        removed.append(name)
        removed_set.add(name)
        for input_pin in cell[2]:
            source = final.pins[name].get(input_pin)
            if source:
                loads[source] -= 1
                work.append(source)

    return changes, edits_cells, edits_nets, disconnects, edits_connect, removed


def apply_edits(final, cells, edits_cells, disconnects, edits_connect, removed):
    edited = Netlist()
    edited.inputs = list(final.inputs)
    edited.outputs = list(final.outputs)
    edited.masters = dict(final.masters)
    edited.pins = {name: dict(pins) for name, pins in final.pins.items()}
    for name, master in edits_cells:
        edited.masters[name] = master
        edited.pins[name] = {}
    for name, pin in disconnects:
        del edited.pins[name][pin]
    for name, pin, net in edits_connect:
        edited.pins[name][pin] = net
    for name in removed:
        del edited.masters[name]
        del edited.pins[name]
    return edited


def check(new, edited, cells, seed):
    """Every input of a register or macro and every output port carries the
    new word in the edited netlist."""
    new_sim = Simulation(new, cells, seed)
    edited_sim = Simulation(edited, cells, seed)
    differ = []
    for name, master in sorted(new.masters.items()):
        sequential, functions, inputs, outputs = cells[master]
        if not sequential:
            continue
        for pin in inputs:
            new_net = new.pins[name].get(pin)
            edited_net = edited.pins[name].get(pin)
            if (new_sim.value(new_net) if new_net else 0) != (edited_sim.value(edited_net) if edited_net else 0):
                differ.append("%s/%s" % (name, pin))
    for port in new.outputs:
        if not inserted(port) and new_sim.value(port) != edited_sim.value(port):
            differ.append(port)
    return differ


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="instances and nets of the final layout")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = read_verilog(arguments.synth)
    final = read_dump(arguments.final)
    log = ["synthesized netlist: %d instances; final layout: %d instances" % (len(new.masters), len(final.masters))]

    # A change point that the words of the first seed miss shows on the
    # seeds of the check, and joins the next round.
    extra = set()
    rounds = []
    for round_number in range(1, 5):
        round_log = list(log)
        changes, edits_cells, edits_nets, disconnects, edits_connect, removed = derive(
            new, final, cells, arguments.seed, round_log, extra)
        edited = apply_edits(final, cells, edits_cells, disconnects, edits_connect, removed)
        differ = []
        for seed in (arguments.seed, arguments.seed + "-check1", arguments.seed + "-check2"):
            differ = check(new, edited, cells, seed)
            if differ:
                break
        rounds.append("round %d: %d change points, %d points differ after the edits on seed %s"
                      % (round_number, len(changes), len(differ), seed))
        if not differ or any("/" not in point for point in differ):
            break
        extra |= {tuple(point.rsplit("/", 1)) for point in differ}
    log = round_log + rounds
    if differ:
        print("\n".join(log))
        raise SystemExit("derive_patch: FAIL %d points differ after the edits, first %s" % (len(differ), differ[0]))
    log.append("check: every register and macro input and every output port equal on three seeds of %d words"
               % WIDTH)

    registers = sorted({name for name, pin, net in changes})
    with open(arguments.output, "w") as out:
        out.write("# Edit list of the release 1.2 ECO, generated by eco/derive_patch.py from the synthesis\n"
                  "# of the patched RTL and the final layout of release 1.1. Do not edit by hand.\n")
        for line in log:
            out.write("# %s\n" % line)
        out.write("# cells added %d, removed %d, nets added %d, pins reconnected %d\n"
                  % (len(edits_cells), len(removed), len(edits_nets), len(disconnects)))
        out.write("# changed registers:\n")
        for name in registers:
            out.write("#   %s\n" % name)
        for name, master in edits_cells:
            out.write("cell %s %s\n" % (name, master))
        for net in edits_nets:
            out.write("net %s\n" % net)
        for name, pin in disconnects:
            out.write("disconnect %s %s\n" % (name, pin))
        for name, pin, net in edits_connect:
            out.write("connect %s %s %s\n" % (name, pin, net))
        for name in removed:
            out.write("remove %s\n" % name)
    print("\n".join(log))
    print("derive_patch: PASS %d registers changed, %d cells added, %d removed, %d nets added; written to %s"
          % (len(registers), len(edits_cells), len(removed), len(edits_nets), arguments.output))


if __name__ == "__main__":
    sys.exit(main())
