#!/usr/bin/env python3
import json
import os
import sys
import tomllib

# Each level's drop in the copy's sign-off reports raised to its own limit, the
# partition's by 0.01 point more. Each level then holds about its share, yet the two
# together at 1.25 times the workload power come to just over 2%, which only a check that
# adds both levels and scales them finds.
# The reports may be named: the top's, then the partition's.
REPORTS = sys.argv[1:3] if len(sys.argv) == 3 else ["build/signoff/nazca_ppc/report.json",
                                                    "build/signoff/ppc_partition/report.json"]
LEVELS = [(REPORTS[0], "signoff/nazca_ppc.limits.toml", 0.0),
          (REPORTS[1], "signoff/ppc_partition.limits.toml", 0.01)]
FIGURE = "ir_drop_pct"

for report_path, limits_path, excess in LEVELS:
    with open(limits_path, "rb") as handle:
        limit = tomllib.load(handle)["limits"][FIGURE]
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures")
    if not isinstance(figures, dict) or FIGURE not in figures:
        sys.exit(f"{report_path} has no figure {FIGURE}")
    was = figures[FIGURE]
    figures[FIGURE] = limit + excess
    temporary = report_path + ".fault"
    with open(temporary, "w") as handle:
        json.dump(report, handle, indent=1)
    os.replace(temporary, report_path)
    print(f"{report_path}: {FIGURE} {was} raised to {figures[FIGURE]:g}")
