#!/usr/bin/env python3
# ==============================================================================
# compare_footprints.py: footprints of two levels' abstracts compared
# ==============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="LEF of the reference level")
parser.add_argument("other", help="LEF of the other level")
parser.add_argument("--macro", default="vcp", help="macro compared")
parser.add_argument("--tech", help="technology LEF, for the pitches of the access windows")
parser.add_argument("--window-tracks", type=int, default=2,
                    help="tracks by which an access window reaches past its pin")
parser.add_argument("--names-sides-order", action="store_true",
                    help="compare only the pin names, directions, uses, sides and order along each side")
parser.add_argument("--show", type=int, default=20, help="differences listed of each kind")
args = parser.parse_args()

# Shapes compare in database units, so that 0.1 and 0.10 are one coordinate
UNITS = 1000
SUPPLY_USES = ("POWER", "GROUND")
SIDES = ("west", "north", "south", "east")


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
        if not words and line.split()[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "LAYER") and ";" not in line:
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


def layer_key(words, path, where):
    """Layer of a PORT or OBS with its spacing or design rule width, if any"""
    if len(words) == 2:
        return words[1]
    if len(words) == 4 and words[2] in ("SPACING", "DESIGNRULEWIDTH"):
        value = coordinates(words[3:], path, where)[0]
        return f"{words[1]} {words[2]} {value / UNITS:g}"
    fail(f"{path}: {where} has LAYER {' '.join(words[1:])}, which this check does not read")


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
        elif keyword == "LAYER" and block is not None:
            layer = layer_key(words, path, f"pin {pin}" if block == "PORT" else "OBS")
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


def read_pitches(path):
    """Routing pitch of each layer across its direction"""
    pitches = {}
    layer = None
    for words in statements(path):
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            direction, values = None, None
        elif layer is not None and words[0] == "DIRECTION":
            direction = words[1]
        elif layer is not None and words[0] == "PITCH":
            values = coordinates(words[1:], path, f"LAYER {layer}")
        elif layer is not None and words == ["END", layer]:
            if values:
                pitches[layer] = values[-1 if direction == "HORIZONTAL" else 0]
            layer = None
    return pitches


reference = read_macro(args.reference, args.macro)
other = read_macro(args.other, args.macro)


def listed(items):
    items = sorted(items)
    text = ", ".join(items[: args.show])
    return text + (f" and {len(items) - args.show} more" if len(items) > args.show else "")


def show_shape(key):
    layer, kind, *values = key
    return f"{layer} {kind} " + " ".join(f"{value / UNITS:g}" for value in values)


def statement_text(header, keyword):
    def word(text):
        try:
            return f"{round(float(text) * UNITS) / UNITS:g}"
        except ValueError:
            return text
    return " ; ".join(" ".join(word(text) for text in value.split()) for value in header.get(keyword, [])) or "none"


def size_of(macro, path):
    words = statement_text(macro[0], "SIZE").split()
    if len(words) != 3 or words[1] != "BY":
        fail(f"{path}: MACRO {args.macro} has no SIZE")
    return round(float(words[0]) * UNITS), round(float(words[2]) * UNITS)


def signal_pins(macro):
    return {name: pin for name, pin in macro[1].items() if pin["attributes"].get("USE") not in SUPPLY_USES}


def rect_of(key):
    return key[2:6] if key[1] == "RECT" else None


# ------------------------------------------------------------------------------
# Names, sides and order
# ------------------------------------------------------------------------------

def sides_of(macro, path):
    """Signal pins by side, each side in order of position along its edge"""
    width, height = size_of(macro, path)
    placed = {side: [] for side in SIDES}
    faults = []
    for name, pin in signal_pins(macro).items():
        found = {}
        for key in pin["shapes"]:
            rect = rect_of(key)
            if rect is None:
                continue
            x0, y0, x1, y1 = rect
            if x0 == 0:
                found.setdefault("west", []).append(y0 + y1)
            if x1 == width:
                found.setdefault("east", []).append(y0 + y1)
            if y0 == 0:
                found.setdefault("south", []).append(x0 + x1)
            if y1 == height:
                found.setdefault("north", []).append(x0 + x1)
        if len(found) != 1:
            faults.append(f"{name} on {len(found)} edges")
            continue
        side, positions = found.popitem()
        placed[side].append((min(positions), name))
    if faults:
        fail(f"{path}: pins not on exactly one edge of the outline: {listed(faults)}")
    return {side: [name for _, name in sorted(pins)] for side, pins in placed.items()}


if args.names_sides_order:
    failures = []
    mine, theirs = signal_pins(reference), signal_pins(other)
    if not mine:
        fail(f"{args.reference} has no signal pin")
    names_mine = set(reference[1])
    names_theirs = set(other[1])
    if names_mine != names_theirs:
        failures.append(f"{len(names_mine - names_theirs)} pins only in the reference, "
                        f"{len(names_theirs - names_mine)} only in the other")
        print(f"pins only in {args.reference}: {listed(names_mine - names_theirs)}")
        print(f"pins only in {args.other}: {listed(names_theirs - names_mine)}")
    differing = []
    for name in sorted(names_mine & names_theirs):
        for keyword in ("DIRECTION", "USE"):
            first = reference[1][name]["attributes"].get(keyword)
            second = other[1][name]["attributes"].get(keyword)
            if first != second:
                differing.append(name)
                print(f"pin {name}: {keyword} {first} against {second}")
    if differing:
        failures.append(f"{len(set(differing))} pins differ in direction or use ({listed(set(differing))})")

    # Side of each pin, then the order of the pins that both have on a side
    sides_mine, sides_theirs = sides_of(reference, args.reference), sides_of(other, args.other)
    side_mine = {name: side for side, names in sides_mine.items() for name in names}
    side_theirs = {name: side for side, names in sides_theirs.items() for name in names}
    moved = sorted(name for name in set(side_mine) & set(side_theirs) if side_mine[name] != side_theirs[name])
    for name in moved[: args.show]:
        print(f"pin {name}: {side_mine[name]} against {side_theirs[name]}")
    if moved:
        failures.append(f"{len(moved)} of {len(mine)} pins on another side ({listed(moved)})")
    counts = []
    for side in SIDES:
        order_mine = [name for name in sides_mine[side] if side_theirs.get(name) == side]
        order_theirs = [name for name in sides_theirs[side] if side_mine.get(name) == side]
        counts.append(f"{side} {len(sides_mine[side])}")
        if order_mine != order_theirs:
            index = next(index for index, (first, second) in enumerate(zip(order_mine, order_theirs))
                         if first != second)
            print(f"{side} order: from position {index + 1} {' '.join(order_mine[index:index + 4])} "
                  f"against {' '.join(order_theirs[index:index + 4])}")
            failures.append(f"order differs on the {side} side from {order_mine[index]}")
    print(f"FIGURE footprint_signal_pins {len(mine)}")
    if failures:
        print(f"compare_footprints order: FAIL {args.other} against {args.reference}: {'; '.join(failures)}")
        sys.exit(1)
    print(f"compare_footprints order: PASS {args.other} against {args.reference}: {len(reference[1])} pins equal "
          f"in name, direction and use; signal pins on the same sides in the same order ({', '.join(counts)})")
    sys.exit(0)

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------

failures = []
notes = []

# The outline, origin and class place the macro in the cluster's floorplan
OUTLINE = ("SIZE", "FOREIGN", "ORIGIN", "CLASS", "SYMMETRY", "SITE")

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

# ------------------------------------------------------------------------------
# Obstructions inside the access windows
# ------------------------------------------------------------------------------

# A window reaches from the die edge past the pin by the window tracks, on
# the pin's layer, as flow/views.tcl opens it. The windows of both abstracts
# are compared, so that a pin moved in one also compares the obstructions at
# its old and new place.
if not args.tech:
    fail("no technology LEF (--tech) for the pitches of the access windows")
pitches = read_pitches(args.tech)
width, height = size_of(reference, args.reference)


def windows_of(pins):
    windows = []
    for name, pin in pins.items():
        if pin["attributes"].get("USE") in SUPPLY_USES:
            continue
        for key in pin["shapes"]:
            rect = rect_of(key)
            layer = key[0].split()[0]
            if rect is None:
                fail(f"pin {name} has a {key[1]} on {layer}, for which this check opens no window")
            if layer not in pitches:
                fail(f"no pitch of {layer} in {args.tech}")
            reach = args.window_tracks * pitches[layer]
            x0, y0, x1, y1 = rect
            grown = [x0 - reach, y0 - reach, x1 + reach, y1 + reach]
            if x0 == 0:
                grown[0] = 0
            elif x1 == width:
                grown[2] = width
            elif y0 == 0:
                grown[1] = 0
            elif y1 == height:
                grown[3] = height
            else:
                continue
            windows.append((name, layer, (max(grown[0], 0), max(grown[1], 0),
                                          min(grown[2], width), min(grown[3], height))))
    return windows


def overlap(a, b):
    x0, y0, x1, y1 = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


BIN = 2 * UNITS


def binned(obstructions):
    """Obstruction rectangles by metal layer and 2 um bin, each with its layer key"""
    bins = {}
    for key_layer, keys in obstructions.items():
        for key in keys:
            rect = rect_of(key)
            if rect is None:
                fail(f"an obstruction POLYGON on {key_layer}, which this check does not compare")
            for bx in range(rect[0] // BIN, (rect[2] - 1) // BIN + 1):
                for by in range(rect[1] // BIN, (rect[3] - 1) // BIN + 1):
                    bins.setdefault((key_layer.split()[0], bx, by), set()).add((key_layer, rect))
    return bins


def within(bins, layer, window):
    """Obstructions of the layer clipped to the window, by layer key"""
    found = set()
    for bx in range(window[0] // BIN, (window[2] - 1) // BIN + 1):
        for by in range(window[1] // BIN, (window[3] - 1) // BIN + 1):
            found |= bins.get((layer, bx, by), set())
    clipped = {}
    for key_layer, rect in found:
        part = overlap(rect, window)
        if part:
            clipped.setdefault(key_layer, []).append(part)
    return clipped


def first_difference(mine, theirs, window):
    """First point of the window covered by one set of rectangles and not the other"""
    xs = sorted({window[0], window[2]} | {value for rect in mine + theirs for value in (rect[0], rect[2])})
    ys = sorted({window[1], window[3]} | {value for rect in mine + theirs for value in (rect[1], rect[3])})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            covered = [any(r[0] <= xa and r[2] >= xb and r[1] <= ya and r[3] >= yb for r in rects)
                       for rects in (mine, theirs)]
            if covered[0] != covered[1]:
                return (xa, ya, xb, yb), covered[0]
    return None


windows = sorted(set(windows_of(reference_pins)) | set(windows_of(other_pins)))
if not windows:
    failures.append("no access window")
reference_bins, other_bins = binned(reference[2]), binned(other[2])
window_faults = {}
for name, layer, window in windows:
    mine, theirs = within(reference_bins, layer, window), within(other_bins, layer, window)
    for key_layer in sorted(set(mine) | set(theirs)):
        difference = first_difference(mine.get(key_layer, []), theirs.get(key_layer, []), window)
        if difference:
            cell, in_reference = difference
            window_faults.setdefault(name, []).append(
                f"{key_layer} x {cell[0] / UNITS:g} to {cell[2] / UNITS:g}, y {cell[1] / UNITS:g} to "
                f"{cell[3] / UNITS:g} obstructed only in the {'reference' if in_reference else 'other'}")
for number, name in enumerate(sorted(window_faults)):
    if number < args.show:
        print(f"window of {name}: {'; '.join(window_faults[name])}")
if window_faults:
    failures.append(f"obstructions differ in {len(window_faults)} of {len(windows)} access windows "
                    f"({listed(window_faults)})")

# Obstructions outside the windows are reported as a whole
reference_obstructions, other_obstructions = reference[2], other[2]
obstruction_layers = sorted(set(reference_obstructions) | set(other_obstructions))
changed = []
for key_layer in obstruction_layers:
    mine = reference_obstructions.get(key_layer, set())
    theirs = other_obstructions.get(key_layer, set())
    if mine != theirs:
        changed.append(key_layer)
        print(f"obstruction {key_layer}: {len(mine - theirs)} shapes only in the reference, "
              f"{len(theirs - mine)} only in the other")
if changed:
    notes.append(f"obstruction shapes differ on {len(changed)} of {len(obstruction_layers)} layers "
                 f"({listed(changed)}), which outside the windows is not judged")

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

size = statement_text(reference[0], "SIZE")
shapes = sum(len(pin["shapes"]) for pin in reference_pins.values())
print(f"FIGURE footprint_pins {len(reference_pins)}")
print(f"FIGURE footprint_pins_differing {len(differing) + len(missing) + len(extra)}")
print(f"FIGURE footprint_windows {len(windows)}")
print(f"FIGURE footprint_windows_differing {len(window_faults)}")
print(f"FIGURE footprint_obstruction_layers_differing {len(changed)}")
for note in notes:
    print(f"note: {note}")
if failures:
    print(f"compare_footprints: FAIL {args.other} against {args.reference}: {'; '.join(failures)}")
    sys.exit(1)
obstruction_text = (f"obstruction shapes outside them differ on {len(changed)} of {len(obstruction_layers)} layers"
                    if changed else f"every obstruction shape equal on {len(obstruction_layers)} layers")
print(f"compare_footprints: PASS {args.other} against {args.reference}: SIZE {size}, FOREIGN "
      f"{statement_text(reference[0], 'FOREIGN')}, ORIGIN {statement_text(reference[0], 'ORIGIN')} and CLASS "
      f"{statement_text(reference[0], 'CLASS')} equal; {len(reference_pins)} pins equal in direction, use, layers "
      f"and {shapes} shapes; obstructions equal in {len(windows)} access windows; {obstruction_text}")
