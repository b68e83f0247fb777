# Design files that may differ only in the core clock and the bench's runs

import json
import sys


def reduced(path):
    design = json.load(open(path))
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = clock["target_ns"] = None
    design["bench"]["plusargs"] = None
    return design


# Compare every other key
reference, other = sys.argv[1], sys.argv[2]
if reduced(reference) != reduced(other):
    sys.exit(f"same_design: {other} differs from {reference} in more than the clk period and the runs")
print(f"same_design: {other} follows {reference}")
