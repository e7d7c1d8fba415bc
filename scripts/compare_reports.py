#!/usr/bin/env python3
"""Figures of two sign-off reports side by side, for a run record.

Usage: compare_reports.py BEFORE/report.json AFTER/report.json [FIGURE ...]

Prints each figure of the list (by default the ones that the run records
compare) from both reports with the change. Stops with an error when a
report cannot be read or lacks a figure, since a table with a gap would
read as a figure that did not move.
"""

import json
import sys

FIGURES = (
    "power_mw", "macro_power_mw", "clock_power_mw", "setup_slack_ns", "hold_slack_ns",
    "setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns",
    "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
    "placed_cells", "cell_area_um2", "wire_length_um", "vias", "ir_drop_pct",
    "drc_violations", "router_violations",
)


def load(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"compare_reports: cannot read {path}: {error}")
    if "figures" not in report:
        sys.exit(f"compare_reports: {path} has no figures")
    return report


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    before, after = load(argv[1]), load(argv[2])
    figures = argv[3:] or FIGURES
    print(f"{'figure':28} {'before':>14} {'after':>14} {'change':>14}")
    print(f"{'verdict':28} {before.get('verdict', '?'):>14} {after.get('verdict', '?'):>14}")
    for name in figures:
        missing = [path for path, report in ((argv[1], before), (argv[2], after))
                   if name not in report["figures"]]
        if missing:
            sys.exit(f"compare_reports: {name} missing from {', '.join(missing)}")
        old, new = before["figures"][name], after["figures"][name]
        print(f"{name:28} {old:14.6g} {new:14.6g} {new - old:+14.6g}")


if __name__ == "__main__":
    main(sys.argv)
