#!/usr/bin/env python3
"""Bad input for scripts/macro_power.py: the model's counts of a psa-sp workload with every bank write moved to
half 0, as a loader that ignores address bit 8 would make them. The memories' totals stay as they were, so only the
per-macro comparison can reject it. Usage: make_wrong_half.py ACCESSES_JSON OUT_JSON"""

import json
import sys

counts = json.load(open(sys.argv[1]))
for name, halves in counts["halves"].items():
    if name.startswith("bank"):
        halves["writes"] = [sum(halves["writes"]), 0]
json.dump(counts, open(sys.argv[2], "w"), indent=1)
