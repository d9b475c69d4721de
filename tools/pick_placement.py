#!/usr/bin/env python3
# ==============================================================================
# pick_placement.py: placement trial with the lowest probe overflow
# ==============================================================================
#
# python3 tools/pick_placement.py LOG..
# Each log is the probe global route of one placement trial
# (probe_seed<N>.log). The total overflow of its final congestion report
# (GRT-0096) is read, and the seed of the lowest is printed; a tie keeps the
# first seed. A log without the report, or with a total that cannot be read,
# fails the pick.

import re
import sys

best = None
for log in sys.argv[1:]:
    seed = re.search(r"probe_seed(\d+)\.log$", log)
    text = open(log).read()
    report = text.find("Final congestion report")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$", text[report:], re.M)
    if not seed or report < 0 or not total:
        print(f"pick_placement: FAIL no congestion total in {log}", file=sys.stderr)
        sys.exit(1)
    overflow = int(total.group(1))
    print(f"pick_placement: seed {seed.group(1)} probe overflow {overflow} tracks", file=sys.stderr)
    if best is None or overflow < best[0]:
        best = (overflow, seed.group(1))
if best is None:
    print("pick_placement: FAIL no trial log given", file=sys.stderr)
    sys.exit(1)
print(best[1])
