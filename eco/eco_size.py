# ==============================================================================
# eco_size.py: cells and nets that an ECO changed, from two DEFs
# ==============================================================================

import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("start_def")
parser.add_argument("final_def")
args = parser.parse_args()

# Fill and decap cells are removed and placed again by every ECO.
FILL = re.compile(r"^(FILLER|DECAP)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    sys.exit(f"eco_size: cannot read component '{text[:80]}' of {path}")
                name, master, x, y, orient = match.groups()
                if not FILL.match(master):
                    cells[name] = (master, int(x), int(y), orient)
            else:
                name = text.split()[1]
                head, _, routing = text.partition("+ ROUTED")
                pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])))
                shapes = sorted(part.strip() for part in routing.rstrip(" ;").split(" NEW "))
                digest = hashlib.sha1("\n".join(shapes).encode()).hexdigest() if routing else ""
                nets[name] = (pins, digest)
    if not cells or not nets:
        sys.exit(f"eco_size: no components or nets in {path}")
    return cells, nets


start_cells, start_nets = read_def(args.start_def)
final_cells, final_nets = read_def(args.final_def)

added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
kept = set(start_cells) & set(final_cells)
resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
moved = sorted(name for name in kept if start_cells[name][1:] != final_cells[name][1:])

nets_added = sorted(set(final_nets) - set(start_nets))
nets_removed = sorted(set(start_nets) - set(final_nets))
both = set(start_nets) & set(final_nets)
repinned = sorted(name for name in both if start_nets[name][0] != final_nets[name][0])
rerouted = sorted(name for name in both if start_nets[name][1] != final_nets[name][1])
untouched = sorted(set(rerouted) - set(repinned))


def sample(names):
    return f" ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})" if names else ""


print(f"eco: cells added {len(added)}{sample(added)}")
print(f"eco: cells removed {len(removed)}{sample(removed)}")
print(f"eco: cells resized {len(resized)}{sample(resized)}")
print(f"eco: cells moved {len(moved)}{sample(moved)}")
print(f"eco: nets added {len(nets_added)}, removed {len(nets_removed)}, with changed pins {len(repinned)}")
print(f"eco: nets rerouted {len(rerouted) + len(nets_added)} ({len(nets_added)} new, "
      f"{len(untouched)} whose pins did not change){sample(untouched)}")
