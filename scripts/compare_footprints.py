#!/usr/bin/env python3
# ==============================================================================
# compare_footprints.py: footprints of two grades' abstracts compared
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="LEF of the reference grade")
parser.add_argument("other", help="LEF of the other grade")
parser.add_argument("--macro", default="vcp", help="macro compared")
parser.add_argument("--show", type=int, default=20, help="differences listed of each kind")
args = parser.parse_args()

# Shapes compare in database units, so that 0.1 and 0.10 are one coordinate
UNITS = 1000


def fail(message):
    print(f"compare_footprints: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Reading one macro of a LEF
# ------------------------------------------------------------------------------

def statements(path):
    """Statements of a LEF as word lists, with the closing semicolon taken off"""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    words = []
    for line in lines:
        line = line.split("#", 1)[0].replace(";", " ; ")
        if not line.strip():
            continue
        # Block openers and END lines carry no semicolon
        if not words and line.split()[0] in ("MACRO", "PIN", "PORT", "OBS", "END"):
            yield line.split()
            continue
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        fail(f"{path} ends inside a statement: {' '.join(words[:8])}")


def coordinates(values, path, where):
    try:
        return tuple(round(float(value) * UNITS) for value in values)
    except ValueError:
        fail(f"{path}: {where} has a coordinate that is not a number: {' '.join(values)}")


def shape(words, path, where):
    """One RECT or POLYGON as a key, a RECT with its corners in order"""
    kind = words[0]
    values = words[1:]
    if values and values[0] == "MASK":
        values = values[2:]
    if kind == "RECT":
        if len(values) != 4:
            fail(f"{path}: {where} has a RECT of {len(values)} values")
        x1, y1, x2, y2 = coordinates(values, path, where)
        return ("RECT", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if kind == "POLYGON":
        if len(values) < 6 or len(values) % 2:
            fail(f"{path}: {where} has a POLYGON of {len(values)} values")
        return ("POLYGON",) + coordinates(values, path, where)
    fail(f"{path}: {where} has a {kind}, which this check does not read")


def read_macro(path, name):
    header = {}
    pins = {}
    obstructions = {}
    inside = False
    found = False
    pin = None
    block = None
    layer = None
    for words in statements(path):
        keyword = words[0]
        if not inside:
            if keyword == "MACRO" and words[1] == name:
                inside = found = True
            continue
        if keyword == "END":
            if block is not None and len(words) == 1:
                block, layer = None, None
            elif pin is not None and words[1:] == [pin]:
                pin = None
            elif pin is None and words[1:] == [name]:
                inside = False
            else:
                fail(f"{path}: unexpected {' '.join(words)} in MACRO {name}")
            continue
        if keyword == "PIN":
            pin = words[1]
            if pin in pins:
                fail(f"{path}: pin {pin} is given twice")
            pins[pin] = {"attributes": {}, "shapes": set()}
        elif keyword == "PORT":
            block, layer = "PORT", None
        elif keyword == "OBS":
            block, layer = "OBS", None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            where = f"pin {pin}" if block == "PORT" else "OBS"
            if layer is None or block is None:
                fail(f"{path}: {where} has a shape outside a PORT or OBS layer")
            key = (layer,) + shape(words, path, where)
            if block == "PORT":
                pins[pin]["shapes"].add(key)
            else:
                obstructions.setdefault(layer, set()).add(key)
        elif keyword in ("VIA", "WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS") and block is not None:
            fail(f"{path}: {keyword} in a PORT or OBS, which this check does not read")
        elif pin is not None:
            pins[pin]["attributes"][keyword] = " ".join(words[1:])
        else:
            header.setdefault(keyword, []).append(" ".join(words[1:]))
    if not found:
        fail(f"{path} holds no MACRO {name}")
    if inside:
        fail(f"{path}: MACRO {name} has no END")
    return header, pins, obstructions


reference = read_macro(args.reference, args.macro)
other = read_macro(args.other, args.macro)

# ------------------------------------------------------------------------------
# Outline, pins and obstructions
# ------------------------------------------------------------------------------

failures = []
notes = []


def listed(items):
    items = sorted(items)
    text = ", ".join(items[: args.show])
    return text + (f" and {len(items) - args.show} more" if len(items) > args.show else "")


def show_shape(key):
    layer, kind, *values = key
    return f"{layer} {kind} " + " ".join(f"{value / UNITS:g}" for value in values)


# The outline, origin and class place the macro in the cluster's floorplan
OUTLINE = ("SIZE", "FOREIGN", "ORIGIN", "CLASS", "SYMMETRY", "SITE")


def statement_text(header, keyword):
    def word(text):
        try:
            return f"{round(float(text) * UNITS) / UNITS:g}"
        except ValueError:
            return text
    return " ; ".join(" ".join(word(text) for text in value.split()) for value in header.get(keyword, [])) or "none"


for keyword in OUTLINE:
    mine, theirs = statement_text(reference[0], keyword), statement_text(other[0], keyword)
    if keyword in ("SIZE", "FOREIGN") and "none" in (mine, theirs):
        failures.append(f"{keyword} missing")
        print(f"macro {keyword}: {mine} against {theirs}")
    elif mine != theirs:
        failures.append(f"{keyword} differs")
        print(f"macro {keyword}: {mine} against {theirs}")
others = [keyword for keyword in set(reference[0]) | set(other[0])
          if keyword not in OUTLINE and statement_text(reference[0], keyword) != statement_text(other[0], keyword)]
if others:
    notes.append(f"other macro statements differ and are not compared: {listed(others)}")

# Pins: names, direction, use and every shape with its layer
reference_pins, other_pins = reference[1], other[1]
if not reference_pins:
    failures.append("no pin in the reference")
missing = set(reference_pins) - set(other_pins)
extra = set(other_pins) - set(reference_pins)
if missing:
    failures.append(f"{len(missing)} pins only in the reference")
    print(f"pins only in {args.reference}: {listed(missing)}")
if extra:
    failures.append(f"{len(extra)} pins only in the other")
    print(f"pins only in {args.other}: {listed(extra)}")

differing = {}
attribute_notes = set()
for name in sorted(set(reference_pins) & set(other_pins)):
    mine, theirs = reference_pins[name], other_pins[name]
    for keyword in ("DIRECTION", "USE"):
        if mine["attributes"].get(keyword) != theirs["attributes"].get(keyword):
            differing.setdefault(name, []).append(
                f"{keyword} {mine['attributes'].get(keyword)} against {theirs['attributes'].get(keyword)}")
    for keyword in set(mine["attributes"]) | set(theirs["attributes"]):
        if keyword not in ("DIRECTION", "USE") and mine["attributes"].get(keyword) != theirs["attributes"].get(keyword):
            attribute_notes.add(keyword)
    if not mine["shapes"]:
        differing.setdefault(name, []).append("no shape in the reference")
    layers = {key[0] for key in mine["shapes"]} ^ {key[0] for key in theirs["shapes"]}
    if layers:
        differing.setdefault(name, []).append(f"layers {listed(layers)} in one only")
    only_mine = mine["shapes"] - theirs["shapes"]
    only_theirs = theirs["shapes"] - mine["shapes"]
    if only_mine or only_theirs:
        differing.setdefault(name, []).append(
            f"{len(only_mine)} shapes only in the reference ({listed(show_shape(key) for key in only_mine)}), "
            f"{len(only_theirs)} only in the other ({listed(show_shape(key) for key in only_theirs)})")
for number, name in enumerate(sorted(differing)):
    if number < args.show:
        print(f"pin {name}: {'; '.join(differing[name])}")
if differing:
    failures.append(f"{len(differing)} of {len(reference_pins)} pins differ ({listed(differing)})")
if attribute_notes:
    notes.append(f"pin statements that differ and are not compared: {listed(attribute_notes)}")

# Obstructions are reported, since each grade's own routing may leave
# different openings without moving a pin
reference_obstructions, other_obstructions = reference[2], other[2]
obstruction_layers = sorted(set(reference_obstructions) | set(other_obstructions))
changed = []
for layer in obstruction_layers:
    mine = reference_obstructions.get(layer, set())
    theirs = other_obstructions.get(layer, set())
    if mine != theirs:
        changed.append(layer)
        print(f"obstruction {layer}: {len(mine - theirs)} shapes only in the reference, "
              f"{len(theirs - mine)} only in the other")
if changed:
    notes.append(f"obstructions differ on {len(changed)} of {len(obstruction_layers)} layers ({listed(changed)})")

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

size = statement_text(reference[0], "SIZE")
shapes = sum(len(pin["shapes"]) for pin in reference_pins.values())
print(f"FIGURE footprint_pins {len(reference_pins)}")
print(f"FIGURE footprint_pins_differing {len(differing) + len(missing) + len(extra)}")
print(f"FIGURE footprint_obstruction_layers_differing {len(changed)}")
for note in notes:
    print(f"note: {note}")
if failures:
    print(f"compare_footprints: FAIL {args.other} against {args.reference}: {'; '.join(failures)}")
    sys.exit(1)
obstruction_text = (f"differ on {len(changed)} of {len(obstruction_layers)} layers" if changed
                    else f"equal on {len(obstruction_layers)} layers")
print(f"compare_footprints: PASS {args.other} against {args.reference}: SIZE {size}, FOREIGN "
      f"{statement_text(reference[0], 'FOREIGN')}, ORIGIN {statement_text(reference[0], 'ORIGIN')} and CLASS "
      f"{statement_text(reference[0], 'CLASS')} equal; {len(reference_pins)} pins equal in direction, use, layers "
      f"and {shapes} shapes; obstructions {obstruction_text}")
